# Check a routed database for open nets on its extracted parasitics (flow/open_nets.tcl), as the closure
# ECO does after its route: OPEN_NETS_DB is the database and OPEN_NETS_SPEF a SPEF extracted from it. Exits
# with an error naming each open net.
set ::stage open-nets
source flow/load.tcl
source flow/open_nets.tcl
read_db $::env(OPEN_NETS_DB)
read_spef $::env(OPEN_NETS_SPEF)
set open [open_nets]
if {[llength $open]} {
    error "$::stage: [llength $open] open nets in $::env(OPEN_NETS_DB): [join $open {, }]"
}
progress "no open net in $::env(OPEN_NETS_DB)"
