#!/bin/sh
# ============================================================================
# run.sh : build and run the host unit testbenches
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

# Optional arguments: another host RTL folder (e.g. a copy with a planted
# bug), the output folder and the one testbench to run.
HOST=${1:-rtl/host}
OUT=${2:-build/host/unit}
ONLY=${3:-}
mkdir -p "$OUT"

for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done

VERILATOR="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2"
SHELL_RTL="rtl/tsa_pkg.sv rtl/shell/sync_bit.sv rtl/shell/async_fifo.sv"
HOST_RTL="$HOST/usb_fifo_phy.sv $HOST/usb_bridge.sv $HOST/register_file.sv $HOST/counter_block.sv
  $HOST/epoch_ctrl.sv $HOST/readout_engine.sv $HOST/mdio_master.sv $HOST/led_driver.sv $HOST/host_top.sv"
MODELS="tb/unit/host/ft245_model.sv tb/unit/host/sram_port_model.sv tb/unit/host/flow_table_model.sv
  tb/unit/host/tracker_model.sv tb/unit/host/mdio_phy_model.sv tb/models/io_reg.sv tb/models/bb.sv"

status=0

run() {
  name=$1
  shift
  [ -z "$ONLY" ] || [ "$ONLY" = "$name" ] || return 0
  if ! $VERILATOR --top-module "$name" -Mdir "$OUT/$name" "$@" > "$OUT/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $OUT/$name.build.log)"
    status=1
    return
  fi
  if timeout 900 "$OUT/$name/V$name" +verilator+seed+1 > "$OUT/$name.log" 2>&1 \
     && grep -q "^$name PASSED" "$OUT/$name.log"; then
    grep -E "^$name: " "$OUT/$name.log" || true
    echo "PASS $name"
  else
    grep -E "ERROR|FAILED|TIMEOUT" "$OUT/$name.log" | head -10 || true
    echo "FAIL $name"
    status=1
  fi
}

# Four-state run in Icarus, so that an unreset control output shows as X
xcheck() {
  [ -z "$ONLY" ] || [ "$ONLY" = tb_host_xcheck ] || return 0
  if ! iverilog -g2012 -o "$OUT/tb_host_xcheck.vvp" -s tb_host_xcheck $SHELL_RTL $HOST_RTL tb/models/io_reg.sv tb/models/bb.sv \
       tb/unit/host/tb_host_xcheck.sv > "$OUT/tb_host_xcheck.build.log" 2>&1; then
    echo "FAIL tb_host_xcheck (build, see $OUT/tb_host_xcheck.build.log)"
    status=1
  elif timeout 300 vvp -n "$OUT/tb_host_xcheck.vvp" > "$OUT/tb_host_xcheck.log" 2>&1 \
       && grep -q "^tb_host_xcheck PASSED" "$OUT/tb_host_xcheck.log"; then
    grep -E "^tb_host_xcheck: " "$OUT/tb_host_xcheck.log" || true
    echo "PASS tb_host_xcheck"
  else
    grep -E "ERROR|FAILED" "$OUT/tb_host_xcheck.log" | head -10 || true
    echo "FAIL tb_host_xcheck"
    status=1
  fi
}

run tb_usb_bridge    $SHELL_RTL $HOST_RTL $MODELS tb/unit/host/tb_usb_bridge.sv
run tb_counter_block $SHELL_RTL $HOST_RTL $MODELS tb/unit/host/tb_counter_block.sv
run tb_epoch_ctrl    $SHELL_RTL $HOST_RTL $MODELS tb/unit/host/tb_epoch_ctrl.sv
run tb_host_top      $SHELL_RTL $HOST_RTL $MODELS tb/unit/host/tb_host_top.sv
xcheck

exit $status
