// ============================================================================
// led_driver.sv : status LEDs for init, activity and ports
// ============================================================================

module led_driver
  import tsa_pkg::*;
#(
  parameter int STRETCH_LOG2 = 22
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             init_done,
  input  logic             activity,
  input  logic [PORTS-1:0] ports_up,
  output logic [3:0]       led
);

  logic [STRETCH_LOG2-1:0] stretch;

  // Activity pulses are held for 2^STRETCH_LOG2 cycles to stay visible
  always_ff @(posedge clk) begin
    if (!rst_n)          stretch <= '0;
    else if (activity)   stretch <= '1;
    else if (stretch != '0) stretch <= stretch - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      led <= '0;
    end else begin
      led[0] <= init_done;
      led[1] <= stretch != '0;
      led[2] <= &ports_up[PORTS/2-1:0];
      led[3] <= &ports_up[PORTS-1:PORTS/2];
    end
  end

endmodule
