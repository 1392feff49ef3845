// ============================================================================
// sync_bit.sv : two-flop synchronizer
// ============================================================================

module sync_bit #(
  parameter int          WIDTH       = 1,
  parameter logic        RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits are synchronized independently. A multi-bit input must be Gray coded
  // or otherwise change one bit at a time.
  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= {WIDTH{RESET_VALUE}};
      q    <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
