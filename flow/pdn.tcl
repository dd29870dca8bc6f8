# Power grid of hpf
set ::stage pdn
source flow/load.tcl

load_design scan

# Connect cell and SRAM supplies; the array supply shares VDD
progress "connecting supplies"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which are the block's pins
progress "building the grid"
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TOP_WIDTH) -pitch $::env(STRAP_TOP_PITCH) \
    -offset [expr {$::env(STRAP_TOP_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with dense Metal5 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -halo $::env(SRAM_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_SRAM_WIDTH) -pitch $::env(STRAP_SRAM_PITCH) \
    -offset [expr {$::env(STRAP_SRAM_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reaches the grid
progress "checking the grid"
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

progress "writing pdn.odb"
write_db $build/pdn.odb
