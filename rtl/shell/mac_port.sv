// ============================================================================
// mac_port.sv : RGMII receive port with core-side frame stream
// ============================================================================

module mac_port
  import tsa_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 9,
  parameter int RX_DELAY        = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       por_n,

  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       rx_rst_n,
  output logic       rx_hold,

  output logic       mac_valid,
  input  logic       mac_ready,
  output mac_word_t  mac_word,
  output logic       clock_lost,
  output logic       port_up,

  output logic       rx_clk_out,
  output logic       rx_frame_start,
  output logic       rx_frame_abort,
  output logic       rx_byte_valid,
  output logic [7:0] rx_byte,
  output logic       rx_byte_er,
  output logic       rx_frame_end,
  output logic       rx_fcs_ok
);

  // ==========================================================================
  // Input DDR registers
  // ==========================================================================

  logic [3:0] rise_data, fall_data;
  logic       rise_ctl, fall_ctl;

  // Each input passes a DELAYG of RX_DELAY taps, which moves the data by
  // the routed insertion delay of its receive clock (I/O Timing Budget,
  // section 3).
  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) u_delay (.A(rgmii_rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F u_iddr (.D(rxd_delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0),
                    .Q0(rise_data[i]), .Q1(fall_data[i]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY)) u_delay_ctl (.A(rgmii_rx_ctl), .Z(rx_ctl_delayed));
  IDDRX1F u_iddr_ctl (.D(rx_ctl_delayed), .SCLK(rgmii_rxc), .RST(1'b0),
                      .Q0(rise_ctl), .Q1(fall_ctl));

  // ==========================================================================
  // Receive domain
  // ==========================================================================

  logic      rx_wvalid, rx_wready;
  mac_word_t rx_wdata;

  mac_rx u_mac_rx (
    .clk(rgmii_rxc), .rst_n(rx_rst_n),
    .rise_data, .fall_data, .rise_ctl, .fall_ctl,
    .wvalid(rx_wvalid), .wready(rx_wready), .wdata(rx_wdata),
    .frame_start(rx_frame_start), .frame_abort(rx_frame_abort),
    .byte_valid(rx_byte_valid), .byte_data(rx_byte), .byte_error(rx_byte_er),
    .frame_end(rx_frame_end), .frame_fcs_ok(rx_fcs_ok));

  assign rx_clk_out = rgmii_rxc;

  // ==========================================================================
  // Clock check and port state
  // ==========================================================================

  logic clock_good, rx_running, port_up_q;

  rx_clock_monitor u_monitor (
    .clk(clk), .rst_n(rst_n), .por_n(por_n), .rx_clk(rgmii_rxc),
    .clock_good(clock_good), .clock_lost(clock_lost));

  sync_bit u_sync_rx_reset (.clk(clk), .rst_n(rst_n), .d(rx_rst_n), .q(rx_running));

  assign rx_hold = !clock_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up   <= 1'b0;
      port_up_q <= 1'b0;
    end else begin
      port_up   <= clock_good & rx_running;
      port_up_q <= port_up;
    end
  end

  // ==========================================================================
  // Clock crossing
  // ==========================================================================

  // The read side is held in reset while the port is down, which flushes the
  // FIFO from the core side even when the receive clock has stopped.
  logic      fifo_rvalid, fifo_rready;
  mac_word_t fifo_rdata;

  // The level is not needed here, overflow shows as a refused write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIFO_DEPTH_LOG2:0] fifo_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH($bits(mac_word_t)), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wclk(rgmii_rxc), .wrst_n(rx_rst_n),
    .wvalid(rx_wvalid), .wready(rx_wready), .wdata(rx_wdata), .wlevel(fifo_level),
    .rclk(clk), .rrst_n(rst_n & port_up),
    .rvalid(fifo_rvalid), .rready(fifo_rready), .rdata(fifo_rdata));

  // ==========================================================================
  // Frame closing
  // ==========================================================================

  // The FIFO head is registered first, to keep the block RAM output out of
  // the read-pointer path.
  logic      head_valid, head_leave;
  mac_word_t head;

  assign fifo_rready = !head_valid || head_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) head_valid <= 1'b0;
    else if (fifo_rready) head_valid <= fifo_rvalid;
    if (fifo_rready) head <= fifo_rdata;
  end

  // A frame cut by a port drop, or followed by a new start without its
  // status word, is closed here with an aborted status word.
  logic        out_valid, in_frame, abort_pending, restart, orphan, inject, take, send;
  logic [15:0] frame_bytes;
  mac_word_t   abort_word, next_word;

  assign restart    = head_valid && !head.status && head.sop && in_frame;
  assign orphan     = head_valid && !head.status && !head.sop && !in_frame;
  assign inject     = restart || (abort_pending && !head_valid);
  assign take       = !out_valid || mac_ready;
  assign send       = take && (inject || (head_valid && !orphan));
  assign head_leave = orphan || (take && !inject);
  assign next_word  = inject ? abort_word : head;

  always_comb begin
    abort_word                  = '0;
    abort_word.status           = 1'b1;
    abort_word.data[15:0]       = frame_bytes;
    abort_word.data[ST_ABORTED] = 1'b1;
  end

  // Output register. Valid drops with the asynchronous reset assertion, not
  // at the next clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n)    out_valid <= 1'b0;
    else if (take) out_valid <= send;
    if (take) mac_word <= next_word;
  end

  assign mac_valid = out_valid && rst_n;

  // frame tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      abort_pending <= 1'b0;
      frame_bytes   <= '0;
    end else begin
      if (port_up_q && !port_up && in_frame) abort_pending <= 1'b1;

      if (send) begin
        if (next_word.status) begin
          in_frame      <= 1'b0;
          abort_pending <= 1'b0;
        end else begin
          in_frame    <= 1'b1;
          frame_bytes <= (next_word.sop ? 16'd0 : frame_bytes) + 16'(next_word.nbytes_m1) + 16'd1;
        end
      end
    end
  end

endmodule
