// ============================================================================
// tb_lane_event_arbiter.sv : eight-lane arbiter unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_lane_event_arbiter;
  import tsa_pkg::*;

  localparam int EVENTS = 300;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [PORTS-1:0]        lane_valid = '0;
  logic [PORTS-1:0]        lane_ready;
  trk_event_t [PORTS-1:0]  lane_event = '0;
  logic [PORTS-1:0][31:0]  lane_dst_ip = '0;
  logic [GROUPS-1:0][31:0] group_prefix;
  logic [GROUPS-1:0][31:0] group_mask;
  logic [GROUPS-1:0]       group_enable;
  logic                    trk_valid;
  logic                    trk_ready = 1'b0;
  trk_event_t              trk_event;
  logic                    trk_pushed;
  logic                    trk_pushed_tag;
  logic                    tracker_unmatched;

  always #5 clk = !clk;

  lane_event_arbiter dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .lane_event        (lane_event),
    .lane_dst_ip       (lane_dst_ip),
    .group_prefix      (group_prefix),
    .group_mask        (group_mask),
    .group_enable      (group_enable),
    .trk_valid         (trk_valid),
    .trk_ready         (trk_ready),
    .trk_event         (trk_event),
    .trk_pushed        (trk_pushed),
    .trk_pushed_tag    (trk_pushed_tag),
    .tracker_unmatched (tracker_unmatched)
  );

  int errors = 0;
  int sent [PORTS];
  int received [PORTS];
  int unmatched_expected = 0;
  int unmatched_seen = 0;
  int pushes = 0;
  int pushed_pulses = 0;
  int longest_wait = 0;
  int wait_cycles [PORTS];

  // rule g matches destinations with first byte g, odd rules are disabled
  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      group_prefix[g] = {8'(g), 24'h123456};
      group_mask[g]   = 32'hFF00_0000;
      group_enable[g] = !g[0];
    end
  end

  function automatic int expected_group(input logic [31:0] dst);
    for (int g = 0; g < GROUPS; g++)
      if (group_enable[g] && ((dst ^ group_prefix[g]) & group_mask[g]) == '0) return g;
    return -1;
  endfunction

  function automatic logic [31:0] destination(input int lane, input int number);
    return {8'((lane * 3 + number) % 20), 24'(number)};
  endfunction

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_source
    initial begin
      sent[p] = 0;
      wait_cycles[p] = 0;
      @(posedge rst_n);
      while (sent[p] < EVENTS) begin
        @(negedge clk);
        if (sent[p] < EVENTS && !lane_valid[p] && $urandom_range(99) < 30) begin
          lane_valid[p]                 = 1'b1;
          lane_event[p]                 = '0;
          lane_event[p].tag             = sent[p][0];
          lane_event[p].entry.flow      = 12'(p);
          lane_event[p].entry.stamp     = 27'(sent[p]);
          lane_event[p].entry.latency   = 32'($urandom);
          lane_dst_ip[p]                = destination(p, sent[p]);
        end
      end
    end

    always @(posedge clk) begin
      if (lane_valid[p]) wait_cycles[p]++;
      if (lane_valid[p] && lane_ready[p]) begin
        if (expected_group(lane_dst_ip[p]) < 0) unmatched_expected++;
        if (wait_cycles[p] > longest_wait) longest_wait = wait_cycles[p];
        wait_cycles[p] = 0;
        sent[p]++;
        #1 lane_valid[p] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sink and checks
  // ==========================================================================

  always @(negedge clk) trk_ready <= $urandom_range(99) < 50;

  always @(posedge clk) begin
    int lane;
    int number;
    if (trk_valid && trk_ready) begin
      lane   = int'(trk_event.entry.flow);
      number = int'(trk_event.entry.stamp);
      pushes++;
      if (number != received[lane]) begin
        $display("ERROR lane %0d event %0d arrived, expected %0d", lane, number, received[lane]);
        errors++;
      end
      if (int'(trk_event.group) != expected_group(destination(lane, number))) begin
        $display("ERROR lane %0d event %0d group %0d", lane, number, trk_event.group);
        errors++;
      end
      received[lane] = number + 1;
      while (received[lane] < EVENTS && expected_group(destination(lane, received[lane])) < 0)
        received[lane]++;
    end
    if (trk_pushed) pushed_pulses++;
    if (tracker_unmatched) unmatched_seen++;
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      received[p] = 0;
      while (expected_group(destination(p, received[p])) < 0) received[p]++;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (40000) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      if (sent[p] != EVENTS || received[p] != EVENTS) begin
        $display("ERROR lane %0d sent %0d received %0d", p, sent[p], received[p]);
        errors++;
      end
    end
    if (pushed_pulses != pushes || unmatched_seen != unmatched_expected) begin
      $display("ERROR pushes %0d pulses %0d unmatched %0d expected %0d",
               pushes, pushed_pulses, unmatched_seen, unmatched_expected);
      errors++;
    end
    $display("events %0d pushed, %0d unmatched, longest wait %0d cycles",
             pushes, unmatched_seen, longest_wait);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
