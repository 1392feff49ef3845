// ============================================================================
// tb_counter_block.sv : simultaneous counter events and lagged reads
// ============================================================================

`timescale 1ns/1ps

module tb_counter_block;
  import tsa_pkg::*;

  parameter int SEED   = 1;
  parameter int CYCLES = 40000;

  localparam int COUNTERS   = PORTS * PORT_CNT + GLOBAL_CNT;
  localparam int LAG        = 149;
  localparam int WAIT_LIMIT = 1000;

  logic clk = 1'b0, rst_n = 1'b0;
  logic [PORTS-1:0][PORT_CNT-1:0] port_events;
  logic [PORTS-1:0][15:0]         port_bytes;
  logic [GLOBAL_CNT-1:0][3:0]     global_inc;
  logic        reg_rd_valid, reg_rd_done, snap_rd_valid, snap_rd_done;
  logic [7:0]  reg_rd_index, snap_rd_index;
  logic [31:0] rd_data;

  always #5.555 clk = !clk;

  counter_block dut (.*);

  int errors = 0;
  int checks = 0;
  int shortest_lag = LAG;
  int longest_lag = 0;

  // ==========================================================================
  // Reference totals
  // ==========================================================================

  // At a check, which runs in the cycle of the done pulse, total holds the
  // events of the cycles before it and history[k] those of the cycles at
  // least k + 2 cycles before it.
  logic [31:0] total [COUNTERS];
  logic [31:0] history [LAG - 1][COUNTERS];
  bit          driving = 1'b0;
  int          density = 50;
  int          quiet [PORTS];

  initial foreach (quiet[p]) quiet[p] = 0;

  always @(posedge clk) begin
    for (int k = LAG - 2; k > 0; k--) history[k] = history[k-1];
    history[0] = total;

    // Events before a reset are gone
    if (!rst_n) begin
      foreach (total[c]) total[c] = 0;
      foreach (history[k, c]) history[k][c] = 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < PORT_CNT; i++) begin
          if (port_events[p][i]) begin
            if (i == PC_RX_BYTES) total[p*PORT_CNT + i] += 32'(port_bytes[p]);
            else                  total[p*PORT_CNT + i] += 1;
          end
        end
      end
      for (int g = 0; g < GLOBAL_CNT; g++) total[PORTS*PORT_CNT + g] += 32'(global_inc[g]);
    end

    // Every source may fire in the same cycle. A port reports at most one
    // frame in five cycles, the bound the pending sums are sized for.
    for (int p = 0; p < PORTS; p++) begin
      if (quiet[p] != 0) quiet[p]--;
      if (driving && quiet[p] == 0 && ($urandom % 100) < density) begin
        port_events[p] <= 16'($urandom);
        quiet[p] = 4;
      end else begin
        port_events[p] <= '0;
      end
      port_bytes[p] <= 16'($urandom);
    end
    for (int g = 0; g < GLOBAL_CNT; g++)
      global_inc[g] <= driving && ($urandom % 100) < density ? 4'($urandom) : 4'd0;
  end

  // ==========================================================================
  // Read checks
  // ==========================================================================

  // A read must hold every event at least LAG cycles older than its done
  // pulse, which is history[LAG - 2], and nothing newer than total. It must
  // also be a value the counter held, so no increment is taken in part. The
  // window is compared modulo 2^32 because the counters wrap.
  task automatic check_read(input int index, input string port);
    logic [31:0] required, span, offset;
    int          lag;
    required = history[LAG-2][index];
    span     = total[index] - required;
    offset   = rd_data - required;
    checks++;

    // Shortest lag that explains the value
    lag = -1;
    if (rd_data == total[index]) lag = 1;
    else for (int k = 0; k < LAG - 1 && lag < 0; k++) if (rd_data == history[k][index]) lag = k + 2;

    if (offset > span) begin
      $display("%0t ERROR %s read of counter %0d: %08x, expected %08x to %08x", $time, port, index,
               rd_data, required, total[index]);
      errors++;
    end else if (lag < 0) begin
      $display("%0t ERROR %s read of counter %0d: %08x is no total of the last %0d cycles",
               $time, port, index, rd_data, LAG);
      errors++;
    end else if (span != 0) begin
      if (lag < shortest_lag) shortest_lag = lag;
      if (lag > longest_lag)  longest_lag = lag;
    end
  endtask

  task automatic register_read(input int index);
    int waited = 0;
    reg_rd_valid <= 1'b1;
    reg_rd_index <= 8'(index);
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_rd_done && waited < WAIT_LIMIT);
    if (reg_rd_done) check_read(index, "register");
    else begin
      $display("%0t ERROR register read of counter %0d not answered in %0d cycles", $time, index, WAIT_LIMIT);
      errors++;
    end
    reg_rd_valid <= 1'b0;
  endtask

  // Reads all counters in address order the way the readout does
  task automatic snapshot(output int cycles);
    int start = $time;
    for (int c = 0; c < COUNTERS; c++) begin
      int waited = 0;
      snap_rd_valid <= 1'b1;
      snap_rd_index <= 8'(c);
      do begin
        @(negedge clk);
        waited++;
      end while (!snap_rd_done && waited < WAIT_LIMIT);
      if (snap_rd_done) check_read(c, "snapshot");
      else begin
        $display("%0t ERROR snapshot read of counter %0d not answered in %0d cycles", $time, c, WAIT_LIMIT);
        errors++;
      end
      snap_rd_valid <= 1'b0;
      repeat (4) @(posedge clk);
    end
    cycles = int'(($time - start) / 11.11);
  endtask

  initial begin
    int cycles;
    void'($urandom(SEED));
    reg_rd_valid  = 1'b0;
    snap_rd_valid = 1'b0;
    port_events   = '0;
    port_bytes    = '0;
    global_inc    = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Dense traffic with reads of random counters on both ports
    driving = 1'b1;
    for (int n = 0; n < 200; n++) begin
      register_read($urandom % COUNTERS);
      repeat ($urandom % 50) @(posedge clk);
    end
    snapshot(cycles);
    $display("snapshot under load took %0d cycles", cycles);

    // Every source on every cycle
    density = 100;
    repeat (CYCLES) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++) register_read(c);

    // Both ports at once
    fork
      snapshot(cycles);
      for (int n = 0; n < 300; n++) begin
        register_read($urandom % COUNTERS);
        repeat ($urandom % 4) @(posedge clk);
      end
    join

    // Reset in mid-traffic, then a read in the first cycle after it
    density = 60;
    repeat (1000) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    begin
      int start;
      start = $time;
      register_read(PORTS * PORT_CNT + GC_RMW_0);
      $display("first read after reset answered in %0d cycles", int'(($time - start) / 11.11));
    end
    repeat (2000) @(posedge clk);

    // Quiet for longer than the lag, so every read is exact
    driving = 1'b0;
    repeat (LAG + 10) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++) register_read(c);
    snapshot(cycles);
    $display("snapshot when idle took %0d cycles", cycles);

    $display("tb_counter_block: %0d reads checked, %0d errors, lag under load %0d to %0d cycles",
             checks, errors, shortest_lag, longest_lag);
    if (errors != 0) $fatal(1, "tb_counter_block FAILED");
    $display("tb_counter_block PASSED");
    $finish;
  end

endmodule
