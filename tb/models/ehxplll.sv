// ============================================================================
// ehxplll.sv : behavioral ECP5 PLL for simulation
// ============================================================================

`timescale 1ps/1ps

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // ---------------------------------------------------------------- settings
  localparam int REF_EDGES  = 4;
  localparam int LOCK_EDGES = 64;

  function automatic int feedback_div();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  function automatic real phase_steps(input int cphase, input int fphase, input int div);
    return real'(cphase - (div - 1)) + real'(fphase) / 8.0;
  endfunction

  function automatic real feedback_phase();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      return phase_steps(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV);
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      return phase_steps(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV);
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      return phase_steps(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);
    return phase_steps(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV);
  endfunction

  // ---------------------------------------------------------------- reference measurement
  real ref_period = 0.0;
  real ref_edge   = 0.0;
  real vco_period = 0.0;
  bit  running    = 1'b0;
  bit  locked     = 1'b0;
  int  ref_count  = 0;

  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1 || STDBY === 1'b1) begin
      running   = 1'b0;
      locked    = 1'b0;
      ref_count = 0;
    end else begin
      if (ref_count > 0)
        ref_period = $realtime - ref_edge;
      ref_edge = $realtime;
      if (ref_count < LOCK_EDGES)
        ref_count++;
      if (ref_count == REF_EDGES && !running) begin
        vco_period = ref_period * real'(CLKI_DIV) / (real'(CLKFB_DIV) * real'(feedback_div()));
        running    = 1'b1;
      end
      if (ref_count == LOCK_EDGES)
        locked = 1'b1;
    end
  end

  // ---------------------------------------------------------------- output dividers
  logic clk_op = 1'b0;
  logic clk_os = 1'b0;
  logic clk_os2 = 1'b0;
  logic clk_os3 = 1'b0;

  // Output edges are placed at absolute times computed in real arithmetic, so
  // fractional periods (11111.1 ps at 90 MHz) do not accumulate rounding error.
`define PLL_OUTPUT(SIG, DIV, CPHASE, FPHASE, ENABLE)                                 \
  initial forever begin                                                              \
    real period, start, edge_time;                                                   \
    longint half;                                                                    \
    SIG = 1'b0;                                                                      \
    wait (running);                                                                  \
    period = vco_period * real'(DIV);                                                \
    start  = ref_edge + vco_period * (phase_steps(CPHASE, FPHASE, DIV) - feedback_phase()); \
    while (start < $realtime + 1.0) start = start + period;                          \
    half = 0;                                                                        \
    while (running) begin                                                            \
      edge_time = start + real'(half) * period / 2.0;                                \
      #(edge_time - $realtime);                                                      \
      if (ENABLE != "DISABLED" && running) SIG = ~SIG; else SIG = 1'b0;              \
      half++;                                                                        \
    end                                                                              \
  end

  `PLL_OUTPUT(clk_op,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE)
  `PLL_OUTPUT(clk_os,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE)
  `PLL_OUTPUT(clk_os2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
  `PLL_OUTPUT(clk_os3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)

`undef PLL_OUTPUT

  // ---------------------------------------------------------------- outputs
  assign CLKOP    = clk_op;
  assign CLKOS    = clk_os;
  assign CLKOS2   = clk_os2;
  assign CLKOS3   = clk_os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clk_op;

endmodule
