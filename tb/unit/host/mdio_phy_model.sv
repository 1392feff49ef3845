// ============================================================================
// mdio_phy_model.sv : clause 22 management slave with 32 registers
// ============================================================================

`timescale 1ns/1ps

module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic frame_start
);

  logic [15:0] registers [32];
  logic [63:0] received;
  int          bit_index = 0;
  logic        drive = 1'b0, value = 1'b1;
  int          writes = 0, reads = 0;
  logic [4:0]  register_latched;

  assign mdio = drive ? value : 1'bz;

  initial foreach (registers[i]) registers[i] = 16'h1000 + 16'(i);

  always @(posedge frame_start) bit_index = 0;

  // Bits are taken on the rising edge. A read answer changes just after it.
  always @(posedge mdc) begin
    logic [1:0]  op;
    logic [4:0]  phy, register;
    received = {received[62:0], mdio === 1'b0 ? 1'b0 : 1'b1};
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
      drive <= 1'b0;
      if (received[63-32 -: 2] == 2'b01 && received[63-34 -: 2] == 2'b01
          && received[63-36 -: 5] == ADDRESS) begin
        registers[received[63-41 -: 5]] = received[15:0];
        writes++;
      end
    end
    if (bit_index == 46) register_latched = register;
    bit_index++;
  end

endmodule
