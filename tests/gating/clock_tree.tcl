# Parent and child rows of the clk_fast tree down to every clock pin: GATING_ODB, GATING_OUT

source [file dirname [info script]]/../../flow/scripts/corner_session.tcl
load_corner typical $::env(GATING_ODB)

set out [open $::env(GATING_OUT) w]
puts $out "parent\tchild\tcell\tpin\tkind"
set seen [dict create]

proc walk {net parent} {
    global out seen
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {[regexp {^(SDF|DFF|DLL|DHL|fakeregfile)} $cell]} {
            puts $out "$parent\t$name\t$cell\t$lib_pin\tsink"
            continue
        }
        # The root mux passes clk_fast on one input only, and an ICG's enable is no clock
        if {[regexp {^ICG} $cell] && $lib_pin ne "CLK"} continue
        puts $out "$parent\t$name\t$cell\t$lib_pin\tnode"
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { walk $next $name }
        }
    }
}

walk [get_nets -of_objects [get_ports clk_fast]] clk_fast
close $out
