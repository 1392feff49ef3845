// ============================================================================
// usb_fifo_phy.sv : synchronous 245 FIFO master, usb_clk domain
// ============================================================================

module usb_fifo_phy #(
  parameter int BURST      = 64,
  parameter int DATA_DELAY = 96,
  parameter int FLAG_DELAY = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_room,

  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       tx_ready
);

  typedef enum logic [1:0] {IDLE, READ_TURN, READ, WRITE} state_e;

  state_e     state, state_next;
  logic       drive, drive_next;
  logic       rd_n, rd_n_next;
  logic       wr_n, wr_n_next;
  logic       oe_n, oe_n_next;
  logic [7:0] out_byte, out_byte_next;
  logic       out_full, out_full_next;
  logic       last_read, last_read_next;
  logic [$clog2(BURST)-1:0] burst, burst_next;
  logic       burst_end;

  logic       rxf_n, txe_n;

  // ==========================================================================
  // Input pins
  // ==========================================================================

  // Every input passes a DELAYG. usb_clk reaches the flops through its pin
  // and the global network later than the data, so the delay restores the
  // hold margin (I/O Timing Budget, section 6). The flags feed fabric logic
  // and take fewer taps than the data, which has an I/O register.
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(FLAG_DELAY)) u_delay_rxf (.A(usb_rxf_n), .Z(rxf_n));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(FLAG_DELAY)) u_delay_txe (.A(usb_txe_n), .Z(txe_n));

  // ==========================================================================
  // Data pins
  // ==========================================================================

  // Output byte, its enable and the input byte are flops that nextpnr packs
  // into the I/O cell of each pin (syn_useioff). The three flops of a cell
  // must share one set/reset net, so none has a reset of its own and the
  // enable takes reset through drive_next. It starts at 1, a released bus.
  (* syn_useioff *) logic [7:0] pin_out;
  (* syn_useioff *) logic [7:0] pin_in;
  logic [7:0]                   pin_in_delayed;

  always_ff @(posedge clk) begin
    pin_out <= out_byte_next;
    pin_in  <= pin_in_delayed;
  end

  // The keep stops synthesis from merging the eight equal enables into one
  for (genvar i = 0; i < 8; i++) begin : g_data
    (* syn_useioff *) logic pin_t = 1'b1;

    (* keep *) always_ff @(posedge clk)
      pin_t <= !drive_next;

    logic pad_in;

    BB     u_pad   (.I(pin_out[i]), .T(pin_t), .O(pad_in), .B(usb_data[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) u_delay (.A(pad_in), .Z(pin_in_delayed[i]));
  end

  assign rx_data = pin_in;

  // ==========================================================================
  // Strobe pins
  // ==========================================================================

  // The state machine keeps its own copy of each strobe, because a flop in
  // an I/O cell drives only its pin.
  (* syn_useioff *) logic pin_rd_n = 1'b1;
  (* syn_useioff *) logic pin_wr_n = 1'b1;
  (* syn_useioff *) logic pin_oe_n = 1'b1;

  always_ff @(posedge clk) begin
    pin_rd_n <= rd_n_next;
    pin_wr_n <= wr_n_next;
    pin_oe_n <= oe_n_next;
  end

  assign usb_rd_n = pin_rd_n;
  assign usb_wr_n = pin_wr_n;
  assign usb_oe_n = pin_oe_n;

  // ==========================================================================
  // Receive
  // ==========================================================================

  // A byte is taken on the edge where RD# and RXF# are both low, because the
  // bridge updates RXF# and the data together. The data register in the I/O
  // cell samples on the same edge, so rx_valid and rx_data line up.
  always_ff @(posedge clk) begin
    if (!rst_n) rx_valid <= 1'b0;
    else        rx_valid <= !rd_n && !rxf_n;
  end

  // ==========================================================================
  // Direction control
  // ==========================================================================

  logic want_read, want_write, start_read, start_write, written;

  assign want_read   = !rxf_n && rx_room;
  assign want_write  = !txe_n && (out_full || tx_valid);
  assign start_read  = state == IDLE && want_read && (!want_write || !last_read);
  assign start_write = state == IDLE && want_write && !start_read;
  assign written     = state == WRITE && !txe_n;
  assign burst_end   = &burst;

  // Pop when the output register is free or its byte goes out this edge
  assign tx_ready = (start_write && !out_full) || (written && tx_valid && !burst_end);

  always_comb begin
    state_next     = state;
    drive_next     = drive;
    rd_n_next      = rd_n;
    wr_n_next      = wr_n;
    oe_n_next      = oe_n;
    out_full_next  = out_full;
    last_read_next = last_read;
    burst_next     = burst;
    out_byte_next  = tx_ready ? tx_data : out_byte;

    case (state)
      // Each direction change passes through here with the bus released
      // for one cycle, so the two drivers never overlap.
      IDLE: begin
        burst_next = '0;
        if (start_read) begin
          oe_n_next      = 1'b0;
          last_read_next = 1'b1;
          state_next     = READ_TURN;
        end else if (start_write) begin
          drive_next     = 1'b1;
          wr_n_next      = 1'b0;
          out_full_next  = 1'b1;
          last_read_next = 1'b0;
          state_next     = WRITE;
        end
      end

      READ_TURN: begin
        if (want_read) begin
          rd_n_next  = 1'b0;
          state_next = READ;
        end else begin
          oe_n_next  = 1'b1;
          state_next = IDLE;
        end
      end

      READ: begin
        burst_next = burst + 1'b1;
        if (!want_read || burst_end) begin
          rd_n_next  = 1'b1;
          oe_n_next  = 1'b1;
          state_next = IDLE;
        end
      end

      WRITE: begin
        burst_next = burst + 1'b1;
        if (written && tx_valid && !burst_end) begin
          out_full_next = 1'b1;
        end else begin
          if (written) out_full_next = 1'b0;
          wr_n_next  = 1'b1;
          drive_next = 1'b0;
          state_next = IDLE;
        end
      end

      default: state_next = IDLE;
    endcase

    // Reset of the I/O cell registers
    if (!rst_n) begin
      drive_next = 1'b0;
      rd_n_next  = 1'b1;
      wr_n_next  = 1'b1;
      oe_n_next  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      oe_n      <= 1'b1;
      rd_n      <= 1'b1;
      wr_n      <= 1'b1;
      drive     <= 1'b0;
      out_full  <= 1'b0;
      last_read <= 1'b0;
      burst     <= '0;
    end else begin
      state     <= state_next;
      oe_n      <= oe_n_next;
      rd_n      <= rd_n_next;
      wr_n      <= wr_n_next;
      drive     <= drive_next;
      out_full  <= out_full_next;
      last_read <= last_read_next;
      burst     <= burst_next;
    end
  end

  always_ff @(posedge clk) begin
    out_byte <= out_byte_next;
  end

endmodule
