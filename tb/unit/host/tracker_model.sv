// ============================================================================
// tracker_model.sv : tracker array read and clear stand-in
// ============================================================================

`timescale 1ns/1ps

module tracker_model #(
  parameter int LATENCY = 2
) (
  input  logic        clk,
  input  logic        trk_rd_valid,
  input  logic        trk_rd_tag,
  input  logic [3:0]  trk_rd_group,
  input  logic [5:0]  trk_rd_index,
  output logic [71:0] trk_rd_entry,
  output logic [6:0]  trk_rd_count,
  input  logic        trk_clear_valid,
  input  logic        trk_clear_tag
);

  logic [71:0] entries [2][16][64];
  int          count [2][16];
  int          clears [2];

  logic [78:0] pipe [LATENCY];

  initial begin
    foreach (count[t, g]) count[t][g] = 0;
    clears[0] = 0;
    clears[1] = 0;
  end

  always @(posedge clk) begin
    pipe[0] <= {7'(count[trk_rd_tag][trk_rd_group]), entries[trk_rd_tag][trk_rd_group][trk_rd_index]};
    for (int i = 1; i < LATENCY; i++) pipe[i] <= pipe[i-1];
    if (trk_clear_valid) begin
      for (int g = 0; g < 16; g++) count[trk_clear_tag][g] = 0;
      clears[trk_clear_tag]++;
    end
  end

  assign {trk_rd_count, trk_rd_entry} = pipe[LATENCY-1];

endmodule
