// ============================================================================
// tb_mac_port.sv : two-port receive, clock loss and reset test
// ============================================================================

`timescale 1ns/1ps

module tb_mac_port;

  import tsa_pkg::*;

  localparam int    NPORTS     = 2;
  localparam real   CORE_HALF  = 500.0 / 90.0;
  localparam real   RX_HALF    = 4.0;
  localparam int    MAX_DATA   = 2048;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic core_req_n = 1'b0;
  logic rst_n;
  logic por_n = 1'b0;

  always #(CORE_HALF) clk = !clk;
  reset_sync u_core_reset (.clk(clk), .arst_n(core_req_n), .rst_n(rst_n));

  logic [NPORTS-1:0] rxc = '0;
  logic [NPORTS-1:0] clock_run = '1;
  real               rx_half [NPORTS];
  logic [NPORTS-1:0] forced_rx_reset = '0;

  for (genvar p = 0; p < NPORTS; p++) begin : g_clock
    initial begin
      rx_half[p] = RX_HALF;
      forever begin
        #(rx_half[p]);
        if (clock_run[p]) rxc[p] = !rxc[p];
      end
    end
  end

  // ==========================================================================
  // Ports under test
  // ==========================================================================

  logic [3:0]        rxd [NPORTS];
  logic [NPORTS-1:0] rx_ctl;
  logic [NPORTS-1:0] rx_rst_n, rx_hold, mac_valid, mac_ready, clock_lost, port_up;
  mac_word_t         mac_word [NPORTS];

  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    reset_sync u_rx_reset (.clk(rxc[p]), .arst_n(!(rx_hold[p] || forced_rx_reset[p])),
                           .rst_n(rx_rst_n[p]));

    mac_port dut (
      .clk, .rst_n, .por_n,
      .rgmii_rxc(rxc[p]), .rgmii_rxd(rxd[p]), .rgmii_rx_ctl(rx_ctl[p]),
      .rx_rst_n(rx_rst_n[p]), .rx_hold(rx_hold[p]),
      .mac_valid(mac_valid[p]), .mac_ready(mac_ready[p]), .mac_word(mac_word[p]),
      .clock_lost(clock_lost[p]), .port_up(port_up[p]));
  end

  // ==========================================================================
  // Port counters
  // ==========================================================================

  // Status words are counted as in a port of variant B that is not analyzed,
  // so the aborted and rx_frames counters can be read back.
  logic [PORTS-1:0][PORT_CNT-1:0] port_events;
  logic [PORTS-1:0][15:0]         port_bytes;
  logic                           counter_read = 1'b0;
  logic [7:0]                     counter_index = '0;
  logic                           counter_done;
  logic [31:0]                    counter_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_count
    if (p < NPORTS) begin : g_used
      rx_status_count u_count (
        .rst_n, .mac_valid(mac_valid[p] && mac_ready[p]), .mac_ready(), .mac_word(mac_word[p]),
        .clock_lost(clock_lost[p]), .port_events(port_events[p]), .port_bytes(port_bytes[p]));
    end else begin : g_unused
      assign port_events[p] = '0;
      assign port_bytes[p]  = '0;
    end
  end

  counter_block u_counters (
    .clk, .rst_n, .port_events, .port_bytes, .global_inc('0),
    .reg_rd_valid(counter_read), .reg_rd_index(counter_index), .reg_rd_done(counter_done),
    .snap_rd_valid(1'b0), .snap_rd_index(8'd0), .snap_rd_done(),
    .rd_data(counter_data));

  task automatic read_counter(int port, port_counter_e index, output int unsigned value);
    @(posedge clk);
    counter_index <= 8'(PORT_CNT * port + int'(index));
    counter_read  <= 1'b1;
    do @(posedge clk); while (!counter_done);
    value = counter_data;
    counter_read <= 1'b0;
  endtask

  // ==========================================================================
  // PHY model
  // ==========================================================================

  // Symbols are {er, dv, byte}. Each nibble changes a quarter period after
  // a clock edge, so the data is centred on the sampling edges.
  logic [9:0] symbols [NPORTS][$];
  logic [9:0] current [NPORTS];

  for (genvar p = 0; p < NPORTS; p++) begin : g_phy
    initial begin
      rxd[p] = 4'h0;
      rx_ctl[p] = 1'b0;
      current[p] = '0;
      forever begin
        @(negedge rxc[p]);
        #(rx_half[p] / 2.0);
        current[p] = (symbols[p].size() != 0) ? symbols[p].pop_front() : 10'h000;
        rxd[p]    = current[p][3:0];
        rx_ctl[p] = current[p][8];
        @(posedge rxc[p]);
        #(rx_half[p] / 2.0);
        rxd[p]    = current[p][7:4];
        rx_ctl[p] = current[p][8] ^ current[p][9];
      end
    end
  end

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================

  class Frame;
    int unsigned id;
    int          port;
    byte         bytes [$];
    int          rxer_pos;
    bit          bad_fcs;
    bit          may_drop;
    bit          sent_while_up;
  endclass

  Frame expected [NPORTS][$];
  int   errors = 0;
  int   next_id = 1;
  bit   disturbed [NPORTS];

  function automatic logic [31:0] crc32(input byte data [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic Frame make_frame(int port, int length, bit bad_fcs, int rxer_pos);
    Frame f = new;
    logic [31:0] fcs;
    f.id = next_id++;
    f.port = port;
    f.rxer_pos = rxer_pos;
    f.bad_fcs = bad_fcs;
    for (int i = 0; i < length - 4; i++) begin
      case (i)
        0: f.bytes.push_back(byte'(f.id >> 24));
        1: f.bytes.push_back(byte'(f.id >> 16));
        2: f.bytes.push_back(byte'(f.id >> 8));
        3: f.bytes.push_back(byte'(f.id));
        // distinct nibbles so a swapped nibble order cannot pass
        4: f.bytes.push_back(8'h12);
        5: f.bytes.push_back(8'hA5);
        default: f.bytes.push_back(byte'($urandom));
      endcase
    end
    fcs = crc32(f.bytes);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) f.bytes.push_back(byte'(fcs >> (8 * i)));
    return f;
  endfunction

  task automatic send(Frame f);
    int p = f.port;
    f.may_drop = disturbed[p] || !port_up[p];
    expected[p].push_back(f);
    for (int i = 0; i < 7; i++) symbols[p].push_back({2'b01, 8'h55});
    symbols[p].push_back({2'b01, 8'hD5});
    foreach (f.bytes[i]) symbols[p].push_back({(i == f.rxer_pos), 1'b1, f.bytes[i]});
    for (int i = 0; i < 12; i++) symbols[p].push_back(10'h000);
  endtask

  // ==========================================================================
  // Core-side checker
  // ==========================================================================

  byte         got [NPORTS][$];
  bit          got_sop [NPORTS];
  int          frames_ok [NPORTS];
  int          frames_aborted [NPORTS];
  int          frames_dropped [NPORTS];
  int          lost_pulses [NPORTS];

  task automatic fail(string text);
    $display("%t ERROR %s", $time, text);
    errors++;
  endtask

  task automatic check_frame(int p, logic [31:0] status);
    Frame        f;
    int unsigned id;
    int          data_length, length;
    bit          aborted = status[ST_ABORTED];

    if (got[p].size() == 0) begin
      // status only: a tiny frame, or an aborted frame with no data
      if (aborted) begin
        if (!disturbed[p]) fail($sformatf("port %0d aborted empty frame while undisturbed", p));
        frames_aborted[p]++;
        return;
      end
      while (expected[p].size() != 0 && expected[p][0].bytes.size() > 4 && expected[p][0].may_drop) begin
        void'(expected[p].pop_front());
        frames_dropped[p]++;
      end
      if (expected[p].size() == 0 || expected[p][0].bytes.size() > 4) begin
        fail($sformatf("port %0d unexpected empty frame, status %h", p, status));
        return;
      end
      f = expected[p].pop_front();
    end else begin
      id = {got[p][0], got[p][1], got[p][2], got[p][3]};
      while (expected[p].size() != 0 && expected[p][0].id != id) begin
        if (!expected[p][0].may_drop)
          fail($sformatf("port %0d frame %0d lost", p, expected[p][0].id));
        void'(expected[p].pop_front());
        frames_dropped[p]++;
      end
      if (expected[p].size() == 0) begin
        fail($sformatf("port %0d frame id %0d not expected", p, id));
        return;
      end
      f = expected[p].pop_front();
    end

    length      = f.bytes.size();
    data_length = (length < 4) ? 0 : length - 4;
    if (data_length > MAX_DATA) data_length = MAX_DATA;

    if (aborted) begin
      if (!f.may_drop) fail($sformatf("port %0d frame %0d aborted while undisturbed", p, f.id));
      if (got[p].size() > data_length) fail($sformatf("port %0d frame %0d aborted data too long", p, f.id));
      foreach (got[p][i])
        if (i < data_length && got[p][i] != f.bytes[i])
          fail($sformatf("port %0d frame %0d aborted data differs at %0d", p, f.id, i));
      frames_aborted[p]++;
      return;
    end

    if (got[p].size() != data_length)
      fail($sformatf("port %0d frame %0d has %0d data bytes, expected %0d", p, f.id, got[p].size(), data_length));
    foreach (got[p][i])
      if (i < data_length && got[p][i] != f.bytes[i]) begin
        fail($sformatf("port %0d frame %0d byte %0d is %h, expected %h", p, f.id, i, got[p][i], f.bytes[i]));
        break;
      end
    if (status[15:0] != 16'(length))
      fail($sformatf("port %0d frame %0d length %0d, expected %0d", p, f.id, status[15:0], length));
    if (status[ST_FCS_BAD] != (f.bad_fcs || length < 4))
      fail($sformatf("port %0d frame %0d fcs_bad %0d", p, f.id, status[ST_FCS_BAD]));
    if (status[ST_RX_ER] != (f.rxer_pos >= 0))
      fail($sformatf("port %0d frame %0d rx_er %0d", p, f.id, status[ST_RX_ER]));
    if (status[ST_RUNT] != (length < 64))
      fail($sformatf("port %0d frame %0d runt %0d", p, f.id, status[ST_RUNT]));
    if (status[ST_OVERSIZE] != (length > MAX_DATA))
      fail($sformatf("port %0d frame %0d oversize %0d", p, f.id, status[ST_OVERSIZE]));
    if (status[31:21] != '0)
      fail($sformatf("port %0d frame %0d reserved status bits set", p, f.id));
    frames_ok[p]++;
  endtask

  // A frame cut by a port drop must be closed soon after the drop, not
  // only when the next frame starts.
  int close_timer [NPORTS];
  bit port_up_q [NPORTS];

  for (genvar p = 0; p < NPORTS; p++) begin : g_check
    always @(posedge clk) begin
      port_up_q[p] <= port_up[p];
      if (port_up_q[p] && !port_up[p] && got[p].size() != 0) close_timer[p] = 50;
      else if (close_timer[p] > 0) begin
        close_timer[p] = close_timer[p] - 1;
        if (close_timer[p] == 0)
          fail($sformatf("port %0d partial frame not closed after the port dropped", p));
      end
      if (mac_valid[p] && mac_ready[p] && mac_word[p].status) close_timer[p] = 0;
      if (clock_lost[p]) lost_pulses[p]++;
      if (mac_valid[p] && !rst_n) fail($sformatf("port %0d valid during core reset", p));
      // the parser is reset with the core and forgets a partial frame
      if (!rst_n) begin
        got[p].delete();
        close_timer[p] = 0;
      end
      if (mac_valid[p] && mac_ready[p]) begin
        if (mac_word[p].status) begin
          check_frame(p, mac_word[p].data);
          got[p].delete();
          got_sop[p] = 1'b0;
        end else begin
          if (mac_word[p].sop != (got[p].size() == 0))
            fail($sformatf("port %0d sop %0d after %0d bytes", p, mac_word[p].sop, got[p].size()));
          if (got[p].size() % 4 != 0)
            fail($sformatf("port %0d partial word inside a frame", p));
          for (int i = 0; i <= int'(mac_word[p].nbytes_m1); i++)
            got[p].push_back(byte'(mac_word[p].data >> (24 - 8 * i)));
        end
      end
    end
  end

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic traffic(int p, int count, int min_length, int max_length);
    for (int n = 0; n < count; n++) begin
      wait (symbols[p].size() < 40);
      send(make_frame(p, $urandom_range(min_length, max_length), 1'b0, -1));
    end
  endtask

  task automatic drain(int p);
    wait (symbols[p].size() == 0);
    #(2000);
  endtask

  task automatic wait_up(int p, realtime since, string what);
    realtime limit = since + 1_000_000.0;
    while (!port_up[p] && $realtime < limit) @(posedge clk);
    if (!port_up[p]) fail($sformatf("port %0d not up 1 ms after %s", p, what));
    else $display("%t port %0d up %0.1f us after %s", $time, p, ($realtime - since) / 1000.0, what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // port 1 sees a parser that stalls at random during the first phases
  bit random_ready = 1'b1;
  always @(posedge clk) if (random_ready) mac_ready[1] <= ($urandom % 100) < 60;

  int      losses_expected [NPORTS];
  realtime event_time;
  Frame    first_frame;

  // first cycle after a release of port 1
  bit first_cycle_watch  = 1'b0;
  int first_cycle_offers = 0;

  realtime release_time;

  always @(posedge rx_rst_n[1]) begin
    release_time = $realtime;
    if (first_cycle_watch) begin
      first_cycle_watch = 1'b0;
      @(posedge rxc[1]);
      if (g_port[1].dut.u_mac_rx.rx_dv === 1'b1 && g_port[1].dut.u_mac_rx.rx_byte === 8'h55) first_cycle_offers++;
      else fail("port 1: first preamble byte not in the first cycle after the release");
    end
  end

  // First data word of port 1 after a release with the FIFO opened late
  bit late_open_watch = 1'b0;
  int late_open_refusals = 0;

  always @(posedge rxc[1]) begin
    if (late_open_watch && g_port[1].dut.u_mac_rx.wvalid === 1'b1) begin
      late_open_watch = 1'b0;
      $display("%t port 1 first data word %0.0f ns after the release, FIFO ready %b", $time,
               $realtime - release_time, g_port[1].dut.u_mac_rx.wready);
      if (g_port[1].dut.u_mac_rx.word.sop !== 1'b1) fail("port 1: first word after the release is not a frame start");
      else if (g_port[1].dut.u_mac_rx.wready !== 1'b0) fail("port 1: FIFO already open at the first data word");
      else late_open_refusals++;
    end
  end

  // Core side of port 1 up to the first status word after that release
  bit          late_status_watch = 1'b0;
  int          late_data_words = 0;
  logic [31:0] late_status = '0;

  always @(posedge clk) begin
    if (late_status_watch && mac_valid[1] && mac_ready[1]) begin
      if (!mac_word[1].status) begin
        late_data_words++;
      end else begin
        late_status       = mac_word[1].data;
        late_status_watch = 1'b0;
      end
    end
  end

  int unsigned aborted_before, aborted_after, counted_frames, counted_aborted;
  int          ok_before, aborts_before;
  Frame        late_frame, whole_frame;

  initial begin
    mac_ready = '1;
    disturbed[0] = 1'b0;
    disturbed[1] = 1'b0;
    #(20);
    por_n = 1'b1;
    #(100);
    core_req_n = 1'b1;
    wait_up(0, 0, "power-on");
    wait_up(1, 0, "power-on");
    #(500);

    // good, bad FCS, RX_ER, runt, tiny, oversize, both ports
    for (int p = 0; p < NPORTS; p++) begin
      send(make_frame(p, 64, 1'b0, -1));
      send(make_frame(p, 65, 1'b0, -1));
      send(make_frame(p, 66, 1'b0, -1));
      send(make_frame(p, 67, 1'b0, -1));
      send(make_frame(p, 200, 1'b1, -1));
      send(make_frame(p, 120, 1'b0, 30));
      send(make_frame(p, 120, 1'b0, 5));
      send(make_frame(p, 100, 1'b1, 99));
      send(make_frame(p, 63, 1'b0, -1));
      send(make_frame(p, 40, 1'b0, -1));
      send(make_frame(p, 9, 1'b0, -1));
      send(make_frame(p, 1518, 1'b0, -1));
      send(make_frame(p, 2048, 1'b0, -1));
      send(make_frame(p, 2052, 1'b0, -1));
      send(make_frame(p, 2053, 1'b0, -1));
      send(make_frame(p, 2200, 1'b1, -1));
    end
    fork
      traffic(0, 40, 64, 300);
      traffic(1, 40, 64, 300);
    join
    drain(0);
    drain(1);

    // tiny frames with no data word
    send(make_frame(0, 4, 1'b0, -1));
    send(make_frame(0, 3, 1'b0, -1));
    send(make_frame(0, 1, 1'b0, -1));
    drain(0);

    random_ready = 1'b0;
    mac_ready[1] = 1'b1;

    // receive clock stops in mid-frame on port 0
    fork
      traffic(1, 120, 64, 400);
      begin
        traffic(0, 5, 300, 300);
        disturbed[0] = 1'b1;
        send(make_frame(0, 1500, 1'b0, -1));
        wait (symbols[0].size() < 800);
        clock_run[0] = 1'b0;
        symbols[0].delete();
        losses_expected[0]++;
        #(40_000);
        clock_run[0] = 1'b1;
        wait_up(0, $realtime, "clock restart");
        #(1000);
        disturbed[0] = 1'b0;
        traffic(0, 20, 64, 300);
      end
    join
    drain(0);
    drain(1);

    // port 0 off frequency (2 percent fast, then 10 Mb/s clock)
    fork
      traffic(1, 80, 64, 400);
      begin
        disturbed[0] = 1'b1;
        rx_half[0] = RX_HALF / 1.02;
        losses_expected[0]++;
        traffic(0, 60, 64, 400);
        rx_half[0] = 200.0;
        #(30_000);
        rx_half[0] = RX_HALF * 1.0001;
        symbols[0].delete();
        wait_up(0, $realtime, "frequency restored");
        #(1000);
        disturbed[0] = 1'b0;
        traffic(0, 20, 64, 300);
      end
    join
    drain(0);
    drain(1);

    // both ports at +-100 ppm must stay up
    rx_half[0] = RX_HALF * 1.0001;
    rx_half[1] = RX_HALF * 0.9999;
    fork
      traffic(0, 40, 64, 1500);
      traffic(1, 40, 64, 1500);
    join
    drain(0);
    drain(1);

    // receive reset alone in mid-frame on port 1
    fork
      traffic(0, 60, 64, 300);
      begin
        disturbed[1] = 1'b1;
        send(make_frame(1, 1000, 1'b0, -1));
        wait (symbols[1].size() < 500);
        event_time = $realtime;
        forced_rx_reset[1] = 1'b1;
        #(200);
        forced_rx_reset[1] = 1'b0;
        symbols[1].delete();
        wait (!port_up[1]);
        wait_up(1, event_time, "receive reset");
        #(1000);
        disturbed[1] = 1'b0;
        traffic(1, 20, 64, 300);
      end
    join
    drain(0);
    drain(1);

    // Receive reset of port 1 on an idle line, released just after an RXC
    // rise with a frame queued, so its first preamble byte is in the MAC
    // byte register in the first cycle after the release. That frame must
    // arrive whole.
    forced_rx_reset[1] = 1'b1;
    #(200);
    @(posedge rxc[1]);
    #(1);
    forced_rx_reset[1] = 1'b0;
    event_time = $realtime;
    first_cycle_watch = 1'b1;
    first_frame = make_frame(1, 200, 1'b0, -1);
    send(first_frame);
    first_frame.may_drop = 1'b0;
    wait_up(1, event_time, "first-cycle release");
    traffic(1, 10, 64, 300);
    drain(1);
    if (first_cycle_offers != 1) fail($sformatf("port 1: %0d first-cycle frames placed, expected 1", first_cycle_offers));

    // Receive reset of port 1 as above, with the read side of its FIFO held
    // in reset until 300 ns after the release. It stands for a reset
    // handshake slower than that of the RTL, which always opens the FIFO
    // before the first data word. The frame taken in the first cycle then
    // meets the closed FIFO with its first word and must be aborted and
    // counted, and the frame queued behind it must arrive whole.
    #(2000);
    read_counter(1, PC_ABORTED, aborted_before);
    ok_before     = frames_ok[1];
    aborts_before = frames_aborted[1];
    forced_rx_reset[1] = 1'b1;
    force g_port[1].dut.u_fifo.rrst_n = 1'b0;
    #(200);
    @(posedge rxc[1]);
    #(1);
    forced_rx_reset[1] = 1'b0;
    event_time = $realtime;
    first_cycle_watch = 1'b1;
    late_open_watch   = 1'b1;
    late_status_watch = 1'b1;
    disturbed[1] = 1'b1;
    late_frame = make_frame(1, 200, 1'b0, -1);
    send(late_frame);
    whole_frame = make_frame(1, 300, 1'b0, -1);
    send(whole_frame);
    whole_frame.may_drop = 1'b0;
    #(300);
    release g_port[1].dut.u_fifo.rrst_n;
    wait (g_port[1].dut.u_fifo.wopen === 1'b1);
    $display("%t port 1 FIFO open %0.0f ns after the release", $time, $realtime - release_time);
    drain(1);
    if (!port_up[1]) fail("port 1 down after the release with a late FIFO");
    disturbed[1] = 1'b0;
    traffic(1, 10, 64, 300);
    drain(1);
    #(2000);
    read_counter(1, PC_ABORTED, aborted_after);
    $display("port 1 late FIFO: %0d data words, status %h, aborted counter %0d to %0d", late_data_words,
             late_status, aborted_before, aborted_after);
    if (first_cycle_offers != 2) fail($sformatf("port 1: %0d first-cycle frames placed, expected 2", first_cycle_offers));
    if (late_open_refusals != 1) fail("port 1: no first data word met the closed FIFO");
    if (late_status_watch) fail("port 1: no status word after the release with a late FIFO");
    if (late_data_words != 0) fail($sformatf("port 1: %0d data words of the cut frame passed", late_data_words));
    if (!late_status[ST_ABORTED]) fail("port 1: frame cut at its first data word not marked aborted");
    if (late_status[15:0] != 16'(late_frame.bytes.size()))
      fail($sformatf("port 1: aborted status length %0d, expected %0d", late_status[15:0], late_frame.bytes.size()));
    if (frames_aborted[1] - aborts_before != 1)
      fail($sformatf("port 1: %0d frames aborted after the late FIFO, expected 1", frames_aborted[1] - aborts_before));
    if (frames_ok[1] - ok_before != 11)
      fail($sformatf("port 1: %0d whole frames after the late FIFO, expected 11", frames_ok[1] - ok_before));
    if (aborted_after - aborted_before != 1)
      fail($sformatf("port 1: aborted counter rose by %0d, expected 1", aborted_after - aborted_before));

    // overflow with the core side held on port 0
    fork
      traffic(1, 40, 64, 300);
      begin
        disturbed[0] = 1'b1;
        mac_ready[0] = 1'b0;
        send(make_frame(0, 1500, 1'b0, -1));
        send(make_frame(0, 1500, 1'b0, -1));
        send(make_frame(0, 200, 1'b0, -1));
        drain(0);
        mac_ready[0] = 1'b1;
        #(3000);
        disturbed[0] = 1'b0;
        traffic(0, 20, 64, 300);
      end
    join
    drain(0);
    drain(1);

    // counters against the checker, before a core reset clears them
    #(2000);
    for (int p = 0; p < NPORTS; p++) begin
      read_counter(p, PC_RX_FRAMES, counted_frames);
      read_counter(p, PC_ABORTED, counted_aborted);
      $display("port %0d counters: rx_frames %0d  aborted %0d", p, counted_frames, counted_aborted);
      if (counted_aborted != frames_aborted[p])
        fail($sformatf("port %0d aborted counter %0d, %0d aborted frames seen", p, counted_aborted, frames_aborted[p]));
      if (counted_frames != frames_ok[p] + frames_aborted[p])
        fail($sformatf("port %0d rx_frames counter %0d, %0d frames seen", p, counted_frames,
                       frames_ok[p] + frames_aborted[p]));
    end

    // core reset alone in mid-traffic
    disturbed[0] = 1'b1;
    disturbed[1] = 1'b1;
    fork
      traffic(0, 10, 500, 500);
      traffic(1, 10, 500, 500);
      begin
        #(3000);
        core_req_n = 1'b0;
        #(300);
        core_req_n = 1'b1;
        event_time = $realtime;
        wait (!port_up[0] && !port_up[1]);
        wait_up(0, event_time, "core reset");
        wait_up(1, event_time, "core reset");
      end
    join
    drain(0);
    drain(1);
    disturbed[0] = 1'b0;
    disturbed[1] = 1'b0;
    fork
      traffic(0, 20, 64, 300);
      traffic(1, 20, 64, 300);
    join
    drain(0);
    drain(1);

    // ==========================================================================
    // Summary
    // ==========================================================================

    for (int p = 0; p < NPORTS; p++) begin
      $display("port %0d: ok %0d  aborted %0d  dropped %0d  clock_lost %0d (expected %0d)  left %0d",
               p, frames_ok[p], frames_aborted[p], frames_dropped[p], lost_pulses[p],
               losses_expected[p], expected[p].size());
      if (lost_pulses[p] != losses_expected[p]) fail($sformatf("port %0d clock_lost count", p));
      if (expected[p].size() != 0) fail($sformatf("port %0d frames never delivered", p));
    end
    if (frames_aborted[0] < 2) fail("port 0 saw too few aborted frames");
    if (frames_aborted[1] < 1) fail("port 1 saw no aborted frame after its reset");
    if (errors != 0) begin
      $display("FAIL tb_mac_port: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_mac_port");
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("FAIL tb_mac_port: time-out");
    $fatal(1);
  end

endmodule
