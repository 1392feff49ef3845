// ============================================================================
// hold_plant.v : capture clock delayed past the data path
// ============================================================================

module hold_plant (
  input  clk,
  input  d,
  output q,
  output q2,
  output q3,
  output q4
);

  reg first, late, early, inverted, captured;

  // clock delay chain
  // keep stops synthesis from folding the sixteen buffers into one wire.
  (* keep *) wire [16:0] chain;

  assign chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_buffer
      LUT4 #(.INIT(16'hAAAA)) u_buffer (
        .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
    end
  endgenerate

  // inverter whose arc hold_plant.sh deletes
  (* keep *) wire first_n;

  LUT4 #(.INIT(16'h5555)) u_invert (
    .A(first), .B(1'b0), .C(1'b0), .D(1'b0), .Z(first_n));

  // distributed RAM written on the undelayed clock
  // Only the write clock path of u_ram violates hold. Its read address
  // comes from the delayed clock, so the read address arcs are met.
  reg  [3:0] write_address;
  reg  [3:0] read_address;
  wire [3:0] ram_data;

  TRELLIS_DPR16X4 #(.WCKMUX("WCK"), .WREMUX("WRE"), .INITVAL(64'h0)) u_ram (
    .DI({3'b000, first}), .WAD(write_address), .WRE(1'b1), .WCK(clk),
    .RAD(read_address), .DO(ram_data));

  always @(posedge clk)       write_address <= write_address + 4'd1;
  always @(posedge chain[16]) read_address  <= read_address + 4'd1;

  // registers
  always @(posedge clk)       first    <= d;
  always @(posedge chain[16]) late     <= first;
  always @(posedge chain[16]) inverted <= first_n;
  always @(posedge clk)       early    <= first;
  always @(posedge chain[16]) captured <= ram_data[0];

  assign q  = late;
  assign q2 = early;
  assign q3 = inverted;
  assign q4 = captured;

endmodule
