# Routed block at one corner, with the hand-off parasitics

source [file dirname [info script]]/corner_session.tcl
load_corner $::env(HANDOFF_CORNER) $::env(HANDOFF_ODB)
if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    read_spef $::env(HANDOFF_DIR)/sarawak_tam.spef
}
set ::clock_tree_built 1
