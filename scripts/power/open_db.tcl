# Open a flow database for the clock scripts of scripts/power: one corner's Liberty, the database with its
# tree built, the functional constraints with the clocks propagated, and the platform's layer RC. Returns
# the block.
proc open_clock_db {database libs corner} {
    foreach lib $libs {
        read_liberty $lib
    }
    progress "reading $database at the $corner corner"
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    return [ord::get_db_block]
}
