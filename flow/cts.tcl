# Clock tree of hpf
set ::stage cts
source flow/load.tcl

load_design place
set block [ord::get_db_block]
read_constraints
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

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

# Take the SRAM clock pins off the root net. The tree builder would otherwise give the macros a tree of
# their own, and the SRAM read path (about 1 ns of margin) would see the full skew between the two trees.
progress "disconnecting the SRAM clock pins"
dict for {bank parts} $banks {
    [[dict get $parts sram] findITerm A_CLK] disconnect
}

# Build both trees within the fanout limit of 8
progress "building the clock trees"
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -apply_ndr none \
    -repair_clock_nets

# Count the loads on a net
proc fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Hang each SRAM clock pin on its capture gate's leaf net. Where that would pass 8 loads, move one flop to
# the sibling leaf with the fewest loads, since siblings of one buffer arrive together.
progress "hanging the SRAM clocks on the capture gates' leaves"
set sram_gates {}
dict for {bank parts} $banks {
    set gate [dict get $parts gate]
    lappend sram_gates $gate
    set leaf [[$gate findITerm CLK] getNet]
    [[dict get $parts sram] findITerm A_CLK] connect $leaf
    progress "SRAM $bank clock on [$leaf getName], [fanout $leaf] loads"
}
dict for {bank parts} $banks {
    set leaf [[[dict get $parts gate] findITerm CLK] getNet]
    if {[fanout $leaf] <= 8} continue
    set driver [$leaf getFirstOutput]
    set parent [[[$driver getInst] findITerm A] getNet]
    set best ""
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal]} continue
        set sibling [[[$iterm getInst] findITerm X] getNet]
        if {$sibling eq "NULL" || $sibling eq $leaf} continue
        if {$best eq "" || [fanout $sibling] < [fanout $best]} {
            set best $sibling
        }
    }
    set moved ""
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set moved $iterm
            break
        }
    }
    if {$best eq "" || $moved eq "" || [fanout $best] >= 8} {
        error "cts: leaf [$leaf getName] of SRAM $bank has [fanout $leaf] loads and no sibling with room"
    }
    $moved disconnect
    $moved connect $best
    progress "moved [[$moved getInst] getName] to [$best getName] to keep [$leaf getName] at 8 loads"
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

progress [format "after the tree: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair slew and load on the tree's wires, then setup, then hold, with both corners loaded. Timing-driven
# placement leaves sg13g2_buf_1 chains that only a repair on later wires resizes.
progress "repairing design rules"
repair_design -max_utilization $::env(MAX_UTILIZATION)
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
estimate_parasitics -placement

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
