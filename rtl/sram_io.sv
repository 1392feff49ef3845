// ============================================================================
// sram_io.sv : SRAM pin registers and forwarded clock
// ============================================================================

module sram_io
  import tsa_pkg::*;
(
  input  logic               clk,
  input  logic               clk_sram,
  input  logic               rst_n,

  input  logic               io_ce,
  input  logic               io_we,
  input  logic [SRAM_AW-1:0] io_addr,
  input  logic               io_dq_oe,
  input  logic [SRAM_DW-1:0] io_dq_out,
  (* syn_useioff *) output logic [SRAM_DW-1:0] io_dq_in,

  output logic               sram_clk,
  (* syn_useioff *) output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq,
  (* syn_useioff *) output logic               sram_we_n,
  (* syn_useioff *) output logic               sram_ce_n
);

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Every pin is driven straight from its own flop, and syn_useioff asks
  // nextpnr to pack that flop into the I/O cell.
  (* syn_useioff *) logic [SRAM_DW-1:0] dq_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
    end else begin
      sram_ce_n <= !io_ce;
      sram_we_n <= !io_we;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= io_addr;
    dq_out    <= io_dq_out;
  end

  // ==========================================================================
  // Data pins
  // ==========================================================================

  // nextpnr does not pack an enable flop into the I/O cell, so each pin gets
  // its own fabric flop to be placed beside it. The keep stops synthesis
  // from merging the 36 copies into one.
  for (genvar i = 0; i < SRAM_DW; i++) begin : g_dq
    logic oe;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) oe <= 1'b0;
      else        oe <= io_dq_oe;
    end

    assign sram_dq[i] = oe ? dq_out[i] : 1'bz;
  end

  always_ff @(posedge clk) begin
    io_dq_in <= sram_dq;
  end

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  ODDRX1F u_clock (.SCLK(clk_sram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

endmodule
