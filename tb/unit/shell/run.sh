#!/bin/sh
# ============================================================================
# run.sh : build and run the shell unit testbenches
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."
OUT=build/shell/unit
mkdir -p "$OUT"

VERILATOR="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split-cfuncs 0 --output-split 0"
SHELL_RTL="rtl/tsa_pkg.sv rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv"
MAC_RTL="rtl/shell/mac_rx.sv rtl/shell/rx_clock_monitor.sv rtl/shell/mac_port.sv"
MODELS="tb/unit/shell/ecp5_models.sv tb/models/io_reg.sv"

# async FIFO, four clock ratios
for config in "8.0 11.111 2 4" "11.111 8.0 3 4" "11.111 16.667 4 4" "16.667 11.111 5 9"; do
  set -- $config
  name=fifo_w$1_r$2_d$4
  $VERILATOR --top-module tb_async_fifo -Mdir "$OUT/$name" -GWPERIOD=$1 -GRPERIOD=$2 -GSEED=$3 \
    -GDEPTH_LOG2=$4 -GRESETS=400 $SHELL_RTL tb/unit/shell/tb_async_fifo.sv > "$OUT/$name.build.log" 2>&1
  "$OUT/$name/Vtb_async_fifo" > "$OUT/$name.log"
  grep -E "^(reads|PASS)" "$OUT/$name.log"
done

# async FIFO with synchronizers that may resolve one edge late
for config in "8.0 11.111 7" "11.111 8.0 8"; do
  set -- $config
  name=fifo_jitter_w$1_r$2
  $VERILATOR --top-module tb_async_fifo -Mdir "$OUT/$name" -GWPERIOD=$1 -GRPERIOD=$2 -GSEED=$3 \
    -GRESETS=1000 tb/unit/shell/sync_bit_jitter.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv \
    tb/unit/shell/tb_async_fifo.sv > "$OUT/$name.build.log" 2>&1
  "$OUT/$name/Vtb_async_fifo" > "$OUT/$name.log"
  grep -E "^(reads|PASS)" "$OUT/$name.log"
done

# receive path, clock monitor and resets
$VERILATOR --top-module tb_mac_port -Mdir "$OUT/mac_port" $SHELL_RTL $MAC_RTL rtl/rx_status_count.sv \
  rtl/host/counter_block.sv $MODELS tb/unit/shell/tb_mac_port.sv > "$OUT/mac_port.build.log" 2>&1
"$OUT/mac_port/Vtb_mac_port" > "$OUT/mac_port.log"
grep -E "^(port|PASS)| up |FIFO" "$OUT/mac_port.log"

# transmit MAC looped back into the receive MAC
$VERILATOR --top-module tb_rgmii_tx -Mdir "$OUT/rgmii_tx" rtl/tsa_pkg.sv rtl/shell/mac_rx.sv \
  rtl/shell/rgmii_tx.sv $MODELS tb/unit/shell/tb_rgmii_tx.sv > "$OUT/rgmii_tx.build.log" 2>&1
"$OUT/rgmii_tx/Vtb_rgmii_tx" > "$OUT/rgmii_tx.log"
grep -E "^PASS" "$OUT/rgmii_tx.log"

# PLL settings, power-on delay and per-domain resets
$VERILATOR --top-module tb_reset_ctrl -Mdir "$OUT/reset_ctrl" rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv \
  rtl/shell/reset_ctrl.sv rtl/shell/clocks.sv $MODELS tb/unit/shell/tb_reset_ctrl.sv > "$OUT/reset_ctrl.build.log" 2>&1
"$OUT/reset_ctrl/Vtb_reset_ctrl" > "$OUT/reset_ctrl.log"
grep -E "period|lags|^PASS" "$OUT/reset_ctrl.log"

# four-state check after reset (Icarus)
iverilog -g2012 -o "$OUT/xcheck.vvp" -s tb_shell_xcheck $SHELL_RTL $MAC_RTL rtl/shell/reset_ctrl.sv \
  rtl/shell/clocks.sv rtl/shell/rgmii_tx.sv $MODELS tb/unit/shell/tb_shell_xcheck.sv > "$OUT/xcheck.build.log" 2>&1
vvp -n "$OUT/xcheck.vvp" > "$OUT/xcheck.log"
grep -E "^PASS" "$OUT/xcheck.log"
