# Netlist from a database

foreach name {CHECK_DB CHECK_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "write_netlist: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_DB)]} {
    puts "write_netlist: FAIL, no database $::env(CHECK_DB)"
    exit 1
}

puts "write_netlist: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)

# Leave out cells without logic, so that the simulator needs no model for them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "write_netlist: wrote $::env(CHECK_NETLIST)"
