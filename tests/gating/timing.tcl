# Setup timing at SS for the gating analysis: GATING_ODB, GATING_SPEF, GATING_OUT

source [file dirname [info script]]/../../flow/scripts/corner_session.tcl
load_corner slow $::env(GATING_ODB)
read_spef $::env(GATING_SPEF)
read_mode func

set out $::env(GATING_OUT)
file mkdir $out

proc worst_fast {args} {
    set path [lindex [find_timing_paths -path_delay max -path_group clk_fast -group_path_count 1 {*}$args] 0]
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.1f [get_property $path slack]]
}

proc worst {pins} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {$paths eq ""} { return [list - - -] }
    set path [lindex $paths 0]
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.1f [get_property $path slack]]
}

# Block
set report [open $out/tap_stages.tsv w]
puts $report "stage\tstartpoint\tendpoint\tslack_ps"
puts $report "clk_fast worst\t[join [worst_fast] \t]"
puts $report "clk_fast worst between registers\t[join [worst_fast -from [all_registers -clock_pins]] \t]"

# Tap pipeline, from the map read to the lane registers
set stages {
    "map access and page select"        {u_tap/map_q*/D}
    "decoder, bank enable"              {u_tap/dec_en_q*/D}
    "decoder, bank slot"                {u_tap/dec_slot_q*/D}
    "bank read address"                 {u_tap/g_bank*/ren_q*/D u_tap/g_bank*/rslot_q*/D}
    "slot memory read enable pin"       {u_tap/g_bank*/u_ram/u_macro/ren_in}
    "slot memory read row pins"         {u_tap/g_bank*/u_ram/u_macro/raddr_in*}
    "slot memory access"                {u_tap/g_bank*/bank_data_q*/D}
    "lane select (8:1)"                 {u_tap/lane_data_q*/D}
    "lane valid"                        {u_tap/lane_valid_q*/D}
}
foreach {name patterns} $stages {
    set pins {}
    foreach pattern $patterns { lappend pins {*}[get_pins $pattern] }
    puts $report "$name\t[join [worst $pins] \t]"
}
close $report

with_output_to_variable paths {
    foreach pattern {u_tap/lane_data_q*/D u_tap/dec_slot_q*/D u_tap/dec_en_q*/D u_tap/map_q*/D
                     u_tap/g_bank*/ren_q*/D u_tap/g_bank*/u_ram/u_macro/ren_in u_tap/g_bank*/bank_data_q*/D} {
        report_checks -path_delay max -to [get_pins $pattern] -fields {cap slew fanout} -digits 1
    }
}
set file [open $out/tap_paths.rpt w]
puts $file $paths
close $file

# Macro enables: the path into each enable pin, and the clock at the pin and at
# the head of the macro's own branch, where a port gate would stand
set report [open $out/macro_enables.tsv w]
puts $report "pin\tstartpoint\tarrival_ps\tslack_ps\tclock_pin_early_ps\tbranch_head_early_ps\tbranch_head"
foreach pin [get_pins -hierarchical */u_macro/ren_in] {
    lappend enables $pin
}
foreach pin [get_pins -hierarchical */u_macro/wen_in] {
    lappend enables $pin
}
foreach pin $enables {
    set name [get_full_name $pin]
    set macro [file dirname $name]
    set clock_pin [get_pins $macro/[expr {[string match *ren_in $name] ? "rclk" : "wclk"}]]
    set head [get_pins -quiet clkbuf_macro_[string map {/ _ . _ [ _ ] ""} $macro]_driver/A]
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {$paths eq ""} {
        set start constant
        set arrival -
        set slack -
    } else {
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set arrival [format %.1f [get_property $path arrival]]
        set slack [format %.1f [get_property $path slack]]
    }
    set head_arrival -
    set head_name -
    if {$head ne ""} {
        set head_arrival [format %.1f [get_property $head arrival_min_rise]]
        set head_name [get_full_name [get_cells -of_objects $head]]
    }
    puts $report [join [list $name $start $arrival $slack [format %.1f [get_property $clock_pin arrival_min_rise]] \
                        $head_arrival $head_name] \t]
}
close $report

# Every register: the arrival at its output, the worst slack of what it drives
# now and its clock arrival, for the registers that would drive a group gate
set report [open $out/registers.tsv w]
puts $report "register\tarrival_ps\tslack_ps\tclock_early_ps"
foreach cell [all_registers -edge_triggered] {
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set clock [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    if {$output eq "" || $clock eq ""} continue
    set slack [get_property $output slack_max]
    if {$slack eq "INF" || $slack eq "inf"} continue
    puts $report [join [list [get_full_name $cell] [format %.1f [get_property $output arrival_max_rise]] \
                        [format %.1f $slack] [format %.1f [get_property $clock arrival_min_rise]]] \t]
}
close $report
