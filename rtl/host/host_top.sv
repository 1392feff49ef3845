// ============================================================================
// host_top.sv : host bridge, registers, counters, epochs and readout
// ============================================================================

module host_top
  import tsa_pkg::*;
#(
  parameter int VARIANT         = 0,
  parameter int CLEAR_SPAN_LOG2 = 20,
  parameter int KEY_LATENCY     = 2,
  parameter int TRACKER_LATENCY = 7,
  parameter int TRACKERS        = GROUPS
) (
  input  logic                             clk_core,
  input  logic                             core_rst_n,
  input  logic                             usb_clk,
  input  logic                             usb_rst_n,

  // ---------------------------------------------------------------- pins
  inout  wire  [7:0]                       usb_data,
  input  logic                             usb_rxf_n,
  input  logic                             usb_txe_n,
  output logic                             usb_rd_n,
  output logic                             usb_wr_n,
  output logic                             usb_oe_n,
  output logic                             mdc,
  inout  wire                              mdio,
  output logic                             phy_reset_n,
  output logic [3:0]                       led,

  // ---------------------------------------------------------------- configuration
  input  logic [PORTS-1:0]                 ports_up,
  output logic                             init_done,
  output logic                             flow_admit,
  output logic                             current_tag,
  output logic [12:0]                      flow_limit,
  output logic [GROUPS-1:0]                group_enable,
  output logic [GROUPS-1:0][31:0]          group_prefix,
  output logic [GROUPS-1:0][31:0]          group_mask,

  // ---------------------------------------------------------------- counter events
  input  logic [PORTS-1:0][PORT_CNT-1:0]   port_events,
  input  logic [PORTS-1:0][15:0]           port_bytes,
  input  logic [GLOBAL_CNT-1:0][3:0]       global_inc,

  // ---------------------------------------------------------------- in-flight pulses
  input  logic                             pkt_tagged,
  input  logic                             pkt_tagged_tag,
  input  logic [PORTS-1:0]                 pkt_done,
  input  logic [PORTS-1:0]                 pkt_done_tag,
  input  logic [1:0]                       rmw_accepted,
  input  logic [1:0]                       rmw_accepted_tag,
  input  logic [1:0]                       rmw_visible,
  input  logic [1:0]                       rmw_visible_tag,
  input  logic                             trk_pushed,
  input  logic                             trk_pushed_tag,
  input  logic [TRACKERS-1:0]              trk_inserted,
  input  logic [TRACKERS-1:0]              trk_inserted_tag,

  // ---------------------------------------------------------------- SRAM readout ports
  output logic [1:0]                       ro_valid,
  input  logic [1:0]                       ro_ready,
  output logic [1:0][SRAM_AW-1:0]          ro_addr,
  output logic [1:0]                       ro_mode,
  input  logic [1:0]                       ro_rdata_valid,
  input  logic [1:0][SRAM_DW-1:0]          ro_rdata,

  // ---------------------------------------------------------------- flow table
  output logic                             ft_key_rd_valid,
  output logic                             ft_key_rd_tag,
  output logic [FLOW_BITS-1:0]             ft_key_rd_index,
  input  logic                             ft_key_rd_hit,
  input  logic [KEY_BITS-1:0]              ft_key_rd_key,
  output logic                             ft_init_start,
  output logic                             ft_empty_start,
  output logic                             ft_empty_tag,
  input  logic                             ft_empty_done,
  input  logic [1:0][12:0]                 ft_allocated,
  input  logic                             ft_init_done,

  // ---------------------------------------------------------------- trackers
  output logic                             trk_rd_valid,
  output logic                             trk_rd_tag,
  output logic [3:0]                       trk_rd_group,
  output logic [5:0]                       trk_rd_index,
  input  logic [71:0]                      trk_rd_entry,
  input  logic [6:0]                       trk_rd_count,
  output logic                             trk_clear_valid,
  output logic                             trk_clear_tag
);

  // ==========================================================================
  // USB bridge
  // ==========================================================================

  logic        reg_valid, reg_write, reg_done;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        rec_request, rec_grant, rec_valid, rec_last, rec_ready;
  logic [7:0]  rec_data;
  logic        bad_command, usb_activity, rec_lost;

  usb_bridge u_usb_bridge (
    .usb_clk     (usb_clk),
    .usb_rst_n   (usb_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .usb_data    (usb_data),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .rec_request (rec_request),
    .rec_grant   (rec_grant),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .rec_lost    (rec_lost),
    .bad_command (bad_command),
    .activity    (usb_activity));

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        cnt_rd_valid, cnt_rd_done, snap_rd_valid, snap_rd_done;
  logic [7:0]  cnt_rd_index, snap_rd_index;
  logic [31:0] cnt_rd_data;
  logic        admit, readout_enable, readout_busy, phy_reset;
  logic [31:0] epoch_period, clear_margin, epoch_number;
  logic        mdio_start;
  logic [26:0] mdio_command;
  logic [31:0] mdio_status;

  register_file #(.VARIANT(VARIANT), .CLEAR_SPAN_LOG2(CLEAR_SPAN_LOG2)) u_register_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .cnt_rd_valid   (cnt_rd_valid),
    .cnt_rd_index   (cnt_rd_index),
    .cnt_rd_done    (cnt_rd_done),
    .cnt_rd_data    (cnt_rd_data),
    .init_done      (init_done),
    .current_tag    (current_tag),
    .readout_busy   (readout_busy),
    .ports_up       (ports_up),
    .epoch_number   (epoch_number),
    .mdio_status    (mdio_status),
    .admit          (admit),
    .readout_enable (readout_enable),
    .epoch_period   (epoch_period),
    .flow_limit     (flow_limit),
    .clear_margin   (clear_margin),
    .group_enable   (group_enable),
    .group_prefix   (group_prefix),
    .group_mask     (group_mask),
    .mdio_start     (mdio_start),
    .mdio_command   (mdio_command),
    .phy_reset      (phy_reset));

  assign flow_admit  = admit && init_done;
  assign phy_reset_n = !phy_reset;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        swap_delayed, incomplete, finished;
  logic [1:0]  words_read;
  logic [GLOBAL_CNT-1:0][3:0] global_all;

  // Host-owned counters take only the host's own events
  always_comb begin
    global_all                      = global_inc;
    global_all[GC_SWAP_DELAYED]     = 4'(swap_delayed);
    global_all[GC_EPOCH_INCOMPLETE] = 4'(incomplete);
    global_all[GC_USB_BAD_COMMAND]  = 4'(bad_command);
    global_all[GC_READOUT_WORDS]    = 4'(words_read);
    global_all[GC_EPOCHS]           = 4'(finished);
  end

  counter_block u_counter_block (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_events   (port_events),
    .port_bytes    (port_bytes),
    .global_inc    (global_all),
    .reg_rd_valid  (cnt_rd_valid),
    .reg_rd_index  (cnt_rd_index),
    .reg_rd_done   (cnt_rd_done),
    .snap_rd_valid (snap_rd_valid),
    .snap_rd_index (snap_rd_index),
    .snap_rd_done  (snap_rd_done),
    .rd_data       (cnt_rd_data));

  // ==========================================================================
  // Epochs and readout
  // ==========================================================================

  logic        readout_start, readout_tag, readout_clean, deadline;
  logic [31:0] readout_epoch;
  logic [19:0] words_left;

  epoch_ctrl #(.TRACKERS(TRACKERS)) u_epoch_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .init_done        (init_done),
    .epoch_period     (epoch_period),
    .clear_margin     (clear_margin),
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
    .trk_inserted     (trk_inserted),
    .trk_inserted_tag (trk_inserted_tag),
    .current_tag      (current_tag),
    .epoch_number     (epoch_number),
    .swap_delayed     (swap_delayed),
    .readout_start    (readout_start),
    .readout_tag      (readout_tag),
    .readout_epoch    (readout_epoch),
    .readout_clean    (readout_clean),
    .words_left       (words_left),
    .deadline         (deadline));

  readout_engine #(
    .CLEAR_SPAN_LOG2 (CLEAR_SPAN_LOG2),
    .KEY_LATENCY     (KEY_LATENCY),
    .TRACKER_LATENCY (TRACKER_LATENCY)
  ) u_readout_engine (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (readout_start),
    .start_tag       (readout_tag),
    .start_epoch     (readout_epoch),
    .readout_enable  (readout_enable),
    .ft_allocated    (ft_allocated),
    .deadline        (deadline),
    .words_left      (words_left),
    .busy            (readout_busy),
    .clean           (readout_clean),
    .init_done       (init_done),
    .incomplete      (incomplete),
    .finished        (finished),
    .words_read      (words_read),
    .ro_valid        (ro_valid),
    .ro_ready        (ro_ready),
    .ro_addr         (ro_addr),
    .ro_mode         (ro_mode),
    .ro_rdata_valid  (ro_rdata_valid),
    .ro_rdata        (ro_rdata),
    .ft_key_rd_valid (ft_key_rd_valid),
    .ft_key_rd_tag   (ft_key_rd_tag),
    .ft_key_rd_index (ft_key_rd_index),
    .ft_key_rd_hit   (ft_key_rd_hit),
    .ft_key_rd_key   (ft_key_rd_key),
    .ft_init_start   (ft_init_start),
    .ft_empty_start  (ft_empty_start),
    .ft_empty_tag    (ft_empty_tag),
    .ft_empty_done   (ft_empty_done),
    .ft_init_done    (ft_init_done),
    .trk_rd_valid    (trk_rd_valid),
    .trk_rd_tag      (trk_rd_tag),
    .trk_rd_group    (trk_rd_group),
    .trk_rd_index    (trk_rd_index),
    .trk_rd_entry    (trk_rd_entry),
    .trk_rd_count    (trk_rd_count),
    .trk_clear_valid (trk_clear_valid),
    .trk_clear_tag   (trk_clear_tag),
    .snap_rd_valid   (snap_rd_valid),
    .snap_rd_index   (snap_rd_index),
    .snap_rd_done    (snap_rd_done),
    .snap_rd_data    (cnt_rd_data),
    .rec_request     (rec_request),
    .rec_grant       (rec_grant),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_ready       (rec_ready),
    .rec_lost        (rec_lost));

  // ==========================================================================
  // PHY management and LEDs
  // ==========================================================================

  mdio_master u_mdio_master (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .start   (mdio_start),
    .command (mdio_command),
    .status  (mdio_status),
    .mdc     (mdc),
    .mdio    (mdio));

  led_driver u_led_driver (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .init_done (init_done),
    .activity  (pkt_tagged || usb_activity),
    .ports_up  (ports_up),
    .led       (led));

endmodule
