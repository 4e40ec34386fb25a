# Timing model of the routed block, one mode at one corner

source [file dirname [info script]]/handoff_load.tcl

# Constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top would then count its own driver a second time.
source [file dirname [info script]]/undriven_sdc.tcl
write_undriven_sdc $::env(HANDOFF_SDC) $::env(HANDOFF_MODEL_SDC)

read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
