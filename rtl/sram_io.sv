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
  output logic [SRAM_DW-1:0] io_dq_in,

  output logic               sram_clk,
  output logic [SRAM_AW-1:0] sram_addr,
  inout  wire  [SRAM_DW-1:0] sram_dq,
  output logic               sram_we_n,
  output logic               sram_ce_n
);

  // Every register below is an I/O cell primitive, so nextpnr places it in
  // the IOLOGIC of its pin. The registers of one pin share the clock, clock
  // enable and set/reset line of that IOLOGIC, so all of them take the same
  // reset and an enable tied high.
  logic reset;

  assign reset = !rst_n;

  // ==========================================================================
  // Address and control
  // ==========================================================================

  for (genvar i = 0; i < SRAM_AW; i++) begin : g_addr
    OFS1P3DX u_addr (.D(io_addr[i]), .SP(1'b1), .SCLK(clk), .CD(reset), .Q(sram_addr[i]));
  end

  OFS1P3BX u_ce (.D(!io_ce), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(sram_ce_n));
  OFS1P3BX u_we (.D(!io_we), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(sram_we_n));

  // ==========================================================================
  // Data pins
  // ==========================================================================

  // The tristate register holds T, where 1 is high impedance, so it is
  // preset during reset.
  for (genvar i = 0; i < SRAM_DW; i++) begin : g_dq
    logic dq_out;
    logic dq_off;
    logic dq_pad;

    OFS1P3DX u_out    (.D(io_dq_out[i]), .SP(1'b1), .SCLK(clk), .CD(reset), .Q(dq_out));
    OFS1P3BX u_enable (.D(!io_dq_oe),    .SP(1'b1), .SCLK(clk), .PD(reset), .Q(dq_off));
    IFS1P3DX u_in     (.D(dq_pad),       .SP(1'b1), .SCLK(clk), .CD(reset), .Q(io_dq_in[i]));
    BB       u_pad    (.I(dq_out), .T(dq_off), .O(dq_pad), .B(sram_dq[i]));
  end

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  ODDRX1F u_clock (.SCLK(clk_sram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

endmodule
