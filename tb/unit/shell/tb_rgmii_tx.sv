// ============================================================================
// tb_rgmii_tx.sv : transmit MAC looped back into the receive MAC
// ============================================================================

`timescale 1ns/1ps

module tb_rgmii_tx;

  import tsa_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.0 clk = !clk;

  logic       tx_valid = 1'b0, tx_ready, tx_last = 1'b0, tx_error = 1'b0, tx_bad_fcs = 1'b0;
  logic [7:0] tx_data = '0;
  logic       txc, tx_ctl;
  logic [3:0] txd;

  rgmii_tx dut (
    .clk, .rst_n, .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_error, .tx_bad_fcs,
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl));

  // ==========================================================================
  // Loopback through a PHY with 2 ns clock delay
  // ==========================================================================

  logic       rxc;
  logic [3:0] rise_data, fall_data;
  logic       rise_ctl, fall_ctl;
  logic       wvalid;
  mac_word_t  wdata;

  assign #2.0 rxc = txc;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(txd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end
  IDDRX1F u_iddr_ctl (.D(tx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  mac_rx u_rx (.clk(rxc), .rst_n(rst_n), .rise_data, .fall_data, .rise_ctl, .fall_ctl,
               .wvalid, .wready(1'b1), .wdata);

  // ==========================================================================
  // Checker
  // ==========================================================================

  typedef struct {
    int  length;
    bit  error;
    bit  bad_fcs;
    bit  underrun;
  } sent_t;

  byte   sent_bytes [$][$];
  sent_t sent [$];
  byte   got [$];
  int    errors = 0, frames = 0;

  always @(posedge rxc) begin
    if (wvalid) begin
      if (!wdata.status) begin
        for (int i = 0; i <= int'(wdata.nbytes_m1); i++) got.push_back(byte'(wdata.data >> (24 - 8 * i)));
      end else begin
        automatic sent_t s = sent.pop_front();
        automatic byte   b [$] = sent_bytes.pop_front();
        automatic int    data_length = (s.length < 60) ? 60 : s.length;
        frames++;
        if (s.underrun) begin
          if (!wdata.data[ST_RX_ER]) begin $display("ERROR underrun without RX_ER"); errors++; end
        end else begin
          if (wdata.data[15:0] != 16'(data_length + 4)) begin
            $display("ERROR length %0d, expected %0d", wdata.data[15:0], data_length + 4); errors++;
          end
          if (wdata.data[ST_FCS_BAD] != s.bad_fcs) begin
            $display("ERROR fcs_bad %0d, expected %0d", wdata.data[ST_FCS_BAD], s.bad_fcs); errors++;
          end
          if (wdata.data[ST_RX_ER] != s.error) begin
            $display("ERROR rx_er %0d, expected %0d", wdata.data[ST_RX_ER], s.error); errors++;
          end
          if (got.size() != data_length) begin
            $display("ERROR %0d bytes, expected %0d", got.size(), data_length); errors++;
          end
          foreach (got[i]) begin
            automatic byte want = (i < s.length) ? b[i] : 8'h00;
            if (got[i] != want) begin
              $display("ERROR byte %0d is %h, expected %h", i, got[i], want); errors++;
              break;
            end
          end
        end
        got.delete();
      end
    end
  end

  // ==========================================================================
  // Source
  // ==========================================================================

  task automatic send(int length, bit error, bit bad_fcs, int gap_at);
    byte   b [$];
    sent_t s;
    for (int i = 0; i < length; i++) b.push_back(byte'($urandom));
    s.length = length;
    s.error = error;
    s.bad_fcs = bad_fcs;
    s.underrun = gap_at >= 0;
    sent.push_back(s);
    sent_bytes.push_back(b);
    // driven and sampled on the falling edge, away from the MAC's own edge
    for (int i = 0; i < length; i++) begin
      if (i == gap_at) begin
        tx_valid = 1'b0;
        @(negedge clk);
      end
      tx_valid   = 1'b1;
      tx_data    = b[i];
      tx_last    = i == length - 1;
      tx_error   = error && i == length / 2;
      tx_bad_fcs = bad_fcs;
      while (!tx_ready) @(negedge clk);
      @(negedge clk);
    end
    tx_valid = 1'b0;
    tx_last  = 1'b0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    send(100, 0, 0, -1);
    send(1, 0, 0, -1);
    send(59, 0, 0, -1);
    send(60, 0, 0, -1);
    send(61, 0, 0, -1);
    send(300, 0, 1, -1);
    send(200, 1, 0, -1);
    send(30, 0, 1, -1);
    send(150, 0, 0, 70);
    for (int n = 0; n < 30; n++) send($urandom_range(1, 1600), 0, 0, -1);
    repeat (200) @(posedge clk);
    if (sent.size() != 0) begin $display("ERROR %0d frames not received", sent.size()); errors++; end
    if (errors != 0 || frames != 39) begin
      $display("FAIL tb_rgmii_tx: %0d errors, %0d frames", errors, frames);
      $fatal(1);
    end
    $display("PASS tb_rgmii_tx: %0d frames", frames);
    $finish;
  end

endmodule
