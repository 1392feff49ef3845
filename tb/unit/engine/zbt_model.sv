// ============================================================================
// zbt_model.sv : zero-delay ZBT SRAM with hazard and bus checks
// ============================================================================

`timescale 1ns/1ps

module zbt_model #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic [19:0] addr,
  input  logic        we_n,
  input  logic        ce_n,
  inout  wire  [35:0] dq,
  input  logic        fpga_drives
);

  logic [35:0] mem [0:(1<<20)-1];

  // ---------------------------------------------------------------- start contents
  function automatic logic [35:0] initial_word(input logic [19:0] a);
    logic [63:0] h;
    h = {44'd0, a} * 64'h9E37_79B9_7F4A_7C15 + 64'(SEED);
    h = h ^ (h >> 29);
    return h[35:0];
  endfunction

  initial begin
    for (int i = 0; i < (1 << 20); i++) mem[i] = initial_word(20'(i));
  end

  // ---------------------------------------------------------------- counters
  int errors        = 0;
  int hazard_reads  = 0;
  int reads         = 0;
  int writes        = 0;
  bit allow_x_write = 1'b0;

  // ---------------------------------------------------------------- pipeline
  logic        w1_valid, w2_valid;
  logic [19:0] w1_addr,  w2_addr;
  logic        r1_valid;
  logic [35:0] r1_data;
  logic        drive;
  logic [35:0] drive_data;

  initial begin
    w1_valid = 1'b0;
    w2_valid = 1'b0;
    r1_valid = 1'b0;
    drive    = 1'b0;
  end

  assign dq = drive ? drive_data : 'z;

  always @(posedge clk) begin
    logic [35:0] value;

    // write sampled two edges ago takes its data now
    if (w2_valid) begin
      if ($isunknown(dq) && !allow_x_write) begin
        $display("%0t ERROR sram write of unknown data to %05x", $time, w2_addr);
        errors++;
      end
      mem[w2_addr] = dq;
      writes++;
    end

    // read data of the previous sample goes on the bus until the next edge
    drive      <= r1_valid;
    drive_data <= r1_data;

    // sample the pins
    r1_valid <= 1'b0;
    if (ce_n === 1'b0) begin
      if ($isunknown(we_n) || $isunknown(addr)) begin
        $display("%0t ERROR sram control or address unknown", $time);
        errors++;
      end else if (we_n) begin
        value = mem[addr];
        if ((w1_valid && w1_addr == addr) || (w2_valid && w2_addr == addr)) begin
          value = 'x;
          hazard_reads++;
        end
        r1_valid <= 1'b1;
        r1_data  <= value;
        reads++;
      end
    end else if (ce_n !== 1'b1) begin
      $display("%0t ERROR sram ce_n unknown", $time);
      errors++;
    end
    w2_valid <= w1_valid;
    w2_addr  <= w1_addr;
    w1_valid <= ce_n === 1'b0 && we_n === 1'b0;
    w1_addr  <= addr;
  end

  // ---------------------------------------------------------------- bus check
  always @(negedge clk) begin
    if (drive && fpga_drives) begin
      $display("%0t ERROR bus contention on dq", $time);
      errors++;
    end
  end

endmodule
