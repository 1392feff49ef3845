// ============================================================================
// tsa_top.sv : telemetry sink analyzer top level
// ============================================================================

module tsa_top
  import tsa_pkg::*;
#(
  parameter int VARIANT         = 0,
  parameter int CLEAR_SPAN_LOG2 = 20,
  parameter int SRAM_PHASE      = 38
) (
  input  logic                  clk_ref,

  input  logic [PORTS-1:0]      rgmii_rxc,
  input  logic [PORTS-1:0][3:0] rgmii_rxd,
  input  logic [PORTS-1:0]      rgmii_rx_ctl,
  output logic [PORTS-1:0]      rgmii_txc,
  output logic [PORTS-1:0][3:0] rgmii_txd,
  output logic [PORTS-1:0]      rgmii_tx_ctl,

  output logic                  mdc,
  inout  wire                   mdio,
  output logic                  phy_reset_n,

  input  logic                  usb_clk,
  inout  wire  [7:0]            usb_data,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,

  output logic [3:0]            led,

  output logic                  sram_a_clk,
  output logic [SRAM_AW-1:0]    sram_a_addr,
  inout  wire  [SRAM_DW-1:0]    sram_a_dq,
  output logic                  sram_a_we_n,
  output logic                  sram_a_ce_n,

  output logic                  sram_b_clk,
  output logic [SRAM_AW-1:0]    sram_b_addr,
  inout  wire  [SRAM_DW-1:0]    sram_b_dq,
  output logic                  sram_b_we_n,
  output logic                  sram_b_ce_n
);

  localparam int ANALYZED = (VARIANT == 0) ? PORTS : PORTS / 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_tx, clk_core, clk_sram;
  logic lock_tx, lock_core;

  clocks #(.SRAM_PHASE(SRAM_PHASE)) u_clocks (
    .clk_ref   (clk_ref),
    .clk_tx    (clk_tx),
    .clk_core  (clk_core),
    .clk_sram  (clk_sram),
    .lock_tx   (lock_tx),
    .lock_core (lock_core)
  );

  logic             por_n, rst_core_n, rst_tx_n, rst_usb_n;
  logic [PORTS-1:0] rst_rx_n, rx_hold;

  reset_ctrl u_resets (
    .clk_ref    (clk_ref),
    .clk_core   (clk_core),
    .clk_tx     (clk_tx),
    .usb_clk    (usb_clk),
    .rx_clk     (rgmii_rxc),
    .lock_tx    (lock_tx),
    .lock_core  (lock_core),
    .rx_hold    (rx_hold),
    .por_n      (por_n),
    .rst_core_n (rst_core_n),
    .rst_tx_n   (rst_tx_n),
    .rst_usb_n  (rst_usb_n),
    .rst_rx_n   (rst_rx_n)
  );

  // ---------------------------------------------------------------- local core resets
  // Each application unit and SRAM bank takes the core reset through a
  // register of its own, so no reset path crosses the die in front of logic.
  // keep stops yosys merging the copies. The host keeps rst_core_n, because
  // the usb side of its bridge must stop reading by the third usb edge after
  // the assertion. The units then leave reset one cycle after the host, and
  // what the host drives in its first cycle reaches them at their first edge
  // out of reset.
  logic [PORTS-1:0] rst_mac_n, rst_port_n;
  logic [1:0]       rst_arbiter_n, rst_bank_n;
  logic             rst_flow_n, rst_event_n, rst_tracker_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    (* keep *) always_ff @(posedge clk_core) rst_mac_n[p]  <= rst_core_n;
    (* keep *) always_ff @(posedge clk_core) rst_port_n[p] <= rst_core_n;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk_core) rst_arbiter_n[b] <= rst_core_n;
    (* keep *) always_ff @(posedge clk_core) rst_bank_n[b]    <= rst_core_n;
  end

  (* keep *) always_ff @(posedge clk_core) rst_flow_n    <= rst_core_n;
  (* keep *) always_ff @(posedge clk_core) rst_event_n   <= rst_core_n;
  (* keep *) always_ff @(posedge clk_core) rst_tracker_n <= rst_core_n;

  // ==========================================================================
  // Shared wiring
  // ==========================================================================

  logic                              flow_admit, current_tag;
  logic [FLOW_BITS:0]                flow_limit;
  logic [GROUPS-1:0]                 group_enable;
  logic [GROUPS-1:0][31:0]           group_prefix, group_mask;

  logic [PORTS-1:0]                  port_up, clock_lost;
  logic [PORTS-1:0][PORT_CNT-1:0]    port_events;
  logic [PORTS-1:0][15:0]            port_bytes;
  logic [PORTS-1:0]                  zero_hop, malformed_length;

  logic [PORTS-1:0]                  flow_req_valid, flow_req_ready, flow_rsp_valid;
  flow_req_t [PORTS-1:0]             flow_req;
  flow_rsp_t                         flow_rsp;

  logic [1:0][PORTS-1:0]             rmw_valid, rmw_ready;
  rmw_req_t [1:0][PORTS-1:0]         rmw_req;

  logic [PORTS-1:0]                  lane_trk_valid, lane_trk_ready;
  trk_event_t [PORTS-1:0]            lane_trk_event;
  logic [PORTS-1:0][31:0]            lane_dst_ip;

  logic [PORTS-1:0]                  pkt_done, pkt_done_tag;
  logic [PORTS-1:0][1:0]             negative_delay;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Byte streams into the transmit MACs. In variant B ports 4 to 7 take
  // the output of the forwarding unit of port p - 4, all others stay idle.
  logic [PORTS-1:0]      fwd_valid, fwd_last, fwd_error, fwd_bad_fcs;
  logic [PORTS-1:0][7:0] fwd_data;
  // Ready is read only by the forwarding units of variant B
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]      fwd_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // Receive data delay in DELAYG taps, per port. Each value centers the
  // window of its port on the routed clock insertion of the a_s1 and b_s1
  // builds, which is longer on the GR_PCLK pins of ports 2, 3, 6 and 7.
  // One flat vector, port 7 first, because Icarus takes no array parameter
  localparam logic [8*PORTS-1:0] RX_DELAY = {8'd18, 8'd18, 8'd6, 8'd6, 8'd33, 8'd25, 8'd6, 8'd6};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic      mac_valid, mac_ready;
    mac_word_t mac_word;

    // The receive byte stream is used only by the forwarding units of variant B
    /* verilator lint_off UNUSEDSIGNAL */
    logic       rx_clk_out, rx_frame_start, rx_frame_abort, rx_byte_valid, rx_byte_er;
    logic       rx_frame_end, rx_fcs_ok;
    logic [7:0] rx_byte;
    /* verilator lint_on UNUSEDSIGNAL */

    mac_port #(.RX_DELAY(int'(RX_DELAY[8*p +: 8]))) u_mac (
      .clk          (clk_core),
      .rst_n        (rst_mac_n[p]),
      .por_n        (por_n),
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rxd    (rgmii_rxd[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rx_rst_n     (rst_rx_n[p]),
      .rx_hold      (rx_hold[p]),
      .mac_valid    (mac_valid),
      .mac_ready    (mac_ready),
      .mac_word     (mac_word),
      .clock_lost     (clock_lost[p]),
      .port_up        (port_up[p]),
      .rx_clk_out     (rx_clk_out),
      .rx_frame_start (rx_frame_start),
      .rx_frame_abort (rx_frame_abort),
      .rx_byte_valid  (rx_byte_valid),
      .rx_byte        (rx_byte),
      .rx_byte_er     (rx_byte_er),
      .rx_frame_end   (rx_frame_end),
      .rx_fcs_ok      (rx_fcs_ok)
    );

    // An 8-byte minimum gap lets the forwarded output absorb 200 ppm
    rgmii_tx #(.IFG_BYTES(7)) u_tx (
      .clk          (clk_tx),
      .rst_n        (rst_tx_n),
      .tx_valid     (fwd_valid[p]),
      .tx_ready     (fwd_ready[p]),
      .tx_data      (fwd_data[p]),
      .tx_last      (fwd_last[p]),
      .tx_error     (fwd_error[p]),
      .tx_bad_fcs   (fwd_bad_fcs[p]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_txd    (rgmii_txd[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p])
    );

    if (VARIANT == 1 && p < PORTS / 2) begin : g_forward
      forward_unit u_forward (
        .rx_clk         (rx_clk_out),
        .rx_rst_n       (rst_rx_n[p]),
        .rx_frame_start (rx_frame_start),
        .rx_frame_abort (rx_frame_abort),
        .rx_byte_valid  (rx_byte_valid),
        .rx_byte        (rx_byte),
        .rx_byte_er     (rx_byte_er),
        .rx_frame_end   (rx_frame_end),
        .rx_fcs_ok      (rx_fcs_ok),
        .tx_clk         (clk_tx),
        .tx_rst_n       (rst_tx_n),
        .tx_valid       (fwd_valid[p + PORTS / 2]),
        .tx_ready       (fwd_ready[p + PORTS / 2]),
        .tx_data        (fwd_data[p + PORTS / 2]),
        .tx_last        (fwd_last[p + PORTS / 2]),
        .tx_error       (fwd_error[p + PORTS / 2]),
        .tx_bad_fcs     (fwd_bad_fcs[p + PORTS / 2])
      );
    end

    if (VARIANT == 0 || p < PORTS / 2) begin : g_tx_idle
      assign fwd_valid[p]   = 1'b0;
      assign fwd_data[p]    = 8'h00;
      assign fwd_last[p]    = 1'b0;
      assign fwd_error[p]   = 1'b0;
      assign fwd_bad_fcs[p] = 1'b0;
    end

    if (p < ANALYZED) begin : g_analyzed
      logic      desc_valid, desc_ready;
      desc_t     desc;
      logic      hop_rd_en;
      logic [8:0] hop_rd_addr;
      hop_slot_t hop_rd_data;
      logic      slot_free_valid;
      logic [5:0] slot_free;
      logic [PORT_CNT-1:0] parser_events;

      parser u_parser (
        .clk              (clk_core),
        .rst_n            (rst_port_n[p]),
        .mac_valid        (mac_valid),
        .mac_ready        (mac_ready),
        .mac_word         (mac_word),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc             (desc),
        .hop_rd_en        (hop_rd_en),
        .hop_rd_addr      (hop_rd_addr),
        .hop_rd_data      (hop_rd_data),
        .slot_free_valid  (slot_free_valid),
        .slot_free        (slot_free),
        .port_events      (parser_events),
        .port_bytes       (port_bytes[p]),
        .zero_hop         (zero_hop[p]),
        .malformed_length (malformed_length[p])
      );

      always_comb begin
        port_events[p]                = parser_events;
        port_events[p][PC_CLOCK_LOST] = clock_lost[p];
      end

      hop_lane u_lane (
        .clk             (clk_core),
        .rst_n           (rst_port_n[p]),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc            (desc),
        .hop_rd_en       (hop_rd_en),
        .hop_rd_addr     (hop_rd_addr),
        .hop_rd_data     (hop_rd_data),
        .slot_free_valid (slot_free_valid),
        .slot_free       (slot_free),
        .flow_req_valid  (flow_req_valid[p]),
        .flow_req_ready  (flow_req_ready[p]),
        .flow_req        (flow_req[p]),
        .flow_rsp_valid  (flow_rsp_valid[p]),
        .flow_rsp        (flow_rsp),
        .rmw_valid       ({rmw_valid[1][p], rmw_valid[0][p]}),
        .rmw_ready       ({rmw_ready[1][p], rmw_ready[0][p]}),
        .rmw_req         ({rmw_req[1][p], rmw_req[0][p]}),
        .trk_valid       (lane_trk_valid[p]),
        .trk_ready       (lane_trk_ready[p]),
        .trk_event       (lane_trk_event[p]),
        .trk_dst_ip      (lane_dst_ip[p]),
        .pkt_done        (pkt_done[p]),
        .pkt_done_tag    (pkt_done_tag[p]),
        .negative_delay  (negative_delay[p])
      );
    end else begin : g_counted
      // Receive of a forwarding output port is counted from its status word
      // and dropped.
      logic [PORT_CNT-1:0] counted_events;

      rx_status_count u_count (
        .rst_n       (rst_port_n[p]),
        .mac_valid   (mac_valid),
        .mac_ready   (mac_ready),
        .mac_word    (mac_word),
        .clock_lost  (clock_lost[p]),
        .port_events (counted_events),
        .port_bytes  (port_bytes[p])
      );

      always_comb port_events[p] = counted_events;

      assign zero_hop[p]         = 1'b0;
      assign malformed_length[p] = 1'b0;
      assign flow_req_valid[p]   = 1'b0;
      assign flow_req[p]         = '0;
      assign rmw_valid[0][p]     = 1'b0;
      assign rmw_valid[1][p]     = 1'b0;
      assign rmw_req[0][p]       = '0;
      assign rmw_req[1][p]       = '0;
      assign lane_trk_valid[p]   = 1'b0;
      assign lane_trk_event[p]   = '0;
      assign lane_dst_ip[p]      = '0;
      assign pkt_done[p]         = 1'b0;
      assign pkt_done_tag[p]     = 1'b0;
      assign negative_delay[p]   = '0;

      // Handshakes of the absent lane go nowhere
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_handshake;
      assign unused_handshake = flow_req_ready[p] | flow_rsp_valid[p] | lane_trk_ready[p];
      /* verilator lint_on UNUSEDSIGNAL */
    end
  end

  // ==========================================================================
  // Flow table
  // ==========================================================================

  logic                  pkt_tagged, pkt_tagged_tag, flow_unplaced;
  logic                  ft_key_rd_valid, ft_key_rd_tag, ft_key_rd_hit;
  logic [FLOW_BITS-1:0]  ft_key_rd_index;
  logic [KEY_BITS-1:0]   ft_key_rd_key;
  logic                  ft_init_start, ft_init_done;
  logic [1:0][FLOW_BITS:0] ft_allocated;
  logic                  ft_empty_start, ft_empty_tag, ft_empty_done;

  flow_table u_flow_table (
    .clk              (clk_core),
    .rst_n            (rst_flow_n),
    .req_valid        (flow_req_valid),
    .req_ready        (flow_req_ready),
    .req              (flow_req),
    .rsp_valid        (flow_rsp_valid),
    .rsp              (flow_rsp),
    .current_tag      (current_tag),
    .admit            (flow_admit),
    .flow_limit       (flow_limit),
    .pkt_tagged       (pkt_tagged),
    .pkt_tagged_tag   (pkt_tagged_tag),
    .flow_unplaced    (flow_unplaced),
    .key_rd_en        (ft_key_rd_valid),
    .key_rd_tag       (ft_key_rd_tag),
    .key_rd_index     (ft_key_rd_index),
    .key_rd_valid     (),
    .key_rd_allocated (ft_key_rd_hit),
    .key_rd_key       (ft_key_rd_key),
    .empty_start      (ft_empty_start),
    .empty_tag        (ft_empty_tag),
    .empty_done       (ft_empty_done),
    .init_start       (ft_init_start),
    .init_done        (ft_init_done),
    .allocated        (ft_allocated)
  );

  // ==========================================================================
  // Trackers
  // ==========================================================================

  logic       trk_valid, trk_ready, trk_pushed, trk_pushed_tag, tracker_unmatched;
  trk_event_t trk_event;
  logic       trk_inserted, trk_inserted_tag;
  logic       trk_rd_valid, trk_rd_tag;
  logic [3:0] trk_rd_group;
  logic [5:0] trk_rd_index;
  trk_entry_t trk_rd_entry;
  logic [6:0] trk_rd_count;
  logic       trk_clear_valid, trk_clear_tag;

  lane_event_arbiter u_event_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_event_n),
    .lane_valid        (lane_trk_valid),
    .lane_ready        (lane_trk_ready),
    .lane_event        (lane_trk_event),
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

  tracker_array u_trackers (
    .clk              (clk_core),
    .rst_n            (rst_tracker_n),
    .event_valid      (trk_valid),
    .event_ready      (trk_ready),
    .event_data       (trk_event),
    .trk_pushed       (),
    .trk_pushed_tag   (),
    .trk_inserted     (trk_inserted),
    .trk_inserted_tag (trk_inserted_tag),
    .rd_valid         (trk_rd_valid),
    .rd_ready         (),
    .rd_tag           (trk_rd_tag),
    .rd_group         (trk_rd_group),
    .rd_index         (trk_rd_index),
    .rd_data_valid    (),
    .rd_data          (trk_rd_entry),
    .count_tag        (trk_rd_tag),
    .count_group      (trk_rd_group),
    .count            (trk_rd_count),
    .clear_valid      (trk_clear_valid),
    .clear_tag        (trk_clear_tag)
  );

  // ==========================================================================
  // Update engines and SRAM banks
  // ==========================================================================

  logic [1:0]              rmw_accepted, rmw_accepted_tag, rmw_visible, rmw_visible_tag;
  logic [1:0]              bin_saturated, forwarded, rmw_done;
  logic [1:0]              ro_valid, ro_ready, ro_mode, ro_rdata_valid;
  logic [1:0][SRAM_AW-1:0] ro_addr;
  logic [1:0][SRAM_DW-1:0] ro_rdata;

  logic     [1:0] arb_valid, arb_ready;
  rmw_req_t [1:0] arb_req;

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    rmw_arbiter u_arbiter (
      .clk       (clk_core),
      .rst_n     (rst_arbiter_n[b]),
      .in_valid  (rmw_valid[b]),
      .in_ready  (rmw_ready[b]),
      .in_req    (rmw_req[b]),
      .out_valid    (arb_valid[b]),
      .out_ready    (arb_ready[b]),
      .out_req      (arb_req[b]),
      .accepted     (rmw_accepted[b]),
      .accepted_tag (rmw_accepted_tag[b])
    );
  end

  sram_bank u_bank_a (
    .clk_core         (clk_core),
    .clk_sram         (clk_sram),
    .rst_n            (rst_bank_n[0]),
    .req_valid        (arb_valid[0]),
    .req_ready        (arb_ready[0]),
    .req              (arb_req[0]),
    .rmw_accepted     (),
    .rmw_accepted_tag (),
    .rmw_visible      (rmw_visible[0]),
    .rmw_visible_tag  (rmw_visible_tag[0]),
    .bin_saturated    (bin_saturated[0]),
    .forwarded        (forwarded[0]),
    .rmw_done         (rmw_done[0]),
    .ro_valid         (ro_valid[0]),
    .ro_ready         (ro_ready[0]),
    .ro_addr          (ro_addr[0]),
    .ro_mode          (ro_mode[0]),
    .ro_rdata_valid   (ro_rdata_valid[0]),
    .ro_rdata         (ro_rdata[0]),
    .sram_clk         (sram_a_clk),
    .sram_addr        (sram_a_addr),
    .sram_dq          (sram_a_dq),
    .sram_we_n        (sram_a_we_n),
    .sram_ce_n        (sram_a_ce_n)
  );

  sram_bank u_bank_b (
    .clk_core         (clk_core),
    .clk_sram         (clk_sram),
    .rst_n            (rst_bank_n[1]),
    .req_valid        (arb_valid[1]),
    .req_ready        (arb_ready[1]),
    .req              (arb_req[1]),
    .rmw_accepted     (),
    .rmw_accepted_tag (),
    .rmw_visible      (rmw_visible[1]),
    .rmw_visible_tag  (rmw_visible_tag[1]),
    .bin_saturated    (bin_saturated[1]),
    .forwarded        (forwarded[1]),
    .rmw_done         (rmw_done[1]),
    .ro_valid         (ro_valid[1]),
    .ro_ready         (ro_ready[1]),
    .ro_addr          (ro_addr[1]),
    .ro_mode          (ro_mode[1]),
    .ro_rdata_valid   (ro_rdata_valid[1]),
    .ro_rdata         (ro_rdata[1]),
    .sram_clk         (sram_b_clk),
    .sram_addr        (sram_b_addr),
    .sram_dq          (sram_b_dq),
    .sram_we_n        (sram_b_we_n),
    .sram_ce_n        (sram_b_ce_n)
  );

  // ==========================================================================
  // Counter sums
  // ==========================================================================

  // The lane sums and the increments are registered, so the adder tree
  // over eight lanes and the counter add run in cycles of their own. The
  // counters see their events two cycles later.
  logic [GLOBAL_CNT-1:0][3:0] global_inc, global_inc_q;
  logic [4:0]                 negative_sum, negative_total, zero_hop_sum, malformed_sum;
  logic [4:0]                 negative_sum_q;
  logic [3:0]                 zero_hop_sum_q, malformed_sum_q;
  logic [4:0]                 negative_carry;

  always_comb begin
    negative_sum  = '0;
    zero_hop_sum  = '0;
    malformed_sum = '0;
    for (int p = 0; p < PORTS; p++) begin
      negative_sum  = negative_sum + 5'(negative_delay[p]);
      zero_hop_sum  = zero_hop_sum + 5'(zero_hop[p]);
      malformed_sum = malformed_sum + 5'(malformed_length[p]);
    end
  end

  always_ff @(posedge clk_core) begin
    negative_sum_q  <= negative_sum;
    zero_hop_sum_q  <= zero_hop_sum[3:0];
    malformed_sum_q <= malformed_sum[3:0];
  end

  assign negative_total = negative_sum_q + negative_carry;

  // Eight lanes can report 16 negative delays in one cycle, one more than a
  // counter input takes, so the excess is carried into the next cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      negative_carry <= '0;
      global_inc_q   <= '0;
    end else begin
      negative_carry <= negative_total > 5'd15 ? negative_total - 5'd15 : 5'd0;
      global_inc_q   <= global_inc;
    end
  end

  always_comb begin
    global_inc                       = '0;
    global_inc[GC_FLOW_UNPLACED]     = 4'(flow_unplaced);
    global_inc[GC_TRACKER_UNMATCHED] = 4'(tracker_unmatched);
    global_inc[GC_NEGATIVE_DELAY]    = negative_total > 5'd15 ? 4'd15 : negative_total[3:0];
    global_inc[GC_BIN_SATURATED]     = 4'(bin_saturated[0]) + 4'(bin_saturated[1]);
    global_inc[GC_ZERO_HOP]          = zero_hop_sum_q;
    global_inc[GC_FORWARDED_0]       = 4'(forwarded[0]);
    global_inc[GC_FORWARDED_1]       = 4'(forwarded[1]);
    global_inc[GC_RMW_0]             = 4'(rmw_done[0]);
    global_inc[GC_RMW_1]             = 4'(rmw_done[1]);
    global_inc[GC_MALFORMED_LENGTH]  = malformed_sum_q;
  end

  // ==========================================================================
  // Host bridge, registers, epochs and readout
  // ==========================================================================

  // The parsers of the right-hand ports lie far from the host counters,
  // so the port events and byte counts are registered once on the way and
  // reach the counters one cycle later.
  logic [PORTS-1:0][PORT_CNT-1:0] port_events_q;
  logic [PORTS-1:0][15:0]         port_bytes_q;

  always_ff @(posedge clk_core) begin
    port_events_q <= port_events;
    port_bytes_q  <= port_bytes;
  end

  host_top #(
    .VARIANT         (VARIANT),
    .CLEAR_SPAN_LOG2 (CLEAR_SPAN_LOG2)
  ) u_host (
    .clk_core         (clk_core),
    .core_rst_n       (rst_core_n),
    .usb_clk          (usb_clk),
    .usb_rst_n        (rst_usb_n),
    .usb_data         (usb_data),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .mdc              (mdc),
    .mdio             (mdio),
    .phy_reset_n      (phy_reset_n),
    .led              (led),
    .ports_up         (port_up),
    .init_done        (),
    .flow_admit       (flow_admit),
    .current_tag      (current_tag),
    .flow_limit       (flow_limit),
    .group_enable     (group_enable),
    .group_prefix     (group_prefix),
    .group_mask       (group_mask),
    .port_events      (port_events_q),
    .port_bytes       (port_bytes_q),
    .global_inc       (global_inc_q),
    .pkt_tagged       (pkt_tagged),
    .pkt_tagged_tag   (pkt_tagged_tag),
    .pkt_done         (pkt_done),
    .pkt_done_tag     (pkt_done_tag),
    .rmw_accepted     (rmw_accepted),
    .rmw_accepted_tag (rmw_accepted_tag),
    .rmw_visible      (rmw_visible),
    .rmw_visible_tag  (rmw_visible_tag),
    .trk_pushed       (trk_pushed),
    .trk_pushed_tag   (trk_pushed_tag),
    .trk_inserted     ({{(GROUPS-1){1'b0}}, trk_inserted}),
    .trk_inserted_tag ({{(GROUPS-1){1'b0}}, trk_inserted_tag}),
    .ro_valid         (ro_valid),
    .ro_ready         (ro_ready),
    .ro_addr          (ro_addr),
    .ro_mode          (ro_mode),
    .ro_rdata_valid   (ro_rdata_valid),
    .ro_rdata         (ro_rdata),
    .ft_key_rd_valid  (ft_key_rd_valid),
    .ft_key_rd_tag    (ft_key_rd_tag),
    .ft_key_rd_index  (ft_key_rd_index),
    .ft_key_rd_hit    (ft_key_rd_hit),
    .ft_key_rd_key    (ft_key_rd_key),
    .ft_init_start    (ft_init_start),
    .ft_empty_start   (ft_empty_start),
    .ft_empty_tag     (ft_empty_tag),
    .ft_empty_done    (ft_empty_done),
    .ft_init_done     (ft_init_done),
    .ft_allocated     (ft_allocated),
    .trk_rd_valid     (trk_rd_valid),
    .trk_rd_tag       (trk_rd_tag),
    .trk_rd_group     (trk_rd_group),
    .trk_rd_index     (trk_rd_index),
    .trk_rd_entry     (trk_rd_entry),
    .trk_rd_count     (trk_rd_count),
    .trk_clear_valid  (trk_clear_valid),
    .trk_clear_tag    (trk_clear_tag)
  );

endmodule
