// ============================================================================
// tb_parser.sv : parser unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_parser;
  import tsa_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                mac_valid = 1'b0;
  logic                mac_ready;
  mac_word_t           mac_word = '0;
  logic                desc_valid;
  logic                desc_ready = 1'b0;
  desc_t               desc;
  logic                hop_rd_en = 1'b0;
  logic [8:0]          hop_rd_addr = '0;
  hop_slot_t           hop_rd_data;
  logic                slot_free_valid = 1'b0;
  logic [5:0]          slot_free = '0;
  logic [PORT_CNT-1:0] port_events;
  logic [15:0]         port_bytes;
  logic                zero_hop;
  logic                malformed_length;

  always #5 clk = !clk;

  parser dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_word         (mac_word),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .hop_rd_en        (hop_rd_en),
    .hop_rd_addr      (hop_rd_addr),
    .hop_rd_data      (hop_rd_data),
    .slot_free_valid  (slot_free_valid),
    .slot_free        (slot_free),
    .port_events      (port_events),
    .port_bytes       (port_bytes),
    .zero_hop         (zero_hop),
    .malformed_length (malformed_length)
  );

  int    gap_percent = 0;
  int    pop_percent = 70;
  int    out_file;
  int    errors = 0;
  logic  pop_enable = 1'b1;
  int    held_slots = 0;
  string stimulus_name;
  string observed_name;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int    in_file;
    string line;
    string kind;
    int    sop;
    int    nbytes_m1;
    int    value;
    int    count;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("observed=%s", observed_name)) $fatal(1, "no +observed");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("pop=%d", pop_percent));
    in_file  = $fopen(stimulus_name, "r");
    out_file = $fopen(observed_name, "w");
    if (in_file == 0)  $fatal(1, "cannot open %s", stimulus_name);
    if (out_file == 0) $fatal(1, "cannot open %s", observed_name);
    $fwrite(out_file, "# written by tb/unit/parser/tb_parser.sv\n");

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fgets(line, in_file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%s", kind);
      if (kind == "W") begin
        count = $sscanf(line, "%s %d %d %h", kind, sop, nbytes_m1, value);
        if (count != 4) $fatal(1, "bad line: %s", line);
        send_word({1'b0, sop[0], nbytes_m1[1:0], value});
      end else if (kind == "S") begin
        count = $sscanf(line, "%s %h", kind, value);
        if (count != 2) $fatal(1, "bad line: %s", line);
        send_word({1'b1, 1'b0, 2'd3, value});
      end else if (kind == "P") begin
        count = $sscanf(line, "%s %d", kind, value);
        if (count != 2) $fatal(1, "bad line: %s", line);
        pop_enable = value[0];
      end else if (kind == "R") begin
        count = $sscanf(line, "%s %d", kind, value);
        if (count != 2) $fatal(1, "bad line: %s", line);
        mac_valid = 1'b0;
        rst_n     = 1'b0;
        repeat (value) @(negedge clk);
        rst_n = 1'b1;
      end else if (kind == "I") begin
        count = $sscanf(line, "%s %d", kind, value);
        if (count != 2) $fatal(1, "bad line: %s", line);
        mac_valid = 1'b0;
        repeat (value) @(negedge clk);
      end else if (kind == "Q") begin
        mac_valid = 1'b0;
        for (int quiet = 0; quiet < 50; quiet++) begin
          @(negedge clk);
          if (desc_valid || held_slots != 0) quiet = 0;
        end
      end else begin
        $fatal(1, "bad line: %s", line);
      end
    end
    mac_valid = 1'b0;

    repeat (3000) @(negedge clk);
    $fwrite(out_file, "# errors %0d\n", errors);
    $fclose(out_file);
    if (errors != 0) $fatal(1, "%0d testbench errors", errors);
    $finish;
  end

  task automatic send_word(input mac_word_t value);
    while ($urandom_range(99) < gap_percent) begin
      mac_valid = 1'b0;
      @(negedge clk);
    end
    mac_valid = 1'b1;
    mac_word  = value;
    @(posedge clk);
    if (!mac_ready) begin
      $fwrite(out_file, "ERROR mac_ready low at %0t\n", $time);
      errors++;
    end
    @(negedge clk);
    mac_valid = 1'b0;
  endtask

  // ==========================================================================
  // Descriptor consumer
  // ==========================================================================

  initial begin
    desc_t     taken;
    hop_slot_t slots [8];
    hop_slot_t slot_value;
    forever begin
      @(negedge clk);
      if (rst_n && pop_enable && desc_valid && $urandom_range(99) < pop_percent) begin
        desc_ready = 1'b1;
        taken      = desc;
        held_slots++;
        @(negedge clk);
        desc_ready = 1'b0;
        for (int h = 0; h < int'(taken.hops); h++) begin
          hop_rd_en   = 1'b1;
          hop_rd_addr = {taken.slot, 3'(h)};
          @(negedge clk);
          slots[h] = hop_rd_data;
        end
        hop_rd_en = 1'b0;
        $fwrite(out_file, "D %0d %026h", taken.hops, taken.key);
        for (int h = 0; h < int'(taken.hops); h++) begin
          slot_value = slots[h];
          $fwrite(out_file, " %0d %08h %08h %04h", slot_value.wide, slot_value.ingress, slot_value.egress,
                  slot_value.switch_id);
        end
        $fwrite(out_file, "\n");
        repeat ($urandom_range(4)) @(negedge clk);
        slot_free_valid = 1'b1;
        slot_free       = taken.slot;
        @(negedge clk);
        slot_free_valid = 1'b0;
        held_slots--;
      end
    end
  end

  // ==========================================================================
  // Event monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && ($isunknown(mac_ready) || $isunknown(desc_valid) || $isunknown(port_events)
               || $isunknown(zero_hop) || $isunknown(malformed_length))) begin
      $fwrite(out_file, "ERROR unknown control output at %0t\n", $time);
      errors++;
    end
    if (rst_n && port_events != '0) begin
      $fwrite(out_file, "E %04h %0d %0d %0d\n", port_events, port_bytes, zero_hop, malformed_length);
    end
    if (rst_n && port_events == '0 && (zero_hop || malformed_length)) begin
      $fwrite(out_file, "ERROR global pulse without frame at %0t\n", $time);
      errors++;
    end
  end

endmodule
