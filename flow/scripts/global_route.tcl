# Repair after global route
# The flow's repair step takes only the margins from the settings, so the
# hold repair's own options are added to it here.
# Its hold repair may also use the kit's delay cells (HOLD_CELLS), as the
# repair after the tree does. With buffers alone it put 186 cells on 146
# endpoints in a trial. Setup is repaired first with the delay cells barred,
# so that it neither adds nor resizes them.
if {[info procs ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {[llength $args]} {
            ::flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_TOOL_ARGS)
            return
        }
        ::flow_repair_timing_helper -setup {*}$::env(HOLD_REPAIR_TOOL_ARGS)
        unset_dont_use $::env(HOLD_CELLS)
        ::flow_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_TOOL_ARGS)
        set_dont_use $::env(HOLD_CELLS)
    }
}
