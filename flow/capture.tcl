# Capture bank placement

# Put each SRAM's capture registers in the channel row next to its output pins, in pin order, its capture
# clock gates two rows further in, and each image-bus stage in its gap. They are set FIRM, so global
# placement works round them. With the pockets left to the placer, one channel fence stayed at a fixed
# overflow from the first iteration until the placer diverged (GPL-0305).
proc place_capture_banks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set origin [lindex [[lindex $rows 0] getOrigin] 0]
    set placed_flops 0
    set placed_gates 0

    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue

        # Collect the capture flop of every output pin, with the pin's x
        set flops {}
        set gates {}
        foreach iterm [$sram getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach sink [$net getITerms] {
                set flop [$sink getInst]
                if {$flop eq $sram || [[$sink getMTerm] getName] ne "D"} continue
                lappend flops [list $pin_x $flop]
                set gate [capture_clock_gate $flop]
                if {$gate ne "" && [lsearch -exact $gates $gate] < 0} {
                    lappend gates $gate
                }
            }
        }
        if {[llength $flops] == 0} continue

        # Start at the row beside the pins and step away from the SRAM
        set box [$sram getBBox]
        if {[$sram getOrient] eq "R0"} {
            set first_y [expr {[$box yMin] - $halo - $row_height}]
            set step [expr {-$row_height}]
        } else {
            set first_y [expr {[$box yMax] + $halo}]
            set step $row_height
        }
        set first_y [row_at $rows $first_y $step]
        set left [$box xMin]
        set right [$box xMax]

        # Pack the flops in pin order, each as close to its pin as the one before allows
        set y $first_y
        set next_x $left
        foreach entry [lsort -integer -index 0 $flops] {
            lassign $entry pin_x flop
            set width [[$flop getMaster] getWidth]
            set x [on_site [expr {max($next_x, $pin_x - $width / 2)}] $origin $site_width 1]
            if {$x + $width > $right} {
                set y [expr {$y + $step}]
                set x [on_site [expr {max($left, min($pin_x - $width / 2, $right - $width))}] $origin $site_width 1]
            }
            set orient [row_orient $rows $y]
            $flop setOrient $orient
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            set next_x [expr {$x + $width}]
            incr placed_flops
        }

        # Put the clock gates two rows further in, at the middle of the bank
        set y [expr {$y + 2 * $step}]
        set x [expr {($left + $right) / 2}]
        foreach gate $gates {
            set x [on_site $x $origin $site_width 0]
            $gate setOrient [row_orient $rows $y]
            $gate setLocation $x $y
            $gate setPlacementStatus FIRM
            set x [expr {$x + [[$gate getMaster] getWidth] + 4 * $site_width}]
            incr placed_gates
        }
    }
    progress "capture banks: $placed_flops flops and $placed_gates clock gates placed at their SRAM pins"

    place_image_stages $rows $origin $site_width $row_height
    block_free_pocket_rows $row_height
}

# Put each image-bus stage in its gap, in bit order, starting at the gap's end next to its pins
proc place_image_stages {rows origin site_width row_height} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {![string match {image_*} [$group getName]]} continue
        set fence [lindex [[$group getRegion] getBoundaries] 0]
        set left [$fence xMin]
        set right [$fence xMax]
        set from_west [expr {[$group getName] eq "image_in"}]
        set members {}
        foreach inst [$group getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            set bit -1
            regexp {\[(\d+)\]_reg$} $name -> bit
            lappend members [list $bit $inst]
        }
        set y [row_at $rows [$fence yMin] $row_height]
        set left [on_site $left $origin $site_width 1]
        set right [on_site $right $origin $site_width 0]
        set x [expr {$from_west ? $left : $right}]
        foreach entry [lsort -integer -index 0 $members] {
            set inst [lindex $entry 1]
            set width [[$inst getMaster] getWidth]
            if {($from_west && $x + $width > $right) || (!$from_west && $x - $width < $left)} {
                set y [expr {$y + $row_height}]
                set x [expr {$from_west ? $left : $right}]
            }
            set place_x [expr {$from_west ? $x : $x - $width}]
            set place_x [on_site $place_x $origin $site_width $from_west]
            $inst setOrient [row_orient $rows $y]
            $inst setLocation $place_x $y
            $inst setPlacementStatus FIRM
            set x [expr {$from_west ? $place_x + $width : $place_x}]
        }
        progress "[$group getName]: [llength $members] stage flops placed in bit order"
    }
}

# Replace each pocket fence by blockages over the rows that its placed cells leave free, keeping room beside
# them for their ties and buffers. The placer of this release handles neither an empty region nor a
# region beside fixed cells, so the fences go.
proc block_free_pocket_rows {row_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set fence [lindex [$region getBoundaries] 0]
        set left [$fence xMin]
        set right [$fence xMax]
        set bottom [$fence yMin]
        set count [expr {([$fence yMax] - $bottom) / $row_height}]
        set used {}
        foreach inst [$group getInsts] {
            lappend used [expr {([lindex [$inst getLocation] 1] - $bottom) / $row_height}]
        }
        set name [$group getName]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region

        # Block each run of free rows, less a margin beside the used ones: a row in a channel for the ties and
        # repair buffers, and six rows in a gap, where the image-bus port buffers must also sit
        set margin [expr {[string match image_* $name] ? 6 : 1}]
        set run_start -1
        for {set row 0} {$row <= $count} {incr row} {
            set free [expr {$row < $count && [lsearch -exact $used $row] < 0}]
            if {$free && $run_start < 0} {
                set run_start $row
            }
            if {!$free && $run_start >= 0} {
                set low [expr {$run_start > 0 ? $run_start + $margin : $run_start}]
                set high [expr {$row < $count ? $row - $margin : $row}]
                if {$high > $low} {
                    odb::dbBlockage_create $block $left [expr {$bottom + $low * $row_height}] \
                        $right [expr {$bottom + $high * $row_height}]
                    progress [format "%s: blockage over rows %d to %d" $name $low [expr {$high - 1}]]
                }
                set run_start -1
            }
        }
    }
}

# Return x moved onto the site grid, up or down
proc on_site {x origin site_width up} {
    set sites [expr {($x - $origin) / $site_width}]
    if {$up && $origin + $sites * $site_width < $x} {
        incr sites
    }
    return [expr {$origin + $sites * $site_width}]
}

# Return the clock gate that drives a flop's clock pin, or nothing
proc capture_clock_gate {flop} {
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match {sg13g2_slgcp*} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return the bottom of the row that holds y, searching in the direction of step when y falls between rows
proc row_at {rows y step} {
    set best ""
    foreach row $rows {
        set bottom [[$row getBBox] yMin]
        if {$step < 0 && $bottom <= $y && ($best eq "" || $bottom > $best)} {
            set best $bottom
        }
        if {$step > 0 && $bottom >= $y && ($best eq "" || $bottom < $best)} {
            set best $bottom
        }
    }
    if {$best eq ""} {
        error "capture banks: no row near y = $y"
    }
    return $best
}

# Return the orientation of the row whose bottom is y
proc row_orient {rows y} {
    foreach row $rows {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "capture banks: no row at y = $y"
}
