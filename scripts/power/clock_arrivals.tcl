# Core clock arrivals of a flow database at the slow corner, for comparing the tree stage's estimate of the
# clock wires with an extraction of the routed tree (make clock-arrivals). Each line gives a register clock
# pin's arrival and the clock cells on its path from the port, each with the arrival at its input:
#   R <register> <arrival> <cell>:<master>:<arrival>,...
# CLOCK_ESTIMATE = classes estimates the wires from placement as the tree stage does (estimate_clock_parasitics
# in flow/clock_tree.tcl, with CLOCK_WIRE_RC and CLOCK_WIDE_WIRE_RC); POWER_SPEF reads an extraction instead.

proc progress {message} {
    puts "clock arrivals: $message"
}

set database $::env(POWER_DB)
set_thread_count $::env(THREADS)
source scripts/power/open_db.tcl
set block [open_clock_db $database $::env(SLOW_LIBS) slow]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
if {$::env(POWER_SPEF) ne ""} {
    progress "reading $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    source flow/clock_tree.tcl
    proc set_clock_parasitics {} {
        lassign $::env(CLOCK_WIRE_RC) resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    set_clock_parasitics
    progress "placement estimate, clock wires at $::env(CLOCK_WIRE_RC), wide ones at $::env(CLOCK_WIDE_WIRE_RC):\
        [estimate_clock_parasitics] wide nets"
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "# Written by scripts/power/clock_arrivals.tcl from $database"
set registers 0
set pending [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match sg13g2_*lgcp* $master]} {
            set output GCLK
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set output X
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$output eq ""} {
            if {$pin ne "" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                puts $out "R [$inst getName] [format %.4f [arrival $pin]] [join $path ,]"
                incr registers
            }
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} continue
        lappend pending [list $next [concat $path [list "[$inst getName]:$master:[format %.4f [arrival $pin]]"]]]
    }
}
close $out
if {$registers == 0} {
    error "clock arrivals: no register found below the port clk"
}
progress "$registers registers written to $::env(CLOCK_ARRIVALS)"
