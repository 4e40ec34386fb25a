#!/usr/bin/env bash
# Both workload runs with the counting probe bound into the bench: run.sh OUT
set -euo pipefail

# The simulator and its options come from the tool settings (make gating-analysis)
: "${SIMULATOR:?set by the tool settings}"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
mkdir -p "$out"

# Design, bench and macro models from design.json
python3 "$root/tests/bench_files.py" "$root" > "$out/files.f"

python3 "$here/probe.py" "$out/gating_probe.sv"

# The workload runs as design.json lists them: seed 1, then seed 2
cd "$out"
for seed in 1 2; do
    log="$out/workload_seed$seed.log"
    rm -f "$out/counts_seed$seed.tsv"
    status=0
    $SIMULATOR --timescale 1ns/1ps --top tb_sarawak_tam -f "$out/files.f" "$root/tests/scan/asap7_icg.v" \
        "$out/gating_probe.sv" +test=workload +seed=$seed +gating_counts="$out/counts_seed$seed.tsv" \
        >"$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
        tail -20 "$log"
        echo "workload seed $seed failed (exit $status)"
        exit 1
    fi
    if ! grep -q "^end" "$out/counts_seed$seed.tsv"; then
        echo "workload seed $seed wrote no final counts"
        exit 1
    fi
    grep -E "^(FIGURE|[0-9]+ cycles)" "$log"
done
