// ============================================================================
// tb_epoch_ctrl.sv : balances, quiescence, swap deferral and deadline
// ============================================================================

`timescale 1ns/1ps

module tb_epoch_ctrl;
  import tsa_pkg::*;

  parameter int SEED   = 1;
  parameter int PERIOD = 400;
  parameter int SWAPS  = 60;

  localparam int LANES = PORTS;
  localparam int HOLD  = 16;

  logic clk = 1'b0, rst_n = 1'b0;
  logic        init_done = 1'b0;
  logic [31:0] epoch_period = PERIOD, clear_margin = 0;
  logic        pkt_tagged = 1'b0, pkt_tagged_tag = 1'b0, trk_pushed = 1'b0, trk_pushed_tag = 1'b0;
  logic [LANES-1:0]  pkt_done = '0, pkt_done_tag = '0;
  logic [1:0]        rmw_accepted = '0, rmw_accepted_tag = '0, rmw_visible = '0, rmw_visible_tag = '0;
  logic [GROUPS-1:0] trk_inserted = '0, trk_inserted_tag = '0;
  logic        current_tag, swap_delayed, readout_start, readout_tag, readout_clean = 1'b0, deadline;
  logic [31:0] epoch_number, readout_epoch;
  logic [19:0] words_left = '0;

  always #5.555 clk = !clk;

  epoch_ctrl #(.QUIESCE_CYCLES(HOLD)) dut (.*);

  int errors = 0;

  // ==========================================================================
  // Work model
  // ==========================================================================

  typedef struct {
    bit tag;
    int lane;
    int rmw_todo;
    bit trk_todo;
  } packet_t;

  typedef struct {
    bit tag;
    int due;
  } flight_t;

  packet_t packets [$];
  flight_t engine_flight [2][$];
  flight_t tracker_flight [$];
  int      cycle = 0;
  int      load = 12;
  bit      hold_one = 1'b0;
  int      outstanding [2];

  function automatic void count_outstanding();
    outstanding[0] = 0;
    outstanding[1] = 0;
    foreach (packets[i]) outstanding[packets[i].tag]++;
    for (int e = 0; e < 2; e++) foreach (engine_flight[e][i]) outstanding[engine_flight[e][i].tag]++;
    foreach (tracker_flight[i]) outstanding[tracker_flight[i].tag]++;
  endfunction

  // Several sources pulse in one cycle, and a packet may finish in the cycle
  // of its last acceptance.
  always @(posedge clk) begin
    logic              tag_new, tag_new_tag, pushed, pushed_tag;
    logic [LANES-1:0]  done, done_tag;
    logic [1:0]        accepted, accepted_tag, visible, visible_tag;
    logic [GROUPS-1:0] inserted, inserted_tag;
    cycle++;
    {tag_new, tag_new_tag, pushed, pushed_tag} = '0;
    {done, done_tag, accepted, accepted_tag, visible, visible_tag, inserted, inserted_tag} = '0;

    if (rst_n && init_done) begin
      if (($urandom % 100) < load) begin
        packet_t packet;
        packet.tag      = current_tag;
        packet.lane     = $urandom % LANES;
        packet.rmw_todo = 1 + $urandom % 6;
        packet.trk_todo = ($urandom % 4) != 0;
        packets.push_back(packet);
        tag_new     = 1'b1;
        tag_new_tag = packet.tag;
      end

      for (int e = 0; e < 2; e++) begin
        if (engine_flight[e].size() != 0 && engine_flight[e][0].due <= cycle) begin
          flight_t flight;
          flight = engine_flight[e].pop_front();
          visible[e]     = 1'b1;
          visible_tag[e] = flight.tag;
        end
        foreach (packets[i]) begin
          if (packets[i].rmw_todo != 0 && !(hold_one && i == 0) && ($urandom % 3) == 0) begin
            flight_t flight;
            packets[i].rmw_todo--;
            accepted[e]     = 1'b1;
            accepted_tag[e] = packets[i].tag;
            flight.tag = packets[i].tag;
            flight.due = cycle + 1 + (($urandom % 8) == 0 ? $urandom % 80 : $urandom % 12);
            engine_flight[e].push_back(flight);
            break;
          end
        end
      end

      if (tracker_flight.size() != 0 && tracker_flight[0].due <= cycle) begin
        for (int n = 0; n < 4 && tracker_flight.size() != 0 && tracker_flight[0].due <= cycle; n++) begin
          flight_t flight;
          int source;
          flight = tracker_flight.pop_front();
          source = $urandom % GROUPS;
          while (inserted[source]) source = (source + 1) % GROUPS;
          inserted[source]     = 1'b1;
          inserted_tag[source] = flight.tag;
        end
      end
      foreach (packets[i]) begin
        if (packets[i].trk_todo && !(hold_one && i == 0) && ($urandom % 2) == 0) begin
          flight_t flight;
          packets[i].trk_todo = 1'b0;
          pushed     = 1'b1;
          pushed_tag = packets[i].tag;
          flight.tag = packets[i].tag;
          flight.due = cycle + 1 + (($urandom % 8) == 0 ? $urandom % 80 : $urandom % 21);
          tracker_flight.push_back(flight);
          break;
        end
      end

      for (int i = 0; i < packets.size(); i++) begin
        if (packets[i].rmw_todo == 0 && !packets[i].trk_todo && !done[packets[i].lane]) begin
          done[packets[i].lane]     = 1'b1;
          done_tag[packets[i].lane] = packets[i].tag;
          packets.delete(i);
          i--;
        end
      end
    end

    pkt_tagged       <= tag_new;
    pkt_tagged_tag   <= tag_new_tag;
    pkt_done         <= done;
    pkt_done_tag     <= done_tag;
    rmw_accepted     <= accepted;
    rmw_accepted_tag <= accepted_tag;
    rmw_visible      <= visible;
    rmw_visible_tag  <= visible_tag;
    trk_pushed       <= pushed;
    trk_pushed_tag   <= pushed_tag;
    trk_inserted     <= inserted;
    trk_inserted_tag <= inserted_tag;
  end

  // ==========================================================================
  // Readout stand-in and checks
  // ==========================================================================

  int  swaps = 0, starts = 0, delayed = 0, deferred = 0, cleans = 0;
  int  last_swap = 0, clean_cycle = 0, idle_since = -1;
  bit  draining = 1'b0, clean_pending = 1'b0, standby_clean = 1'b1;
  bit  drain_tag, previous_tag = 1'b0;
  int  clean_delay;
  int  clean_due = -1;

  always @(negedge clk) begin
    if (rst_n && init_done) begin
      count_outstanding();

      if (current_tag != previous_tag) begin
        swaps++;
        if (epoch_number != 32'(swaps)) begin
          $display("%0t ERROR epoch number %0d after %0d swaps", $time, epoch_number, swaps);
          errors++;
        end
        if (!standby_clean) begin
          $display("%0t ERROR swap into a half that is not clean", $time);
          errors++;
        end
        if (cycle - last_swap > PERIOD + 1) deferred++;
        if (swaps > 1 && cycle - last_swap != PERIOD && cycle - clean_cycle > 3) begin
          $display("%0t ERROR swap after %0d cycles", $time, cycle - last_swap);
          errors++;
        end
        last_swap     = cycle;
        draining      = 1'b1;
        drain_tag     = previous_tag;
        idle_since    = -1;
        standby_clean = 1'b0;
      end
      previous_tag = current_tag;

      if (draining && outstanding[drain_tag] == 0 && idle_since < 0) idle_since = cycle;
      if (draining && outstanding[drain_tag] != 0) idle_since = -1;

      if (readout_start) begin
        starts++;
        if (!draining || readout_tag != drain_tag || outstanding[drain_tag] != 0) begin
          $display("%0t ERROR readout of tag %0d started with %0d items in flight",
                   $time, readout_tag, outstanding[readout_tag]);
          errors++;
        end
        draining    = 1'b0;
        clean_delay = ($urandom % 3 == 0) ? PERIOD + $urandom % 200 : 20 + $urandom % 200;
        clean_due   = cycle + clean_delay;
      end else if (draining && idle_since >= 0 && cycle - idle_since > HOLD + 6) begin
        $display("%0t ERROR tag %0d idle for %0d cycles without a readout", $time, drain_tag,
                 cycle - idle_since);
        errors++;
        draining = 1'b0;
      end

      if (swap_delayed) delayed++;

      readout_clean <= 1'b0;
      if (clean_due == cycle) begin
        readout_clean <= 1'b1;
        standby_clean = 1'b1;
        clean_cycle   = cycle;
        cleans++;
      end
    end
  end

  // Deadline against the cycles left, away from the pipeline edges
  int deadline_checks = 0;
  int last_change = 0;

  always @(negedge clk) begin
    longint left, needed;
    if (rst_n && init_done && !hold_one) begin
      left   = longint'(PERIOD) - (cycle - last_swap);
      needed = longint'(words_left) * 32 + clear_margin;
      if (left > 0 && cycle - last_swap > 4 && cycle - last_change > 4
          && (needed > left + 4 || needed < left - 4)) begin
        deadline_checks++;
        if (deadline != (needed >= left)) begin
          $display("%0t ERROR deadline %b with %0d needed and %0d left", $time, deadline, needed, left);
          errors++;
        end
      end
    end

    if (($urandom % 50) == 0) begin
      last_change  = cycle;
      words_left   = 20'($urandom % 12);
      clear_margin = 32'($urandom % 200);
    end
  end

  initial begin
    void'($urandom(SEED));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    init_done <= 1'b1;
    last_swap = cycle + 1;

    wait (swaps == SWAPS / 2);

    // One packet of the old tag held in its lane across a swap
    @(negedge clk);
    while (!(packets.size() != 0 && packets[0].tag == current_tag)) @(negedge clk);
    hold_one = 1'b1;
    wait (swaps == SWAPS / 2 + 1);
    repeat (3 * PERIOD) @(negedge clk);
    if (starts != swaps - 1) begin
      $display("%0t ERROR readout started while a packet of the old tag was held", $time);
      errors++;
    end
    hold_one = 1'b0;

    wait (swaps == SWAPS);
    repeat (10) @(posedge clk);

    if (delayed != deferred && delayed != deferred + 1) begin
      $display("ERROR %0d swap_delayed pulses for %0d deferred swaps", delayed, deferred);
      errors++;
    end
    if (delayed == 0 || starts < SWAPS - 1 || deadline_checks == 0) begin
      $display("ERROR coverage: %0d delayed swaps, %0d starts, %0d deadline checks",
               delayed, starts, deadline_checks);
      errors++;
    end
    $display("tb_epoch_ctrl: %0d swaps, %0d readouts, %0d delayed swaps, %0d deadline checks, %0d errors",
             swaps, starts, delayed, deadline_checks, errors);
    if (errors != 0) $fatal(1, "tb_epoch_ctrl FAILED");
    $display("tb_epoch_ctrl PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_epoch_ctrl TIMEOUT");
  end

endmodule
