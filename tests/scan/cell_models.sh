#!/usr/bin/env bash
# Cell models of a routed netlist for the simulator: cell_models.sh FOLDER
set -euo pipefail

# The cell-model writer comes from the tool settings
: "${CELL_MODELS:?set by the tool settings}"

if [[ $# -ne 1 ]]; then
    echo "usage: $0 FOLDER" >&2
    exit 2
fi
work=$1
liberty=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/lib/NLDM

# Cell models of every threshold flavour, made from the typical Liberty
libraries=()
for flavour in RVT LVT SLVT; do
    for library in "$liberty"/asap7sc7p5t_{SEQ,SIMPLE,INVBUF,AO,OA}_${flavour}_TT_nldm_*.lib*; do
        libraries+=(--lib "$library")
    done
done
$CELL_MODELS "${libraries[@]}" -o "$work/cells.v" > "$work/models.log" 2>&1 || {
    cat "$work/models.log" >&2
    exit 1
}

# Empty models of the cells without signals, for netlists that keep them
for flavour in R L SL; do
    for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
        echo "module ${cell}_ASAP7_75t_${flavour}; endmodule"
    done
done > "$work/physical.v"
