# Spare cells of the final layout, checked against the placed design and the
# patch list

set placed_odb $::env(SPARE_PLACED_ODB)
set final_odb $::env(SPARE_FINAL_ODB)
set report_file $::env(SPARE_REPORT)
set patch_file [expr {[info exists ::env(SPARE_PATCH)] ? [string trim $::env(SPARE_PATCH)] : ""}]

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

# Patch list, tab-separated with a header line after its comments
# Each spare that it names is kept with the input pin and net that it takes,
# its output net ("" for an open output) and, for the first cell of a pair,
# the one pin that this net may reach. Without a list no spare is used.
set listed [dict create]
set use_rows {buffer 0 pair 0 load 0 logic 0}
if {$patch_file ne ""} {
    if {![file isfile $patch_file] || ![file readable $patch_file]} {
        error "spare_report: cannot read the patch list $patch_file"
    }
    set channel [open $patch_file]
    set header {}
    set rows {}
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            lappend failures "patch list line $line_number has [llength $fields] fields, its header [llength $header]"
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key [string trim $value]
        }
        dict set row line $line_number
        lappend rows $row
    }
    close $channel
    # A list of logic cells names each spare with its master, every input pin
    # with its net, and its output pin with its net.
    set logic_list [expr {"inputs" in $header && "output" in $header}]
    set missing {}
    foreach key [expr {$logic_list ? {cell spare master inputs output} : {input use net spare cell pin spare2 cell2 new_net}}] {
        if {$key ni $header} {
            lappend missing $key
        }
    }
    if {![llength $header]} {
        lappend failures "the patch list $patch_file has no header line"
    } elseif {[llength $missing]} {
        lappend failures "the patch list $patch_file has no column [join $missing {, }]"
        set rows {}
    }
    if {$logic_list} {
        foreach row $rows {
            set where "patch list line [dict get $row line] ([dict get $row cell])"
            set name [dict get $row spare]
            set pins [dict create]
            set faults {}
            foreach item [split [dict get $row inputs] ,] {
                if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $item -> pin net]} {
                    lappend faults "input '$item' is no PIN=NET"
                } else {
                    dict set pins $pin $net
                }
            }
            if {![regexp {^([A-Za-z0-9_]+)=(.+)$} [dict get $row output] -> output_pin output_net]} {
                lappend faults "output '[dict get $row output]' is no PIN=NET"
            }
            if {![dict size $pins]} {
                lappend faults "no input"
            }
            if {[dict exists $listed $name]} {
                lappend faults "$name is used by line [dict get $listed $name line] already"
            }
            if {[llength $faults]} {
                lappend failures "$where: [join $faults {, }]"
                continue
            }
            dict incr use_rows logic
            dict set listed $name [dict create use logic line [dict get $row line] cell [dict get $row master] \
                pin "" input "" output $output_net output_pin $output_pin only "" pins $pins]
        }
        set rows {}
    }

    # A row names every cell and net of its use, and "-" for the others.
    foreach row $rows {
        foreach key {input use net spare cell pin spare2 cell2 new_net line} {
            set $key [dict get $row $key]
        }
        set where "patch list line $line ($input)"
        switch -- $use {
            buffer {
                set wanted {spare cell pin net new_net}
                set cells [list [list $spare $cell $pin $net $new_net ""]]
            }
            pair {
                set wanted {spare cell pin net spare2 cell2 new_net}
                set cells [list [list $spare $cell $pin $net ${new_net}_inv $spare2/A] \
                    [list $spare2 $cell2 A ${new_net}_inv $new_net ""]]
            }
            load {
                set wanted {spare cell pin net}
                set cells [list [list $spare $cell $pin $net "" ""]]
            }
            default {
                lappend failures "$where: use '$use' is none of buffer, pair and load"
                continue
            }
        }
        set faults {}
        foreach key {spare cell pin net spare2 cell2 new_net} {
            set value [dict get $row $key]
            if {$key in $wanted && $value in {"" -}} {
                lappend faults "no $key"
            } elseif {$key ni $wanted && $value ne "-"} {
                lappend faults "$key $value"
            }
        }
        if {[llength $faults]} {
            lappend failures "$where: a $use row with [join $faults {, }]"
            continue
        }
        set repeated 0
        foreach item $cells {
            set name [lindex $item 0]
            if {[dict exists $listed $name]} {
                lappend failures "$where names $name, which line [dict get $listed $name line] uses already"
                set repeated 1
            }
        }
        if {$repeated} {
            continue
        }
        dict incr use_rows $use
        foreach item $cells {
            lassign $item name master_name input_pin input_net output_net only
            dict set listed $name [dict create use $use line $line cell $master_name pin $input_pin \
                input $input_net output $output_net only $only]
        }
    }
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

# Listed spares and nets in the final layout
# A spare whose row names a missing cell or net fails here and is not judged
# again for its wiring.
dict for {name expected} $listed {
    set where "patch list line [dict get $expected line]"
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        lappend failures "$where names $name, which is no spare of the final layout"
        dict set listed $name judged 0
        continue
    }
    if {[is_tie [$inst getMaster]]} {
        lappend failures "$where names $name, a tie cell"
    } elseif {[[$inst getMaster] getName] ne [dict get $expected cell]} {
        lappend failures "$where names $name as a [dict get $expected cell], the layout holds a\
            [[$inst getMaster] getName]"
    }
    set missing {}
    foreach key {input output} {
        set net_name [dict get $expected $key]
        if {$net_name eq ""} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend missing $net_name
        }
        dict set listed $name ${key}_net $net
    }
    if {[dict exists $expected pins]} {
        dict for {pin net_name} [dict get $expected pins] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                lappend missing $net_name
            }
            dict set listed $name pin_nets $pin $net
        }
    }
    dict set listed $name judged [expr {![llength $missing]}]
    if {[llength $missing]} {
        lappend failures "$where names net [join $missing { and }] for $name, which the final layout lacks"
    }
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

# Used and free spares by kind, region, use and group
# A spare that the patch list names is used as a buffer, in a pair or as a
# load. Tie cells are neither used nor free.
foreach table {state_cells state_area region_state_cells region_state_area kind_use_cells use_cells use_area \
    group_kinds group_free} {
    set $table [dict create]
}

proc value_of {table args} {
    upvar #0 $table counts
    expr {[dict exists $counts {*}$args] ? [dict get $counts {*}$args] : 0}
}

proc tally {table args} {
    upvar #0 $table counts
    set keys [lrange $args 0 end-1]
    set value [lindex $args end]
    if {[dict exists $counts {*}$keys]} {
        set value [expr {[dict get $counts {*}$keys] + $value}]
    }
    dict set counts {*}$keys $value
}

proc region_of {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set column [expr {min(2, max(0, int(3.0 * ($x / 2.0 - [$core xMin]) / [$core dx])))}]
    set row [expr {min(2, max(0, int(3.0 * ($y / 2.0 - [$core yMin]) / [$core dy])))}]
    lindex $::region_names [expr {3 * $row + $column}]
}

proc pin_name {iterm} {
    return "[display [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_label {net} {
    expr {$net eq "NULL" ? "no net" : "net [display [$net getName]]"}
}

# A failure when an input is not tied: its net must have exactly one driver,
# a tie cell, and a port counts as a driver
proc untied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "input [pin_name $iterm] has no net"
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
        return [format "input %s is not tied: net %s is driven by %s" [pin_name $iterm] \
            [display [$net getName]] [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]]
    }
    return ""
}

# A failure when an output reaches any other pin or a port
proc loaded {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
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
        return "output [pin_name $iterm] is loaded: net [display [$net getName]] goes to [join $loads {, }]"
    }
    return ""
}

# Failures of a used spare's output against its list entry: the listed net,
# no other driver, and a load (exactly the second cell, inside a pair)
proc misdriven {iterm expected} {
    set net [$iterm getNet]
    set pin [pin_name $iterm]
    set where "patch list line [dict get $expected line]"
    if {$net ne [dict get $expected output_net]} {
        return [list "output $pin is on [net_label $net], $where puts it on net [dict get $expected output]"]
    }
    set drivers {}
    set loads {}
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        if {[$other getIoType] eq "INPUT"} {
            lappend loads [pin_name $other]
        } else {
            lappend drivers [pin_name $other]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads "port [display [$bterm getName]]"
        } else {
            lappend drivers "port [display [$bterm getName]]"
        }
    }
    set result {}
    if {[llength $drivers]} {
        lappend result "net [display [$net getName]] of output $pin is driven by [join $drivers {, }] too"
    }
    set only [dict get $expected only]
    set reach [expr {[llength $loads] ? [join $loads {, }] : "nothing"}]
    if {$only ne "" && $loads ne [list $only]} {
        lappend result "net [display [$net getName]] inside a pair goes to $reach, where $where has $only alone"
    } elseif {![llength $loads]} {
        lappend result "output $pin drives net [display [$net getName]], which goes to nothing"
    }
    return $result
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
        set state tie
    } else {
        dict lappend kind_points $kind $x $y
        set state [expr {[dict exists $listed $name] ? [dict get $listed $name use] : "free"}]
    }
    set usage [expr {$state in {buffer pair load logic} ? "used" : $state}]
    tally state_cells $kind $usage 1
    tally state_area $kind $usage $area
    tally region_state_cells $region $usage 1
    tally region_state_area $region $usage $area
    tally kind_use_cells $kind $state 1
    tally use_cells $state 1
    tally use_area $state $area
    tally group_kinds $kind $group 1
    if {$state eq "free"} {
        tally group_free $kind $group 1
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

    # Connections: a spare of the patch list as it says, any other one free
    if {$state eq "tie"} {
        continue
    }
    set expected [expr {[dict exists $listed $name] ? [dict get $listed $name] : ""}]
    if {$expected ne "" && ![dict get $expected judged]} {
        continue
    }
    set listed_pin [expr {$expected eq "" ? "" : [dict get $expected pin]}]
    set listed_seen 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        switch [$iterm getIoType] {
            INPUT {
                set pin_name [[$iterm getMTerm] getName]
                if {$expected ne "" && [dict exists $expected pin_nets $pin_name]} {
                    set wanted [dict get $expected pin_nets $pin_name]
                    dict unset expected pins $pin_name
                    if {$net ne $wanted} {
                        lappend failures "input [pin_name $iterm] is on [net_label $net], patch list line\
                            [dict get $expected line] puts it on net [display [$wanted getName]]"
                    }
                } elseif {[[$iterm getMTerm] getName] eq $listed_pin} {
                    set listed_seen 1
                    if {$net ne [dict get $expected input_net]} {
                        lappend failures "input [pin_name $iterm] is on [net_label $net], patch list line\
                            [dict get $expected line] puts it on net [dict get $expected input]"
                    }
                } elseif {[set failure [untied $iterm]] ne ""} {
                    lappend failures $failure
                }
            }
            OUTPUT {
                if {$expected ne "" && [dict get $expected output] ne ""} {
                    lappend failures {*}[misdriven $iterm $expected]
                } elseif {[set failure [loaded $iterm]] ne ""} {
                    lappend failures $failure
                }
            }
            default {
                lappend failures "pin [pin_name $iterm] is [$iterm getIoType], neither input nor output"
            }
        }
    }
    if {$expected ne "" && [dict exists $expected pins] && [dict size [dict get $expected pins]]} {
        lappend failures "patch list line [dict get $expected line] names input\
            [join [dict keys [dict get $expected pins]] {, }] of [display $name], which it lacks"
    } elseif {$expected ne "" && ![dict exists $expected pins] && !$listed_seen} {
        lappend failures "patch list line [dict get $expected line] names input $listed_pin of\
            [display $name], which it lacks"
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
set used_count [expr {[value_of use_cells buffer] + [value_of use_cells pair] + [value_of use_cells load] +
    [value_of use_cells logic]}]
set used_area [expr {[value_of use_area buffer] + [value_of use_area pair] + [value_of use_area load] +
    [value_of use_area logic]}]
set free_count [value_of use_cells free]
set free_area [value_of use_area free]
set row_count [expr {[dict get $use_rows buffer] + [dict get $use_rows pair] + [dict get $use_rows load] +
    [dict get $use_rows logic]}]
set lines {}
set title "Spare cells of [$block getName]"
lappend lines $title [string repeat = [string length $title]] ""
lappend lines [format "The final layout (%s) holds %d spare cells in %d logic and %d timing groups, %d of them\
    tie cells. They are compared with the placed database (%s)." $final_odb $spare_count \
    [dict get $group_counts logic] [dict get $group_counts timing] $tie_count $placed_odb]
if {$patch_file eq ""} {
    lappend lines "No patch list is given, so every spare must be free." ""
} else {
    lappend lines [format "The patch list (%s) uses %d of them in %d rows: %d buffers, %d pairs, %d loads and\
        %d logic cells." $patch_file $used_count $row_count [dict get $use_rows buffer] [dict get $use_rows pair] \
        [dict get $use_rows load] [dict get $use_rows logic]] ""
}

lappend lines "Inventory" "---------" ""
lappend lines "A spare that the patch list names is used, and any other spare but the tie cells is free." ""
lappend lines ".. list-table:: Spare cells by kind" "   :header-rows: 1" "" \
    "   * - Kind" "     - Cells" "     - Area (um2)" "     - Used" "     - Free" "     - Free area (um2)" \
    "     - Masters"
foreach kind [lsort [dict keys $kind_cells]] {
    lappend lines "   * - $kind" "     - [dict get $kind_cells $kind]" \
        [format "     - %.3f" [expr {[dict get $kind_area $kind] / $um2}]] \
        "     - [value_of state_cells $kind used]" "     - [value_of state_cells $kind free]" \
        [format "     - %.3f" [expr {[value_of state_area $kind free] / $um2}]] \
        "     - [join [lsort [dict get $kind_masters $kind]] {, }]"
}
lappend lines ""
lappend lines ".. list-table:: Spare cells by region of the core, in thirds" "   :header-rows: 1" "" \
    "   * - Region" "     - Cells" "     - Area (um2)" "     - Used" "     - Free" "     - Free area (um2)" \
    "     - Logic groups" "     - Timing groups"
foreach region $region_names {
    lappend lines "   * - $region" "     - [dict get $region_cells $region]" \
        [format "     - %.3f" [expr {[dict get $region_area $region] / $um2}]] \
        "     - [value_of region_state_cells $region used]" "     - [value_of region_state_cells $region free]" \
        [format "     - %.3f" [expr {[value_of region_state_area $region free] / $um2}]] \
        "     - [dict get $region_groups $region logic]" "     - [dict get $region_groups $region timing]"
}
lappend lines ""
if {$used_count} {
    lappend lines ".. list-table:: Spares used by the patch, by kind" "   :header-rows: 1" "" \
        "   * - Kind" "     - Buffers" "     - In pairs" "     - Loads" "     - Logic" "     - Cells" \
        "     - Area (um2)"
    foreach kind [lsort [dict keys $kind_use_cells]] {
        if {[value_of state_cells $kind used]} {
            lappend lines "   * - $kind" "     - [value_of kind_use_cells $kind buffer]" \
                "     - [value_of kind_use_cells $kind pair]" "     - [value_of kind_use_cells $kind load]" \
                "     - [value_of kind_use_cells $kind logic]" "     - [value_of state_cells $kind used]" \
                [format "     - %.3f" [expr {[value_of state_area $kind used] / $um2}]]
        }
    }
    lappend lines "   * - all" "     - [value_of use_cells buffer]" "     - [value_of use_cells pair]" \
        "     - [value_of use_cells load]" "     - [value_of use_cells logic]" "     - $used_count" \
        [format "     - %.3f" [expr {$used_area / $um2}]] ""
    lappend lines ".. list-table:: Spares used by the patch, by use" "   :header-rows: 1" "" \
        "   * - Use" "     - Rows" "     - Cells" "     - Area (um2)"
    foreach use {buffer pair load logic} {
        lappend lines "   * - $use" "     - [dict get $use_rows $use]" "     - [value_of use_cells $use]" \
            [format "     - %.3f" [expr {[value_of use_area $use] / $um2}]]
    }
    lappend lines ""
}
lappend lines ".. list-table:: Totals" "   :header-rows: 1" "" "   * - Quantity" "     - Value" \
    "   * - logic groups" "     - [dict get $group_counts logic]" \
    "   * - timing groups" "     - [dict get $group_counts timing]" \
    "   * - spare area" [format "     - %.3f um2" [expr {$spare_area / $um2}]] \
    "   * - spares used by the patch" [format "     - %d cells, %.3f um2" $used_count [expr {$used_area / $um2}]] \
    "   * - free spares" [format "     - %d cells, %.3f um2" $free_count [expr {$free_area / $um2}]] \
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
set free_groups {}
foreach kind [lsort [dict keys $kind_points]] {
    set holding [expr {[dict exists $group_free $kind] ? [dict size [dict get $group_free $kind]] : 0}]
    lappend free_groups "$kind $holding of [dict size [dict get $group_kinds $kind]]"
}
lappend lines "A kind's column counts its used spares too. Groups that still hold a free spare of each kind,\
    of those that hold the kind: [join $free_groups {, }]." ""

lappend lines "Checks" "------" ""
set failed [llength $failures]
set checks [expr {$failed == 1 ? "check" : "checks"}]
if {$failed} {
    lappend lines "$failed $checks failed:" ""
    foreach failure $failures {
        lappend lines "- $failure"
    }
} elseif {$used_count} {
    lappend lines "The $used_count spares that the patch list uses are wired as it says: the listed input on\
        the listed net, the output on the listed net with no other driver (open for a load), and every\
        other input tied. Every input of the other spares is tied and every output open. Every spare is\
        FIXED where placement put it, with the same cell and orientation, outside the keep-outs."
} else {
    lappend lines "No spare is used. Every spare input is tied, every spare output is open, and every spare\
        is FIXED where placement put it, with the same cell and orientation, outside the keep-outs."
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
puts [format "spare_report: %d spares used by the patch (%d as buffers, %d in pairs, %d as loads, %d as logic,\
    %.3f um2), %d free (%.3f um2)" $used_count [value_of use_cells buffer] [value_of use_cells pair] \
    [value_of use_cells load] [value_of use_cells logic] [expr {$used_area / $um2}] $free_count [expr {$free_area / $um2}]]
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
if {$used_count} {
    puts "spare_report: every check passed, $used_count spares used by the patch and wired as its list says,\
        report in $report_file"
} else {
    puts "spare_report: every check passed, no spare used, report in $report_file"
}
