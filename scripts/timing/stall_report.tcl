# Stall and broadcast net report

set check check-stall
source [file join [file dirname [info script]] load.tcl]

if {[catch {
    load_database
    set block [ord::get_db_block]

    # Time with the tree if the database has one
    set tree_built 1
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set tree_built 0
        }
    }
    load_constraints $tree_built
    if {!$tree_built} {
        progress "no clock tree yet, so clocks are ideal"
    }

    # Find the stall and broadcast registers
    set groups {stall bcast_shift bcast_weight}
    set roots {}
    foreach inst [$block getInsts] {
        set leaf [leaf_name [$inst getName]]
        if {$leaf in $groups && [[$inst getMaster] isSequential]} {
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL"} {
                lappend roots [list $leaf $net]
            }
        }
    }
    foreach group $groups {
        if {![llength [lsearch -all -index 0 $roots $group]]} {
            check_fail "found no register named $group"
        }
    }

    # Follow the buffer trees from each register output
    set nets {}
    set pending $roots
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry group net
        lappend nets $entry
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list $group [$output getNet]]
                }
            }
        }
    }

    # Read the transition limit from the standard cell Liberty
    set limit ""
    set channel [open [lindex $::libraries 0]]
    while {[gets $channel line] >= 0} {
        if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} break
    }
    close $channel
    if {$limit eq ""} {
        check_fail "no default_max_transition in [lindex $::libraries 0]"
    }

    # Worst setup slack and transition over each net's pins
    foreach group $groups {
        set summary($group) [list 0 0 1e9 "" 0 "" "" ""]
    }
    foreach entry $nets {
        lassign $entry group net
        set name [string map {\\ {}} [$net getName]]
        lassign $summary($group) count loads slack slack_net slew slew_net slack_pin slew_pin
        incr count
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName /]]
            if {$pin eq ""} {
                check_fail "timer has no pin [$iterm getName /]"
            }
            set pin_slack [get_property $pin slack_max]
            if {![string is double -strict $pin_slack]} {
                check_fail "no setup slack at [$iterm getName /]"
            }
            if {[$iterm isInputSignal]} {
                incr loads
                set pin_slew [get_property $pin slew_max]
                if {$pin_slew > $slew} {
                    set slew $pin_slew
                    set slew_net $name
                    set slew_pin [$iterm getName /]
                }
            }
            if {$pin_slack < $slack} {
                set slack $pin_slack
                set slack_net $name
                set slack_pin [$iterm getName /]
            }
        }
        set summary($group) [list $count $loads $slack $slack_net $slew $slew_net $slack_pin $slew_pin]
    }

    set negative {}
    set over {}
    progress "corner $::env(CHECK_CORNER), parasitics $::parasitics"
    progress "group         nets  loads  setup slack ns  worst net                           transition ns  worst net"
    foreach group $groups {
        lassign $summary($group) count loads slack slack_net slew slew_net
        if {abs($slack) > 1e6} {
            check_fail "$group nets have no constrained path"
        }
        progress [format "%-12s %5d %6d %15.3f  %-34s %14.3f  %s" $group $count $loads $slack $slack_net $slew $slew_net]
        if {$slack < 0} {
            lappend negative $group
        }
        if {$slew > $limit} {
            lappend over $group
        }
    }
    progress [format "transition limit %.3f ns (Liberty default_max_transition)" $limit]

    # The pin of each worst figure, and the worst setup path through the pin of the worst slack
    progress "group         worst slack at pin, on the path from and to; worst transition at pin"
    foreach group $groups {
        lassign $summary($group) count loads slack slack_net slew slew_net slack_pin slew_pin
        set path_ends [find_timing_paths -through [get_pins $slack_pin] -path_delay max -group_path_count 1]
        if {[llength $path_ends] != 1} {
            check_fail "no setup path through $slack_pin"
        }
        set path_end [lindex $path_ends 0]
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        progress [format "%-12s %s, from %s to %s; %s" $group [string map {\\ {}} $slack_pin] $from $to \
            [string map {\\ {}} $slew_pin]]
    }

    if {[llength $negative]} {
        check_fail "negative slack on [join $negative {, }] ($::parasitics)"
    }
    if {[llength $over]} {
        check_fail "transition over the limit on [join $over {, }] ($::parasitics)"
    }
    puts "$check: PASS at the $::env(CHECK_CORNER) corner, parasitics $::parasitics"
} error]} {
    check_fail "script error: $error"
}
