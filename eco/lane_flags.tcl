# Lane error flags as a metal-only change on the released layout
# The flags' logic is wired from spare cells that already stand in the base
# layers, and only those cells' connections and the wires change: no cell is
# placed, moved, resized or removed. The flow runs this script on release
# 1.5's final database, and writes the result as a flow variant of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(LANE_FLAGS_RESULTS_DIR)
file mkdir $out_dir
set_dont_use $::env(DONT_USE_CELLS)

# Cells by the names that the netlist gives them, without escapes
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
    if {![dict exists $::cells $name]} {
        error "lane_flags: the released layout has no cell $name"
    }
    dict get $::cells $name
}

proc display {object} {
    string map {\\ {}} [$object getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "lane_flags: [display $inst] drives no net"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

# Logic functions
# A net's value for given values of a few support nets, from the cells'
# Liberty functions back to those nets. A register, a port or a net deeper
# than the limit outside the support leaves the net undecided.
proc cell_function {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pins [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
    if {![llength $pins]} {
        return ""
    }
    get_property [lindex $pins 0] function
}

proc net_value {net values depth} {
    if {[dict exists $values [$net getName]]} {
        return [dict get $values [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        error undecided
    }
    set function [cell_function $driver]
    if {$function eq ""} {
        error undecided
    }
    set inst [$driver getInst]
    set value [dict create]
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error undecided
        }
        dict set value $name [net_value [$iterm getNet] $values [expr {$depth - 1}]]
    }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $value &]}]
    expr [string map {* && + || ^ ^} [subst $expression]]
}

# Values of a net for every combination of the support nets, the first
# support net as the lowest bit, or an empty list
proc truth_table {net support} {
    set table {}
    for {set index 0} {$index < (1 << [llength $support])} {incr index} {
        set values [dict create]
        set bit 0
        foreach input $support {
            dict set values [$input getName] [expr {($index >> $bit) & 1}]
            incr bit
        }
        if {[catch {net_value $net $values 12} value]} {
            return {}
        }
        lappend table [expr {$value ? 1 : 0}]
    }
    return $table
}

proc wanted_table {support rule} {
    set table {}
    for {set index 0} {$index < (1 << [llength $support])} {incr index} {
        set values {}
        for {set bit 0} {$bit < [llength $support]} {incr bit} {
            lappend values [expr {($index >> $bit) & 1}]
        }
        lappend table [expr {[apply $rule {*}$values] ? 1 : 0}]
    }
    return $table
}

# The net nearest a place, within four cells downstream of the support nets,
# whose function over them follows the rule, or with "earliest" the one
# fewest cells down, and of those the nearest. The rule takes the support
# nets' values in their order.
proc find_net {what support rule place {choice nearest}} {
    set wanted [wanted_table $support $rule]
    set frontier $support
    set seen [dict create]
    set found {}
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set output [output_net $inst]
                if {[dict exists $seen [$output getName]]} {
                    continue
                }
                dict set seen [$output getName] 1
                lappend next $output
                if {[truth_table $output $support] eq $wanted} {
                    lappend found $output
                    dict set found_level [$output getName] $level
                }
            }
        }
        set frontier $next
    }
    if {![llength $found]} {
        error "lane_flags: no net carries $what"
    }
    set best ""
    foreach net $found {
        set cost [distance [center [[$net getFirstOutput] getInst]] $place]
        if {$choice eq "earliest"} {
            set cost [expr {[dict get $found_level [$net getName]] * 1e12 + $cost}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    puts "lane_flags: $what is [display $best], of [llength $found] nets that carry it"
    return $best
}

# Released nets
# The registers are the released netlist's, by name. A flop has only QN, so
# its output net carries the register's value inverted.
proc qn_net {name} {
    set iterm [[cell $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "lane_flags: $name has no QN net"
    }
    $iterm getNet
}

set lanes 0
while {[dict exists $cells "g_lane\[$lanes\].u_lane/pass_errors\[0\]\$_DFF_P_"]} {
    incr lanes
}
if {$lanes < 2 || $lanes > 8} {
    error "lane_flags: $lanes tap lanes found"
}

set command_place [mean_place [lmap bit {9 10 11 12 26 27 28 29} {
    center [cell "u_cmd_fast/cmd_value\[$bit\]\$_DFFE_PP_"]
}]]
set sweep_pending [qn_net "u_sweep/sweep_pending\$_DFFE_PP_"]
set reset_stage [qn_net "u_clocks/u_reset_fast/timed_stage\[1\]\$_DFF_P_"]
set test_mode_port [$block findNet test_mode]
if {$test_mode_port eq "NULL"} {
    error "lane_flags: no net test_mode"
}
set clear_n [qn_net "u_cmd_fast/flag_clear\$_DFF_P_"]
set clear_place [center [cell "u_cmd_fast/flag_clear\$_DFF_P_"]]

# clk_fast is ready when neither the reset, held off in test mode, nor the
# sweep is on.
set ready_support [list $sweep_pending $reset_stage $test_mode_port]
set fast_ready [find_net fast_ready $ready_support \
    {{sweep_n stage_n test_mode} { expr {$sweep_n && ($stage_n || $test_mode)} }} $clear_place]
set not_ready [find_net "clk_fast not ready" $ready_support \
    {{sweep_n stage_n test_mode} { expr {!($sweep_n && ($stage_n || $test_mode))} }} $clear_place]

# The command unit takes the status word in state ANSWER (2) of a command
# that was not refused.
set take_n [find_net "the status word's take, inverted" \
    [list [qn_net "u_cmd_fast/state\[0\]\$_DFFE_PP_"] [qn_net "u_cmd_fast/state\[1\]\$_DFFE_PP_"] \
        [qn_net "u_cmd_fast/refused\$_DFFE_PP_"]] \
    {{state0_n state1_n refused_n} { expr {!(!$state1_n && $state0_n && $refused_n)} }} $command_place earliest]
set test_mode [find_net "test_mode, buffered" [list $test_mode_port] {{value} { expr {$value} }} $command_place]

# Patch
# Each entry is one cell of the flags' logic: its name, kind, place to be
# near (or the entry whose cell it goes beside), input pins with their nets,
# and its output pin and net. A net is either a released net or the name of
# a new one.
set patch {}
proc add {name kind place inputs output_pin output} {
    lappend ::patch [dict create name $name kind $kind place $place inputs $inputs output_pin $output_pin \
        output $output]
}

# Shared terms, beside the clear register and the result register. The
# keep term reaches every lane, so a buffer drives it.
add keep_n NAND2 $clear_place [list A $fast_ready B $clear_n] Y lane_flags_keep_n_local
add keep_buffer BUF keep_n [list A lane_flags_keep_n_local] Y lane_flags_keep_n
add take NOR2 $command_place [list A $take_n B $test_mode] Y lane_flags_take_local
add take_buffer BUF take [list A lane_flags_take_local] Y lane_flags_take

# The pair's pass strobe while clk_fast is ready, beside the strobe, and
# buffered out to both lanes
for {set pair 0} {2 * $pair < $lanes} {incr pair} {
    set strobe "g_lane\[[expr {2 * $pair}]\].u_lane/pass\$_DFF_P_"
    set place [center [cell $strobe]]
    add pass_ready_$pair NOR2 $place [list A [qn_net $strobe] B $not_ready] Y lane_flags_pass_ready_${pair}_local
    add pass_buffer_$pair BUF pass_ready_$pair [list A lane_flags_pass_ready_${pair}_local] Y \
        lane_flags_pass_ready_$pair
}

# Where a flag joins its status bit
# A status bit's result register takes its data from an AND-OR cell whose
# first term is the count reply, inverted by a cell of its own and selected
# while a result is taken. The select is late, and so is the count reply
# when it is taken, so the flag joins the reply ahead of its inverter, by a
# NAND of the inverter's input and the flag term's complement, which then
# drives the AND-OR cell in the inverter's place. The inverter is left with
# no load. Both give the RTL's function, since a status bit's reply term is
# zero while the status word is taken. Any other form of the data gets an
# AND-OR spare in front of the register's D input.
proc merge_point {result} {
    set d [$result findITerm D]
    set driver [[$d getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^AO(22|32)x} [[[$driver getInst] getMaster] getName]]} {
        set first [[$driver getInst] findITerm A1]
        set net [$first getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            set inverter [$net getFirstOutput]
            if {$inverter ne "NULL" && [regexp {^INV} [[[$inverter getInst] getMaster] getName]]} {
                return [list inverted $first [[[$inverter getInst] findITerm A] getNet] $inverter]
            }
        }
    }
    return [list plain $d [$d getNet] NULL]
}

# Each lane: any error in the pass, the flag's next value, the flag, and
# its merge into the result register's status bit
set flops {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pair [expr {$lane / 2}]
    set errors_n {}
    set places {}
    for {set bit 0} {$bit < 7} {incr bit} {
        set register "g_lane\[$lane\].u_lane/pass_errors\[$bit\]\$_DFF_P_"
        lappend errors_n [qn_net $register]
        lappend places [center [cell $register]]
    }
    set place [mean_place $places]
    set net lane_flags_${lane}

    # Each cell goes near the one that it drives, so that the lane's cells
    # gather round its flop.
    add ${lane}_flop DFF $place [list D ${net}_next] QN ${net}_flag_n
    add ${lane}_next AO22 ${lane}_flop [list A1 lane_flags_pass_ready_$pair A2 ${net}_any B1 ${net}_hold \
        B2 ${net}_hold] Y ${net}_next
    add ${lane}_hold NOR2 ${lane}_next [list A ${net}_flag_n B lane_flags_keep_n] Y ${net}_hold
    add ${lane}_any INV ${lane}_next [list A ${net}_none] Y ${net}_any
    add ${lane}_none NOR2 ${lane}_any [list A ${net}_or036 B ${net}_or45] Y ${net}_none
    add ${lane}_or036 NAND2 ${lane}_none [list A ${net}_none03 B [lindex $errors_n 6]] Y ${net}_or036
    add ${lane}_or45 NAND2 ${lane}_none [list A [lindex $errors_n 4] B [lindex $errors_n 5]] Y ${net}_or45
    add ${lane}_none03 NOR2 ${lane}_or036 [list A ${net}_or01 B ${net}_or23] Y ${net}_none03
    add ${lane}_or01 NAND2 ${lane}_none03 [list A [lindex $errors_n 0] B [lindex $errors_n 1]] Y ${net}_or01
    add ${lane}_or23 NAND2 ${lane}_none03 [list A [lindex $errors_n 2] B [lindex $errors_n 3]] Y ${net}_or23
    lappend flops $lane ${lane}_flop

    # The flag is inverted beside the flop and driven out to the command
    # unit by a buffer.
    # Lanes 0 to 3 on bits 26 to 29, 4 and 5 on 11 and 12, 6 and 7 on 9 and
    # 10, as the interface specification gives them
    set status_bit [lindex {26 27 28 29 11 12 9 10} $lane]
    set result [cell "u_cmd_fast/cmd_value\[$status_bit\]\$_DFFE_PP_"]
    lassign [merge_point $result] form merge_pin merge_net inverter
    add ${lane}_flag INV ${lane}_flop [list A ${net}_flag_n] Y ${net}_flag_local
    add ${lane}_flag_buffer BUF ${lane}_flag [list A ${net}_flag_local] Y ${net}_flag
    set merge_place [center [$merge_pin getInst]]
    if {$form eq "inverted"} {
        add ${lane}_merge NAND2 $merge_place [list A $merge_net B ${net}_term_n] Y ${net}_result
        add ${lane}_term NAND2 ${lane}_merge [list A ${net}_flag B lane_flags_take] Y ${net}_term_n
    } else {
        add ${lane}_merge AO22 $merge_place [list A1 $merge_net A2 $merge_net B1 ${net}_flag B2 lane_flags_take] \
            Y ${net}_result
    }
    dict set results $lane [list $result $merge_pin $inverter]
}

# Spares
# Each cell of the patch takes the nearest free spare of its kind, the
# merges into the status bits first and then their flag terms, since they
# all want the command unit's few groups.
set kinds {NAND2 NAND2xp5_ASAP7_75t_R NOR2 NOR2xp33_ASAP7_75t_R INV INVx1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R
    DFF DFFHQNx1_ASAP7_75t_R BUF BUFx6f_ASAP7_75t_R}
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_l[0-9]+_} [$inst getName]]} {
        continue
    }
    dict for {kind master} $kinds {
        if {[[$inst getMaster] getName] eq $master} {
            dict lappend free $kind $inst
        }
    }
}

# The free spare of a kind nearest a place, taken out of the pool
proc take_nearest {pool_name kind place what} {
    upvar 1 $pool_name pool
    set best NULL
    foreach inst [expr {[dict exists $pool $kind] ? [dict get $pool $kind] : {}}] {
        if {$best eq "NULL" || [distance [center $inst] $place] < [distance [center $best] $place]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        error "lane_flags: no free spare $kind left for $what"
    }
    dict set pool $kind [lsearch -all -inline -not -exact [dict get $pool $kind] $best]
    return $best
}

set ordered {}
foreach pattern {{_merge$} {_term$}} {
    foreach entry $patch {
        if {[regexp $pattern [dict get $entry name]]} {
            lappend ordered $entry
        }
    }
}
foreach entry $patch {
    if {![regexp {_(merge|term)$} [dict get $entry name]]} {
        lappend ordered $entry
    }
}

set chosen [dict create]
foreach entry $ordered {
    set kind [dict get $entry kind]
    set place [dict get $entry place]
    if {[llength $place] == 1} {
        set place [center [dict get $chosen $place]]
    }
    set best [take_nearest free $kind $place [dict get $entry name]]
    dict set chosen [dict get $entry name] $best
    dict set wanted_at [dict get $entry name] $place
}

# Clock leaves
# An ungated clk_fast leaf clocks registers directly and is driven through
# buffers and inverters alone from the root, with no clock gate on the way.
# Each flop takes the leaf with the register nearest to it, where the
# router joins its wire to the leaf.
proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}
proc ungated_root {net} {
    while {1} {
        set inst [clock_driver $net]
        if {$inst eq "NULL"} {
            return NULL
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return NULL
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc clocked_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}
set roots [dict create]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [clocked_registers $net]]} {
        continue
    }
    set root [ungated_root $net]
    if {$root ne "NULL"} {
        dict incr roots [$root getName]
        lappend leaves [list $net [$root getName]]
    }
}
set fast_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
set fast_leaves {}
foreach leaf $leaves {
    if {[lindex $leaf 1] eq $fast_root} {
        lappend fast_leaves [lindex $leaf 0]
    }
}
puts "lane_flags: [llength $fast_leaves] ungated leaves of clk_fast's root [string map {\\ {}} $fast_root]"

set clock_of [dict create]
foreach {lane name} $flops {
    set place [center [dict get $chosen $name]]
    set best NULL
    foreach net $fast_leaves {
        foreach register [clocked_registers $net] {
            set here [distance [center $register] $place]
            if {$best eq "NULL" || $here < $best_distance} {
                set best $net
                set best_distance $here
            }
        }
    }
    puts "lane_flags: lane $lane's flop on [display $best], [um $best_distance] um from its nearest register"
    dict set clock_of $name $best
}

# Wiring
# The global route is taken up incrementally, so that only the nets whose
# pins change are routed again.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc net_of {reference} {
    if {[string match *_p_odb__dbNet $reference]} {
        return $reference
    }
    set net [[ord::get_db_block] findNet $reference]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $reference]
        $net setSigType SIGNAL
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "lane_flags: [display $inst] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        odb::dbITerm_disconnect $iterm
    }
    odb::dbITerm_connect $iterm $net
    touch $net
    $inst setDoNotTouch $kept
}

set rows {}
foreach entry $patch {
    set name [dict get $entry name]
    set inst [dict get $chosen $name]
    set inputs {}
    dict for {pin reference} [dict get $entry inputs] {
        set net [net_of $reference]
        connect $inst $pin $net
        lappend inputs $pin=[display $net]
    }
    if {[dict get $entry kind] eq "DFF"} {
        set leaf [dict get $clock_of $name]
        connect $inst CLK $leaf
        lappend inputs CLK=[display $leaf]
    }
    set output [net_of [dict get $entry output]]
    connect $inst [dict get $entry output_pin] $output
    lappend rows [list $name [display $inst] [[$inst getMaster] getName] [join $inputs ,] \
        [dict get $entry output_pin]=[display $output] [um [distance [center $inst] [dict get $wanted_at $name]]]]
}

# The status bits take the merged values.
dict for {lane item} $results {
    lassign $item result merge_pin inverter
    connect [$merge_pin getInst] [[$merge_pin getMTerm] getName] [net_of lane_flags_${lane}_result]
    if {$inverter ne "NULL"} {
        touch [$inverter getNet]
        odb::dbITerm_disconnect $inverter
    }
}

# The spares' tie nets keep their dont_touch.
foreach net [dict values $touched] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "lane_flags: [llength $rows] spares wired, [dict size $touched] nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/8_lane_flags_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# New paths
# Setup and hold at the new flops and the status bits' result registers, in
# both modes at both corners, from the extracted wires
source [file dirname [info script]]/../flow/scripts/modes.tcl
define_modes

proc read_wires {} {
    set spef $::env(LANE_FLAGS_RESULTS_DIR)/8_lane_flags.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    read_modes
}

proc endpoint_slack {pin delay scene} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scenes $scene -format end -digits 3]
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line \
            -> required arrival slack state]} {
            return $slack
        }
    }
    return ""
}

set endpoints {}
foreach {lane name} $flops {
    lappend endpoints "[display [dict get $chosen $name]]/D"
}
dict for {lane item} $results {
    lappend endpoints "[display [lindex $item 0]]/D"
}

proc new_path_slacks {} {
    set slacks {}
    foreach mode {func shift} {
        set_mode $mode
        foreach scene [get_scenes -mode $mode] {
            foreach pin $::endpoints {
                foreach delay {max min} {
                    lappend slacks [list $mode [get_full_name $scene] $pin $delay [endpoint_slack $pin $delay $scene]]
                }
            }
        }
    }
    set_mode func
    return $slacks
}

read_wires
set slacks [new_path_slacks]

# Hold on the new paths
# The flow's hold estimate led sign-off's by up to 6.6 ps at FF on run R's
# layout (make hold-margin), so the new paths are held to that margin, not
# the flow's 5 ps. An endpoint under it gets a spare delay cell in front of
# it, the smallest that its lack of hold calls for, and the changed nets
# are routed again. Delays at FF are taken as about 10 ps per delay cell
# size.
set hold_margin $::env(LANE_FLAGS_HOLD_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set free_delays [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_[lt][0-9]+_} [$inst getName]] && $master in $delay_cells &&
        [[$inst findITerm Y] getNet] eq "NULL"} {
        dict lappend free_delays $master $inst
    }
}
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
    set short [dict create]
    foreach row $slacks {
        lassign $row mode scene pin delay slack
        if {$delay eq "min" && $slack ne "" && $slack < $hold_margin} {
            if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
                dict set short $pin $slack
            }
        }
    }
    if {![dict size $short]} {
        break
    }
    set touched [dict create]
    global_route -start_incremental
    dict for {pin slack} $short {
        set size [expr {min(4, max(1, int(ceil(($hold_margin - $slack) / 10.0))))}]
        set master [lindex $delay_cells [expr {$size - 1}]]
        set load [[cell [string range $pin 0 [expr {[string last / $pin] - 1}]]] findITerm [file tail $pin]]
        set place [center [$load getInst]]
        set best [take_nearest free_delays $master $place "the hold of $pin"]
        set net [$load getNet]
        set delayed [net_of lane_flags_hold_$hold_cells]
        incr hold_cells
        connect $best A $net
        connect [$load getInst] [[$load getMTerm] getName] $delayed
        connect $best Y $delayed
        lappend rows [list hold_$hold_cells [display $best] $master A=[display $net] Y=[display $delayed] \
            [um [distance [center $best] $place]]]
        puts [format "lane_flags: round %d, %s in front of %s, %.1f ps of hold" $round [display $best] $pin $slack]
    }
    foreach net [dict values $touched] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/8_lane_flags_drc.rpt -droute_end_iter 64 -verbose 1
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
    read_wires
    set slacks [new_path_slacks]
}
puts "lane_flags: $hold_cells delay cells for hold on the new paths"

# Patch list and slacks
set channel [open $out_dir/lane_flags_patch.tsv w]
puts $channel "# Spares wired by the lane-flag ECO: the patch's cell, the spare, its master, its inputs and output,"
puts $channel "# and the spare's distance from the place the cell was wanted (um, Manhattan). Written by eco/lane_flags.tcl."
puts $channel [join {cell spare master inputs output distance_um} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

# Each spare flop and the RTL register of its flag, for the equivalence
# proof of the ECO's netlist against the patched RTL
set channel [open $out_dir/lane_flags_registers.tsv w]
puts $channel "# Spare flop of each lane flag and its register in the patched RTL. Written by eco/lane_flags.tcl."
foreach {lane name} $flops {
    puts $channel "[display [dict get $chosen $name]]\tu_cmd_fast/lane_flags\[$lane\]"
}
close $channel

set channel [open $out_dir/lane_flags_slack.tsv w]
puts $channel "# Slack (ps) at the new paths' endpoints, from the ECO's own extraction. Written by eco/lane_flags.tcl."
puts $channel [join {mode scene endpoint check slack_ps} \t]
foreach row $slacks {
    lassign $row mode scene pin delay slack
    puts $channel [join [list $mode $scene $pin [expr {$delay eq "max" ? "setup" : "hold"}] $slack] \t]
}
close $channel
foreach delay {max min} check {setup hold} {
    set worst ""
    foreach row $slacks {
        if {[lindex $row 3] eq $delay && [lindex $row 4] ne "" && ($worst eq "" || [lindex $row 4] < [lindex $worst 4])} {
            set worst $row
        }
    }
    if {$worst eq ""} {
        puts "lane_flags: no $check path reaches the new endpoints"
    } else {
        puts [format "lane_flags: worst %s slack on the new paths %.1f ps (%s, %s, %s)" $check [lindex $worst 4] \
            [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
    }
}

global_connect
orfs_write_db $out_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out_dir/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out_dir/5_route.sdc
