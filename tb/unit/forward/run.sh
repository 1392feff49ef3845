#!/bin/bash
# ============================================================================
# run.sh : build and run the forward unit testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."
OUT=${FORWARD_OUT:-build/forward/unit}
RTL_DIR=${FORWARD_RTL:-rtl}
TB_DIR=${FORWARD_TB:-tb/unit/forward}
mkdir -p "$OUT"

# Models and RTL
RTL="rtl/tsa_pkg.sv rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv \
  rtl/shell/mac_rx.sv rtl/shell/rx_clock_monitor.sv rtl/shell/mac_port.sv rtl/shell/rgmii_tx.sv \
  $RTL_DIR/forward_rx.sv $RTL_DIR/forward_tx.sv $RTL_DIR/forward_unit.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale-override 1ns/1fs \
  --top-module tb_forward -Mdir "$OUT/obj" $RTL tb/unit/shell/ecp5_models.sv tb/models/io_reg.sv \
  $TB_DIR/tb_forward.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# Cases, three at a time
python3 tb/unit/forward/forward_cases.py gen --folder "$OUT/cases"
for name in $(python3 tb/unit/forward/forward_cases.py list); do
  folder="$OUT/cases/$name"
  rm -f "$folder/out.txt"
  timeout 1200 "$OUT/obj/Vtb_forward" +case="$folder" +out="$folder/out.txt" \
    +rx_ppm="$(cat "$folder/ppm")" > "$folder/sim.log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

python3 tb/unit/forward/forward_cases.py check --folder "$OUT/cases"
