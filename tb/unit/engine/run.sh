#!/bin/sh
# ============================================================================
# run.sh : build and run the bank-level engine testbench
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

# An optional argument names another RTL folder, e.g. a copy with a planted bug.
RTL=${1:-rtl}
OUT=build/protocol/tb
mkdir -p "$OUT"

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

SOURCES="rtl/tsa_pkg.sv $RTL/rmw_arbiter.sv $RTL/update_engine.sv $RTL/sram_ctrl.sv $RTL/sram_io.sv tb/models/oddrx1f.sv tb/models/io_reg.sv tb/models/bb.sv"

# zero-delay SRAM model with hazard and contention checks
iverilog -g2012 -o "$OUT/engine_tb.vvp" -s engine_tb $SOURCES \
  tb/unit/engine/zbt_model.sv tb/unit/engine/engine_tb.sv > "$OUT/engine_tb.build.log" 2>&1 \
  || { cat "$OUT/engine_tb.build.log"; exit 1; }
status=0
timeout 600 vvp -n "$OUT/engine_tb.vvp" > "$OUT/engine_tb.log" 2>&1 || status=$?
grep -E "^(case|sram|PASS|FAIL)|ERROR" "$OUT/engine_tb.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^PASS engine_tb" "$OUT/engine_tb.log"; then exit 1; fi

# shared SRAM model with setup, hold and bus timing, SRAM clock 5 ns late, 6 ns board delay
iverilog -g2012 -DSHARED_ZBT -o "$OUT/engine_tb_shared.vvp" -s engine_tb $SOURCES \
  tb/models/tb_pkg.sv tb/models/zbt_sram.sv tb/unit/engine/engine_tb.sv > "$OUT/engine_tb_shared.build.log" 2>&1 \
  || { cat "$OUT/engine_tb_shared.build.log"; exit 1; }
status=0
timeout 600 vvp -n "$OUT/engine_tb_shared.vvp" +sram_board_ps=6000 > "$OUT/engine_tb_shared.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL)|ERROR" "$OUT/engine_tb_shared.log" | sed 's/^/shared model: /' | head -20
if [ "$status" -ne 0 ] || ! grep -q "^PASS engine_tb" "$OUT/engine_tb_shared.log"; then exit 1; fi
