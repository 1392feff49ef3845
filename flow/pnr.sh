#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route one variant on one seed
# ============================================================================
set -euo pipefail
variant=$1
seed=$2
placer=${PLACER:-static}
run=build/pnr/${variant}_s$seed${RUN_SUFFIX:-}
mkdir -p "$run"

# The checks read the netlist that was routed, so a later synthesis cannot
# pair a routed build with another netlist.
netlist=$run/netlist.json
cp "${NETLIST:-build/synth/$variant.json}" "$netlist"

# ---------------------------------------------------------------- place and route
# A run that passes the time limit fails the build. Routed runs take 15 to
# 30 minutes, and a placer that has not ended by the limit does not end.
limit=${PNR_TIME_LIMIT:-3600}
start=$(date +%s)
PLACEMENT_CSV=$run/placement.csv FILL_TXT=$run/fill.txt timeout --kill-after=60 "$limit" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" \
    --lpf constraints/tsa.lpf \
    --pre-place flow/floorplan.py \
    --post-route flow/dump_placement.py \
    --placer "$placer" \
    --seed "$seed" \
    --textcfg "$run/design.config" \
    --report "$run/report.json" \
    --sdf "$run/design.sdf" \
    --log "$run/nextpnr.log" \
    > "$run/stdout.txt" 2>&1 || code=$?
echo "$(( $(date +%s) - start ))" > "$run/seconds.txt"
case "${code:-0}" in
    0) ;;
    124|137) echo "pnr: $variant seed $seed passed the time limit of $limit s, FAIL"
             tail -n 5 "$run/nextpnr.log"; exit 1 ;;
    *) tail -n 30 "$run/nextpnr.log"; exit 1 ;;
esac

# ---------------------------------------------------------------- checks
# Each check reports on its own; the bitstream is packed whatever they say,
# and the script fails if any of them failed.
status=0
# Each minimum is the count of the variant (Clock and Reset Plan, sections
# 3.2 and 4): 20 Gray buses in A, and in B 16 more from the data and event
# FIFOs of the four strip-and-forward units.
case "$variant" in
    a) buses=20; singles=102 ;;
    b) buses=36; singles=138 ;;
esac
python3 flow/check_timing.py "$run/report.json" "$run/nextpnr.log" > "$run/check_timing.txt" || status=1
python3 flow/check_crossings.py "$run/design.sdf" "$netlist" --min-buses "$buses" --min-singles "$singles" \
    > "$run/check_crossings.txt" || status=1
python3 flow/check_fill.py "$run/fill.txt" > "$run/check_fill.txt" || status=1
python3 flow/check_hold.py "$run/design.sdf" > "$run/check_hold.txt" || status=1
python3 flow/check_io_window.py "$run/design.sdf" "$netlist" \
    > "$run/check_io_window.txt" || status=1
tail -n 1 "$run"/check_*.txt

# ---------------------------------------------------------------- bitstream
ecppack --compress "$run/design.config" "$run/design.bit"
exit $status
