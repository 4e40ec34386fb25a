# Modes func and shift at both corners
# func is read under its own name first, since the first named mode takes
# the place of the constraints read so far. Shift's scenes must exist before
# its constraints are read, or its port budgets find no tree to count from.
proc define_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}

# Both modes' constraints again, once extracted wires are read. The drivers
# that they set at the inputs are timed against the loads that they find,
# and sign-off reads them after its wires too.
proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}
