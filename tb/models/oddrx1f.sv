// ============================================================================
// oddrx1f.sv : behavioral ECP5 output DDR register
// ============================================================================

`timescale 1ps/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic d0_reg;
  logic d1_reg;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_reg <= 1'b0;
      d1_reg <= 1'b0;
    end else begin
      d0_reg <= D0;
      d1_reg <= D1;
    end
  end

  assign Q = SCLK ? d0_reg : d1_reg;

endmodule
