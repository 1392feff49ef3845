// ============================================================================
// ft245_model.sv : synchronous 245 FIFO bridge model with stalls
// ============================================================================

`timescale 1ns/1ps

module ft245_model #(
  parameter real PERIOD      = 16.667,
  parameter int  RX_STALL    = 10,
  parameter int  TX_STALL    = 10,
  parameter int  SEED        = 1
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       fpga_drive,
  input  logic       check
);

  byte unsigned to_device [$];
  byte unsigned from_device [$];
  int           errors = 0;
  bit           host_reading = 1'b1;

  logic [7:0] head;

  // Seven sync bytes open the command stream after a usb reset
  task automatic send_sync();
    repeat (7) to_device.push_back(8'h55);
  endtask

  initial usb_clk = 1'b0;
  always #(PERIOD/2) usb_clk = !usb_clk;

  assign usb_data = !usb_oe_n ? head : 'z;

  initial begin
    void'($urandom(SEED));
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    head      = 8'h00;
  end

  // Bridge side. Flags and data change just after the edge, as from the chip.
  always @(posedge usb_clk) begin
    bit popped;
    popped = 1'b0;

    if (check && !usb_oe_n && fpga_drive) begin
      $display("%0t ERROR usb bus driven from both sides", $time);
      errors++;
    end
    if (check && !usb_rd_n && usb_oe_n) begin
      $display("%0t ERROR RD# low without OE#", $time);
      errors++;
    end
    if (check && !usb_wr_n && !fpga_drive) begin
      $display("%0t ERROR WR# low with the bus released", $time);
      errors++;
    end

    if (!usb_rd_n && !usb_rxf_n) begin
      void'(to_device.pop_front());
      popped = 1'b1;
    end
    if (!usb_wr_n && !usb_txe_n) from_device.push_back(usb_data);

    usb_rxf_n <= to_device.size() == 0 || ($urandom % 100) < RX_STALL;
    usb_txe_n <= !host_reading || ($urandom % 100) < TX_STALL;
    head      <= to_device.size() != 0 ? to_device[0] : 8'hxx;
  end

endmodule
