# Keep-outs of the spare cells
# Every macro's halo, and in front of each slot memory's pin edge a strip of
# the slot channel, where its pin wires and its inputs' hold cells go. Each
# box is a macro's name and its corners in database units.
proc spare_keep_outs {block} {
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $halo_x}]
        set x_high [expr {[$box xMax] + $halo_x}]
        if {[[$inst getMaster] getName] eq $::env(SPARE_PIN_CHANNEL_MACRO)} {
            if {[$inst getOrient] eq "R0"} {
                set x_low [expr {$x_low - $pin_clearance}]
            } else {
                set x_high [expr {$x_high + $pin_clearance}]
            }
        }
        lappend keep_outs [list [$inst getName] $x_low [expr {[$box yMin] - $halo_y}] $x_high \
            [expr {[$box yMax] + $halo_y}]]
    }
    return $keep_outs
}
