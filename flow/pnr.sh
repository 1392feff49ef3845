#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route one variant on one seed
# ============================================================================
set -euo pipefail
variant=$1
seed=$2
netlist=build/synth/$variant.json
placer=${PLACER:-static}
run=build/pnr/${variant}_s$seed${RUN_SUFFIX:-}
mkdir -p "$run"

# ---------------------------------------------------------------- place and route
PLACEMENT_CSV=$run/placement.csv FILL_TXT=$run/fill.txt nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" \
    --lpf constraints/tsa.lpf \
    --pre-place "${FLOORPLAN:-flow/floorplan.py}" \
    --post-route flow/dump_placement.py \
    --placer "$placer" \
    --seed "$seed" \
    --textcfg "$run/design.config" \
    --report "$run/report.json" \
    --sdf "$run/design.sdf" \
    --log "$run/nextpnr.log" \
    > "$run/stdout.txt" 2>&1 || { tail -n 30 "$run/nextpnr.log"; exit 1; }

# ---------------------------------------------------------------- checks
# Each check reports on its own; the bitstream is packed whatever they say,
# and the script fails if any of them failed.
status=0
case "$variant" in
    a) buses=20 ;;
    b) buses=28 ;;
esac
python3 flow/check_timing.py "$run/report.json" "$run/nextpnr.log" > "$run/check_timing.txt" || status=1
python3 flow/check_crossings.py "$run/design.sdf" "$netlist" --min-buses "$buses" \
    > "$run/check_crossings.txt" || status=1
python3 flow/check_fill.py "$run/fill.txt" > "$run/check_fill.txt" || status=1
tail -n 1 "$run/check_timing.txt" "$run/check_crossings.txt" "$run/check_fill.txt"

# ---------------------------------------------------------------- bitstream
ecppack --compress "$run/design.config" "$run/design.bit"
exit $status
