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
PLACEMENT_CSV=$run/placement.csv nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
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
python3 flow/check_timing.py "$run/report.json" "$run/nextpnr.log"

# ---------------------------------------------------------------- bitstream
ecppack --compress "$run/design.config" "$run/design.bit"
