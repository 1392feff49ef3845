// ============================================================================
// zbt_sram.sv : 1M x 36 pipelined ZBT SRAM with bus checks
// ============================================================================

`timescale 1ps/1ps

module zbt_sram #(
  parameter string NAME = "a",
  parameter int    SEED = 1
) (
  input  logic        clk,
  input  logic [19:0] addr,
  input  logic        we_n,
  input  logic        ce_n,
  inout  wire  [35:0] dq
);

  import tb_pkg::*;

  localparam int WORDS = 1 << 20;

  // ---------------------------------------------------------------- timing (ps)
  // Assumed figures for a 200 MHz part. The FPGA output delay is left out on
  // the way in because clock, address and data leave through the same kind of
  // output cell. On the way back, t_bd adds the clock output delay and both
  // traces (2.5 to 4.0 ns plus 0.8 to 1.6 ns), set here to the middle.
  real t_co  = 3400.0;
  real t_oh  = 1000.0;
  real t_su  = 1400.0;
  real t_h   = 400.0;
  real t_bd  = 4450.0;

  // ---------------------------------------------------------------- array
  logic [35:0] mem     [WORDS];
  bit          written [WORDS];
  bit          check_unwritten = 1'b0;

  initial begin
    int seed;
    int value;
    seed = SEED;
    void'($value$plusargs("sram_seed=%d", seed));
    seed = seed * 2 + ((NAME == "a") ? 0 : 1);
    for (int i = 0; i < WORDS; i++) begin
      mem[i]     = {4'($random(seed)), 32'($random(seed))};
      written[i] = 1'b0;
    end
    check_unwritten = $test$plusargs("sram_check_unwritten");
    if ($value$plusargs("sram_tco_ps=%d", value)) t_co = real'(value);
    if ($value$plusargs("sram_toh_ps=%d", value)) t_oh = real'(value);
    if ($value$plusargs("sram_tsu_ps=%d", value)) t_su = real'(value);
    if ($value$plusargs("sram_th_ps=%d", value))  t_h  = real'(value);
    if ($value$plusargs("sram_board_ps=%d", value)) t_bd = real'(value);
  end

  // ---------------------------------------------------------------- preload
  // A case can set a word behind the design's back, so that a count near its
  // limit needs a few packets instead of a million. The testbench calls this
  // only while no RMW of the word is in flight.
  function automatic void preload(input logic [19:0] address, input logic [35:0] value);
    mem[address]     = value;
    written[address] = 1'b1;
    note($realtime, $sformatf("sram_%s preload %05x = %09x", NAME, address, value));
  endfunction

  // ---------------------------------------------------------------- statistics
  longint cycles = 0;
  longint reads  [2];
  longint writes [2];

  // Commands per time bin from t0, counted on the edge that samples them.
  // Only closed bins are pushed, because Icarus cannot increment a queue
  // element in place.
  real    bin_ps     = 10_000_000.0;
  real    bin_end_ps = -1.0;
  longint bin_cycles [$];
  longint bin_reads  [$];
  longint bin_writes [$];
  longint now_cycles = 0;
  longint now_reads  = 0;
  longint now_writes = 0;

  initial begin
    int value;
    if ($value$plusargs("sram_bin_ns=%d", value) && value > 0)
      bin_ps = 1000.0 * real'(value);
  end

  function automatic void close_bin();
    bin_cycles.push_back(now_cycles);
    bin_reads.push_back(now_reads);
    bin_writes.push_back(now_writes);
    now_cycles = 0;
    now_reads  = 0;
    now_writes = 0;
  endfunction

  function automatic void fail(input string text);
    error($realtime, $sformatf("sram_%s %s", NAME, text));
  endfunction

  // ---------------------------------------------------------------- pin change tracking
  bit   armed       = 1'b0;
  real  addr_change = -1.0e12;
  real  ctrl_change = -1.0e12;
  real  dq_change   = -1.0e12;
  real  last_edge   = -1.0e12;
  real  period      = 0.0;
  bit   last_ce     = 1'b0;
  bit   last_wdata  = 1'b0;
  logic drive       = 1'b0;
  bit   drive_dq    = 1'b0;

  always @(addr) begin
    addr_change = $realtime;
    if (armed && last_ce && $realtime - last_edge < t_h)
      fail($sformatf("address hold violated by %0.0f ps", t_h - ($realtime - last_edge)));
  end

  always @(we_n or ce_n) begin
    ctrl_change = $realtime;
    if (armed && $realtime - last_edge < t_h)
      fail($sformatf("control hold violated by %0.0f ps", t_h - ($realtime - last_edge)));
  end

  always @(dq) begin
    if (!drive_dq) begin
      dq_change = $realtime;
      if (armed && last_wdata && $realtime - last_edge < t_h)
        fail($sformatf("write data hold violated by %0.0f ps", t_h - ($realtime - last_edge)));
    end
  end

  // ---------------------------------------------------------------- pipeline
  // Stage 1 holds the operation sampled on the previous edge, stage 2 the one before.
  int          quiet      = 0;
  bit          op_valid   [3];
  bit          op_write   [3];
  logic [19:0] op_addr    [3];
  bit          next_read  = 1'b0;
  logic [35:0] next_data;
  logic [35:0] dout;

  always @(posedge clk) begin
    logic [19:0] a;

    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;

    // arm after reset
    if (!armed) begin
      if (ce_n === 1'b1)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 8 || t0_valid)
        armed = 1'b1;
    end

    // control checks
    if (armed) begin
      if ($isunknown(ce_n))
        fail("ce_n unknown at clock edge");
      else if (!ce_n && $isunknown(we_n))
        fail("we_n unknown at clock edge");
      else if (!ce_n && $isunknown(addr))
        fail("address unknown at clock edge");
      if ($realtime - ctrl_change < t_su)
        fail($sformatf("control setup violated by %0.0f ps", t_su - ($realtime - ctrl_change)));
      if (ce_n === 1'b0 && $realtime - addr_change < t_su)
        fail($sformatf("address setup violated by %0.0f ps", t_su - ($realtime - addr_change)));
    end

    // shift
    op_valid[2] = op_valid[1];
    op_write[2] = op_write[1];
    op_addr[2]  = op_addr[1];
    op_valid[1] = op_valid[0];
    op_write[1] = op_write[0];
    op_addr[1]  = op_addr[0];
    op_valid[0] = (ce_n === 1'b0) && !$isunknown(we_n) && !$isunknown(addr);
    op_write[0] = (we_n === 1'b0);
    op_addr[0]  = addr;

    // write data of the operation two edges back
    last_wdata = op_valid[2] && op_write[2];
    if (last_wdata) begin
      a = op_addr[2];
      // A core reset may cut a write between its address and its data
      if (armed && $isunknown(dq) && $realtime - core_reset_ps > 3.0 * period)
        fail($sformatf("write data unknown at %05x", a));
      if (armed && $realtime - dq_change < t_su)
        fail($sformatf("write data setup violated by %0.0f ps", t_su - ($realtime - dq_change)));
      mem[a]     = dq;
      written[a] = 1'b1;
      if (t0_valid)
        writes[a[19]]++;
    end

    // read data of the previous operation leaves on the next edge
    next_read = op_valid[1] && !op_write[1];
    if (next_read) begin
      a = op_addr[1];
      next_data = mem[a];
      if (check_unwritten && t0_valid && !written[a])
        fail($sformatf("read of never-written word %05x", a));
      if (t0_valid)
        reads[a[19]]++;
    end

    last_ce = (ce_n === 1'b0);
    if (t0_valid) begin
      cycles++;

      // binned command counts
      if (bin_end_ps < 0.0)
        bin_end_ps = t0_ps + bin_ps;
      while ($realtime >= bin_end_ps) begin
        close_bin();
        bin_end_ps = t0_ps + real'(bin_cycles.size() + 1) * bin_ps;
      end
      now_cycles++;
      if (op_valid[0] && op_write[0])
        now_writes++;
      else if (op_valid[0])
        now_reads++;
    end
  end

  // ---------------------------------------------------------------- contention probe
  // The SRAM drives weakly. Inverting its word for 1 ps shows whether a strong
  // FPGA driver holds the bus, even when both drive the same value.
  task automatic probe_bus();
    logic [35:0] word;
    word = dout;
    if (dq !== word) begin
      fail("bus contention on dq during a read cycle");
      return;
    end
    dout = ~word;
    #1;
    if (dq !== ~word)
      fail("bus contention on dq during a read cycle");
    dout = word;
  endtask

  // ---------------------------------------------------------------- output driver
  // The previous word stays valid until t_oh, the bus is undefined until t_co.
  // t_bd shifts both, as seen at the FPGA pins (clock pin to SRAM and back).
  always @(posedge clk) begin
    bit reading;
    if (period > 0.0 && t_co + t_bd >= period)
      fail("clock-to-out and board delay exceed the clock period");
    #(t_oh + t_bd);
    reading = next_read;
    if (reading) begin
      dout     = 'x;
      drive    = 1'b1;
      drive_dq = 1'b1;
      #(t_co - t_oh);
      dout = next_data;
      if (period > t_co + t_bd) begin
        #((period - t_co - t_bd) / 2.0);
        probe_bus();
      end
    end else begin
      drive    = 1'b0;
      drive_dq = 1'b0;
    end
  end

  assign (weak0, weak1) dq = drive ? dout : 36'bz;

  // ---------------------------------------------------------------- report
  final begin
    integer fd;
    string  run_arg;
    if ($value$plusargs("run_dir=%s", run_arg)) begin
      fd = $fopen($sformatf("%s/sram_%s.txt", run_arg, NAME), "w");
      if (fd != 0) begin
        $fdisplay(fd, "# zbt_sram.sv statistics from t0, per half of the word address");
        $fdisplay(fd, "cycles %0d", cycles);
        for (int h = 0; h < 2; h++)
          $fdisplay(fd, "half%0d reads %0d writes %0d", h, reads[h], writes[h]);
        if (cycles > 0)
          $fdisplay(fd, "occupancy %0.4f", real'(reads[0] + reads[1] + writes[0] + writes[1]) / real'(cycles));
        $fclose(fd);
      end
      fd = $fopen($sformatf("%s/sram_%s_bins.txt", run_arg, NAME), "w");
      if (fd != 0) begin
        if (now_cycles > 0)
          close_bin();
        $fdisplay(fd, "# zbt_sram.sv commands per %0.0f ns bin from t0: start_ns cycles reads writes",
                  bin_ps / 1000.0);
        for (int i = 0; i < bin_cycles.size(); i++)
          $fdisplay(fd, "%0.0f %0d %0d %0d", real'(i) * bin_ps / 1000.0, bin_cycles[i], bin_reads[i],
                    bin_writes[i]);
        $fclose(fd);
      end
    end
  end

endmodule
