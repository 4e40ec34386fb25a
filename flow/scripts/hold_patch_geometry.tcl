# Geometry for the hold patch's plan: for each input that it names, the nets
# from the port along its chain of buffers up to the first gate, register or
# fan-out, with each net's driver and loads; and every spare cell that is
# still free (inputs tied, output open), with its place.
# A spare can go into any net of the chain, since every path from the input
# runs through each of them.

if {[info exists ::env(PATCH_ODB)]} {
    read_db $::env(PATCH_ODB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
    return [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set chains [open $::env(PATCH_CHAINS) w]
puts $chains "input\tdepth\tnet\tdriver\tdriver_cell\tdriver_at\tloads"
foreach name [split $::env(PATCH_INPUTS) ","] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "hold_patch_geometry: no port $name"
    }
    set net [$bterm getNet]
    set driver $name
    set driver_cell port
    set driver_at [centre [$bterm getBBox]]
    for {set depth 0} {$net ne "NULL"} {incr depth} {
        set loads {}
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[centre [$iterm getBBox]]"
            set load $iterm
        }
        if {[llength [$net getBTerms]] > 1 || [llength $loads] == 0} {
            error "hold_patch_geometry: net [$net getName] of $name drives a port or nothing"
        }
        puts $chains [join [list $name $depth [$net getName] $driver $driver_cell $driver_at [join $loads " "]] "\t"]
        if {[llength $loads] != 1 || ![is_buffer [$load getInst]]} {
            break
        }
        set inst [$load getInst]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                set driver "[$inst getName]/[[$iterm getMTerm] getName]"
                set driver_cell [[$inst getMaster] getName]
                set driver_at [centre [$iterm getBBox]]
            }
        }
    }
}
close $chains

# Free spares: every input on a tie net, no load on the output, with the
# first input that is not a clock, which can serve as a load
set spares [open $::env(PATCH_SPARES) w]
puts $spares "spare\tcell\tat\tpin"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie [$inst getName]]} {
        continue
    }
    set free 1
    set pin ""
    foreach iterm [$inst getITerms] {
        if {$pin eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set pin [[$iterm getMTerm] getName]
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set free 0
            }
        } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} {
            set free 0
        }
    }
    if {$free} {
        puts $spares "[$inst getName]\t[[$inst getMaster] getName]\t[centre [$inst getBBox]]\t$pin"
    }
}
close $spares
puts "hold_patch_geometry: wrote $::env(PATCH_CHAINS) and $::env(PATCH_SPARES)"
