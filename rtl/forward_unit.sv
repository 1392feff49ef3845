// ============================================================================
// forward_unit.sv : variant B strip-and-forward unit
// ============================================================================

module forward_unit #(
  parameter int LAG             = 150,
  parameter int DATA_DEPTH_LOG2 = 9
) (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       rx_frame_start,
  input  logic       rx_frame_abort,
  input  logic       rx_byte_valid,
  input  logic [7:0] rx_byte,
  input  logic       rx_byte_er,
  input  logic       rx_frame_end,
  input  logic       rx_fcs_ok,

  input  logic       tx_clk,
  input  logic       tx_rst_n,
  output logic       tx_valid,
  input  logic       tx_ready,
  output logic [7:0] tx_data,
  output logic       tx_last,
  output logic       tx_error,
  output logic       tx_bad_fcs
);

  // The output ends no earlier than 4 byte times after the input FCS, which
  // gives D >= N - (LAG - 4) data bytes for a stripped frame.
  localparam int STRIP_FLOOR = LAG - 4;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic       rx_event_valid, rx_event_ready, rx_event_drop;
  logic       rx_data_valid, rx_data_ready;
  logic [9:0] rx_data_entry;

  // The byte stream of the MAC is registered as a whole before the strip
  // logic, which takes the MAC's decode off the path into the FIFO write.
  // Every input moves by the same cycle, so the lag between the start event
  // and the data is unchanged.
  logic       in_frame_start, in_frame_abort, in_byte_valid, in_byte_er;
  logic       in_frame_end, in_fcs_ok;
  logic [7:0] in_byte;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      in_frame_start <= 1'b0;
      in_frame_abort <= 1'b0;
      in_byte_valid  <= 1'b0;
      in_frame_end   <= 1'b0;
    end else begin
      in_frame_start <= rx_frame_start;
      in_frame_abort <= rx_frame_abort;
      in_byte_valid  <= rx_byte_valid;
      in_frame_end   <= rx_frame_end;
    end
  end

  always_ff @(posedge rx_clk) begin
    in_byte    <= rx_byte;
    in_byte_er <= rx_byte_er;
    in_fcs_ok  <= rx_fcs_ok;
  end

  forward_rx #(.STRIP_FLOOR(STRIP_FLOOR)) u_rx (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .frame_start (in_frame_start),
    .frame_abort (in_frame_abort),
    .byte_valid  (in_byte_valid),
    .byte_data   (in_byte),
    .byte_error  (in_byte_er),
    .frame_end   (in_frame_end),
    .fcs_ok      (in_fcs_ok),
    .event_valid (rx_event_valid),
    .event_ready (rx_event_ready),
    .event_drop  (rx_event_drop),
    .data_valid  (rx_data_valid),
    .data_ready  (rx_data_ready),
    .data_entry  (rx_data_entry)
  );

  // ==========================================================================
  // Clock crossing
  // ==========================================================================

  // Both read sides are held in reset while the receive side is, which
  // flushes the two FIFOs together even when the receive clock has stopped.
  logic       rx_alive, tx_fifo_rst_n;
  logic       tx_event_valid, tx_event_ready, tx_event_drop;
  logic       tx_data_valid, tx_data_ready;
  logic [9:0] tx_data_entry;

  sync_bit u_sync_rx_alive (.clk(tx_clk), .rst_n(tx_rst_n), .d(rx_rst_n), .q(rx_alive));

  assign tx_fifo_rst_n = tx_rst_n & rx_alive;

  // Fill levels are not used, both FIFOs are deeper than the lag needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]               event_level;
  logic [DATA_DEPTH_LOG2:0] data_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(3)) u_event_fifo (
    .wclk(rx_clk), .wrst_n(rx_rst_n),
    .wvalid(rx_event_valid), .wready(rx_event_ready), .wdata(rx_event_drop), .wlevel(event_level),
    .rclk(tx_clk), .rrst_n(tx_fifo_rst_n),
    .rvalid(tx_event_valid), .rready(tx_event_ready), .rdata(tx_event_drop));

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(DATA_DEPTH_LOG2)) u_data_fifo (
    .wclk(rx_clk), .wrst_n(rx_rst_n),
    .wvalid(rx_data_valid), .wready(rx_data_ready), .wdata(rx_data_entry), .wlevel(data_level),
    .rclk(tx_clk), .rrst_n(tx_fifo_rst_n),
    .rvalid(tx_data_valid), .rready(tx_data_ready), .rdata(tx_data_entry));

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  forward_tx #(.LAG(LAG)) u_tx (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .rx_alive    (rx_alive),
    .event_valid (tx_event_valid),
    .event_ready (tx_event_ready),
    .event_drop  (tx_event_drop),
    .data_valid  (tx_data_valid),
    .data_ready  (tx_data_ready),
    .data_entry  (tx_data_entry),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_last     (tx_last),
    .tx_error    (tx_error),
    .tx_bad_fcs  (tx_bad_fcs)
  );

endmodule
