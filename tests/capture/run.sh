#!/usr/bin/env bash
# Four-state scan capture of the status word: run.sh NETLIST [CHAIN_LIST] [+take_flags]
set -euo pipefail

# The simulator and the cell-model writer come from the tool settings (make capture-sim)
: "${SIMULATOR:?set by the tool settings}"
: "${CELL_MODELS:?set by the tool settings}"

# Plusargs go to the testbench. +take_flags forces the ECO's lane_flags_take
# net high for the capture, so the unknown flags reach the result register and
# the run must fail.
files=()
plusargs=()
for argument in "$@"; do
    if [[ $argument == +* ]]; then
        plusargs+=("$argument")
    else
        files+=("$argument")
    fi
done
if [[ ${#files[@]} -lt 1 || ${#files[@]} -gt 2 ]]; then
    echo "usage: $0 NETLIST [CHAIN_LIST] [+take_flags]" >&2
    exit 2
fi
netlist=$(realpath "${files[0]}")
chains=$(realpath "${files[1]:-$(dirname "$netlist")/scan_chains.tsv}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

work=$(mktemp -d "${TMPDIR:-/tmp}/scan_capture.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Cell models from Liberty
bash "$here/../scan/cell_models.sh" "$work"

# Lane-flag flops, found by the flag net on their QN pin
awk -v netlist="$netlist" -f "$here/flag_flops.awk" "$netlist" > "$work/flag_flops.svh"

# Every chain is filled once its longest is
shifts=$(awk 'NR > 1 && $2 > longest { longest = $2 } END { print longest + 0 }' "$chains")

cd "$work"
$SIMULATOR --top tb_scan_capture "$here/tb_scan_capture.sv" "$root/tests/scan/asap7_icg.v" \
    "$work/cells.v" "$work/physical.v" "$root"/macros/*.sv "$netlist" +shifts="$shifts" "${plusargs[@]}"
