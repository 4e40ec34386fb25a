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
proc slow_arrival {pin {clock clk_fast}} {
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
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
# earlier than the bound, or none, with the driver's loads on the fallback
# net, where even the slowest lands it too early. Where even the fastest lands
# it more than CLOCK_BRANCH_TOLERANCE late, the driver moves up the tree one
# buffer stage at a time, twice at most, as long as some cell still keeps to
# the bound there. arrival_of is the command that reads the branch's arrival.
proc fastest_at_bound {driver cells bound arrival_of} {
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
    return $chosen
}
# A driver that moves up stands beside the driver of the trunk it joins, so
# that its input loads the trunk at its source, where it delays the trunk's
# far loads least. Beside the far loads, 35 drivers put the 1,401 registers
# below one of them 14.5 ps after the mean in a trial.
proc move_input {driver net location} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    $driver setLocation {*}$location
}
# The top stages of the tree feed every register, so no driver joins them:
# 26 drivers on one net two stages below the root made every register 7 ps
# later in a trial.
proc stages_from_root {net} {
    set stages 0
    while {[buffer_driven $net]} {
        incr stages
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $stages
}
proc raise_driver {driver} {
    set net [[$driver findITerm A] getNet]
    if {![buffer_driven $net] || [stages_from_root $net] <= $::env(CLOCK_BRANCH_TOP_STAGES) + 1} {
        return {}
    }
    set upper [[$net getFirstOutput] getInst]
    set undo [list $net [$driver getLocation]]
    set higher [[$upper findITerm A] getNet]
    move_input $driver $higher [[[$higher getFirstOutput] getInst] getLocation]
    return $undo
}
proc choose_branch_driver {driver buffer fallback cells bound arrival_of} {
    set chosen [fastest_at_bound $driver $cells $bound $arrival_of]
    set raised 0
    while {[llength $chosen] && [lindex $chosen 1] > $bound + $::env(CLOCK_BRANCH_TOLERANCE) && $raised < 2} {
        set undo [raise_driver $driver]
        if {![llength $undo]} {
            break
        }
        set higher [fastest_at_bound $driver $cells $bound $arrival_of]
        if {![llength $higher]} {
            move_input $driver {*}$undo
            break
        }
        set chosen $higher
        incr raised
    }
    set stages [expr {$raised ? ", $raised stage[expr {$raised > 1 ? "s" : ""}] higher" : ""}]
    if {[llength $chosen]} {
        set chosen [lindex $chosen 0]
        replace_cell [$driver getName] $chosen
        set_dont_touch [get_cells [concat [list [$driver getName]] [lmap cell $buffer {$cell getName}]]]
        return "through $chosen$stages"
    }
    set driver_net [[$driver findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$driver_net getITerms] [$driver findITerm Y]]
    foreach load $loads {
        $load disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
    foreach load $loads {
        $load connect $fallback
    }
    if {[llength $buffer]} {
        set_dont_touch [get_cells [$buffer getName]]
    }
    return "on [$fallback getName]"
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals before the branch drivers
# The register mean, the registers below each upper trunk against it, and
# the divided clocks' means, which the steps after the branches hold to
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {slow_arrival $pin}]
    if {"" in $arrivals} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set arrivals [slow_register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set tree_mean $mean

# Register clock pins below a clock net through the tree's buffers, leaving
# out the branches
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^clkbuf_(macro|ingress|gate)_} [$inst getName]]} {
                    continue
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                }
            }
        }
        set nets $next
    }
    return $pins
}
set trunk_offsets {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [regexp {^clkbuf_(macro|ingress|gate)_} [$inst getName]]} {
        continue
    }
    if {[stages_from_root $net] > $::env(CLOCK_BRANCH_TOP_STAGES) + 1 || [clock_domain $net] ne "clk_fast"} {
        continue
    }
    set pins [registers_below $net]
    if {[llength $pins]} {
        dict set trunk_offsets [$net getName] [list $pins [expr {[mean_arrival $pins] - $tree_mean}]]
    }
}
if {![dict size $trunk_offsets]} {
    error "cts: no upper trunk of clk_fast found"
}
proc clock_mean {clock} {
    set arrivals [lsearch -all -inline -not -exact \
        [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {slow_arrival $pin $clock}] ""]
    if {![llength $arrivals]} {
        error "cts: no arrival of $clock"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set divided_means [dict create clk_div2 [clock_mean clk_div2] clk_div4 [clock_mean clk_div4]]

# Register gates
# The tree builder hangs a register gate on a leaf like a flop, so its
# registers come a gate and a subtree after the rest: up to 30 ps at SS in
# the first gated layout, which set the latest register and with it the
# macros' bound. A gate whose registers land later than the mean by more than
# CLOCK_BRANCH_TOLERANCE gets a driver of its own on the trunk above its
# leaf, beside the driver of the leaf's feed, or beside the trunk's own
# driver where the trunk is an upper one. Of the drivers, the one that lands
# them nearest the mean is taken, and the gate stays on its leaf unless that
# is nearer. These drivers go no higher, since every driver on the upper
# trunks delays the registers below them.
# The cell of cells that brings what measure reads nearest to target, left
# on inst
proc nearest_cell {inst cells target measure} {
    set chosen {}
    foreach cell $cells {
        if {![replace_cell [$inst getName] $cell]} {
            error "cts: [$inst getName] cannot take $cell"
        }
        set value [{*}$measure]
        if {![llength $chosen] || abs($value - $target) < abs([lindex $chosen 1] - $target)} {
            set chosen [list $cell $value]
        }
    }
    replace_cell [$inst getName] [lindex $chosen 0]
    return $chosen
}
set gate_branches 0
foreach gate [$block getInsts] {
    set gate_name [$gate getName]
    if {![string match ICG* [[$gate getMaster] getName]] || $gate_name in $port_gates
            || [regexp {u_gate_div[24]} $gate_name]} {
        continue
    }
    set leaf_net [[$gate findITerm CLK] getNet]
    if {$leaf_net eq "NULL" || ![buffer_driven $leaf_net] || [clock_domain $leaf_net] ne "clk_fast"} {
        continue
    }
    set pins [registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} {
        error "cts: no register behind $gate_name"
    }
    set before [mean_arrival $pins]
    if {$before eq "" || $before <= $mean + $::env(CLOCK_BRANCH_TOLERANCE)} {
        continue
    }
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set feed_driver [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    set trunk [[[$feed_driver getInst] findITerm A] getNet]
    set name clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} $gate_name _]
    set driver [odb::dbInst_create $block $driver_master ${name}_driver]
    set driver_net [odb::dbNet_create $block ${name}_net]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $driver_net
    if {[stages_from_root $trunk] <= $::env(CLOCK_BRANCH_TOP_STAGES) + 1} {
        $driver setLocation {*}[[[$trunk getFirstOutput] getInst] getLocation]
    } else {
        $driver setLocation {*}[[$feed_driver getInst] getLocation]
    }
    $driver setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $driver_net
    lassign [nearest_cell $driver $::env(MACRO_CLOCK_DRIVERS) $mean [list mean_arrival $pins]] cell arrival
    if {abs($arrival - $mean) >= abs($before - $mean)} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $leaf_net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $driver_net
        puts [format "cts: %s registers at %.1f ps, %.1f ps after the mean, left on its leaf" $gate_name \
            $before [expr {$before - $mean}]]
        continue
    }
    set_dont_touch [get_cells [$driver getName]]
    puts [format "cts: %s registers at %.1f ps, %.1f ps after the mean, now at %.1f ps through %s" \
        $gate_name $before [expr {$before - $mean}] [mean_arrival $pins] $cell]
    incr gate_branches
}
puts "cts: $gate_branches register gates on drivers of their own"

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

# Upper trunks
# Branch drivers that moved up load the nets of the upper stages: in a
# trial, 35 of them on one net put its 1,604 registers 12.8 ps after the mean,
# up to 26.5 ps, which set clk_fast's skew and cost hold cells on the
# write-back and tap-bank registers below it. Each such net's driver is
# sized again among TRUNK_DRIVERS so that its registers come back to where
# they stood against the mean before the branches.
proc trunk_offset {pins} {
    set arrivals [slow_register_arrivals]
    return [expr {[mean_arrival $pins] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set loaded {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(macro|ingress|gate)_.*_driver$} [$inst getName]]} {
        set net_name [[[$inst findITerm A] getNet] getName]
        if {[dict exists $trunk_offsets $net_name]} {
            dict incr loaded $net_name
        }
    }
}
dict for {net_name count} $loaded {
    lassign [dict get $trunk_offsets $net_name] pins offset
    set trunk_driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set chosen [nearest_cell $trunk_driver [lsort -unique [concat [[$trunk_driver getMaster] getName] \
        $::env(TRUNK_DRIVERS)]] $offset [list trunk_offset $pins]]
    puts [format "cts: %s carries %d branch drivers, its %d registers %.1f ps after the mean as built, now %.1f through %s" \
        $net_name $count [llength $pins] $offset [lindex $chosen 1] [lindex $chosen 0]]
}

# Divided clocks
# The branch drivers that moved up load the upper trunks, which feed every
# clk_fast register, and in the trials they made clk_fast's mean 4 to 9 ps
# later. The divided clocks hang on the gates above those trunks, so the 577
# checker paths from clk_div2 into clk_fast's write-back registers lost that
# much hold and took a cell each. The first buffer behind each divider gate
# is sized again among DIVIDED_CLOCK_BUFFERS to move its clock by as much as
# clk_fast moved, so that the crossings keep the timing that the tree was
# built with. A whole buffer in front of the clk_div2 gate, 22 ps at SS, gave
# the clk_fast paths into clk_div2 that much less and cost 600 more cells.
set arrivals [slow_register_arrivals]
set shift [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $tree_mean}]
foreach clock {clk_div2 clk_div4} gate_name {u_gate_div2 u_gate_div4} {
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string first $gate_name [$inst getName]] >= 0} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        error "cts: no gate for $clock"
    }
    set roots {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 1} {
        error "cts: $clock has [llength $roots] buffers behind its gate"
    }
    set root [lindex $roots 0]
    set target [expr {[dict get $divided_means $clock] + $shift}]
    set chosen [nearest_cell $root [lsort -unique [concat [[$root getMaster] getName] $::env(DIVIDED_CLOCK_BUFFERS)]] \
        $target [list clock_mean $clock]]
    puts [format "cts: %s at %.1f ps before the branches, clk_fast %.1f ps later since, %s now %s at %.1f ps" \
        $clock [dict get $divided_means $clock] $shift [$root getName] [lindex $chosen 0] [lindex $chosen 1]]
}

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
# and the hold repairs after the global route and in the ECO lift the bar
# for themselves alone, so that no setup repair adds or resizes them.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS) -verbose

# Hold in mode shift
# The flow times mode func, where the scan inputs are held still, so the
# paths from scan_in to the first flop of each chain get their hold repair
# here, with mode shift loaded beside it at both corners. One repair over
# every mode at once, in place of these two, put in 1,466 cells where the two
# put in 1,243.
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
