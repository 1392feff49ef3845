// ============================================================================
// usb_fifo_phy.sv : synchronous 245 FIFO master, usb_clk domain
// ============================================================================

module usb_fifo_phy #(
  parameter int BURST = 64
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

  state_e     state;
  logic       drive;
  logic [7:0] out_byte;
  logic       out_full;
  logic       last_read;
  logic [$clog2(BURST)-1:0] burst;
  logic       burst_end;

  // ==========================================================================
  // Pins
  // ==========================================================================

  assign usb_data = drive ? out_byte : 'z;

  // Bytes are taken straight from the pins on the edge where RD# and RXF#
  // are both low, because the bridge updates RXF# and the data together.
  always_ff @(posedge clk) begin
    if (!rst_n) rx_valid <= 1'b0;
    else        rx_valid <= !usb_rd_n && !usb_rxf_n;
    rx_data <= usb_data;
  end

  // ==========================================================================
  // Direction control
  // ==========================================================================

  logic want_read, want_write, start_read, start_write, written;

  assign want_read   = !usb_rxf_n && rx_room;
  assign want_write  = !usb_txe_n && (out_full || tx_valid);
  assign start_read  = state == IDLE && want_read && (!want_write || !last_read);
  assign start_write = state == IDLE && want_write && !start_read;
  assign written     = state == WRITE && !usb_txe_n;
  assign burst_end   = &burst;

  // Pop when the output register is free or its byte goes out this edge
  assign tx_ready = (start_write && !out_full) || (written && tx_valid && !burst_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      usb_oe_n  <= 1'b1;
      usb_rd_n  <= 1'b1;
      usb_wr_n  <= 1'b1;
      drive     <= 1'b0;
      out_full  <= 1'b0;
      last_read <= 1'b0;
      burst     <= '0;
    end else begin
      case (state)
        // Each direction change passes through here with the bus released
        // for one cycle, so the two drivers never overlap.
        IDLE: begin
          burst <= '0;
          if (start_read) begin
            usb_oe_n  <= 1'b0;
            last_read <= 1'b1;
            state     <= READ_TURN;
          end else if (start_write) begin
            drive     <= 1'b1;
            usb_wr_n  <= 1'b0;
            out_full  <= 1'b1;
            last_read <= 1'b0;
            state     <= WRITE;
          end
        end

        READ_TURN: begin
          if (want_read) begin
            usb_rd_n <= 1'b0;
            state    <= READ;
          end else begin
            usb_oe_n <= 1'b1;
            state    <= IDLE;
          end
        end

        READ: begin
          burst <= burst + 1'b1;
          if (!want_read || burst_end) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            state    <= IDLE;
          end
        end

        WRITE: begin
          burst <= burst + 1'b1;
          if (written && tx_valid && !burst_end) begin
            out_full <= 1'b1;
          end else begin
            if (written) out_full <= 1'b0;
            usb_wr_n <= 1'b1;
            drive    <= 1'b0;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Output byte
  always_ff @(posedge clk) begin
    if (tx_ready) out_byte <= tx_data;
  end

endmodule
