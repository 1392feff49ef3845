// ============================================================================
// hold_plant.v : capture clock delayed past the data path
// ============================================================================

module hold_plant (
  input  clk,
  input  d,
  output q,
  output q2
);

  reg first, late, early;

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

  // registers
  always @(posedge clk)       first <= d;
  always @(posedge chain[16]) late  <= first;
  always @(posedge clk)       early <= first;

  assign q  = late;
  assign q2 = early;

endmodule
