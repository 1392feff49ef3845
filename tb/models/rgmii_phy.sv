// ============================================================================
// rgmii_phy.sv : RGMII PHY model, frame player and transmit capture
// ============================================================================

`timescale 1ps/1ps

module rgmii_phy #(
  parameter int PORT      = 0,
  parameter bit TX_ACTIVE = 1'b0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);

  import tb_pkg::*;

  localparam real NOMINAL_PS = 8000.0;
  localparam int  MAX_FRAME  = 16384;
  localparam int  MIN_IFG    = 12;
  localparam real KICK_PS    = 1.0e6;

  // ---------------------------------------------------------------- defaults
  function automatic real default_ppm(input int port);
    case (port)
      0:       return  37.0;
      1:       return -58.0;
      2:       return  81.0;
      3:       return -23.0;
      4:       return  64.0;
      5:       return -91.0;
      6:       return  12.0;
      default: return -45.0;
    endcase
  endfunction

  function automatic int nibble(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic bit blank_line(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return line[i] == "#";
    return 1'b1;
  endfunction

  function automatic real period_now();
    return NOMINAL_PS / (1.0 + phy_ppm[PORT] * 1.0e-6);
  endfunction

  // ---------------------------------------------------------------- frame source
  integer      source_fd = 0;
  integer      sent_fd   = 0;
  int          line_no   = 0;
  bit          have_frame;
  real         frame_start_ns;
  int          frame_rxer;
  int          frame_len;
  int          frame_line;
  logic [7:0]  frame [MAX_FRAME];

  task load_next();
    string  line;
    string  hex;
    real    start_ns;
    int     rxer;
    int     fields;
    int     length;
    int     high;
    int     low;
    bit     bad;

    have_frame = 1'b0;
    if (source_fd == 0)
      return;
    while (!$feof(source_fd)) begin
      line = "";
      if ($fgets(line, source_fd) == 0)
        break;
      line_no++;
      if (blank_line(line))
        continue;

      hex    = "";
      fields = $sscanf(line, "%f %d %s", start_ns, rxer, hex);
      length = hex.len() / 2;
      bad    = (fields != 3) || (hex.len() % 2 != 0) || (length == 0) || (length > MAX_FRAME);
      for (int i = 0; !bad && i < length; i++) begin
        high = nibble(hex[2*i]);
        low  = nibble(hex[2*i+1]);
        if (high < 0 || low < 0)
          bad = 1'b1;
        else
          frame[i] = 8'((high << 4) | low);
      end
      if (!bad && (rxer < -1 || rxer >= length))
        bad = 1'b1;
      if (bad) begin
        error($realtime, $sformatf("port%0d.txt line %0d unparsed", PORT, line_no));
        continue;
      end

      frame_start_ns = start_ns;
      frame_rxer     = rxer;
      frame_len      = length;
      frame_line     = line_no;
      have_frame     = 1'b1;
      return;
    end
  endtask

  // ---------------------------------------------------------------- symbol stream
  typedef enum int {S_IDLE, S_PREAMBLE, S_DATA} state_e;

  state_e     state      = S_IDLE;
  real        period_ps;
  real        rise_ps;
  int         index      = 0;
  int         ifg        = MIN_IFG;
  int         kick_seen  = 0;
  real        kick_at    = -1.0;
  real        frame_time = 0.0;
  logic [7:0] symbol;
  logic       symbol_dv;
  logic       symbol_er;

  task automatic finish_frame(input string how);
    if (sent_fd != 0)
      $fdisplay(sent_fd, "%0d %0d %s", rel_ns(frame_time), frame_line, how);
    state = S_IDLE;
    ifg   = 0;
    load_next();
  endtask

  task automatic next_symbol(input real data_time);
    bit  start_due;
    real due;

    // A frame due shortly after a reset release is sent at once. Its line
    // and the RXC rise of its first preamble byte are left for the
    // testbench, which checks where that byte meets the MAC.
    if (phy_kick[PORT] != kick_seen) begin
      kick_seen           = phy_kick[PORT];
      kick_at             = data_time;
      phy_kick_line[PORT] = -1;
    end

    symbol    = 8'h00;
    symbol_dv = 1'b0;
    symbol_er = 1'b0;

    if (kick_at >= 0.0 && data_time > kick_at + KICK_PS)
      kick_at = -1.0;

    if (state == S_IDLE) begin
      due       = t0_ps + frame_start_ns * 1000.0;
      start_due = have_frame && t0_valid && ifg >= MIN_IFG &&
                  (data_time >= due || (kick_at >= 0.0 && due <= kick_at + KICK_PS));
      if (start_due) begin
        state      = S_PREAMBLE;
        index      = 0;
        frame_time = data_time;
        if (kick_at >= 0.0 && phy_kick_line[PORT] < 0) begin
          phy_kick_line[PORT] = frame_line;
          phy_kick_rise[PORT] = rise_ps;
        end
      end else if (ifg < 1000000) begin
        ifg++;
      end
    end

    case (state)
      S_PREAMBLE: begin
        symbol    = (index == 7) ? 8'hD5 : 8'h55;
        symbol_dv = 1'b1;
        index++;
        if (index == 8) begin
          state = S_DATA;
          index = 0;
        end
      end
      S_DATA: begin
        symbol    = frame[index];
        symbol_dv = 1'b1;
        symbol_er = (index == frame_rxer);
        index++;
        if (index == frame_len)
          finish_frame("full");
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------- receive clock and data
  real stop_end;

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  bit clock_started = 1'b0;

  task start_clock();
    string  folder;
    int     ppm;
    int     phase;

    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;

    phy_ppm[PORT] = default_ppm(PORT);
    if ($value$plusargs($sformatf("phy%0d_ppm=%%d", PORT), ppm))
      phy_ppm[PORT] = real'(ppm);
    phase = 311 + 977 * PORT;
    void'($value$plusargs($sformatf("phy%0d_phase_ps=%%d", PORT), phase));

    if ($value$plusargs("case_dir=%s", folder))
      source_fd = $fopen($sformatf("%s/port%0d.txt", folder, PORT), "r");
    if ($value$plusargs("run_dir=%s", folder) && source_fd != 0)
      sent_fd = $fopen($sformatf("%s/port%0d_sent.txt", folder, PORT), "w");
    if (sent_fd != 0)
      $fdisplay(sent_fd, "# written by tb/models/rgmii_phy.sv: start_ns, line of port%0d.txt, full or cut", PORT);
    load_next();
    phy_kick_line[PORT] = -1;

    period_ps = period_now();
    rise_ps   = real'(phase) + period_ps;
    clock_started = 1'b1;
  endtask

  // Data changes on the clock edges through nonblocking assignments, so the
  // IDDRX1F samples the value of the previous half period. The I/O models
  // have no setup or hold, so this matches a PHY with internal delay and
  // halves the time steps. Verilator makes a nonblocking assignment in an
  // initial block blocking, so the loop is an always block.
  always begin
    if (!clock_started)
      start_clock();

    next_symbol(rise_ps - period_ps / 4.0);
    rxd    <= symbol[3:0];
    rx_ctl <= symbol_dv;
    wait_until(rise_ps);
    rxc    =  1'b1;
    rxd    <= symbol[7:4];
    rx_ctl <= symbol_dv ^ symbol_er;
    wait_until(rise_ps + period_ps / 2.0);
    rxc    =  1'b0;

    // Clock stop. The blocking writes reach the falling edge just made, so a
    // cut frame ends in an RX_ER byte as before.
    if (phy_stop_to[PORT] > $realtime && phy_stop_from[PORT] <= $realtime) begin
      stop_end = phy_stop_to[PORT];
      rxd      = 4'h0;
      rx_ctl   = 1'b0;
      if (state != S_IDLE)
        finish_frame("cut");
      wait_until(stop_end);
      phy_stop_to[PORT] = 0.0;
      rise_ps = $realtime;
    end

    period_ps = period_now();
    rise_ps   = rise_ps + period_ps;
  end

  final begin
    if (sent_fd != 0)
      $fclose(sent_fd);
  end

  // ---------------------------------------------------------------- transmit capture
  // Transmit data leaves the FPGA edge aligned. The PHY delays TXC internally,
  // so each half is sampled 2 ns after its TXC edge.
  localparam real TX_SKEW_PS = 2000.0;
  localparam int  TX_MIN_IFG = 8;

  integer     tx_fd        = 0;
  logic [3:0] tx_low;
  logic       tx_en_rise;
  real        tx_rise_time;
  real        tx_frame_time;
  bit         tx_in_frame  = 1'b0;
  bit         tx_sfd_seen  = 1'b0;
  bit         tx_any_frame = 1'b0;
  int         tx_preamble  = 0;
  int         tx_length    = 0;
  bit         tx_er_seen   = 1'b0;
  int         tx_idle      = 0;
  logic [7:0] tx_frame [MAX_FRAME];

  initial begin
    string folder;
    if (TX_ACTIVE && $value$plusargs("run_dir=%s", folder))
      tx_fd = $fopen($sformatf("%s/tx%0d.txt", folder, PORT), "w");
    if (tx_fd != 0)
      $fdisplay(tx_fd, "# written by tb/models/rgmii_phy.sv");
  end

  task automatic tx_close();
    if (tx_fd != 0 && TX_ACTIVE) begin
      $fwrite(tx_fd, "%0d %0d ", rel_ns(tx_frame_time), tx_er_seen);
      for (int i = 0; i < tx_length && i < MAX_FRAME; i++)
        $fwrite(tx_fd, "%02x", tx_frame[i]);
      $fwrite(tx_fd, "\n");
      $fflush(tx_fd);
    end
    if (!tx_sfd_seen)
      error($realtime, $sformatf("port%0d transmit frame without SFD", PORT));
    tx_in_frame = 1'b0;
  endtask

  task automatic tx_byte(input logic en, input logic er, input logic [7:0] data);
    if (!en) begin
      if (tx_in_frame)
        tx_close();
      if (tx_idle < 1000000)
        tx_idle++;
      return;
    end

    if (!tx_in_frame) begin
      if (!TX_ACTIVE)
        error($realtime, $sformatf("port%0d tx_ctl asserted on a receive-only port", PORT));
      if (tx_any_frame && tx_idle < TX_MIN_IFG)
        error($realtime, $sformatf("port%0d transmit IFG of %0d bytes", PORT, tx_idle));
      tx_in_frame   = 1'b1;
      tx_any_frame  = 1'b1;
      tx_sfd_seen   = 1'b0;
      tx_preamble   = 0;
      tx_length     = 0;
      tx_er_seen    = 1'b0;
      tx_idle       = 0;
      tx_frame_time = tx_rise_time;
    end

    if (!tx_sfd_seen) begin
      if (data == 8'h55) begin
        tx_preamble++;
      end else if (data == 8'hD5) begin
        tx_sfd_seen = 1'b1;
        if (tx_preamble != 7)
          error($realtime, $sformatf("port%0d transmit preamble of %0d bytes", PORT, tx_preamble));
      end else begin
        error($realtime, $sformatf("port%0d transmit preamble byte %02x", PORT, data));
        tx_sfd_seen = 1'b1;
      end
      return;
    end

    if (er)
      tx_er_seen = 1'b1;
    if (tx_length < MAX_FRAME)
      tx_frame[tx_length] = data;
    tx_length++;
  endtask

  if (TX_ACTIVE) begin : g_capture
    always @(posedge txc) begin
      tx_rise_time = $realtime;
      #(TX_SKEW_PS);
      tx_low     = txd;
      tx_en_rise = tx_ctl;
      if (t0_valid && $isunknown(tx_ctl))
        error($realtime, $sformatf("port%0d tx_ctl unknown at TXC rise", PORT));
    end

    always @(negedge txc) begin
      #(TX_SKEW_PS);
      if (t0_valid) begin
        if ($isunknown(tx_ctl) || $isunknown(tx_en_rise)) begin
          error($realtime, $sformatf("port%0d tx_ctl unknown at TXC fall", PORT));
        end else begin
          if (tx_en_rise && ($isunknown(txd) || $isunknown(tx_low)))
            error($realtime, $sformatf("port%0d txd unknown while TX_EN", PORT));
          tx_byte(tx_en_rise, tx_en_rise ^ tx_ctl, {txd, tx_low});
        end
      end
    end

  // A receive-only port is checked on every change of TX_CTL instead of twice
  // per TXC period. The ODDRX1F output settles once per edge, so no sampled
  // value is missed, and the 125 MHz sampling processes are saved.
  end else begin : g_quiet
    always @(tx_ctl or t0_valid) begin
      if (t0_valid && $isunknown(tx_ctl))
        error($realtime, $sformatf("port%0d tx_ctl unknown", PORT));
      else if (t0_valid && tx_ctl)
        error($realtime, $sformatf("port%0d tx_ctl asserted on a receive-only port", PORT));
    end
  end

  final begin
    if (tx_fd != 0)
      $fclose(tx_fd);
  end

endmodule
