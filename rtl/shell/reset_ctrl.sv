// ============================================================================
// reset_ctrl.sv : per-domain resets and USB clock check
// ============================================================================

module reset_ctrl #(
  parameter int POR_CYCLES  = 4096,
  parameter int USB_TIMEOUT = 64
) (
  input  logic       clk_ref,
  input  logic       clk_core,
  input  logic       clk_tx,
  input  logic       usb_clk,
  input  logic [7:0] rx_clk,
  input  logic       lock_tx,
  input  logic       lock_core,
  input  logic [7:0] rx_hold,

  output logic       por_n,
  output logic       rst_core_n,
  output logic       rst_tx_n,
  output logic       rst_usb_n,
  output logic [7:0] rst_rx_n
);

  // ==========================================================================
  // Power-on delay
  // ==========================================================================

  // Counts reference cycles from core PLL lock. A loss of that lock starts
  // the delay again and so resets every domain.
  logic                          ref_rst_n;
  logic [$clog2(POR_CYCLES)-1:0] por_count;
  logic                          por_done;

  reset_sync u_ref_reset (.clk(clk_ref), .arst_n(lock_core), .rst_n(ref_rst_n));

  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      por_count <= '0;
      por_done  <= 1'b0;
    end else if (!por_done) begin
      por_count <= por_count + 1'b1;
      por_done  <= por_count == $bits(por_count)'(POR_CYCLES - 1);
    end
  end

  assign por_n = por_done;

  // ==========================================================================
  // USB clock check
  // ==========================================================================

  // usb_clk divided by four gives an edge every two USB cycles, which the
  // core clock can sample. A quiet spell of USB_TIMEOUT core cycles holds
  // the USB domain in reset until edges return.
  logic [1:0]                     usb_divider;
  logic                           usb_divider_rst_n;
  logic                           usb_toggle, usb_toggle_q;
  logic [$clog2(USB_TIMEOUT)-1:0] usb_quiet;
  logic                           usb_stopped;

  reset_sync u_usb_divider_reset (.clk(usb_clk), .arst_n(por_done), .rst_n(usb_divider_rst_n));

  always_ff @(posedge usb_clk or negedge usb_divider_rst_n) begin
    if (!usb_divider_rst_n) usb_divider <= '0;
    else                    usb_divider <= usb_divider + 1'b1;
  end

  sync_bit u_sync_usb_toggle (.clk(clk_core), .rst_n(rst_core_n), .d(usb_divider[1]),
                              .q(usb_toggle));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      usb_toggle_q <= 1'b0;
      usb_quiet    <= '0;
      usb_stopped  <= 1'b0;
    end else begin
      usb_toggle_q <= usb_toggle;
      if (usb_toggle != usb_toggle_q) begin
        usb_quiet   <= '0;
        usb_stopped <= 1'b0;
      end else if (usb_quiet == $bits(usb_quiet)'(USB_TIMEOUT - 1)) begin
        usb_stopped <= 1'b1;
      end else begin
        usb_quiet <= usb_quiet + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reset requests
  // ==========================================================================

  // Active-high asynchronous requests, one net per domain. Testbenches force
  // these nets to reset a single domain.
  // Nets rather than variables, so a testbench can force one domain's request
  wire       rst_req_core = !por_done || !lock_core;
  wire       rst_req_tx   = !por_done || !lock_tx;
  wire       rst_req_usb  = !por_done || usb_stopped;
  wire [7:0] rst_req_rx   = {8{!por_done}} | rx_hold;

  // ==========================================================================
  // Domain resets
  // ==========================================================================

  reset_sync u_core_reset (.clk(clk_core), .arst_n(!rst_req_core), .rst_n(rst_core_n));
  reset_sync u_tx_reset   (.clk(clk_tx),   .arst_n(!rst_req_tx),   .rst_n(rst_tx_n));
  reset_sync u_usb_reset  (.clk(usb_clk),  .arst_n(!rst_req_usb),  .rst_n(rst_usb_n));

  for (genvar p = 0; p < 8; p++) begin : g_rx
    reset_sync u_rx_reset (.clk(rx_clk[p]), .arst_n(!rst_req_rx[p]), .rst_n(rst_rx_n[p]));
  end

endmodule
