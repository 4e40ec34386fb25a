# Timing repair on the routed design, from extracted wires, then the router's
# last markers
# The result goes to a flow variant of its own as 6_1_fill.odb, from which
# the flow's final report and GDS steps make its 6_final files.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Both modes
source [file dirname [info script]]/modes.tcl
define_modes

# Egress budget at the top
# Sign-off credits an egress path with the clock buffers that its register
# shares with the reference register of the budget. At the top the capturing
# register is the neighbour's and shares none of them, which costs about
# 30 ps at SS. The repair here therefore works to a budget 30 ps tighter than
# the specification's, so that the hand-off constraints are met too. The
# final report and sign-off read the specification's budget again.
proc tighten_egress {} {
    set egress_ports [get_ports {eg_data[*] eg_start[*] eg_valid[*]}]
    set_output_delay {*}[at_mean_arrival clk_fast] -max [expr {260 + $::env(ECO_EGRESS_MARGIN)}] $egress_ports
}
tighten_egress

proc worst_slack {kind} {
    with_output_to_variable text [list report_worst_slack -$kind -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
        error "eco: no worst $kind slack in '$text'"
    }
    return $slack
}

# Timing sees the extracted wires once they are read back, at every scene.
# The constraints follow them: read before the wires, scan_in[4]'s hold read
# 6.5 ps high.
proc report_slack {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(ECO_RESULTS_DIR)/7_eco.spef
    write_spef $spef
    read_spef $spef
    read_modes
    tighten_egress
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts [format "eco: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $setup $hold]
    return [list $setup $hold]
}

# Master and place of every cell
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Nets of new, resized and moved cells
proc changed_nets {block before} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_again {nets} {
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $nets] nets to route again"
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
}

# Nets that the router's checker marks
proc marked_nets {block} {
    drt::check_drc -output_file $::env(REPORTS_DIR)/7_eco_check.rpt
    set nets [dict create]
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return $nets
    }
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            foreach source [$marker getSources] {
                if {[$source getTypeName] eq "dbNet" && [$source getSigType] in {SIGNAL CLOCK}} {
                    dict set nets [$source getName] $source
                }
            }
        }
    }
    return $nets
}

# Just outside the macro's pin edge and level with the pin, past the halo, or
# NULL where the driver already stands on that side
proc pin_side_place {driver pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set cell [[$driver getInst] getBBox]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set width [$cell getDX]
    set height [$cell getDY]

    set edges [list \
        west [expr {$pin_x - [$macro xMin]}] east [expr {[$macro xMax] - $pin_x}] \
        south [expr {$pin_y - [$macro yMin]}] north [expr {[$macro yMax] - $pin_y}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
        west {
            if {$cell_x < [$macro xMin]} { return NULL }
            return [list [expr {[$macro xMin] - $halo_x - $width}] [expr {$pin_y - $height / 2}]]
        }
        east {
            if {$cell_x > [$macro xMax]} { return NULL }
            return [list [expr {[$macro xMax] + $halo_x}] [expr {$pin_y - $height / 2}]]
        }
        south {
            if {$cell_y < [$macro yMin]} { return NULL }
            return [list [expr {$pin_x - $width / 2}] [expr {[$macro yMin] - $halo_y - $height}]]
        }
        north {
            if {$cell_y > [$macro yMax]} { return NULL }
            return [list [expr {$pin_x - $width / 2}] [expr {[$macro yMax] + $halo_y}]]
        }
    }
}

lassign [report_slack "routed design"] setup hold
remove_fillers

# Hold under the margin is repaired too, because sign-off reads hold a few ps
# below what this extraction gives.
if {$setup >= 0 && $hold >= $::env(HOLD_SLACK_MARGIN)} {
    puts "eco: nothing to repair"
} else {
    set before [cell_places $block]

    # Repair
    # Only new and resized cells may change the netlist, so that their nets
    # are all that must be routed again. Pin swaps, clones, rebuilt logic and
    # removed buffers would change nets that this round cannot find. Hold may
    # use the kit's delay cells, as after the tree and the global route, and
    # setup is repaired first without them.
    global_route -start_incremental
    repair_design
    set only_new {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -verbose}
    repair_timing -setup -setup_margin 0 {*}$only_new
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS) {*}$only_new
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement
    global_route -end_incremental

    route_again [changed_nets $block $before]
}

# Router markers
# A marker that the router leaves at a macro pin can come from a driver on
# the macro's far side, whose wire drops to the pin over the macro beside
# a neighbour's. Such drivers are moved to the pin side, and the marked nets
# and those of every moved cell are routed again.
set round 0
set marked [marked_nets $block]
while {[dict size $marked] > 0 && $round < 3} {
    incr round
    puts "eco: round $round, router markers on [join [dict keys $marked] {, }]"
    set before [cell_places $block]
    global_route -start_incremental
    foreach net [dict values $marked] {
        set driver NULL
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
        if {$driver eq "NULL" || [[$driver getInst] isFixed] || [llength $pins] != 1} {
            continue
        }
        set pin [lindex $pins 0]
        set place [pin_side_place $driver $pin]
        if {$place ne "NULL"} {
            [$driver getInst] setLocation {*}$place
            puts "eco: [[$driver getInst] getName] moved to the pin side of [[$pin getInst] getName]"
        }
    }
    detailed_placement
    global_route -end_incremental

    route_again [dict merge $marked [changed_nets $block $before]]
    set marked [marked_nets $block]
}
puts "eco: [dict size $marked] nets with router markers left"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database ahead of the extraction, which drops the router's
# patches.
orfs_write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/5_route.sdc
report_slack "after the ECO"
