// ============================================================================
// iddrx1f.sv : behavioral ECP5 input DDR register
// ============================================================================

`timescale 1ps/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  logic rise_sample;
  logic fall_sample;
  logic q0_reg;
  logic q1_reg;

  // Both samples of one clock period leave together on the next rising edge
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      q0_reg      <= 1'b0;
      q1_reg      <= 1'b0;
    end else begin
      q0_reg      <= rise_sample;
      q1_reg      <= fall_sample;
      rise_sample <= D;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;
  end

  assign Q0 = q0_reg;
  assign Q1 = q1_reg;

endmodule
