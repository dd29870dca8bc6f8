# Views and parasitics shared by every stage

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc progress {message} {
    puts "$::stage: $message"
}

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Read the physical views, or the previous stage
proc load_design {previous} {
    if {$previous eq ""} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(CELL_LEF)
        read_lef $::env(SRAM_LEF)
    } else {
        read_db $::env(BUILD_DIR)/$previous.odb
    }
}

# Set layer parasitics to the platform's correlated values
proc set_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-3
    }
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    # Clock nets are routed on the upper layers only, so the tree is estimated with their RC
    set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
}

# Clock wires as extracted. The platform's layer figures give Metal5 about a third of the RC that the
# extraction of a routed tree reads, so a tree built and balanced on them ends late once routed. Clock nets
# are estimated with CLOCK_WIRE_RC, a resistance and capacitance a micron fitted to the extracted wire
# delays of the minimum-width clock nets of a routed layout; the tree stage estimates the nets that it routes
# at double width again with CLOCK_WIDE_WIRE_RC (estimate_clock_parasitics in flow/clock_tree.tcl,
# runs/power_recovery.rst).
proc set_clock_parasitics {} {
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Read the functional constraints with the clocks still ideal
proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FUNC)
}

