# Setup and hold slack of every data input of the routed block, at one corner
# in one mode, with the sign-off constraints as they are or without their
# port drivers, and the register that captures each input's worst hold path

source [file dirname [info script]]/../../flow/scripts/handoff_load.tcl
source [file dirname [info script]]/../../flow/scripts/undriven_sdc.tcl

set sdc $::env(INPUT_HOLD_SDC)
if {$::env(INPUT_HOLD_DRIVERS) eq "none"} {
    set undriven $::env(INPUT_HOLD_OUT).sdc
    if {[write_undriven_sdc $sdc $undriven] == 0} {
        error "input_hold: $sdc sets no driving cell"
    }
    set sdc $undriven
} elseif {$::env(INPUT_HOLD_DRIVERS) ne "assumed"} {
    error "input_hold: INPUT_HOLD_DRIVERS is assumed or none"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set table [open $::env(INPUT_HOLD_OUT) w]
puts $table "port\tsetup_ps\thold_ps\tcapture"
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set capture none
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
        set capture [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    puts $table [format "%s\t%s\t%s\t%s" $name $setup $hold $capture]
    incr count
}
close $table
puts "input_hold: $count inputs written to $::env(INPUT_HOLD_OUT)"
