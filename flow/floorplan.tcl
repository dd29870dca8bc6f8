# Floorplan of hpf
set ::stage floorplan
source flow/load.tcl

# Read the netlist
progress "reading the netlist"
load_design ""
read_verilog $build/synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop ABC's buffers, since repair places its own
progress "removing synthesis buffers"
remove_buffers

# Sum cell area with every flop at its scan twin's area
set db [ord::get_db]
set plain_flop [$db findMaster $::env(PLAIN_FLOP)]
set scan_flop [$db findMaster $::env(SCAN_FLOP)]
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $plain_flop} {
        set master $scan_flop
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the starting utilization, unless the outline is frozen
set site_width 0.48
set row_height 3.78
lassign $::env(CORE_MARGIN) margin_x margin_y
set core_target [expr {($cell_area + $sram_area) / $::env(UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_target / $::env(ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(ASPECT) / $site_width) * $site_width}]
if {$::env(CORE_SIZE) ne ""} {
    progress [format "starting utilization would give a core of %.2f x %.2f um" $core_width $core_height]
    lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]

progress [format "cell area with scan flops %.0f um2, %d SRAMs %.0f um2" $cell_area $sram_count $sram_area]
progress [format "core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height $utilization]

set numbers [open $build/floorplan.txt w]
puts $numbers [format "cell_area_um2 %.0f" $cell_area]
puts $numbers [format "sram_area_um2 %.0f" $sram_area]
puts $numbers [format "core_um %.2f %.2f" $core_width $core_height]
puts $numbers [format "die_um %.2f %.2f" $die_width $die_height]
puts $numbers [format "utilization_pct %.1f" $utilization]
close $numbers

# Make the die, rows and tracks
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' grid, since the platform's Metal1 to Metal5 tracks miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the SRAMs and number them as the line buffer does
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} $name]
    dict set srams $name [expr {[llength $numbers] ? [lindex $numbers end] : ""}]
}

# Give the record SRAM, the one without a number, the last index
dict for {name index} $srams {
    if {$index eq ""} {
        dict set srams $name 7
    }
}
if {[lsort -integer [dict values $srams]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected SRAMs 0 to 7, found [dict size $srams]: $srams"
}

# Stack two facing pairs per column, flush with the north edge
set sram_master [$db findMaster $::env(SRAM)]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set gap $::env(SRAM_GAP)
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

set upper_pair_top $core_top
set lower_pair_top [expr {$core_top - 2 * $sram_height - $channel - $gap}]
set column_bottom [expr {$lower_pair_top - 2 * $sram_height - $channel}]
set slots [list \
    [list [expr {$upper_pair_top - $sram_height}] R0] \
    [list [expr {$upper_pair_top - 2 * $sram_height - $channel}] MX] \
    [list [expr {$lower_pair_top - $sram_height}] R0] \
    [list [expr {$lower_pair_top - 2 * $sram_height - $channel}] MX]]

if {$core_width < 2 * $sram_width + 2 * $channel || $column_bottom < $core_bottom + $channel} {
    error "floorplan: the core is too small for two columns of SRAMs"
}

# Place SRAMs 0 to 3 on the west, 4 to 7 on the east, pins facing across each channel
progress "placing SRAMs"
set sram_names {}
dict for {name index} $srams {
    lassign [lindex $slots [expr {$index % 4}]] y orientation
    set x [expr {$index < 4 ? $core_left : $core_right - $sram_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend sram_names $name
    progress [format "SRAM %d %s at (%.2f, %.2f) %s" $index $name $x $y $orientation]
}

# Keep cells out of a halo round each SRAM
foreach name $sram_names {
    set_macro_halo -macro_name $name -halo [list $::env(SRAM_HALO) $::env(SRAM_HALO)]
}
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# Fence a pocket between SRAMs for the cells whose names begin with one of the prefixes
proc fence {name box prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set plain [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    progress "fence $name holds $members cells"
}

# Keep each channel to its two capture banks, their clock gates and SRAM wrappers, so that no other
# logic is trapped in a pocket whose only way out is the mouth
set halo $::env(SRAM_HALO)
foreach {pair west_or_east slot} {{0 1} west 1 {2 3} west 3 {4 5} east 1 {6 7} east 3} {
    set bottom [expr {[lindex $slots $slot 0] + $sram_height + $halo}]
    set top [expr {$bottom + $channel - 2 * $halo}]
    if {$west_or_east eq "west"} {
        set box [list $core_left $bottom [expr {$core_left + $sram_width}] $top]
    } else {
        set box [list [expr {$core_right - $sram_width}] $bottom $core_right $top]
    }
    set prefixes {}
    foreach bank $pair {
        lappend prefixes "u_line_buffer.g_capture\[$bank\]." "u_line_buffer.g_bank\[$bank\]."
    }
    if {7 in $pair} {
        lappend prefixes u_line_buffer.source_rec
    }
    fence channel_[join $pair _] $box $prefixes
}

# Keep each gap to its image bus stage, clear of the ports at the edge
set fence_bottom [expr {$lower_pair_top + $halo}]
set fence_top [expr {$lower_pair_top + $gap - $halo}]
fence image_in [list [expr {$core_left + 20}] $fence_bottom [expr {$core_left + $sram_width}] $fence_top] \
    u_image_pipe.stage_
fence image_out [list [expr {$core_right - $sram_width}] $fence_bottom [expr {$core_right - 20}] $fence_top] \
    u_image_pipe.img_out_

# Record where the channels and the gap lie
set places [open $build/sram_places.tcl w]
puts $places [format "set column_bottom %.3f" $column_bottom]
puts $places [format "set channel_bottoms {%.3f %.3f}" \
    [expr {[lindex $slots 1 0] + $sram_height}] [expr {[lindex $slots 3 0] + $sram_height}]]
puts $places [format "set channel_height %.3f" $channel]
puts $places [format "set gap_bottom %.3f" $lower_pair_top]
puts $places [format "set gap_height %.3f" $gap]
puts $places [format "set west_mouth %.3f" [expr {$core_left + $sram_width}]]
puts $places [format "set east_mouth %.3f" [expr {$core_right - $sram_width}]]
close $places

# Collect ports by pattern, buses in bit order
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
                lappend matched [list $name $base [expr {$bit eq "" ? -1 : $bit}]]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 2 [lsort -index 1 $matched]] {
            lappend found [lindex $entry 0]
        }
    }
    return $found
}

# Spread pins evenly over a stretch of one edge, alternating two layers on the cells' tracks
proc place_edge {edge pins from to layers} {
    upvar die_width die_width die_height die_height
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set step [expr {double($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0.5 $along]; set size {1.0 0.2} }
            east { set location [list [expr {$die_width - 0.5}] $along]; set size {1.0 0.2} }
            south { set location [list $along 0.5]; set size {0.2 1.0} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Place the pins edge by edge
progress "placing pins"
set horizontal {Metal3 Metal5}
set vertical {Metal2 Metal4}
set sensor [ports sen_valid sen_ready sen_sof sen_frame* sen_offset* sen_data*]
set previous [ports prv_valid prv_ready prv_sof prv_frame* prv_offset* prv_data*]
set result [ports res_valid res_ready res_data*]
set image_in [ports img_in_valid img_in_data*]
set image_out [ports img_out_valid img_out_data*]

# Put the streams on the band below the columns and the image bus at the gap
set band_from [expr {$core_bottom + 20}]
set band_to [expr {$column_bottom - 20}]
set band_middle [expr {($band_from + $band_to) / 2}]
place_edge west $previous $band_from $band_middle $horizontal
place_edge west $sensor $band_middle $band_to $horizontal
place_edge west $image_in [expr {$lower_pair_top + 5}] [expr {$lower_pair_top + $gap - 5}] $horizontal
place_edge east $result $band_from $band_to $horizontal
place_edge east $image_out [expr {$lower_pair_top + 5}] [expr {$lower_pair_top + $gap - 5}] $horizontal

# Spread core chain ports across the south edge, with the AHB slave, clocks and resets in the middle
set half [expr {$::env(CORE_CHAINS) / 2}]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $::env(CORE_CHAINS)} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < $half} {
        lappend west_chains {*}$pair
    } else {
        lappend east_chains {*}$pair
    }
}
set fabric_chain [list "scan_in\[$::env(CORE_CHAINS)\]" "scan_out\[$::env(CORE_CHAINS)\]"]
set middle [concat \
    [ports hsel htrans* hwrite hsize* haddr* hwdata* hready] \
    [ports hresetn hclk] $fabric_chain [ports hreadyout hresp hrdata*] \
    [ports clk rst_n scan_en scan_mode]]
set middle_from [expr {$core_left + 0.4 * $core_width}]
set middle_to [expr {$core_left + 0.6 * $core_width}]
place_edge south $west_chains [expr {$core_left + 20}] [expr {$middle_from - 20}] $vertical
place_edge south $middle $middle_from $middle_to $vertical
place_edge south $east_chains [expr {$middle_to + 20}] [expr {$core_right - 20}] $vertical

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

progress "writing floorplan.odb"
write_db $build/floorplan.odb
