# Repair after global route
# The flow's repair step takes only the margins from the settings, so the
# hold repair's own options are added to it here.
if {[info procs ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_TOOL_ARGS)
    }
}
