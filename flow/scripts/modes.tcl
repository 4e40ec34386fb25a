# Modes func and shift at both corners, and both again without the port
# drivers
# func is read under its own name first, since the first named mode takes
# the place of the constraints read so far. Shift's scenes must exist before
# its constraints are read, or its port budgets find no tree to count from.
# The constraints assume a buffer in front of every input. The top may drive
# an input from a faster cell, whose sharper edge arrives earlier, so hold
# is repaired in the modes without drivers as well. Those modes add nothing
# to setup, which only gets easier without the drivers.
# Their hold is judged by the project's input check, on the flow's own
# extraction, which the ECO reads exactly, so they are repaired to
# UNDRIVEN_HOLD_MARGIN in place of HOLD_SLACK_MARGIN. The repair takes one
# margin for every mode, so their hold uncertainty is lowered by the
# difference.
source [file dirname [info script]]/undriven_sdc.tcl

proc undriven_modes {} {
    set credit [expr {$::env(HOLD_SLACK_MARGIN) - $::env(UNDRIVEN_HOLD_MARGIN)}]
    foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
        set undriven $::env(OBJECTS_DIR)/${mode}_undriven.sdc
        if {[write_undriven_sdc $sdc $undriven $credit] == 0} {
            error "modes: $sdc sets no port driver"
        }
        dict set ::undriven_sdc $mode $undriven
    }
}

proc define_modes {} {
    set ::clock_tree_built 1
    undriven_modes
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {func shift} {
        set_mode ${mode}_undriven
        define_scene ${mode}_undriven_slow -mode ${mode}_undriven -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_undriven_fast -mode ${mode}_undriven -liberty $::env(FAST_LIB_FILES)
        read_sdc -mode ${mode}_undriven [dict get $::undriven_sdc $mode]
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# All modes' constraints again, once extracted wires are read. The drivers
# that they set at the inputs are timed against the loads that they find,
# and sign-off reads them after its wires too.
proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {func shift} {
        set_mode ${mode}_undriven
        read_sdc -mode ${mode}_undriven [dict get $::undriven_sdc $mode]
        set_propagated_clock [all_clocks]
    }
    set_mode func
}
