# Closure ECO of hpf on the routed database
set ::stage eco
source flow/load.tcl
source flow/antenna.tcl
source flow/open_nets.tcl

set input [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "antenna"}]
set output [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set ::eco_round_name $output
load_design $input
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
progress "[release_wide_clock_nets] routed nets taken off their non-default rule"
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use $::env(REPAIR_DONT_USE)

# Switch between the modes. The shift constraints are read over the functional ones: every clock,
# port delay, case and exception of one is set again by the other, except the case on scan_en, which
# the flow's functional constraints leave free. The mission mode is func with scan_en held low, as
# sign-off times func.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        read_sdc $::env(SDC_SHIFT)
    } else {
        unset_case_analysis [get_ports scan_en]
        read_sdc $::env(SDC_FUNC)
    }
    if {$mode eq "mission"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    set ::mode $mode
}
set ::mode func

# Extract a database in a session of its own, as sign-off does, since extraction drops the router's
# patches from the session's database. Capacitance is scaled by 1.12 at slow and 0.88 at fast, as in
# sign-off's SPEF files.
proc extract_corners {odb folder} {
    file mkdir $folder
    set script [open $folder/extract.tcl w]
    puts $script "# Written by flow/eco.tcl"
    puts $script "read_db $odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(ECO_RC_RULES)"
    puts $script "write_spef $folder/nominal.spef"
    close $script
    file delete -force $folder/nominal.spef
    progress "extracting [file tail $odb] with [file tail $::env(ECO_RC_RULES)]"
    exec openroad -no_init -no_splash -exit -threads 1 $folder/extract.tcl > $folder/extract.log 2>@1
    if {![file exists $folder/nominal.spef]} {
        error "$::stage: extraction wrote no SPEF, see $folder/extract.log"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $folder/nominal.spef > $folder/$corner.spef
    }
    return [list slow $folder/slow.spef fast $folder/fast.spef]
}

# Find sign-off's SPEF files, one a corner, when they are newer than the database
proc signoff_spef {odb} {
    set files {}
    foreach corner {slow fast} {
        set found [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
        if {[llength $found] != 1 || [file mtime [lindex $found 0]] <= [file mtime $odb]} {
            return {}
        }
        lappend files $corner [lindex $found 0]
    }
    return $files
}

proc read_corner_parasitics {files} {
    foreach {corner file} $files {
        read_spef -corner $corner $file
    }
}

# Read one figure a check: setup and hold, worst and total, at both corners
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            dict set figures "$check WNS $corner" [format %.3f [worst_slack -corner $corner -$delay]]
            dict set figures "$check TNS $corner" [format %.3f [total_negative_slack -corner $corner -$delay]]
        }
    }
    return $figures
}

# Read the figures in each mode and the pins over slew and capacitance, and come back to the
# functional mode. The fanout count is left out, since it crashes this release before a repair.
proc mode_figures {label} {
    set figures {}
    foreach mode {func mission shift} {
        read_mode $mode
        dict for {name value} [timing_figures] {
            dict set figures "$mode $name" $value
        }
    }
    read_mode func
    dict set figures "pins over slew" [sta::max_slew_violation_count]
    dict set figures "pins over capacitance" [sta::max_capacitance_violation_count]
    set figures [dict merge $figures [clock_figures]]
    progress [format "%s: func setup %s ns slow, hold %s ns fast; mission setup %s ns slow; shift hold %s ns fast" \
        $label [dict get $figures "func setup WNS slow"] [dict get $figures "func hold WNS fast"] \
        [dict get $figures "mission setup WNS slow"] [dict get $figures "shift hold WNS fast"]]
    return $figures
}

# Put a delay cell in front of each endpoint that hold repair left (RSZ-0064), where setup has room.
# One sg13g2_dlygate4sd3_1 adds 0.5 to 0.9 ns at the slow corner, so an endpoint needs 1.2 ns of
# setup slack.
proc pad_hold_endpoints {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    set ends {}
    set mode $::mode
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [get_full_name [$path_end pin]]
    }

    # Judge setup room in the functional mode
    if {$mode ne "func"} {
        read_mode func
    }
    foreach name $ends {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            progress "hold endpoint $name left as it is: a port"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < 1.2} {
            progress [format "hold endpoint %s left as it is: setup slack %.3f ns" $name $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr ::hold_pads
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -location [list $x $y] \
            -buffer_name eco_hold_$::hold_pads -net_name eco_hold_net_$::hold_pads
        incr padded
    }
    if {$mode ne "func"} {
        read_mode $mode
    }
    return $padded
}

# Hold the nets that exceed the fanout limit only through their antenna diodes, which sign-off does not
# count as loads. repair_design counts them, and would split a routed net, whose wire is then routed
# anew and needs its diodes again, for no gain. Returns the nets held; a net with more than the limit
# of real loads stays free.
proc hold_diode_fanout_nets {limit} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        if {$loads > $limit && $loads - $diodes <= $limit} {
            lappend held [get_nets [$net getName]]
        }
    }
    if {[llength $held]} {
        set_dont_touch $held
    }
    return $held
}

# The STA pin of a database pin
proc sta_pin {iterm} {
    set wanted [[$iterm getMTerm] getName]
    foreach pin [get_pins -quiet -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[get_property $pin lib_pin_name] eq $wanted} {
            return $pin
        }
    }
    error "$::stage: no timing pin for [[$iterm getInst] getName]/$wanted"
}

# Pins over their slew limit at either loaded corner: a dict from each signal net to its pins over
proc slew_violations {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "$::stage: cannot find the cell of $name, which is over its slew limit"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "$::stage: cannot find the pin $name, which is over its slew limit"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict lappend found $net $iterm
    }
    return $found
}

# Mend the pins that repair_design leaves over their slew limit. On the second gated-ingest layout it
# reported six such nets repaired and changed none of them: the address nets of SRAMs 0 and 1, each
# 600 to 940 um of wire from one sg13g2_buf_16, and a scan flop's output with its repeater 365 um away.
# Each such net gets an sg13g2_buf_8 halfway from its driver to the pins over, and every load nearer
# to that point than to the driver moves onto it. A net whose driver alone is over splits off its
# loads the same way.
proc mend_slew {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    dict for {net iterms} [slew_violations] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            progress "net [$net getName] is over its slew limit without a cell driver, and is left"
            continue
        }
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set over [lsearch -all -inline -not -exact $iterms $driver]
        if {![llength $over]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend over $iterm
                }
            }
        }
        set sx 0
        set sy 0
        foreach iterm $over {
            set box [[$iterm getInst] getBBox]
            incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {($dx + $sx / [llength $over]) / 2}]
        set y [expr {($dy + $sy / [llength $over]) / 2}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set lx [expr {([$box xMin] + [$box xMax]) / 2}]
            set ly [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[lsearch -exact $over $iterm] >= 0 || abs($lx - $x) + abs($ly - $y) < abs($lx - $dx) + abs($ly - $dy)} {
                lappend loads [sta_pin $iterm]
            }
        }
        set sta_net [get_nets -of_objects [sta_pin $driver]]
        progress [format "net %s over its slew limit: sg13g2_buf_8 at %.1f %.1f um for %d of its loads" \
            [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
        incr inserted
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_mend_${::eco_round_name}_$inserted -net_name slew_mend_net_${::eco_round_name}_$inserted
    }
    return $inserted
}

# Balance the routed core clock tree by sizing its buffers. The tree's balancing works on placement
# estimates, in which Metal5 clock wires have about a third of their extracted RC, so branches that it
# balanced end late once routed: on the fourth gated-ingest layout's routed database, extracted, the
# registers read 1.686 to 2.055 ns at slow. Taking delay cells back did not hold after the route: each
# one removed hung its output wire on the trunk net above it (clknet_610 went from 771 to 1,076 um), which
# slowed every other branch of that net, and the latest register ended 0.15 ns past what the walk had read.
# Sizing changes no wire: the extracted parasitics stay valid and the timer reads each trial exactly.
# Each step takes the latest register and tries every larger size of each tree buffer on its clock path,
# and keeps the one that ends the latest register earliest without taking the earliest register below
# where it was. It stops once the skew is within CLOCK_TRIM_SKEW and the latest register within
# CLOCK_TRIM_LATEST, when no size lowers the latest register, or after CLOCK_TRIM_ROUNDS steps. On the
# same database it read 1.686 to 1.935 ns after 30 steps. Returns the cells resized.
proc clock_register_pins {} {
    set pins {}
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Half perimeter of a net's cells (um)
proc clock_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Whether a buffer's nets are short enough to be routed again as they were: the router brought long clock
# nets back longer (clknet_239 from 927 to 1,571 um in the first ECO round of the sixth layout)
proc clock_buffer_local {inst} {
    foreach pin {A X} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [clock_net_span $net] > $::env(CLOCK_TRIM_SPAN)} {
            return 0
        }
    }
    return 1
}

# Latest and earliest clock arrival at the slow corner over the given pins, with those pins
proc clock_extremes {pins} {
    set latest -1
    set earliest 1e9
    set late ""
    set early ""
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time > $latest} {
            set latest $time
            set late $pin
        }
        if {$time < $earliest} {
            set earliest $time
            set early $pin
        }
    }
    return [list $latest $earliest $late $early]
}

# The tree's buffers on a register's clock path, from the register up to the port
proc clock_path_buffers {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set buffers {}
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            if {[string match clkbuf_* [$inst getName]] && [lsearch -exact $::env(CLOCK_SIZES) $master] >= 0} {
                lappend buffers $inst
            }
            set iterm [$inst findITerm A]
        } else {
            break
        }
    }
    return $buffers
}

# Free sites by row, to place a larger buffer near where the buffer stands. A buffer that the legalizer
# moves far drags its nets into a new route: on the fifth layout a resized clkbuf_668 moved 32 um and its
# net came back 343 um longer. A larger size is tried only where it fits within CLOCK_TRIM_MOVE of the
# buffer, in its row or the rows beside it.
proc clock_row_index {} {
    set block [ord::get_db_block]
    set ::clock_rows [dict create]
    set ::clock_spans [dict create]
    set ::clock_macros {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::clock_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend ::clock_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend ::clock_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $::clock_rows {
        dict set ::clock_rows $y [lsort -integer -index 0 $cells]
    }
}

# The nearest free spot for a buffer at a larger size: x, y and orientation, or empty
proc clock_size_spot {inst size} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set window [expr {round($::env(CLOCK_TRIM_MOVE) * $dbu)}]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set height [expr {[$box yMax] - [$box yMin]}]
    set width [[[ord::get_db] findMaster $size] getWidth]
    set best ""
    foreach dy [list 0 $height -$height] {
        set row_y [expr {$y + $dy}]
        if {![dict exists $::clock_spans $row_y]} continue
        set cells [expr {[dict exists $::clock_rows $row_y] ? [dict get $::clock_rows $row_y] : {}}]
        foreach span [dict get $::clock_spans $row_y] {
            lassign $span span_left span_right site orient
            set edge $span_left
            foreach cell [concat $cells [list [list $span_right $span_right ""]]] {
                lassign $cell left right other
                if {$other eq $inst} continue
                if {$left > $span_right} {
                    set left $span_right
                }
                if {$left > $edge && $left >= $x - $window && $edge <= $x + $window + $width} {
                    # A gap from edge to left: the site nearest x where the buffer fits
                    set spot [expr {max($edge, min($x, $left - $width))}]
                    set spot [expr {$span_left + (($spot - $span_left + $site - 1) / $site) * $site}]
                    set cost [expr {abs($spot - $x) + abs($dy)}]
                    if {$spot + $width <= $left && $cost <= $window && ($best eq "" || $cost < [lindex $best 0])} {
                        set clear 1
                        foreach macro $::clock_macros {
                            lassign $macro mx0 my0 mx1 my1
                            if {$mx0 < $spot + $width && $mx1 > $spot && $my0 < $row_y + $height && $my1 > $row_y} {
                                set clear 0
                            }
                        }
                        if {$clear} {
                            set best [list $cost $spot $row_y $orient]
                        }
                    }
                }
                set edge [expr {max($edge, $right)}]
                if {$edge >= $span_right} break
            }
        }
    }
    return [lrange $best 1 end]
}

# Put a resized buffer on its spot and keep the index in step
proc clock_size_move {inst spot} {
    lassign $spot x y orient
    set box [$inst getBBox]
    set old_y [$box yMin]
    dict set ::clock_rows $old_y [lsearch -all -inline -not -index 2 [dict get $::clock_rows $old_y] $inst]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set cells [expr {[dict exists $::clock_rows $y] ? [dict get $::clock_rows $y] : {}}]
    lappend cells [list [$box xMin] [$box xMax] $inst]
    dict set ::clock_rows $y [lsort -integer -index 0 $cells]
}

# Worst slew at slow at the loads of a buffer
proc clock_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

proc size_clock_buffers {} {
    clock_row_index
    set pins [clock_register_pins]
    lassign [clock_extremes $pins] latest earliest
    set floor $earliest
    progress [format "core clock: registers %.3f to %.3f ns at slow" $earliest $latest]
    set resized {}
    for {set step 0} {$step < $::env(CLOCK_TRIM_ROUNDS)} {incr step} {
        lassign [clock_extremes $pins] latest earliest late
        if {$latest - $earliest <= $::env(CLOCK_TRIM_SKEW) && $latest <= $::env(CLOCK_TRIM_LATEST)} {
            break
        }
        set best ""
        foreach inst [clock_path_buffers $late] {
            if {![clock_buffer_local $inst]} continue
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            foreach size [lrange $::env(CLOCK_SIZES) [lsearch -exact $::env(CLOCK_SIZES) $master]+1 end] {
                set spot [clock_size_spot $inst $size]
                if {![llength $spot]} continue
                replace_cell $name $size
                lassign [clock_extremes $pins] new_latest new_earliest
                set own [get_property $late arrival_max_rise]
                replace_cell $name $master
                if {$new_earliest < $floor - 0.001} continue
                if {$best eq "" || $new_latest < [lindex $best 0] - 0.0001 ||
                        ($new_latest < [lindex $best 0] + 0.0001 && $own < [lindex $best 1])} {
                    set best [list $new_latest $own $inst $master $size $spot]
                }
            }
        }
        if {$best eq "" || [lindex $best 1] >= $latest - 0.001} {
            # No larger buffer on the path helps: try a smaller size of each buffer beside the path, which
            # unloads the net that the path shares with it
            set path [clock_path_buffers $late]
            foreach inst $path {
                foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                    set other [$iterm getInst]
                    set master [[$other getMaster] getName]
                    if {![$iterm isInputSignal] || [lsearch -exact $path $other] >= 0 ||
                            ![string match clkbuf_* [$other getName]] ||
                            [lsearch -exact $::env(CLOCK_SIZES) $master] < 1 || ![clock_buffer_local $other]} continue
                    foreach size [lrange $::env(CLOCK_SIZES) 0 [lsearch -exact $::env(CLOCK_SIZES) $master]-1] {
                        replace_cell [$other getName] $size
                        lassign [clock_extremes $pins] new_latest new_earliest
                        set own [get_property $late arrival_max_rise]
                        set slew [clock_load_slew $other]
                        replace_cell [$other getName] $master
                        if {$new_earliest < $floor - 0.001 || $slew > $::env(CLOCK_TRIM_SLEW)} continue
                        if {$best eq "" || $new_latest < [lindex $best 0] - 0.0001 ||
                                ($new_latest < [lindex $best 0] + 0.0001 && $own < [lindex $best 1])} {
                            set best [list $new_latest $own $other $master $size {}]
                        }
                    }
                }
            }
        }
        if {$best eq "" || [lindex $best 1] >= $latest - 0.001 || [lindex $best 0] > $latest + 0.0001} {
            progress [format "core clock: no buffer size ends %s earlier than %.3f ns" [get_full_name $late] $latest]
            break
        }
        lassign $best new_latest own inst master size spot
        replace_cell [$inst getName] $size
        if {[llength $spot]} {
            clock_size_move $inst $spot
        }
        lappend resized $inst
        progress [format "core clock: %s from %s to %s, latest register %.3f ns" [$inst getName] $master $size $new_latest]
    }

    # Where the skew is still over, take time out of the earliest branches: try every smaller size of each
    # tree buffer on the earliest register's clock path, and keep the one that starts the earliest register
    # latest without ending the latest register later or any load of the buffer over CLOCK_TRIM_SLEW at slow.
    # A smaller cell always fits where the larger one stands.
    for {} {$step < $::env(CLOCK_TRIM_ROUNDS)} {incr step} {
        lassign [clock_extremes $pins] latest earliest late early
        if {$latest - $earliest <= $::env(CLOCK_TRIM_SKEW)} {
            break
        }
        set best ""
        foreach inst [clock_path_buffers $early] {
            if {![clock_buffer_local $inst]} continue
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            foreach size [lrange $::env(CLOCK_SIZES) 0 [lsearch -exact $::env(CLOCK_SIZES) $master]-1] {
                replace_cell $name $size
                lassign [clock_extremes $pins] new_latest new_earliest
                set slew [clock_load_slew $inst]
                replace_cell $name $master
                if {$new_latest > $latest + 0.0005 || $slew > $::env(CLOCK_TRIM_SLEW)} continue
                if {$best eq "" || $new_earliest > [lindex $best 0]} {
                    set best [list $new_earliest $inst $master $size]
                }
            }
        }
        if {$best eq "" || [lindex $best 0] <= $earliest + 0.001} {
            progress [format "core clock: no smaller buffer starts %s later than %.3f ns" [get_full_name $early] $earliest]
            break
        }
        lassign $best new_earliest inst master size
        replace_cell [$inst getName] $size
        lappend resized $inst
        progress [format "core clock: %s from %s to %s, earliest register %.3f ns" [$inst getName] $master $size $new_earliest]
    }

    lassign [clock_extremes $pins] latest earliest
    set resized [lsort -unique $resized]
    progress [format "core clock: %d buffers resized, registers then read %.3f to %.3f ns at slow" \
        [llength $resized] $earliest $latest]
    return $resized
}

# Destroy a net's wire, and give it the wide rule when it is as long as the tree stage's wide nets
proc widen_and_unroute {net rule} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set span [clock_net_span $net]
    if {$rule eq "NULL" || $span < $::env(CLOCK_NDR_LENGTH)} {
        return 0
    }
    $net setNonDefaultRule $rule
    progress [format "clock net %s, %.0f um across, routed again at its width" [$net getName] $span]
    return 1
}

# The nets that the router's connectivity check names in this stage's log
proc broken_nets_in_log {} {
    set log $::env(BUILD_DIR)/logs/$::stage.log
    if {![file exists $log]} {
        error "$::stage: $log does not exist, so the nets that the router broke are unknown"
    }
    after 2000
    set file [open $log]
    set text [read $file]
    close $file
    set text [string range $text [string last "detailed routing (" $text] end]
    set names {}
    foreach {- name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

# The signal and clock nets that a router violation report names, and the count of markers that name none
proc drc_report_nets {report} {
    if {![file exists $report]} {
        error "$::stage: $report does not exist, so the nets of the router's violations are unknown"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    set bare 0
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        set found 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
            set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet $name]
            }
            if {$net eq "NULL"} {
                error "$::stage: $report names the net $name, which the database does not hold"
            }
            if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            lappend names [$net getName]
            set found 1
        }
        if {!$found} {
            incr bare
        }
    }
    return [list [lsort -unique $names] $bare]
}

# The core clock's figures at slow, for the ECO's summary
proc clock_figures {} {
    lassign [clock_extremes [clock_register_pins]] latest earliest
    return [dict create "core clock latest" [format %.3f $latest] \
        "core clock skew" [format %.3f [expr {$latest - $earliest}]]]
}

# Record each cell and each net's pins, to find what the repairs change
proc snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

set parasitics_dir $build/${output}_parasitics

# Read parasitics of the routed input
switch $::env(ECO_PARASITICS) {
    spef {set spef [signoff_spef $build/$input.odb]}
    extract {set spef {}}
    auto {set spef [signoff_spef $build/$input.odb]}
    default {error "$::stage: ECO_PARASITICS must be spef, extract or auto, not $::env(ECO_PARASITICS)"}
}
if {[llength $spef]} {
    set parasitics_source "sign-off SPEF ([file dirname [lindex $spef 1]])"
} elseif {$::env(ECO_PARASITICS) eq "spef"} {
    error "$::stage: no sign-off SPEF for both corners newer than $input.odb in $::env(ECO_SPEF_DIR)"
} elseif {[file exists $build/${input}_parasitics/after/slow.spef] &&
          [file mtime $build/${input}_parasitics/after/slow.spef] > [file mtime $build/$input.odb]} {
    # A later round reads the extraction that the round before made of its own result
    set spef [list slow $build/${input}_parasitics/after/slow.spef fast $build/${input}_parasitics/after/fast.spef]
    set parasitics_source "extracted from $input.odb by the round that wrote it"
} else {
    set spef [extract_corners $build/$input.odb $parasitics_dir/before]
    set parasitics_source "extracted from $input.odb"
}
progress "parasitics: $parasitics_source"
read_corner_parasitics $spef
set before [mode_figures "before"]
set cells_before [count_cells]
set antennas_before [check_antennas]

# Open the routed database for edits
remove_fillers
lassign [snapshot] cells nets
global_route -start_incremental

# Size the tree's buffers where the routed tree ends late. Only the resized buffers' nets are routed again,
# the long ones under the wide rule: a net that the ECO routes again at the default width came out slower
# (0.08 ns on the latest register of the fourth gated-ingest layout). The other wide nets keep their wires:
# routed again with the resized ones on the fifth layout's ECO, they came out longer (clknet_237 from 996 to
# 1,155 um, clknet_1250 from 933 to 1,058 um). The rule comes off again once the ECO's route is done.
set sized_nets {}
foreach inst [size_clock_buffers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
            lappend sized_nets $net
        }
    }
}
set wide_rule [[ord::get_db_block] findNonDefaultRule CLOCK_WIDE]
set sized_nets [lsort -unique $sized_nets]
foreach net $sized_nets {
    widen_and_unroute $net $wide_rule
}
progress "[llength $sized_nets] nets of resized clock buffers to route again"

# Repair design rules, then setup and hold, with both corners loaded. Every net is first estimated
# from its Steiner tree and the extraction is then read over the estimates: unchanged nets keep their
# extracted parasitics, and nets that the repairs make or change are estimated from their placement.
# Without the estimate, the repairs time new nets with the Liberty's wire load model (EST-0027), which
# reads a long new wire as short: the release layout's ECO drove 1 mm nets with sg13g2_buf_2 and left
# 63 pins over the slew limit after its route. The margins are smaller than placement's, since the
# parasitics here are extracted.
estimate_parasitics -placement
read_corner_parasitics $spef
set held [hold_diode_fanout_nets 8]
progress "repairing slew, capacitance and fanout ([llength $held] nets over the fanout limit only through diodes held)"
repair_design -max_utilization $::env(MAX_UTILIZATION) -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_CAP_MARGIN)
if {[llength $held]} {
    unset_dont_touch $held
}
progress "[mend_slew] nets over their slew limit after repair given a buffer"
progress [format "setup before repair %.3f ns slow" [worst_slack -corner slow -max]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
progress [format "hold before repair %.3f ns fast" [worst_slack -corner fast -min]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set ::hold_pads 0
progress "func: [pad_hold_endpoints] hold endpoints given a delay cell"

# Repair hold in scan shift too, where scan_mode and scan_en are held high
read_mode shift
set shift_hold [worst_slack -min]
progress [format "shift hold %.3f ns" $shift_hold]
if {$shift_hold < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    progress "shift: [pad_hold_endpoints] hold endpoints given a delay cell"
}
read_mode func
set repaired [mode_figures "after repair, estimated"]

# Legalize with only new and resized cells free to move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Move new cells off the SRAMs and their halos, and into the groups of the fences that they lie in.
# Repair puts a buffer on a long wire wherever the wire runs, and the legalizer finds no row from a
# macro or from a halo beside a fence (DPL-0036).
set halo [expr {round($::env(SRAM_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set moved 0
set adopted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [macro_under $box $halo]
    if {$macro ne ""} {
        place_beside $inst $macro $x $y
        incr moved
    } elseif {[$inst getGroup] eq "NULL" && [set group [fence_group_at $x $y]] ne ""} {
        $group addInst $inst
        incr adopted
    }
}
progress "$moved new cells moved off the SRAMs, $adopted adopted by fences"
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
release_cells $locked

# Unroute every net whose pins changed or moved
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
        set inst [$iterm getInst]
        set was [expr {[dict exists $cells [$inst getName]] ? [dict get $cells [$inst getName]] : ""}]
        if {$was ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
progress "$unrouted nets unrouted for the ECO"
global_route -end_incremental
check_placement -verbose

# Route, repair antennas again and fill
# The router can break a net that it was not asked to route, one that keeps a wide wire with its rule off
# (DRT-0206 on clknet_237 on the fifth layout's ECO, two pins left open). Such nets are named in the stage's
# log: they are routed again from their guides, once.
set route_label ${output}_route
if {[catch {route_detail $route_label} violations]} {
    if {![string match *DRT-0206* $violations]} {
        error $violations
    }
    set broken [broken_nets_in_log]
    if {![llength $broken]} {
        error "$::stage: the router stopped with DRT-0206 and the stage's log names no broken net"
    }
    foreach name $broken {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "$::stage: the router broke $name, which the database does not hold"
        }
        widen_and_unroute $net $wide_rule
    }
    progress "the router broke [llength $broken] nets ([join $broken {, }]): routing them again"
    set route_label ${output}_route_again
    set violations [route_detail $route_label]
}
# A violation that the router holds from its first iteration, with the later iterations skipped, stays to the
# end (a Metal5 minimum-area marker on clknet_1086 after the retry of the sixth layout's second ECO round). The
# nets that the report names are routed again from their guides, once, where every marker names such a net.
if {$violations > 0} {
    lassign [drc_report_nets $build/${route_label}_drc.rpt] named bare
    if {$bare == 0 && [llength $named] > 0} {
        foreach name $named {
            widen_and_unroute [[ord::get_db_block] findNet $name] $wide_rule
        }
        progress "$violations router violations on [llength $named] nets ([join $named {, }]): routing them again"
        set route_label ${output}_route_last
        set violations [route_detail $route_label]
    } else {
        progress "$violations router violations, $bare of them on no signal or clock net: not routed again"
    }
}
# Take the routed nets off their rule again, repair antennas, fill, write the database and DEF, and judge
# the result on its own extracted parasitics. Returns the router's violations.
proc finish_route {antenna_label violations} {
    global build output parasitics_dir
    progress "[release_wide_clock_nets] routed nets taken off their non-default rule again"
    if {$violations == 0} {
        set violations [repair_routed_antennas $antenna_label $::env(ANTENNA_ROUNDS)]
    }
    fill_rows
    # Write the database and DEF before any extraction
    progress "writing $output.odb and $output.def"
    write_db $build/$output.odb
    write_def $build/$output.def
    set ::antennas_after [check_antennas -report_file $build/${output}_antennas.rpt]
    set ::cells_after [count_cells]
    read_corner_parasitics [extract_corners $build/$output.odb $parasitics_dir/after]
    return $violations
}
set violations [finish_route $output $violations]

# The router can open a net that it was not asked to route and report nothing: the ninth power-recovery
# layout's first ECO round took a Metal5 segment off the clock trunk clknet_668, which only sign-off's
# parasitics and LVS checks showed. A net that the extraction finds open (flow/open_nets.tcl) is routed again
# from its guides, once, and the result is written and extracted again; a net still open stops the ECO.
set open [open_nets]
set reopened [llength $open]
if {$reopened} {
    progress "$reopened nets open after the route ([join $open {, }]): routing them again"
    remove_fillers
    foreach name $open {
        widen_and_unroute [[ord::get_db_block] findNet $name] $wide_rule
    }
    set violations [finish_route ${output}_open [route_detail ${output}_route_open]]
    set open [open_nets]
    if {[llength $open]} {
        file rename -force $build/$output.odb $build/${output}_failed.odb
        file rename -force $build/$output.def $build/${output}_failed.def
        error "$::stage: [llength $open] nets still open after routing them again: [join $open {, }]"
    }
}
set after [mode_figures "after route, extracted"]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $build/${output}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $build/${output}_hold.rpt
# Summarize
set summary [open $build/${output}_summary.txt w]
puts $summary "# Written by flow/eco.tcl"
puts $summary "parasitics before: $parasitics_source"
puts $summary "parasitics after repair: as before for unchanged nets, estimated at placement for new and changed ones"
puts $summary "parasitics after route: extracted from $output.odb"
puts $summary [format "%-32s %12s %16s %14s" figure before "after repair" "after route"]
foreach name [dict keys $before] {
    set label [expr {[string match "pins *" $name] ? $name : "$name (ns)"}]
    puts $summary [format "%-32s %12s %16s %14s" $label [dict get $before $name] \
        [dict get $repaired $name] [dict get $after $name]]
}
foreach {label first last} [list \
        "cells" $cells_before $cells_after \
        "antenna nets" $antennas_before $antennas_after] {
    puts $summary [format "%-32s %12s %16s %14s" $label $first "" $last]
}
foreach {label value} [list \
        "hold delay cells" $::hold_pads \
        "nets rerouted" $unrouted \
        "open nets routed again" $reopened \
        "router violations" $violations] {
    puts $summary [format "%-32s %12s" $label $value]
}
# Count the misses that a further round would repair: pins over a limit, and negative slack in any
# mode at either corner
set misses [expr {[dict get $after "pins over slew"] + [dict get $after "pins over capacitance"]}]
dict for {name value} $after {
    if {[string match "* WNS *" $name] && $value < 0} {
        incr misses
    }
}
# A core clock tree over the sizing's aims is a miss too, so that a further round sizes it again
if {[dict get $after "core clock skew"] > $::env(CLOCK_TRIM_SKEW) ||
        [dict get $after "core clock latest"] > $::env(CLOCK_TRIM_LATEST)} {
    incr misses
}
puts $summary "misses $misses"
close $summary
foreach line [split [string trim [read [set file [open $build/${output}_summary.txt]]]] \n] {
    progress $line
}
close $file

if {$antennas_after > 0 || $violations > 0} {
    file rename -force $build/$output.odb $build/${output}_failed.odb
    file rename -force $build/$output.def $build/${output}_failed.def
    error "$::stage: $antennas_after antenna nets and $violations router violations remain"
}
