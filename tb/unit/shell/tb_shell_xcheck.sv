// ============================================================================
// tb_shell_xcheck.sv : four-state check of shell outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tb_shell_xcheck;

  import tsa_pkg::*;

  logic       clk_ref = 1'b0, usb_clk = 1'b0;
  logic [1:0] rxc = 2'b00;

  always #20.0 clk_ref = !clk_ref;
  always #(500.0 / 60.0) usb_clk = !usb_clk;
  always #4.0 rxc[0] = !rxc[0];
  always #4.003 rxc[1] = !rxc[1];

  logic       clk_tx, clk_core, clk_sram, lock_tx, lock_core;
  logic       por_n, rst_core_n, rst_tx_n, rst_usb_n;
  logic [7:0] rst_rx_n, rx_hold;
  logic [1:0] mac_valid, clock_lost, port_up;
  mac_word_t  mac_word [2];
  logic       txc, tx_ctl, tx_ready;
  logic [3:0] txd;

  clocks u_clocks (.clk_ref, .clk_tx, .clk_core, .clk_sram, .lock_tx, .lock_core);

  reset_ctrl u_resets (
    .clk_ref, .clk_core, .clk_tx, .usb_clk, .rx_clk({rxc, rxc, rxc, rxc}), .lock_tx, .lock_core,
    .rx_hold, .por_n, .rst_core_n, .rst_tx_n, .rst_usb_n, .rst_rx_n);

  assign rx_hold[7:2] = '0;

  for (genvar p = 0; p < 2; p++) begin : g_port
    mac_port u_mac (
      .clk(clk_core), .rst_n(rst_core_n), .por_n,
      .rgmii_rxc(rxc[p]), .rgmii_rxd(4'h0), .rgmii_rx_ctl(1'b0),
      .rx_rst_n(rst_rx_n[p]), .rx_hold(rx_hold[p]),
      .mac_valid(mac_valid[p]), .mac_ready(1'b1), .mac_word(mac_word[p]),
      .clock_lost(clock_lost[p]), .port_up(port_up[p]));
  end

  rgmii_tx u_tx (
    .clk(clk_tx), .rst_n(rst_tx_n), .tx_valid(1'b0), .tx_ready, .tx_data(8'h00),
    .tx_last(1'b0), .tx_error(1'b0), .tx_bad_fcs(1'b0),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl));

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && ^{mac_valid, clock_lost, port_up, rx_hold[1:0]} === 1'bx) begin
      $display("%t ERROR unknown core-side control %b %b %b %b", $time,
               mac_valid, clock_lost, port_up, rx_hold[1:0]);
      errors = errors + 1;
    end
  end

  always @(posedge clk_tx) begin
    if (rst_tx_n === 1'b1 && ^{tx_ready, tx_ctl, txd} === 1'bx) begin
      $display("%t ERROR unknown transmit output %b %b %b", $time, tx_ready, tx_ctl, txd);
      errors = errors + 1;
    end
  end

  initial begin
    wait (rst_core_n === 1'b1 && rst_tx_n === 1'b1 && rst_usb_n === 1'b1 && rst_rx_n === 8'hFF);
    $display("%t all domains released", $time);
    wait (port_up === 2'b11);
    $display("%t both ports up", $time);
    #(2000);
    if (^{por_n, rst_core_n, rst_tx_n, rst_usb_n, rst_rx_n, lock_tx, lock_core, txc} === 1'bx) begin
      $display("ERROR unknown reset or clock output");
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("FAIL tb_shell_xcheck: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_shell_xcheck");
    $finish;
  end

  initial begin
    #(400_000);
    $display("FAIL tb_shell_xcheck: time-out");
    $fatal(1);
  end

endmodule
