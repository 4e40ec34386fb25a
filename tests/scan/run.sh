#!/usr/bin/env bash
# Scan shift test of a stitched netlist: run.sh NETLIST [CHAIN_LIST]
set -euo pipefail

# The simulator and the cell-model writer come from the tool settings (make scan-sim)
: "${SIMULATOR:?set by the tool settings}"
: "${CELL_MODELS:?set by the tool settings}"

if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: $0 NETLIST [CHAIN_LIST]" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "${2:-$(dirname "$netlist")/scan_chains.tsv}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

work=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Cell models from Liberty
bash "$here/cell_models.sh" "$work"

cd "$work"
$SIMULATOR --top tb_scan_shift "$here/tb_scan_shift.sv" "$here/asap7_icg.v" "$work/cells.v" "$work/physical.v" \
    "$root"/macros/*.sv "$netlist" +chains="$chains"
