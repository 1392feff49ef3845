// ============================================================================
// ecp5_models.sv : behavioral IDDRX1F, ODDRX1F and EHXPLLL for unit tests
// ============================================================================

`timescale 1ns/1ps

// Q0 is the rising-edge sample and Q1 the falling-edge sample that follows
// it. Both change on the next rising edge.
module IDDRX1F #(parameter GSR = "ENABLED") (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;
  always @(posedge SCLK) begin
    rise <= D;
    Q0   <= rise;
    Q1   <= fall;
  end
  always @(negedge SCLK) fall <= D;
endmodule

// D0 is driven while SCLK is high and D1 while it is low, one cycle late
module ODDRX1F #(parameter GSR = "ENABLED") (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic d0, d1;
  always @(posedge SCLK) begin
    d0 <= D0;
    d1 <= D1;
  end
  assign Q = SCLK ? d0 : d1;
endmodule

// Output clocks are made from the measured input period and the divider
// and phase parameters, with CLKOP as the feedback path.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0
) (
  input  logic CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR,
  input  logic PHASESTEP, PHASELOADREG, PLLWAKESYNC,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
  realtime last_edge = 0, period_in = 0;
  int      edges = 0;
  real     vco_period;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; INTLOCK = 1'b0; CLKINTFB = 1'b0;
  end
  assign REFCLK = CLKI;

  always @(posedge CLKI) begin
    if (last_edge != 0) period_in = $realtime - last_edge;
    last_edge = $realtime;
    edges++;
    if (edges == 32) LOCK = 1'b1;
  end

  initial begin
    wait (edges == 8);
    vco_period = period_in * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
    fork
      forever begin
        #(vco_period * CLKOP_DIV / 2.0) CLKOP = !CLKOP;
      end
      if (CLKOS_ENABLE == "ENABLED") begin
        real lag;
        lag = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0);
        while (lag < 0) lag += vco_period * CLKOS_DIV;
        #(lag);
        forever #(vco_period * CLKOS_DIV / 2.0) CLKOS = !CLKOS;
      end
    join_none
  end
endmodule
