#!/bin/bash
# ============================================================================
# run_unit.sh : build and run the parser and lane unit tests
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tb/unit/parser
OUT=${OUT:-$ROOT/build/parser/unit}
mkdir -p "$OUT"
cd "$OUT"

for tool in verilator iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

VERILATOR_FLAGS="--binary --timing -j 2 -Wno-fatal"

# Parser
python3 "$HERE/gen_parser_cases.py" "$OUT"
verilator $VERILATOR_FLAGS --top-module tb_parser -Mdir obj_parser \
  "$ROOT/rtl/tsa_pkg.sv" "$ROOT/rtl/parser_fifo.sv" "$ROOT/rtl/parser.sv" \
  "$HERE/tb_parser.sv" > build_parser.log 2>&1 || { echo "FAIL: parser build"; exit 1; }

# Every word back to back, then gaps near line rate with a slow consumer
for mode in "burst +gap=0 +pop=70" "gap30 +gap=30 +pop=20" "gap65 +gap=65 +pop=50"; do
  set -- $mode
  name=$1; shift
  timeout 600 ./obj_parser/Vtb_parser +stimulus=parser_stimulus.txt \
    +observed=parser_observed_$name.txt "$@" > run_parser_$name.log 2>&1 \
    || { echo "FAIL: parser run $name"; exit 1; }
  echo "parser $name"
  python3 "$HERE/check_results.py" E,D parser_expected.txt parser_observed_$name.txt
done

# Lane and event arbiter
python3 "$HERE/gen_lane_cases.py" "$OUT"
verilator $VERILATOR_FLAGS --top-module tb_hop_lane -Mdir obj_lane \
  "$ROOT/rtl/tsa_pkg.sv" "$ROOT/rtl/hop_lane.sv" "$ROOT/rtl/lane_event_arbiter.sv" \
  "$HERE/tb_hop_lane.sv" > build_lane.log 2>&1 || { echo "FAIL: lane build"; exit 1; }

for ready in 100 60 15; do
  timeout 600 ./obj_lane/Vtb_hop_lane +stimulus=lane_stimulus.txt \
    +observed=lane_observed_$ready.txt +ready=$ready > run_lane_$ready.log 2>&1 \
    || { echo "FAIL: lane run ready=$ready"; exit 1; }
  echo "lane ready=$ready%"
  python3 "$HERE/check_results.py" R0,R1,V,X,F lane_expected.txt lane_observed_$ready.txt
done

verilator $VERILATOR_FLAGS --top-module tb_lane_event_arbiter -Mdir obj_arbiter \
  "$ROOT/rtl/tsa_pkg.sv" "$ROOT/rtl/lane_event_arbiter.sv" \
  "$HERE/tb_lane_event_arbiter.sv" > build_arbiter.log 2>&1 || { echo "FAIL: arbiter build"; exit 1; }
timeout 600 ./obj_arbiter/Vtb_lane_event_arbiter > run_arbiter.log 2>&1 \
  || { echo "FAIL: arbiter run"; tail -5 run_arbiter.log; exit 1; }
echo "arbiter"
grep -E "^(events|PASS)" run_arbiter.log

# Four-state runs, which also flag unknown control outputs after reset
iverilog -g2012 -o parser_icarus.vvp "$ROOT/rtl/tsa_pkg.sv" "$ROOT/rtl/parser_fifo.sv" \
  "$ROOT/rtl/parser.sv" "$HERE/tb_parser.sv" > build_parser_icarus.log 2>&1 \
  || { echo "FAIL: parser Icarus build"; exit 1; }
timeout 900 vvp -n parser_icarus.vvp +stimulus=parser_stimulus.txt \
  +observed=parser_observed_icarus.txt +gap=20 +pop=50 > run_parser_icarus.log 2>&1 \
  || { echo "FAIL: parser Icarus run"; exit 1; }
echo "parser four-state"
python3 "$HERE/check_results.py" E,D parser_expected.txt parser_observed_icarus.txt

iverilog -g2012 -o lane_icarus.vvp "$ROOT/rtl/tsa_pkg.sv" "$ROOT/rtl/hop_lane.sv" \
  "$ROOT/rtl/lane_event_arbiter.sv" "$HERE/tb_hop_lane.sv" > build_lane_icarus.log 2>&1 \
  || { echo "FAIL: lane Icarus build"; exit 1; }
timeout 900 vvp -n lane_icarus.vvp +stimulus=lane_stimulus.txt \
  +observed=lane_observed_icarus.txt +ready=50 > run_lane_icarus.log 2>&1 \
  || { echo "FAIL: lane Icarus run"; exit 1; }
echo "lane four-state"
python3 "$HERE/check_results.py" R0,R1,V,X,F lane_expected.txt lane_observed_icarus.txt

echo "ALL PASS"
