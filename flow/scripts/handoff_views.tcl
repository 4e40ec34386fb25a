# Hand-off views of the routed block that need no timing corner

set out $::env(HANDOFF_DIR)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top
# reaches the block only at its pins, and the supply only on the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Netlists
# The physical netlist keeps every cell and the supply connections. The
# simulation netlist leaves out fillers, decaps and taps, which have no
# logic and no model.
write_verilog -include_pwr_gnd $out/sarawak_tam.v
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/sarawak_tam_sim.v

# Parasitics
# The kit's rules hold one extraction model, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/sarawak_tam.spef
