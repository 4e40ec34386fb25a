# Ingress clock branches, sourced by cts.tcl after the macro branches

# Registers fed from the ingress ports through buffers alone
set ingress_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^ig_(data|start|valid)\[} [$bterm getName]]} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend ingress_registers $inst
                }
            }
        }
        set nets $next
    }
}
if {![llength $ingress_registers]} {
    error "ingress_clock: no register fed from the ingress ports"
}

# Groups along the edge
# The ports' minimum input delay counts from the early arrival at the
# reference register, while each capture register counts its own late
# arrival. The derates put about 50 ps between the two at SS, which the hold
# repair made up with a chain of two to four hold buffers on every input. Each
# group of registers therefore gets a branch like a macro's, with a driver on
# the trunk above the leaf that clocked most of the group and a buffer at the
# group's centre, so that it is clocked earlier and one delay cell is enough.
proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ordered [lsort -integer -index 2 [lmap inst $ingress_registers {list $inst {*}[instance_center $inst]}]]
set group_count [expr {int(ceil([llength $ordered] / double($::env(INGRESS_CLOCK_GROUP))))}]
set driver_master [[ord::get_db] findMaster [lindex $::env(INGRESS_CLOCK_DRIVERS) 0]]
set ingress_buffer [[ord::get_db] findMaster $::env(INGRESS_CLOCK_BUFFER)]
set ingress_branches {}
for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * [llength $ordered] / $group_count}]
    set last [expr {($group + 1) * [llength $ordered] / $group_count - 1}]
    set members [lrange $ordered $first $last]

    set leaf_counts {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member inst x y
        dict incr leaf_counts [[[$inst findITerm CLK] getNet] getName]
        incr sum_x $x
        incr sum_y $y
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
    set name clkbuf_ingress_$group
    lassign [build_branch $block $name [$block findNet $leaf] $driver_master $ingress_buffer \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] \
        driver buffer net feed trunk leaf_buffer
    foreach member $members {
        set clock_pin [[lindex $member 0] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    lappend ingress_branches [list $name $driver $buffer $net $feed]
    puts [format "ingress_clock: %d registers on %s, from %s above leaf %s" [llength $members] $name \
        [$trunk getName] [$leaf_buffer getName]]
}
detailed_placement

# Branch drivers
# Each group takes the driver that lands its earliest register closest to
# INGRESS_CLOCK_LEAD before the mean at the slow corner, and no earlier.
# Sign-off holds registers at ports within 32 ps of the mean at every corner,
# and the lead is largest at SS. After routing these registers led by up to
# 2 ps more. Where even the slowest driver lands a group too early, its
# buffer hangs on the leaf's feed instead, and where even the fastest lands it
# late, the driver moves up the tree as a macro's does. In run Q, without
# that, groups 7 to 12 led by 3.4 to 17.9 ps and their inputs took two or
# three delay cells each.
proc earliest_arrival {net} {
    set earliest ""
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set arrival [slow_arrival $pin]
        if {$arrival eq ""} {
            error "ingress_clock: no clk_fast arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}
estimate_parasitics -placement
set arrivals [slow_register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set bound [expr {$mean - $::env(INGRESS_CLOCK_LEAD)}]
puts [format "ingress_clock: registers at %.1f ps mean at the slow corner, ingress from %.1f ps" $mean $bound]
foreach branch $ingress_branches {
    lassign $branch name driver buffer net feed
    set hookup [choose_branch_driver $driver $buffer $feed $::env(INGRESS_CLOCK_DRIVERS) $bound \
        [list earliest_arrival $net]]
    set arrival [earliest_arrival $net]
    puts [format "ingress_clock: %s from %.1f ps %s, %.1f ps ahead of the mean" $name $arrival $hookup \
        [expr {$mean - $arrival}]]
}
detailed_placement
