// ============================================================================
// update_engine.sv : RMW pipeline with in-flight forwarding
// ============================================================================

module update_engine
  import tsa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               req_valid,
  output logic               req_ready,
  input  rmw_req_t           req,

  input  logic               slot_ready,
  output logic               rd_valid,
  output logic [SRAM_AW-1:0] rd_addr,
  input  logic [SRAM_DW-1:0] rd_data,
  output logic               wr_valid,
  output logic [SRAM_AW-1:0] wr_addr,
  output logic [SRAM_DW-1:0] wr_data,

  output logic               rmw_accepted,
  output logic               rmw_accepted_tag,
  output logic               rmw_visible,
  output logic               rmw_visible_tag,
  output logic               forwarded,
  output logic               rmw_done,
  output logic               bin_saturated
);

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================

  // Stage k holds an RMW k cycles after its read was issued. The controller
  // repeats three read slots, an idle cycle, three write slots and an idle
  // cycle, so a write issued at stage WRITE takes the write slot that belongs
  // to its own read slot. A read issued from stage VISIBLE on sees that write.
  // An older RMW at a distance below VISIBLE is therefore forwarded, and only
  // distances between two read slots can hold one.
  localparam int PERIOD  = 8;
  localparam int READS   = 3;
  localparam int OPERAND = 6;
  localparam int COMPUTE = 7;
  localparam int RESULT  = 8;
  localparam int WRITE   = 12;
  localparam int VISIBLE = 15;
  localparam int REACH   = VISIBLE - 1;
  localparam int LAST    = OPERAND + REACH;

  function automatic bit read_distance(input int distance);
    for (int now = 0; now < READS; now++)
      if ((now - distance % PERIOD + PERIOD) % PERIOD < READS) return 1'b1;
    return 1'b0;
  endfunction

  typedef struct packed {
    logic        is_max;
    logic        q_valid;
    logic [17:0] q_code;
    logic        l_valid;
    logic [17:0] l_code;
    logic        id_valid;
    logic [15:0] id;
  } op_t;

  logic                       running;
  logic                       held;
  rmw_req_t                   held_req;
  logic                       issue;

  logic [VISIBLE:1]           valid;
  logic [SRAM_AW-1:0]         addr     [1:REACH];
  logic                       tag;
  op_t                        op       [1:COMPUTE];
  logic [REACH:1]             fwd      [1:OPERAND];
  logic                       chained;
  logic [SRAM_DW-1:0]         operand;
  logic [SRAM_DW-1:0]         value    [RESULT:LAST];

  logic [REACH:1]             match;
  logic [REACH:1]             youngest;
  logic [SRAM_DW-1:0]         selected;
  logic [SRAM_DW-1:0]         base;
  logic [SRAM_DW:0]           incremented;
  logic [17:0]                q_max;
  logic [17:0]                l_max;
  logic                       count_full;
  logic                       saturated;
  logic [SRAM_DW-1:0]         result;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Ready stays low until one cycle after reset, so no request is taken by
  // logic that is still being reset.
  always_ff @(posedge clk) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  // Two entries, so that ready is a register and the arbiter does not wait
  // for the slot decision. held issues next, and spare takes a request that
  // arrives while held waits.
  logic     spare_valid;
  rmw_req_t spare_req;
  logic     advance;

  assign issue            = held & slot_ready;
  assign advance          = !held | issue;
  assign req_ready        = running & !spare_valid;
  assign rmw_accepted     = req_valid & req_ready;
  assign rmw_accepted_tag = req.addr[SRAM_AW-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held        <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      held        <= spare_valid | rmw_accepted;
      spare_valid <= 1'b0;
    end else if (rmw_accepted) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (spare_valid || rmw_accepted))
      held_req <= spare_valid ? spare_req : req;
    if (!advance && rmw_accepted)
      spare_req <= req;
  end

  assign rd_valid = issue;
  assign rd_addr  = held_req.addr;

  // ==========================================================================
  // In-flight compare at issue
  // ==========================================================================

  // Only the youngest older match is kept, because its value already holds
  // every older update of the word.
  always_comb begin
    for (int d = 1; d <= REACH; d++)
      match[d] = read_distance(d) && valid[d] && addr[d] == held_req.addr;
    youngest = '0;
    for (int d = REACH; d >= 1; d--)
      if (match[d]) youngest = REACH'(1) << (d - 1);
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tag   <= 1'b0;
    end else begin
      valid <= {valid[VISIBLE-1:1], issue};
      tag   <= addr[REACH][SRAM_AW-1];
    end
  end

  always_ff @(posedge clk) begin
    addr[1] <= held_req.addr;
    op[1]   <= {held_req.is_max, held_req.q_valid, held_req.q_code, held_req.l_valid, held_req.l_code,
                held_req.id_valid, held_req.id};
    fwd[1]  <= youngest;

    for (int k = 2; k <= REACH; k++) addr[k] <= addr[k-1];
    for (int k = 2; k <= COMPUTE; k++) op[k] <= op[k-1];
    for (int k = 2; k <= OPERAND; k++) fwd[k] <= fwd[k-1];

    chained       <= fwd[OPERAND][1];
    operand       <= selected;
    value[RESULT] <= result;
    for (int k = RESULT + 1; k <= LAST; k++) value[k] <= value[k-1];
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  // An RMW one cycle older is still in COMPUTE when this one reaches
  // OPERAND, so its result is taken from the RESULT register one stage later
  // instead of through the select below.
  logic [REACH:1] source;

  assign source = fwd[OPERAND];

  logic [SRAM_DW-1:0] masked [0:REACH];

  assign masked[0] = {SRAM_DW{source == '0}} & rd_data;
  assign masked[1] = '0;

  for (genvar d = 2; d <= REACH; d++) begin : g_source
    if (read_distance(d)) begin : g_read
      assign masked[d] = {SRAM_DW{source[d]}} & value[OPERAND + d];
    end else begin : g_none
      assign masked[d] = '0;
    end
  end

  always_comb begin
    selected = '0;
    for (int d = 0; d <= REACH; d++) selected |= masked[d];
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  op_t update;

  assign update      = op[COMPUTE];
  assign base        = chained ? value[RESULT] : operand;
  assign incremented = {1'b0, base} + 1'b1;
  assign q_max = (update.q_valid && update.q_code > base[35:18]) ? update.q_code : base[35:18];
  assign l_max = (update.l_valid && update.l_code > base[17:0])  ? update.l_code : base[17:0];

  // A link bin counts in bits 19:0 beside its ID, and the low bits of the
  // 36-bit sum are that count plus one unless bits 19:0 are all ones.
  assign count_full = &base[19:0];
  assign saturated  = update.id_valid ? count_full : incremented[SRAM_DW];

  always_comb begin
    if (update.is_max && update.id_valid)
      result = {q_max, base[17:16], update.id};
    else if (update.is_max)
      result = {q_max, l_max};
    else if (update.id_valid)
      result = {update.id, saturated ? base[19:0] : incremented[19:0]};
    else if (saturated)
      result = base;
    else
      result = incremented[SRAM_DW-1:0];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign wr_valid        = valid[WRITE];
  assign wr_addr         = addr[WRITE];
  assign wr_data         = value[WRITE];

  assign rmw_visible     = valid[VISIBLE];
  assign rmw_visible_tag = tag;
  assign forwarded       = valid[OPERAND] && source != '0;
  assign rmw_done        = valid[WRITE];
  assign bin_saturated   = valid[COMPUTE] && !update.is_max && saturated;

endmodule
