// ============================================================================
// flow_table_model.sv : flow table key port, allocation and empty stand-in
// ============================================================================

`timescale 1ns/1ps

module flow_table_model #(
  parameter int LATENCY = 2
) (
  input  logic             clk,
  input  logic             ft_key_rd_valid,
  input  logic             ft_key_rd_tag,
  input  logic [11:0]      ft_key_rd_index,
  output logic             ft_key_rd_hit,
  output logic [103:0]     ft_key_rd_key,
  input  logic             ft_init_start,
  input  logic             ft_empty_start,
  input  logic             ft_empty_tag,
  output logic             ft_empty_done,
  output logic             ft_init_done,
  output logic [1:0][12:0] ft_allocated
);

  // Indices below allocated[t] are taken, as in the table
  logic [103:0] keys [2][4096];
  int           allocated [2];
  int           empties [2];
  int           inits = 0;

  logic [LATENCY:0] pipe_valid;
  logic [104:0]     pipe [LATENCY+1];
  int               done_at = -1, init_at = -1, cycle = 0;

  initial begin
    ft_init_done = 1'b1;
    allocated[0] = 0;
    allocated[1] = 0;
    empties[0] = 0;
    empties[1] = 0;
  end

  // Result appears LATENCY cycles after the request cycle
  always @(posedge clk) begin
    cycle++;
    pipe[0] <= {int'(ft_key_rd_index) < allocated[ft_key_rd_tag], keys[ft_key_rd_tag][ft_key_rd_index]};
    for (int i = 1; i <= LATENCY; i++) pipe[i] <= pipe[i-1];
    ft_empty_done <= 1'b0;
    if (cycle == init_at) ft_init_done <= 1'b1;
    if (ft_init_start) begin
      ft_init_done <= 1'b0;
      init_at = cycle + 200 + $urandom % 600;
      allocated[0] = 0;
      allocated[1] = 0;
      inits++;
    end
    if (ft_empty_start) begin
      allocated[ft_empty_tag] = 0;
      empties[ft_empty_tag]++;
      done_at = cycle + 5 + $urandom % 20;
    end
    if (cycle == done_at) ft_empty_done <= 1'b1;
  end

  assign {ft_key_rd_hit, ft_key_rd_key} = pipe[LATENCY-1];
  assign ft_allocated[0] = 13'(allocated[0]);
  assign ft_allocated[1] = 13'(allocated[1]);

endmodule
