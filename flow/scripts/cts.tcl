# Macro clock pins and timing repair after the clock tree

set block [ord::get_db_block]

# Domain of a clock net, found through the tree's buffers and inverters up
# to a divider gate or the root
proc clock_domain {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return clk_fast
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            foreach domain {clk_div2 clk_div4} gate {u_gate_div2 u_gate_div4} {
                if {[string first $gate [$inst getName]] >= 0} {
                    return $domain
                }
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return clk_fast
        }
    }
}

# Leaves of the clk_fast register tree, by the place of their driver
# A branch starts two buffer stages above a leaf, on the register tree
# itself, so every leaf behind a register gate is left out.
proc buffer_driven {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]}]
}
proc behind_gate {net} {
    while {[buffer_driven $net]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_domain $net] ne "clk_fast"} {
        continue
    }
    if {![buffer_driven $net] || ![buffer_driven [[[$driver getInst] findITerm A] getNet]] || [behind_gate $net]} {
        continue
    }
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} {
    error "cts: no leaf of the clk_fast tree found"
}

# Branch from the trunk above a leaf: a driver beside the driver of the
# leaf's feed, or up more buffer stages, and a buffer at (x, y) that drives
# a new clock net for the branch's loads. Returns the driver, the buffer,
# its net, the leaf's feed, the trunk and the leaf's buffer.
proc build_branch {block name leaf_net driver_master buffer_master x y {up 0}} {
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set feed_driver [$feed getFirstOutput]
    set trunk [[[$feed_driver getInst] findITerm A] getNet]
    for {set level 0} {$level < $up && [buffer_driven $trunk]} {incr level} {
        set feed_driver [$trunk getFirstOutput]
        set trunk [[[$feed_driver getInst] findITerm A] getNet]
    }

    set driver [odb::dbInst_create $block $driver_master ${name}_driver]
    set driver_net [odb::dbNet_create $block ${name}_driver_net]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $driver_net
    $driver setLocation {*}[[$feed_driver getInst] getLocation]
    $driver setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $driver $buffer $net $feed $trunk $leaf_buffer]
}

# Macro clock pins
# A macro's two clock pins load a leaf about as much as its 45 flops, and
# its inputs need 50 ps of hold at every corner. Each macro therefore gets a
# branch of its own that starts one level above the nearest leaf: a driver
# on the trunk beside the driver of that leaf's feed, and a macro buffer
# beside the clock pins.
# Their loads are light, so the branch is faster than the leaf stage that it
# skips, and the macro is clocked ahead of the flops that launch into it.
# A gated pin gets a branch of its own, whose driver clocks the gate, placed
# beside the pin, and whose buffer sits between the gate and the pin, since
# the gate alone gives the pin an edge of about 320 ps at SS. Behind the
# macro buffer as well, the gated read clocks of the slot memories came up
# to 67 ps after the latest flop. The branch starts one buffer stage higher
# than an ungated one, which makes up for the gate's delay: from the same
# trunk the gated pins still landed up to 11 ps after the latest flop once
# routed.
set driver_master [[ord::get_db] findMaster [lindex $::env(MACRO_CLOCK_DRIVERS) 0]]
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set gated_buffer [[ord::get_db] findMaster $::env(MACRO_GATED_BUFFER)]
set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name gate_name
    dict lappend macros $inst_name [list $pin_name $gate_name]
}
set branches {}
set port_gates {}
dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
    set ungated {}
    foreach pin $pins {
        lassign $pin pin_name gate_name
        if {$gate_name eq ""} {
            lappend ungated $pin_name
            continue
        }
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [build_branch $block ${name}_$pin_name $best $driver_master $gated_buffer $pin_x $pin_y 1] \
            driver buffer net feed trunk leaf_buffer
        set driver_net [[$driver findITerm Y] getNet]
        set gate [$block findInst $gate_name]
        set gated_net [$iterm getNet]
        [$buffer findITerm A] disconnect
        [$gate findITerm CLK] connect $driver_net
        [$buffer findITerm A] connect $gated_net
        $iterm disconnect
        $iterm connect $net
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend port_gates $gate_name
        lappend branches [list $inst_name/$pin_name $driver $net $feed [list $inst_name/$pin_name]]
        puts [format "cts: %s %s behind its gate on %s, from %s above leaf %s" $inst_name $pin_name \
            [$buffer getName] [$trunk getName] [$leaf_buffer getName]]
    }
    if {![llength $ungated]} {
        continue
    }
    lassign [build_branch $block $name $best $driver_master $macro_buffer $x $y] \
        driver buffer net feed trunk leaf_buffer
    set macro_pins {}
    foreach pin_name $ungated {
        [$inst findITerm $pin_name] connect $net
        lappend macro_pins $inst_name/$pin_name
    }
    lappend branches [list $inst_name $driver $net $feed $macro_pins]
    puts [format "cts: %s %s on %s, from %s above leaf %s" $inst_name [join $ungated ,] \
        $name [$trunk getName] [$leaf_buffer getName]]
}
detailed_placement

# Branch drivers
# A macro is clocked as early as the domain's skew limit allows, and no
# earlier than MACRO_CLOCK_SKEW before the latest register at the slow
# corner, which leaves the rest of the 60 ps to routing. Its driver takes the
# fastest cell that keeps to that bound. Where even the slowest cell lands
# the macro too early, its buffer hangs on the leaf's own feed instead.
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {![regexp {\(clk_fast \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc earliest_arrival {pins} {
    set arrivals [lmap pin $pins {slow_arrival [get_pins $pin]}]
    if {"" in $arrivals} {
        return ""
    }
    return [tcl::mathfunc::min {*}$arrivals]
}
proc slow_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {/(rclk|wclk)$} [get_full_name $pin]]} {
            continue
        }
        set arrival [slow_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# Driver of a branch: the fastest of the cells that lands the branch no
# earlier than the bound, or none, with the driver's loads on the leaf's own
# feed, where even the slowest lands it too early. arrival_of is the command
# that reads the branch's arrival.
proc choose_branch_driver {driver buffer feed cells bound arrival_of} {
    set chosen {}
    foreach cell $cells {
        if {![replace_cell [$driver getName] $cell]} {
            error "cts: [$driver getName] cannot take $cell"
        }
        set arrival [{*}$arrival_of]
        if {$arrival eq ""} {
            error "cts: no clk_fast arrival behind [$driver getName]"
        }
        if {$arrival >= $bound && (![llength $chosen] || $arrival < [lindex $chosen 1])} {
            set chosen [list $cell $arrival]
        }
    }
    if {[llength $chosen]} {
        set chosen [lindex $chosen 0]
        replace_cell [$driver getName] $chosen
        set_dont_touch [get_cells [list [$driver getName] [$buffer getName]]]
        return "through $chosen"
    }
    set driver_net [[$driver findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$driver_net getITerms] [$driver findITerm Y]]
    foreach load $loads {
        $load disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
    foreach load $loads {
        $load connect $feed
    }
    set_dont_touch [get_cells [$buffer getName]]
    return "on the leaf's feed"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [slow_register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set bound [expr {$latest - $::env(MACRO_CLOCK_SKEW)}]
puts [format "cts: registers at %.1f ps mean and %.1f ps latest at the slow corner, macros from %.1f ps" \
    $mean $latest $bound]
foreach branch $branches {
    lassign $branch inst_name driver net feed macro_pins
    set buffer [[$net getFirstOutput] getInst]
    set hookup [choose_branch_driver $driver $buffer $feed $::env(MACRO_CLOCK_DRIVERS) $bound \
        [list earliest_arrival $macro_pins]]
    set arrival [earliest_arrival $macro_pins]
    puts [format "cts: %s clocked at %.1f ps %s, %.1f ps ahead of the mean" $inst_name $arrival $hookup \
        [expr {$mean - $arrival}]]
}
set_dont_touch [get_cells $port_gates]
detailed_placement
source [file dirname [info script]]/ingress_clock.tcl

# Scan chains by clock leaf
source [file dirname [info script]]/scan_order.tcl

# Constraints again
# The port budgets count from the tree's mean arrival, which exists only
# now, and their reference pin is picked again once the macro and ingress
# branches are final. SDC_FILE is unset in this stage, so the path comes as FUNC_SDC.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Setup, then hold at both corners
# Hold repair may use the kit's delay cells (HOLD_CELLS), which the
# platform bars with the rest of its *xp* cells. The largest delays about as
# much as two buffers in 1.4 times the area of one. The macro inputs need
# several buffers' worth each, and the ingress inputs one delay cell on
# their early branches. The delay cells are barred again after this stage,
# so that later steps neither add nor resize them.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS) -verbose

# Hold in mode shift
# The flow times mode func, where the scan inputs are held still, so the
# paths from scan_in to the first flop of each chain get their hold repair
# here, with mode shift loaded beside it at both corners.
source [file dirname [info script]]/modes.tcl
define_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Spare cells
# They take the sites that the tree and its repair leave free. Fixed cells
# in the placement gave the tree builder another tree, whose skew broke the
# limit.
source [file dirname [info script]]/spares.tcl
check_placement -verbose
