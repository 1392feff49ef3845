// ============================================================================
// mdio_phy.sv : clause 22 management side of the board PHYs
// ============================================================================

`timescale 1ps/1ps

module mdio_phy #(
  parameter int FIRST_ADDRESS = 1,
  parameter int COUNT         = 8
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic phy_reset_n
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- timing (ps)
  localparam real MDC_PERIOD_PS = 400000.0;
  localparam real MDC_HIGH_PS   = 160000.0;
  localparam real MDC_LOW_PS    = 160000.0;
  localparam real SETUP_PS      = 10000.0;
  localparam real HOLD_PS       = 10000.0;
  localparam real OUTPUT_PS     = 300000.0;

  function automatic void fail(input string text);
    error($realtime, {"mdio_phy ", text});
  endfunction

  // ---------------------------------------------------------------- registers
  logic [15:0] registers [COUNT][32];

  function automatic logic [15:0] reset_value(input int address, input int register);
    case (register)
      0:       return 16'h1140;
      1:       return 16'h796D;
      2:       return 16'h7E1A;
      3:       return 16'h5C00 + 16'(address);
      4:       return 16'h01E1;
      9:       return 16'h0300;
      default: return 16'h0000;
    endcase
  endfunction

  // Control bits 15 (reset) and 9 (restart) clear themselves at once here,
  // so they always read as 0.
  function automatic logic [15:0] writable(input int register);
    case (register)
      0:       return 16'h7DFF;
      4:       return 16'hFFFF;
      9:       return 16'hFF00;
      31:      return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic clear_registers();
    for (int p = 0; p < COUNT; p++)
      for (int r = 0; r < 32; r++)
        registers[p][r] = reset_value(FIRST_ADDRESS + p, r);
  endtask

  initial clear_registers();

  always @(phy_reset_n)
    if (phy_reset_n !== 1'b1)
      clear_registers();

  function automatic bit present(input logic [4:0] address);
    return int'(address) >= FIRST_ADDRESS && int'(address) < FIRST_ADDRESS + COUNT;
  endfunction

  // ---------------------------------------------------------------- bus driver
  // The PHY drives strongly. From each rising edge of a read from the
  // turnaround on it probes the line every 5 ns, driving 0 for 1 ps and then
  // releasing it for 1 ps. The first step shows another driver of 1 and the
  // second another driver of 0 against the pull-up, in two-state simulation,
  // where two drivers resolve as an OR, as well as in four-state. Probes stop
  // 50 ns before the next rising edge to stay clear of the instant at which
  // the FPGA takes the bit. Any other change of mdio while the PHY drives is
  // checked as it happens.
  localparam real PROBE_STEP_PS = 5000.0;
  localparam real PROBE_END_PS  = 350000.0;

  logic drive          = 1'b0;
  logic value          = 1'b1;
  bit   probing        = 1'b0;
  logic launch_value   = 1'b1;
  bit   launch_answer  = 1'b0;
  bit   launch_release = 1'b0;
  int   window         = 0;
  int   window_failed  = -1;
  event launch;

  assign mdio = drive ? value : 1'bz;

  function automatic void contention(input string text);
    if (window_failed != window)
      fail($sformatf("contention, %s", text));
    window_failed = window;
  endfunction

  // The PHY's own changes set value before drive, so mdio never shows a
  // mix of old and new.
  task automatic probe();
    logic kept_drive;
    logic kept_value;
    kept_drive = drive;
    kept_value = value;
    probing    = 1'b1;
    value      = 1'b0;
    drive      = 1'b1;
    #1;
    if (mdio !== 1'b0)
      contention($sformatf("mdio is %b while the PHY side drives 0", mdio));
    drive = 1'b0;
    #1;
    if (mdio !== 1'b1)
      contention($sformatf("mdio is %b while the PHY side is released", mdio));
    value = kept_value;
    drive = kept_drive;
    #1;
    probing = 1'b0;
  endtask

  always @(mdio)
    if (drive && !probing && mdio !== value)
      contention($sformatf("mdio is %b while the PHY drives %b", mdio, value));

  // The output is undefined from the rising edge of mdc until 300 ns after it,
  // so the model drives the inverse of the next bit in that window.
  always @(launch) begin
    logic next;
    bit   driven;
    bit   last;
    real  begin_ps;
    next     = launch_value;
    driven   = launch_answer;
    last     = launch_release;
    begin_ps = $realtime;
    window++;
    if (driven) begin
      value = last ? ~value : ~next;
      drive = 1'b1;
    end

    // undefined output
    while ($realtime + PROBE_STEP_PS < begin_ps + OUTPUT_PS - 4.0) begin
      #(PROBE_STEP_PS);
      probe();
    end
    #(begin_ps + OUTPUT_PS - 2.0 - $realtime);
    if (driven && !last)
      value = next;
    else
      drive = 1'b0;

    // valid output, up to the release after the last bit
    while (!last && $realtime + PROBE_STEP_PS < begin_ps + PROBE_END_PS) begin
      #(PROBE_STEP_PS);
      probe();
    end
  end

  // ---------------------------------------------------------------- mdc timing
  bit  armed       = 1'b0;
  real last_rise   = -1.0e12;
  real last_fall   = -1.0e12;
  real last_change = -1.0e12;

  initial begin
    wait (t0_valid);
    armed = 1'b1;
  end

  always @(mdc) begin
    if (armed) begin
      if ($isunknown(mdc)) begin
        fail("mdc unknown");
      end else if (mdc) begin
        if ($realtime - last_rise < MDC_PERIOD_PS)
          fail($sformatf("mdc period of %0.1f ns", ($realtime - last_rise) / 1000.0));
        if ($realtime - last_fall < MDC_LOW_PS)
          fail($sformatf("mdc low for %0.1f ns", ($realtime - last_fall) / 1000.0));
      end else if ($realtime - last_rise < MDC_HIGH_PS) begin
        fail($sformatf("mdc high for %0.1f ns", ($realtime - last_rise) / 1000.0));
      end
    end
    if (mdc === 1'b1)
      last_rise = $realtime;
    else
      last_fall = $realtime;
  end

  // Changes made by the PHY side are left out
  always @(mdio) begin
    if (!drive && !probing) begin
      last_change = $realtime;
      if (armed && $realtime - last_rise < HOLD_PS)
        fail($sformatf("mdio hold violated by %0.1f ns", (HOLD_PS - ($realtime - last_rise)) / 1000.0));
    end
  end

  // ---------------------------------------------------------------- frame
  // position is the frame bit of the last sample, 32 for the first start bit
  // and 63 for the last data bit, or -1 between frames. A core reset of the
  // FPGA does not reach the PHY, so a frame that it cuts goes on with the
  // next bits on the line. The testbench knows of the reset, and from the
  // cut on the master's format is not checked. The bits must then read as
  // the released 1 instead, and the next start bit still needs 32 ones
  // after the end of the cut frame.
  int          ones        = 0;
  int          position    = -1;
  bit          valid       = 1'b0;
  bit          cut         = 1'b0;
  bit          after_cut   = 1'b0;
  real         last_sample = -1.0e12;
  logic [1:0]  opcode    = 2'b00;
  logic [4:0]  phy       = '0;
  logic [4:0]  register  = '0;
  logic [15:0] data      = '0;
  bit          answering = 1'b0;
  logic [15:0] answer    = '0;

  task automatic send(input logic bit_value, input bit last);
    launch_value   = bit_value;
    launch_answer  = answering;
    launch_release = last;
    -> launch;
  endtask

  always @(posedge mdc) begin
    logic sample;
    bit   from_master;
    sample      = mdio;
    from_master = position < 45 || opcode != 2'b10;

    if (!armed || phy_reset_n !== 1'b1) begin
      ones      = 0;
      position  = -1;
      answering = 1'b0;
      cut       = 1'b0;
      after_cut = 1'b0;
    end else begin
      if (position >= 32 && core_reset_ps > last_sample) begin
        cut = 1'b1;
        note($realtime, $sformatf("mdio frame cut by a core reset after bit %0d", position));
      end
      if (from_master && $realtime - last_change < SETUP_PS)
        fail($sformatf("mdio setup violated by %0.1f ns", (SETUP_PS - ($realtime - last_change)) / 1000.0));
      if (from_master && $isunknown(sample))
        fail($sformatf("mdio unknown at frame bit %0d", position < 0 ? 0 : position + 1));
      if (drive && !probing && sample !== value)
        contention($sformatf("mdio is %b while the PHY drives %b at the rising edge", sample, value));
      if (cut && from_master && sample !== 1'b1)
        fail($sformatf("frame bit %0d after a core reset cut the frame is %b, not released", position + 1, sample));

      if (position < 0) begin
        // preamble and first start bit
        if (sample === 1'b1) begin
          ones++;
        end else if (sample === 1'b0) begin
          valid = ones >= 32;
          if (!valid && after_cut)
            fail($sformatf("start bit after a preamble of %0d ones, following a frame cut by a core reset", ones));
          else if (!valid)
            fail($sformatf("start bit after a preamble of %0d ones", ones));
          ones      = 0;
          position  = 32;
          opcode    = 2'b00;
          after_cut = 1'b0;
        end else begin
          ones = 0;
        end
      end else begin
        position++;
        case (position)
          33: begin
            if (sample !== 1'b1) begin
              fail($sformatf("start bits 0%b", sample));
              valid = 1'b0;
            end
          end
          34: opcode = {1'b0, sample};
          35: begin
            opcode = {opcode[0], sample};
            if (opcode != 2'b01 && opcode != 2'b10) begin
              if (cut)
                note($realtime, $sformatf("mdio opcode %b of a cut frame, frame ignored", opcode));
              else
                fail($sformatf("opcode %b", opcode));
              valid = 1'b0;
            end
          end
          36, 37, 38, 39, 40: phy = {phy[3:0], sample};
          41, 42, 43, 44, 45: begin
            register = {register[3:0], sample};
            if (position == 45) begin
              answering = valid && opcode == 2'b10 && present(phy);
              answer    = answering ? registers[int'(phy) - FIRST_ADDRESS][register] : 16'hFFFF;
              if (valid && opcode == 2'b10 && present(phy))
                note($realtime, $sformatf("mdio read phy %0d register %0d = %04x", phy, register, answer));
              else if (valid && opcode == 2'b10)
                note($realtime, $sformatf("mdio read phy %0d register %0d, no PHY there", phy, register));
            end
          end
          // The PHY takes a write whatever its turnaround bits, as a cut
          // write does, and only the master's format is checked here.
          46: begin
            if (opcode == 2'b01 && sample !== 1'b1)
              fail($sformatf("first turnaround bit of a write is %b", sample));
            if (opcode == 2'b10 && sample !== 1'b1)
              fail($sformatf("mdio driven to %b in the first turnaround bit of a read", sample));
          end
          47: begin
            if (opcode == 2'b01 && !cut && sample !== 1'b0)
              fail($sformatf("second turnaround bit of a write is %b", sample));
          end
          default: if (opcode == 2'b01) data = {data[14:0], sample};
        endcase

        // read answer, one bit after each rising edge from the first turnaround bit
        if (opcode == 2'b10 && position >= 46)
          send(position == 46 ? 1'b0 : position < 63 ? answer[62 - position] : 1'b1, position == 63);

        if (position == 63) begin
          if (valid && opcode == 2'b01 && present(phy)) begin
            registers[int'(phy) - FIRST_ADDRESS][register] =
              (registers[int'(phy) - FIRST_ADDRESS][register] & ~writable(int'(register))) | (data & writable(int'(register)));
            if (cut)
              note($realtime, $sformatf("mdio write phy %0d register %0d = %04x, frame cut by a core reset",
                                        phy, register, data));
            else
              note($realtime, $sformatf("mdio write phy %0d register %0d = %04x", phy, register, data));
          end
          position  = -1;
          answering = 1'b0;
          after_cut = cut;
          cut       = 1'b0;
        end
      end
    end
    last_sample = $realtime;
  end

  // frame position at each core reset, for the run log
  always @(posedge core_in_reset)
    if (armed)
      note($realtime, position < 0 ? $sformatf("mdio core reset between frames after %0d ones", ones)
                                   : $sformatf("mdio core reset after frame bit %0d", position));

endmodule
