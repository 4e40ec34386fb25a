# Constraints without the port drivers: a copy of an SDC file with every
# set_driving_cell command left out, continued lines included
proc write_undriven_sdc {from to} {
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
        lappend kept $line
    }
    set undriven [open $to w]
    puts -nonewline $undriven [join $kept "\n"]
    close $undriven
    return $dropped
}
