// ============================================================================
// lane_event_arbiter.sv : group match and tracker event arbiter
// ============================================================================

module lane_event_arbiter
  import tsa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [PORTS-1:0]             lane_valid,
  output logic [PORTS-1:0]             lane_ready,
  input  trk_event_t [PORTS-1:0]       lane_event,
  input  logic [PORTS-1:0][31:0]       lane_dst_ip,

  input  logic [GROUPS-1:0][31:0]      group_prefix,
  input  logic [GROUPS-1:0][31:0]      group_mask,
  input  logic [GROUPS-1:0]            group_enable,

  output logic                         trk_valid,
  input  logic                         trk_ready,
  output trk_event_t                   trk_event,

  output logic                         trk_pushed,
  output logic                         trk_pushed_tag,
  output logic                         tracker_unmatched
);

  // A lane event is held, not acknowledged, until it has left downstream or
  // been found unmatched. The lane counts its packet done only after that,
  // so the packet and tracker balances of a tag never both read zero while
  // an event is still in this unit.
  typedef enum logic [2:0] {PICK, LOAD, MATCH, DECIDE, SEND} arbiter_state_e;

  arbiter_state_e         state;
  logic [2:0]             granted;
  logic [2:0]             last_granted;
  trk_event_t             held;
  logic [31:0]            held_dst_ip;
  logic [GROUPS-1:0]      rule_hits;
  logic                   matched;
  logic [3:0]             group;
  logic [2:0]             choice;
  logic                   any_valid;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  always_comb begin
    choice    = last_granted;
    any_valid = 1'b0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      if (lane_valid[3'(last_granted + 3'(offset))]) begin
        choice    = 3'(last_granted + 3'(offset));
        any_valid = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= PICK;
      last_granted      <= 3'(PORTS - 1);
      trk_pushed        <= 1'b0;
      tracker_unmatched <= 1'b0;
    end else begin
      trk_pushed        <= trk_valid && trk_ready;
      tracker_unmatched <= state == SEND && !matched;
      case (state)
        PICK:    if (any_valid) begin
                   state        <= LOAD;
                   granted      <= choice;
                   last_granted <= choice;
                 end
        LOAD:    state <= MATCH;
        MATCH:   state <= DECIDE;
        DECIDE:  state <= SEND;
        default: if (!matched || trk_ready) state <= PICK;
      endcase
    end
    trk_pushed_tag <= held.tag;

    if (state == LOAD) begin
      held        <= lane_event[granted];
      held_dst_ip <= lane_dst_ip[granted];
    end

    // group rules
    for (int g = 0; g < GROUPS; g++) begin
      rule_hits[g] <= group_enable[g] && ((held_dst_ip ^ group_prefix[g]) & group_mask[g]) == '0;
    end

    matched <= rule_hits != '0;
    group   <= '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (rule_hits[g]) group <= 4'(g);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign trk_valid = state == SEND && matched;

  always_comb begin
    trk_event       = held;
    trk_event.group = group;
  end

  always_comb begin
    lane_ready = '0;
    if (state == SEND && (!matched || trk_ready)) lane_ready[granted] = 1'b1;
  end

endmodule
