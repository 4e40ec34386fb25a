# Constraints without the port drivers: a copy of an SDC file with every
# set_driving_cell command left out, continued lines included, and its hold
# uncertainties lowered by hold_credit (ps)
proc write_undriven_sdc {from to {hold_credit 0}} {
    set source [open $from]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set skipping 0
    set dropped 0
    foreach line $lines {
        if {$skipping || [regexp {^\s*set_driving_cell\M} $line]} {
            if {!$skipping} {
                incr dropped
            }
            set skipping [string match {*\\} $line]
            continue
        }
        if {$hold_credit != 0 && [regexp {^(\s*set_clock_uncertainty\s+-hold\s+)([0-9.]+)(\s.*)$} $line -> head value tail]} {
            set line "$head[expr {$value - $hold_credit}]$tail"
        }
        lappend kept $line
    }
    set undriven [open $to w]
    puts -nonewline $undriven [join $kept "\n"]
    close $undriven
    return $dropped
}
