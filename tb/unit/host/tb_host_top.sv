// ============================================================================
// tb_host_top.sv : registers, init clear, MDIO and epoch readout
// ============================================================================

`timescale 1ns/1ps

module tb_host_top;
  import tsa_pkg::*;

  parameter int SEED            = 1;
  parameter int CLEAR_SPAN_LOG2 = 12;
  parameter int PERIOD          = 80000;
  parameter int MARGIN          = 1000;

  localparam int COUNTERS   = PORTS * PORT_CNT + GLOBAL_CNT;
  localparam int SPAN_FLOWS = 1 << (CLEAR_SPAN_LOG2 - 8);

  logic clk_core = 1'b0, core_rst_n = 1'b0, usb_rst_n = 1'b0;
  logic usb_clk;
  wire  [7:0] usb_data;
  logic usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic mdc, phy_reset_n;
  wire  mdio;
  logic [3:0] led;

  logic [PORTS-1:0]               ports_up = 8'hFF;
  logic                           init_done, flow_admit, current_tag;
  logic [12:0]                    flow_limit;
  logic [GROUPS-1:0]              group_enable;
  logic [GROUPS-1:0][31:0]        group_prefix, group_mask;
  logic [PORTS-1:0][PORT_CNT-1:0] port_events = '0;
  logic [PORTS-1:0][15:0]         port_bytes = '0;
  logic [GLOBAL_CNT-1:0][3:0]     global_inc = '0;
  logic              pkt_tagged = 1'b0, pkt_tagged_tag = 1'b0, trk_pushed = 1'b0, trk_pushed_tag = 1'b0;
  logic [PORTS-1:0]  pkt_done = '0, pkt_done_tag = '0;
  logic [1:0]        rmw_accepted = '0, rmw_accepted_tag = '0, rmw_visible = '0, rmw_visible_tag = '0;
  logic [GROUPS-1:0] trk_inserted = '0, trk_inserted_tag = '0;
  logic [1:0]        ro_valid, ro_ready, ro_mode, ro_rdata_valid;
  logic [1:0][19:0]  ro_addr;
  logic [1:0][12:0]  ft_allocated;
  logic [1:0][35:0]  ro_rdata;
  logic         ft_key_rd_valid, ft_key_rd_tag, ft_key_rd_hit, ft_init_start, ft_empty_start, ft_empty_tag, ft_empty_done;
  logic         ft_init_done;
  logic [11:0]  ft_key_rd_index;
  logic [103:0] ft_key_rd_key;
  logic         trk_rd_valid, trk_rd_tag, trk_clear_valid, trk_clear_tag;
  logic [3:0]   trk_rd_group;
  logic [5:0]   trk_rd_index;
  logic [71:0]  trk_rd_entry;
  logic [6:0]   trk_rd_count;

  always #5.5555 clk_core = !clk_core;
  pullup (mdio);

  host_top #(.CLEAR_SPAN_LOG2(CLEAR_SPAN_LOG2)) dut (.*);

  ft245_model #(.SEED(SEED)) u_host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .fpga_drive(dut.u_usb_bridge.u_phy.drive), .check(usb_rst_n));

  for (genvar b = 0; b < 2; b++) begin : g_sram
    sram_port_model #(.BANK(b)) u_sram (
      .clk(clk_core), .rst_n(core_rst_n), .ro_valid(ro_valid[b]), .ro_ready(ro_ready[b]),
      .ro_addr(ro_addr[b]), .ro_mode(ro_mode[b]), .ro_rdata_valid(ro_rdata_valid[b]),
      .ro_rdata(ro_rdata[b]));
  end

  flow_table_model u_flows (.clk(clk_core), .*);
  tracker_model #(.LATENCY(7)) u_trackers (.clk(clk_core), .*);
  mdio_phy_model   u_phy (.mdc, .mdio);

  int errors = 0;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors++;
  endtask

  // ==========================================================================
  // Host commands and stream parser
  // ==========================================================================

  class Record;
    byte unsigned bytes [$];
  endclass

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
  } response_t;

  response_t   responses [$];
  Record       readout [$];
  logic [31:0] last_read;
  int          responses_seen = 0;
  int          banks_received = 0;

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    response_t response;
    response = '{write: 1'b1, addr: addr, data: 32'd0, mask: 32'd0};
    responses.push_back(response);
    u_host.to_device.push_back(8'h57);
    u_host.to_device.push_back(addr[15:8]);
    u_host.to_device.push_back(addr[7:0]);
    for (int i = 3; i >= 0; i--) u_host.to_device.push_back(data[8*i +: 8]);
    wait (responses.size() == 0);
  endtask

  task automatic read_reg(input logic [15:0] addr, input logic [31:0] expected,
                          input logic [31:0] mask = 32'hFFFF_FFFF);
    response_t response;
    response = '{write: 1'b0, addr: addr, data: expected, mask: mask};
    responses.push_back(response);
    u_host.to_device.push_back(8'h52);
    u_host.to_device.push_back(addr[15:8]);
    u_host.to_device.push_back(addr[7:0]);
    wait (responses.size() == 0);
  endtask

  function automatic int record_length(input byte unsigned head [$]);
    case (head[0])
      8'hA1: return 7;
      8'hA2: return 3;
      8'hB0: return 8;
      8'hB1: return 16;
      8'hB2: return 164;
      8'hB3: return head.size() < 3 ? 3 : 3 + 9 * head[2];
      8'hB4: return head.size() < 3 ? 3 : 3 + 4 * {head[1], head[2]};
      8'hBF: return 6;
      default: return 1;
    endcase
  endfunction

  byte unsigned partial [$];

  always @(posedge usb_clk) begin
    while (u_host.from_device.size() != 0) begin
      partial.push_back(u_host.from_device.pop_front());
      if (partial.size() == record_length(partial)) begin
        if (partial[0] == 8'hA1 || partial[0] == 8'hA2) begin
          response_t expected;
          responses_seen++;
          if (responses.size() == 0) fail("unexpected response");
          else begin
            expected = responses.pop_front();
            last_read = {partial[3], partial[4], partial[5], partial[6]};
            if (expected.write != (partial[0] == 8'hA2) || {partial[1], partial[2]} != expected.addr)
              fail($sformatf("response %02x for %04x", partial[0], expected.addr));
            else if (!expected.write && ((last_read ^ expected.data) & expected.mask) != 0)
              fail($sformatf("read %04x gave %08x, expected %08x", expected.addr, last_read, expected.data));
          end
        end else if (partial[0] >= 8'hB0 && partial[0] <= 8'hBF && partial[0] != 8'hB5) begin
          Record record;
          if (partial[0] == 8'hB2) banks_received++;
          record = new;
          record.bytes = partial;
          readout.push_back(record);
        end else begin
          fail($sformatf("unframed byte %02x", partial[0]));
        end
        partial.delete();
      end
    end
  end

  // ==========================================================================
  // Counter stimulus and totals
  // ==========================================================================

  logic [31:0] totals [COUNTERS];

  initial foreach (totals[c]) totals[c] = 0;

  function automatic bit host_owned(input int g);
    return g == int'(GC_SWAP_DELAYED) || g == int'(GC_EPOCH_INCOMPLETE) || g == int'(GC_USB_BAD_COMMAND)
        || g == int'(GC_READOUT_WORDS) || g == int'(GC_EPOCHS);
  endfunction

  // Several ports and globals pulse in the same cycle
  task automatic counter_burst(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++) begin
        port_events[p] = ((cycle + p) % 5) == 0 ? 16'($urandom) : 16'd0;
        port_bytes[p]  = 16'($urandom);
        for (int i = 0; i < PORT_CNT; i++)
          if (port_events[p][i])
            totals[p*PORT_CNT + i] += i == PC_RX_BYTES ? 32'(port_bytes[p]) : 32'd1;
      end
      for (int g = 0; g < GLOBAL_CNT; g++) begin
        global_inc[g] = 4'($urandom);
        if (!host_owned(g)) totals[PORTS*PORT_CNT + g] += 32'(global_inc[g]);
      end
    end
    @(negedge clk_core);
    port_events = '0;
    global_inc  = '0;
  endtask

  // ==========================================================================
  // Expected readout
  // ==========================================================================

  int finished_readouts = 0;
  int incomplete_readouts = 0;

  // BANKS records of earlier readouts, taken when a readout starts, because
  // its counter snapshot comes ahead of its own BANKS records
  int banks_before_readout = 0;

  function automatic void put(ref byte unsigned bytes [$], input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) bytes.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [31:0] counter_value(input int c);
    if (c == PORTS*PORT_CNT + GC_USB_BAD_COMMAND)  return 2;
    if (c == PORTS*PORT_CNT + GC_SWAP_DELAYED)     return 0;
    if (c == PORTS*PORT_CNT + GC_EPOCH_INCOMPLETE) return incomplete_readouts;
    if (c == PORTS*PORT_CNT + GC_EPOCHS)           return finished_readouts;
    // A pair read but not sent before the deadline does not count
    if (c == PORTS*PORT_CNT + GC_READOUT_WORDS)    return 32 * banks_before_readout;
    return totals[c];
  endfunction

  // A counter value includes every event 149 cycles old, so the snapshot
  // holds the whole quiescent epoch only if its first read comes later than
  // that after the readout start.
  int snapshot_from = -1;
  int snapshot_lead = 1 << 30;

  always @(posedge clk_core) begin
    if (dut.readout_start) snapshot_from = cycle;
    if (snapshot_from >= 0 && dut.u_readout_engine.snap_rd_valid) begin
      if (cycle - snapshot_from < 149)
        fail($sformatf("first counter read %0d cycles after the readout start", cycle - snapshot_from));
      if (cycle - snapshot_from < snapshot_lead) snapshot_lead = cycle - snapshot_from;
      snapshot_from = -1;
    end
  end

  // Built when the readout starts, before any word of the tag is touched
  Record expected [$];

  task automatic build_expected(input bit tag, input int epoch, input int flows);
    Record record;
    expected.delete();
    banks_before_readout = banks_received;

    record = new;
    put(record.bytes, {8'hB0, 32'(epoch), 8'(tag), 16'(flows)}, 8);
    expected.push_back(record);

    for (int g = 0; g < GROUPS; g++) begin
      record = new;
      put(record.bytes, {8'hB3, 8'(g), 8'(u_trackers.count[tag][g])}, 3);
      for (int i = 0; i < u_trackers.count[tag][g]; i++) put(record.bytes, u_trackers.entries[tag][g][i], 9);
      expected.push_back(record);
    end

    // Counter values are filled in when the record arrives
    record = new;
    put(record.bytes, {8'hB4, 16'(COUNTERS)}, 3);
    expected.push_back(record);

    for (int i = 0; i < flows; i++) begin
      record = new;
      put(record.bytes, {8'hB1, 16'(i), u_flows.keys[tag][i]}, 16);
      expected.push_back(record);
    end

    for (int pair = 0; pair < flows * 8; pair++) begin
      record = new;
      put(record.bytes, {8'hB2, 16'(pair / 8), 8'(pair % 8)}, 4);
      for (int w = 0; w < 16; w++) put(record.bytes, 40'(g_sram[0].u_sram.peek({tag, 15'(pair), 4'(w)})), 5);
      for (int w = 0; w < 16; w++) put(record.bytes, 40'(g_sram[1].u_sram.peek({tag, 15'(pair), 4'(w)})), 5);
      expected.push_back(record);
    end

    record = new;
    put(record.bytes, {8'hBF, 32'(epoch), 8'h00}, 6);
    expected.push_back(record);
  endtask

  function automatic string show(input Record record, input int limit = 12);
    string text = "";
    for (int i = 0; i < record.bytes.size() && i < limit; i++) text = {text, $sformatf("%02x ", record.bytes[i])};
    return text;
  endfunction

  // Takes the received records of one epoch, BEGIN through END
  task automatic collect_epoch(output Record records [$]);
    records.delete();
    forever begin
      Record record;
      wait (readout.size() != 0);
      record = readout.pop_front();
      records.push_back(record);
      if (record.bytes[0] == 8'hBF) break;
    end
  endtask

  function automatic void fill_counters();
    foreach (expected[i]) begin
      if (expected[i].bytes[0] == 8'hB4) begin
        expected[i].bytes = expected[i].bytes[0:2];
        for (int c = 0; c < COUNTERS; c++) put(expected[i].bytes, 128'(counter_value(c)), 4);
      end
    end
  endfunction

  task automatic compare_epoch(input string name);
    Record records [$];
    collect_epoch(records);
    fill_counters();
    if (records.size() != expected.size()) fail($sformatf("%s: %0d records, %0d expected", name, records.size(), expected.size()));
    for (int i = 0; i < records.size() && i < expected.size(); i++) begin
      if (records[i].bytes != expected[i].bytes) begin
        fail($sformatf("%s: record %0d differs\n  got      %s\n  expected %s", name, i,
                       show(records[i], 200), show(expected[i], 200)));
        break;
      end
    end
    $display("%0t %s: %0d records compared", $time, name, records.size());
  endtask

  // ==========================================================================
  // Content of one epoch
  // ==========================================================================

  // Accesses to words above the allocated flows of each tag, taken at the fill
  int accesses_above [2];

  function automatic int touched_above(input bit tag, input int flows);
    int count = 0;
    for (int a = flows * 128; a < (1 << 19); a++) begin
      if (g_sram[0].u_sram.touched.exists({tag, 19'(a)})) count += g_sram[0].u_sram.touched[{tag, 19'(a)}];
      if (g_sram[1].u_sram.touched.exists({tag, 19'(a)})) count += g_sram[1].u_sram.touched[{tag, 19'(a)}];
    end
    return count;
  endfunction

  // Flows 0 to flows - 1 are allocated, and only their words hold data
  task automatic fill_epoch(input bit tag, input int flows);
    u_flows.allocated[tag] = flows;
    for (int i = 0; i < flows; i++) u_flows.keys[tag][i] = {$urandom, $urandom, $urandom, 8'($urandom)};
    accesses_above[tag] = touched_above(tag, flows);
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < flows * 128; a++)
        if (($urandom % 4) != 0) begin
          if (b == 0) g_sram[0].u_sram.words[{tag, 19'(a)}] = {4'($urandom), $urandom};
          else        g_sram[1].u_sram.words[{tag, 19'(a)}] = {4'($urandom), $urandom};
        end
    for (int g = 0; g < GROUPS; g++) begin
      u_trackers.count[tag][g] = ($urandom % 3 == 0) ? 0 : $urandom % 7;
      if (g == 5) u_trackers.count[tag][g] = 64;
      for (int i = 0; i < u_trackers.count[tag][g]; i++)
        u_trackers.entries[tag][g][i] = {$urandom, $urandom, 8'($urandom)};
    end
  endtask

  function automatic int nonzero_words(input bit tag, input int flows);
    int count = 0;
    for (int a = 0; a < flows * 128; a++) begin
      if (g_sram[0].u_sram.peek({tag, 19'(a)}) != 0) count++;
      if (g_sram[1].u_sram.peek({tag, 19'(a)}) != 0) count++;
    end
    return count;
  endfunction

  task automatic check_clean(input bit tag, input int flows, input string name);
    if (nonzero_words(tag, flows) != 0) fail($sformatf("%s half not clean", name));
    if (touched_above(tag, flows) != accesses_above[tag])
      fail($sformatf("%s touched words of flow %0d or above", name, flows));
  endtask

  task automatic full_epoch(input bit tag, input int epoch, input int flows);
    string name;
    name = $sformatf("epoch %0d", epoch);
    build_expected(tag, epoch, flows);
    compare_epoch(name);
    finished_readouts++;
    check_clean(tag, flows, name);
  endtask

  // A record loaded between the readout start and the deadline
  bit watch_begin = 1'b0, begin_early = 1'b0;

  always @(posedge clk_core) if (watch_begin && dut.u_readout_engine.rec_valid) begin_early = 1'b1;

  // One packet of the old tag finishes only after the swap
  int done_cycle = 0, cycle = 0;

  always @(posedge clk_core) cycle++;

  task automatic packet_across_swap();
    bit tag;
    @(negedge clk_core);
    tag = current_tag;
    pkt_tagged = 1'b1;
    pkt_tagged_tag = tag;
    @(negedge clk_core);
    pkt_tagged = 1'b0;
    rmw_accepted = 2'b11;
    rmw_accepted_tag = {tag, tag};
    @(negedge clk_core);
    rmw_accepted = 2'b00;
    wait (current_tag != tag);
    repeat (300) @(negedge clk_core);
    rmw_visible = 2'b11;
    rmw_visible_tag = {tag, tag};
    pkt_done[3] = 1'b1;
    pkt_done_tag[3] = tag;
    done_cycle = cycle;
    @(negedge clk_core);
    rmw_visible = 2'b00;
    pkt_done = '0;
  endtask

  // ==========================================================================
  // MDIO timing
  // ==========================================================================

  // Every transaction, and the released frame after a core reset, holds busy
  // for 65 periods of mdc with 64 rising edges. Signals are taken before
  // each edge.
  localparam int MDIO_CYCLES = 65 * 36;

  int   mdio_frames = 0, busy_cycles = 0, mdc_rises = 0, reset_edges = 0;
  bit   released = 1'b0;
  logic mdc_before = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (mdc || dut.u_mdio_master.drive)) fail("mdc high or mdio driven in a core reset");
      released    = 1'b1;
      busy_cycles = 0;
      mdc_rises   = 0;
    end else begin
      reset_edges = 0;
      if (dut.u_mdio_master.busy) begin
        busy_cycles++;
        if (mdc && !mdc_before) mdc_rises++;
        if (released && dut.u_mdio_master.drive) fail("mdio driven in the released frame after a core reset");
      end else if (busy_cycles != 0) begin
        if (busy_cycles != MDIO_CYCLES || mdc_rises != 64)
          fail($sformatf("MDIO busy for %0d cycles with %0d mdc rises, %0d and 64 expected",
                         busy_cycles, mdc_rises, MDIO_CYCLES));
        mdio_frames++;
        released    = 1'b0;
        busy_cycles = 0;
        mdc_rises   = 0;
      end
    end
    mdc_before = mdc;
  end

  always @(negedge clk_core)
    if (u_phy.drive && dut.u_mdio_master.drive) fail("contention on mdio");

  // The master drives mdio no earlier than 300 ns after a rising edge of mdc
  realtime mdc_rise_time = -1.0e9, drive_gap = 1.0e9;

  always @(posedge mdc) mdc_rise_time = $realtime;

  always @(posedge dut.u_mdio_master.drive) begin
    if ($realtime - mdc_rise_time < drive_gap) drive_gap = $realtime - mdc_rise_time;
    if ($realtime - mdc_rise_time < 300.0)
      fail($sformatf("mdio driven %0.1f ns after a rising edge of mdc", $realtime - mdc_rise_time));
  end

  // A start in the first cycle after busy falls, or after a core reset ends,
  // is forced here, because host commands can't be placed on a given cycle.
  // The command is the last one written to the MDIO register.
  task automatic force_start();
    @(negedge clk_core);
    force dut.mdio_start = 1'b1;
    @(negedge clk_core);
    release dut.mdio_start;
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (20) @(negedge clk_core);
    core_rst_n = 1'b1;
    force dut.mdio_start = 1'b1;
    @(negedge clk_core);
    release dut.mdio_start;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($urandom(SEED));
    #300;
    core_rst_n = 1'b1;
    usb_rst_n  = 1'b1;
    u_host.send_sync();

    // MDIO busy with the released frame, and a write then ignored
    read_reg(REG_MDIO, 32'h8000_0000);
    write_reg(REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd6, 16'h1234});
    if (mdio_frames != 0) fail("MDIO write after reset came after the released frame");

    // Init clear
    do read_reg(REG_STATUS, 32'd0, 32'd0); while (!last_read[0]);
    for (int b = 0; b < 2; b++) begin
      int expected_words, touched, clears;
      expected_words = 1 << CLEAR_SPAN_LOG2;
      touched = b == 0 ? g_sram[0].u_sram.touched.size() : g_sram[1].u_sram.touched.size();
      clears  = b == 0 ? g_sram[0].u_sram.clears : g_sram[1].u_sram.clears;
      if (touched != expected_words || clears != expected_words)
        fail($sformatf("init cleared %0d words of bank %0d (%0d distinct), %0d expected", clears, b, touched, expected_words));
    end
    for (int a = 0; a < (1 << (CLEAR_SPAN_LOG2 - 1)); a++)
      for (int t = 0; t < 2; t++)
        if (!g_sram[0].u_sram.touched.exists({t[0], 19'(a)}) || !g_sram[1].u_sram.touched.exists({t[0], 19'(a)}))
          fail($sformatf("init missed address %05x", {t[0], 19'(a)}));
    if (u_flows.inits != 1 || u_trackers.clears[0] != 1 || u_trackers.clears[1] != 1)
      fail("flow table or tracker init missing");

    // Register map
    u_host.to_device.push_back(8'h00);
    u_host.to_device.push_back(8'hFF);
    read_reg(REG_ID, 32'h7E1A_0000);
    read_reg(REG_CONTROL, 32'h3);
    write_reg(REG_EPOCH_PERIOD, PERIOD);
    read_reg(REG_EPOCH_PERIOD, PERIOD);
    read_reg(REG_FLOW_LIMIT, SPAN_FLOWS);
    write_reg(REG_FLOW_LIMIT, 0);
    read_reg(REG_FLOW_LIMIT, SPAN_FLOWS);
    write_reg(REG_FLOW_LIMIT, 5000);
    read_reg(REG_FLOW_LIMIT, SPAN_FLOWS);
    write_reg(REG_FLOW_LIMIT, SPAN_FLOWS + 1);
    read_reg(REG_FLOW_LIMIT, SPAN_FLOWS);
    write_reg(REG_FLOW_LIMIT, 1);
    read_reg(REG_FLOW_LIMIT, 1);
    write_reg(REG_FLOW_LIMIT, 2);
    read_reg(REG_FLOW_LIMIT, 2);
    read_reg(REG_CLEAR_MARGIN, 1048576);
    write_reg(REG_CLEAR_MARGIN, MARGIN);
    read_reg(REG_CLEAR_MARGIN, MARGIN);
    read_reg(REG_GROUP_ENABLE, 1);
    write_reg(REG_GROUP_ENABLE, 32'hA5A5);
    read_reg(REG_GROUP_ENABLE, 32'hA5A5);
    write_reg(REG_GROUP_BASE + 6, 32'h0A00_0000);
    write_reg(REG_GROUP_BASE + 7, 32'hFF00_0000);
    read_reg(REG_GROUP_BASE + 6, 32'h0A00_0000);
    read_reg(REG_GROUP_BASE + 7, 32'hFF00_0000);
    read_reg(REG_GROUP_BASE + 8, 32'h0);
    if (group_prefix[3] != 32'h0A00_0000 || group_mask[3] != 32'hFF00_0000 || group_enable != 16'hA5A5)
      fail("group rule outputs");
    write_reg(REG_PHY_CONTROL, 1);
    if (phy_reset_n) fail("phy_reset_n not asserted");
    write_reg(REG_PHY_CONTROL, 0);
    if (!phy_reset_n) fail("phy_reset_n not released");
    read_reg(16'h0050, 32'h0);
    read_reg(16'h0190, 32'h0);
    read_reg(REG_EPOCH_NUMBER, 0);
    read_reg(REG_STATUS, 32'h0000_FF01);
    if (!flow_admit || !led[0]) fail("admit or init LED");

    // MDIO write, then read back through the PHY model
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    read_reg(REG_MDIO, 32'd0);
    if (u_phy.writes != 0 || u_phy.registers[6] != 16'h1006) fail("MDIO write in the released frame acted");
    write_reg(REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd4, 16'hBEEF});
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    write_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd4, 16'h0000});
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    read_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd4, 16'hBEEF});
    write_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd9, 16'h0000});
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    read_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd9, 16'h1009});

    // A write started in the first cycle after a read. The PHY still holds
    // the last read bit, and the master must not drive mdio yet.
    write_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd4, 16'h0000});
    write_reg(REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd7, 16'h5A5A});
    read_reg(REG_MDIO, {5'h10, 1'b1, 5'd1, 5'd4, 16'h0000}, 32'hFFFF_0000);
    @(negedge dut.u_mdio_master.busy);
    force_start();
    read_reg(REG_MDIO, {5'h10, 1'b0, 5'd1, 5'd7, 16'h5A5A});
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    if (u_phy.registers[7] != 16'h5A5A) fail("MDIO write after a read not taken by the PHY");

    // Counters from many sources in one cycle, read back
    counter_burst(40);
    repeat (200) @(posedge clk_core);
    read_reg(REG_PORT_CNT + 16'(3 * PORT_CNT + PC_RX_BYTES), totals[3 * PORT_CNT + PC_RX_BYTES]);
    read_reg(REG_PORT_CNT + 16'(7 * PORT_CNT + PC_TELEMETRY_OK), totals[7 * PORT_CNT + PC_TELEMETRY_OK]);
    read_reg(REG_GLOBAL_CNT + 16'(GC_RMW_1), totals[PORTS * PORT_CNT + GC_RMW_1]);
    read_reg(REG_GLOBAL_CNT + 16'(GC_USB_BAD_COMMAND), 2);

    // ------------------------------------------------------------ epoch 0
    // FLOW_LIMIT stays at 2, below most allocation counts used here, as after
    // a write that lowers it during an epoch. The readout follows the count.
    fill_epoch(1'b0, 3);
    fork packet_across_swap(); join_none
    wait (dut.readout_start);
    if (done_cycle == 0 || cycle <= done_cycle) fail("readout started before the old tag drained");
    full_epoch(1'b0, 0, 3);
    if (u_trackers.clears[0] != 2 || u_flows.empties[0] != 1) fail("epoch 0 trackers or table not emptied");

    // ------------------------------------------------------------ epoch 1
    // The host stops reading after the first BANKS records, so the deadline
    // turns the rest clear-only after COUNTERS has gone out whole
    fill_epoch(1'b1, SPAN_FLOWS);
    counter_burst(10);
    wait (dut.readout_start);
    build_expected(1'b1, 1, SPAN_FLOWS);
    wait (banks_received >= banks_before_readout + 2);
    u_host.host_reading = 1'b0;

    // A readout that the deadline never cuts stalls here for good, so the
    // wait ends the run after one epoch period.
    for (int waited = 0; !dut.u_readout_engine.incomplete; waited++) begin
      if (waited == PERIOD) begin
        fail("epoch 1 readout not cut at its deadline within an epoch period");
        $fatal(1, "tb_host_top FAILED");
      end
      @(posedge clk_core);
    end
    incomplete_readouts++;
    wait (dut.readout_clean);
    check_clean(1'b1, SPAN_FLOWS, "epoch 1");
    if (u_flows.empties[1] != 1) fail("epoch 1 table not emptied");
    repeat (PERIOD / 4) @(posedge clk_core);
    u_host.host_reading = 1'b1;
    begin
      Record records [$];
      int banks, lists, counter_sets;
      banks = 0;
      lists = 0;
      counter_sets = 0;
      collect_epoch(records);

      // The snapshot does not hold this epoch's own incomplete count
      incomplete_readouts--;
      fill_counters();
      incomplete_readouts++;

      foreach (records[i]) begin
        if (records[i].bytes[0] == 8'hB4) counter_sets++;
        if (records[i].bytes[0] == 8'hB3) lists++;
        if (records[i].bytes[0] != 8'hBF && records[i].bytes != expected[i].bytes)
          fail($sformatf("epoch 1 record %0d differs: %s", i, show(records[i])));
        if (records[i].bytes[0] == 8'hB2) banks++;
      end
      if (records[$].bytes[5] != 8'h01) fail("epoch 1 EPOCH_END not flagged incomplete");
      if (banks == 0 || banks == SPAN_FLOWS * 8) fail($sformatf("epoch 1 sent %0d BANKS records", banks));
      if (lists != GROUPS) fail($sformatf("epoch 1 sent %0d TRACKER records ahead of the cut", lists));
      if (counter_sets != 1) fail($sformatf("epoch 1 sent %0d COUNTERS records", counter_sets));
      $display("%0t epoch 1: %0d TRACKER, %0d COUNTERS and %0d BANKS records before the deadline, END flags %02x",
               $time, lists, counter_sets, banks, records[$].bytes[5]);
    end
    finished_readouts++;

    // ------------------------------------------------------------ epoch 2
    fill_epoch(1'b0, 5);
    counter_burst(10);
    wait (dut.readout_start);
    full_epoch(1'b0, 2, 5);

    // ------------------------------------------------------------ epoch 3
    // Readout disabled, the half is cleared without records
    write_reg(REG_CONTROL, 32'h1);
    fill_epoch(1'b1, 4);
    wait (dut.readout_start);

    // A usb reset during the clear sends nothing, so it is not counted
    @(negedge usb_clk);
    usb_rst_n = 1'b0;
    repeat (30) @(negedge usb_clk);
    usb_rst_n = 1'b1;
    u_host.send_sync();
    read_reg(REG_ID, 32'h7E1A_0000);
    wait (dut.readout_clean);
    check_clean(1'b1, 4, "epoch 3");
    repeat (2000) @(posedge clk_core);
    if (readout.size() != 0) fail("records sent with readout disabled");
    finished_readouts++;
    write_reg(REG_CONTROL, 32'h3);

    // ------------------------------------------------------------ epoch 4
    // No flow allocated
    fill_epoch(1'b0, 0);
    wait (dut.readout_start);
    full_epoch(1'b0, 4, 0);

    // ------------------------------------------------------------ epoch 5
    // Every flow of the span allocated
    fill_epoch(1'b1, SPAN_FLOWS);
    counter_burst(10);
    wait (dut.readout_start);
    full_epoch(1'b1, 5, SPAN_FLOWS);

    // ------------------------------------------------------------ epoch 6
    // The host stops before the swap and the answers to its reads leave less
    // than one record of room, so the deadline comes before EPOCH_BEGIN is
    // granted. EPOCH_BEGIN must still arrive, just ahead of EPOCH_END.
    fill_epoch(1'b0, SPAN_FLOWS);
    u_host.host_reading = 1'b0;
    for (int i = 0; i < 240; i++) begin
      responses.push_back('{write: 1'b0, addr: REG_EPOCH_NUMBER, data: 32'd0, mask: 32'd0});
      u_host.to_device.push_back(8'h52);
      u_host.to_device.push_back(REG_EPOCH_NUMBER[15:8]);
      u_host.to_device.push_back(REG_EPOCH_NUMBER[7:0]);
    end
    wait (dut.readout_start);
    watch_begin = 1'b1;
    wait (dut.u_readout_engine.incomplete);
    watch_begin = 1'b0;
    if (begin_early) fail("epoch 6 EPOCH_BEGIN loaded before the deadline");
    incomplete_readouts++;
    wait (dut.readout_clean);
    check_clean(1'b0, SPAN_FLOWS, "epoch 6");
    u_host.host_reading = 1'b1;
    begin
      Record records [$];
      collect_epoch(records);
      if (records.size() != 2 || records[0].bytes[0] != 8'hB0)
        fail($sformatf("epoch 6 sent %0d records, first %s", records.size(), show(records[0])));
      else begin
        if ({records[0].bytes[1], records[0].bytes[2], records[0].bytes[3], records[0].bytes[4]} != 32'd6
            || records[0].bytes[5] != 8'd0 || {records[0].bytes[6], records[0].bytes[7]} != 16'(SPAN_FLOWS))
          fail($sformatf("epoch 6 EPOCH_BEGIN differs: %s", show(records[0])));
        if (records[1].bytes[5] != 8'h01) fail("epoch 6 EPOCH_END not flagged incomplete");
      end
      $display("%0t epoch 6: %0d records after the stall, END flags %02x", $time, records.size(),
               records[$].bytes[5]);
    end
    finished_readouts++;
    wait (responses.size() == 0);

    read_reg(REG_GLOBAL_CNT + 16'(GC_EPOCH_INCOMPLETE), 2);
    read_reg(REG_GLOBAL_CNT + 16'(GC_SWAP_DELAYED), 0);
    read_reg(REG_GLOBAL_CNT + 16'(GC_EPOCHS), 7);
    read_reg(REG_GLOBAL_CNT + 16'(GC_READOUT_WORDS), 32 * banks_received);
    read_reg(REG_EPOCH_NUMBER, 7);

    // ------------------------------------------------------------ epoch 7
    // A usb reset in the BANKS records. The host drops the cut record, and
    // the bridge reports the records it drops, so EPOCH_END is flagged and
    // epoch_incomplete counts the epoch once.
    fill_epoch(1'b1, 5);
    wait (dut.readout_start);
    begin
      Record records [$];
      int banks_before, banks_after, pulses;
      banks_before = banks_received;
      wait (banks_received >= banks_before + 10);
      @(negedge usb_clk);
      usb_rst_n = 1'b0;
      pulses = 0;
      fork
        while (!dut.readout_clean) begin
          @(posedge clk_core);
          if (dut.u_readout_engine.incomplete) pulses++;
        end
      join_none
      // The bridge may still write at the first edge of the reset, so the
      // cut record is dropped after it. The read of ID realigns the bridge.
      repeat (2) @(negedge usb_clk);
      partial.delete();
      repeat (28) @(negedge usb_clk);
      usb_rst_n = 1'b1;
      u_host.send_sync();
      read_reg(REG_ID, 32'h7E1A_0000);
      collect_epoch(records);
      banks_after = banks_received - banks_before;
      if (records[$].bytes[5] != 8'h01) fail("epoch 7 cut by a usb reset, EPOCH_END not flagged incomplete");
      if (banks_after >= 5 * 8) fail($sformatf("epoch 7 received %0d BANKS records through a usb reset", banks_after));
      wait (dut.readout_clean);
      @(posedge clk_core);
      if (pulses != 1) fail($sformatf("epoch 7 counted incomplete %0d times", pulses));
      incomplete_readouts++;
      finished_readouts++;
      $display("%0t epoch 7: %0d of 40 BANKS records through a usb reset, END flags %02x", $time, banks_after,
               records[$].bytes[5]);
    end
    read_reg(REG_GLOBAL_CNT + 16'(GC_EPOCH_INCOMPLETE), 3);

    // ------------------------------------------------------------ COUNTERS cut before its grant
    // The usb reset of epoch 7 can hold its collection past the next swap,
    // so the bench waits for the next readout and fills the other tag,
    // which stays current for a whole period.
    //
    // The host then stops before the swap. The lists take 1,964 of the
    // 2,048 bytes of the response FIFO, the last one granted at 1,385, so
    // COUNTERS never gets the 579 bytes of its grant. The deadline must
    // then skip it and the KEY and BANKS records.
    begin
      Record records [$];
      bit tag;
      int number;
      wait (dut.readout_start);
      tag = !dut.readout_tag;
      @(posedge dut.u_readout_engine.finished);
      repeat (2000) @(posedge clk_core);
      if (partial.size() != 0) fail("counters cut: partial record left before the stall");
      readout.delete();
      fill_epoch(tag, SPAN_FLOWS);
      for (int g = 0; g < GROUPS; g++) begin
        u_trackers.count[tag][g] = (g == 5 || g == 15) ? 64 : 6;
        for (int i = 0; i < u_trackers.count[tag][g]; i++)
          u_trackers.entries[tag][g][i] = {$urandom, $urandom, 8'($urandom)};
      end
      u_host.host_reading = 1'b0;
      wait (dut.readout_start);
      if (dut.readout_tag != tag) fail("counters cut: readout of the wrong tag");
      repeat (4) @(posedge clk_core);
      number = int'(dut.u_readout_engine.epoch);
      build_expected(tag, number, SPAN_FLOWS);

      for (int waited = 0; !dut.u_readout_engine.incomplete; waited++) begin
        if (waited == PERIOD) begin
          fail("counters cut: readout not cut at its deadline within an epoch period");
          $fatal(1, "tb_host_top FAILED");
        end
        @(posedge clk_core);
      end
      incomplete_readouts++;
      wait (dut.readout_clean);
      check_clean(tag, SPAN_FLOWS, "counters cut");
      u_host.host_reading = 1'b1;

      collect_epoch(records);
      if (records.size() != GROUPS + 2)
        fail($sformatf("counters cut: %0d records, %0d expected", records.size(), GROUPS + 2));
      for (int i = 0; i < records.size() && i <= GROUPS; i++)
        if (records[i].bytes != expected[i].bytes)
          fail($sformatf("counters cut: record %0d differs: %s", i, show(records[i])));
      if (records[$].bytes[0] != 8'hBF || records[$].bytes[5] != 8'h01)
        fail("counters cut: EPOCH_END not flagged incomplete");
      $display("%0t epoch %0d: %0d records, COUNTERS skipped before its grant, END flags %02x", $time,
               number, records.size(), records[$].bytes[5]);
    end
    read_reg(REG_GLOBAL_CNT + 16'(GC_EPOCH_INCOMPLETE), 4);

    // ------------------------------------------------------------ core resets in MDIO frames
    // A write cut after 8 data bits is completed by the PHY with ones. A read
    // cut after 4 data bits is answered to its end on the released line. The
    // next frames need the full preamble, and a start in the first cycle
    // after each reset is ignored.
    write_reg(REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd8, 16'h0000});
    wait (dut.u_mdio_master.bit_count == 7'd56);
    core_reset();
    read_reg(REG_MDIO, 32'h8000_0000);
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    if (u_phy.registers[8] != 16'h00FF) fail($sformatf("cut MDIO write left %04x", u_phy.registers[8]));
    write_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd8, 16'h0000});
    wait (dut.u_mdio_master.bit_count == 7'd52);
    core_reset();
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    write_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd8, 16'h0000});
    do read_reg(REG_MDIO, 32'd0, 32'd0); while (last_read[31]);
    read_reg(REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd8, 16'h00FF});
    if (u_phy.short_preambles != 0) fail($sformatf("%0d MDIO frames with a short preamble", u_phy.short_preambles));
    if (u_phy.writes != 3 || u_phy.reads != 5) fail($sformatf("PHY saw %0d writes and %0d reads, 3 and 5 expected",
                                                              u_phy.writes, u_phy.reads));
    if (mdio_frames != 9) fail($sformatf("%0d MDIO frames timed, 9 expected", mdio_frames));

    // Bus errors of the FIFO bridge model count as well
    errors += u_host.errors;
    $display("tb_host_top: %0d responses, %0d BANKS records, %0d SRAM words read, %0d MDIO frames, %s, %s, %0d errors",
             responses_seen, banks_received, g_sram[0].u_sram.reads + g_sram[1].u_sram.reads, mdio_frames,
             $sformatf("mdio driven %0.1f ns or more after mdc rises", drive_gap),
             $sformatf("first counter read %0d cycles or more after a readout start", snapshot_lead), errors);
    if (errors != 0) $fatal(1, "tb_host_top FAILED");
    $display("tb_host_top PASSED");
    $finish;
  end

  initial begin
    #12ms;
    $fatal(1, "tb_host_top TIMEOUT");
  end

endmodule
