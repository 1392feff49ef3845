// ============================================================================
// sram_port_model.sv : SRAM controller readout port stand-in
// ============================================================================

`timescale 1ns/1ps

module sram_port_model #(
  parameter int BANK     = 0,
  parameter int BUSY     = 30,
  parameter int LATENCY  = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [19:0] ro_addr,
  input  logic        ro_mode,
  output logic        ro_rdata_valid,
  output logic [35:0] ro_rdata
);

  // Words never written or cleared read as a pattern of the address
  logic [35:0] words [int];
  int          touched [int];
  int          reads = 0, clears = 0;
  int          busy = BUSY;

  typedef struct {
    logic [35:0] data;
    int          due;
  } pending_t;

  pending_t returns [$];
  int       cycle = 0;

  function automatic logic [35:0] pattern(input int addr);
    return {4'(BANK + 5), 32'(addr * 32'h9E37_79B9 + BANK)};
  endfunction

  function automatic logic [35:0] peek(input int addr);
    return words.exists(addr) ? words[addr] : pattern(addr);
  endfunction

  always @(posedge clk) begin
    cycle++;
    ro_rdata_valid <= 1'b0;
    if (!rst_n) begin
      returns.delete();
      ro_ready <= 1'b0;
    end else begin
      if (ro_valid && ro_ready) begin
        int addr;
        addr = int'(ro_addr);
        if (!ro_mode) begin
          pending_t item;
          item.data = peek(addr);
          item.due  = cycle + LATENCY + ($urandom % 3);
          if (returns.size() != 0 && returns[$].due > item.due) item.due = returns[$].due;
          returns.push_back(item);
          reads++;
        end else begin
          clears++;
        end
        words[addr]   = '0;
        touched[addr] = touched.exists(addr) ? touched[addr] + 1 : 1;
      end
      if (returns.size() != 0 && returns[0].due <= cycle) begin
        pending_t item;
        item = returns.pop_front();
        ro_rdata_valid <= 1'b1;
        ro_rdata       <= item.data;
      end
      ro_ready <= ($urandom % 100) >= busy;
    end
  end

endmodule
