// ============================================================================
// tb_usb_bridge.sv : USB commands, responses, records and resets
// ============================================================================

`timescale 1ns/1ps

module tb_usb_bridge;

  parameter int SEED     = 1;
  parameter int COMMANDS = 400;
  parameter int RECORDS  = 150;

  localparam real CORE_PERIOD = 11.111;

  logic       clk_core = 1'b0;
  logic       core_rst_n = 1'b0, usb_rst_n = 1'b0;
  logic       usb_clk;
  wire  [7:0] usb_data;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;

  logic        reg_valid, reg_write, reg_done;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        rec_request, rec_grant, rec_valid, rec_last, rec_ready;
  logic [7:0]  rec_data;
  logic        bad_command, activity, rec_lost;

  always #(CORE_PERIOD/2) clk_core = !clk_core;

  ft245_model #(.SEED(SEED)) u_host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .fpga_drive(dut.u_phy.drive), .check(usb_rst_n));

  usb_bridge dut (
    .usb_clk, .usb_rst_n, .clk_core, .core_rst_n,
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata,
    .rec_request, .rec_grant, .rec_valid, .rec_data, .rec_last, .rec_ready,
    .rec_lost, .bad_command, .activity);

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // Reading stops by the third usb edge of a core reset
  int core_down_edges = 0;
  int lost_pulses     = 0;

  always @(posedge usb_clk) begin
    if (core_rst_n) core_down_edges = 0;
    else            core_down_edges++;
    if (core_down_edges > 3 && !usb_rd_n && !usb_rxf_n) begin
      $display("%0t ERROR byte read at usb edge %0d of a core reset", $time, core_down_edges);
      errors++;
    end
  end

  always @(posedge clk_core) if (rec_lost) lost_pulses++;

  int errors = 0;

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] registers [int];
  int          reg_delay;
  int          bad_seen = 0;

  function automatic logic [31:0] read_value(input logic [15:0] addr);
    return registers.exists(int'(addr)) ? registers[int'(addr)] : {addr, ~addr};
  endfunction

  always @(posedge clk_core) begin
    reg_done <= 1'b0;
    if (bad_command) bad_seen++;
    if (reg_valid) reg_delay = 1 + ($urandom % 20);
    else if (reg_delay > 0) begin
      reg_delay--;
      if (reg_delay == 0) begin
        reg_done  <= 1'b1;
        reg_rdata <= reg_write ? 32'hxxxx_xxxx : read_value(reg_addr);
        if (reg_write) registers[int'(reg_addr)] = reg_wdata;
      end
    end
  end

  initial reg_delay = 0;

  // ==========================================================================
  // Record source
  // ==========================================================================

  // Record: C0, sequence, length, then length bytes of sequence + i
  int   record_seq = 0;
  int   record_pos;
  int   record_len;
  bit   source_on = 1'b0;

  function automatic logic [7:0] record_byte(input int seq, input int len, input int pos);
    if (pos == 0) return 8'hC0;
    if (pos == 1) return 8'(seq);
    if (pos == 2) return 8'(len);
    return 8'(seq + pos);
  endfunction

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      rec_request <= 1'b0;
      rec_valid   <= 1'b0;
      record_pos  = 0;
    end else begin
      if (rec_valid && rec_ready) begin
        record_pos++;
        if (rec_last) begin
          record_seq++;
          record_pos = 0;
          rec_request <= 1'b0;
        end
      end

      if (!rec_request && !(rec_valid && rec_ready && rec_last) && source_on
          && record_seq < RECORDS && ($urandom % 4) == 0) begin
        rec_request <= 1'b1;
        record_len  = 1 + ($urandom % 200);
        record_pos  = 0;
      end

      if (rec_request && !(rec_valid && rec_ready && rec_last)) begin
        rec_valid <= ($urandom % 3) != 0;
        rec_data  <= record_byte(record_seq, record_len, record_pos);
        rec_last  <= record_pos == record_len + 2;
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host side
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
  } command_t;

  command_t    expected_responses [$];
  logic [31:0] shadow [int];
  int       next_record = 0;
  int       responses_seen = 0;
  int       records_seen = 0;
  bit       allow_gaps = 1'b0;

  task automatic send_command(input bit write, input logic [15:0] addr, input logic [31:0] data);
    command_t command;
    command.write = write;
    command.addr  = addr;
    command.data  = shadow.exists(int'(addr)) ? shadow[int'(addr)] : {addr, ~addr};
    if (write) shadow[int'(addr)] = data;
    expected_responses.push_back(command);
    if (write) begin
      u_host.to_device.push_back(8'h57);
      u_host.to_device.push_back(addr[15:8]);
      u_host.to_device.push_back(addr[7:0]);
      for (int i = 3; i >= 0; i--) u_host.to_device.push_back(data[8*i +: 8]);
    end else begin
      u_host.to_device.push_back(8'h52);
      u_host.to_device.push_back(addr[15:8]);
      u_host.to_device.push_back(addr[7:0]);
    end
  endtask

  // Waits for count bytes and removes them
  task automatic take(input int count, output byte unsigned bytes [$]);
    bytes = {};
    while (u_host.from_device.size() < count) @(posedge usb_clk);
    for (int i = 0; i < count; i++) bytes.push_back(u_host.from_device.pop_front());
  endtask

  task automatic parse_one();
    byte unsigned head [$], body [$];
    take(1, head);
    case (head[0])
      8'hA1, 8'hA2: begin
        command_t command;
        take(head[0] == 8'hA1 ? 6 : 2, body);
        if (expected_responses.size() == 0) begin
          $display("%0t ERROR unexpected response %02x", $time, head[0]);
          errors++;
        end else begin
          command = expected_responses.pop_front();
          if (command.write != (head[0] == 8'hA2) || {body[0], body[1]} != command.addr
              || (!command.write && {body[2], body[3], body[4], body[5]} != command.data)) begin
            $display("%0t ERROR response %02x for %04x does not match", $time, head[0], command.addr);
            errors++;
          end
        end
        responses_seen++;
      end

      8'hC0: begin
        int seq, len;
        take(2, body);
        seq = body[0];
        len = body[1];
        if (seq != (next_record & 255) && !allow_gaps) begin
          $display("%0t ERROR record %0d arrived, %0d expected", $time, seq, next_record & 255);
          errors++;
        end
        next_record = seq + 1;
        take(len, body);
        for (int i = 0; i < len; i++) begin
          if (body[i] != 8'(seq + 3 + i)) begin
            $display("%0t ERROR record %0d byte %0d is %02x", $time, seq, i, body[i]);
            errors++;
            break;
          end
        end
        records_seen++;
      end

      default: begin
        $display("%0t ERROR unframed byte %02x", $time, head[0]);
        errors++;
      end
    endcase
  endtask

  task automatic drain_until_quiet(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge usb_clk);
      quiet = (u_host.from_device.size() == 0 && u_host.to_device.size() == 0) ? quiet + 1 : 0;
      while (u_host.from_device.size() != 0) parse_one();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int bad_sent = 0;

  initial begin
    void'($urandom(SEED));
    rec_request = 1'b0;
    rec_valid   = 1'b0;
    rec_last    = 1'b0;
    rec_data    = 8'h00;
    #200;
    core_rst_n = 1'b1;
    usb_rst_n  = 1'b1;
    #500;

    // A read of ID realigns the host, and after it no record is lost
    u_host.send_sync();
    send_command(1'b0, 16'h0000, 32'd0);
    drain_until_quiet(400);
    lost_pulses = 0;

    // Commands and records together, with random bad bytes
    source_on = 1'b1;
    for (int i = 0; i < COMMANDS; i++) begin
      int kind;
      kind = $urandom % 10;
      if (kind < 4)      send_command(1'b1, {1'b1, 15'($urandom)}, $urandom);
      else if (kind < 9) send_command(1'b0, 16'($urandom % 64), 32'd0);
      else begin
        byte unsigned junk;
        do junk = 8'($urandom); while (junk == 8'h57 || junk == 8'h52 || junk == 8'h55);
        u_host.to_device.push_back(junk);
        bad_sent++;
      end
      if (($urandom % 8) == 0) repeat ($urandom % 200) @(posedge usb_clk);
      while (u_host.from_device.size() != 0) parse_one();
    end
    drain_until_quiet(400);

    // Host stops reading while records queue up
    u_host.host_reading = 1'b0;
    repeat (30) send_command(1'b0, 16'($urandom % 64), 32'd0);
    repeat (20000) @(posedge usb_clk);
    u_host.host_reading = 1'b1;
    drain_until_quiet(2000);

    if (record_seq != RECORDS || next_record != RECORDS || expected_responses.size() != 0) begin
      $display("ERROR %0d records sent, %0d received, %0d responses missing",
               record_seq, next_record, expected_responses.size());
      errors++;
    end
    if (bad_seen != bad_sent) begin
      $display("ERROR %0d bad command bytes sent, %0d counted", bad_sent, bad_seen);
      errors++;
    end
    if (lost_pulses != 0) begin
      $display("ERROR rec_lost pulsed %0d times with the usb side up", lost_pulses);
      errors++;
    end

    // USB reset in the middle of a record stream
    allow_gaps = 1'b1;
    record_seq = 0;
    next_record = 0;
    while (!(rec_grant && record_pos > 20)) @(posedge clk_core);
    usb_rst_n = 1'b0;
    repeat (7) @(posedge usb_clk);
    u_host.from_device.delete();
    u_host.send_sync();
    send_command(1'b0, 16'h0010, 32'd0);
    send_command(1'b1, 16'h0011, 32'h1234_5678);
    send_command(1'b0, 16'h0011, 32'd0);
    @(posedge usb_clk);
    usb_rst_n = 1'b1;
    drain_until_quiet(4000);
    if (expected_responses.size() != 0) begin
      $display("ERROR %0d responses missing after the USB reset", expected_responses.size());
      errors++;
    end
    if (lost_pulses == 0) begin
      $display("ERROR no rec_lost pulse for the records cut by the USB reset");
      errors++;
    end

    // Core reset in the middle of a record stream
    record_seq = 0;
    next_record = 0;
    while (!(rec_grant && record_pos > 20)) @(posedge clk_core);
    core_rst_n = 1'b0;
    source_on  = 1'b0;
    repeat (5) @(posedge clk_core);
    core_rst_n = 1'b1;
    repeat (200) @(posedge usb_clk);
    u_host.from_device.delete();
    send_command(1'b0, 16'h0011, 32'd0);
    send_command(1'b1, 16'h0012, 32'hCAFE_F00D);
    send_command(1'b0, 16'h0012, 32'd0);
    drain_until_quiet(2000);
    if (expected_responses.size() != 0) begin
      $display("ERROR %0d responses missing after the core reset", expected_responses.size());
      errors++;
    end

    // Core reset inside a command. A write of 10.82.0.0 (57 7F 12 0A 52 00
    // 00) is cut after `cut` bytes, and its tail must be dropped, not run as
    // commands. The commands behind it are answered.
    drain_until_quiet(400);
    for (int cut = 1; cut < 7; cut++) begin
      byte unsigned cut_write [7] = '{8'h57, 8'h7F, 8'h12, 8'h0A, 8'h52, 8'h00, 8'h00};
      int           taken;
      foreach (cut_write[i]) u_host.to_device.push_back(cut_write[i]);
      send_command(1'b0, 16'h0021, 32'd0);
      send_command(1'b1, 16'h0022, 32'h5757_5252);
      send_command(1'b0, 16'h0022, 32'd0);
      taken = 0;
      while (taken < cut) begin
        @(posedge clk_core);
        if (dut.cmd_take) taken++;
      end
      #1;
      core_rst_n = 1'b0;
      repeat (40) @(posedge clk_core);
      core_rst_n = 1'b1;
      drain_until_quiet(2000);
      if (expected_responses.size() != 0) begin
        $display("ERROR %0d responses missing after a core reset %0d bytes into a command",
                 expected_responses.size(), cut);
        errors++;
        expected_responses.delete();
      end
    end

    // USB reset inside a command. The same write is cut after `cut` bytes
    // have been read, and its tail and every byte before the sync bytes
    // must be dropped.
    for (int cut = 1; cut < 7; cut++) begin
      byte unsigned cut_write [7] = '{8'h57, 8'h7F, 8'h12, 8'h0A, 8'h52, 8'h00, 8'h00};
      int           taken;
      foreach (cut_write[i]) u_host.to_device.push_back(cut_write[i]);
      taken = 0;
      while (taken < cut) begin
        @(posedge usb_clk);
        if (dut.rx_valid) taken++;
      end
      #1;
      usb_rst_n = 1'b0;
      repeat (7) @(posedge usb_clk);
      u_host.send_sync();
      send_command(1'b0, 16'h0021, 32'd0);
      send_command(1'b1, 16'h0022, 32'h5757_5252);
      send_command(1'b0, 16'h0022, 32'd0);
      usb_rst_n = 1'b1;
      drain_until_quiet(2000);
      if (expected_responses.size() != 0) begin
        $display("ERROR %0d responses missing after a usb reset %0d bytes into a command",
                 expected_responses.size(), cut);
        errors++;
        expected_responses.delete();
      end
    end
    if (bad_seen != bad_sent) begin
      $display("ERROR %0d bad command bytes counted after the usb resets, %0d sent", bad_seen, bad_sent);
      errors++;
    end

    errors += u_host.errors;
    $display("tb_usb_bridge: %0d responses, %0d records, %0d bad bytes, %0d errors",
             responses_seen, records_seen, bad_sent, errors);
    if (errors != 0) $fatal(1, "tb_usb_bridge FAILED");
    $display("tb_usb_bridge PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_usb_bridge TIMEOUT");
  end

endmodule
