// ============================================================================
// tb_mdio_phy.sv : checks of the PHY management model
// ============================================================================

`timescale 1ps/1ps

module tb_mdio_phy;

  import tb_pkg::*;

  // ---------------------------------------------------------------- bus
  localparam real HALF_PS   = 200000.0;
  localparam real LAUNCH_PS = 11111.0;
  localparam real SAMPLE_PS = 22222.0;
  localparam real RESET_PS  = 2.0e6;

  logic mdc          = 1'b0;
  logic master_drive = 1'b0;
  logic master_value = 1'b1;
  logic other_drive  = 1'b0;
  logic other_value  = 1'b1;
  wire  mdio;

  pullup (mdio);
  assign mdio = master_drive ? master_value : 1'bz;
  assign mdio = other_drive ? other_value : 1'bz;

  mdio_phy #(.FIRST_ADDRESS(1), .COUNT(8)) u_phy (
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_reset_n (1'b1)
  );

  // ---------------------------------------------------------------- master
  // One mdc period per bit: the master launches one core cycle after the
  // falling edge and samples two core cycles mark the rising edge.
  task automatic clock_bit(input logic value, input bit drive_it, output logic sampled);
    mdc = 1'b0;
    #(LAUNCH_PS);
    master_drive = drive_it;
    master_value = value;
    #(HALF_PS - LAUNCH_PS - SAMPLE_PS);
    sampled = mdio;
    #(SAMPLE_PS);
    mdc = 1'b1;
    #(HALF_PS);
  endtask

  // A second driver that starts `from_ps` after the rising edge of frame
  // bit `at_bit` and drives `value` for `length_ps`.
  int   inject_bit    = -1;
  real  inject_from   = 0.0;
  real  inject_length = 0.0;
  logic inject_value  = 1'b1;

  task automatic inject(input int at_bit, input real from_ps, input real length_ps, input logic value);
    inject_bit    = at_bit;
    inject_from   = from_ps;
    inject_length = length_ps;
    inject_value  = value;
  endtask

  task automatic clear_injection();
    inject_bit = -1;
  endtask

  // Bits from `first` to `last` of a frame, with a preamble of `preamble`
  // ones mark bit 32. The master releases the line from the turnaround of
  // a read on. Returns the read data.
  task automatic frame_bits(input bit read, input int phy, input int register, input logic [15:0] data,
                            input int preamble, input int first, input int last, output logic [15:0] answer);
    logic [63:0] bits;
    logic        sampled;
    bits = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, 5'(phy), 5'(register), read ? 2'b11 : 2'b10, data};
    if (first == 0)
      for (int i = 0; i < preamble - 32; i++)
        clock_bit(1'b1, 1'b1, sampled);
    for (int position = first; position <= last; position++) begin
      if (position < 32 - preamble) continue;
      if (position == inject_bit)
        fork
          begin
            #(HALF_PS + inject_from);
            other_value = inject_value;
            other_drive = 1'b1;
            #(inject_length);
            other_drive = 1'b0;
          end
        join_none
      clock_bit(bits[63 - position], !(read && position >= 46), sampled);
      if (read && position >= 48)
        answer[63 - position] = sampled;
    end
  endtask

  task automatic frame(input bit read, input int phy, input int register, input logic [15:0] data,
                       output logic [15:0] answer);
    frame_bits(read, phy, register, data, 32, 0, 63, answer);
    idle(1);
  endtask

  // Periods of mdc with the line released, as after a core reset
  task automatic idle(input int periods);
    logic sampled;
    master_drive = 1'b0;
    mdc = 1'b0;
    #(2.0 * HALF_PS * periods);
  endtask

  task automatic released_bits(input int count);
    logic sampled;
    for (int i = 0; i < count; i++)
      clock_bit(1'b1, 1'b0, sampled);
    mdc = 1'b0;
  endtask

  // A core reset 100 ns into the low phase after the last bit sent
  task automatic core_reset();
    mdc = 1'b0;
    #(100000.0);
    master_drive  = 1'b0;
    core_reset_ps = $realtime;
    core_in_reset = 1'b1;
    #(RESET_PS);
    core_in_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------- scenarios
  int failures = 0;

  // Passes when no model error came since `mark`, or when one of them
  // contains `wanted`
  task automatic expect_errors(input string name, input int mark, input string wanted);
    int seen;
    bit found;
    seen  = errors - mark;
    found = 1'b0;
    for (int i = mark; i < error_texts.size(); i++)
      found = found || contains(error_texts[i], wanted);
    if (wanted == "" && seen != 0) begin
      $display("FAIL %s: %0d model errors, first: %s", name, seen, error_texts[mark]);
      failures++;
    end else if (wanted != "" && !found) begin
      $display("FAIL %s: no model error with '%s' among %0d", name, wanted, seen);
      failures++;
    end else if (wanted == "") begin
      $display("ok   %s: no model error", name);
    end else begin
      $display("ok   %s: %0d model errors, first: %s", name, seen, error_texts[mark]);
    end
    idle(4);
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_value(input string name, input logic [15:0] seen, input logic [15:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %04x, expected %04x", name, seen, wanted);
      failures++;
    end else begin
      $display("ok   %s: %04x", name, seen);
    end
  endtask

  initial begin
    logic [15:0] answer;
    int          mark;

    t0_ps    = 0.0;
    t0_valid = 1'b1;
    #(1.0e6);

    // normal frames
    mark = errors;
    frame(1'b0, 3, 31, 16'hBEEF, answer);
    frame(1'b1, 3, 31, 16'h0000, answer);
    expect_errors("write and read", mark, "");
    expect_value("read of phy 3 register 31", answer, 16'hBEEF);

    // second driver in the undefined window, clear of the probe instant of 250 ns
    mark = errors;
    inject(50, 60000.0, 30000.0, 1'b1);
    frame(1'b1, 3, 31, 16'h0000, answer);
    clear_injection();
    expect_errors("driver of 1 at 60 to 90 ns", mark, "contention");

    // driver of 0 while the PHY drives a 1 in the valid part of data bit 15
    mark = errors;
    inject(47, 310000.0, 30000.0, 1'b0);
    frame(1'b1, 3, 31, 16'h0000, answer);
    clear_injection();
    expect_errors("driver of 0 at 310 to 340 ns", mark, "contention");

    // write started in the first core cycle 200 ns after the last rising
    // edge of a read, and a later one that misses the old probe instant
    mark = errors;
    inject(63, 211111.0, 400000.0, 1'b1);
    frame(1'b1, 2, 2, 16'h0000, answer);
    clear_injection();
    expect_errors("write 211 ns after the last read bit", mark, "contention");
    mark = errors;
    inject(63, 260000.0, 400000.0, 1'b1);
    frame(1'b1, 2, 2, 16'h0000, answer);
    clear_injection();
    expect_errors("write 260 ns after the last read bit", mark, "contention");
    mark = errors;
    inject(63, 600000.0, 400000.0, 1'b1);
    frame(1'b1, 2, 2, 16'h0000, answer);
    clear_injection();
    expect_errors("write after the idle period", mark, "");

    // short preamble
    mark = errors;
    frame_bits(1'b0, 4, 31, 16'h1111, 31, 0, 63, answer);
    idle(1);
    expect_errors("preamble of 31 ones", mark, "preamble of 31 ones");

    // write cut in the PHY address, completed by the released bits
    mark = errors;
    frame_bits(1'b0, 6, 31, 16'h1234, 32, 0, 38, answer);
    core_reset();
    released_bits(64);
    idle(1);
    frame(1'b1, 7, 31, 16'h0000, answer);
    expect_errors("write cut after bit 38, then 64 released bits", mark, "");
    expect_value("phy 7 register 31 after the cut write to phy 6", answer, 16'hFFFF);
    expect_value("phy 6 register 31 after the cut write", u_phy.registers[5][31], 16'h0000);

    // write cut in its data, completed by the next frame's preamble
    mark = errors;
    frame_bits(1'b0, 5, 31, 16'h0000, 32, 0, 54, answer);
    core_reset();
    frame(1'b1, 5, 31, 16'h0000, answer);
    expect_errors("write cut after bit 54, then a frame", mark, "following a frame cut");
    expect_value("phy 5 register 31 after the eaten preamble", u_phy.registers[4][31], 16'h01FF);

    // write cut, then the master drives the rest
    mark = errors;
    frame_bits(1'b0, 5, 31, 16'h0000, 32, 0, 50, answer);
    core_reset();
    frame_bits(1'b0, 5, 31, 16'h0000, 32, 51, 63, answer);
    idle(1);
    expect_errors("write cut after bit 50 and sent on", mark, "not released");

    // read cut in its data, answered on a released line
    mark = errors;
    frame_bits(1'b1, 2, 2, 16'h0000, 32, 0, 52, answer);
    core_reset();
    released_bits(64);
    idle(1);
    frame(1'b1, 2, 3, 16'h0000, answer);
    expect_errors("read cut after bit 52, then 64 released bits", mark, "");
    expect_value("phy 2 register 3 after the cut read", answer, 16'h5C02);

    // read cut in its data, then a frame driven over the answer
    mark = errors;
    frame_bits(1'b1, 2, 2, 16'h0000, 32, 0, 52, answer);
    core_reset();
    frame(1'b1, 2, 3, 16'h0000, answer);
    expect_errors("read cut after bit 52, then a frame", mark, "contention");

    if (failures == 0)
      $display("tb_mdio_phy PASSED");
    else
      $display("tb_mdio_phy FAILED, %0d checks", failures);
    $finish;
  end

endmodule
