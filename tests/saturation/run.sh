#!/bin/sh
# Saturation simulation; exits non-zero on any failure
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${SATURATION_BUILD:-$root/build/saturation}"
mkdir -p "$build"

# The simulator comes from the tool settings (make saturation-sim)
: "${SIMULATOR:?set by the tool settings}"

# Design, bench and macro models from design.json, or from DESIGN_JSON (a
# patched copy's)
python3 "$root/tests/bench_files.py" "$root" ${DESIGN_JSON:-} > "$build/files.f"

cd "$root"
status=0
$SIMULATOR --timescale 1ns/1ps --top tb_saturation -f "$build/files.f" tests/scan/asap7_icg.v \
    tests/saturation/tb_saturation.sv +test=saturation >"$build/saturation.log" 2>&1 || status=$?
cat "$build/saturation.log"
if [ "$status" -ne 0 ]; then
    echo "saturation simulation failed (exit $status)"
    exit 1
fi
if grep -q "BENCH FAIL" "$build/saturation.log" || ! grep -q "^BENCH PASS$" "$build/saturation.log"; then
    echo "saturation simulation did not pass"
    exit 1
fi
