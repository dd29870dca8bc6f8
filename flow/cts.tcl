# Clock tree of hpf
set ::stage cts
source flow/load.tcl
source flow/repair.tcl
source flow/scan.tcl
source flow/clock_tree.tcl

load_design place
set block [ord::get_db_block]
read_constraints
set_parasitics
set_clock_parasitics
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use $::env(REPAIR_DONT_USE)

# Pair each line-buffer SRAM with its capture bank's clock gate
set banks [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_line_buffer\.g_bank\[(\d+)\]\.} $plain -> bank]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SRAM)} {
        dict set banks $bank sram $inst
    } elseif {$master eq "sg13g2_slgcp_1" && [string match *capture_gate* $plain]} {
        dict set banks $bank gate $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "cts: expected SRAM banks 0 to 7, found [dict keys $banks]"
}
dict for {bank parts} $banks {
    if {![dict exists $parts sram] || ![dict exists $parts gate]} {
        error "cts: bank $bank lacks its SRAM or its capture gate"
    }
}

# Take the SRAM clock pins off the root net, so that each can hang on its capture gate's input below
progress "disconnecting the SRAM clock pins"
dict for {bank parts} $banks {
    [[dict get $parts sram] findITerm A_CLK] disconnect
}

# Build both trees, gates first with their registers, then channels, then the core
foreach port {clk hclk} {
    lassign [build_clock_tree $port] gates buffers repeaters
    progress "$port tree: $gates clock gates, $buffers buffers so far, $repeaters repeaters"
}

# Clock each SRAM from its capture gate's input net, ahead of the capture registers (the one intended skew)
dict for {bank parts} $banks {
    set net [[[dict get $parts gate] findITerm CLK] getNet]
    [[dict get $parts sram] findITerm A_CLK] connect $net
    progress "SRAM $bank clock on [$net getName], [llength [$net getITerms]] pins"
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Size each clock buffer by what it drives, so that no leaf or trunk buffer is larger than its slew needs
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_clock_parasitics
lassign [size_clock_buffers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TRUNK_SLEW) $::env(CLOCK_SIZES)] sizes upsized
progress "clock buffers sized: [join [lmap {size count} [lsort -stride 2 $sizes] {list $count $size}] {, }]"
progress "$upsized clock buffers upsized again below a smaller driver"
set split [split_slow_clock_nets $::env(CLOCK_SPLIT_SLEW) $::env(CLOCK_SIZES) $::env(CLOCK_FANOUT_TRUNK)]
progress "[llength $split] clock nets split between two drivers: [join $split {, }]"
if {[llength $split]} {
    estimate_clock_parasitics
    lassign [size_clock_buffers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TRUNK_SLEW) $::env(CLOCK_SIZES)] sizes upsized
    progress "clock buffers sized again: [join [lmap {size count} [lsort -stride 2 $sizes] {list $count $size}] {, }]"
    progress "$upsized clock buffers upsized again below a smaller driver"
}

# Delay the early branches against the latest register of each clock
foreach port {clk hclk} {
    progress "$port: [balance_clock_tree $port $::env(CLOCK_BALANCE_ROUNDS)] delay buffers"
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_connect

# Link the core chains again along the leaves, and drop the buffers that the old links left
lassign [restitch_by_leaf $build/scan_chains.txt] flops shared
progress "$flops core flops relinked, $shared links within one leaf, [remove_unloaded_buffers] buffers removed"

read_sdc $::env(SDC_FUNC)
estimate_clock_parasitics
progress [format "after the tree: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair slew and load on the tree's wires, then setup, then hold, with both corners loaded. Timing-driven
# placement leaves sg13g2_buf_1 chains that only a repair on later wires resizes.
repair_rules
progress "repairing setup"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
progress "repairing hold with a margin of $::env(HOLD_MARGIN) ns"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legalize the clock and hold buffers
progress "detailed placement"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
global_connect
check_placement -verbose
estimate_clock_parasitics

# Wide wires for the long clock nets, which the router and every later stage keep
lassign [assign_clock_ndr $::env(CLOCK_NDR_LENGTH) $::env(CLOCK_NDR_WIDTH) $::env(CLOCK_NDR_SPACING) $::env(CLOCK_RC_LAYERS)] \
    wide span
progress [format "%d clock nets spanning at least %s um at %s um width and %s um spacing, %.0f um of span in all" \
    $wide $::env(CLOCK_NDR_LENGTH) $::env(CLOCK_NDR_WIDTH) $::env(CLOCK_NDR_SPACING) $span]
progress "[guard_wide_clock_nets] diodes beside the loads of the wide clock nets"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_connect
check_placement -verbose
estimate_clock_parasitics
progress "writing cts.odb"
write_db $build/cts.odb

# Report the trees
progress "reporting clocks and timing"
set setup_slack [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slack [worst_slack -corner fast -min]
set hold_tns [total_negative_slack -corner fast -min]
set report [open $build/cts_clocks.rpt w]
puts $report [format "setup WNS slow %.3f ns, TNS %.3f ns" $setup_slack $setup_tns]
puts $report [format "hold WNS fast %.3f ns, TNS %.3f ns" $hold_slack $hold_tns]
close $report
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 3 >> $build/cts_clocks.rpt
    report_clock_latency -scenes $corner -digits 3 >> $build/cts_clocks.rpt
}

# Compare each SRAM's late clock arrival with its capture registers'
set report [open $build/cts_sram_clocks.rpt w]
puts $report [format "%-5s %11s %15s %15s %9s" bank "SRAM ns" "capture min ns" "capture max ns" "gap ns"]
set register_clocks [get_pins -quiet [all_registers -clock_pins]]
dict for {bank parts} $banks {
    set sram_arrival [get_property [get_pins "[[dict get $parts sram] getName]/A_CLK"] arrival_max_rise]
    set times {}
    foreach pin $register_clocks {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[string match "u_line_buffer.g_capture\\\[$bank\\\].*" $name] || \
                ($bank == 7 && [string match u_line_buffer.source_rec* $name])} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $times]} {
        puts $report [format "%-5s %11.3f %15s %15s %9s" $bank $sram_arrival none none -]
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-5s %11.3f %15.3f %15.3f %9.3f" $bank $sram_arrival $low $high [expr {$low - $sram_arrival}]]
}
close $report
report_checks -corner slow -path_delay max -through [get_pins */A_DOUT*] -group_path_count 8 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $build/cts_sram_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $build/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $build/cts_hold.rpt

progress [format "setup WNS %.3f ns, TNS %.3f ns at slow; hold WNS %.3f ns, TNS %.3f ns at fast" \
    $setup_slack $setup_tns $hold_slack $hold_tns]
