// ============================================================================
// tb_hop_lane.sv : hop lane and event arbiter unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_hop_lane;
  import tsa_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;

  logic                      desc_valid = 1'b0;
  logic                      desc_ready;
  desc_t                     desc = '0;
  logic                      hop_rd_en;
  logic [8:0]                hop_rd_addr;
  hop_slot_t                 hop_rd_data;
  logic                      slot_free_valid;
  logic [5:0]                slot_free;
  logic                      flow_req_valid;
  logic                      flow_req_ready = 1'b0;
  flow_req_t                 flow_req;
  logic                      flow_rsp_valid = 1'b0;
  flow_rsp_t                 flow_rsp = '0;
  logic [1:0]                rmw_valid;
  logic [1:0]                rmw_ready = '0;
  rmw_req_t [1:0]            rmw_req;
  logic                      lane_trk_valid;
  logic                      lane_trk_ready;
  trk_event_t                lane_trk_event;
  logic [31:0]               lane_dst_ip;
  logic                      pkt_done;
  logic                      pkt_done_tag;
  logic [1:0]                negative_delay;

  logic [PORTS-1:0]          lane_valid;
  logic [PORTS-1:0]          lane_ready;
  trk_event_t [PORTS-1:0]    lane_event;
  logic [PORTS-1:0][31:0]    lane_dst;
  logic [GROUPS-1:0][31:0]   group_prefix = '0;
  logic [GROUPS-1:0][31:0]   group_mask = '0;
  logic [GROUPS-1:0]         group_enable = '0;
  logic                      trk_valid;
  logic                      trk_ready = 1'b0;
  trk_event_t                trk_event;
  logic                      trk_pushed;
  logic                      trk_pushed_tag;
  logic                      tracker_unmatched;

  always #5 clk = !clk;

  hop_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .hop_rd_en       (hop_rd_en),
    .hop_rd_addr     (hop_rd_addr),
    .hop_rd_data     (hop_rd_data),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .flow_req_valid  (flow_req_valid),
    .flow_req_ready  (flow_req_ready),
    .flow_req        (flow_req),
    .flow_rsp_valid  (flow_rsp_valid),
    .flow_rsp        (flow_rsp),
    .rmw_valid       (rmw_valid),
    .rmw_ready       (rmw_ready),
    .rmw_req         (rmw_req),
    .trk_valid       (lane_trk_valid),
    .trk_ready       (lane_trk_ready),
    .trk_event       (lane_trk_event),
    .trk_dst_ip      (lane_dst_ip),
    .pkt_done        (pkt_done),
    .pkt_done_tag    (pkt_done_tag),
    .negative_delay  (negative_delay)
  );

  // lane 3 of the arbiter, the others idle
  always_comb begin
    lane_valid    = '0;
    lane_event    = '0;
    lane_dst      = '0;
    lane_valid[3] = lane_trk_valid;
    lane_event[3] = lane_trk_event;
    lane_dst[3]   = lane_dst_ip;
  end
  assign lane_trk_ready = lane_ready[3];

  lane_event_arbiter arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .lane_event        (lane_event),
    .lane_dst_ip       (lane_dst),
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

  int    ready_percent = 60;
  int    out_file;
  int    errors = 0;
  int    negatives = 0;
  int    pushes_pending = 0;
  logic  expected_push_tag;
  string stimulus_name;
  string observed_name;

  hop_slot_t           hop_ram [512];
  logic [KEY_BITS-1:0] expected_key;
  flow_rsp_t           response;

  // ==========================================================================
  // Hop slot RAM
  // ==========================================================================

  always @(posedge clk) if (hop_rd_en) hop_rd_data <= hop_ram[hop_rd_addr];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int    in_file;
    string line;
    string kind;
    int    count;
    int    index;
    int    slot;
    int    hops;
    int    placed;
    int    flow;
    int    tag;
    int    wide;
    logic [15:0] switch_id;
    int    enable;
    logic [31:0] first;
    logic [31:0] second;
    logic [KEY_BITS-1:0] key;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("observed=%s", observed_name)) $fatal(1, "no +observed");
    void'($value$plusargs("ready=%d", ready_percent));
    in_file  = $fopen(stimulus_name, "r");
    out_file = $fopen(observed_name, "w");
    if (in_file == 0)  $fatal(1, "cannot open %s", stimulus_name);
    if (out_file == 0) $fatal(1, "cannot open %s", observed_name);
    $fwrite(out_file, "# written by tb/unit/parser/tb_hop_lane.sv\n");

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    while ($fgets(line, in_file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%s", kind);
      if (kind == "G") begin
        count = $sscanf(line, "%s %d %h %h %d", kind, index, first, second, enable);
        if (count != 5) $fatal(1, "bad line: %s", line);
        group_prefix[index] = first;
        group_mask[index]   = second;
        group_enable[index] = enable[0];
      end else if (kind == "K") begin
        count = $sscanf(line, "%s %d %d %h %d %d %d", kind, slot, hops, key, placed, flow, tag);
        if (count != 7) $fatal(1, "bad line: %s", line);
        for (int h = 0; h < hops; h++) begin
          if ($fgets(line, in_file) <= 0) $fatal(1, "missing hop line");
          count = $sscanf(line, "%s %d %h %h %h", kind, wide, first, second, switch_id);
          if (count != 5 || kind != "H") $fatal(1, "bad line: %s", line);
          hop_ram[{slot[5:0], 3'(h)}] = {switch_id, wide[0], first, second};
        end
        while (!desc_ready) @(negedge clk);
        expected_key = key;
        response     = {placed[0], flow[11:0], tag[0]};
        desc_valid   = 1'b1;
        desc         = {slot[5:0], hops[3:0], key};
        @(negedge clk);
        desc_valid = 1'b0;
        desc       = '0;
        @(negedge clk);
      end else begin
        $fatal(1, "bad line: %s", line);
      end
    end

    repeat (500) @(negedge clk);
    if (pushes_pending != 0) begin
      $fwrite(out_file, "ERROR %0d tracker pushes without trk_pushed\n", pushes_pending);
      errors++;
    end
    $fwrite(out_file, "# errors %0d\n", errors);
    $fclose(out_file);
    if (errors != 0) $fatal(1, "%0d testbench errors", errors);
    $finish;
  end

  // ==========================================================================
  // Flow table model
  // ==========================================================================

  initial begin
    forever begin
      @(negedge clk);
      flow_req_ready = $urandom_range(99) < ready_percent;
      if (flow_req_valid && flow_req_ready) begin
        if (flow_req.key != expected_key) begin
          $fwrite(out_file, "ERROR flow key %h expected %h\n", flow_req.key, expected_key);
          errors++;
        end
        @(negedge clk);
        flow_req_ready = 1'b0;
        repeat ($urandom_range(20)) @(negedge clk);
        flow_rsp_valid = 1'b1;
        flow_rsp       = response;
        @(negedge clk);
        flow_rsp_valid = 1'b0;
        flow_rsp       = '0;
      end
    end
  end

  // ==========================================================================
  // Engines and tracker
  // ==========================================================================

  always @(negedge clk) begin
    rmw_ready[0] <= $urandom_range(99) < ready_percent;
    rmw_ready[1] <= $urandom_range(99) < ready_percent;
    trk_ready    <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && ($isunknown(desc_ready) || $isunknown(hop_rd_en) || $isunknown(slot_free_valid)
               || $isunknown(flow_req_valid) || $isunknown(rmw_valid) || $isunknown(lane_trk_valid)
               || $isunknown(pkt_done) || $isunknown(negative_delay) || $isunknown(lane_ready)
               || $isunknown(trk_valid) || $isunknown(trk_pushed) || $isunknown(tracker_unmatched))) begin
      $fwrite(out_file, "ERROR unknown control output at %0t\n", $time);
      errors++;
    end
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (rmw_valid[b] && rmw_ready[b])
          $fwrite(out_file, "R%0d %05h %0d %0d %05h %0d %05h %0d %04h\n", b, rmw_req[b].addr,
                  rmw_req[b].is_max, rmw_req[b].q_valid, rmw_req[b].q_code,
                  rmw_req[b].l_valid, rmw_req[b].l_code, rmw_req[b].id_valid,
                  rmw_req[b].id_valid ? rmw_req[b].id : 16'h0000);
      end
      if (trk_valid && trk_ready) begin
        $fwrite(out_file, "V 1 %0d %0d %08h %0d %03h %07h\n", trk_event.group, trk_event.tag,
                trk_event.entry.latency, trk_event.entry.unplaced, trk_event.entry.flow,
                trk_event.entry.stamp);
        pushes_pending++;
        expected_push_tag = trk_event.tag;
      end
      if (trk_pushed) begin
        if (pushes_pending == 0 || trk_pushed_tag != expected_push_tag) begin
          $fwrite(out_file, "ERROR trk_pushed without a push or with a wrong tag\n");
          errors++;
        end
        pushes_pending--;
      end
      if (tracker_unmatched) $fwrite(out_file, "V 0\n");
      negatives += int'(negative_delay);
      if (pkt_done) begin
        $fwrite(out_file, "X %0d %0d\n", pkt_done_tag, negatives);
        negatives = 0;
      end
      if (slot_free_valid) $fwrite(out_file, "F %0d\n", slot_free);
      if (pkt_done && (rmw_valid != '0 || lane_trk_valid)) begin
        $fwrite(out_file, "ERROR pkt_done with requests still pending\n");
        errors++;
      end
    end
  end

endmodule
