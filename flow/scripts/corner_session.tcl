# Routed database with the libraries of one corner
# With both corners loaded, a divided clock takes the slow corner's latency
# up to its gate at the fast corner too, so each corner gets a session.
proc load_corner {corner odb} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    switch $corner {
        slow { set libraries $::env(SLOW_LIB_FILES) }
        fast { set libraries $::env(FAST_LIB_FILES) }
        typical { set libraries $::env(TYPICAL_LIB_FILES) }
        default { error "load_corner: no corner $corner" }
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $odb
}

# Constraints of one mode, with the clocks propagated through the built tree
proc read_mode {mode} {
    set ::clock_tree_built 1
    switch $mode {
        func { read_sdc $::env(FUNC_SDC) }
        shift { read_sdc $::env(SHIFT_SDC) }
        default { error "read_mode: no mode $mode" }
    }
    set_propagated_clock [all_clocks]
}
