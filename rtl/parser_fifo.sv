// ============================================================================
// parser_fifo.sv : show-ahead FIFO in distributed RAM
// ============================================================================

module parser_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0]    storage [2**DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_ptr;
  logic [DEPTH_LOG2:0] read_ptr;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) write_ptr <= write_ptr + 1'b1;
      if (pop)  read_ptr  <= read_ptr + 1'b1;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) storage[write_ptr[DEPTH_LOG2-1:0]] <= push_data;
  end

  assign not_empty = write_ptr != read_ptr;
  assign head      = storage[read_ptr[DEPTH_LOG2-1:0]];

endmodule
