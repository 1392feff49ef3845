// ============================================================================
// rx_clock_monitor.sv : receive clock frequency check in core domain
// ============================================================================

module rx_clock_monitor #(
  parameter int WINDOW       = 900,
  parameter int MIN_EDGES    = 310,
  parameter int MAX_EDGES    = 315,
  parameter int GOOD_WINDOWS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic por_n,
  input  logic rx_clk,
  output logic clock_good,
  output logic clock_lost
);

  // ==========================================================================
  // Receive clock divider
  // ==========================================================================

  // Runs without a domain reset so it keeps counting while the receive domain
  // is held. The power-on reset only gives it a defined start, and its
  // release is synchronized to rx_clk like every other reset.
  logic [2:0] divider;
  logic       divider_rst_n;

  reset_sync u_divider_reset (.clk(rx_clk), .arst_n(por_n), .rst_n(divider_rst_n));

  always_ff @(posedge rx_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) divider <= '0;
    else                divider <= divider + 1'b1;
  end

  // ==========================================================================
  // Edge count per window
  // ==========================================================================

  // Both edges of divider[2] are counted, one per four receive cycles. An
  // edge seen in the last cycle of a window is dropped at the restart, so a
  // 125 MHz clock gives 312.15 edges in the 899 cycles counted.
  logic                        toggle, toggle_q, edge_seen;
  logic [$clog2(WINDOW)-1:0]   window_count;
  logic [$clog2(WINDOW)-1:0]   edge_count;
  logic                        window_end, window_good;

  sync_bit u_sync_toggle (.clk(clk), .rst_n(rst_n), .d(divider[2]), .q(toggle));

  assign edge_seen   = toggle ^ toggle_q;
  assign window_end  = window_count == $bits(window_count)'(WINDOW - 1);
  assign window_good = edge_count >= $bits(edge_count)'(MIN_EDGES)
                    && edge_count <= $bits(edge_count)'(MAX_EDGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q     <= 1'b0;
      window_count <= '0;
      edge_count   <= '0;
    end else begin
      toggle_q <= toggle;
      if (window_end) begin
        window_count <= '0;
        edge_count   <= '0;
      end else begin
        window_count <= window_count + 1'b1;
        if (edge_seen && edge_count != '1) edge_count <= edge_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Port state
  // ==========================================================================

  logic [$clog2(GOOD_WINDOWS+1)-1:0] good_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_good <= 1'b0;
      clock_lost <= 1'b0;
      good_run   <= '0;
    end else begin
      clock_lost <= 1'b0;
      if (window_end) begin
        if (!window_good) begin
          good_run   <= '0;
          clock_good <= 1'b0;
          clock_lost <= clock_good;
        end else if (good_run == $bits(good_run)'(GOOD_WINDOWS - 1)) begin
          clock_good <= 1'b1;
        end else begin
          good_run <= good_run + 1'b1;
        end
      end
    end
  end

endmodule
