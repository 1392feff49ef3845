// ============================================================================
// hold_plant.v : capture clock delayed past the data path
// ============================================================================

module hold_plant (
  input  clk,
  input  d,
  output q,
  output q2,
  output q3
);

  reg first, late, early, inverted;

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

  // registers
  always @(posedge clk)       first    <= d;
  always @(posedge chain[16]) late     <= first;
  always @(posedge chain[16]) inverted <= first_n;
  always @(posedge clk)       early    <= first;

  assign q  = late;
  assign q2 = early;
  assign q3 = inverted;

endmodule
