# Database, one corner and parasitics for the timing checks

proc check_fail {message} {
    puts "$::check: FAIL, $message"
    exit 1
}

proc progress {message} {
    puts "$::check: $message"
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            check_fail "$name is not set"
        }
    }
}

# Read the database and the corner's Liberty
proc load_database {} {
    require_env {CHECK_DB CHECK_CORNER SDC_FUNC PLATFORM_DIR SLOW_LIBS FAST_LIBS}
    set corner $::env(CHECK_CORNER)
    if {$corner ni {slow fast}} {
        check_fail "unknown corner $corner"
    }
    set ::libraries $::env([string toupper $corner]_LIBS)
    foreach file [concat $::env(CHECK_DB) $::libraries $::env(SDC_FUNC)] {
        if {![file exists $file]} {
            check_fail "missing input $file"
        }
    }
    progress "reading $::env(CHECK_DB) at the $corner corner"
    foreach lib $::libraries {
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
}

# Read the corner's extracted parasitics, or estimate them from placement
proc load_parasitics {} {
    set spef ""
    if {[info exists ::env(CHECK_SPEF_DIR)]} {
        set spef [lindex [glob -nocomplain [file join $::env(CHECK_SPEF_DIR) $::env(CHECK_CORNER)_*.spef]] 0]
    }
    if {$spef ne "" && [file exists $spef]} {
        read_spef $spef
        set ::parasitics "extracted ($spef)"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set ::parasitics "ESTIMATED from placement, no extracted SPEF"
    }
}

# Read the functional constraints as sign-off does, with scan_en held low
proc load_constraints {tree_built} {
    set ::SIGNOFF_MODE func
    set ::clock_tree_built $tree_built
    load_parasitics
    read_sdc $::env(SDC_FUNC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Read the parasitics again, because the SDC's set_load comes after them
    load_parasitics
    progress "parasitics: $::parasitics"
}

# Leaf name of a register: its instance name after the last hierarchy dot, without _reg and index
proc leaf_name {name} {
    set leaf [lindex [split [string map {\\ {}} $name] .] end]
    regsub {(\[\d+\])?_reg.*$} $leaf {} leaf
    return $leaf
}
