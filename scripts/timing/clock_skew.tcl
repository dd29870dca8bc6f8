# Clock insertion delay and skew

set check check-clock-skew
source [file join [file dirname [info script]] load.tcl]

if {[catch {
    load_database
    set block [ord::get_db_block]

    # Refuse a database without a clock tree
    set tree_built 1
    foreach port {clk hclk} {
        set net [[$block findBTerm $port] getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            progress "port $port drives $sinks register, clock gate or SRAM clock pins directly"
            set tree_built 0
        }
    }
    if {!$tree_built} {
        check_fail "no clock tree is built in $::env(CHECK_DB)"
    }
    load_constraints 1

    # Collect the late arrival of the rising edge at each clock pin
    proc arrival {pin} {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            check_fail "no clock arrival at [get_full_name $pin]"
        }
        return $time
    }

    set period(core_clk) 8.695
    set period(hclk) 20.0
    foreach clock {core_clk hclk} {
        if {abs([get_property [get_clocks $clock] period] - $period($clock)) > 1e-3} {
            check_fail "$clock has period [get_property [get_clocks $clock] period], expected $period($clock)"
        }
    }

    # Insertion delay over every register of each clock, SRAMs apart
    set failures 0
    progress "clock     sinks   min ns   max ns  mean ns"
    foreach clock {core_clk hclk} {
        set times {}
        foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM)} continue
            lappend times [arrival $pin]
        }
        if {![llength $times]} {
            check_fail "$clock reaches no register"
        }
        set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        progress [format "%-8s %6d %8.3f %8.3f %8.3f" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean($clock)]
    }

    # Port registers: D from an input port, or Q to an output port
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk hclk rst_n hresetn scan_en scan_mode}} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] \
            [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            dict set registers [get_full_name $cell] $cell
        }
    }

    # Register limit for a block with macros: 3% of the period or 500 ps, whichever is larger
    foreach clock {core_clk hclk} {
        set limit($clock) [expr {max(0.03 * $period($clock), 0.500)}]
    }

    set worst(core_clk) {0 ""}
    set worst(hclk) {0 ""}
    set count(core_clk) 0
    set count(hclk) 0
    dict for {name cell} $registers {
        set pin [$cell find_pin CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            check_fail "port register $name has no CLK pin"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            check_fail "port register $name is clocked by [llength $clocks] clocks"
        }
        set clock [get_name $clocks]
        set offset [expr {[arrival $pin] - $mean($clock)}]
        incr count($clock)
        if {abs($offset) > abs([lindex $worst($clock) 0])} {
            set worst($clock) [list $offset $name]
        }
        if {abs($offset) > $limit($clock)} {
            incr failures
            progress [format "  %s at %+.3f ns from the %s mean, limit %.3f" $name $offset $clock $limit($clock)]
        }
    }
    progress "port registers  count  worst offset ns  limit ns  register"
    foreach clock {core_clk hclk} {
        if {!$count($clock)} {
            check_fail "no port register found on $clock"
        }
        lassign $worst($clock) offset name
        progress [format "%-14s %6d  %+15.3f  %8.3f  %s" $clock $count($clock) $offset $limit($clock) $name]
    }

    # SRAM clock pins against their own capture registers. The read leaves about 1.0 ns for the wire and
    # for lateness of the SRAM clock, so the SRAM clock may not arrive after the earliest capture register.
    # An earlier SRAM clock lends time to the read and takes it from the SRAM inputs, which sign-off times.
    set srams [get_cells -quiet -filter "ref_name == $::env(SRAM)" *]
    if {[llength $srams] != 8} {
        check_fail "found [llength $srams] SRAMs, expected 8"
    }
    progress "SRAM A_CLK                              arrival ns  capture ns  late by ns  limit ns"
    set names {}
    foreach sram $srams {
        lappend names [get_full_name $sram]
        set cells([get_full_name $sram]) $sram
    }
    foreach sram [lsort $names] {
        set time [arrival [$cells($sram) find_pin A_CLK]]
        set earliest ""
        foreach output [get_pins -quiet $sram/A_DOUT*] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
                set flop [get_cells -of_objects $load]
                set clock [$flop find_pin CLK]
                if {$clock eq "NULL" || $clock eq ""} continue
                set capture [arrival $clock]
                if {$earliest eq "" || $capture < $earliest} {
                    set earliest $capture
                }
            }
        }
        if {$earliest eq ""} {
            check_fail "$sram has no capture register on A_DOUT"
        }
        set late [expr {$time - $earliest}]
        set verdict ok
        if {$late > 0.0} {
            set verdict LATE
            incr failures
        }
        progress [format "  %-36s %10.3f  %10.3f  %+10.3f  %8.3f  %s" $sram $time $earliest $late 0.0 $verdict]
    }

    if {$failures} {
        check_fail "$failures clock pins lie outside their limit at the $::env(CHECK_CORNER) corner ($::parasitics)"
    }
    puts "$check: PASS at the $::env(CHECK_CORNER) corner, parasitics $::parasitics"
} error]} {
    check_fail "script error: $error"
}
