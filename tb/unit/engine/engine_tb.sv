// ============================================================================
// engine_tb.sv : bank-level testbench for engine, controller and pins
// ============================================================================

`timescale 1ns/1ps

module engine_tb;

  import tsa_pkg::*;

  localparam real PERIOD = 11.111;
  localparam int  QUEUE  = 4096;
  localparam int  REACH  = 14;

  // Distances between two read slots below the write visibility, at which
  // an older RMW to the same word must be forwarded
  function automatic bit forward_distance(input int d);
    return d == 1 || d == 2 || (d >= 6 && d <= 10) || d == 14;
  endfunction

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  logic     [PORTS-1:0] lane_valid;
  logic     [PORTS-1:0] lane_ready;
  rmw_req_t [PORTS-1:0] lane_req;

  logic                 arb_valid, arb_ready;
  rmw_req_t             arb_req;

  logic                 slot_ready, rd_valid, wr_valid;
  logic [SRAM_AW-1:0]   rd_addr, wr_addr;
  logic [SRAM_DW-1:0]   rd_data, wr_data;
  logic                 rmw_accepted, rmw_accepted_tag, rmw_visible, rmw_visible_tag;
  logic                 forwarded, rmw_done, bin_saturated;

  logic                 ro_valid, ro_ready, ro_mode, ro_rdata_valid;
  logic [SRAM_AW-1:0]   ro_addr;
  logic [SRAM_DW-1:0]   ro_rdata;

  logic                 io_ce, io_we, io_dq_oe;
  logic [SRAM_AW-1:0]   io_addr;
  logic [SRAM_DW-1:0]   io_dq_out, io_dq_in;
  logic                 slot_busy;

  logic                 sram_clk, sram_we_n, sram_ce_n;
  logic [SRAM_AW-1:0]   sram_addr;
  wire  [SRAM_DW-1:0]   sram_dq;

  rmw_arbiter u_arbiter (
    .clk, .rst_n,
    .in_valid (lane_valid), .in_ready (lane_ready), .in_req (lane_req),
    .out_valid (arb_valid), .out_ready (arb_ready), .out_req (arb_req)
  );

  update_engine u_engine (
    .clk, .rst_n,
    .req_valid (arb_valid), .req_ready (arb_ready), .req (arb_req),
    .slot_ready, .rd_valid, .rd_addr, .rd_data, .wr_valid, .wr_addr, .wr_data,
    .rmw_accepted, .rmw_accepted_tag, .rmw_visible, .rmw_visible_tag,
    .forwarded, .rmw_done, .bin_saturated
  );

  sram_ctrl u_ctrl (
    .clk, .rst_n,
    .eng_slot_ready (slot_ready), .eng_rd_valid (rd_valid), .eng_rd_addr (rd_addr),
    .eng_rd_data (rd_data), .eng_wr_valid (wr_valid), .eng_wr_addr (wr_addr),
    .eng_wr_data (wr_data),
    .ro_valid, .ro_ready, .ro_addr, .ro_mode, .ro_rdata_valid, .ro_rdata,
    .io_ce, .io_we, .io_addr, .io_dq_oe, .io_dq_out, .io_dq_in,
    .slot_busy
  );

  // With the shared SRAM model the SRAM clock is delayed by SRAM_DELAY_PS,
  // which stands for the PLL phase, and the model adds its board delay.
`ifdef SHARED_ZBT
  localparam int SRAM_DELAY_PS = 5000;
  logic clk_sram;
  assign #(SRAM_DELAY_PS / 1000.0) clk_sram = clk;
`else
  logic clk_sram;
  assign clk_sram = clk;
`endif

  sram_io u_io (
    .clk, .clk_sram, .rst_n,
    .io_ce, .io_we, .io_addr, .io_dq_oe, .io_dq_out, .io_dq_in,
    .sram_clk, .sram_addr, .sram_dq, .sram_we_n, .sram_ce_n
  );

`ifdef SHARED_ZBT
  import tb_pkg::core_reset_ps;

  zbt_sram #(.NAME("a"), .SEED(7)) u_sram (
    .clk (sram_clk), .addr (sram_addr), .we_n (sram_we_n), .ce_n (sram_ce_n), .dq (sram_dq)
  );

  function automatic int sram_errors();
    return tb_pkg::errors;
  endfunction
`else
  zbt_model #(.SEED(7)) u_sram (
    .clk (sram_clk), .addr (sram_addr), .we_n (sram_we_n), .ce_n (sram_ce_n),
    .dq (sram_dq), .fpga_drives (!u_io.g_dq[0].dq_off)
  );

  function automatic int sram_errors();
    return u_sram.errors;
  endfunction
`endif

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [SRAM_DW-1:0] expect_word [0:(1<<20)-1];
  bit                 touched     [0:(1<<20)-1];
  int                 errors = 0;

  function automatic logic [35:0] apply(input logic [35:0] word, input rmw_req_t r);
    logic [17:0] q, l;
    if (!r.is_max && r.id_valid) return {r.id, (word[19:0] == '1) ? word[19:0] : word[19:0] + 1'b1};
    if (!r.is_max) return (word == '1) ? word : word + 1'b1;
    q = (r.q_valid && r.q_code > word[35:18]) ? r.q_code : word[35:18];
    l = (r.l_valid && r.l_code > word[17:0])  ? r.l_code : word[17:0];
    if (r.id_valid) return {q, word[17:16], r.id};
    return {q, l};
  endfunction

  function automatic bit saturates(input logic [35:0] word, input rmw_req_t r);
    if (r.is_max) return 1'b0;
    if (r.id_valid) return word[19:0] == '1;
    return word == '1;
  endfunction

  // An untouched word still holds its starting value in the SRAM model.
  function automatic logic [35:0] reference(input logic [19:0] a);
    return touched[a] ? expect_word[a] : u_sram.mem[a];
  endfunction

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors++;
  endtask

  // ---------------------------------------------------------------- engine side
  int accepted      = 0;
  int visible       = 0;
  int saturations   = 0;
  int expect_sat    = 0;
  int forwards      = 0;
  int balance [2]   = '{0, 0};
  int fwd_seen [0:REACH];
  int pair_seen [1:24];
  int last_issue [0:(1<<20)-1];
  int cycle = 100;
  bit last_read  = 1'b0;
  bit last_write = 1'b0;

  always @(posedge clk) begin
    logic [35:0] old_word;
    if (rst_n) begin
      if (rmw_accepted) begin
        old_word = reference(arb_req.addr);
        if (saturates(old_word, arb_req)) expect_sat++;
        expect_word[arb_req.addr] = apply(old_word, arb_req);
        touched[arb_req.addr]     = 1'b1;
        accepted++;
        balance[rmw_accepted_tag]++;
        if (rmw_accepted_tag !== arb_req.addr[19]) fail("rmw_accepted_tag differs from addr[19]");
      end
      if (rmw_visible) begin
        visible++;
        balance[rmw_visible_tag]--;
        if (balance[rmw_visible_tag] < 0) fail("rmw_visible without rmw_accepted");
      end
      if (bin_saturated) saturations++;
      if (forwarded) forwards++;
      if (u_engine.valid[6]) begin
        int d;
        d = 0;
        for (int k = 1; k <= REACH; k++) if (u_engine.fwd[6][k]) d = k;
        if (d != 0 && !forward_distance(d)) fail($sformatf("forward from distance %0d", d));
        fwd_seen[d]++;
      end
      if (rd_valid) begin
        if (last_issue[rd_addr] != 0 && cycle - last_issue[rd_addr] <= 24)
          pair_seen[cycle - last_issue[rd_addr]]++;
        last_issue[rd_addr] = cycle;
      end
      if (rd_valid && !u_ctrl.read_slot) fail("engine read outside a read slot");
      if (wr_valid && (u_ctrl.slot < 4 || u_ctrl.slot > 6)) fail("engine write outside a write slot");
      if (wr_valid && u_ctrl.ro_slot[12]) fail("engine write and readout clear in one slot");
      if (io_ce && io_we && last_read) fail("write command right after a read command");
      if (io_ce && !io_we && last_write) fail("read command right after a write command");
      if (wr_valid && $isunknown(wr_data)) fail($sformatf("engine writes unknown data to %05x", wr_addr));
    end
  end

  always @(posedge clk) begin
    cycle++;
    last_read  <= rst_n && io_ce && !io_we;
    last_write <= rst_n && io_ce && io_we;
  end

  // ---------------------------------------------------------------- readout side
  logic [35:0] ro_expect [$];
  int          ro_wait    = 0;
  int          ro_wait_max = 0;
  int          ro_words   = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ro_valid && ro_ready) begin
        if (ro_mode == 1'b0) ro_expect.push_back(reference(ro_addr));
        expect_word[ro_addr] = '0;
        touched[ro_addr]     = 1'b1;
        ro_words++;
        ro_wait = 0;
      end else if (ro_valid) begin
        ro_wait++;
        if (ro_wait > ro_wait_max) ro_wait_max = ro_wait;
        if (ro_wait >= 32) fail("readout waited 32 cycles for a slot");
      end
      if (ro_rdata_valid) begin
        if (ro_expect.size() == 0)
          fail("readout data without a request");
        else begin
          logic [35:0] want;
          want = ro_expect.pop_front();
          if (ro_rdata !== want) fail($sformatf("readout data %09x, expected %09x", ro_rdata, want));
        end
      end
    end
  end

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  rmw_req_t queue [PORTS][QUEUE];
  int       gap   [PORTS][QUEUE];
  int       head  [PORTS];
  int       tail  [PORTS];
  int       idle  [PORTS];

  // Eight lanes share three RMWs per eight cycles, and the readout can take
  // one read slot in twelve, so a lane is served within nine read slots,
  // well inside 40 cycles.
  int lane_wait [PORTS];
  int lane_wait_max = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && lane_valid[p] && !lane_ready[p]) begin
        lane_wait[p]++;
        if (lane_wait[p] > lane_wait_max) lane_wait_max = lane_wait[p];
        if (lane_wait[p] == 40) fail($sformatf("lane %0d waited 40 cycles", p));
      end else begin
        lane_wait[p] = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (lane_valid[p] && lane_ready[p]) begin
        if (!rst_n) fail($sformatf("lane %0d accepted during reset", p));
        head[p]++;
        idle[p] = (head[p] < tail[p]) ? gap[p][head[p] % QUEUE] : 0;
      end else if (idle[p] > 0) begin
        idle[p]--;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      lane_valid[p] <= head[p] < tail[p] && idle[p] == 0;
      lane_req[p]   <= queue[p][head[p] % QUEUE];
    end
  end

  task automatic push(input int p, input rmw_req_t r, input int wait_cycles = 0);
    queue[p][tail[p] % QUEUE] = r;
    gap[p][tail[p] % QUEUE]   = wait_cycles;
    tail[p]++;
  endtask

  function automatic rmw_req_t increment(input logic [19:0] a);
    rmw_req_t r;
    r        = '0;
    r.addr   = a;
    return r;
  endfunction

  function automatic rmw_req_t maximum(input logic [19:0] a, input bit qv, input logic [17:0] q,
                                       input bit lv, input logic [17:0] l);
    rmw_req_t r;
    r         = '0;
    r.addr    = a;
    r.is_max  = 1'b1;
    r.q_valid = qv;
    r.q_code  = q;
    r.l_valid = lv;
    r.l_code  = l;
    return r;
  endfunction

  function automatic rmw_req_t link_bin(input logic [19:0] a, input logic [15:0] id);
    rmw_req_t r;
    r          = '0;
    r.addr     = a;
    r.id_valid = 1'b1;
    r.id       = id;
    return r;
  endfunction

  function automatic rmw_req_t first_maximum(input logic [19:0] a, input logic [17:0] q,
                                             input logic [15:0] id);
    rmw_req_t r;
    r          = maximum(a, 1'b1, q, 1'b0, 18'h3FFFF);
    r.id_valid = 1'b1;
    r.id       = id;
    return r;
  endfunction

  // Queue bins, link bins, maxima and hop-0 maxima in about equal shares.
  // Unused fields hold random values, which the engine must ignore.
  function automatic rmw_req_t random_request(input logic [19:0] base, input int words);
    logic [19:0] a;
    rmw_req_t    r;
    a = base + 20'($urandom_range(words - 1));
    case ($urandom_range(3))
      0: begin
        r    = maximum(a, 1'($urandom), 18'($urandom), 1'($urandom), 18'($urandom));
        r.id = 16'($urandom);
      end
      1: begin
        r         = link_bin(a, 16'($urandom));
        r.q_code  = 18'($urandom);
        r.l_code  = 18'($urandom);
      end
      2: begin
        r        = first_maximum(a, 18'($urandom), 16'($urandom));
        r.l_code = 18'($urandom);
      end
      default: begin
        r    = increment(a);
        r.id = 16'($urandom);
      end
    endcase
    return r;
  endfunction

  // ---------------------------------------------------------------- readout driver
  // The readout is driven on the falling edge so that a word can be offered
  // in the same cycle as an rmw_visible pulse.
  logic [19:0] ro_list [$];
  logic        ro_kind [$];
  logic [19:0] ro_on_visible;
  bit          ro_on_visible_armed = 1'b0;

  always @(posedge clk) begin
    if (ro_valid && ro_ready) begin
      void'(ro_list.pop_front());
      void'(ro_kind.pop_front());
    end
  end

  always @(negedge clk) begin
    if (ro_on_visible_armed && rmw_visible) begin
      ro_list.push_back(ro_on_visible);
      ro_kind.push_back(1'b0);
      ro_on_visible_armed = 1'b0;
    end
    ro_valid = ro_list.size() > 0;
    if (ro_valid) begin
      ro_addr = ro_list[0];
      ro_mode = ro_kind[0];
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_idle(input int limit = 20000);
    int n;
    n = 0;
    while (n < limit) begin
      @(posedge clk);
      n++;
      if (lane_valid == '0 && ro_list.size() == 0 && !ro_valid && !u_arbiter.full && !u_engine.held && !u_engine.spare_valid
          && u_engine.valid == '0 && u_ctrl.ro_slot == '0 && u_ctrl.wvalid == '0
          && !io_ce && u_io.sram_ce_n && (head[0] == tail[0]) && (head[1] == tail[1])
          && (head[2] == tail[2]) && (head[3] == tail[3]) && (head[4] == tail[4])
          && (head[5] == tail[5]) && (head[6] == tail[6]) && (head[7] == tail[7])) begin
        repeat (8) @(posedge clk);
        return;
      end
    end
    fail("traffic did not drain");
  endtask

  task automatic check_memory(input string name);
    int bad;
    bad = 0;
    for (int a = 0; a < (1 << 20); a++)
      if (touched[a] && u_sram.mem[a] !== expect_word[a]) begin
        if (bad < 5) fail($sformatf("%s: word %05x holds %09x, expected %09x", name, a, u_sram.mem[a], expect_word[a]));
        bad++;
      end
    if (accepted != visible) fail($sformatf("%s: %0d accepted, %0d visible", name, accepted, visible));
    if (saturations != expect_sat) fail($sformatf("%s: %0d bin_saturated pulses, expected %0d", name, saturations, expect_sat));
  endtask

  task automatic reset_bank(input int cycles = 4);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic report(input string name, input int start_errors, input int cycles);
    $display("case %-20s %s  rmw %4d  forwarded %4d  cycles %4d  readout words %2d  worst wait lane %2d readout %2d",
             name, (errors + sram_errors() == start_errors) ? "pass" : "FAIL",
             accepted, forwards, cycles, ro_words, lane_wait_max, ro_wait_max);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int start_errors;
  int start_time;

  task automatic begin_case();
    start_errors = errors + sram_errors();
    start_time   = $time;
    accepted = 0; visible = 0; saturations = 0; expect_sat = 0; forwards = 0; ro_words = 0;
    balance[0] = 0; balance[1] = 0;
    ro_wait_max = 0;
    lane_wait_max = 0;
    for (int d = 0; d <= REACH; d++) fwd_seen[d] = 0;
    for (int d = 1; d <= 24; d++) pair_seen[d] = 0;
  endtask

  function automatic int cycles_since_start();
    return int'(($time - start_time) / PERIOD);
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin head[p] = 0; tail[p] = 0; idle[p] = 0; lane_wait[p] = 0; end
    lane_valid = '0;
    lane_req   = '0;
    ro_valid   = 1'b0;
    ro_addr    = '0;
    ro_mode    = 1'b0;
    for (int a = 0; a < (1 << 20); a++) touched[a] = 1'b0;

    // ------------------------------------------------------------ same_word_two_lanes
    // The first request is already offered in the first cycle after reset.
    begin_case();
    push(0, increment(20'h00010));
    reset_bank(6);
    @(negedge clk);
    begin
      logic [18:0] controls;
      controls = {arb_ready, slot_ready, rd_valid, wr_valid, rmw_visible, rmw_visible_tag, forwarded,
                  rmw_done, bin_saturated, ro_ready, ro_rdata_valid, io_ce, io_we, io_dq_oe, slot_busy,
                  sram_ce_n, sram_we_n, u_io.g_dq[0].dq_off, |sram_addr};
      if ($isunknown(controls))
        fail($sformatf("unknown control output in the first cycle after reset: %b", controls));
    end
    for (int i = 0; i < 40; i++) begin
      push(0, increment(20'h00010));
      push(1, increment(20'h00010));
    end
    wait_idle();
    check_memory("same_word_two_lanes");
    if (fwd_seen[1] == 0) fail("same_word_two_lanes: no forward from distance 1");
    report("same_word_two_lanes", start_errors, cycles_since_start());

    // ------------------------------------------------------------ forward_distances
    // Back-to-back RMWs to one word at every issue distance up to two past
    // the window, forwarded below it and read from the SRAM above it.
    begin_case();
    for (int i = 0; i < 600; i++)
      push(2, random_request(20'h00020, 1), $urandom_range(18));
    wait_idle();
    check_memory("forward_distances");
    for (int d = 0; d <= REACH; d++)
      if ((d == 0 || forward_distance(d)) && fwd_seen[d] == 0)
        fail($sformatf("forward_distances: forward from distance %0d never seen", d));
    for (int d = 1; d <= REACH + 2; d++)
      if ((forward_distance(d) || d > REACH) && pair_seen[d] == 0)
        fail($sformatf("forward_distances: no pair of reads %0d cycles apart", d));
    report("forward_distances", start_errors, cycles_since_start());

    // ------------------------------------------------------------ window_edge
    // Pairs of RMWs to one word 14 and 15 cycles apart: the first pair
    // forwards from the last distance of the window, the second must read the
    // SRAM after the write has landed.
    begin_case();
    for (int fill = 0; fill < 3; fill++)
      for (int gap = 10; gap <= 16; gap++) begin
        for (int i = 0; i < fill; i++) push(3, increment(20'h00080 + 20'(i)));
        push(3, increment(20'h00030 + 20'(8 * fill + gap)));
        push(3, increment(20'h00030 + 20'(8 * fill + gap)), gap);
      end
    wait_idle();
    check_memory("window_edge");
    if (pair_seen[14] == 0 || pair_seen[15] == 0) fail("window_edge: no pair 14 and 15 cycles apart");
    if (fwd_seen[14] == 0) fail("window_edge: no forward from distance 14");
    report("window_edge", start_errors, cycles_since_start());

    // ------------------------------------------------------------ saturate
    begin_case();
    u_sram.mem[20'h00040] = 36'hF_FFFF_FFFE;
    expect_word[20'h00040] = 36'hF_FFFF_FFFE;
    touched[20'h00040] = 1'b1;
    for (int i = 0; i < 4; i++) push(4, increment(20'h00040));
    wait_idle();
    check_memory("saturate");
    if (saturations != 3) fail($sformatf("saturate: %0d saturation pulses, expected 3", saturations));
    report("saturate", start_errors, cycles_since_start());

    // ------------------------------------------------------------ maxima
    begin_case();
    u_sram.mem[20'h00050] = {18'd100, 18'd200};
    expect_word[20'h00050] = {18'd100, 18'd200};
    touched[20'h00050] = 1'b1;
    push(5, maximum(20'h00050, 1'b1, 18'd99,  1'b1, 18'd201));
    push(6, maximum(20'h00050, 1'b1, 18'd100, 1'b0, 18'h3FFFF));
    push(5, maximum(20'h00050, 1'b0, 18'h3FFFF, 1'b1, 18'd200));
    push(6, maximum(20'h00050, 1'b1, 18'h3FFFF, 1'b1, 18'd0));
    wait_idle();
    check_memory("maxima");
    if (u_sram.mem[20'h00050] !== {18'h3FFFF, 18'd201}) fail("maxima: final word wrong");
    report("maxima", start_errors, cycles_since_start());

    // ------------------------------------------------------------ link_saturate
    // The count stops at 0xFFFFF and the ID still follows the last request.
    // Bits 35:20 start at all ones, so a carry out of bit 19 would show.
    begin_case();
    u_sram.mem[20'h00048] = 36'hF_FFFF_FFFD;
    expect_word[20'h00048] = 36'hF_FFFF_FFFD;
    touched[20'h00048] = 1'b1;
    for (int i = 0; i < 5; i++) push(4, link_bin(20'h00048, 16'h1000 + 16'(i)));
    wait_idle();
    check_memory("link_saturate");
    if (saturations != 3) fail($sformatf("link_saturate: %0d saturation pulses, expected 3", saturations));
    if (u_sram.mem[20'h00048] !== {16'h1004, 20'hFFFFF}) fail("link_saturate: final word wrong");
    report("link_saturate", start_errors, cycles_since_start());

    // ------------------------------------------------------------ link_ids
    // One lane keeps its issue order, so the ID of its last request stays.
    // The maxima word of hop 0 keeps bits 17:16 and takes the ID in 15:0.
    begin_case();
    u_sram.mem[20'h00058] = {16'hABCD, 20'd7};
    expect_word[20'h00058] = {16'hABCD, 20'd7};
    touched[20'h00058] = 1'b1;
    u_sram.mem[20'h0005E] = {18'd300, 2'b10, 16'h5555};
    expect_word[20'h0005E] = {18'd300, 2'b10, 16'h5555};
    touched[20'h0005E] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      push(6, link_bin(20'h00058, 16'(i == 11 ? 16'h0000 : 16'hFFFF - 16'(i))), $urandom_range(9));
      push(6, first_maximum(20'h0005E, 18'(290 + 2 * i), 16'h2000 + 16'(i)), $urandom_range(9));
    end
    wait_idle();
    check_memory("link_ids");
    if (u_sram.mem[20'h00058] !== {16'h0000, 20'd19}) fail("link_ids: link bin word wrong");
    if (u_sram.mem[20'h0005E] !== {18'd312, 2'b10, 16'h200B}) fail("link_ids: maxima word wrong");
    report("link_ids", start_errors, cycles_since_start());

    // ------------------------------------------------------------ readout_at_visible
    // The readout reads a word in the cycle that its last RMW is reported
    // visible and must see the update.
    begin_case();
    ro_on_visible       = 20'h80060;
    ro_on_visible_armed = 1'b1;
    push(7, increment(20'h80060));
    wait_idle();
    check_memory("readout_at_visible");
    report("readout_at_visible", start_errors, cycles_since_start());

    // ------------------------------------------------------------ readout_reread
    // A word read twice is cleared by the first read, which lands before the
    // second because the sweep spaces them by more than the visibility delay.
    begin_case();
    ro_list.push_back(20'h80070);
    ro_kind.push_back(1'b0);
    for (int i = 0; i < 6; i++) begin
      ro_list.push_back(20'h80100 + 20'(i));
      ro_kind.push_back(1'b1);
    end
    ro_list.push_back(20'h80070);
    ro_kind.push_back(1'b0);
    wait_idle();
    check_memory("readout_reread");
    report("readout_reread", start_errors, cycles_since_start());

    // ------------------------------------------------------------ readout_full_load
    begin_case();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 300; i++) push(p, random_request(20'h00200, 6));
    for (int i = 0; i < 64; i++) begin
      ro_list.push_back(20'h80200 + 20'(i));
      ro_kind.push_back(1'(i % 3 == 2));
    end
    wait_idle(40000);
    check_memory("readout_full_load");
    if (ro_wait_max > 31) fail("readout_full_load: slot guarantee missed");
    report("readout_full_load", start_errors, cycles_since_start());

    // ------------------------------------------------------------ random_mix
    begin_case();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 200; i++) push(p, random_request(20'h00300, 3), $urandom_range(3) == 0 ? $urandom_range(6) : 0);
    for (int i = 0; i < 40; i++) begin
      ro_list.push_back(20'h80300 + 20'($urandom_range(255)));
      ro_kind.push_back(1'($urandom));
    end
    wait_idle(40000);
    check_memory("random_mix");
    report("random_mix", start_errors, cycles_since_start());

    // ------------------------------------------------------------ reset_mid_traffic
    // Words written while the reset hits may hold anything, so the reference
    // is taken again from the SRAM once the pins are quiet.
    begin_case();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 50; i++) push(p, random_request(20'h00400, 4));
    repeat (60) @(posedge clk);
`ifdef SHARED_ZBT
    u_sram.armed = 1'b0;
    core_reset_ps = $realtime * 1000.0;
`else
    u_sram.allow_x_write = 1'b1;
`endif
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin head[p] = tail[p]; idle[p] = 0; end
    repeat (3) @(posedge clk);
    if (lane_ready != '0) fail("reset_mid_traffic: lanes ready during reset");
    repeat (5) @(posedge clk);
    if (u_io.sram_ce_n !== 1'b1) fail("reset_mid_traffic: SRAM selected during reset");
`ifndef SHARED_ZBT
    u_sram.allow_x_write = 1'b0;
`endif
    for (int a = 20'h00400; a < 20'h00404; a++) begin
      u_sram.mem[a]  = 36'd5;
      expect_word[a] = 36'd5;
    end
    accepted = 0; visible = 0; forwards = 0; balance[0] = 0; balance[1] = 0;
    push(0, increment(20'h00400));
    push(1, increment(20'h00400));
    #1 rst_n = 1'b1;
    wait_idle();
    check_memory("reset_mid_traffic");
    if (u_sram.mem[20'h00400] !== 36'd7) fail("reset_mid_traffic: first requests after reset lost");
    report("reset_mid_traffic", start_errors, cycles_since_start());

    // ------------------------------------------------------------ summary
`ifndef SHARED_ZBT
    $display("sram reads %0d, writes %0d, hazard reads %0d (all forwarded over)",
             u_sram.reads, u_sram.writes, u_sram.hazard_reads);
    $display("sram bus spans checked: %0d read, %0d write, %0d overlaps",
             u_sram.sram_spans, u_sram.fpga_spans, u_sram.overlaps);
    if (u_sram.sram_spans == 0 || u_sram.fpga_spans == 0) fail("driver overlap check saw no read or no write");
`endif
    if (errors + sram_errors() == 0) begin
      $display("PASS engine_tb");
      $finish;
    end
    $display("FAIL engine_tb: %0d errors", errors + sram_errors());
    $fatal(1);
  end

  initial begin
    #50ms;
    $display("FAIL engine_tb: time-out");
    $fatal(1);
  end

endmodule
