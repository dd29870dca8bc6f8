# Clock tree builder

# Center of an instance in database units
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the pins of a net, by instance centers, in microns
proc clock_pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Whether a clock net spans enough to be routed at double width
proc clock_net_wide {net length} {
    return [expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [clock_pin_span $net] >= $length}]
}

# Placement parasitics with the clock wires by class. The nets that will be routed at double width are
# estimated again with CLOCK_WIDE_WIRE_RC, the others keep CLOCK_WIRE_RC. On the sixth gated-ingest layout
# one figure for both read the wide trunk nets' wire delay at about twice the extracted one (clknet_1251:
# 0.157 against 0.071 ns), and the tree's latest register without balancing cells 0.16 ns late.
proc estimate_clock_parasitics {} {
    estimate_parasitics -placement
    lassign $::env(CLOCK_WIDE_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![clock_net_wide $net $::env(CLOCK_NDR_LENGTH)]} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "estimate_clock_parasitics: no timing net for [$net getName]"
        }
        est::estimate_parasitic_net $sta_net
        incr count
    }
    set_clock_parasitics
    sta::delays_invalid
    return $count
}

# SRAM outlines and the closed channels between the SRAMs of one column
proc clock_regions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set columns [dict create]
    set ::clock_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::clock_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
    set ::clock_channels {}
    dict for {left boxes} $columns {
        set boxes [lsort -integer -index 0 $boxes]
        set right [lindex $boxes 0 2]
        set mouth [expr {$left < $middle ? $right : $left}]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set low [lindex $boxes [expr {$i - 1}] 1]
            set high [lindex $boxes $i 0]
            lappend ::clock_channels [list $left $low $right $high $mouth [expr {($low + $high) / 2}]]
        }
    }
}

# Index of the closed channel that holds a point, or -1 for the open core
proc channel_of {x y} {
    set index 0
    foreach channel $::clock_channels {
        lassign $channel left low right high
        if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} {
            return $index
        }
        incr index
    }
    return -1
}

# Move a point that lies over an SRAM to the nearest of the given points
proc off_macros {x y points} {
    foreach box $::clock_macros {
        lassign $box left low right high
        if {$x > $left && $x < $right && $y > $low && $y < $high} {
            set best ""
            foreach point $points {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set target [list $px $py]
                }
            }
            return $target
        }
    }
    return [list $x $y]
}

# Create a clock buffer at a point, its output net driving the given clock inputs
proc clock_buffer {master x y loads} {
    set block [ord::get_db_block]
    set name "clkbuf_[incr ::clock_buffer_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "clknet_$::clock_buffer_count"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Node of the tree: x y level weight input-pin
proc clock_node {iterm level weight} {
    lassign [inst_center [$iterm getInst]] x y
    return [list $x $y $level $weight $iterm]
}

# Split nodes at the weighted median of their longer side until each part fits one buffer
proc bisect_nodes {nodes fanout {span 0}} {
    set total 0
    foreach node $nodes {
        incr total [lindex $node 3]
    }
    if {[llength $nodes] == 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$total <= $fanout && ($span <= 0 || $width + $height <= $span)} {
        return [list $nodes]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set groups [expr {max(2, ($total + $fanout - 1) / $fanout)}]
    set wanted [expr {$total * ($groups / 2) / $groups}]
    set sorted [lsort -integer -index $axis $nodes]
    set weight 0
    set split 0
    foreach node $sorted {
        if {$weight >= $wanted} break
        incr weight [lindex $node 3]
        incr split
    }
    set split [expr {max(1, min($split, [llength $sorted] - 1))}]
    return [concat [bisect_nodes [lrange $sorted 0 [expr {$split - 1}]] $fanout $span] \
        [bisect_nodes [lrange $sorted $split end] $fanout $span]]
}

# Group nodes of one level into compact clusters, each under one new buffer
proc cluster_level {nodes fanout master} {
    set span 0
    if {[lindex $nodes 0 2] == 0} {
        set span [expr {$::env(CLOCK_LEAF_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    set clusters [bisect_nodes $nodes $fanout $span]

    set level [expr {[lindex $nodes 0 2] + 1}]
    set parents {}
    foreach cluster $clusters {
        set sx 0
        set sy 0
        set points {}
        set loads {}
        foreach node $cluster {
            lassign $node x y - - iterm
            incr sx $x
            incr sy $y
            lappend points [list $x $y]
            lappend loads $iterm
        }
        # Pass a lone node up a level, since a buffer of fanout one only adds a stage
        set n [llength $cluster]
        if {$n == 1 && $level > 1} {
            lappend parents [lreplace [lindex $cluster 0] 2 3 $level 1]
            continue
        }
        lassign [off_macros [expr {$sx / $n}] [expr {$sy / $n}] $points] x y
        set inst [clock_buffer $master $x $y $loads]
        lappend parents [list $x $y $level 1 [$inst findITerm A]]
    }
    return $parents
}

# Build levels until one node is left; nodes of a higher level wait until the tree reaches them
proc build_levels {nodes} {
    while {[llength $nodes] > 1} {
        set lowest [tcl::mathfunc::min {*}[lmap node $nodes {lindex $node 2}]]
        set current [lsearch -all -inline -index 2 -integer $nodes $lowest]
        set rest [lsearch -all -inline -not -index 2 -integer $nodes $lowest]
        if {$lowest < 2} {
            set fanout $::env(CLOCK_FANOUT_LEAF)
        } else {
            set fanout $::env(CLOCK_FANOUT_TRUNK)
        }
        set master [expr {$lowest == 0 ? $::env(CLOCK_LEAF_BUFFER) : $::env(CLOCK_TRUNK_BUFFER)}]
        set nodes [concat $rest [cluster_level $current $fanout $master]]
    }
    return [lindex $nodes 0]
}

# Insert repeaters on every clock connection longer than the repeater distance. A net that fans out to
# several loads takes the shorter spread distance, since its driver carries the wire to every load at once.
proc repeat_long_wires {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set single_limit [expr {$::env(CLOCK_REPEATER_DISTANCE) * $dbu}]
    set spread_limit [expr {$::env(CLOCK_SPREAD_REPEATER_DISTANCE) * $dbu}]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [inst_center [$driver getInst]] dx dy
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set limit [expr {[llength $loads] > 1 ? $spread_limit : $single_limit}]
        foreach iterm $loads {
            lassign [inst_center [$iterm getInst]] lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            set steps [expr {int($distance / $limit)}]
            for {set step $steps} {$step >= 1} {incr step -1} {
                set fraction [expr {double($step) / ($steps + 1)}]
                set x [expr {int($dx + $fraction * ($lx - $dx))}]
                set y [expr {int($dy + $fraction * ($ly - $dy))}]
                lassign [off_macros $x $y [list [list $dx $dy] [list $lx $ly]]] x y
                set repeater [clock_buffer $::env(CLOCK_TRUNK_BUFFER) $x $y [list $iterm]]
                set iterm [$repeater findITerm A]
                $iterm connect $net
                incr added
            }
        }
    }
    return $added
}

# Build a tree over nodes in the core and in the closed channels. Each channel's part closes at the
# channel's mouth, so that no clock net crosses an SRAM.
proc build_regions {nodes {home -1}} {
    set by_region [dict create]
    foreach node $nodes {
        dict lappend by_region [channel_of {*}[lrange $node 0 1]] $node
    }
    set core {}
    dict for {region members} $by_region {
        if {$region == $home} {
            set core [concat $core $members]
            continue
        }
        set top [build_levels $members]
        lassign [lindex $::clock_channels $region] - - - - mouth center
        lassign $top - - level weight iterm
        set mouth_buffer [clock_buffer $::env(CLOCK_TRUNK_BUFFER) $mouth $center [list $iterm]]
        lappend core [list $mouth $center [expr {$level + 1}] 1 [$mouth_buffer findITerm A]]
    }
    return [build_levels $core]
}

# Build the tree of one clock port: gates first with their registers, channels next, then the core
proc build_clock_tree {port} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm $port] getNet]
    set ::clock_buffer_count [expr {[info exists ::clock_buffer_count] ? $::clock_buffer_count : 0}]
    clock_regions

    set nodes {}
    set gates 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            error "clock tree: [$inst getName] is still on $port"
        }
        if {$master eq "sg13g2_slgcp_1"} {
            set gated {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend gated [clock_node $load 0 1]
                }
            }
            # A gate fixed at its pins keeps its registers' tree in its own region
            set home -1
            if {[$inst getPlacementStatus] ne "PLACED"} {
                set home [channel_of {*}[inst_center $inst]]
            }
            set top [build_regions $gated $home]
            lassign $top x y level - top_input
            $top_input connect [[$inst findITerm GCLK] getNet]

            # Put the gate beside the buffer it drives, or that buffer beside a gate fixed at its pins, so that
            # the gate's own output wire stays short
            if {$home < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                set width [[$inst getMaster] getWidth]
                $inst setLocation [expr {$x - $width}] $y
            } else {
                lassign [inst_center $inst] x y
                set top_buffer [$top_input getInst]
                if {[[$top_buffer getMaster] getName] ne [[$inst getMaster] getName] && ![[$top_buffer getMaster] isSequential]} {
                    $top_buffer setLocation $x $y
                }
            }
            set weight [expr {[string match *capture_gate* [$inst getName]] ? 2 : 1}]
            set node [list $x $y [expr {$level + 1}] $weight $iterm]
            incr gates
        } else {
            set node [clock_node $iterm 0 1]
        }
        lappend nodes $node
    }

    set top [build_regions $nodes]

    # Make the top buffer the root beside the pin, so that the trunk runs from the pin to each half of the
    # tree and not to the middle and back
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set root [[lindex $top 4] getInst]
    $root swapMaster [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
    $root setLocation [expr {[$box xMin] - [[$root getMaster] getWidth] / 2}] [expr {[$box yMax] + 15000}]
    [lindex $top 4] connect $root_net

    # Give each branch of the root a driver of its own at the pin, so that every long trunk wire has a
    # whole sg13g2_buf_16 behind it
    set branches {}
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend branches $iterm
        }
    }
    lassign [inst_center $root] x y
    set step [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach branch [lrange $branches 1 end] {
        incr y $step
        set driver [clock_buffer $::env(CLOCK_ROOT_BUFFER) $x $y [list $branch]]
        [$driver findITerm A] connect $root_net
    }
    set repeaters [repeat_long_wires]
    return [list $gates $::clock_buffer_count $repeaters]
}

# Clock cells and registers below one clock cell
proc clock_children {inst} {
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set cells {}
    set registers {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} continue
        if {[[$load getMaster] isSequential] && [[$load getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend registers $load
        } else {
            lappend cells $load
        }
    }
    return [list $cells $registers]
}

# Latest register clock arrival below each clock cell, and each cell's parent
proc latest_arrivals {inst} {
    lassign [clock_children $inst] cells registers
    set latest -1
    foreach register $registers {
        set arrival [dict get $::clock_arrivals [string map {\\ ""} [$register getName]]]
        set latest [expr {max($latest, $arrival)}]
    }
    foreach cell $cells {
        dict set ::clock_parents $cell $inst
        set latest [expr {max($latest, [latest_arrivals $cell])}]
    }
    dict set ::clock_latest $inst $latest
    return $latest
}

# Latest register clock arrival below a clock cell, less the delay of the balancing cells on its path: the
# arrival that the tree would give without balancing
proc natural_latest {inst removed} {
    if {[dict exists $::clock_delay_cells [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set in [get_pins "[$inst getName]/A"]
            set out [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set removed [expr {$removed + [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
        }
    }
    lassign [clock_children $inst] cells registers
    set latest -1
    foreach register $registers {
        set arrival [dict get $::clock_arrivals [string map {\\ ""} [$register getName]]]
        set latest [expr {max($latest, $arrival - $removed)}]
    }
    foreach cell $cells {
        set latest [expr {max($latest, [natural_latest $cell $removed])}]
    }
    return $latest
}

# Delay early branches until each ends within the tolerance of the latest register. The first delay cell of
# a chain drives the branch's buffer and is slower than the ones ahead of it.
proc balance_clock_tree {port rounds} {
    set block [ord::get_db_block]
    set roots {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend roots [$iterm getInst]
    }
    set ::clock_delay_cells [dict create]
    set ::clock_trimmed [dict create]
    set unit $::env(CLOCK_DELAY_UNIT)
    set first $::env(CLOCK_DELAY_FIRST)
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_clock_parasitics
        set ::clock_arrivals [dict create]
        foreach pin [get_pins -quiet [all_registers -clock_pins]] {
            dict set ::clock_arrivals [string map {\\ ""} [file dirname [get_full_name $pin]]] \
                [get_property $pin arrival_max_rise]
        }
        set ::clock_parents [dict create]
        set ::clock_latest [dict create]
        set latest -1
        foreach root $roots {
            dict set ::clock_parents $root port
            set latest [expr {max($latest, [latest_arrivals $root])}]
        }
        # Aim at the latest register that the tree gives without its balancing cells. Their own loads change
        # the branches above them, so the target is read again each round.
        set target -1
        foreach root $roots {
            set target [expr {max($target, [natural_latest $root 0.0])}]
        }
        set children [dict create]
        dict for {cell parent} $::clock_parents {
            dict lappend children $parent $cell
        }

        # Walk down from the root, each branch delayed by what its ancestors have not yet given it
        set inserted 0
        set removed 0
        set pending [list [list port 0.0]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry node given
            if {![dict exists $children $node]} continue
            foreach cell [dict get $children $node] {
                set need [expr {$target - [dict get $::clock_latest $cell] - $given}]

                # Take back a delay cell of an earlier round where the branch now ends past the target
                if {$need <= -$::env(CLOCK_BALANCE_TRIM) && [dict exists $::clock_delay_cells [$cell getName]]} {
                    set output [[$cell findITerm X] getNet]
                    set input [[$cell findITerm A] getNet]
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $input
                            dict set ::clock_trimmed [[$load getInst] getName] 1
                        }
                    }
                    dict unset ::clock_delay_cells [$cell getName]
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $output
                    incr removed
                    continue
                }
                set count 0
                set chain 0.0
                if {$need >= $::env(CLOCK_BALANCE_TOLERANCE) && ![dict exists $::clock_trimmed [$cell getName]]} {
                    set count [expr {1 + max(0, int(($need - $first) / $unit + 0.4))}]
                    set chain [expr {$first + ($count - 1) * $unit}]
                }
                set iterm [$cell findITerm [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
                set net [$iterm getNet]
                lassign [inst_center $cell] x y
                for {set i 0} {$i < $count} {incr i} {
                    set delay [clock_buffer $::env(CLOCK_DELAY_BUFFER) $x $y [list $iterm]]
                    dict set ::clock_delay_cells [$delay getName] 1
                    set iterm [$delay findITerm A]
                    $iterm connect $net
                    incr inserted
                }
                lappend pending [list $cell [expr {$given + $chain}]]
            }
        }
        incr added [expr {$inserted - $removed}]
        puts [format "clock tree: %s round %d, latest register %.3f ns, %.3f ns without balancing cells, %d delay buffers added, %d removed" \
            $port $round $latest $target $inserted $removed]
        if {!$inserted && !$removed} break
    }
    return $added
}

# Worst slew at the inputs that a clock cell drives
proc load_slew {inst} {
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Whether a second buffer can hang beside a clock buffer on its input net: the net's driver must be a buffer,
# not a clock gate, and must have a load to spare under the fanout limit
proc clock_copy_fits {inst fanout} {
    set loads 0
    set gate 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set gate 1
        }
    }
    return [expr {!$gate && $loads < $fanout}]
}

# Where the loads of a clock net read a slew at slow over the limit even from the largest buffer, split them
# between the driver and a second buffer of that size beside it, on the same input net: the half of the loads
# at one end of the longer side of their box moves to the new buffer. A driver on a clock gate's output, or on
# a net that already has the fanout limit's loads, keeps its input net's load instead (an sg13g2_slgcp_1 read
# 156 ps at typical into two sg13g2_buf_16 inputs, 87 ps into one, and a copy beside a driver on a full net
# gave its driver nine loads): it drives two new buffers beside it, one for each half. Such a net carries the
# wire of several loads spread over hundreds of microns on one driver. Returns the split drivers, each with
# its loads and slew.
proc split_slow_clock_nets {limit sizes fanout} {
    set block [ord::get_db_block]
    set largest [lindex $sizes end]
    set split {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $largest} continue
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set slew [load_slew $inst]
        if {[llength $loads] < 2 || $slew <= $limit} continue
        lappend split $inst $loads $slew
    }
    set names {}
    foreach {inst loads slew} $split {
        set points [lmap iterm $loads {concat [list $iterm] [inst_center [$iterm getInst]]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [lmap point [lrange $points [expr {[llength $points] / 2}] end] {lindex $point 0}]
        set rest [lmap point [lrange $points 0 [expr {[llength $points] / 2 - 1}]] {lindex $point 0}]
        lassign [inst_center $inst] x y
        set y [[$inst getBBox] yMin]
        set net [[$inst findITerm X] getNet]
        if {![clock_copy_fits $inst $fanout]} {
            # No second load on the input net: both halves go one level down instead
            foreach group [list $rest $half] {
                [[clock_buffer $largest $x $y $group] findITerm A] connect $net
            }
            set how "below it"
        } else {
            [[clock_buffer $largest $x $y $half] findITerm A] connect [[$inst findITerm A] getNet]
            set how "beside it"
        }
        lappend names "[$inst getName] ([llength $loads] loads, [format %.0f [expr {1000 * $slew}]] ps, $how)"
    }
    return $names
}

# Height of each clock buffer above the registers, so that a buffer is sized after everything it drives
proc clock_heights {} {
    set block [ord::get_db_block]
    set heights [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set height 1
            set loads [[[$inst findITerm X] getNet] getITerms]
            while {[llength $loads]} {
                set loads [lassign $loads iterm]
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
                    lappend loads {*}[[[$load findITerm GCLK] getNet] getITerms]
                } elseif {[dict exists $heights $load]} {
                    set height [expr {max($height, [dict get $heights $load] + 1)}]
                }
            }
            if {![dict exists $heights $inst] || [dict get $heights $inst] != $height} {
                dict set heights $inst $height
                set changed 1
            }
        }
    }
    return $heights
}

# Give each clock buffer the smallest size whose loads stay within a slew limit at the slow corner: the leaf
# limit for buffers that drive registers, and a tighter one for the trunk, whose stages add up to the insertion
# delay. Every buffer still open tries the next size in each round. The wires are estimated again for each
# round, since a resized driver's nets lose their estimate.
proc size_clock_buffers {leaf_limit trunk_limit sizes} {
    set heights [clock_heights]
    set masters [lmap name $sizes {[ord::get_db] findMaster $name}]
    set open [dict keys $heights]
    set size 0
    while {[llength $open] && $size < [llength $masters]} {
        foreach inst $open {
            $inst swapMaster [lindex $masters $size]
        }
        estimate_clock_parasitics
        set open [lmap inst $open {
            set limit [expr {[dict get $heights $inst] == 1 ? $leaf_limit : $trunk_limit}]
            expr {[load_slew $inst] > $limit && $size < [llength $masters] - 1 ? $inst : [continue]}
        }]
        incr size
    }

    # Upsize what the smaller drivers above it slowed down
    set upsized 0
    for {set round 0} {$round < 4} {incr round} {
        set over {}
        dict for {inst height} $heights {
            set limit [expr {$height == 1 ? $leaf_limit : $trunk_limit}]
            set index [lsearch $sizes [[$inst getMaster] getName]]
            if {[load_slew $inst] > $limit && $index < [llength $masters] - 1} {
                lappend over $inst [lindex $masters [expr {$index + 1}]]
            }
        }
        if {![llength $over]} break
        foreach {inst master} $over {
            $inst swapMaster $master
            incr upsized
        }
        estimate_clock_parasitics
    }

    set counts [dict create]
    dict for {inst height} $heights {
        dict incr counts "[[$inst getMaster] getName] at height $height"
    }
    return [list $counts $upsized]
}

# Route the long clock nets at the given width and spacing on the clock layers. The extraction of the second
# gated-ingest layout read Metal5 clock wires at about 1.2 ohm and 0.17 fF a micron, against the 0.68 ohm and
# 0.09 fF that the platform's figures give, so the long trunk wires were slower than the tree was built for;
# a wider wire halves their resistance without the stage that a repeater adds.
proc assign_clock_ndr {length width spacing layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer $layers {
        lappend widths $layer $width
        lappend spacings $layer $spacing
    }
    create_ndr -name CLOCK_WIDE -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule CLOCK_WIDE]
    set assigned 0
    set total 0.0
    foreach net [$block getNets] {
        if {![clock_net_wide $net $length]} continue
        set span [clock_pin_span $net]
        $net setNonDefaultRule $rule
        incr assigned
        set total [expr {$total + $span}]
    }
    return [list $assigned $total]
}

# Put a diode beside every load of the wide clock nets before routing. Their wire area is twice that of a
# minimum wire, and on the third gated-ingest layout the antenna repair after detailed routing put 90 diodes
# on such nets and routed them again with detours (one net from 1,199 to 2,032 um), which made the hold
# gate's branch 0.35 ns later. A diode placed now is routed with its net from the start.
proc guard_wide_clock_nets {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set rule [$block findNonDefaultRule CLOCK_WIDE]
    set added 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $rule} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set diode [odb::dbInst_create $block $diode_master "clock_diode_[incr added]"]
            lassign [[$iterm getInst] getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
        }
    }
    return $added
}
