# Lead of each register-file clock pin on the registers that launch into the
# inputs it captures, in mode func at one corner: MACRO_LEADS_ODB,
# MACRO_LEADS_CORNER, MACRO_LEADS_PARASITICS, MACRO_LEADS_DATA

source [file dirname [info script]]/corner_session.tcl
load_corner $::env(MACRO_LEADS_CORNER) $::env(MACRO_LEADS_ODB)
read_mode func

source $::env(SET_RC_TCL)
switch $::env(MACRO_LEADS_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        set spef $::env(OBJECTS_DIR)/macro_leads_$::env(MACRO_LEADS_CORNER).spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef $spef
    }
    default { error "macro_leads: no parasitics named $::env(MACRO_LEADS_PARASITICS)" }
}
unset_timing_derate

# Mean of the early and late rising arrival, as the clock report gives it
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_fast \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "macro_leads: no clk_fast arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set data [open $::env(MACRO_LEADS_DATA) w]
puts $data "macro\tclock\tarrival_ps\tinputs\tlaunch_mean_ps\tlead_min_ps\tlead_mean_ps\thold_worst_ps"
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
if {![llength $macros]} {
    error "macro_leads: no register file in $::env(MACRO_LEADS_ODB)"
}
foreach macro $macros {
    set name [get_full_name $macro]
    foreach clock_name {wclk rclk} {
        set clock_pin [get_pins $name/$clock_name]
        set arrival [clock_arrival $clock_pin]
        set leads {}
        set launches {}
        set worst ""
        set count 0
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set path [lindex $paths 0]
            if {[get_full_name [get_property $path endpoint_clock_pin]] ne [get_full_name $clock_pin]} {
                continue
            }
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} {
                continue
            }
            set launch_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
            if {[llength $launch_pins] != 1} {
                error "macro_leads: no single clock pin launches [get_full_name $start]"
            }
            set launch [clock_arrival [lindex $launch_pins 0]]
            lappend launches $launch
            lappend leads [expr {$launch - $arrival}]
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            incr count
        }
        if {!$count} {
            error "macro_leads: no register launches into $name/$clock_name"
        }
        puts $data [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock_name $arrival $count \
            [expr {[tcl::mathop::+ {*}$launches] / $count}] [tcl::mathfunc::min {*}$leads] \
            [expr {[tcl::mathop::+ {*}$leads] / $count}] $worst]
    }
}
close $data
puts "macro_leads: [llength $macros] register files at $::env(MACRO_LEADS_CORNER) written to $::env(MACRO_LEADS_DATA)"
