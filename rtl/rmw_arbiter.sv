// ============================================================================
// rmw_arbiter.sv : round-robin merge of lane RMW requests
// ============================================================================

module rmw_arbiter
  import tsa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic     [PORTS-1:0] in_valid,
  output logic     [PORTS-1:0] in_ready,
  input  rmw_req_t [PORTS-1:0] in_req,

  output logic                 out_valid,
  input  logic                 out_ready,
  output rmw_req_t             out_req,

  output logic                 accepted,
  output logic                 accepted_tag
);

  localparam int SEL_BITS = $clog2(PORTS);

  // The grant is chosen one cycle ahead and held in a register, which keeps
  // the priority search off the path from the lanes. A granted request is
  // taken from its lane into an output register and offered to the engine
  // from there, so neither the engine's capture nor the grant update waits
  // for the other across the chip. The lane handshake is the acceptance that
  // the epoch balance counts, so it leaves as accepted in the same cycle. A
  // granted lane keeps its grant until it is taken, as valid may not drop
  // before ready.
  logic [PORTS-1:0]    grant;
  logic [SEL_BITS-1:0] granted;
  logic [SEL_BITS-1:0] last;
  logic [PORTS-1:0]    after_granted;
  logic [PORTS-1:0]    after_last;
  logic                lane_valid;
  logic                room;
  logic                taken;
  logic                full;
  rmw_req_t            lane_req;

  // ---------------------------------------------------------------- data path
  always_comb begin
    lane_req = '0;
    for (int i = 0; i < PORTS; i++)
      lane_req |= {$bits(rmw_req_t){grant[i]}} & in_req[i];
  end

  assign lane_valid   = |(grant & in_valid);
  assign room         = !full | out_ready;
  assign taken        = lane_valid & room;
  assign in_ready     = grant & {PORTS{room}};
  assign accepted     = taken;
  assign accepted_tag = lane_req.addr[SRAM_AW-1];

  always_ff @(posedge clk) begin
    if (!rst_n)    full <= 1'b0;
    else if (room) full <= lane_valid;
  end

  // accepted runs to the epoch balance in the host, and sharing its gates
  // pulled them away from the grant logic. The grant update therefore forms
  // the same handshake from kept copies of grant and full, which synthesis
  // cannot merge with the originals.
  logic [PORTS-1:0] grant_copy;
  logic             full_copy;
  logic             taken_local;

  assign taken_local = |(grant_copy & in_valid) & (!full_copy | out_ready);

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n)    full_copy <= 1'b0;
    else if (room) full_copy <= lane_valid;
  end

  always_ff @(posedge clk) begin
    if (taken) out_req <= lane_req;
  end

  assign out_valid = full;

  // ---------------------------------------------------------------- next grant
  // Both candidates are searched from registers only and combined by AND-OR,
  // so the handshake is the last input. With an if-else here, synthesis
  // shares one search between the branches and puts the handshake in front.
  function automatic logic [PORTS-1:0] first_after(input logic [PORTS-1:0]    valid,
                                                   input logic [SEL_BITS-1:0] start);
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] high;
    logic [PORTS-1:0] low;
    logic             seen_high;
    logic             seen_low;
    for (int i = 0; i < PORTS; i++) masked[i] = valid[i] && SEL_BITS'(i) > start;
    seen_high = 1'b0;
    seen_low  = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      high[i]   = masked[i] && !seen_high;
      low[i]    = valid[i] && !seen_low;
      seen_high = seen_high | masked[i];
      seen_low  = seen_low | valid[i];
    end
    return seen_high ? high : low;
  endfunction

  function automatic logic [SEL_BITS-1:0] index_of(input logic [PORTS-1:0] one_hot);
    logic [SEL_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < PORTS; i++)
      if (one_hot[i]) index |= SEL_BITS'(i);
    return index;
  endfunction

  logic [PORTS-1:0]    next_grant;
  logic                keep_grant;
  logic                search;

  assign after_granted = first_after(in_valid, granted);
  assign after_last    = first_after(in_valid, last);
  assign keep_grant    = |(grant_copy & in_valid) & !(!full_copy | out_ready);
  assign search        = !(|(grant_copy & in_valid));
  assign next_grant    = ({PORTS{taken_local}} & after_granted)
                       | ({PORTS{search}}     & after_last)
                       | ({PORTS{keep_grant}} & grant);

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) grant_copy <= '0;
    else        grant_copy <= next_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      granted <= '0;
      last    <= SEL_BITS'(PORTS - 1);
    end else begin
      grant   <= next_grant;
      granted <= index_of(next_grant);
      if (taken_local) last <= granted;
    end
  end

endmodule
