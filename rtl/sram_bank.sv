// ============================================================================
// sram_bank.sv : update engine, controller and pins of one bank
// ============================================================================

module sram_bank
  import tsa_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_sram,
  input  logic               rst_n,

  input  logic               req_valid,
  output logic               req_ready,
  input  rmw_req_t           req,

  output logic               rmw_accepted,
  output logic               rmw_accepted_tag,
  output logic               rmw_visible,
  output logic               rmw_visible_tag,
  output logic               bin_saturated,
  output logic               forwarded,
  output logic               rmw_done,

  input  logic               ro_valid,
  output logic               ro_ready,
  input  logic [SRAM_AW-1:0] ro_addr,
  input  logic               ro_mode,
  output logic               ro_rdata_valid,
  output logic [SRAM_DW-1:0] ro_rdata,

  output logic               sram_clk,
  output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq,
  output logic               sram_we_n,
  output logic               sram_ce_n
);

  // ---------------------------------------------------------------- engine
  logic               slot_ready, rd_valid, wr_valid;
  logic [SRAM_AW-1:0] rd_addr, wr_addr;
  logic [SRAM_DW-1:0] rd_data, wr_data;

  update_engine u_engine (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req              (req),
    .slot_ready       (slot_ready),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rmw_accepted     (rmw_accepted),
    .rmw_accepted_tag (rmw_accepted_tag),
    .rmw_visible      (rmw_visible),
    .rmw_visible_tag  (rmw_visible_tag),
    .forwarded        (forwarded),
    .rmw_done         (rmw_done),
    .bin_saturated    (bin_saturated)
  );

  // ---------------------------------------------------------------- readout port slice
  // The readout engine sits in the host region and bank B's controller at
  // the far edge, so requests and returned words pass through registers to
  // keep the handshake off the chip-wide route. Order is kept, and the
  // readout engine takes returned words by their valid flag.
  logic               slice_valid, slice_ready, slice_mode;
  logic [SRAM_AW-1:0] slice_addr;
  logic               spare_valid, spare_mode;
  logic [SRAM_AW-1:0] spare_addr;
  logic               return_valid;
  logic [SRAM_DW-1:0] return_data;

  assign ro_ready = !spare_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!slice_valid || slice_ready) begin
        slice_valid <= spare_valid || ro_valid;
        if (spare_valid) begin
          slice_addr  <= spare_addr;
          slice_mode  <= spare_mode;
          spare_valid <= 1'b0;
        end else begin
          slice_addr <= ro_addr;
          slice_mode <= ro_mode;
        end
      end else if (ro_valid && !spare_valid) begin
        spare_valid <= 1'b1;
        spare_addr  <= ro_addr;
        spare_mode  <= ro_mode;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) ro_rdata_valid <= 1'b0;
    else        ro_rdata_valid <= return_valid;
    ro_rdata <= return_data;
  end

  // ---------------------------------------------------------------- controller
  logic               io_ce, io_we, io_dq_oe;
  logic [SRAM_AW-1:0] io_addr;
  logic [SRAM_DW-1:0] io_dq_out, io_dq_in;

  sram_ctrl u_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .eng_slot_ready (slot_ready),
    .eng_rd_valid   (rd_valid),
    .eng_rd_addr    (rd_addr),
    .eng_rd_data    (rd_data),
    .eng_wr_valid   (wr_valid),
    .eng_wr_addr    (wr_addr),
    .eng_wr_data    (wr_data),
    .ro_valid       (slice_valid),
    .ro_ready       (slice_ready),
    .ro_addr        (slice_addr),
    .ro_mode        (slice_mode),
    .ro_rdata_valid (return_valid),
    .ro_rdata       (return_data),
    .io_ce          (io_ce),
    .io_we          (io_we),
    .io_addr        (io_addr),
    .io_dq_oe       (io_dq_oe),
    .io_dq_out      (io_dq_out),
    .io_dq_in       (io_dq_in),
    .slot_busy      ()
  );

  // ---------------------------------------------------------------- pins
  sram_io u_io (
    .clk       (clk_core),
    .clk_sram  (clk_sram),
    .rst_n     (rst_n),
    .io_ce     (io_ce),
    .io_we     (io_we),
    .io_addr   (io_addr),
    .io_dq_oe  (io_dq_oe),
    .io_dq_out (io_dq_out),
    .io_dq_in  (io_dq_in),
    .sram_clk  (sram_clk),
    .sram_addr (sram_addr),
    .sram_dq   (sram_dq),
    .sram_we_n (sram_we_n),
    .sram_ce_n (sram_ce_n)
  );

endmodule
