// ============================================================================
// epoch_ctrl.sv : epoch timer, tag swap and in-flight balances
// ============================================================================

module epoch_ctrl
  import tsa_pkg::*;
#(
  parameter int LANES          = PORTS,
  parameter int ENGINES        = 2,
  parameter int TRACKERS       = GROUPS,
  parameter int QUIESCE_CYCLES = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                init_done,
  input  logic [31:0]         epoch_period,
  input  logic [31:0]         clear_margin,

  input  logic                pkt_tagged,
  input  logic                pkt_tagged_tag,
  input  logic [LANES-1:0]    pkt_done,
  input  logic [LANES-1:0]    pkt_done_tag,
  input  logic [ENGINES-1:0]  rmw_accepted,
  input  logic [ENGINES-1:0]  rmw_accepted_tag,
  input  logic [ENGINES-1:0]  rmw_visible,
  input  logic [ENGINES-1:0]  rmw_visible_tag,
  input  logic                trk_pushed,
  input  logic                trk_pushed_tag,
  input  logic [TRACKERS-1:0] trk_inserted,
  input  logic [TRACKERS-1:0] trk_inserted_tag,

  output logic                current_tag,
  output logic [31:0]         epoch_number,
  output logic                swap_delayed,

  output logic                readout_start,
  output logic                readout_tag,
  output logic [31:0]         readout_epoch,
  input  logic                readout_clean,
  input  logic [19:0]         words_left,
  output logic                deadline
);

  localparam int BALANCE_BITS = 16;

  // ==========================================================================
  // Balances
  // ==========================================================================

  // Inputs are registered once. Every source then sees the same one-cycle
  // delay, so a packet handed from one unit to the next in one cycle never
  // shows a zero balance in between.
  logic                pkt_tagged_q, pkt_tagged_tag_q, trk_pushed_q, trk_pushed_tag_q;
  logic [LANES-1:0]    pkt_done_q, pkt_done_tag_q;
  logic [ENGINES-1:0]  rmw_accepted_q, rmw_accepted_tag_q, rmw_visible_q, rmw_visible_tag_q;
  logic [TRACKERS-1:0] trk_inserted_q, trk_inserted_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_tagged_q   <= 1'b0;
      pkt_done_q     <= '0;
      rmw_accepted_q <= '0;
      rmw_visible_q  <= '0;
      trk_pushed_q   <= 1'b0;
      trk_inserted_q <= '0;
    end else begin
      pkt_tagged_q   <= pkt_tagged;
      pkt_done_q     <= pkt_done;
      rmw_accepted_q <= rmw_accepted;
      rmw_visible_q  <= rmw_visible;
      trk_pushed_q   <= trk_pushed;
      trk_inserted_q <= trk_inserted;
    end
    pkt_tagged_tag_q   <= pkt_tagged_tag;
    pkt_done_tag_q     <= pkt_done_tag;
    rmw_accepted_tag_q <= rmw_accepted_tag;
    rmw_visible_tag_q  <= rmw_visible_tag;
    trk_pushed_tag_q   <= trk_pushed_tag;
    trk_inserted_tag_q <= trk_inserted_tag;
  end

  function automatic logic [BALANCE_BITS-1:0] count_tag(
    input logic [31:0] pulses, input logic [31:0] tags, input logic tag);
    logic [BALANCE_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < 32; i++) total += BALANCE_BITS'(pulses[i] && tags[i] == tag);
    return total;
  endfunction

  logic [BALANCE_BITS-1:0] pkt_balance [2];
  logic [BALANCE_BITS-1:0] rmw_balance [2];
  logic [BALANCE_BITS-1:0] trk_balance [2];
  logic [1:0]              idle;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (!rst_n) begin
        pkt_balance[t] <= '0;
        rmw_balance[t] <= '0;
        trk_balance[t] <= '0;
        idle[t]        <= 1'b1;
      end else begin
        pkt_balance[t] <= pkt_balance[t]
                          + count_tag(32'(pkt_tagged_q), 32'(pkt_tagged_tag_q), 1'(t))
                          - count_tag(32'(pkt_done_q), 32'(pkt_done_tag_q), 1'(t));
        rmw_balance[t] <= rmw_balance[t]
                          + count_tag(32'(rmw_accepted_q), 32'(rmw_accepted_tag_q), 1'(t))
                          - count_tag(32'(rmw_visible_q), 32'(rmw_visible_tag_q), 1'(t));
        trk_balance[t] <= trk_balance[t]
                          + count_tag(32'(trk_pushed_q), 32'(trk_pushed_tag_q), 1'(t))
                          - count_tag(32'(trk_inserted_q), 32'(trk_inserted_tag_q), 1'(t));
        idle[t]        <= pkt_balance[t] == '0 && rmw_balance[t] == '0 && trk_balance[t] == '0;
      end
    end
  end

  // ==========================================================================
  // Epoch timer and swap
  // ==========================================================================

  logic        running, standby_clean, expired, delay_counted;
  logic [31:0] elapsed, cycles_left;

  assign expired = running && elapsed + 32'd1 >= epoch_period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      current_tag   <= 1'b0;
      epoch_number  <= '0;
      elapsed       <= '0;
      standby_clean <= 1'b0;
      delay_counted <= 1'b0;
      swap_delayed  <= 1'b0;
    end else begin
      swap_delayed <= 1'b0;

      if (init_done && !running) begin
        running       <= 1'b1;
        standby_clean <= 1'b1;
      end

      if (readout_clean) standby_clean <= 1'b1;

      if (running) begin
        if (expired && standby_clean) begin
          current_tag   <= !current_tag;
          epoch_number  <= epoch_number + 1'b1;
          elapsed       <= '0;
          standby_clean <= 1'b0;
          delay_counted <= 1'b0;
        end else begin
          elapsed <= elapsed + 1'b1;
          if (expired && !delay_counted) begin
            swap_delayed  <= 1'b1;
            delay_counted <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Readout trigger
  // ==========================================================================

  // The old tag must stay idle for QUIESCE_CYCLES after the swap. This covers
  // a packet that sampled the old tag just before the swap and is reported
  // a few cycles later.
  logic                              draining;
  logic [$clog2(QUIESCE_CYCLES+1)-1:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      quiet         <= '0;
      readout_start <= 1'b0;
      readout_tag   <= 1'b0;
      readout_epoch <= '0;
    end else begin
      readout_start <= 1'b0;
      if (running && expired && standby_clean) begin
        draining      <= 1'b1;
        quiet         <= '0;
        readout_tag   <= current_tag;
        readout_epoch <= epoch_number;
      end else if (draining) begin
        if (!idle[readout_tag])
          quiet <= '0;
        else if (quiet != $bits(quiet)'(QUIESCE_CYCLES))
          quiet <= quiet + 1'b1;
        else begin
          draining      <= 1'b0;
          readout_start <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Clear-only deadline
  // ==========================================================================

  logic [32:0] needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_left <= '0;
      needed      <= '0;
      deadline    <= 1'b0;
    end else begin
      cycles_left <= elapsed >= epoch_period ? 32'd0 : epoch_period - elapsed;
      needed      <= {8'd0, words_left, 5'd0} + {1'b0, clear_margin};
      deadline    <= needed >= {1'b0, cycles_left};
    end
  end

endmodule
