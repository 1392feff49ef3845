// ============================================================================
// mdio_phy_model.sv : clause 22 management slave with 32 registers
// ============================================================================

`timescale 1ns/1ps

module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real        HOLD_NS = 300.0
) (
  input  logic mdc,
  inout  wire  mdio
);

  logic [15:0] registers [32];
  logic [63:0] received;
  int          bit_index = -1;
  int          ones = 0;
  logic        drive = 1'b0, value = 1'b1;
  int          writes = 0, reads = 0, short_preambles = 0;
  logic [4:0]  register_latched;

  assign mdio = drive ? value : 1'bz;

  initial foreach (registers[i]) registers[i] = 16'h1000 + 16'(i);

  // Bits are taken on the rising edge. A read answer changes just after it,
  // and its last bit is held for HOLD_NS, the longest that a PHY may drive it.
  // A frame begins at a start bit after 32 ones, and a start bit after fewer
  // is counted and ignored.
  always @(posedge mdc) begin
    logic [1:0]  op;
    logic [4:0]  phy, register;
    logic        sample;
    sample = mdio === 1'b0 ? 1'b0 : 1'b1;

    if (bit_index < 0) begin
      if (sample) begin
        ones++;
      end else begin
        if (ones >= 32) bit_index = 32;
        else short_preambles++;
        ones = 0;
      end
    end

    if (bit_index >= 32) begin
      received = {received[62:0], sample};
      op       = received[46-34 -: 2];
      phy      = received[46-36 -: 5];
      register = received[46-41 -: 5];

      if (bit_index == 46 && op == 2'b10 && phy == ADDRESS) begin
        drive <= 1'b1;
        value <= 1'b0;
        reads++;
      end else if (bit_index >= 47 && bit_index < 63 && drive) begin
        value <= registers[register_latched][62 - bit_index];
      end else if (bit_index == 63) begin
        drive <= #(HOLD_NS) 1'b0;
        if (received[63-32 -: 2] == 2'b01 && received[63-34 -: 2] == 2'b01
            && received[63-36 -: 5] == ADDRESS) begin
          registers[received[63-41 -: 5]] = received[15:0];
          writes++;
        end
      end
      if (bit_index == 46) register_latched = register;
      bit_index = bit_index == 63 ? -1 : bit_index + 1;
    end
  end

endmodule
