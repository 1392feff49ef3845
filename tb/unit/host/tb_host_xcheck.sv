// ============================================================================
// tb_host_xcheck.sv : four-state check of host control outputs
// ============================================================================

`timescale 1ns/1ps

module tb_host_xcheck;
  import tsa_pkg::*;

  logic clk_core = 1'b0, usb_clk = 1'b0;
  logic core_rst_n = 1'b0, usb_rst_n = 1'b0;
  wire  [7:0] usb_data;
  wire        mdio;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, mdc, phy_reset_n;
  logic [3:0] led;
  logic       init_done, flow_admit, current_tag;
  logic [12:0] flow_limit;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0][31:0] group_prefix, group_mask;
  logic [1:0]       ro_valid, ro_mode;
  logic [1:0][19:0] ro_addr;
  logic         ft_key_rd_valid, ft_key_rd_tag, ft_init_start, ft_empty_start, ft_empty_tag;
  logic [11:0]  ft_key_rd_index;
  logic         trk_rd_valid, trk_rd_tag, trk_clear_valid, trk_clear_tag;
  logic [3:0]   trk_rd_group;
  logic [5:0]   trk_rd_index;

  always #5.555 clk_core = !clk_core;
  always #8.333 usb_clk = !usb_clk;

  pullup (mdio);

  // Inputs idle at their inactive levels, the controllers always ready
  host_top #(.CLEAR_SPAN_LOG2(8)) dut (
    .clk_core, .core_rst_n, .usb_clk, .usb_rst_n,
    .usb_data, .usb_rxf_n(1'b1), .usb_txe_n(1'b1), .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .mdc, .mdio, .phy_reset_n, .led,
    .ports_up(8'h00), .init_done, .flow_admit, .current_tag, .flow_limit,
    .group_enable, .group_prefix, .group_mask,
    .port_events('0), .port_bytes('0), .global_inc('0),
    .pkt_tagged(1'b0), .pkt_tagged_tag(1'b0), .pkt_done(8'h00), .pkt_done_tag(8'h00),
    .rmw_accepted(2'b00), .rmw_accepted_tag(2'b00), .rmw_visible(2'b00), .rmw_visible_tag(2'b00),
    .trk_pushed(1'b0), .trk_pushed_tag(1'b0), .trk_inserted(16'h0000), .trk_inserted_tag(16'h0000),
    .ro_valid, .ro_ready(2'b11), .ro_addr, .ro_mode, .ro_rdata_valid(2'b00), .ro_rdata('0),
    .ft_key_rd_valid, .ft_key_rd_tag, .ft_key_rd_index, .ft_key_rd_hit(1'b0), .ft_key_rd_key('0),
    .ft_init_start, .ft_empty_start, .ft_empty_tag, .ft_empty_done(1'b0), .ft_allocated('0),
    .ft_init_done(1'b1),
    .trk_rd_valid, .trk_rd_tag, .trk_rd_group, .trk_rd_index, .trk_rd_entry('0), .trk_rd_count(7'd0),
    .trk_clear_valid, .trk_clear_tag);

  int errors = 0;
  int cycles = 0;

  // Control outputs must be known from the first edge after both resets
  always @(posedge clk_core) begin
    if (core_rst_n && usb_rst_n) begin
      cycles++;
      if ($isunknown({usb_rd_n, usb_wr_n, usb_oe_n, mdc, phy_reset_n, led, init_done, flow_admit,
                      current_tag, flow_limit, group_enable, ro_valid, ft_key_rd_valid, ft_init_start,
                      ft_empty_start, trk_rd_valid, trk_clear_valid})) begin
        $display("%0t ERROR unknown control output", $time);
        errors++;
      end
      if (ro_valid != 2'b00 && $isunknown({ro_mode, ro_addr})) begin
        $display("%0t ERROR unknown readout request", $time);
        errors++;
      end
      if (trk_clear_valid && $isunknown(trk_clear_tag)) begin
        $display("%0t ERROR unknown tracker clear tag", $time);
        errors++;
      end
    end
  end

  initial begin
    // Release each reset at a falling edge. A release on the rising edge
    // races the flops, and the race can hide a register left unreset.
    #100;
    @(negedge clk_core) core_rst_n = 1'b1;
    @(negedge usb_clk) usb_rst_n = 1'b1;
    repeat (2000) @(posedge clk_core);
    if (!init_done) begin
      $display("ERROR init not done");
      errors++;
    end
    $display("tb_host_xcheck: %0d cycles checked, %0d errors", cycles, errors);
    if (errors != 0) $fatal(1, "tb_host_xcheck FAILED");
    $display("tb_host_xcheck PASSED");
    $finish;
  end

endmodule
