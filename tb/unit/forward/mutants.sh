#!/bin/bash
# ============================================================================
# mutants.sh : planted faults that the forward checks must catch
# ============================================================================

cd "$(dirname "$0")/../../.."
ROOT=build/forward/mutants
mkdir -p "$ROOT"

# name @ file @ sed expression @ check that must fail
MUTANTS=(
  "signature@rtl/forward_rx.sv@s/byte_data == SIGNATURE\[7:0\]/byte_data == 8'hD4/@bytes"
  "runt_kept@rtl/forward_rx.sv@s/event_drop  = 1'b1;/event_drop  = 1'b0;/@count"
  "short_lag@rtl/forward_unit.sv@s/forward_tx #(.LAG(LAG))/forward_tx #(.LAG(LAG - 6))/@txer"
  "long_lag@rtl/forward_unit.sv@s/forward_tx #(.LAG(LAG))/forward_tx #(.LAG(LAG + 40))/@latency"
  "jitter@rtl/forward_tx.sv@s/<= now + 12'(LAG);/<= now + 12'(LAG) + {8'd0, now[2:0], 1'b0};/@variation"
  "short_ifg@tb/unit/forward/tb_forward.sv@s/rgmii_tx #(.IFG_BYTES(7))/rgmii_tx #(.IFG_BYTES(3))/@framing"
  "no_abort@rtl/forward_tx.sv@s/tx_valid  = !tx_ready || head_valid;/tx_valid  = 1'b1;/@cut"
  "no_9100@rtl/forward_rx.sv@s/ || type_field == ETH_TAG;/;/@strip"
  "third_tag@rtl/forward_rx.sv@s/inner_tag) ip_type <= type_field == ETH_IPV4;/inner_tag) ip_type <= type_field != ETH_VLAN;/@strip"
)

survivors=0

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || { echo "ERROR $tool not found"; exit 1; }
done

# The unmodified bench must pass, and its output feeds the parser checks below
clean="$ROOT/clean"
rm -rf "$clean"
if ! FORWARD_OUT="$clean" bash tb/unit/forward/run.sh > "$ROOT/clean.log" 2>&1; then
  echo "ERROR the unmodified bench fails, see $ROOT/clean.log"
  exit 1
fi

for entry in "${MUTANTS[@]}"; do
  IFS='@' read -r name file expression check <<< "$entry"
  folder="$ROOT/$name"
  rm -rf "$folder"
  mkdir -p "$folder/rtl" "$folder/tb"
  cp rtl/forward_rx.sv rtl/forward_tx.sv rtl/forward_unit.sv "$folder/rtl/"
  cp tb/unit/forward/tb_forward.sv "$folder/tb/"
  target="$folder/rtl/$(basename "$file")"
  [ "${file#tb/}" != "$file" ] && target="$folder/tb/$(basename "$file")"
  sed -e "$expression" "$file" > "$target"
  if cmp -s "$file" "$target"; then
    echo "ERROR $name: expression did not change $file"
    survivors=$((survivors + 1))
    continue
  fi
  FORWARD_OUT="$folder/run" FORWARD_RTL="$folder/rtl" FORWARD_TB="$folder/tb" \
    bash tb/unit/forward/run.sh > "$folder/run.log" 2>&1
  if grep -qE "^FAIL [a-z0-9_]+ $check:" "$folder/run.log"; then
    echo "caught $name by $check: $(grep -E "^FAIL [a-z0-9_]+ $check:" "$folder/run.log" | head -1)"
  else
    echo "ERROR $name survived, no FAIL on $check"
    survivors=$((survivors + 1))
  fi
done

# checker inputs that cannot be read
folder="$ROOT/no_run"
rm -rf "$folder"
python3 tb/unit/forward/forward_cases.py gen --folder "$folder" mix_0ppm
python3 tb/unit/forward/forward_cases.py check --folder "$folder" mix_0ppm > "$folder/check.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL mix_0ppm run:" "$folder/check.log"; then
  echo "caught missing run file: $(grep FAIL "$folder/check.log" | head -1)"
else
  echo "ERROR missing run file passed"
  survivors=$((survivors + 1))
fi
cp "$clean/cases/mix_0ppm/out.txt" "$folder/mix_0ppm/out.txt" || exit 1
echo "garbage line" >> "$folder/mix_0ppm/out.txt"
python3 tb/unit/forward/forward_cases.py check --folder "$folder" mix_0ppm > "$folder/check.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL mix_0ppm run: unparsed" "$folder/check.log"; then
  echo "caught unparsed line: $(grep FAIL "$folder/check.log" | head -1)"
else
  echo "ERROR unparsed line passed"
  survivors=$((survivors + 1))
fi

echo "$((${#MUTANTS[@]} + 2 - survivors)) passed, $survivors failed"
[ "$survivors" -eq 0 ]
