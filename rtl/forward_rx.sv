// ============================================================================
// forward_rx.sv : receive-side header scan and stack strip
// ============================================================================

module forward_rx #(
  parameter int STRIP_FLOOR = 146
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_start,
  input  logic       frame_abort,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_error,
  input  logic       frame_end,
  input  logic       fcs_ok,

  output logic       event_valid,
  input  logic       event_ready,
  output logic       event_drop,

  output logic       data_valid,
  input  logic       data_ready,
  output logic [9:0] data_entry
);

  // Bytes leave the delay line seven arrivals late. A shim is stripped only
  // when byte stack + 7 has arrived, because the shim must lie wholly before
  // the FCS, and the same delay keeps the FCS out of the output.
  localparam int          LINE        = 7;
  localparam int          MIN_FRAME   = 64;
  localparam logic [15:0] ETH_IPV4    = 16'h0800;
  localparam logic [15:0] ETH_VLAN    = 16'h8100;
  localparam logic [15:0] ETH_QINQ    = 16'h88A8;
  localparam logic [15:0] ETH_TAG     = 16'h9100;
  localparam logic [15:0] SIGNATURE   = 16'hB1D5;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic        active;
  logic [16:0] count;
  logic [7:0]  line [LINE];
  logic [7:0]  previous;
  logic        outer_tag, inner_tag, ip_type, version_ok, candidate, signature_high, signature_ok, strip;
  logic [3:0]  ihl;
  logic [16:0] remaining;
  logic [7:0]  beyond;
  logic        at_line, past_floor;
  logic        line_full;
  logic        error_seen;
  logic        hold_valid;
  logic [7:0]  hold;

  logic [3:0][7:0] tail;
  logic [2:0]  tail_count;
  logic        tail_bad;

  logic        arrive, exit_byte, strip_now, emit_zero, emit;
  logic [7:0]  emit_value;
  logic [4:0]  l3;
  logic [15:0] type_field;
  logic        frame_bad;

  assign arrive     = active && byte_valid;
  assign l3         = inner_tag ? 5'd22 : outer_tag ? 5'd18 : 5'd14;
  assign type_field = {previous, byte_data};
  assign exit_byte  = arrive && line_full;
  assign strip_now  = strip || (signature_ok && at_line);
  assign emit_zero  = arrive && strip && past_floor;
  assign emit       = (exit_byte && !strip_now) || emit_zero;
  assign emit_value = emit_zero ? 8'h00 : line[LINE-1];
  assign frame_bad  = !fcs_ok || error_seen;

  // ==========================================================================
  // Event and data writes
  // ==========================================================================

  // A stripped frame writes its last entry in the frame_end cycle, one frame
  // time after its start event. The transmit side needs that entry about
  // four cycles later, so no register may be added on this path.
  logic close_strip;

  assign close_strip = active && frame_end && strip;

  always_comb begin
    event_valid = 1'b0;
    event_drop  = 1'b0;
    if (frame_start) begin
      event_valid = data_ready;
    end else if (active && (frame_abort || (frame_end && count < 17'(MIN_FRAME)))) begin
      event_valid = 1'b1;
      event_drop  = 1'b1;
    end

    data_valid = 1'b0;
    data_entry = {2'b00, hold};
    if (tail_count != 3'd0) begin
      data_valid = 1'b1;
      data_entry = {tail_count == 3'd1, tail_bad && tail_count == 3'd1, tail[0]};
    end else if (close_strip) begin
      data_valid = 1'b1;
      data_entry = {1'b1, frame_bad, hold};
    end else if (emit && hold_valid) begin
      data_valid = 1'b1;
    end
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  // Both FIFOs must be open at the start, so a frame is written whole or not
  // at all. A write refused later only happens while the transmit side
  // flushes both FIFOs, and the rest of the frame is then dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= event_ready && data_ready;
    end else if (frame_abort || frame_end || (data_valid && !data_ready && tail_count == 3'd0)) begin
      active <= 1'b0;
    end
  end

  // byte count, delay line and error flag
  always_ff @(posedge clk) begin
    if (frame_start) begin
      count      <= '0;
      line_full  <= 1'b0;
      error_seen <= 1'b0;
    end else if (arrive) begin
      if (count != '1) count <= count + 1'b1;
      if (count == 17'(LINE - 1)) line_full <= 1'b1;
      if (byte_error) error_seen <= 1'b1;
    end

    if (arrive) begin
      line[0]  <= byte_data;
      for (int i = 1; i < LINE; i++) line[i] <= line[i-1];
      previous <= byte_data;
    end
  end

  // ==========================================================================
  // Header scan
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (frame_start) begin
      outer_tag      <= 1'b0;
      inner_tag      <= 1'b0;
      ip_type        <= 1'b0;
      version_ok     <= 1'b0;
      candidate      <= 1'b0;
      signature_high <= 1'b0;
      signature_ok   <= 1'b0;
      strip          <= 1'b0;
    end else if (arrive) begin
      // VLAN tags
      if (count == 17'd13) begin
        outer_tag <= type_field == ETH_QINQ || type_field == ETH_VLAN || type_field == ETH_TAG;
        ip_type   <= type_field == ETH_IPV4;
      end
      if (count == 17'd17 && outer_tag) begin
        inner_tag <= type_field == ETH_VLAN;
        ip_type   <= type_field == ETH_IPV4;
      end
      if (count == 17'd21 && inner_tag) ip_type <= type_field == ETH_IPV4;

      if (count == 17'(l3)) begin
        version_ok <= byte_data[7:4] == 4'd4 && byte_data[3:0] >= 4'd5;
        ihl        <= byte_data[3:0];
      end

      // The total length gives the distance to the stack, which is at
      // least 16 bytes further on.
      if (count == 17'(l3) + 17'd3) begin
        candidate <= ip_type && version_ok && {previous, byte_data} >= {10'd0, ihl, 2'b00};
        remaining <= 17'({previous, byte_data}) - 17'd4;
      end else if (candidate && remaining != '0) begin
        remaining <= remaining - 1'b1;
      end

      if (candidate && remaining == '0 && beyond == '0) signature_high <= byte_data == SIGNATURE[15:8];
      if (beyond == 8'd1) signature_ok <= signature_high && byte_data == SIGNATURE[7:0];
      if (strip_now)      strip        <= 1'b1;
    end
  end

  // byte position after the shim start, saturating. Its two compares are
  // registered with it, which keeps the carry chain off the path into the
  // data FIFO.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      beyond     <= '0;
      at_line    <= LINE == 0;
      past_floor <= STRIP_FLOOR == 0;
    end else if (arrive && candidate && remaining == '0 && beyond != '1) begin
      beyond     <= beyond + 1'b1;
      at_line    <= beyond + 1'b1 == 8'(LINE);
      past_floor <= beyond + 1'b1 >= 8'(STRIP_FLOOR);
    end
  end

  // ==========================================================================
  // Output entries
  // ==========================================================================

  // The newest entry waits in hold until the frame is known to go on, so
  // the last one can carry the end and bad-FCS flags.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      hold_valid <= 1'b0;
    end else if (emit) begin
      hold_valid <= 1'b1;
      hold       <= emit_value;
    end
  end

  // At the end of a kept frame the hold entry and the data bytes still in
  // the delay line are written from tail, the last one flagged. A frame
  // that wrote nothing still gets one entry so the transmit side can skip it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (active && (frame_abort || (frame_end && !strip))) begin
      tail_bad <= frame_bad;
      if (frame_abort || count < 17'd5) begin
        tail_count <= 3'd1;
      end else if (count >= 17'd8) begin
        tail       <= {line[4], line[5], line[6], hold};
        tail_count <= 3'd4;
      end else if (count == 17'd7) begin
        tail       <= {8'h00, line[4], line[5], line[6]};
        tail_count <= 3'd3;
      end else if (count == 17'd6) begin
        tail       <= {8'h00, 8'h00, line[4], line[5]};
        tail_count <= 3'd2;
      end else begin
        tail       <= {8'h00, 8'h00, 8'h00, line[4]};
        tail_count <= 3'd1;
      end
    end else if (tail_count != 3'd0) begin
      if (!data_ready) begin
        tail_count <= '0;
      end else begin
        tail_count <= tail_count - 1'b1;
        for (int i = 0; i < 3; i++) tail[i] <= tail[i+1];
      end
    end
  end

endmodule
