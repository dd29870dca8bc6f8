# Saturation count ECO on the release 1.2 layout
set ::stage sat_count_eco
source flow/load.tcl
source flow/antenna.tcl
source flow/open_nets.tcl
source flow/scan.tcl
package require json

# Take the closure ECO's procedures without running its stage
proc source_procedures {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
source_procedures flow/eco.tcl
set ::eco_round_name sat_count
set output final

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc micron {point} {
    return [format "%.1f %.1f" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

proc is_sequential {master} {
    return [regexp {df|dll|dlh|lgcp|^RM_} [$master getName]]
}

# Input pins of a net, antenna diodes left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Where a net is driven from: its driver's cell or its port
proc net_source {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Nets that carry the same signal through repeaters, from a net down
proc repeated_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [net_loads [lindex $found $index]] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && [lsearch -exact $found $next] < 0} {
                lappend found $next
            }
        }
    }
    return $found
}

# Cells that drive nothing: every output is open, or loads only antenna diodes
proc dead_cells {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [is_sequential $master]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} {
                set used 1
            }
        }
        if {$outputs && !$used} {
            lappend dead $inst
        }
    }
    return $dead
}

proc spot_of {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Whether a net's pins differ from the start database's
proc pins_changed {net} {
    global nets
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    return [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]}]
}

proc write_step {number name} {
    set odb $::build/sat_count_${number}_$name.odb
    write_db $odb
    progress "step $number ($name) written to [file tail $odb]"
}

# Start database and its parasitics
read_db $::env(SAT_COUNT_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::dbu $dbu
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
progress "[release_wide_clock_nets] routed nets taken off their non-default rule"
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use $::env(REPAIR_DONT_USE)
set parasitics_dir $build/start_parasitics
if {[file exists $parasitics_dir/slow.spef] && [file mtime $parasitics_dir/slow.spef] > [file mtime $::env(SAT_COUNT_START)]} {
    set spef [list slow $parasitics_dir/slow.spef fast $parasitics_dir/fast.spef]
    progress "parasitics of the start database read from $parasitics_dir"
} else {
    set spef [extract_corners $::env(SAT_COUNT_START) $parasitics_dir]
}
read_corner_parasitics $spef
set before [mode_figures "start"]
set cells_start [count_cells]

# Open the routed database
remove_fillers
lassign [snapshot] cells nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
}
set start_dead [dead_cells]
global_route -start_incremental

#
# Step 1: the changed logic
#
set file [open $::env(SAT_COUNT_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set leaves [dict get $patch leaves]
set patch_nets [dict create]
set leaf_loads [dict create]
set new_cells {}
set new_flops {}

proc patch_net {name} {
    global patch_nets block
    if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block "sat_count_net_[dict size $patch_nets]"]
    }
    return [dict get $patch_nets $name]
}

# A leaf is driven by a start register, a port or a tie, or found by the registers that it reaches
proc is_start_leaf {name} {
    global leaves block
    if {![dict exists $leaves $name]} {
        return 0
    }
    set leaf [dict get $leaves $name]
    if {[dict get $leaf kind] eq "register"} {
        return [expr {[$block findInst [db_name [dict get $leaf inst]]] ne "NULL"}]
    }
    return 1
}

proc connect_pin {iterm name} {
    global leaf_loads
    if {[is_start_leaf $name]} {
        dict lappend leaf_loads $name $iterm
    } else {
        $iterm connect [patch_net $name]
    }
}

# Registers: a start register takes its new D, a new one is made a scan flop
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set rewired {}
foreach register [dict get $patch registers] {
    set name [dict get $register name]
    set pins [dict get $register pins]
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} {
        set data [$inst findITerm D]
        $data disconnect
        connect_pin $data [dict get $pins D]
        lappend rewired $inst
        continue
    }
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    lappend new_flops $inst
    lappend new_cells $inst
    connect_pin [$inst findITerm D] [dict get $pins D]
    [$inst findITerm Q] connect [patch_net [dict get $pins Q]]
    connect_pin [$inst findITerm RESET_B] [dict get $pins RESET_B]
}
progress "[llength $rewired] start registers take a new input, [llength $new_flops] registers added"

# Cone cells under names of their own, since gate names do not carry over from synthesis
set index 0
foreach cell [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "$::stage: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master sat_count_cell_$index]
    incr index
    lappend new_cells $inst
    dict for {pin name} [dict get $cell pins] {
        connect_pin [$inst findITerm $pin] $name
    }
}
progress "[llength [dict get $patch cells]] cells of the changed logic added"

# Patch center: the start registers that the patch reads or rewires
set sx 0
set sy 0
set count 0
foreach inst $rewired {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
    incr count
}
set patch_center [list [expr {$sx / $count}] [expr {$sy / $count}]]
progress "patch center at [micron $patch_center] um"

# Connect the leaves: ties are new, a port or register is taken where it is driven, other signals
# at the register pin nearest to the patch that already reads them
set tie_index 0
dict for {name loads} $leaf_loads {
    set leaf [dict get $leaves $name]
    switch [dict get $leaf kind] {
        constant {
            lassign [expr {[dict get $leaf value] ? $::env(TIEHI) : $::env(TIELO)}] master pin
            for {set first 0} {$first < [llength $loads]} {incr first 8} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] sat_count_tie_$tie_index]
                set net [odb::dbNet_create $block sat_count_tie_net_$tie_index]
                incr tie_index
                lappend new_cells $tie
                [$tie findITerm $pin] connect $net
                foreach iterm [lrange $loads $first [expr {$first + 7}]] {
                    $iterm connect $net
                }
            }
            continue
        }
        register {
            set net [[[$block findInst [db_name [dict get $leaf inst]]] findITerm [dict get $leaf pin]] getNet]
        }
        port {
            set net [[$block findBTerm [dict get $leaf port]] getNet]
            set repeated [repeated_nets $net]
            if {[llength $repeated] > 1} {
                set net [lindex $repeated 1]
            }
        }
        net {
            set net NULL
            set best 1e12
            foreach anchor [dict get $leaf anchors] {
                lassign $anchor inst_name pin
                set inst [$block findInst [db_name $inst_name]]
                if {$inst eq "NULL"} continue
                set gap [distance [center $inst] $patch_center]
                if {$gap < $best} {
                    set best $gap
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net eq "NULL"} {
                error "$::stage: no start register reads $name"
            }
        }
    }
    if {$net eq "NULL"} {
        error "$::stage: the leaf $name has no net in the start database"
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}
set tie_cells $tie_index

# Remove what became dead, with the antenna diodes of its nets
set removed {}
while {1} {
    set fresh {}
    foreach inst [dead_cells] {
        if {[lsearch -exact $start_dead $inst] < 0} {
            lappend fresh $inst
        }
    }
    if {![llength $fresh]} break
    foreach inst $fresh {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            lappend removed $name
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    set diode [$iterm getInst]
                    if {[dict exists $cells [$diode getName]]} {
                        lappend removed [$diode getName]
                    }
                    odb::dbInst_destroy $diode
                }
            }
        }
    }
}
set empty 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
set new_cells [lsearch -all -inline -not -exact $new_cells {}]
progress "[llength $removed] start cells removed as dead, $empty empty nets removed"

# Lock every start cell in size from here on
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_step 1 netlist

#
# Step 2: placement near the logic that the new cells connect to
#
# Spread each new cell to the mean of its neighbours: the other pins of its own nets, and where a start
# net is driven
set positions [dict create]
foreach inst $new_cells {
    dict set positions $inst $patch_center
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[dict exists $nets [$net getName]]} {
                set points [list [net_source $net]]
            } else {
                set points {}
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $positions $neighbour]} {
                        lappend points [dict get $positions $neighbour]
                    } else {
                        lappend points [center $neighbour]
                    }
                }
            }
            foreach point $points {
                if {![llength $point]} continue
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
                incr count
            }
        }
        if {$count} {
            dict set positions $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $positions $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Keep new cells off the SRAMs and inside the fence that they fall in, then legalize them alone
proc legalize_new_cells {} {
    global cells
    set block [ord::get_db_block]
    set halo [expr {round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            continue
        }
        set box [$inst getBBox]
        lassign [center $inst] x y
        set macro [macro_under $box $halo]
        if {$macro ne ""} {
            place_beside $inst $macro $x $y
        } elseif {[$inst getGroup] eq "NULL" && [set group [fence_group_at $x $y]] ne ""} {
            $group addInst $inst
        }
    }
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
    release_cells $locked
}
legalize_new_cells
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "$::stage: $moved start cells moved in legalization"
}
progress "[llength $new_cells] new cells placed"
write_step 2 place

#
# Step 3: scan
#
# Scan chain of a flop: follow its output through buffers to the next flop's scan input or to a scan port
proc scan_successor {flop} {
    set pending [list [[$flop findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst $iterm]
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

proc scan_predecessor {flop} {
    set net [[$flop findITerm SCD] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "Q"} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Order the new flops along a serpentine of columns, as the flow's chains run
set chain_flops [serpentine $new_flops $::env(SCAN_COLUMN_WIDTH)]
set first_new [lindex $chain_flops 0]
set last_new [lindex $chain_flops end]

# Break the core clock link nearest to the new flops
set best 1e12
set link {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    set previous [scan_predecessor $inst]
    if {$previous eq "NULL" || [string match $::env(SYNC_FIRST_STAGE) [$previous getName]]} continue
    set cost [expr {[distance [center $previous] [center $first_new]] + [distance [center $last_new] [center $inst]]}]
    if {$cost < $best} {
        set best $cost
        set link [list $previous $inst]
    }
}
lassign $link chain_before chain_after
set scan_enable_net [[[lindex $link 1] findITerm SCE] getNet]
set link_net [[$chain_after findITerm SCD] getNet]
$chain_after setDoNotTouch 0
[$chain_after findITerm SCD] disconnect
set previous_net $link_net
foreach flop $chain_flops {
    [$flop findITerm SCD] connect $previous_net
    [$flop findITerm SCE] connect $scan_enable_net
    set previous_net [[$flop findITerm Q] getNet]
}
[$chain_after findITerm SCD] connect $previous_net
$chain_after setDoNotTouch 1

# Find the chain by walking to its scan port, and lengthen its line in the chain list
set step $chain_after
set walked 0
while {[lindex [set next [scan_successor $step]] 0] eq "flop"} {
    set step [lindex $next 1]
    incr walked
    if {$walked > 100000} {
        error "$::stage: the chain after [$chain_after getName] does not end"
    }
}
if {![regexp {scan_out\[(\d+)\]} [lindex $next 1] -> chain_number]} {
    error "$::stage: the chain after [$chain_after getName] ends on [lindex $next 1]"
}
set file [open $::env(SAT_COUNT_START_CHAINS)]
set lines [split [string trim [read $file]] \n]
close $file
set file [open $build/scan_chains.txt w]
# Rewrite the line as text, since list commands would take the backslashes out of the flop names
foreach line $lines {
    if {[regexp "^(chain $chain_number \\S+ )(\\d+)( .*)$" $line -> head count tail]} {
        set line "$head[expr {$count + [llength $chain_flops]}]$tail"
    }
    puts $file $line
}
close $file
progress [format "%d new flops stitched into core chain %d between %s and %s, %.0f um of link" \
    [llength $chain_flops] $chain_number [$chain_before getName] [$chain_after getName] [expr {$best / double($dbu)}]]
write_step 3 scan

#
# Step 4: clock
#
# The trials below time the whole tree on placement estimates, with clock wires at the tree stage's figures,
# fitted to routed clock nets. Read over the extraction, the new nets kept no parasitics: a first trial read
# its new flops at 1.820 ns at slow, and 1.988 ns once routed.
set_clock_parasitics

# Latest register arrival at slow on the leaves of each clock net one stage above the registers, and
# under each clock net's whole subtree, clock gates included
proc clock_branches {} {
    set branches [dict create]
    set subtrees [dict create]
    foreach pin [clock_register_pins] {
        set time [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        set level 0
        while {[set net [$iterm getNet]] ne "NULL"} {
            if {![dict exists $subtrees $net] || $time > [dict get $subtrees $net]} {
                dict set subtrees $net $time
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm CLK]
            }
            if {$iterm eq "NULL"} break
            incr level
            if {$level == 1 && [[$iterm getMTerm] getName] eq "A"} {
                set parent [$iterm getNet]
                if {$parent ne "NULL" && [$parent getSigType] eq "CLOCK" &&
                        (![dict exists $branches $parent] || $time > [dict get $branches $parent])} {
                    dict set branches $parent $time
                }
            }
        }
    }
    return [list $branches $subtrees]
}

# Whether a clock net reaches the clock port through buffers alone. The new flops are not gated, and a
# branch below a clock gate (clknet_1585, under the weight table's gate) clocked the flops hung on it only
# when the gate opened, which equivalence and the gate-level runs caught.
proc clock_ungated {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# Arrival of the new flops' clock at slow, earliest and latest
proc new_flop_clock {flops} {
    set earliest 1e9
    set latest 0
    foreach flop $flops {
        set time [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
    }
    return [list $earliest $latest]
}

# The new flops take a branch buffer of their own and leaves of at most the leaf fanout along the chain's
# serpentine. The branch takes one free load of an ungated tree net that a large buffer drives, so that
# the extra load barely slows the registers already below it: many nets with a free load are links of the
# tree's delay chains, driven by an sg13g2_buf_2, and a leaf hung on one (clknet_1585) took its registers
# from 1.842 to 1.970 ns at slow once routed.
set spot [spot_of [lmap flop $chain_flops {$flop findITerm CLK}]]
set clock_buffers {}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SAT_COUNT_BRANCH_BUFFER)] clkbuf_sat_count_branch]
set branch_net [odb::dbNet_create $block clknet_sat_count_branch]
$branch_net setSigType CLOCK
[$branch findITerm X] connect $branch_net
$branch setLocation {*}$spot
$branch setPlacementStatus PLACED
lappend clock_buffers $branch
lappend new_cells $branch
set leaf_master [[ord::get_db] findMaster $::env(SAT_COUNT_LEAF_BUFFER)]
set leaf_size $::env(CLOCK_FANOUT_LEAF)
for {set first 0} {$first < [llength $chain_flops]} {incr first $leaf_size} {
    set group [lrange $chain_flops $first [expr {$first + $leaf_size - 1}]]
    set number [expr {[llength $clock_buffers] - 1}]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sat_count_$number]
    set net [odb::dbNet_create $block clknet_sat_count_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm X] connect $net
    foreach flop $group {
        [$flop findITerm CLK] connect $net
    }
    set leaf_spot [spot_of [lmap flop $group {$flop findITerm CLK}]]
    $buffer setLocation {*}$leaf_spot
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend new_cells $buffer
    progress "clock leaf [$buffer getName] at [micron $leaf_spot] um: [llength $group] flops"
}
legalize_new_cells

# Try the candidate nets from the nearest out, and keep the first that lands the new flops in the window.
# Placement estimates put the whole tree late (0.3 ns at the first candidate), so each trial reads the new
# flops against the latest register below the candidate net in the same estimate, and adds that offset to
# the register's extracted arrival.
lassign [clock_branches] branches subtrees
set candidates {}
dict for {net subtree_end} $subtrees {
    if {[$net getSigType] ne "CLOCK" || ![clock_ungated $net]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [lsearch -exact $::env(SAT_COUNT_CLOCK_DRIVERS) [[[$driver getInst] getMaster] getName]] < 0} continue
    if {[llength [net_loads $net]] >= $::env(CLOCK_FANOUT_TRUNK) || $subtree_end > $::env(SAT_COUNT_CLOCK_SUBTREE)} continue
    set gap 1e12
    foreach iterm [$net getITerms] {
        set gap [expr {min($gap, [distance [center [$iterm getInst]] $spot])}]
    }
    lappend candidates [list $gap $net]
}
estimate_parasitics -placement
lassign [clock_branches] - estimated_subtrees
lassign $::env(SAT_COUNT_CLOCK_WINDOW) earliest latest
set parent NULL
set tried 0
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap net
    if {$tried == $::env(SAT_COUNT_CLOCK_TRIALS)} break
    incr tried
    [$branch findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[dict get $subtrees $net] - [dict get $estimated_subtrees $net]}]
    lassign [new_flop_clock $new_flops] first last
    set first [expr {$first + $offset}]
    set last [expr {$last + $offset}]
    progress [format "clock branch on %s (%s, %.0f um away, registers below it up to %.3f ns): new flops at %.3f to %.3f ns" \
        [$net getName] [[[[net_driver $net] getInst] getMaster] getName] [expr {$gap / double($dbu)}] \
        [dict get $subtrees $net] $first $last]
    if {$first >= $earliest && $last <= $latest} {
        set parent $net
        break
    }
    [$branch findITerm A] disconnect
}
if {$parent eq "NULL"} {
    error "$::stage: none of the $tried nearest clock nets with a free load puts the new flops between $earliest and $latest ns"
}
read_corner_parasitics $spef
progress [format "new flops' clock at slow %.3f to %.3f ns from %s, as estimated against the extraction" $first $last \
    [$parent getName]]
write_step 4 clock

#
# Step 5: repair by buffers and delay cells
#
# Move new loads off start nets over the fanout limit. They go to copies of the same signal in its
# repeater tree that have a free load, through buffers of their own, a level at a time until the free
# loads suffice.
proc repeater_root {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} break
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set net $input
    }
    return $net
}


set limit $::env(CLOCK_FANOUT_LEAF)
set added_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![dict exists $nets [$net getName]]} continue
    set loads [net_loads $net]
    if {[llength $loads] <= $limit} continue
    set items {}
    foreach iterm $loads {
        if {![dict exists $cells [[$iterm getInst] getName]]} {
            lappend items $iterm
        }
    }
    if {![llength $items]} continue

    # Free loads on every copy of the signal, the port's own net left out
    set free [dict create]
    foreach candidate [repeated_nets [repeater_root $net]] {
        if {[llength [$candidate getBTerms]] && [llength [repeated_nets $candidate]] > 1} continue
        set taken 0
        foreach iterm [net_loads $candidate] {
            if {[lsearch -exact $items $iterm] < 0} {
                incr taken
            }
        }
        if {$taken < $limit} {
            dict set free $candidate [expr {$limit - $taken}]
        }
    }
    set slots 0
    dict for {candidate count} $free {
        incr slots $count
    }
    # With every copy full, the start load nearest to the new ones moves under a buffer that they share
    if {!$slots} {
        set spot [spot_of $items]
        set moved NULL
        set best 1e12
        foreach iterm [net_loads $net] {
            if {[lsearch -exact $items $iterm] >= 0} continue
            set gap [distance [center [$iterm getInst]] $spot]
            if {$gap < $best} {
                set best $gap
                set moved $iterm
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master sat_count_fanout_$added_buffers]
        set out [odb::dbNet_create $block sat_count_fanout_net_$added_buffers]
        incr added_buffers
        $buffer setLocation {*}[spot_of [list $moved [lindex $items 0]]]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        set moved_inst [$moved getInst]
        $moved_inst setDoNotTouch 0
        $moved disconnect
        $moved connect $out
        $moved_inst setDoNotTouch 1
        dict set free $out [expr {$limit - 1}]
        set slots [expr {$limit - 1}]
        progress "net [$net getName]: no free load on any copy, [[$moved getInst] getName] moved under [$buffer getName]"
    }

    # Group the loads under buffers until they fit the free loads
    set placed 0
    while {[llength $items] > $slots} {
        set keyed {}
        foreach iterm $items {
            lappend keyed [list [lindex [center [$iterm getInst]] 0] $iterm]
        }
        set sorted {}
        foreach entry [lsort -integer -index 0 $keyed] {
            lappend sorted [lindex $entry 1]
        }
        set items {}
        for {set first 0} {$first < [llength $sorted]} {incr first $limit} {
            set group [lrange $sorted $first [expr {$first + $limit - 1}]]
            set buffer [odb::dbInst_create $block $buffer_master sat_count_fanout_$added_buffers]
            set out [odb::dbNet_create $block sat_count_fanout_net_$added_buffers]
            incr added_buffers
            incr placed
            $buffer setLocation {*}[spot_of $group]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            [$buffer findITerm X] connect $out
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $out
            }
            lappend items [$buffer findITerm A]
        }
    }

    # Hang each remaining load on the nearest copy with a free load
    foreach iterm $items {
        set source NULL
        set best 1e12
        dict for {candidate count} $free {
            if {$count < 1} continue
            set gap [distance [net_source $candidate] [center [$iterm getInst]]]
            if {$gap < $best} {
                set best $gap
                set source $candidate
            }
        }
        dict incr free $source -1
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $source
    }
    progress "net [$net getName]: new loads regrouped under $placed buffers on [dict size $free] copies of its signal"
}
if {$added_buffers} {
    legalize_new_cells
}

# Hold every start net whose pins the ECO left as they were, so that repair works only on the nets of the
# new logic and on the start nets that it loads. Left free, repair_design tried to buffer the port net
# img_in_data[116], whose only load is a held start cell, and stopped (RSZ-3009).
set untouched {}
foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]] && ![pins_changed $net]} {
        $net setDoNotTouch 1
        lappend untouched $net
    }
}
progress "[llength $untouched] start nets held as they are"

estimate_parasitics -placement
read_corner_parasitics $spef
set held [hold_diode_fanout_nets 8]
progress "repairing slew, capacitance and fanout"
repair_design -max_utilization $::env(MAX_UTILIZATION) -slew_margin $::env(ECO_SLEW_MARGIN) \
    -cap_margin $::env(ECO_CAP_MARGIN)
if {[llength $held]} {
    unset_dont_touch $held
}
progress "[mend_slew] nets over their slew limit after repair given a buffer"
set setup [worst_slack -corner slow -max]
progress [format "setup before repair %.3f ns slow" $setup]
if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
        -skip_pin_swap -skip_gate_cloning
}
progress [format "hold before repair %.3f ns fast" [worst_slack -corner fast -min]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set ::hold_pads 0
progress "func: [pad_hold_endpoints] hold endpoints given a delay cell"
read_mode shift
set shift_hold [worst_slack -min]
progress [format "shift hold %.3f ns" $shift_hold]
if {$shift_hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    progress "shift: [pad_hold_endpoints] hold endpoints given a delay cell"
}
read_mode func
legalize_new_cells
set repaired [mode_figures "after repair, estimated"]

# Every start cell must keep its master and place
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "$::stage: start cells moved: [join [lrange $moved 0 9] {, }]"
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $untouched {
    $net setDoNotTouch 0
}
write_step 5 repair

#
# Step 6: route the changed nets
#
# Unroute the nets whose pins changed or whose cells are new. Clock nets as long as the tree's wide ones
# are routed again at their width.
set wide_rule [$block findNonDefaultRule CLOCK_WIDE]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    set fresh [lsearch -exact -not [lmap iterm [$net getITerms] {dict exists $cells [[$iterm getInst] getName]}] 1]
    if {$fresh < 0 && ![pins_changed $net]} continue
    if {[$net getSigType] eq "CLOCK"} {
        widen_and_unroute $net $wide_rule
    } else {
        odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
}
progress "$unrouted routed nets unrouted for the ECO"
global_route -end_incremental
check_placement -verbose

# Route in detail. A net that the router breaks (DRT-0206), or that the extraction of the written result
# finds open, is routed again from its guides, once, as in the closure ECO.
proc route_again {label names} {
    global block wide_rule
    progress "[llength $names] nets to route again ([join $names {, }])"
    foreach name $names {
        widen_and_unroute [$block findNet $name] $wide_rule
    }
    return [route_detail $label]
}
if {[catch {route_detail sat_count_route} violations]} {
    if {![string match *DRT-0206* $violations] || ![llength [set broken [broken_nets_in_log]]]} {
        error $violations
    }
    set violations [route_again sat_count_route_again $broken]
}
set parasitics_dir $build/final
set violations [finish_route sat_count_antenna $violations]
set open [open_nets]
set reopened [llength $open]
if {$reopened} {
    remove_fillers
    set violations [finish_route sat_count_antenna_open [route_again sat_count_route_open $open]]
    if {[llength [set open [open_nets]]]} {
        file rename -force $build/$output.odb $build/${output}_failed.odb
        error "$::stage: [llength $open] nets still open after routing them again: [join $open {, }]"
    }
}
set after [mode_figures "after route, extracted"]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $build/sat_count_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $build/sat_count_hold.rpt

# Cells added, removed and resized, and the clock buffers
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added [$inst getName]
    }
}
set file [open $build/sat_count_cells.txt w]
puts $file "# Written by flow/sat_count_eco.tcl"
foreach {word names} [list added $added removed $removed resized $resized] {
    foreach name [lsort $names] {
        puts $file "$word $name"
    }
}
foreach buffer $clock_buffers {
    puts $file "clock [$buffer getName] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]"
}
close $file

# Summary: timing at the start, after repair and after the route, then the counts
set lines [list [format "%-32s %12s %16s %14s" figure start "after repair" "after route"]]
dict for {name value} $before {
    set unit [expr {[string match "pins *" $name] ? "" : " (ns)"}]
    lappend lines [format "%-32s %12s %16s %14s" $name$unit $value [dict get $repaired $name] [dict get $after $name]]
}
foreach {label value} [list \
        "changed logic cells" [expr {[llength [dict get $patch cells]] + [llength $new_flops]}] \
        "cells of the cones" [llength [dict get $patch cells]] \
        "registers added" [llength $new_flops] \
        "start registers rewired" [llength $rewired] \
        "tie cells added" $tie_cells \
        "fanout buffers added" $added_buffers \
        "clock buffers added" [llength $clock_buffers] \
        "hold delay cells" $::hold_pads \
        "cells added" [llength $added] \
        "cells removed" [llength $removed] \
        "cells resized" [llength $resized] \
        "nets rerouted" $unrouted \
        "open nets routed again" $reopened \
        "router violations" $violations \
        "antenna nets" $::antennas_after \
        "scan chain" $chain_number] {
    lappend lines [format "%-32s %12s" $label $value]
}
set file [open $build/sat_count_summary.txt w]
puts $file "# Written by flow/sat_count_eco.tcl"
foreach line $lines {
    puts $file $line
    progress $line
}
close $file
if {$::antennas_after > 0 || $violations > 0} {
    file rename -force $build/$output.odb $build/${output}_failed.odb
    error "$::stage: $::antennas_after antenna nets and $violations router violations remain"
}
