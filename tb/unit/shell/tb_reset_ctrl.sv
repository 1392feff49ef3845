// ============================================================================
// tb_reset_ctrl.sv : PLL settings, power-on delay and per-domain resets
// ============================================================================

`timescale 1ns/1ps

module tb_reset_ctrl;

  localparam int SRAM_PHASE = 14;

  logic clk_ref = 1'b0;
  logic usb_clk = 1'b0;
  logic usb_run = 1'b1;
  logic [7:0] rx_clk = '0;
  logic [7:0] rx_run = '1;
  logic [7:0] rx_hold = '0;

  always #20.0 clk_ref = !clk_ref;
  always #(500.0 / 60.0) if (usb_run) usb_clk = !usb_clk;
  for (genvar p = 0; p < 8; p++) begin : g_rx
    always #(4.0 + 0.01 * p) if (rx_run[p]) rx_clk[p] = !rx_clk[p];
  end

  logic clk_tx, clk_core, clk_sram, lock_tx, lock_core;
  logic por_n, rst_core_n, rst_tx_n, rst_usb_n;
  logic [7:0] rst_rx_n;

  clocks #(.SRAM_PHASE(SRAM_PHASE)) u_clocks (
    .clk_ref, .clk_tx, .clk_core, .clk_sram, .lock_tx, .lock_core);

  reset_ctrl u_resets (
    .clk_ref, .clk_core, .clk_tx, .usb_clk, .rx_clk, .lock_tx, .lock_core, .rx_hold,
    .por_n, .rst_core_n, .rst_tx_n, .rst_usb_n, .rst_rx_n);

  int errors = 0;

  task automatic fail(string text);
    $display("%t ERROR %s", $time, text);
    errors++;
  endtask

  // ==========================================================================
  // Clock checks
  // ==========================================================================

  task automatic period(ref logic clock, input real expected, input string name);
    realtime first, second;
    @(posedge clock); first = $realtime;
    @(posedge clock); second = $realtime;
    if ((second - first) < expected - 0.01 || (second - first) > expected + 0.01)
      fail($sformatf("%s period %0.3f ns, expected %0.3f", name, second - first, expected));
    else
      $display("%s period %0.3f ns", name, second - first);
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  function automatic logic [10:0] resets();
    return {rst_core_n, rst_tx_n, rst_usb_n, rst_rx_n};
  endfunction

  // Every reset except the ones in mask must stay released
  task automatic expect_only(input logic [10:0] mask, input string what);
    logic [10:0] now = resets();
    if ((now | mask) != '1) fail($sformatf("%s: other resets asserted %b", what, now));
    if ((now & mask) != '0) fail($sformatf("%s: reset not asserted %b", what, now));
  endtask

  initial begin
    wait (lock_tx && lock_core);
    $display("%t PLLs locked", $time);
    period(clk_tx, 8.0, "clk_tx");
    period(clk_core, 1000.0 / 90.0, "clk_core");
    begin
      realtime core_edge, sram_edge;
      @(posedge clk_core); core_edge = $realtime;
      @(posedge clk_sram); sram_edge = $realtime;
      if ((sram_edge - core_edge) < 2.777 || (sram_edge - core_edge) > 2.779)
        fail($sformatf("clk_sram phase %0.3f ns, expected 2.778", sram_edge - core_edge));
      else
        $display("clk_sram lags clk_core by %0.3f ns", sram_edge - core_edge);
    end

    if (resets() != '0) fail("domains released before the power-on delay");
    wait (resets() == '1);
    $display("%t all domains released", $time);
    if ($realtime < 4096 * 40.0) fail("power-on delay too short");
    #(1000);

    // each request alone
    force u_resets.rst_req_tx = 1'b1;
    #(200);
    expect_only(11'b010_0000_0000, "tx request");
    release u_resets.rst_req_tx;
    #(200);
    expect_only('0, "tx release");

    force u_resets.rst_req_core = 1'b1;
    #(200);
    expect_only(11'b100_0000_0000, "core request");
    release u_resets.rst_req_core;
    #(200);
    expect_only('0, "core release");

    force u_resets.rst_req_usb = 1'b1;
    #(200);
    expect_only(11'b001_0000_0000, "usb request");
    release u_resets.rst_req_usb;
    #(200);
    expect_only('0, "usb release");

    force u_resets.rst_req_rx[3] = 1'b1;
    #(200);
    expect_only(11'b000_0000_1000, "rx3 request");
    release u_resets.rst_req_rx[3];
    #(200);
    expect_only('0, "rx3 release");

    // receive clock monitor request, with that clock stopped
    rx_run[5] = 1'b0;
    rx_hold[5] = 1'b1;
    #(50);
    expect_only(11'b000_0010_0000, "rx5 hold with clock stopped");
    rx_hold[5] = 1'b0;
    rx_run[5] = 1'b1;
    #(200);
    expect_only('0, "rx5 release");

    // USB clock stops and returns
    usb_run = 1'b0;
    #(1000);
    expect_only(11'b001_0000_0000, "usb clock stopped");
    usb_run = 1'b1;
    #(500);
    expect_only('0, "usb clock back");

    if (errors != 0) begin
      $display("FAIL tb_reset_ctrl: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_reset_ctrl");
    $finish;
  end

  initial begin
    #(1_000_000);
    $display("FAIL tb_reset_ctrl: time-out");
    $fatal(1);
  end

endmodule
