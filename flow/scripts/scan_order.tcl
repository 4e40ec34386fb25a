# Scan chains ordered again by clock leaf, once the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan source of a net, through buffers and inverter pairs
proc scan_order_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "port [$bterm getName]"
                }
            }
            error "scan_order: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DLL* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "scan_order: [$net getName] comes from [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Next element of each link
proc scan_order_links {block} {
    set next [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set pin SI
        } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
            set pin D
        } else {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan_order: [$inst getName] has no $pin net"
        }
        set source [scan_order_source $net]
        if {[dict exists $next $source]} {
            error "scan_order: $source feeds both [dict get $next $source] and [$inst getName]"
        }
        dict set next $source [$inst getName]
    }
    return $next
}

# Chains from scan_in to scan_out
proc scan_order_chains {block} {
    set next [scan_order_links $block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set element [dict get $next "port scan_in\[$chain\]"]
        set members {}
        while {1} {
            lappend members $element
            if {![dict exists $next $element]} {
                break
            }
            set element [dict get $next $element]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || [scan_order_source [$port getNet]] ne [lindex $members end]} {
            error "scan_order: chain $chain does not end at scan_out\[$chain\]"
        }
        lappend chains $members
    }
    return $chains
}

proc scan_order_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Early and late arrival at the fast corner
proc scan_order_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene fast $pin]
    set found {}
    foreach {line name early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$found eq "" || $name eq $clock} {
            set found [list $early $late]
        }
    }
    if {$found eq ""} {
        error "scan_order: no arrival of $clock at [get_full_name $pin]"
    }
    return $found
}

# Clock nets from leaf to root
proc scan_order_tree {net} {
    set path {}
    while {$net ne "NULL" && [$net getName] ni $path} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $path
}

# Unloaded nets and their buffers
proc scan_order_drop {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$net getITermCount] == 0} {
                odb::dbNet_destroy $net
            }
            return
        }
        set inst [$driver getInst]
        if {[$net getITermCount] > 1 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set chains [scan_order_chains $block]
set element_count 0
foreach members $chains {
    incr element_count [llength $members]
}
set scan_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || ([string match DLL* $master] && [string match scan_lockup_* [$inst getName]])} {
        incr scan_count
    }
}
if {$element_count != $scan_count} {
    error "scan_order: the chains hold $element_count of $scan_count scan flops and lockup latches"
}

# Leaves
# Each leaf takes the mean early and late arrival of its scan flops, from
# wires estimated on the placement.
estimate_parasitics -placement
set leaf_of [dict create]
set place_of [dict create]
set leaf_sums [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    dict set leaf_of $name $leaf
    dict set place_of $name [scan_order_center $inst]
    if {![dict exists $leaf_sums $leaf]} {
        dict set leaf_sums $leaf [list 0 0.0 0.0]
        dict set leaf_domain $leaf [clock_domain $net]
        dict set leaf_path $leaf [scan_order_tree $net]
    }
    set pin [get_pins -of_objects [get_cells [list $name]] -filter "lib_pin_name == CLK"]
    lassign [scan_order_arrival $pin [dict get $leaf_domain $leaf]] early late
    lassign [dict get $leaf_sums $leaf] count early_sum late_sum
    dict set leaf_sums $leaf [list [incr count] [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
}
dict for {leaf sums} $leaf_sums {
    lassign $sums count early_sum late_sum
    dict set leaf_early $leaf [expr {$early_sum / $count}]
    dict set leaf_late $leaf [expr {$late_sum / $count}]
}

# Shared path credit at each clock net
set spreads [dict create]
dict for {leaf path} $leaf_path {
    foreach net_name $path {
        if {[dict exists $spreads $net_name]} {
            continue
        }
        set driver [[$block findNet $net_name] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [get_pins [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
        lassign [scan_order_arrival $pin [dict get $leaf_domain $leaf]] early late
        dict set spreads $net_name [expr {$late - $early}]
    }
}
set leaves [dict create]
dict for {leaf path} $leaf_path {
    dict set leaves $leaf [list $path [dict get $leaf_early $leaf] [dict get $leaf_late $leaf]]
}

# Hold loss of a hop between two leaves against a hop inside one
# The derates make it the capturing leaf's late arrival less the launching
# leaf's early one, less the early to late spread where their clock paths
# part.
proc scan_order_loss {leaves spreads launch capture} {
    if {$launch eq $capture} {
        return 0.0
    }
    lassign [dict get $leaves $launch] launch_path launch_early
    lassign [dict get $leaves $capture] capture_path capture_early capture_late
    foreach net $launch_path {
        if {$net in $capture_path && [dict exists $spreads $net]} {
            return [expr {$capture_late - $launch_early - [dict get $spreads $net]}]
        }
    }
    error "scan_order: leaves $launch and $capture share no clock net"
}

# Order of leaf groups
# A hop between groups costs its length in um plus 10 for every ps of loss
# above 4 ps. Two sibling leaves lose about 4.5 ps through the derates on
# their own buffers, so only hops to a later leaf or up the tree pay.
set loss_weight 10.0
set loss_allowance 4.0

proc scan_order_path_cost {cost path} {
    set total 0.0
    for {set index 1} {$index < [llength $path]} {incr index} {
        set total [expr {$total + [dict get $cost [lindex $path [expr {$index - 1}]] [lindex $path $index]]}]
    }
    return $total
}

# Greedy path, then reversals and moves
proc scan_order_groups {cost count} {
    set path 0
    set open {}
    for {set group 1} {$group < $count - 1} {incr group} {
        lappend open $group
    }
    while {[llength $open]} {
        set best {}
        foreach group $open {
            set value [dict get $cost [lindex $path end] $group]
            if {$best eq "" || $value < [lindex $best 1]} {
                set best [list $group $value]
            }
        }
        lappend path [lindex $best 0]
        set open [lsearch -all -inline -exact -not $open [lindex $best 0]]
    }
    lappend path [expr {$count - 1}]

    set current [scan_order_path_cost $cost $path]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        set last [expr {[llength $path] - 2}]
        for {set first 1} {$first < $last} {incr first} {
            for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
                set trial [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $end]] \
                    [lrange $path [expr {$end + 1}] end]]
                set value [scan_order_path_cost $cost $trial]
                if {$value < $current - 1e-6} {
                    set path $trial
                    set current $value
                    set improved 1
                }
            }
        }
        for {set from 1} {$from <= $last} {incr from} {
            set group [lindex $path $from]
            set rest [lreplace $path $from $from]
            for {set to 1} {$to <= $last} {incr to} {
                if {$to == $from} {
                    continue
                }
                set trial [linsert $rest $to $group]
                set value [scan_order_path_cost $cost $trial]
                if {$value < $current - 1e-6} {
                    set path $trial
                    set rest [lreplace $path $from $from]
                    set group [lindex $path $from]
                    set current $value
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $path
}

# Nearest flop path through a group
proc scan_order_flops {place_of flops entry target} {
    set path {}
    set here $entry
    while {[llength $flops]} {
        set best {}
        foreach flop $flops {
            set value [scan_order_distance $here [dict get $place_of $flop]]
            if {$best eq "" || $value < [lindex $best 1]} {
                set best [list $flop $value]
            }
        }
        lappend path [lindex $best 0]
        set here [dict get $place_of [lindex $best 0]]
        set flops [lsearch -all -inline -exact -not $flops [lindex $best 0]]
    }

    set points [list $entry]
    foreach flop $path {
        lappend points [dict get $place_of $flop]
    }
    lappend points $target
    set count [llength $path]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            for {set end [expr {$first + 1}]} {$end <= $count} {incr end} {
                set before [lindex $points [expr {$first - 1}]]
                set after [lindex $points [expr {$end + 1}]]
                set gain [expr {[scan_order_distance $before [lindex $points $first]] \
                    + [scan_order_distance [lindex $points $end] $after] \
                    - [scan_order_distance $before [lindex $points $end]] \
                    - [scan_order_distance [lindex $points $first] $after]}]
                if {$gain > 0} {
                    set points [lreplace $points $first $end {*}[lreverse [lrange $points $first $end]]]
                    set path [lreplace $path [expr {$first - 1}] [expr {$end - 1}] \
                        {*}[lreverse [lrange $path [expr {$first - 1}] [expr {$end - 1}]]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $path
}

# Hops, hops between leaves, lossy hops and um
proc scan_order_figures {members leaf_of place_of leaves spreads allowance dbu} {
    set figures {0 0 0 0.0}
    for {set index 1} {$index < [llength $members]} {incr index} {
        set launch [lindex $members [expr {$index - 1}]]
        set capture [lindex $members $index]
        if {![dict exists $leaf_of $launch] || ![dict exists $leaf_of $capture]} {
            continue
        }
        lassign $figures hops crossing lossy length
        incr hops
        set loss [scan_order_loss $leaves $spreads [dict get $leaf_of $launch] [dict get $leaf_of $capture]]
        if {[dict get $leaf_of $launch] ne [dict get $leaf_of $capture]} {
            incr crossing
        }
        if {$loss > $allowance} {
            incr lossy
        }
        set length [expr {$length + double([scan_order_distance [dict get $place_of $launch] \
            [dict get $place_of $capture]]) / $dbu}]
        set figures [list $hops $crossing $lossy $length]
    }
    return $figures
}

# New order of every chain
# Each run of flops between ports and lockup latches keeps its first and
# last flop, so the port and latch hops stay as stitched.
set orders {}
set totals {0 0 0 0.0 0 0 0 0.0}
foreach members $chains {
    set order {}
    set run {}
    foreach element [concat $members LATCH] {
        if {$element ne "LATCH" && [dict exists $leaf_of $element]} {
            lappend run $element
            continue
        }
        if {[llength $run] > 3} {
            set first [lindex $run 0]
            set last [lindex $run end]
            set groups [dict create]
            foreach flop [lrange $run 1 end-1] {
                dict lappend groups [dict get $leaf_of $flop] $flop
            }
            set group_leaf [list [dict get $leaf_of $first]]
            set group_place [list [dict get $place_of $first]]
            set group_flops [list [list $first]]
            dict for {leaf flops} $groups {
                set x 0
                set y 0
                foreach flop $flops {
                    lassign [dict get $place_of $flop] flop_x flop_y
                    incr x $flop_x
                    incr y $flop_y
                }
                lappend group_leaf $leaf
                lappend group_place [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
                lappend group_flops $flops
            }
            lappend group_leaf [dict get $leaf_of $last]
            lappend group_place [dict get $place_of $last]
            lappend group_flops [list $last]

            set count [llength $group_leaf]
            set cost [dict create]
            for {set from 0} {$from < $count} {incr from} {
                for {set to 0} {$to < $count} {incr to} {
                    if {$from == $to} {
                        continue
                    }
                    set loss [scan_order_loss $leaves $spreads [lindex $group_leaf $from] [lindex $group_leaf $to]]
                    set length [scan_order_distance [lindex $group_place $from] [lindex $group_place $to]]
                    dict set cost $from $to [expr {double($length) / $dbu \
                        + $loss_weight * max(0.0, $loss - $loss_allowance)}]
                }
            }
            set sequence [scan_order_groups $cost $count]
            set run [list $first]
            for {set index 1} {$index < $count - 1} {incr index} {
                set group [lindex $sequence $index]
                set target [lindex $group_place [lindex $sequence [expr {$index + 1}]]]
                lappend run {*}[scan_order_flops $place_of [lindex $group_flops $group] \
                    [dict get $place_of [lindex $run end]] $target]
            }
            lappend run $last
        }
        lappend order {*}$run
        set run {}
        if {$element ne "LATCH"} {
            lappend order $element
        }
    }
    if {[lsort $order] ne [lsort $members] || [lindex $order 0] ne [lindex $members 0] \
            || [lindex $order end] ne [lindex $members end]} {
        error "scan_order: chain [llength $orders] lost or moved a flop"
    }
    set old [scan_order_figures $members $leaf_of $place_of $leaves $spreads $loss_allowance $dbu]
    set new [scan_order_figures $order $leaf_of $place_of $leaves $spreads $loss_allowance $dbu]
    puts [format "scan_order: chain %d, %d hops, %d to %d between leaves, %d to %d above %.0f ps of loss, %.0f to %.0f um" \
        [llength $orders] [lindex $new 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2] \
        $loss_allowance [lindex $old 3] [lindex $new 3]]
    set totals [lmap total $totals value [concat $old $new] {expr {$total + $value}}]
    lappend orders $order
}
puts [format "scan_order: all chains, %d hops, %d to %d between leaves, %d to %d above %.0f ps of loss, %.0f to %.0f um" \
    [lindex $totals 0] [lindex $totals 1] [lindex $totals 5] [lindex $totals 2] [lindex $totals 6] \
    $loss_allowance [lindex $totals 3] [lindex $totals 7]]

# Stitch again
set moved {}
set left {}
foreach order $orders members $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set inst [$block findInst [lindex $order $index]]
        set previous [$block findInst [lindex $order [expr {$index - 1}]]]
        if {![dict exists $leaf_of [$inst getName]] || ![dict exists $leaf_of [$previous getName]]} {
            continue
        }
        set input [$inst findITerm SI]
        lappend left [$input getNet]
        $input disconnect
        lappend moved [list $input $previous]
    }
}
foreach link $moved {
    lassign $link input previous
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$previous getName]]
        $output connect $net
    }
    $input connect [$output getNet]
}
foreach net [lsort -unique $left] {
    if {[$block findNet [$net getName]] ne "NULL"} {
        scan_order_drop $net
    }
}
if {[scan_order_chains $block] ne $orders} {
    error "scan_order: the stitched chains differ from the new order"
}

# Chain lists
set chain_list [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_list "chain\tflops\tlockups\tinversions\tscan_in\tscan_out\tdomains\tfirst\tlast"
set order_list [open $::env(RESULTS_DIR)/scan_chains_order.tsv w]
puts $order_list "chain\tposition\tinstance\tdomain"
set chain 0
foreach order $orders {
    set flops {}
    set domains {}
    set domain {}
    set position 0
    foreach element $order {
        if {[dict exists $leaf_of $element]} {
            set domain [dict get $leaf_domain [dict get $leaf_of $element]]
            lappend flops $element
            if {$domain ni $domains} {
                lappend domains $domain
            }
        }
        puts $order_list "$chain\t$position\t$element\t$domain"
        incr position
    }
    puts $chain_list [join [list $chain [llength $flops] [expr {[llength $order] - [llength $flops]}] [llength $flops] \
        "scan_in\[$chain\]" "scan_out\[$chain\]" [join $domains ,] [lindex $flops 0] [lindex $flops end]] \t]
    incr chain
}
close $chain_list
close $order_list
puts "scan_order: [llength $moved] scan inputs stitched again, chain lists in $::env(RESULTS_DIR)"
