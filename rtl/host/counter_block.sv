// ============================================================================
// counter_block.sv : event counters in block RAM with pending sums
// ============================================================================

module counter_block
  import tsa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [PORTS-1:0][PORT_CNT-1:0]      port_events,
  input  logic [PORTS-1:0][15:0]              port_bytes,
  input  logic [GLOBAL_CNT-1:0][3:0]          global_inc,

  input  logic                                reg_rd_valid,
  input  logic [7:0]                          reg_rd_index,
  output logic                                reg_rd_done,

  input  logic                                snap_rd_valid,
  input  logic [7:0]                          snap_rd_index,
  output logic                                snap_rd_done,

  output logic [31:0]                         rd_data
);

  localparam int COUNTERS   = PORTS * PORT_CNT + GLOBAL_CNT;
  localparam int INDEX_BITS = $clog2(COUNTERS);

  // Every counter is visited once per COUNTERS cycles. A global counter may
  // add 15 in every cycle, so its pending sum holds 144 x 15. A port event
  // comes at most once per frame, and frames of one port are at least five
  // core cycles apart, so 31 events and 31 byte counts per visit are enough.
  localparam int SWEEP_BITS  = $clog2(COUNTERS + 1);
  localparam int EVENT_BITS  = 5;
  localparam int BYTES_BITS  = 16 + EVENT_BITS;
  localparam int GLOBAL_BITS = 4 + SWEEP_BITS;

  // The sweep steps by the inverse of 11 modulo 144, so counter c + 1 comes
  // 11 cycles after counter c and a reader walking in address order is
  // served on every pass instead of once per rotation.
  localparam int STEP = 131;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [INDEX_BITS-1:0] sweep, ahead, index_s1, index_s2;
  logic                  valid_s1, valid_s2, primed;
  logic [INDEX_BITS:0]   stepped;
  logic [INDEX_BITS:0]   written;

  // ahead runs one step in front of sweep, so the selection below can start
  // a cycle early from a register.
  assign stepped = {1'b0, ahead} + (INDEX_BITS+1)'(STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep    <= '0;
      ahead    <= INDEX_BITS'(STEP);
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      written  <= '0;
      primed   <= 1'b0;
    end else begin
      sweep    <= ahead;
      ahead    <= stepped >= (INDEX_BITS+1)'(COUNTERS) ? INDEX_BITS'(stepped - (INDEX_BITS+1)'(COUNTERS))
                                                       : stepped[INDEX_BITS-1:0];
      valid_s1 <= 1'b1;
      valid_s2 <= valid_s1;
      if (valid_s2 && !primed) written <= written + 1'b1;
      if (written == (INDEX_BITS+1)'(COUNTERS - 1) && valid_s2) primed <= 1'b1;
    end
    index_s1 <= sweep;
    index_s2 <= index_s1;
  end

  // ==========================================================================
  // Pending sums
  // ==========================================================================

  logic [EVENT_BITS-1:0]  pending_event  [PORTS][PORT_CNT];
  logic [BYTES_BITS-1:0]  pending_bytes  [PORTS];
  logic [GLOBAL_BITS-1:0] pending_global [GLOBAL_CNT];
  logic [BYTES_BITS-1:0]  taken;

  // The swept counter restarts from this cycle's events, so nothing that
  // arrives while it is folded into the RAM is lost.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar i = 0; i < PORT_CNT; i++) begin : g_event
      always_ff @(posedge clk) begin
        if (!rst_n)
          pending_event[p][i] <= '0;
        else if (sweep == INDEX_BITS'(p * PORT_CNT + i))
          pending_event[p][i] <= EVENT_BITS'(port_events[p][i]);
        else
          pending_event[p][i] <= pending_event[p][i] + EVENT_BITS'(port_events[p][i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending_bytes[p] <= '0;
      else if (sweep == INDEX_BITS'(p * PORT_CNT + PC_RX_BYTES))
        pending_bytes[p] <= port_events[p][PC_RX_BYTES] ? BYTES_BITS'(port_bytes[p]) : '0;
      else if (port_events[p][PC_RX_BYTES])
        pending_bytes[p] <= pending_bytes[p] + BYTES_BITS'(port_bytes[p]);
    end
  end

  for (genvar g = 0; g < GLOBAL_CNT; g++) begin : g_global
    always_ff @(posedge clk) begin
      if (!rst_n)
        pending_global[g] <= '0;
      else if (sweep == INDEX_BITS'(PORTS * PORT_CNT + g))
        pending_global[g] <= GLOBAL_BITS'(global_inc[g]);
      else
        pending_global[g] <= pending_global[g] + GLOBAL_BITS'(global_inc[g]);
    end
  end

  // Port counters are selected in two steps. The first picks, for every
  // port, the counter that the sweep reaches next, with this cycle's events
  // added. That sum is exact because the counter is not the one swept now.
  // The second picks the port. Global counters are selected in one step,
  // because some of their increments come late from the readout engine.
  logic [BYTES_BITS-1:0] port_next [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_next
    always_ff @(posedge clk) begin
      if (!rst_n)
        port_next[p] <= '0;
      else if (ahead[3:0] == 4'(PC_RX_BYTES))
        port_next[p] <= port_events[p][PC_RX_BYTES] ? pending_bytes[p] + BYTES_BITS'(port_bytes[p]) : pending_bytes[p];
      else
        port_next[p] <= BYTES_BITS'(EVENT_BITS'(pending_event[p][ahead[3:0]] + EVENT_BITS'(port_events[p][ahead[3:0]])));
    end
  end

  always_ff @(posedge clk) begin
    if (sweep >= INDEX_BITS'(PORTS * PORT_CNT))
      taken <= BYTES_BITS'(pending_global[4'(sweep - INDEX_BITS'(PORTS * PORT_CNT))]);
    else
      taken <= port_next[sweep[6:4]];
  end

  // ==========================================================================
  // Counter RAM
  // ==========================================================================

  logic [31:0] memory [0:255];
  logic [31:0] stored, stored_s2;
  logic [BYTES_BITS-1:0] taken_s2;
  logic [31:0] sum;

  always_ff @(posedge clk) begin
    stored <= memory[sweep];
  end

  always_ff @(posedge clk) begin
    stored_s2 <= stored;
    taken_s2  <= taken;
  end

  // RAM contents are unknown after reset, so the first pass writes only the
  // pending sums.
  assign sum = (primed ? stored_s2 : 32'd0) + 32'(taken_s2);

  always_ff @(posedge clk) begin
    if (valid_s2) memory[index_s2] <= sum;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // A shadow copy takes every write of the sweep, so a read is answered in
  // two cycles instead of waiting for the sweep to reach its counter. The
  // value read lags the events by at most one sweep of 144 cycles.
  logic [31:0] shadow [0:255];
  logic        read_busy, read_for_register;
  logic [7:0]  read_index;

  always_ff @(posedge clk) begin
    if (valid_s2) shadow[index_s2] <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy    <= 1'b0;
      reg_rd_done  <= 1'b0;
      snap_rd_done <= 1'b0;
    end else begin
      reg_rd_done  <= 1'b0;
      snap_rd_done <= 1'b0;
      if (read_busy) begin
        read_busy    <= 1'b0;
        reg_rd_done  <= read_for_register;
        snap_rd_done <= !read_for_register;
      end else if (reg_rd_valid && !reg_rd_done && primed) begin
        read_busy         <= 1'b1;
        read_for_register <= 1'b1;
        read_index        <= reg_rd_index;
      end else if (snap_rd_valid && !snap_rd_done && primed) begin
        read_busy         <= 1'b1;
        read_for_register <= 1'b0;
        read_index        <= snap_rd_index;
      end
    end
    rd_data <= shadow[read_index];
  end

endmodule
