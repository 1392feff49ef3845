// ============================================================================
// tb_forward.sv : receive MAC, forward unit and transmit MAC at the pins
// ============================================================================

`timescale 1ns/1fs

module tb_forward;

  import tsa_pkg::*;

  localparam real CORE_HALF = 500.0 / 90.0;
  localparam real TX_HALF   = 4.0;
  localparam int  MAX_BYTES = 1 << 21;
  localparam real TIME_OUT  = 20_000_000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic rxc      = 1'b0;
  logic rx_stop  = 1'b0;
  real  rx_ppm   = 0.0;
  real  rx_half  = 4.0;

  logic por_n = 1'b0, core_req_n = 1'b0, tx_req_n = 1'b0, forced_rx_reset = 1'b0;
  logic rst_core_n, rst_tx_n, rx_rst_n;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(TX_HALF)   clk_tx   = !clk_tx;

  initial begin
    if ($value$plusargs("rx_ppm=%f", rx_ppm)) rx_half = 4.0 / (1.0 + rx_ppm * 1.0e-6);
    forever begin
      #(rx_half);
      if (!rx_stop) rxc = !rxc;
    end
  end

  reset_sync u_core_reset (.clk(clk_core), .arst_n(core_req_n), .rst_n(rst_core_n));
  reset_sync u_tx_reset   (.clk(clk_tx),   .arst_n(tx_req_n),   .rst_n(rst_tx_n));
  reset_sync u_rx_reset   (.clk(rxc),      .arst_n(!(rx_hold || forced_rx_reset)), .rst_n(rx_rst_n));

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0] rxd = 4'h0;
  logic       rx_ctl = 1'b0;
  logic       rx_hold, mac_valid, clock_lost, port_up;
  mac_word_t  mac_word;

  logic       rx_clk_out, rx_frame_start, rx_frame_abort, rx_byte_valid, rx_byte_er;
  logic       rx_frame_end, rx_fcs_ok;
  logic [7:0] rx_byte;

  logic       tx_valid, tx_ready, tx_last, tx_error, tx_bad_fcs;
  logic [7:0] tx_data;
  logic       txc, tx_ctl;
  logic [3:0] txd;

  mac_port u_mac (
    .clk(clk_core), .rst_n(rst_core_n), .por_n(por_n),
    .rgmii_rxc(rxc), .rgmii_rxd(rxd), .rgmii_rx_ctl(rx_ctl),
    .rx_rst_n(rx_rst_n), .rx_hold(rx_hold),
    .mac_valid(mac_valid), .mac_ready(1'b1), .mac_word(mac_word),
    .clock_lost(clock_lost), .port_up(port_up),
    .rx_clk_out(rx_clk_out), .rx_frame_start(rx_frame_start), .rx_frame_abort(rx_frame_abort),
    .rx_byte_valid(rx_byte_valid), .rx_byte(rx_byte), .rx_byte_er(rx_byte_er),
    .rx_frame_end(rx_frame_end), .rx_fcs_ok(rx_fcs_ok));

  forward_unit u_forward (
    .rx_clk(rx_clk_out), .rx_rst_n(rx_rst_n),
    .rx_frame_start(rx_frame_start), .rx_frame_abort(rx_frame_abort),
    .rx_byte_valid(rx_byte_valid), .rx_byte(rx_byte), .rx_byte_er(rx_byte_er),
    .rx_frame_end(rx_frame_end), .rx_fcs_ok(rx_fcs_ok),
    .tx_clk(clk_tx), .tx_rst_n(rst_tx_n),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
    .tx_error(tx_error), .tx_bad_fcs(tx_bad_fcs));

  rgmii_tx #(.IFG_BYTES(7)) u_tx (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
    .tx_error(tx_error), .tx_bad_fcs(tx_bad_fcs),
    .rgmii_txc(txc), .rgmii_txd(txd), .rgmii_tx_ctl(tx_ctl));

  // ==========================================================================
  // Output file
  // ==========================================================================

  string out_name, case_name;
  int    out_file;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "missing +case");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "missing +out");
    out_file = $fopen(out_name, "w");
    if (out_file == 0) $fatal(1, "cannot write %s", out_name);
  end

  // ==========================================================================
  // Receive PHY
  // ==========================================================================

  // Descriptor lines are: gap, rxer_pos, event, event_byte, event_ns, length.
  // Event 1 stops the receive clock and event 2 forces a receive reset,
  // both just before byte event_byte of the frame (after the frame when it
  // equals the length), for event_ns.
  logic [7:0] stimulus [MAX_BYTES];
  int         base = 0;
  real        symbol_time;

  task automatic drive_symbol(input logic dv, input logic er, input logic [7:0] value);
    @(negedge rxc);
    #(rx_half / 2.0);
    rxd    = value[3:0];
    rx_ctl = dv;
    symbol_time = $realtime;
    @(posedge rxc);
    #(rx_half / 2.0);
    rxd    = value[7:4];
    rx_ctl = dv ^ er;
  endtask

  task automatic disturb(input int kind, input int duration);
    real begin_time = $realtime;
    if (kind == 1) begin
      rx_stop = 1'b1;
      #(real'(duration));
      rx_stop = 1'b0;
    end else begin
      forced_rx_reset = 1'b1;
      #(real'(duration));
      forced_rx_reset = 1'b0;
    end
    $fwrite(out_file, "event %.3f %.3f\n", begin_time, $realtime);
  endtask

  initial begin
    int  descriptor, fields, gap, rxer_pos, kind, event_byte, event_ns, length, index;
    real start;

    $readmemh({case_name, "/bytes.hex"}, stimulus);
    descriptor = $fopen({case_name, "/frames.txt"}, "r");
    if (descriptor == 0) $fatal(1, "cannot read %s/frames.txt", case_name);

    #100;
    por_n = 1'b1;
    core_req_n = 1'b1;
    tx_req_n = 1'b1;
    wait (port_up);
    #1000;

    index = 0;
    forever begin
      fields = $fscanf(descriptor, "%d %d %d %d %d %d\n", gap, rxer_pos, kind, event_byte, event_ns, length);
      if (fields != 6) break;
      for (int i = 0; i < gap; i++) drive_symbol(1'b0, 1'b0, 8'h00);
      drive_symbol(1'b1, 1'b0, 8'h55);
      start = symbol_time;
      for (int i = 1; i < 7; i++) drive_symbol(1'b1, 1'b0, 8'h55);
      drive_symbol(1'b1, 1'b0, 8'hD5);
      for (int i = 0; i < length; i++) begin
        if (kind != 0 && i == event_byte) disturb(kind, event_ns);
        drive_symbol(1'b1, i == rxer_pos, stimulus[base + i]);
      end
      if (kind != 0 && event_byte == length) begin
        drive_symbol(1'b0, 1'b0, 8'h00);
        disturb(kind, event_ns);
      end
      $fwrite(out_file, "rx %0d %.3f %.3f\n", index, start, $realtime);
      base += length;
      index++;
    end
    for (int i = 0; i < 12; i++) drive_symbol(1'b0, 1'b0, 8'h00);
    #5000;
    $fwrite(out_file, "done\n");
    $fclose(out_file);
    $finish;
  end

  initial begin
    #(TIME_OUT);
    $fatal(1, "time-out");
  end

  // receive resets, as seen by the forward unit
  always @(negedge rx_rst_n) $fwrite(out_file, "rxrst 0 %.3f\n", $realtime);
  always @(posedge rx_rst_n) $fwrite(out_file, "rxrst 1 %.3f\n", $realtime);

  // ==========================================================================
  // Transmit capture
  // ==========================================================================

  // TX_CTL carries TX_EN in the high half of TXC and TX_EN xor TX_ER in the
  // low half, each sampled a quarter period into its half.
  logic [7:0] tx_bytes [$];
  logic       in_frame = 1'b0, error_seen, preamble_ok;
  int         idle_bytes = 0, gap_bytes, position;
  real        tx_start;

  always @(posedge txc) begin
    logic       enable, error;
    logic [7:0] value;
    #(TX_HALF / 2.0);
    enable = tx_ctl;
    value[3:0] = txd;
    @(negedge txc);
    #(TX_HALF / 2.0);
    value[7:4] = txd;
    error = tx_ctl ^ enable;

    if (enable) begin
      if (!in_frame) begin
        in_frame    = 1'b1;
        tx_start    = $realtime - TX_HALF * 1.5;
        gap_bytes   = idle_bytes;
        error_seen  = 1'b0;
        preamble_ok = 1'b1;
        position    = 0;
        tx_bytes.delete();
      end
      if (error) error_seen = 1'b1;
      if (position < 7 && value != 8'h55) preamble_ok = 1'b0;
      if (position == 7 && value != 8'hD5) preamble_ok = 1'b0;
      if (position >= 8) tx_bytes.push_back(value);
      position++;
      idle_bytes = 0;
    end else begin
      if (error) error_seen = 1'b1;
      if (in_frame) begin
        in_frame = 1'b0;
        $fwrite(out_file, "tx %.3f %0d %0d %0d ", tx_start, error_seen, preamble_ok, gap_bytes);
        foreach (tx_bytes[i]) $fwrite(out_file, "%02x", tx_bytes[i]);
        $fwrite(out_file, "\n");
      end
      if (idle_bytes < 1000000) idle_bytes++;
    end
  end

endmodule
