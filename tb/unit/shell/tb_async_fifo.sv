// ============================================================================
// tb_async_fifo.sv : async_fifo ordering, flush and reset handshake test
// ============================================================================

`timescale 1ns/1ps

module tb_async_fifo;

  parameter int    DEPTH_LOG2 = 4;
  parameter real   WPERIOD    = 8.0;
  parameter real   RPERIOD    = 11.111;
  parameter int    SEED       = 1;
  parameter int    RESETS     = 200;

  localparam int WIDTH = 36;

  logic wclk = 1'b0, rclk = 1'b0;
  logic wclk_run = 1'b1;
  logic wreq_n = 1'b0, rreq_n = 1'b0;
  logic wrst_n, rrst_n;
  logic wvalid, wready, rvalid, rready;
  logic [WIDTH-1:0] wdata, rdata;
  logic [DEPTH_LOG2:0] wlevel;

  always #(WPERIOD/2) if (wclk_run) wclk = !wclk;
  always #(RPERIOD/2) rclk = !rclk;

  reset_sync u_wreset (.clk(wclk), .arst_n(wreq_n), .rst_n(wrst_n));
  reset_sync u_rreset (.clk(rclk), .arst_n(rreq_n), .rst_n(rrst_n));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wclk, .wrst_n, .wvalid, .wready, .wdata, .wlevel,
    .rclk, .rrst_n, .rvalid, .rready, .rdata);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned next_id = 0;
  int unsigned first_after_zero = 0;
  int          write_pressure = 90;
  int          read_pressure  = 60;
  int          errors = 0;

  assign wdata = {4'h0, next_id};

  always @(posedge wclk) begin
    if (wvalid && wready) next_id <= next_id + 1;
    if (dut.wzero) first_after_zero <= next_id + ((wvalid && wready) ? 1 : 0);
    wvalid <= ($urandom % 100) < write_pressure;
  end

  always @(posedge rclk) rready <= ($urandom % 100) < read_pressure;

  // ==========================================================================
  // Read checker
  // ==========================================================================

  int unsigned last_id = 0;
  bit          have_last = 1'b0;
  bit          reopened = 1'b0;
  int unsigned floor_id = 0;
  bit          ropen_q = 1'b0;
  int unsigned reads = 0, gaps = 0, reopens = 0;

  always @(posedge rclk) begin
    ropen_q <= dut.ropen;
    if (dut.ropen && !ropen_q) begin
      floor_id = first_after_zero;
      reopened = 1'b1;
      reopens++;
    end
    if (rvalid && rready) begin
      automatic int unsigned id = rdata[31:0];
      reads++;
      if (id >= next_id) begin
        $display("%t ERROR read id %0d never written (next %0d)", $time, id, next_id);
        errors++;
      end else if (reopened) begin
        if (id < floor_id || (have_last && id <= last_id)) begin
          $display("%t ERROR stale id %0d after reopen (floor %0d, last %0d)",
                   $time, id, floor_id, last_id);
          errors++;
        end
        if (have_last && id != last_id + 1) gaps++;
      end else if (have_last && id != last_id + 1) begin
        $display("%t ERROR id %0d follows %0d without a reset", $time, id, last_id);
        errors++;
      end
      last_id = id;
      have_last = 1'b1;
      reopened = 1'b0;
    end
  end

  // ==========================================================================
  // Closed-port checks
  // ==========================================================================

  int wreset_age = 0, rreset_age = 0;

  int full_cycles = 0;

  always @(posedge wclk) begin
    if (dut.wopen && dut.wfull) full_cycles++;
    rreset_age <= rrst_n ? 0 : rreset_age + 1;
    if (wready && !wrst_n) begin
      $display("%t ERROR wready during write reset", $time); errors++;
    end
  end

  always @(posedge rclk) begin
    wreset_age <= wrst_n ? 0 : wreset_age + 1;
    if (rvalid && !rrst_n) begin
      $display("%t ERROR rvalid during read reset", $time); errors++;
    end
  end

  // sampled after the synchronizer latency of the other side
  always @(posedge wclk) if (rreset_age > 4 && wready) begin
    $display("%t ERROR wready while read side in reset", $time); errors++;
  end
  always @(posedge rclk) if (wreset_age > 4 && rvalid) begin
    $display("%t ERROR rvalid while write side in reset", $time); errors++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int wresets_full = 0, rresets_full = 0, stops = 0;

  task automatic reset_side(input bit write_side, input int cycles);
    if (write_side) begin
      if (wlevel != 0) wresets_full++;
      wreq_n = 1'b0;
      repeat (cycles) @(posedge wclk);
      #(WPERIOD * 0.37);
      wreq_n = 1'b1;
    end else begin
      if (wlevel != 0) rresets_full++;
      rreq_n = 1'b0;
      repeat (cycles) @(posedge rclk);
      #(RPERIOD * 0.61);
      rreq_n = 1'b1;
    end
  endtask

  initial begin
    void'($urandom(SEED));
    wvalid = 1'b0;
    rready = 1'b0;
    #(100.0);
    wreq_n = 1'b1;
    #(13.0);
    rreq_n = 1'b1;

    for (int n = 0; n < RESETS; n++) begin
      write_pressure = $urandom_range(20, 100);
      read_pressure  = $urandom_range(10, 100);
      #($urandom_range(50, 2000) * 1.0 + ($urandom % 1000) / 1000.0);
      case ($urandom % 5)
        0, 1: reset_side(1'b1, $urandom_range(1, 12));
        2, 3: reset_side(1'b0, $urandom_range(1, 12));
        default: begin
          // write clock stops while the read side is flushed
          stops++;
          wclk_run = 1'b0;
          wreq_n = 1'b0;
          reset_side(1'b0, $urandom_range(1, 20));
          repeat (20) @(posedge rclk);
          if (rvalid) begin
            $display("%t ERROR rvalid with write clock stopped", $time); errors++;
          end
          wclk_run = 1'b1;
          repeat ($urandom_range(2, 30)) @(posedge wclk);
          wreq_n = 1'b1;
        end
      endcase
    end

    // writes after the last reset must all come out
    #(2000.0);
    write_pressure = 0;
    read_pressure  = 100;
    #(2000.0);
    if (!have_last || last_id != next_id - 1) begin
      $display("ERROR last read id %0d, last written %0d", last_id, next_id - 1);
      errors++;
    end

    $display("reads %0d  writes %0d  reopens %0d  gaps %0d  wresets_with_data %0d  rresets_with_data %0d  clock_stops %0d  full_cycles %0d",
             reads, next_id, reopens, gaps, wresets_full, rresets_full, stops, full_cycles);
    if (reads < 1000 || wresets_full < 10 || rresets_full < 10 || (DEPTH_LOG2 < 6 && full_cycles < 100)) begin
      $display("ERROR too little activity");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL tb_async_fifo: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule
