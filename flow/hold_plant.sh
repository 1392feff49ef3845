#!/usr/bin/env bash
# ============================================================================
# hold_plant.sh : route the hold plant and expect check_hold to fail
# ============================================================================
set -euo pipefail
plant=tests/cases/hold_plant
run=build/hold_plant
mkdir -p "$run"

# ---------------------------------------------------------------- synthesis
yosys -q -p "read_verilog $plant/hold_plant.v; synth_ecp5 -nowidelut -top hold_plant -json $run/hold_plant.json"

# ---------------------------------------------------------------- place and route
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 2 --seed 1 \
    --json "$run/hold_plant.json" \
    --lpf "$plant/hold_plant.lpf" \
    --textcfg "$run/hold_plant.config" \
    --report "$run/report.json" \
    --sdf "$run/hold_plant.sdf" \
    --log "$run/nextpnr.log" > "$run/stdout.txt" 2>&1

# ---------------------------------------------------------------- check
# The plant passes only when check_hold fails on the delayed capture flop.
status=0
python3 flow/check_hold.py "$run/hold_plant.sdf" > "$run/check_hold.txt" || status=$?
cat "$run/check_hold.txt"
if [ "$status" -eq 0 ] || ! grep -q "^FAIL .* at late_TRELLIS_FF_Q/M" "$run/check_hold.txt"; then
    echo "hold_plant: check_hold did not catch the planted violation"
    exit 1
fi
echo "hold_plant: check_hold caught the planted violation"
