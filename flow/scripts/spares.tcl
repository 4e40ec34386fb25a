# Spare cells
# Groups of spare cells stand in free sites of the legal placement, so that
# a later change can be made in metal and via layers only. Logic groups sit
# on a square grid over the core, and timing groups of buffers and delay
# cells fill in between them along the west and south edges. Every input of
# a group is tied low by the group's own tie cell and the outputs are left
# open. The cells are fixed and dont_touch, so that no later stage moves,
# sizes or removes them.

# The flow sources this file inside a procedure, so the procedures below
# share these as globals.
global taken core_y row_height site_width free row_ys

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set pitch [to_dbu $::env(SPARE_PITCH)]
set west_band [to_dbu $::env(SPARE_WEST_BAND)]
set south_band [to_dbu $::env(SPARE_SOUTH_BAND)]

# Keep-outs
# The macros' halos and the slot memories' pin strips, and the placement
# regions, which are for their own groups of cells
source [file dirname [info script]]/spare_keep_outs.tcl
set keep_outs [lmap keep_out [spare_keep_outs $block] { lrange $keep_out 1 end }]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core_y [$core yMin]
set row_sites [dict create]
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Taken stretches of each row height, from the placed cells and the keep-outs
set taken [dict create]
proc take {y_low y_high x_low x_high} {
    set y [expr {$y_low - ($y_low - $::core_y) % $::row_height}]
    for {} {$y < $y_high} {incr y $::row_height} {
        dict lappend ::taken $y [list $x_low $x_high]
    }
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
}
foreach box $keep_outs {
    lassign $box x_low y_low x_high y_high
    take $y_low $y_high $x_low $x_high
}

# Free stretches of each row, on the site grid
set free [dict create]
dict for {y pieces} $row_sites {
    set intervals {}
    if {[dict exists $taken $y]} {
        set intervals [lsort -integer -index 0 [dict get $taken $y]]
    }
    set stretches {}
    foreach piece $pieces {
        lassign $piece row_low row_high orient
        set x $row_low
        foreach interval $intervals {
            lassign $interval low high
            if {$high <= $x || $low >= $row_high} {
                continue
            }
            if {$low > $x} {
                lappend stretches [list $x [expr {$row_low + (($low - $row_low) / $site_width) * $site_width}] $orient]
            }
            set x [expr {max($x, $row_low + (($high - $row_low + $site_width - 1) / $site_width) * $site_width)}]
        }
        if {$x < $row_high} {
            lappend stretches [list $x $row_high $orient]
        }
    }
    dict set free $y $stretches
}
set row_ys [lsort -integer [dict keys $free]]

# Nearest free place for a cell of the given width, as x y orient. Rows
# are searched outwards from the centre until they lie further off than the
# best place found.
proc free_place {center_x center_y width radius} {
    set best {}
    set best_cost $radius
    set middle [lsearch -integer -sorted -bisect $::row_ys [expr {$center_y - $::row_height / 2}]]
    set middle [expr {max($middle, 0)}]
    set below $middle
    set above [expr {$middle + 1}]
    while {1} {
        set y {}
        foreach candidate [list $below $above] {
            if {$candidate < 0 || $candidate >= [llength $::row_ys]} {
                continue
            }
            set row_y [lindex $::row_ys $candidate]
            set dy [expr {abs($row_y + $::row_height / 2 - $center_y)}]
            if {$y eq {} || $dy < $nearest} {
                set y $row_y
                set nearest $dy
                set taken_side $candidate
            }
        }
        if {$y eq {} || $nearest >= $best_cost} {
            break
        }
        if {$taken_side == $below} {
            incr below -1
        } else {
            incr above
        }
        set index 0
        foreach stretch [dict get $::free $y] {
            lassign $stretch low high orient
            if {$low > $center_x + $best_cost} {
                break
            }
            if {$high >= $center_x - $best_cost && $high - $low >= $width} {
                set x [expr {$center_x - $width / 2}]
                set x [expr {$low + (($x - $low) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $low), $high - $width)}]
                set cost [expr {$nearest + abs($x + $width / 2 - $center_x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $orient $index]
                }
            }
            incr index
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best x y orient index
    set stretches [dict get $::free $y]
    lassign [lindex $stretches $index] low high
    set pieces {}
    if {$x > $low} {
        lappend pieces [list $low $x $orient]
    }
    if {$x + $width < $high} {
        lappend pieces [list [expr {$x + $width}] $high $orient]
    }
    dict set ::free $y [lreplace $stretches $index $index {*}$pieces]
    list $x $y $orient
}

# Group centres
# Logic groups at the middle of each grid square, and in the edge bands
# timing groups at the corners between them
set groups {}
set half [expr {$pitch / 2}]
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $half} {
    for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $half} {
        set column [expr {($x - [$core xMin] - $half) / $half}]
        set row [expr {($y - [$core yMin] - $half) / $half}]
        if {$column % 2 == 0 && $row % 2 == 0} {
            lappend groups [list l $x $y]
        } elseif {$column % 2 == 1 && $row % 2 == 1 &&
                  ($x < [$core xMin] + $west_band || $y < [$core yMin] + $south_band)} {
            lappend groups [list t $x $y]
        }
    }
}

# Cells of each kind of group, widest first
proc group_masters {names} {
    set masters {}
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 941 "Spare cell $name is not in the libraries."
        }
        lappend masters $master
    }
    lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters
}
set group_cells [dict create l [group_masters $::env(SPARE_LOGIC_CELLS)] t [group_masters $::env(SPARE_TIMING_CELLS)]]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin $mterm
    }
}

proc kind_of {master} {
    string tolower [lindex [split [$master getName] _] 0]
}

# Groups
# A group's first and widest cell goes within half a pitch of the centre,
# and the rest within a pitch of it. A centre further than that inside a
# keep-out gets no group.
set first_radius [expr {$pitch / 2}]
set counts [dict create l 0 t 0]
set skipped 0
set cell_count 0
set area 0
foreach group $groups {
    lassign $group type center_x center_y
    set members [dict get $group_cells $type]
    lappend members $tie_master
    set places {}
    set radius $first_radius
    foreach master $members {
        set place [free_place $center_x $center_y [$master getWidth] $radius]
        set radius $pitch
        if {![llength $place]} {
            break
        }
        lappend places $place
    }
    if {![llength $places]} {
        incr skipped
        continue
    }
    if {[llength $places] < [llength $members]} {
        utl::error FLW 942 [format "No free site for %s within %.1f um of %.2f %.2f." \
            [[lindex $members [llength $places]] getName] [expr {double($pitch) / $dbu}] \
            [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
    }

    set prefix [format "spare_%s%03d" $type [dict get $counts $type]]
    dict incr counts $type
    set net [odb::dbNet_create $block ${prefix}_tie_lo]
    $net setSigType SIGNAL
    set used [dict create]
    foreach master $members place $places {
        lassign $place x y orient
        if {$master eq $tie_master} {
            set name ${prefix}_tie
        } else {
            set kind [kind_of $master]
            dict incr used $kind
            set name ${prefix}_${kind}_[expr {[dict get $used $kind] - 1}]
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$master eq $tie_master ? $mterm eq $tie_pin : [$mterm getIoType] eq "INPUT"} {
                odb::dbITerm_connect [$inst findITerm [$mterm getName]] $net
            }
        }
        $inst setDoNotTouch 1
        incr cell_count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    $net setDoNotTouch 1
}
global_connect

puts [format "spares: %d logic and %d timing groups, %d cells, %.1f um2, %d centres in keep-outs" \
    [dict get $counts l] [dict get $counts t] $cell_count [expr {$area / $dbu / $dbu}] $skipped]
