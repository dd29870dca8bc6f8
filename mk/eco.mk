# Antenna repair and closure ECO on the routed database

ANTENNA_SETTINGS := CLOCK_LAYERS CLOCK_RC_LAYERS FILL_CELLS DRT_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS MAX_DISPLACEMENT SRAM_HALO
ECO_SETTINGS := SDC_FUNC SDC_SHIFT CLOCK_LAYERS CLOCK_RC_LAYERS REPAIR_DONT_USE SLEW_MARGIN CAP_MARGIN FILL_CELLS DRT_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS MAX_DISPLACEMENT \
	MAX_UTILIZATION SRAM_HALO ECO_PARASITICS ECO_SPEF_DIR ECO_RC_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL \
	ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_ROUNDS CLOCK_SIZES CLOCK_TRIM_SKEW CLOCK_TRIM_LATEST CLOCK_TRIM_ROUNDS CLOCK_TRIM_MOVE CLOCK_TRIM_SLEW CLOCK_TRIM_SPAN CLOCK_NDR_LENGTH

# Rewrite a settings file only when a value changes. The rules are written out here, so that this file
# can be included ahead of the Makefile's own settings macro.
$(BUILD_DIR)/antenna.settings: FORCE
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(foreach name,$(ANTENNA_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$(ANTENNA_SETTINGS),'$(name)=$($(name))') > $@

$(BUILD_DIR)/eco.settings: FORCE
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(foreach name,$(ECO_SETTINGS),'$(name)=$($(name))') | cmp -s - $@ || \
		printf '%s\n' $(foreach name,$(ECO_SETTINGS),'$(name)=$($(name))') > $@

.PHONY: antenna eco

antenna: $(BUILD_DIR)/antenna.odb
eco: $(BUILD_DIR)/eco.odb

# The DEF and the summary are written with each database
$(BUILD_DIR)/antenna.odb: $(BUILD_DIR)/route.odb flow/antenna.tcl flow/load.tcl $(BUILD_DIR)/antenna.settings
	$(call stage,antenna,ANTENNA_IN=route ANTENNA_OUT=antenna $(OPENROAD_RUN) flow/antenna.tcl)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/antenna.odb $(SDC_FUNC) $(SDC_SHIFT) flow/eco.sh flow/eco.tcl flow/antenna.tcl flow/load.tcl flow/open_nets.tcl \
		$(BUILD_DIR)/eco.settings
	$(call stage,eco,OPENROAD_RUN="$(OPENROAD_RUN)" flow/eco.sh)

# Check a routed database for open nets, as the ECO does after its route: OPEN_NETS_DB and a SPEF
# extracted from it, OPEN_NETS_SPEF
.PHONY: open-nets
OPEN_NETS_DB ?= $(BUILD_DIR)/eco.odb
OPEN_NETS_SPEF ?= $(lastword $(sort $(wildcard $(BUILD_DIR)/eco_*_parasitics/after/nominal.spef)))
open-nets:
	@test -f "$(OPEN_NETS_DB)" -a -f "$(OPEN_NETS_SPEF)" || \
		{ echo "open-nets: give OPEN_NETS_DB and OPEN_NETS_SPEF, a database and a SPEF extracted from it" >&2; exit 1; }
	OPEN_NETS_DB=$(OPEN_NETS_DB) OPEN_NETS_SPEF=$(OPEN_NETS_SPEF) $(OPENROAD_RUN) flow/check_open_nets.tcl
