// ============================================================================
// hop_lane.sv : hop delays, bins and update requests
// ============================================================================

module hop_lane
  import tsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  desc_t               desc,

  output logic                hop_rd_en,
  output logic [8:0]          hop_rd_addr,
  input  hop_slot_t           hop_rd_data,

  output logic                slot_free_valid,
  output logic [5:0]          slot_free,

  output logic                flow_req_valid,
  input  logic                flow_req_ready,
  output flow_req_t           flow_req,
  input  logic                flow_rsp_valid,
  input  flow_rsp_t           flow_rsp,

  output logic [1:0]          rmw_valid,
  input  logic [1:0]          rmw_ready,
  output rmw_req_t [1:0]      rmw_req,

  output logic                trk_valid,
  input  logic                trk_ready,
  output trk_event_t          trk_event,
  output logic [31:0]         trk_dst_ip,

  output logic                pkt_done,
  output logic                pkt_done_tag,
  output logic [1:0]          negative_delay
);

  // ==========================================================================
  // Packet context
  // ==========================================================================

  logic                 busy;
  logic [5:0]           slot;
  logic [3:0]           hops;
  logic [KEY_BITS-1:0]  key;
  logic                 response_seen;
  logic                 placed;
  logic [FLOW_BITS-1:0] flow;
  logic                 tag;
  logic                 walk_done;
  logic                 event_sent;
  logic                 finished;
  logic [1:0]           emit_done;

  assign desc_ready = rst_n && !busy;

  assign finished = busy && response_seen && walk_done && event_sent
                 && (!placed || emit_done == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      flow_req_valid <= 1'b0;
      response_seen  <= 1'b0;
      event_sent     <= 1'b0;
      pkt_done       <= 1'b0;
    end else begin
      pkt_done <= finished;

      if (desc_valid && desc_ready) begin
        busy           <= 1'b1;
        flow_req_valid <= 1'b1;
        response_seen  <= 1'b0;
        event_sent     <= 1'b0;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (flow_req_valid && flow_req_ready) flow_req_valid <= 1'b0;
      if (busy && flow_rsp_valid)           response_seen  <= 1'b1;
      if (trk_valid && trk_ready)           event_sent     <= 1'b1;
    end

    if (desc_valid && desc_ready) begin
      slot <= desc.slot;
      hops <= desc.hops;
      key  <= desc.key;
    end
    if (busy && flow_rsp_valid && !response_seen) begin
      placed <= flow_rsp.placed;
      flow   <= flow_rsp.placed ? flow_rsp.flow : '0;
      tag    <= flow_rsp.tag;
    end
    pkt_done_tag <= tag;
  end

  assign flow_req.key = key;

  // ==========================================================================
  // Hop reads
  // ==========================================================================

  logic       issuing;
  logic [2:0] issue_hop;
  logic       read_valid;
  logic       read_last;
  logic [2:0] read_hop;

  assign hop_rd_en   = issuing;
  assign hop_rd_addr = {slot, issue_hop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issuing;
      if (desc_valid && desc_ready)                         issuing <= 1'b1;
      else if (issuing && {1'b0, issue_hop} + 4'd1 == hops) issuing <= 1'b0;
    end

    if (desc_valid && desc_ready) issue_hop <= '0;
    else if (issuing)             issue_hop <= issue_hop + 1'b1;
    read_hop  <= issue_hop;
    read_last <= {1'b0, issue_hop} + 4'd1 == hops;
  end

  // ==========================================================================
  // Hop data register
  // ==========================================================================

  // The RAM output is registered before any arithmetic because the block RAM
  // clock-to-output delay takes half of the cycle.
  logic        current_valid;
  logic        current_last;
  logic [2:0]  current_hop;
  hop_slot_t   current;
  logic [31:0] first_ingress;
  logic        first_wide;
  logic [15:0] switch_ids [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      current_valid   <= read_valid;
      slot_free_valid <= read_valid && read_last;
    end
    current_last <= read_last;
    current_hop  <= read_hop;
    current      <= hop_rd_data;
    slot_free    <= slot;
    if (read_valid && read_hop == '0) begin
      first_ingress <= hop_rd_data.ingress;
      first_wide    <= hop_rd_data.wide;
    end
  end

  // The ID skips the delay pipeline. It is written four cycles before the
  // results of its hop, which gate every request.
  always_ff @(posedge clk) begin
    if (current_valid) switch_ids[current_hop] <= current.switch_id;
  end

  // ==========================================================================
  // Differences
  // ==========================================================================

  logic        difference_valid;
  logic        difference_last;
  logic [2:0]  difference_hop;
  logic [31:0] queue_difference;
  logic [31:0] link_difference;
  logic [31:0] previous_egress;
  logic        previous_wide;
  logic [26:0] last_stamp;
  logic [31:0] queue_raw;
  logic [31:0] link_raw;
  logic        outer_wide;
  logic [31:0] outer_difference;

  assign queue_raw = current.egress  - current.ingress;
  assign link_raw  = current.ingress - previous_egress;

  always_ff @(posedge clk) begin
    if (!rst_n) difference_valid <= 1'b0;
    else        difference_valid <= current_valid;

    if (current_valid) begin
      previous_egress <= current.egress;
      previous_wide   <= current.wide;
    end
    if (current_valid && current_last) begin
      last_stamp       <= current.egress[26:0];
      outer_wide       <= current.wide && first_wide;
      outer_difference <= current.egress - first_ingress;
    end

    difference_last  <= current_last;
    difference_hop   <= current_hop;
    queue_difference <= current.wide ? queue_raw : {{16{queue_raw[15]}}, queue_raw[15:0]};
    if (current_hop == '0)
      link_difference <= '0;
    else if (current.wide && previous_wide)
      link_difference <= link_raw;
    else
      link_difference <= {{16{link_raw[15]}}, link_raw[15:0]};
  end

  // ==========================================================================
  // Clamp and hop sum
  // ==========================================================================

  logic        clamp_valid;
  logic        clamp_last;
  logic [2:0]  clamp_hop;
  logic [30:0] queue_delay;
  logic [30:0] link_delay;
  logic [32:0] hop_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid    <= 1'b0;
      negative_delay <= '0;
    end else begin
      clamp_valid    <= difference_valid;
      negative_delay <= difference_valid
                      ? {1'b0, queue_difference[31]} + {1'b0, link_difference[31]} : 2'd0;
    end
    clamp_last  <= difference_last;
    clamp_hop   <= difference_hop;
    queue_delay <= queue_difference[31] ? '0 : queue_difference[30:0];
    link_delay  <= link_difference[31]  ? '0 : link_difference[30:0];
    hop_sum     <= {queue_difference[31], queue_difference} + {link_difference[31], link_difference};
  end

  // ==========================================================================
  // Magnitude and latency sum
  // ==========================================================================

  // above[k] is set when the delay is at least 2^(k+8)
  function automatic logic [21:0] magnitude(input logic [30:0] value);
    logic [21:0] above;
    for (int k = 0; k < 22; k++) above[k] = |(value >> (k + 8));
    return above;
  endfunction

  // number of set bits in a thermometer code (bit j set for every j below the count)
  function automatic logic [3:0] thermometer_count(input logic [14:0] code);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 8; m++) begin
        int low;
        int high;
        low  = m * (2 << i) + (1 << i) - 1;
        high = (m + 1) * (2 << i) - 1;
        if (low < 15) count[i] = count[i] | (code[low] & (high < 15 ? !code[high] : 1'b1));
      end
    end
    return count;
  endfunction

  logic        magnitude_valid;
  logic        magnitude_last;
  logic [2:0]  magnitude_hop;
  logic [28:0] queue_magnitude_value;
  logic [28:0] link_magnitude_value;
  logic [21:0] queue_above;
  logic [21:0] link_above;
  logic signed [35:0] latency_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) magnitude_valid <= 1'b0;
    else        magnitude_valid <= clamp_valid;
    magnitude_last        <= clamp_last;
    magnitude_hop         <= clamp_hop;
    queue_magnitude_value <= queue_delay[28:0];
    link_magnitude_value  <= link_delay[28:0];
    queue_above           <= magnitude(queue_delay);
    link_above            <= magnitude(link_delay);
    if (clamp_valid) begin
      if (clamp_hop == '0) latency_sum <= 36'(signed'(hop_sum));
      else                 latency_sum <= latency_sum + 36'(signed'(hop_sum));
    end
  end

  // ==========================================================================
  // Bins and exponents
  // ==========================================================================

  logic        scale_valid;
  logic        scale_last;
  logic [2:0]  scale_hop;
  logic [28:0] queue_value;
  logic [28:0] link_value;
  logic [3:0]  queue_bin;
  logic [3:0]  link_bin;
  logic [3:0]  queue_exponent;
  logic [3:0]  link_exponent;
  logic        queue_saturated;
  logic        link_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) scale_valid <= 1'b0;
    else        scale_valid <= magnitude_valid;
    scale_last      <= magnitude_last;
    scale_hop       <= magnitude_hop;
    queue_value     <= queue_magnitude_value;
    link_value      <= link_magnitude_value;
    queue_bin       <= thermometer_count({2'b00, queue_above[12:0]});
    link_bin        <= thermometer_count({2'b00, link_above[12:0]});
    queue_exponent  <= thermometer_count(queue_above[20:6]);
    link_exponent   <= thermometer_count(link_above[20:6]);
    queue_saturated <= queue_above[21];
    link_saturated  <= link_above[21];
  end

  // ==========================================================================
  // Maxima codes
  // ==========================================================================

  function automatic logic [17:0] maxima_code(input logic saturated, input logic [3:0] exponent,
                                              input logic [28:0] value);
    if (saturated) return 18'h3FFFF;
    return {exponent, 14'(value >> exponent)};
  endfunction

  typedef struct packed {
    logic [3:0]  queue_bin;
    logic [3:0]  link_bin;
    logic [17:0] queue_code;
    logic [17:0] link_code;
  } hop_result_t;

  hop_result_t results [8];
  logic [3:0]  results_count;
  logic [31:0] latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
    end else begin
      if (desc_valid && desc_ready)     walk_done <= 1'b0;
      else if (scale_valid && scale_last) walk_done <= 1'b1;
    end

    if (desc_valid && desc_ready) results_count <= '0;
    else if (scale_valid)         results_count <= {1'b0, scale_hop} + 4'd1;

    if (scale_valid) begin
      results[scale_hop] <= {queue_bin, link_bin,
                             maxima_code(queue_saturated, queue_exponent, queue_value),
                             maxima_code(link_saturated, link_exponent, link_value)};
    end

    // Wide outer records take one 32-bit difference, which a narrow hop in
    // between cannot wrap. Otherwise the per-hop sum is clamped.
    if (scale_valid && scale_last) begin
      if (outer_wide)                      latency <= outer_difference[31] ? '0 : outer_difference;
      else if (latency_sum < 0)            latency <= '0;
      else if (latency_sum[34:32] != '0)   latency <= '1;
      else                                 latency <= latency_sum[31:0];
    end
  end

  // ==========================================================================
  // Update requests
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [3:0]  emit_hop;
    logic        emit_step;
    logic        out_valid;
    rmw_req_t    out_request;
    hop_result_t entry;
    logic        queue_side;
    logic        emit;
    logic        last_of_hop;
    rmw_req_t    request;

    // bank b carries the queue side of hop h when h[0] ^ f[0] == b
    assign entry      = results[emit_hop[2:0]];
    assign queue_side = (emit_hop[0] ^ flow[0]) == 1'(b);
    assign emit       = busy && response_seen && placed
                     && emit_hop != hops && emit_hop < results_count
                     && (!out_valid || rmw_ready[b]);

    // The link side of every hop carries the switch ID: the link bins of
    // hops 1 to 7 and the maxima word of hop 0.
    always_comb begin
      request          = '0;
      request.addr     = {tag, flow, emit_hop[2:0], 4'd0};
      request.id_valid = !queue_side;
      request.id       = switch_ids[emit_hop[2:0]];
      last_of_hop      = 1'b1;
      if (queue_side && emit_step) begin
        request.addr[3:0] = 4'(MAXIMA_WORD);
        request.is_max    = 1'b1;
        request.q_valid   = 1'b1;
        request.q_code    = entry.queue_code;
        request.l_valid   = 1'b1;
        request.l_code    = entry.link_code;
      end else if (queue_side) begin
        request.addr[3:0] = entry.queue_bin;
        last_of_hop       = emit_hop == '0;
      end else if (emit_hop == '0) begin
        request.addr[3:0] = 4'(MAXIMA_WORD);
        request.is_max    = 1'b1;
        request.q_valid   = 1'b1;
        request.q_code    = entry.queue_code;
      end else begin
        request.addr[3:0] = entry.link_bin;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        if (emit)              out_valid <= 1'b1;
        else if (rmw_ready[b]) out_valid <= 1'b0;
      end

      if (desc_valid && desc_ready) begin
        emit_hop  <= '0;
        emit_step <= 1'b0;
      end else if (emit) begin
        emit_hop  <= last_of_hop ? emit_hop + 1'b1 : emit_hop;
        emit_step <= !last_of_hop;
      end
      if (emit) out_request <= request;
    end

    assign rmw_valid[b] = out_valid;
    assign rmw_req[b]   = out_request;
    assign emit_done[b] = emit_hop == hops && !out_valid;
  end

  // ==========================================================================
  // Tracker event
  // ==========================================================================

  assign trk_valid = busy && response_seen && walk_done && !event_sent;
  assign trk_dst_ip = key_dst_ip(key);

  always_comb begin
    trk_event                = '0;
    trk_event.tag            = tag;
    trk_event.entry.latency  = latency;
    trk_event.entry.unplaced = !placed;
    trk_event.entry.flow     = flow;
    trk_event.entry.stamp    = last_stamp;
  end

endmodule
