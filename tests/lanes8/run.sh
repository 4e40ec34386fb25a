#!/bin/sh
# The ECO's bench at TAP_LANES 8, where lanes 6 and 7 put their error flags
# on status bits 9 and 10: run.sh DESIGN_JSON OUT
set -eu

# The simulator comes from the tool settings (make lanes8-sim)
: "${SIMULATOR:?set by the tool settings}"

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$1
out=$2
mkdir -p "$out"

python3 "$root/tests/bench_files.py" "$root" "$design" > "$out/files.f"

cd "$root"
status=0
$SIMULATOR --timescale 1ns/1ps --top tb_sarawak_tam -f "$out/files.f" tests/scan/asap7_icg.v \
    +define+BENCH_TAP_LANES=8 +test=lane_flags >"$out/lanes8.log" 2>&1 || status=$?
tail -n 5 "$out/lanes8.log"
if [ "$status" -ne 0 ]; then
    echo "bench at TAP_LANES 8 failed (exit $status)"
    exit 1
fi
if grep -q "BENCH FAIL" "$out/lanes8.log" || ! grep -q "^BENCH PASS$" "$out/lanes8.log"; then
    echo "bench at TAP_LANES 8 did not pass"
    exit 1
fi
