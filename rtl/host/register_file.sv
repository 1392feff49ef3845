// ============================================================================
// register_file.sv : host register map and counter reads
// ============================================================================

module register_file
  import tsa_pkg::*;
#(
  parameter int VARIANT         = 0,
  parameter int CLEAR_SPAN_LOG2 = 20
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic [31:0]              reg_rdata,

  output logic                     cnt_rd_valid,
  output logic [7:0]               cnt_rd_index,
  input  logic                     cnt_rd_done,
  input  logic [31:0]              cnt_rd_data,

  input  logic                     init_done,
  input  logic                     current_tag,
  input  logic                     readout_busy,
  input  logic [PORTS-1:0]         ports_up,
  input  logic [31:0]              epoch_number,
  input  logic [31:0]              mdio_status,

  output logic                     admit,
  output logic                     readout_enable,
  output logic [31:0]              epoch_period,
  output logic [12:0]              flow_limit,
  output logic [31:0]              clear_margin,
  output logic [GROUPS-1:0]        group_enable,
  output logic [GROUPS-1:0][31:0]  group_prefix,
  output logic [GROUPS-1:0][31:0]  group_mask,
  output logic                     mdio_start,
  output logic [26:0]              mdio_command,
  output logic                     phy_reset
);

  localparam int COUNTERS = PORTS * PORT_CNT + GLOBAL_CNT;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic is_counter, is_group;
  logic [3:0] group;

  assign is_counter = reg_addr >= REG_PORT_CNT && reg_addr < REG_PORT_CNT + 16'(COUNTERS);
  assign is_group   = reg_addr >= REG_GROUP_BASE && reg_addr < REG_GROUP_BASE + 16'(2 * GROUPS);
  assign group      = 4'((reg_addr - REG_GROUP_BASE) >> 1);

  // A test build with a short clear span keeps every flow inside the
  // cleared words, so its limit can't be raised past them.
  localparam int SPAN_FLOWS        = 1 << (CLEAR_SPAN_LOG2 - 8);
  localparam logic [12:0] LIMIT_RESET = 13'(SPAN_FLOWS < FLOWS ? SPAN_FLOWS : FLOWS);

  // ==========================================================================
  // Writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit          <= 1'b1;
      readout_enable <= 1'b1;
      epoch_period   <= 32'd90_000_000;
      flow_limit     <= LIMIT_RESET;
      clear_margin   <= 32'd1_048_576;
      group_enable   <= 16'h0001;
      group_prefix   <= '0;
      group_mask     <= '0;
      phy_reset      <= 1'b0;
      mdio_start     <= 1'b0;
    end else begin
      mdio_start <= 1'b0;
      if (reg_valid && reg_write) begin
        case (reg_addr)
          REG_CONTROL: begin
            admit          <= reg_wdata[0];
            readout_enable <= reg_wdata[1];
          end
          REG_EPOCH_PERIOD: if (reg_wdata != 32'd0) epoch_period <= reg_wdata;
          REG_CLEAR_MARGIN: clear_margin <= reg_wdata;
          REG_GROUP_ENABLE: group_enable <= reg_wdata[GROUPS-1:0];
          REG_MDIO:         mdio_start   <= 1'b1;
          REG_PHY_CONTROL:  phy_reset    <= reg_wdata[0];

          REG_FLOW_LIMIT: begin
            if (reg_wdata != 32'd0 && reg_wdata <= 32'(LIMIT_RESET)) flow_limit <= reg_wdata[12:0];
          end

          default: begin
            if (is_group && !reg_addr[0]) group_prefix[group] <= reg_wdata;
            if (is_group &&  reg_addr[0]) group_mask[group]   <= reg_wdata;
          end
        endcase
      end
    end
    if (reg_valid && reg_write && reg_addr == REG_MDIO) mdio_command <= reg_wdata[26:0];
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Group rules are read back from a distributed RAM copy instead of a
  // 32-way multiplexer over the rule registers. The copy keeps its contents
  // through a reset, so a rule not written since then reads as its reset 0.
  logic [31:0] group_copy [32];
  logic [31:0] group_written;

  always_ff @(posedge clk) begin
    if (reg_valid && reg_write && is_group) group_copy[reg_addr[4:0]] <= reg_wdata;
    if (!rst_n)                                  group_written <= '0;
    else if (reg_valid && reg_write && is_group) group_written[reg_addr[4:0]] <= 1'b1;
  end

  // The bridge holds reg_addr from the cycle before reg_valid, so the read
  // decode and the group copy are registered in that cycle and the access
  // cycle only ORs the selected register. Named registers are read live and
  // listed by address, REG_PHY_CONTROL first and REG_ID last.
  localparam int NAMED = 10;

  logic [NAMED-1:0]       named_select;
  logic [NAMED-1:0][31:0] named_value;
  logic                   group_select;
  logic [31:0]            group_value;
  logic [31:0]            value;

  assign named_value = {
    {31'd0, phy_reset},
    mdio_status,
    32'(group_enable),
    epoch_number,
    clear_margin,
    32'(flow_limit),
    epoch_period,
    {16'd0, ports_up, 5'd0, readout_busy, current_tag, init_done},
    {30'd0, readout_enable, admit},
    ID_VALUE | 32'(VARIANT)
  };

  always_ff @(posedge clk) begin
    for (int k = 0; k < NAMED; k++) named_select[k] <= reg_addr == REG_ID + 16'(k);
    group_select <= is_group && group_written[reg_addr[4:0]];
    group_value  <= group_copy[reg_addr[4:0]];
  end

  always_comb begin
    value = group_select ? group_value : 32'h0000_0000;
    for (int k = 0; k < NAMED; k++)
      if (named_select[k]) value |= named_value[k];
  end

  // Counter reads wait for the sweep to pass the counter, at most one
  // rotation of the counter block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done     <= 1'b0;
      cnt_rd_valid <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (cnt_rd_valid) begin
        if (cnt_rd_done) begin
          cnt_rd_valid <= 1'b0;
          reg_done     <= 1'b1;
          reg_rdata    <= cnt_rd_data;
        end
      end else if (reg_valid) begin
        if (!reg_write && is_counter) begin
          cnt_rd_valid <= 1'b1;
        end else begin
          reg_done  <= 1'b1;
          reg_rdata <= reg_write ? 32'd0 : value;
        end
      end
    end
    if (reg_valid) cnt_rd_index <= 8'(reg_addr - REG_PORT_CNT);
  end

endmodule
