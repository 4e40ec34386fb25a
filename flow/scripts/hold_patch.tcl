# Hold patch: a metal-only change of the routed design, which connects free
# spare cells into the chains of the inputs that the patch list names. No cell
# is added, removed, moved or resized: each spare leaves its tie net and
# takes the loads of its net, and only the nets whose pins changed are
# routed again.
# The result goes to a flow variant of its own as 6_1_fill.odb, from which
# the flow's final report and GDS steps make its 6_final files.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set patch_dir $::env(PATCH_RESULTS_DIR)
file mkdir $patch_dir
set block [ord::get_db_block]

# The patch list: tab-separated, with a header line, after its comments
proc read_patch {path} {
    set source [open $path]
    set rows {}
    set header {}
    while {[gets $source line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {$header eq ""} {
            set header $fields
            foreach key {input use net spare cell pin spare2 cell2 new_net} {
                if {$key ni $header} {
                    error "hold_patch: $path has no column $key"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "hold_patch: $path: unreadable row '$line'"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $source
    if {[llength $rows] == 0} {
        error "hold_patch: $path lists no change"
    }
    return $rows
}

# A spare of the list, checked for its cell
proc find_spare {name cell} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "hold_patch: no spare $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "hold_patch: $name is a [[$inst getMaster] getName], not a $cell"
    }
    return $inst
}

# The spare's signal input, which must be on a spare tie net, and its
# output, which must be open. Its other inputs stay on the tie net: an XOR2
# then passes A, and a NOR2 inverts it.
proc spare_pins {inst {pin A}} {
    set input [$inst findITerm $pin]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        error "hold_patch: [$inst getName] has no input $pin or no output"
    }
    set net [$input getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
        error "hold_patch: [$inst getName] input $pin is not on a spare tie net"
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        error "hold_patch: [$inst getName] drives [$net getName] already"
    }
    return [list $input $output]
}

# Takes a spare's input off its tie net and returns the tie net, which stays
# dont_touch for the spares that remain on it
proc untie {spare input} {
    set tie [$input getNet]
    $tie setDoNotTouch 0
    $spare setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    return $tie
}

# Connects a spare's input A to net and its output to a new net, and returns
# the new net and the tie net that A left
proc insert_spare {spare net new_name} {
    lassign [spare_pins $spare A] spare_in spare_out
    if {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
        error "hold_patch: net $new_name exists already"
    }
    set tie [untie $spare $spare_in]
    set old_out [$spare_out getNet]
    if {$old_out ne "NULL"} {
        $spare_out disconnect
        odb::dbNet_destroy $old_out
    }
    set new_net [odb::dbNet_create [ord::get_db_block] $new_name]
    $spare_in connect $net
    $spare_out connect $new_net
    return [list $new_net $tie]
}

set rows [read_patch $::env(HOLD_PATCH)]
set touched [dict create]
global_route -start_incremental
foreach row $rows {
    set input [dict get $row input]
    set net [$block findNet [dict get $row net]]
    if {$net eq "NULL"} {
        error "hold_patch: $input: no net [dict get $row net]"
    }
    set spare [find_spare [dict get $row spare] [dict get $row cell]]

    # A load: the spare's input joins the net, its output stays open.
    if {[dict get $row use] eq "load"} {
        lassign [spare_pins $spare [dict get $row pin]] spare_in spare_out
        set tie [untie $spare $spare_in]
        $spare_in connect $net
        dict set touched [$net getName] $net
        dict set touched [$tie getName] $tie
        puts "hold_patch: $input: [dict get $row spare] [dict get $row pin] loads [$net getName]"
        continue
    }
    if {[dict get $row use] ni {buffer pair} || [dict get $row pin] ne "A"} {
        error "hold_patch: $input: use is buffer, pair or load, and a buffer's pin is A"
    }

    # The net's loads move behind the spare, or behind a pair of inverting
    # spares.
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "hold_patch: $input: net [$net getName] has no load"
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set changed [list $net]
    if {[dict get $row use] eq "buffer"} {
        lassign [insert_spare $spare $net [dict get $row new_net]] new_net tie
        lappend changed $new_net $tie
    } else {
        set second [find_spare [dict get $row spare2] [dict get $row cell2]]
        lassign [insert_spare $spare $net "[dict get $row new_net]_inv"] inverted tie
        lassign [insert_spare $second $inverted [dict get $row new_net]] new_net second_tie
        lappend changed $inverted $new_net $tie $second_tie
    }
    foreach iterm $loads {
        $iterm connect $new_net
    }
    foreach item $changed {
        dict set touched [$item getName] $item
    }
    puts "hold_patch: $input: [dict get $row spare] [dict get $row spare2] between [$net getName] and\
        [llength $loads] loads on [$new_net getName]"
}
global_route -end_incremental

# Only the nets whose pins changed are routed again.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold_patch: [llength $rows] changes, [dict size $touched] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/8_hold_patch_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

drt::check_drc -output_file $::env(REPORTS_DIR)/8_hold_patch_check.rpt

orfs_write_db $patch_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $patch_dir/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $patch_dir/5_route.sdc
