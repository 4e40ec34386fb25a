# Spare cells of the final layout, checked against the placed design

set placed_odb $::env(SPARE_PLACED_ODB)
set final_odb $::env(SPARE_FINAL_ODB)
set report_file $::env(SPARE_REPORT)

# Limits to the nearest logic group (um), none where the variable is empty
set limits [dict create]
foreach {targets variable} {registers SPARE_REGISTER_DISTANCE ports SPARE_PORT_DISTANCE} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        continue
    }
    set value [string trim $::env($variable)]
    if {![string is double -strict $value] || $value <= 0} {
        error "spare_report: $variable is '$value', not a distance in um"
    }
    dict set limits $targets $value
}

set failures {}

proc display {name} {
    string map {\\ {}} $name
}

# The kind is the kit cell's name without its drive strength and threshold
# (NAND2xp5_ASAP7_75t_R is a NAND2, BUFx6f_ASAP7_75t_R a BUF).
proc cell_kind {master} {
    if {[regexp {^(.*[A-Z0-9])x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_[A-Z]+$} $master -> kind]} {
        return $kind
    }
    return ""
}

proc is_tie {master} {
    expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}}
}

# DEF writes both of these as FIXED.
proc def_status {inst} {
    set status [$inst getPlacementStatus]
    expr {$status in {FIRM LOCKED} ? "FIXED" : $status}
}

# Spares as placed
read_db $placed_odb
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
if {![dict size $placed]} {
    lappend failures "the placed database holds no spare cell"
}

# The final database replaces the placed one in this session.
ord::clear
read_db $final_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "spare_report: $final_odb has no core area"
}

# Cells of the final layout
# Centres are kept doubled, in dbu, so that they stay whole numbers.
set cell_area 0.0
set other_area 0.0
set registers {}
set spare_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]] || [$inst isEndCap]} {
        set other_area [expr {$other_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_insts $inst
    } elseif {[$master isSequential]} {
        set box [$inst getBBox]
        lappend registers [display [$inst getName]] [expr {[$box xMin] + [$box xMax]}] \
            [expr {[$box yMin] + [$box yMax]}]
    }
}
set register_count [expr {[llength $registers] / 3}]
if {!$register_count} {
    error "spare_report: no sequential cell in $final_odb"
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]]} {
        error "spare_report: port [$bterm getName] has no pin shape"
    }
    lappend ports [display [$bterm getName]] [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}
set port_count [expr {[llength $ports] / 3}]

# Keep-outs: every macro's halo, and the strip of the slot channel in front
# of each slot memory's pin edge
source [file dirname [info script]]/spare_keep_outs.tcl
set keep_outs [lmap keep_out [spare_keep_outs $block] { lreplace $keep_out 0 0 [display [lindex $keep_out 0]] }]

proc keep_out_of {box} {
    global keep_outs
    foreach keep_out $keep_outs {
        lassign $keep_out macro x_low y_low x_high y_high
        if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            return $macro
        }
    }
    return ""
}

# Spare cells: kind, group, region, place and connections
set region_names {SW S SE W C E NW N NE}
foreach region $region_names {
    dict set region_cells $region 0
    dict set region_area $region 0.0
    dict set region_groups $region {logic 0 timing 0}
}
set kind_cells [dict create]
set kind_area [dict create]
set kind_masters [dict create]
set kind_points [dict create]
set group_type [dict create]
set group_sum [dict create]
set spare_area 0.0
set spare_count 0
set tie_count 0

proc region_of {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {min(2, max(0, int(3.0 * ($x / 2.0 - [$core xMin]) / [$core dx])))}]
    set row [expr {min(2, max(0, int(3.0 * ($y / 2.0 - [$core yMin]) / [$core dy])))}]
    lindex $::region_names [expr {3 * $row + $column}]
}

proc pin_name {iterm} {
    return "[display [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

foreach inst $spare_insts {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [cell_kind [$master getName]]
    if {![regexp {^spare_([lt][0-9]+)_} $name -> group] || $kind eq ""} {
        lappend failures "[display $name] ([$master getName]) has no group in its name or is no kit cell"
        dict unset placed $name
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set box [$inst getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    set region [region_of $x $y]
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    dict incr region_cells $region
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]

    if {![dict exists $group_type $group]} {
        dict set group_type $group [expr {[string index $group 0] eq "l" ? "logic" : "timing"}]
        dict set group_sum $group {0 0 0}
    }
    lassign [dict get $group_sum $group] cells sum_x sum_y
    dict set group_sum $group [list [incr cells] [incr sum_x $x] [incr sum_y $y]]

    dict incr kind_cells $kind
    dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + $area}]
    if {![dict exists $kind_masters $kind] || [$master getName] ni [dict get $kind_masters $kind]} {
        dict lappend kind_masters $kind [$master getName]
    }
    if {[is_tie $master]} {
        incr tie_count
    } else {
        dict lappend kind_points $kind $x $y
    }

    # Placement against the placed database
    if {[def_status $inst] ne "FIXED"} {
        lappend failures "[display $name] is [def_status $inst], not FIXED"
    }
    set macro [keep_out_of [$inst getBBox]]
    if {$macro ne ""} {
        lappend failures "[display $name] lies in the keep-out of $macro"
    }
    if {![dict exists $placed $name]} {
        lappend failures "[display $name] ([$master getName]) is not in the placed database"
    } else {
        lassign [dict get $placed $name] placed_master placed_x placed_y placed_orient
        dict unset placed $name
        if {$placed_master ne [$master getName]} {
            lappend failures "[display $name] was resized from $placed_master to [$master getName]"
        }
        lassign [$inst getLocation] final_x final_y
        if {[list $final_x $final_y [$inst getOrient]] ne [list $placed_x $placed_y $placed_orient]} {
            lappend failures [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" [display $name] \
                [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $placed_orient \
                [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] [$inst getOrient]]
        }
    }

    # Inputs tied, outputs open
    if {[is_tie $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [pin_name $iterm]
        set net [$iterm getNet]
        switch [$iterm getIoType] {
            INPUT {
                if {$net eq "NULL"} {
                    lappend failures "input $pin has no net"
                    continue
                }
                set drivers {}
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other getIoType] ne "INPUT"} {
                        lappend drivers [pin_name $other]
                        set tied [is_tie [[$other getInst] getMaster]]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend drivers "port [display [$bterm getName]]"
                }
                if {[llength $drivers] != 1 || !$tied} {
                    lappend failures [format "input %s is not tied: net %s is driven by %s" $pin \
                        [display [$net getName]] [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]]
                }
            }
            OUTPUT {
                if {$net eq "NULL"} {
                    continue
                }
                set loads {}
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend loads [pin_name $other]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend loads "port [display [$bterm getName]]"
                }
                if {[llength $loads]} {
                    lappend failures "output $pin is loaded: net [display [$net getName]] goes to [join $loads {, }]"
                }
            }
            default {
                lappend failures "pin $pin is [$iterm getIoType], neither input nor output"
            }
        }
    }
}
foreach name [dict keys $placed] {
    lappend failures "[display $name] ([lindex [dict get $placed $name] 0]) was removed after placement"
}
if {!$spare_count} {
    lappend failures "the final database holds no spare cell"
}

# Group centres, the mean of their cells' centres
set group_points {logic {} timing {}}
set group_counts {logic 0 timing 0}
dict for {group sums} $group_sum {
    lassign $sums cells sum_x sum_y
    set x [expr {double($sum_x) / $cells}]
    set y [expr {double($sum_y) / $cells}]
    set type [dict get $group_type $group]
    dict lappend group_points $type $x $y
    dict incr group_counts $type
    set region [region_of $x $y]
    dict set region_groups $region $type [expr {[dict get $region_groups $region $type] + 1}]
}

# Distance from each target to the nearest point of each column, sorted
proc nearest {targets columns} {
    set result [dict create]
    dict for {column points} $columns {
        if {![llength $points]} {
            continue
        }
        set distances {}
        foreach {name x y} $targets {
            set best Inf
            foreach {px py} $points {
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lappend distances [list [expr {$best / 2.0 / $::dbu}] $name]
        }
        dict set result $column [lsort -real -index 0 $distances]
    }
    return $result
}

# Nearest-rank percentile of a sorted list
proc percentile {sorted share} {
    set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
    lindex $sorted $index 0
}

set columns [dict create]
foreach kind [lsort [dict keys $kind_points]] {
    dict set columns $kind [dict get $kind_points $kind]
}
dict set columns "logic group" [dict get $group_points logic]
dict set columns "timing group" [dict get $group_points timing]
set distances [dict create registers [nearest $registers $columns] ports [nearest $ports $columns]]

# Limits
dict for {targets limit} $limits {
    if {![dict exists $distances $targets "logic group"]} {
        lappend failures "no logic group to measure the $targets against"
        continue
    }
    set worst [lindex [dict get $distances $targets "logic group"] end]
    if {[lindex $worst 0] > $limit} {
        lappend failures [format "%s %s is %.1f um from the nearest logic group, over the limit of %s um" \
            [string trimright $targets s] [lindex $worst 1] [lindex $worst 0] $limit]
    }
}

# Report
set um2 [expr {double($dbu) * $dbu}]
set used [expr {$cell_area + $other_area}]
set lines {}
set title "Spare cells of [$block getName]"
lappend lines $title [string repeat = [string length $title]] ""
lappend lines [format "The final layout (%s) holds %d spare cells in %d logic and %d timing groups, %d of them\
    tie cells. They are compared with the placed database (%s)." $final_odb $spare_count \
    [dict get $group_counts logic] [dict get $group_counts timing] $tie_count $placed_odb] ""

lappend lines "Inventory" "---------" ""
lappend lines ".. list-table:: Spare cells by kind" "   :header-rows: 1" "" \
    "   * - Kind" "     - Cells" "     - Area (um2)" "     - Masters"
foreach kind [lsort [dict keys $kind_cells]] {
    lappend lines "   * - $kind" "     - [dict get $kind_cells $kind]" \
        [format "     - %.3f" [expr {[dict get $kind_area $kind] / $um2}]] \
        "     - [join [lsort [dict get $kind_masters $kind]] {, }]"
}
lappend lines ""
lappend lines ".. list-table:: Spare cells by region of the core, in thirds" "   :header-rows: 1" "" \
    "   * - Region" "     - Cells" "     - Area (um2)" "     - Logic groups" "     - Timing groups"
foreach region $region_names {
    lappend lines "   * - $region" "     - [dict get $region_cells $region]" \
        [format "     - %.3f" [expr {[dict get $region_area $region] / $um2}]] \
        "     - [dict get $region_groups $region logic]" "     - [dict get $region_groups $region timing]"
}
lappend lines ""
lappend lines ".. list-table:: Totals" "   :header-rows: 1" "" "   * - Quantity" "     - Value" \
    "   * - logic groups" "     - [dict get $group_counts logic]" \
    "   * - timing groups" "     - [dict get $group_counts timing]" \
    "   * - spare area" [format "     - %.3f um2" [expr {$spare_area / $um2}]] \
    "   * - share of the standard-cell area" \
    [format "     - %.2f%% of %.1f um2" [expr {100 * $spare_area / $cell_area}] [expr {$cell_area / $um2}]] \
    "   * - core utilization with the spares" [format "     - %.2f%%" [expr {100 * $used / $core_area}]] \
    "   * - core utilization without them" \
    [format "     - %.2f%%" [expr {100 * ($used - $spare_area) / $core_area}]] ""
lappend lines "The standard-cell area leaves out fillers, taps and macros, and the utilization counts\
    every cell but fillers over the core." ""

lappend lines "Distances" "---------" ""
lappend lines [format "Distances are Manhattan, in um, from the centre of each register (%d sequential cells,\
    spares left out) or port (%d, at the centre of its pin shapes) to the centre of the nearest spare of each\
    kind, and to the nearest group of each type. A group's centre is the mean of its cells' centres." \
    $register_count $port_count] ""
foreach {targets title} {registers Register ports Port} {
    lappend lines ".. list-table:: ${title}s to the nearest spare" "   :header-rows: 1" "" \
        "   * - Nearest" "     - Median" "     - 90%" "     - 99%" "     - Worst" "     - Worst [string tolower $title]"
    dict for {column sorted} [dict get $distances $targets] {
        lappend lines "   * - $column" [format "     - %.1f" [percentile $sorted 0.5]] \
            [format "     - %.1f" [percentile $sorted 0.9]] [format "     - %.1f" [percentile $sorted 0.99]] \
            [format "     - %.1f" [lindex $sorted end 0]] "     - ``[lindex $sorted end 1]``"
    }
    lappend lines ""
}
if {[dict size $limits]} {
    set bounds {}
    dict for {targets limit} $limits {
        lappend bounds "$limit um for the $targets"
    }
    lappend lines "The distance to the nearest logic group is limited to [join $bounds { and }]." ""
}

lappend lines "Checks" "------" ""
set failed [llength $failures]
set checks [expr {$failed == 1 ? "check" : "checks"}]
if {$failed} {
    lappend lines "$failed $checks failed:" ""
    foreach failure $failures {
        lappend lines "- $failure"
    }
} else {
    lappend lines "Every spare input is tied, every spare output is open, and every spare is FIXED where\
        placement put it, with the same cell and orientation, outside the keep-outs."
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel

# Summary
puts [format "spare_report: %d spare cells in %d logic and %d timing groups, %.3f um2, %.2f%% of the standard cells" \
    $spare_count [dict get $group_counts logic] [dict get $group_counts timing] [expr {$spare_area / $um2}] \
    [expr {100 * $spare_area / $cell_area}]]
puts [format "spare_report: core utilization %.2f%% with the spares, %.2f%% without" \
    [expr {100 * $used / $core_area}] [expr {100 * ($used - $spare_area) / $core_area}]]
foreach targets {registers ports} {
    if {[dict exists $distances $targets "logic group"]} {
        set sorted [dict get $distances $targets "logic group"]
        puts [format "spare_report: %s to the nearest logic group: median %.1f um, worst %.1f um (%s)" \
            $targets [percentile $sorted 0.5] [lindex $sorted end 0] [lindex $sorted end 1]]
    }
}
foreach failure $failures {
    puts "spare_report: FAIL $failure"
}
if {$failed} {
    puts "spare_report: $failed $checks failed, report in $report_file"
    exit 1
}
puts "spare_report: every check passed, report in $report_file"
