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

# ---------------------------------------------------------------- distributed RAM write clock
# u_ram is written on the undelayed clock and read into a flop on the
# delayed clock. The SDF has no arc from its write clock to its read
# output, so only the cell timing bound of the check can catch this path.
if ! grep -q '^FAIL ram u_ram\$DPRAM_COMB0/F .* at captured_TRELLIS_FF_Q/DI' "$run/check_hold.txt"; then
    echo "hold_plant: check_hold did not time the write clock path of the distributed RAM"
    exit 1
fi
echo "hold_plant: check_hold caught the write clock path of the distributed RAM"

# ---------------------------------------------------------------- cell timing missing or mismatched
status=0
python3 flow/check_hold.py --database "$run/no_database" "$run/hold_plant.sdf" \
    > "$run/check_hold_nodb.txt" || status=$?
cat "$run/check_hold_nodb.txt"
if [ "$status" -eq 0 ] || ! grep -q "^FAIL check_hold: .*cannot be read" "$run/check_hold_nodb.txt"; then
    echo "hold_plant: check_hold ran without the cell timing"
    exit 1
fi
status=0
python3 flow/check_hold.py --speed 6 "$run/hold_plant.sdf" > "$run/check_hold_speed6.txt" || status=$?
grep "RAM hold checks" "$run/check_hold_speed6.txt" || true
if [ "$status" -eq 0 ] || ! grep -q "^FAIL .* RAM hold checks of the SDF differ" "$run/check_hold_speed6.txt"; then
    echo "hold_plant: check_hold took cell timing of another speed grade"
    exit 1
fi
echo "hold_plant: check_hold refused missing and mismatched cell timing"

# ---------------------------------------------------------------- output without an arc
# Deleting the arcs of u_invert leaves a logic output with a connected input
# and no arc, as nextpnr writes for a pin pair missing from its tables. The
# check must bound that output and fail the path it starts at the late flop.
awk '/\(INSTANCE /{inside = ($2 == "u_invert)")} !(inside && /\(IOPATH /)' \
    "$run/hold_plant.sdf" > "$run/arcless.sdf"
if cmp -s "$run/hold_plant.sdf" "$run/arcless.sdf"; then
    echo "hold_plant: no arc of u_invert found to delete"
    exit 1
fi
status=0
python3 flow/check_hold.py "$run/arcless.sdf" > "$run/check_hold_arcless.txt" || status=$?
cat "$run/check_hold_arcless.txt"
if [ "$status" -eq 0 ] || ! grep -q "^FAIL bounded   u_invert/F .* at inverted_TRELLIS_FF_Q/DI" \
        "$run/check_hold_arcless.txt"; then
    echo "hold_plant: check_hold did not bound the output without an arc"
    exit 1
fi
echo "hold_plant: check_hold bounded the output without an arc and caught its path"
