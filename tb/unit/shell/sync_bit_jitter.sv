// ============================================================================
// sync_bit_jitter.sv : sync_bit with random late capture for simulation
// ============================================================================

`timescale 1ns/1ps

// Stands in for rtl/shell/sync_bit.sv. A bit that changed less than WINDOW
// before the clock edge is taken at random either now or one edge later, as
// a metastable first flop would resolve.
module sync_bit #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW = 3.0;

  logic [WIDTH-1:0] meta, seen;
  realtime          changed [WIDTH];

  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== seen[i]) changed[i] = $realtime;
    seen = d;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= {WIDTH{RESET_VALUE}};
      q    <= {WIDTH{RESET_VALUE}};
    end else begin
      for (int i = 0; i < WIDTH; i++)
        if ($realtime - changed[i] < WINDOW && $urandom_range(1) == 1) meta[i] <= meta[i];
        else meta[i] <= d[i];
      q <= meta;
    end
  end

endmodule
