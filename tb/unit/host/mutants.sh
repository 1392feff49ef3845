#!/bin/sh
# ============================================================================
# mutants.sh : plant one bug per host testbench and expect it caught
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."
OUT=build/host/mutants
mkdir -p "$OUT"

status=0

for tool in python3 verilator iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "ERROR $tool not found"; exit 1; }
done

# name, file, testbench, original text, planted text
plant() {
  name=$1 file=$2 bench=$3 original=$4 planted=$5
  rm -rf "$OUT/$name"
  mkdir -p "$OUT/$name"
  cp rtl/host/*.sv "$OUT/$name/"
  if ! grep -qF "$original" "$OUT/$name/$file"; then
    echo "ERROR $name: text not found in $file"
    status=1
    return
  fi
  ORIGINAL=$original PLANTED=$planted python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read().replace(os.environ["ORIGINAL"], os.environ["PLANTED"], 1)
open(path, "w").write(text)' "$OUT/$name/$file"
  # A failed build, a missing tool or a time-out is not a catch, so the
  # bench's own verdict line is required.
  if tb/unit/host/run.sh "$OUT/$name" "$OUT/$name/run" "$bench" > "$OUT/$name.log" 2>&1; then
    echo "ERROR $name: $bench passed with the planted bug"
    status=1
  elif grep -q "$bench FAILED" "$OUT/$name/run/$bench.log" 2>/dev/null; then
    echo "caught $name by $bench"
  else
    echo "ERROR $name: $bench did not reach its checks, see $OUT/$name.log"
    status=1
  fi
}

plant arbiter_splits_records usb_bridge.sv tb_usb_bridge \
  "if ((out_taken && out_last) || !rec_request)" "if (out_taken || !rec_request)"
plant tail_runs_after_usb_reset usb_bridge.sv tb_usb_bridge \
  "      aligned    <= 1'b0;" "      aligned    <= 1'b1;"
plant swept_counter_drops_event counter_block.sv tb_counter_block \
  "pending_event[p][i] <= EVENT_BITS'(port_events[p][i]);" "pending_event[p][i] <= '0;"
plant shadow_two_cycles_late counter_block.sv tb_counter_block \
  "  always_ff @(posedge clk) begin
    if (valid_s2) shadow[index_s2] <= sum;
  end" "  logic [1:0]                 late_valid;
  logic [1:0][INDEX_BITS-1:0] late_index;
  logic [1:0][31:0]           late_sum;

  always_ff @(posedge clk) begin
    late_valid <= {late_valid[0], valid_s2};
    late_index <= {late_index[0], index_s2};
    late_sum   <= {late_sum[0], sum};
    if (late_valid[1]) shadow[late_index[1]] <= late_sum[1];
  end"
plant quiescence_ignores_rmw epoch_ctrl.sv tb_epoch_ctrl \
  "idle[t]        <= pkt_balance[t] == '0 && rmw_balance[t] == '0" "idle[t]        <= pkt_balance[t] == '0"
plant banks_swapped readout_engine.sv tb_host_top \
  "assign word_data  = buffered[slot[4]];" "assign word_data  = buffered[!slot[4]];"
plant deadline_ignored readout_engine.sv tb_host_top \
  "assign trip = deadline && !clear_only;" "assign trip = 1'b0;"
plant allocation_of_other_tag readout_engine.sv tb_host_top \
  "flows         <= ft_allocated[pending_tag];" "flows         <= ft_allocated[!pending_tag];"
plant lists_cleared_before_read readout_engine.sv tb_host_top \
  "          end else if (sent_last) begin
            state <= S_TRK_READ;" "          end else if (sent_last) begin
            trk_clear_valid <= 1'b1;
            trk_clear_tag   <= tag;
            state <= S_TRK_READ;"
plant begin_lost_at_deadline readout_engine.sv tb_host_top \
  "            begin_sent    <= 1'b0;
            pair          <= '0;" "            begin_sent    <= 1'b1;
            pair          <= '0;"
plant oe_not_reset usb_fifo_phy.sv tb_host_xcheck \
  "      state     <= IDLE;
      oe_n      <= 1'b1;" "      state     <= IDLE;"
plant mdio_no_idle_period mdio_master.sv tb_host_top \
  "if (bit_count == 7'(FRAME_BITS + 1)) busy <= 1'b0;" "if (bit_count == 7'(FRAME_BITS - 1)) busy <= 1'b0;"
plant mdio_not_busy_after_reset mdio_master.sv tb_host_top \
  "      busy      <= 1'b1;
      is_read   <= 1'b0;" "      busy      <= 1'b0;
      is_read   <= 1'b0;"
plant mdio_driven_after_reset mdio_master.sv tb_host_top \
  "      drive     <= 1'b0;
      mdio_out  <= 1'b1;
      divider   <= '0;" "      drive     <= 1'b1;
      mdio_out  <= 1'b1;
      divider   <= '0;"

exit $status
