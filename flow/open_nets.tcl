# Connectivity of a routed database, read from its extracted parasitics. A driver whose parasitics reach
# only some of its loads has a net that the routing leaves open; a driver without parasitics whose net has
# loads has a net without wires. The router can open a net that it was not asked to route without reporting
# it: the ninth power-recovery layout's closure ECO took a Metal5 segment off the clock trunk clknet_668,
# and only sign-off's parasitics and LVS checks showed it (runs/power_recovery.rst).

# The nets that OpenSTA's parasitic annotation finds open, read with the parasitics of the session
proc open_nets {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set block [ord::get_db_block]
    set names {}
    set section ""
    set sections 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line - count kind]} {
            set section $kind
            incr sections
        } elseif {[regexp {^ (\S+)$} $line - pin]} {
            if {$section eq ""} {
                error "open_nets: driver $pin before any section of the annotation report"
            }
            set net [driver_net $block $pin]
            if {$section eq "partially unannotated" || [$net getITermCount] + [$net getBTermCount] > 1} {
                lappend names [$net getName]
            }
        } elseif {[regexp {^  (\S+)$} $line]} {
            if {$section ne "partially unannotated"} {
                error "open_nets: load line '$line' outside the partially annotated section"
            }
        } elseif {[string trim $line] ne ""} {
            error "open_nets: unparsed line in the annotation report: '$line'"
        }
    }
    if {$sections != 2} {
        error "open_nets: the annotation report has $sections of its two sections"
    }
    return [lsort -unique $names]
}

# The database net of a driver pin named by OpenSTA: an instance's pin or a top-level port
proc driver_net {block name} {
    foreach form [list $name [string map {\\ ""} $name]] {
        if {[string first / $form] < 0} {
            set term [$block findBTerm $form]
        } else {
            set term [$block findITerm $form]
        }
        if {$term ne "NULL"} break
    }
    if {$term eq "NULL"} {
        error "open_nets: no pin or port $name in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "open_nets: pin $name has no net"
    }
    return $net
}
