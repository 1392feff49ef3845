// ============================================================================
// flow_table_ram.sv : hash index and key store of both tags
// ============================================================================

module flow_table_ram
  import tsa_pkg::*;
(
  input  logic                 clk,

  input  logic [11:0]          index_a_address,
  input  logic                 index_a_write,
  input  logic [71:0]          index_a_write_data,
  output logic [71:0]          index_a_data,

  input  logic [11:0]          index_b_address,
  input  logic                 index_b_write,
  input  logic [71:0]          index_b_write_data,
  output logic [71:0]          index_b_data,

  input  logic [FLOW_BITS:0]   key_a_address,
  input  logic                 key_a_write,
  input  logic [KEY_BITS-1:0]  key_a_write_data,
  output logic [KEY_BITS-1:0]  key_a_data,

  input  logic [FLOW_BITS:0]   key_b_address,
  output logic [KEY_BITS-1:0]  key_b_data
);

  // Both memories are cut into narrow slices so that each slice maps to one
  // block RAM at full depth. The tag is the top address bit, which keeps the
  // tag select off the data path.

  // ==========================================================================
  // Hash index
  // ==========================================================================

  // 2 x 2048 buckets of four 18-bit slots. Port A serves the first bucket of
  // a lookup and port B the second.
  for (genvar s = 0; s < 18; s++) begin : g_index
    (* ram_style = "block", no_rw_check *)
    logic [3:0] index [4096];

    always_ff @(posedge clk) begin
      if (index_a_write)
        index[index_a_address] <= index_a_write_data[4*s +: 4];
      if (index_b_write)
        index[index_b_address] <= index_b_write_data[4*s +: 4];
      index_a_data[4*s +: 4] <= index[index_a_address];
      index_b_data[4*s +: 4] <= index[index_b_address];
    end
  end

  // ==========================================================================
  // Key store
  // ==========================================================================

  for (genvar s = 0; s < KEY_BITS / 2; s++) begin : g_key
    (* ram_style = "block", no_rw_check *)
    logic [1:0] keys [2 * FLOWS];

    always_ff @(posedge clk) begin
      if (key_a_write)
        keys[key_a_address] <= key_a_write_data[2*s +: 2];
      key_a_data[2*s +: 2] <= keys[key_a_address];
      key_b_data[2*s +: 2] <= keys[key_b_address];
    end
  end

endmodule
