// ============================================================================
// sram_ctrl.sv : ZBT slot schedule for engine and readout
// ============================================================================

module sram_ctrl
  import tsa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               eng_slot_ready,
  input  logic               eng_rd_valid,
  input  logic [SRAM_AW-1:0] eng_rd_addr,
  output logic [SRAM_DW-1:0] eng_rd_data,
  input  logic               eng_wr_valid,
  input  logic [SRAM_AW-1:0] eng_wr_addr,
  input  logic [SRAM_DW-1:0] eng_wr_data,

  input  logic               ro_valid,
  output logic               ro_ready,
  input  logic [SRAM_AW-1:0] ro_addr,
  input  logic               ro_mode,
  output logic               ro_rdata_valid,
  output logic [SRAM_DW-1:0] ro_rdata,

  output logic               io_ce,
  output logic               io_we,
  output logic [SRAM_AW-1:0] io_addr,
  output logic               io_dq_oe,
  output logic [SRAM_DW-1:0] io_dq_out,
  input  logic [SRAM_DW-1:0] io_dq_in,

  output logic               slot_busy
);

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  // Each period of eight cycles holds three read slots, an idle cycle, three
  // write slots and another idle cycle. The idle cycles give the data bus a
  // whole cycle to turn around in both directions. A word read in read slot n
  // is written back in write slot n, WRITE cycles later, and a readout word
  // takes the same pair of slots. RETURN and WRITE match the engine's
  // OPERAND and WRITE stages.
  localparam int PERIOD    = 8;
  localparam int READS     = 3;
  localparam int RETURN    = 6;
  localparam int WRITE     = 12;
  localparam int RO_GAP    = 12;   // read slots, one RMW slot in 32 cycles
  localparam int WAIT_BITS = $clog2(RO_GAP);
  localparam int SLOT_BITS = $clog2(PERIOD);

  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 running;
  logic                 read_slot;
  logic [WAIT_BITS-1:0] ro_wait;
  logic [WAIT_BITS-1:0] next_wait;
  logic                 ro_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  assign next_slot = slot + 1'b1;
  assign read_slot = slot < SLOT_BITS'(READS);
  assign ro_issue  = running & read_slot & ro_valid & !eng_rd_valid;
  assign ro_ready  = ro_issue;
  assign next_wait = ro_issue              ? '0
                   : read_slot && ro_valid ? ro_wait + 1'b1
                   :                         ro_wait;

  // The readout is owed the next read slot once it has lost RO_GAP - 1 of
  // them to the engine. Read slots come back to back, so the reservation is
  // taken from the count after this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot           <= '0;
      ro_wait        <= '0;
      eng_slot_ready <= 1'b0;
    end else begin
      slot           <= next_slot;
      ro_wait        <= next_wait;
      eng_slot_ready <= next_slot < SLOT_BITS'(READS) && !(ro_valid && next_wait == WAIT_BITS'(RO_GAP - 1));
    end
  end

  // ==========================================================================
  // Readout slots in flight
  // ==========================================================================

  logic [WRITE:1]     ro_slot;
  logic [RETURN:1]    ro_read;
  logic [SRAM_AW-1:0] ro_word [1:WRITE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_slot <= '0;
      ro_read <= '0;
    end else begin
      ro_slot <= {ro_slot[WRITE-1:1], ro_issue};
      ro_read <= {ro_read[RETURN-1:1], ro_issue && ro_mode == 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    ro_word[1] <= ro_addr;
    for (int k = 2; k <= WRITE; k++) ro_word[k] <= ro_word[k-1];
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic [SRAM_DW-1:0] wdata [1:3];
  logic [3:1]         wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_ce   <= 1'b0;
      io_we   <= 1'b0;
      io_addr <= '0;
      wvalid  <= '0;
    end else begin
      io_ce    <= 1'b0;
      io_we    <= 1'b0;
      wvalid   <= {wvalid[2:1], 1'b0};
      if (eng_rd_valid) begin
        io_ce   <= 1'b1;
        io_addr <= eng_rd_addr;
      end else if (ro_issue && ro_mode == 1'b0) begin
        io_ce   <= 1'b1;
        io_addr <= ro_addr;
      end else if (eng_wr_valid) begin
        io_ce     <= 1'b1;
        io_we     <= 1'b1;
        io_addr   <= eng_wr_addr;
        wvalid[1] <= 1'b1;
      end else if (ro_slot[WRITE]) begin
        io_ce     <= 1'b1;
        io_we     <= 1'b1;
        io_addr   <= ro_word[WRITE];
        wvalid[1] <= 1'b1;
      end
    end
  end

  // Write data reaches the pins two cycles after its address.
  always_ff @(posedge clk) begin
    wdata[1] <= ro_slot[WRITE] ? '0 : eng_wr_data;
    wdata[2] <= wdata[1];
    wdata[3] <= wdata[2];
  end

  assign io_dq_oe  = wvalid[3];
  assign io_dq_out = wdata[3];

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    eng_rd_data <= io_dq_in;
  end

  assign ro_rdata       = eng_rd_data;
  assign ro_rdata_valid = ro_read[RETURN];
  assign slot_busy      = read_slot & (eng_rd_valid | ro_issue);

endmodule
