# Deliberately wrong flow settings

# CI runs scripts/check_floorplan.tcl with this file in place of flow/settings.mk and expects it to fail,
# because signals may not route above Metal5.
export MAX_ROUTING_LAYER = TopMetal2
