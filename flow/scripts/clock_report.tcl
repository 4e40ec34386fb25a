# Clock sinks and crossing ends of the routed design, for one mode and corner

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)

source [file dirname [info script]]/corner_session.tcl
load_corner $corner $::env(CLOCK_REPORT_ODB)

read_mode $mode

# Parasitics
source $::env(SET_RC_TCL)
if {[info exists ::env(CLOCK_REPORT_ESTIMATE)] && $::env(CLOCK_REPORT_ESTIMATE)} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    # Timing sees the extracted wires only once they are read back.
    set spef $::env(OBJECTS_DIR)/clock_report_${mode}_$corner.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from its wires with the platform's [file tail $::env(RCX_RULES)]"
}

# Insertion is the mean of the early and late arrival with the derates taken
# off. The two still differ a little, through the Liberty's ranges of pin
# capacitance and its choice of arcs.
unset_timing_derate

set data [open $::env(CLOCK_REPORT_DATA) w]
puts $data "session\t$mode\t$corner\t$::env(CLOCK_REPORT_ODB)\t$parasitics"

# Caps
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {$name eq "clk_fast"} {
        set insertion_limit $::env(CLOCK_FAST_INSERTION_LIMIT)
    } elseif {[get_property $clock is_generated]} {
        set insertion_limit $::env(CLOCK_DIVIDED_INSERTION_LIMIT)
    } else {
        set insertion_limit none
    }
    puts $data "limit\t$name\t$insertion_limit\t$::env(CLOCK_SKEW_LIMIT)"
}

# Sinks
# Register clock pins, and every clock pin of a macro, whose write clock is
# no register clock in its Liberty
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
set sinks [get_pins -filter "is_register_clock" *]
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_clock"] {
        if {![get_property $pin is_register_clock]} {
            lappend sinks $pin
        }
    }
}

# A spare flop's clock pin is tied low until a change connects it, so it is
# listed apart and is no sink.
proc tied_pin {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]
}

set latency [dict create]
set unclocked 0
set tied 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $macro_masters ? "macro" : "register"}]
    if {[tied_pin $pin]} {
        puts $data "tied\t$kind\t$name"
        incr tied
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
                -> clock edge rise_early rise_late fall_early fall_late]} {
            error "clock_report: unread arrival at $name: $line"
        }
        if {$edge ne "^"} {
            continue
        }
        # An inverted sink sees the rising clock edge as a fall.
        if {$rise_early ne "---"} {
            set value [expr {($rise_early + $rise_late) / 2.0}]
        } else {
            set value [expr {($fall_early + $fall_late) / 2.0}]
        }
        dict set latency $name $clock $value
        puts $data [format "sink\t%s\t%s\t%s\t%.3f" $clock $kind $name $value]
        incr found
    }
    if {!$found} {
        puts $data "unclocked\t$kind\t$name"
        incr unclocked
    }
}
puts "clock_report: [expr {[llength $sinks] - $tied}] sinks, $unclocked without a clock, $tied tied low,\
    in mode $mode at $corner"

# Clock pin that launched a path, on the start's own instance
proc launch_pin {start clock} {
    global latency
    set candidates {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"] {
        set name [get_full_name $pin]
        if {[dict exists $latency $name $clock]} {
            lappend candidates $name
        }
    }
    if {[llength $candidates] > 1} {
        set driving {}
        foreach edge [get_timing_edges -to $start] {
            set from [get_full_name [get_property $edge from_pin]]
            if {$from in $candidates && $from ni $driving} {
                lappend driving $from
            }
        }
        set candidates $driving
    }
    if {[llength $candidates] != 1} {
        error "clock_report: no single $clock pin launches [get_full_name $start]"
    }
    return [lindex $candidates 0]
}

# Crossings
# Every timed path between two clocks, as its launching and capturing clock
# pins. A port at either end has no second clock pin and is counted apart.
set path_limit 100000
foreach from_clock [all_clocks] {
    foreach to_clock [all_clocks] {
        if {$from_clock eq $to_clock} {
            continue
        }
        set from [get_full_name $from_clock]
        set to [get_full_name $to_clock]
        set paths [find_timing_paths -from $from_clock -to $to_clock -path_delay max \
            -group_path_count 100000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint \
            -slack_max 1e30]
        set per_endpoint [dict create]
        set pairs [dict create]
        set ports 0
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            dict incr per_endpoint [get_full_name $end]
            if {[get_property $start is_port] || [get_property $end is_port]} {
                incr ports
                continue
            }
            set launch [launch_pin $start $from]
            set capture [get_full_name [get_property $path endpoint_clock_pin]]
            if {![dict exists $latency $capture $to]} {
                error "clock_report: $capture captures a $from path but has no $to arrival"
            }
            dict set pairs "$launch\t$capture" 1
        }
        dict for {endpoint count} $per_endpoint {
            if {$count >= $path_limit} {
                error "clock_report: $endpoint has $count or more paths from $from, more than are searched"
            }
        }
        foreach pair [dict keys $pairs] {
            puts $data "path\t$from\t$to\t$pair"
        }
        puts $data "crossing\t$from\t$to\t[llength $paths]\t[dict size $pairs]\t$ports"
    }
}

puts $data end
close $data
puts "clock_report: sinks and crossings of mode $mode at $corner written to $::env(CLOCK_REPORT_DATA)"
