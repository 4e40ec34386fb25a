# Floorplan targets, checked on a placed DEF

# The die is sized before placement from an estimated growth, and buffering
# and repair move the placed area by about 2 points of utilization from one
# netlist to the next. A larger miss means the growth allowance is wrong.
set utilization_tolerance 0.02
set aspect_tolerance 0.005

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {passed name text} {
    upvar failures failures
    puts [format "%-4s %-16s %s" [expr {$passed ? "ok" : "FAIL"}] $name $text]
    if {!$passed} {
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area_um2 {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
set target_aspect $::env(FLOORPLAN_ASPECT)
result [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] aspect \
    [format "die %.3f x %.3f um, height / width %.4f (target %.2f)" \
        $die_width $die_height $aspect $target_aspect]

# Utilization
# Cells, taps and macros over the core, with each plain flop counted at the
# size of its scan twin until the chains are stitched. Spare flops stay out
# of the chains.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
set scan_growth 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set placed_area [expr {$placed_area + [area_um2 $master]}]
    if {![string match spare_* [$inst getName]] &&
        [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + [area_um2 $scan_master] - [area_um2 $master]}]
    }
}
set target $::env(FLOORPLAN_UTILIZATION)
set utilization [expr {$placed_area / $core_area}]
set with_scan [expr {($placed_area + $scan_growth) / $core_area}]
result [expr {$unplaced == 0}] placement "$unplaced instances unplaced"
result [expr {abs($with_scan - $target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% with scan flops (%.1f%% as placed), target %.0f%% +- %.0f points" \
        [expr {100 * $with_scan}] [expr {100 * $utilization}] [expr {100 * $target}] \
        [expr {100 * $utilization_tolerance}]]

# Macros: inside the core, R0 or MY, halos clear of cells
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set macros {}
set outside {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [string map {\\ {}} [$inst getName]]
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend turned "[string map {\\ {}} [$inst getName]] [$inst getOrient]"
    }
}
result [expr {[llength $macros] > 0 && [llength $outside] == 0}] macros-in-core \
    "[llength $macros] macros, [llength $outside] outside the core [lrange $outside 0 3]"
result [expr {[llength $turned] == 0}] orientation \
    "[llength $turned] macros not R0 or MY [lrange $turned 0 3]"

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMin] < [$keep_out xMax] + $halo_x && [$keep_out xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep_out yMax] + $halo_y && [$keep_out yMin] - $halo_y < [$box yMax]} {
            lappend intruders "[$inst getName] near [$macro getName]"
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] keep-outs \
    [format "%d cells inside the %.2f x %.2f um macro halos %s" [llength $intruders] \
        $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) [lrange $intruders 0 1]]

# Pin sides
set sides {
    west  {ig_data* ig_start* ig_valid* div_sync}
    east  {eg_data* eg_start* eg_valid*}
    north {tp_data* tp_start* tp_valid*}
    south {cfg_* clk_fast scan_clk rst_* test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set found ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                set found west
            } elseif {[$box xMax] >= [$die xMax]} {
                set found east
            } elseif {[$box yMin] <= [$die yMin]} {
                set found south
            } elseif {[$box yMax] >= [$die yMax]} {
                set found north
            }
        }
    }
    if {$wanted eq "" || $found ne $wanted} {
        lappend misplaced "$name on '$found', wanted '$wanted'"
    }
}
result [expr {[llength $misplaced] == 0}] pin-sides \
    "$ports ports, [llength $misplaced] on the wrong side [lrange $misplaced 0 2]"

# Routing layers
proc level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    $layer getRoutingLevel
}
set lowest [level $::env(MIN_ROUTING_LAYER)]
set highest [level $::env(MAX_ROUTING_LAYER)]
result [expr {$lowest >= [level M1] && $highest == [level M7]}] signal-layers \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), allowed M1 to M7"

set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[level $layer] > $highest && $layer ni $pin_layers} {
                lappend pin_layers $layer
            }
        }
    }
}
result [expr {[llength $pin_layers] == 0}] pin-layers "signal pins above $::env(MAX_ROUTING_LAYER): [join $pin_layers]"

set supply_top 0
set supply_top_name none
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $supply_top} {
                set supply_top [$layer getRoutingLevel]
                set supply_top_name [$layer getName]
            }
        }
    }
}
result [expr {$supply_top == [level $::env(MAX_SUPPLY_LAYER)] && $supply_top == [level M9]}] \
    supply-layers "supply grid up to $supply_top_name, wanted M9"

puts ""
if {$failures > 0} {
    puts "Floorplan check: $failures targets missed in $::env(CHECK_DEF)"
    exit 1
}
puts "Floorplan check: all targets held in $::env(CHECK_DEF)"
exit 0
