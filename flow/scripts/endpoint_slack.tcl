# Hold slack at every endpoint, as the flow's repair sees it: both corners
# and both modes in one session, on the given database and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENDPOINT_ODB)
read_sdc $::env(FUNC_SDC)

source [file dirname [info script]]/modes.tcl
define_modes

source $::env(SET_RC_TCL)
switch $::env(ENDPOINT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        set spef $::env(OBJECTS_DIR)/endpoint_slack.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef $spef
        read_modes
    }
    default { error "endpoint_slack: no parasitics named $::env(ENDPOINT_PARASITICS)" }
}

set out [open $::env(ENDPOINT_DATA) w]
puts $out "database\t$::env(ENDPOINT_ODB)\t$::env(ENDPOINT_PARASITICS)"
foreach mode {func shift} {
    set_mode $mode
    foreach scene [get_scenes -mode $mode] {
        with_output_to_variable text [list report_checks -path_delay min -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK_MAX) \
            -format end -digits 3]
        set count 0
        set rows 0
        foreach line [split $text \n] {
            if {[regexp {\((MET|VIOLATED)\)} $line]} {
                incr rows
            }
            if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin required arrival slack state]} {
                puts $out "$mode\t[get_full_name $scene]\t$pin\t$slack"
                incr count
            }
        }
        if {$count != $rows} {
            error "endpoint_slack: read $count of $rows endpoint lines in $mode [get_full_name $scene]"
        }
        puts "endpoint_slack: $mode [get_full_name $scene] $count endpoints under $::env(ENDPOINT_SLACK_MAX) ps"
    }
}
close $out
