# Die size from the synthesized netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set growth $::env(FLOORPLAN_GROWTH)

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Plain flops become scan flops of the same edge and drive; the reset
    # synchronizers (DFFASRHQN) stay as they are.
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        set scan_name SDF${edge}x${drive}_ASAP7_75t_$flavour
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            utl::error FLW 901 "No scan twin $scan_name for [$inst getName]."
        }
        incr flop_count
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
    }
}

set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr port_count
    }
}
set port_buffer [$db findMaster $::env(FLOORPLAN_PORT_BUFFER)]
set port_buffer_area [expr {$port_count * [master_area $port_buffer]}]
set repair_area [expr {$growth * $cell_area}]

# Taps
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc core_width {core_area aspect margin} {
    # Solve (W - 2m) (aspect W - 2m) = core_area for the die width W.
    set a $aspect
    set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    expr {$die_width - 2.0 * $margin}
}

# Core at the target utilization
# The taps depend on the core's size, which a few passes settle. Each row
# gets a tap every 2 TAP_DISTANCE (taps alternate between rows) and two
# endcaps.
set fixed_area [expr {$cell_area + $repair_area + $port_buffer_area + $scan_growth + $macro_area}]
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($fixed_area + $taps_area) / $utilization}]
    set width [core_width $core_area $aspect $margin]
    set height [expr {$core_area / $width}]
    set rows [expr {$height / $row_height}]
    set taps_per_row [expr {$width / (2.0 * $::env(TAP_DISTANCE)) + 2.0}]
    set taps_area [expr {$rows * $taps_per_row * $tap_area}]
}

# Whole sites and rows
# The margin of 2.16 um puts the core's corner where the 0.27 um rows meet
# the 0.048 um M4 tracks, which the macro placement relies on.
set core_sites [expr {int(ceil($width / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_rows [expr {int(round(($aspect * $die_width - 2.0 * $margin) / $row_height))}]

# Frozen outline
# The outline was frozen with the RTL, and the top's floorplan holds it, so a
# later netlist keeps it. The derivation still prints what its own area
# would give.
set derived_sites $core_sites
set derived_rows $core_rows
if {[info exists ::env(FLOORPLAN_CORE_SITES)]} {
    set core_sites $::env(FLOORPLAN_CORE_SITES)
    set core_rows $::env(FLOORPLAN_CORE_ROWS)
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Derivation
puts ""
puts "Floorplan derivation"
puts [format "  standard cells           %9.1f um2  (%d instances)" $cell_area \
    [expr {[llength [$block getInsts]] - $macro_count}]]
puts [format "  repair growth %4.1f%%      %9.1f um2" [expr {100 * $growth}] $repair_area]
puts [format "  port buffers             %9.1f um2  (%d ports)" $port_buffer_area $port_count]
puts [format "  scan flops               %9.1f um2  (%d flops)" $scan_growth $flop_count]
puts [format "  taps and endcaps         %9.1f um2" $taps_area]
puts [format "  macros                   %9.1f um2  (%d)" $macro_area $macro_count]
puts [format "  placed total             %9.1f um2" [expr {$fixed_area + $taps_area}]]
puts [format "  core at %4.1f%%            %9.1f um2" [expr {100 * $utilization}] \
    [expr {($fixed_area + $taps_area) / $utilization}]]
puts [format "  core from the netlist    %9.3f x %.3f um  (%d sites x %d rows)" \
    [expr {$derived_sites * $site_width}] [expr {$derived_rows * $row_height}] $derived_sites $derived_rows]
puts [format "  core snapped             %9.3f x %.3f um  (%d sites x %d rows)" \
    $core_width $core_height $core_sites $core_rows]
puts [format "  die                      %9.3f x %.3f um  (height / width %.4f)" \
    $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "  utilization after snap   %9.2f%%" \
    [expr {100 * ($fixed_area + $taps_area) / $core_area}]]
puts ""
