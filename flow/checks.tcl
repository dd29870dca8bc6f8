# Placement checks that stop the flow

# Read the constraints and note every name that matched nothing
proc read_constraints_checked {} {
    utl::teeStringBegin
    read_constraints
    set text [utl::teeStringEnd]
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp {WARNING STA-\d+\].*not found} $line]} {
            lappend unmatched $line
        }
    }
    return $unmatched
}

# List endpoints and clocks that the constraints leave open
proc constraint_gaps {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [string trim [utl::teeStringEnd]]
    return [expr {$text eq "" ? {} : [split $text \n]}]
}

# List SRAMs outside the core, off the grid, turned, loose or overlapping
proc illegal_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is oriented [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    return $faults
}

# List supply pins without a supply net
proc unconnected_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $faults
}

# Print each group of faults and count them
proc count_faults {title faults} {
    if {[llength $faults]} {
        puts "check: $title: [llength $faults]"
        foreach fault [lrange $faults 0 19] {
            puts "    $fault"
        }
    } else {
        puts "check: $title: none"
    }
    return [llength $faults]
}
