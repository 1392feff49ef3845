// ============================================================================
// zbt_model.sv : zero-delay ZBT SRAM with hazard and bus checks
// ============================================================================

`timescale 1ns/1ps

module zbt_model #(
  parameter int  SEED   = 1,
  parameter real PERIOD = 11.111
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
        add_sram_drive();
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

  // ---------------------------------------------------------------- driver overlap
  // The pins here have no delay, so each read sampled at an edge and each span
  // of FPGA enables is widened into the interval in which the real part or the
  // FPGA may drive the SRAM pins. The figures are the assumed ones of the I/O
  // budget. The SRAM clock lag takes phi = 6.31 for the earliest edge and phi
  // = 10.31 for the latest, which spans the phase window with room to spare,
  // so one run covers every phase in it. This model samples an address one
  // edge after the FPGA loads it, and the real part LAG after that load, so
  // the real drive starts LAG + tCLZ after the model edge that samples the
  // read.
  localparam real LAG_MIN  = 6.31 + 2.50 + 0.40;
  localparam real LAG_MAX  = 10.31 + 4.00 + 0.80;
  localparam real T_CLZ    = 1.00;
  localparam real T_CHZ    = 3.00;
  localparam real ON_MIN   = 2.50 + 0.40;
  localparam real OFF_MAX  = 4.00 + 0.80;
  localparam int  KEEP     = 8;

  real sram_from [$];
  real sram_to   [$];
  real fpga_from [$];
  real fpga_to   [$];
  real fpga_start;
  bit  fpga_on      = 1'b0;
  int  sram_spans   = 0;
  int  fpga_spans   = 0;
  int  overlaps     = 0;

  function automatic void overlap(input real f0, input real f1, input real s0, input real s1);
    if (f0 < s1 && s0 < f1) begin
      $display("%0t ERROR drivers overlap on dq: FPGA %0.2f to %0.2f ns, SRAM %0.2f to %0.2f ns, by %0.2f ns",
               $time, f0, f1, s0, s1, (f1 < s1 ? f1 : s1) - (f0 > s0 ? f0 : s0));
      errors++;
      overlaps++;
    end
  endfunction

  function automatic void add_sram_drive();
    real from;
    real to;
    from = $realtime + LAG_MIN + T_CLZ;
    to   = $realtime + LAG_MAX + PERIOD + T_CHZ;
    for (int i = 0; i < fpga_from.size(); i++) overlap(fpga_from[i], fpga_to[i], from, to);
    sram_from.push_back(from);
    sram_to.push_back(to);
    if (sram_from.size() > KEEP) begin
      void'(sram_from.pop_front());
      void'(sram_to.pop_front());
    end
    sram_spans++;
  endfunction

  // An enable span is checked when it ends, against the reads before it.
  // Reads that come later are checked against it as they are sampled.
  always @(fpga_drives) begin
    if (fpga_drives === 1'b1 && !fpga_on) begin
      fpga_on    = 1'b1;
      fpga_start = $realtime + ON_MIN;
    end else if (fpga_drives !== 1'b1 && fpga_on) begin
      fpga_on = 1'b0;
      for (int i = 0; i < sram_from.size(); i++)
        overlap(fpga_start, $realtime + OFF_MAX, sram_from[i], sram_to[i]);
      fpga_from.push_back(fpga_start);
      fpga_to.push_back($realtime + OFF_MAX);
      if (fpga_from.size() > KEEP) begin
        void'(fpga_from.pop_front());
        void'(fpga_to.pop_front());
      end
      fpga_spans++;
    end
  end

endmodule
