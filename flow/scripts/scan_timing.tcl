# Clock arrival and scan input hold slack of every scan flop, for one mode and corner

set mode $::env(SCAN_TIMING_MODE)
set corner $::env(SCAN_TIMING_CORNER)

source [file dirname [info script]]/corner_session.tcl
load_corner $corner $::env(SCAN_TIMING_ODB)

read_mode $mode

# Parasitics
source $::env(SET_RC_TCL)
if {[info exists ::env(SCAN_TIMING_SPEF)] && $::env(SCAN_TIMING_SPEF) ne ""} {
    read_spef $::env(SCAN_TIMING_SPEF)
} else {
    estimate_parasitics -placement
}

# Arrivals with the derates, as the hold check sees them
proc arrival_range {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {{} {}}
}

set data [open $::env(SCAN_TIMING_DATA) w]
puts $data "kind\tname\tclock_net\tearly_ps\tlate_ps\tsi_hold_slack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set cell [get_cells [list [$inst getName]]]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set scan_pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    set slack [get_property $scan_pin slack_min]
    puts $data [join [list flop [$inst getName] [[[$inst findITerm CLK] getNet] getName] {*}[arrival_range $clock_pin] \
        $slack] \t]
    incr count
}

# Clock nets, each with the arrival at its driver and the net that feeds it
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set feed {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set feed [[$iterm getNet] getName]
        }
    }
    set pin [get_pins [list [$inst getName]/[[$driver getMTerm] getName]]]
    puts $data [join [list net [$net getName] $feed {*}[arrival_range $pin] {}] \t]
}
close $data
puts "scan_timing: $count scan flops in mode $mode at $corner"
