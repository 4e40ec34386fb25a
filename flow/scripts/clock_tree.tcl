# Clock tree preparation

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. M5's values keep the builder from adding buffers it does
# not need.
set_wire_rc -clock -layer M5

# Register files
# Their clock pins are taken off here, and each macro gets a branch of its
# own, clocked ahead of the flops, once the register tree is built
# (POST_CTS_TCL). A pin behind a port gate keeps its gate, whose clock input
# is taken off instead, so that the gate joins the macro's branch.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        set gate ""
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
        if {$gate ne ""} {
            [$gate findITerm CLK] disconnect
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
        } else {
            $iterm disconnect
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] ""]
        }
    }
}
set gated [llength [lsearch -all -index 2 -not -exact $::macro_clock_pins ""]]
puts "clock_tree: [llength $::macro_clock_pins] macro clock pins taken off the clock nets, $gated of them behind a gate"
