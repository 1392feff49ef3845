// ============================================================================
// io_reg.sv : behavioral ECP5 I/O cell flops and input delay
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Input and output flops
// ============================================================================

module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);

  logic q_reg = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      q_reg <= 1'b0;
    else if (SP) q_reg <= D;
  end

  assign Q = q_reg;

endmodule

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);

  logic q_reg = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      q_reg <= 1'b0;
    else if (SP) q_reg <= D;
  end

  assign Q = q_reg;

endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output Q
);

  logic q_reg = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)      q_reg <= 1'b1;
    else if (SP) q_reg <= D;
  end

  assign Q = q_reg;

endmodule

// ============================================================================
// Input delay
// ============================================================================

// The delay line is modelled as a wire. The testbench PHY already places the
// data edges a quarter period from the clock edges.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule
