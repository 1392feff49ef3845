// ============================================================================
// engine_path.sv : RMW arbiter and update engine timed together
// ============================================================================

module engine_path
  import tsa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic     [PORTS-1:0] lane_valid_in,
  output logic     [PORTS-1:0] lane_ready,
  input  rmw_req_t [PORTS-1:0] lane_req_in,

  input  logic                 slot_ready_in,
  output logic                 rd_valid,
  output logic [SRAM_AW-1:0]   rd_addr,
  input  logic [SRAM_DW-1:0]   rd_data_in,
  output logic                 wr_valid,
  output logic [SRAM_AW-1:0]   wr_addr,
  output logic [SRAM_DW-1:0]   wr_data,

  output logic [8:0]           pulses
);

  // Out of context a path from a top-level port is not timed, so the lane
  // requests and the controller's slot and read data enter through flops,
  // as they leave the hop lanes and the controller in the chip.
  logic     [PORTS-1:0] lane_valid;
  rmw_req_t [PORTS-1:0] lane_req;
  logic                 slot_ready;
  logic [SRAM_DW-1:0]   rd_data;

  always_ff @(posedge clk) begin
    lane_valid <= lane_valid_in;
    lane_req   <= lane_req_in;
    slot_ready <= slot_ready_in;
    rd_data    <= rd_data_in;
  end

  // ---------------------------------------------------------------- arbiter
  logic     arb_valid, arb_ready;
  rmw_req_t arb_req;

  rmw_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (lane_valid),
    .in_ready     (lane_ready),
    .in_req       (lane_req),
    .out_valid    (arb_valid),
    .out_ready    (arb_ready),
    .out_req      (arb_req),
    .accepted     (pulses[7]),
    .accepted_tag (pulses[8])
  );

  // ---------------------------------------------------------------- engine
  update_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (arb_valid),
    .req_ready        (arb_ready),
    .req              (arb_req),
    .slot_ready       (slot_ready),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rmw_accepted     (pulses[0]),
    .rmw_accepted_tag (pulses[1]),
    .rmw_visible      (pulses[2]),
    .rmw_visible_tag  (pulses[3]),
    .forwarded        (pulses[4]),
    .rmw_done         (pulses[5]),
    .bin_saturated    (pulses[6])
  );

endmodule
