// ============================================================================
// trellis_io.sv : ECP5 pad model for netlist simulation
// ============================================================================

`timescale 1ps/1ps

// The library model compares T with 1'bz, which Verilator rejects on a port
// net. This file is read before cells_sim.v and takes precedence (MODDUP).
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
