// ============================================================================
// flow_table.sv : five-tuple lookup and insert, one table per tag
// ============================================================================

module flow_table
  import tsa_pkg::*;
#(
  parameter int LANES = PORTS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [LANES-1:0]         req_valid,
  output logic [LANES-1:0]         req_ready,
  input  flow_req_t [LANES-1:0]    req,
  output logic [LANES-1:0]         rsp_valid,
  output flow_rsp_t                rsp,

  input  logic                     current_tag,
  input  logic                     admit,
  input  logic [FLOW_BITS:0]       flow_limit,
  output logic                     pkt_tagged,
  output logic                     pkt_tagged_tag,
  output logic                     flow_unplaced,

  input  logic                     key_rd_en,
  input  logic                     key_rd_tag,
  input  logic [FLOW_BITS-1:0]     key_rd_index,
  output logic                     key_rd_valid,
  output logic                     key_rd_allocated,
  output logic [KEY_BITS-1:0]      key_rd_key,

  input  logic                     empty_start,
  input  logic                     empty_tag,
  output logic                     empty_done,
  input  logic                     init_start,
  output logic                     init_done,
  output logic [1:0][FLOW_BITS:0]  allocated
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int HASH_BITS = 27;
  localparam int PARTS     = 4;
  localparam int PART_BITS = KEY_BITS / PARTS;
  localparam int STASH     = 4;

  // ==========================================================================
  // Key hash
  // ==========================================================================

  // CRC-32 as zlib computes it, over the 13 key bytes from the top byte down
  function automatic logic [31:0] key_crc(input logic [KEY_BITS-1:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < KEY_BITS / 8; b++) begin
      crc ^= {24'd0, key[KEY_BITS-1-8*b -: 8]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  localparam logic [31:0] CRC_OF_ZERO = key_crc('0);

  // Row j holds the key bits that feed CRC bit j
  function automatic logic [HASH_BITS*KEY_BITS-1:0] crc_matrix();
    logic [HASH_BITS*KEY_BITS-1:0] matrix;
    logic [31:0]                   column;
    for (int i = 0; i < KEY_BITS; i++) begin
      column = key_crc(KEY_BITS'(1) << i) ^ CRC_OF_ZERO;
      for (int j = 0; j < HASH_BITS; j++)
        matrix[KEY_BITS*j + i] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [HASH_BITS*KEY_BITS-1:0] CRC_MATRIX = crc_matrix();

  // ==========================================================================
  // Lane arbiter
  // ==========================================================================

  // The grant is chosen a cycle ahead and held in a register, so the key
  // select runs from a one-hot register. A requester holds valid until ready.
  logic [1:0]           clear_hold;
  logic                 serve;
  logic [LANES-1:0]     grant;
  logic [LANES-1:0]     next_grant;
  logic [LANES-1:0]     contenders;
  logic [LANES-1:0]     contenders_above;
  logic [LANES-1:0]     priority_mask;
  logic                 accept;
  logic [LANE_BITS-1:0] grant_lane;
  logic [KEY_BITS-1:0]  grant_key;

  logic                 s1_valid;
  logic [KEY_BITS-1:0]  s1_key;
  logic                 s1_tag;
  logic [LANE_BITS-1:0] s1_lane;
  logic                 s1_open;

  // Lanes are refused from the first cycle of a reset, before init_done clears
  assign serve         = rst_n && init_done && admit && !clear_hold[current_tag];
  assign accept        = serve && s1_open && |(grant & req_valid);
  assign req_ready     = accept ? grant : '0;

  // Lanes above the last grant come first, then the rest from lane 0
  assign contenders       = req_valid & ~grant;
  assign contenders_above = contenders & priority_mask;
  assign next_grant       = contenders_above != '0 ? contenders_above & (~contenders_above + 1'b1)
                                                   : contenders & (~contenders + 1'b1);

  always_comb begin
    grant_lane = '0;
    grant_key  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l])
        grant_lane = LANE_BITS'(l);
      grant_key |= grant[l] ? req[l].key : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant          <= '0;
      priority_mask  <= '1;
      pkt_tagged     <= 1'b0;
      pkt_tagged_tag <= 1'b0;
    end else begin
      if (accept || !(|(grant & req_valid))) begin
        grant <= next_grant;
        if (next_grant != '0)
          priority_mask <= ~((next_grant << 1) - 1'b1);
      end
      pkt_tagged     <= accept;
      pkt_tagged_tag <= current_tag;
    end
  end

  // ==========================================================================
  // Hash pipeline
  // ==========================================================================

  logic                  s2_valid;
  logic [KEY_BITS-1:0]   s2_key;
  logic                  s2_tag;
  logic [LANE_BITS-1:0]  s2_lane;
  logic [HASH_BITS-1:0]  s2_part [PARTS];
  logic                  s2_open;

  logic                  s3_valid;
  logic [KEY_BITS-1:0]   s3_key;
  logic                  s3_tag;
  logic [LANE_BITS-1:0]  s3_lane;
  logic [10:0]           s3_first;
  logic [10:0]           s3_second;
  logic [4:0]            s3_stag;
  logic                  s3_open;
  logic                  take;

  assign s3_open = !s3_valid || take;
  assign s2_open = !s2_valid || s3_open;
  assign s1_open = !s1_valid || s2_open;

  // The CRC is linear, so each quarter of the key is reduced on its own and
  // the quarters are combined in the next stage.
  logic [HASH_BITS-1:0] crc;

  always_comb begin
    crc = CRC_OF_ZERO[HASH_BITS-1:0];
    for (int p = 0; p < PARTS; p++)
      crc ^= s2_part[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (s1_open)
        s1_valid <= accept;
      if (s2_open)
        s2_valid <= s1_valid;
      if (s3_open)
        s3_valid <= s2_valid;
    end

    if (s1_open) begin
      s1_key  <= grant_key;
      s1_tag  <= current_tag;
      s1_lane <= grant_lane;
    end

    if (s2_open) begin
      s2_key  <= s1_key;
      s2_tag  <= s1_tag;
      s2_lane <= s1_lane;
      for (int p = 0; p < PARTS; p++)
        for (int j = 0; j < HASH_BITS; j++)
          s2_part[p][j] <= ^(s1_key[PART_BITS*p +: PART_BITS] &
                             CRC_MATRIX[KEY_BITS*j + PART_BITS*p +: PART_BITS]);
    end

    if (s3_open) begin
      s3_key    <= s2_key;
      s3_tag    <= s2_tag;
      s3_lane   <= s2_lane;
      s3_first  <= crc[10:0];
      s3_second <= crc[21:11];
      s3_stag   <= crc[26:22];
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [11:0]          index_a_address;
  logic                 index_a_write;
  logic [71:0]          index_a_write_data;
  logic [71:0]          index_a_data;
  logic [11:0]          index_b_address;
  logic                 index_b_write;
  logic [71:0]          index_b_write_data;
  logic [71:0]          index_b_data;
  logic [FLOW_BITS:0]   key_a_address;
  logic                 key_a_write;
  logic [KEY_BITS-1:0]  key_a_data;
  logic [KEY_BITS-1:0]  key_b_data;
  logic [KEY_BITS-1:0]  op_key;

  flow_table_ram u_ram (
    .clk,
    .index_a_address,
    .index_a_write,
    .index_a_write_data,
    .index_a_data,
    .index_b_address,
    .index_b_write,
    .index_b_write_data,
    .index_b_data,
    .key_a_address,
    .key_a_write,
    .key_a_write_data (op_key),
    .key_a_data,
    .key_b_address    ({key_rd_tag, key_rd_index}),
    .key_b_data
  );

  // ==========================================================================
  // Lookup and insert
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE, READ, MATCH, SCAN, DECIDE
  } state_e;

  state_e               state;
  logic                 op_tag;
  logic [LANE_BITS-1:0] op_lane;
  logic [10:0]          op_first;
  logic [10:0]          op_second;
  logic [4:0]           op_stag;
  logic [71:0]          first_bucket;
  logic [71:0]          second_bucket;
  logic [7:0]           candidates;
  logic                 insert_second;
  logic [1:0]           insert_way;
  logic                 buckets_full;
  logic                 found;
  logic [FLOW_BITS-1:0] found_flow;

  logic [FLOW_BITS:0]   next_flow [2];
  logic [FLOW_BITS:0]   op_next_flow;
  logic                 op_free;
  logic [FLOW_BITS:0]   limit;

  // Key confirmation runs four deep: address, read, register, compare
  logic                 confirm_issue;
  logic [FLOW_BITS-1:0] confirm_flow;
  logic [3:0]           confirm_valid;
  logic [FLOW_BITS-1:0] confirm_flow_1;
  logic [FLOW_BITS-1:0] confirm_flow_2;
  logic [FLOW_BITS-1:0] confirm_flow_3;
  logic [FLOW_BITS-1:0] confirm_flow_4;
  logic [KEY_BITS-1:0]  confirm_key;
  logic                 confirm_match;

  logic [17:0]          slots [8];
  logic [7:0]           way_match;
  logic [2:0]           first_count;
  logic [2:0]           second_count;
  logic [2:0]           lowest;
  logic                 insert;
  logic                 bucket_insert;
  logic                 stash_insert;
  logic [71:0]          insert_bucket;

  logic [STASH-1:0]     stash_valid [2];
  logic [KEY_BITS-1:0]  stash_key   [2][STASH];
  logic [FLOW_BITS-1:0] stash_flow  [2][STASH];
  logic [STASH-1:0]     stash_equal [2];
  logic                 stash_found;
  logic [FLOW_BITS-1:0] stash_found_flow;
  logic                 stash_free;
  logic [1:0]           stash_entry;
  logic                 stash_clear;
  logic                 stash_clear_tag;

  assign take = state == IDLE && s3_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      slots[w]     = first_bucket[18*w +: 18];
      slots[w + 4] = second_bucket[18*w +: 18];
    end
    first_count  = '0;
    second_count = '0;
    for (int w = 0; w < 8; w++) begin
      way_match[w] = slots[w][17] && slots[w][16:12] == op_stag;
      if (w < 4)
        first_count = first_count + 3'(slots[w][17]);
      else
        second_count = second_count + 3'(slots[w][17]);
    end
  end

  always_comb begin
    lowest = '0;
    for (int w = 7; w >= 0; w--)
      if (candidates[w])
        lowest = 3'(w);
  end

  assign confirm_issue = state == SCAN && candidates != '0;
  assign confirm_flow  = slots[lowest][11:0];

  // insert is registered on the way into DECIDE to keep the key and index
  // write enables one gate from a flip-flop. FLOW_LIMIT (op_free) is part
  // of it, so a refused key chooses no way and no stash entry.
  assign bucket_insert = insert && !buckets_full;
  assign stash_insert  = insert && buckets_full;

  always_comb begin
    insert_bucket = insert_second ? second_bucket : first_bucket;
    for (int w = 0; w < 4; w++)
      if (insert_way == 2'(w))
        insert_bucket[18*w +: 18] = {1'b1, op_stag, op_next_flow[FLOW_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      rsp_valid     <= '0;
      rsp           <= '0;
      flow_unplaced <= 1'b0;
      confirm_valid <= '0;
      insert        <= 1'b0;
    end else begin
      rsp_valid     <= '0;
      flow_unplaced <= 1'b0;
      confirm_valid <= {confirm_valid[2:0], confirm_issue};
      insert        <= 1'b0;

      unique case (state)
        IDLE: begin
          if (take) begin
            op_key    <= s3_key;
            op_tag    <= s3_tag;
            op_lane   <= s3_lane;
            op_first  <= s3_first;
            op_second <= s3_second;
            op_stag   <= s3_stag;
            state     <= READ;
          end
        end

        READ: begin
          first_bucket  <= index_a_data;
          second_bucket <= index_b_data;
          op_next_flow  <= next_flow[op_tag];
          op_free       <= next_flow[op_tag] < limit;
          state         <= MATCH;
        end

        // Fewer valid ways wins, a tie goes to the first bucket
        MATCH: begin
          candidates    <= way_match;
          found         <= 1'b0;
          insert_second <= second_count < first_count;
          buckets_full  <= first_count == 3'd4 && second_count == 3'd4;
          insert_way    <= '0;
          for (int w = 3; w >= 0; w--)
            if (second_count < first_count ? !slots[w + 4][17] : !slots[w][17])
              insert_way <= 2'(w);
          stash_free  <= stash_valid[op_tag] != '1;
          stash_entry <= '0;
          for (int e = STASH - 1; e >= 0; e--)
            if (!stash_valid[op_tag][e])
              stash_entry <= 2'(e);
          state <= SCAN;
        end

        // One candidate is confirmed per cycle, in way order
        SCAN: begin
          if (confirm_issue)
            candidates[lowest] <= 1'b0;
          if (confirm_valid[3] && confirm_match && !found) begin
            found      <= 1'b1;
            found_flow <= confirm_flow_4;
          end
          if (candidates == '0 && confirm_valid[2:0] == '0) begin
            insert <= !found && !(confirm_valid[3] && confirm_match) &&
                      stash_equal[op_tag] == '0 && op_free && (!buckets_full || stash_free);
            state  <= DECIDE;
          end
        end

        DECIDE: begin
          rsp_valid  <= LANES'(1) << op_lane;
          rsp.placed <= found || stash_found || insert;
          rsp.tag    <= op_tag;
          if (found)
            rsp.flow <= found_flow;
          else if (stash_found)
            rsp.flow <= stash_found_flow;
          else if (insert)
            rsp.flow <= op_next_flow[FLOW_BITS-1:0];
          else
            rsp.flow <= '0;
          flow_unplaced <= !found && !stash_found && !insert;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    confirm_flow_1 <= confirm_flow;
    confirm_flow_2 <= confirm_flow_1;
    confirm_flow_3 <= confirm_flow_2;
    confirm_flow_4 <= confirm_flow_3;
    confirm_key    <= key_a_data;
    confirm_match  <= confirm_key == op_key;
  end

  // ==========================================================================
  // Stash
  // ==========================================================================

  // The stash is compared with op_key in MATCH and SCAN, after the lookup
  // before it has written its entry. A compare at the hash stage would let a
  // second packet of a new flow miss that entry and take a second index.
  always_ff @(posedge clk) begin
    if (state == MATCH || state == SCAN)
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < STASH; e++)
          stash_equal[t][e] <= stash_valid[t][e] && stash_key[t][e] == op_key;

    if (state == SCAN) begin
      stash_found      <= stash_equal[op_tag] != '0;
      stash_found_flow <= '0;
      for (int e = 0; e < STASH; e++)
        if (stash_equal[op_tag][e])
          stash_found_flow <= stash_flow[op_tag][e];
    end

    if (stash_insert) begin
      stash_key[op_tag][stash_entry]  <= op_key;
      stash_flow[op_tag][stash_entry] <= op_next_flow[FLOW_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid[0] <= '0;
      stash_valid[1] <= '0;
    end else begin
      if (stash_insert)
        stash_valid[op_tag][stash_entry] <= 1'b1;
      if (stash_clear)
        stash_valid[stash_clear_tag] <= '0;
    end
  end

  // ==========================================================================
  // Empty and init
  // ==========================================================================

  // An empty zeroes the index of one tag, two buckets per cycle, in cycles
  // where the lookup leaves the index ports free. Allocation restarts at
  // index 0, and keys stay in the store, valid below next_flow.
  logic [1:0] clear_pending;
  logic       clear_active;
  logic       clear_tag;
  logic [9:0] clear_address;
  logic       clear_write;
  logic [1:0] report_pending;
  logic       report_active;
  logic [1:0] tag_busy;

  assign clear_hold[0] = clear_pending[0] || (clear_active && !clear_tag);
  assign clear_hold[1] = clear_pending[1] || (clear_active && clear_tag);
  assign clear_write   = clear_active && !take && !insert;
  assign limit         = flow_limit > (FLOW_BITS+1)'(FLOWS) ? (FLOW_BITS+1)'(FLOWS) : flow_limit;
  assign allocated[0]  = next_flow[0];
  assign allocated[1]  = next_flow[1];

  // The stash of a tag is invalidated in the cycle its empty starts
  assign stash_clear     = !clear_active && ((clear_pending[0] && !tag_busy[0]) ||
                                             (clear_pending[1] && !tag_busy[1]));
  assign stash_clear_tag = !(clear_pending[0] && !tag_busy[0]);

  always_comb begin
    for (int t = 0; t < 2; t++)
      tag_busy[t] = (s1_valid && s1_tag == 1'(t)) || (s2_valid && s2_tag == 1'(t)) ||
                    (s3_valid && s3_tag == 1'(t)) || (state != IDLE && op_tag == 1'(t));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending  <= 2'b11;
      clear_active   <= 1'b0;
      clear_tag      <= 1'b0;
      clear_address  <= '0;
      report_pending <= '0;
      report_active  <= 1'b0;
      empty_done     <= 1'b0;
      init_done      <= 1'b0;
      next_flow[0]   <= '0;
      next_flow[1]   <= '0;
    end else begin
      empty_done <= 1'b0;

      if (insert)
        next_flow[op_tag] <= op_next_flow + 1'b1;

      if (clear_active) begin
        if (clear_write) begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == '1) begin
            next_flow[clear_tag] <= '0;
            clear_active         <= 1'b0;
            empty_done           <= report_active;
          end
        end
      end else if (clear_pending[0] && !tag_busy[0]) begin
        clear_active      <= 1'b1;
        clear_tag         <= 1'b0;
        clear_pending[0]  <= 1'b0;
        report_active     <= report_pending[0];
        report_pending[0] <= 1'b0;
      end else if (clear_pending[1] && !tag_busy[1]) begin
        clear_active      <= 1'b1;
        clear_tag         <= 1'b1;
        clear_pending[1]  <= 1'b0;
        report_active     <= report_pending[1];
        report_pending[1] <= 1'b0;
      end

      if (!init_done && clear_pending == '0 && !clear_active && !init_start)
        init_done <= 1'b1;

      if (empty_start) begin
        clear_pending[empty_tag]  <= 1'b1;
        report_pending[empty_tag] <= 1'b1;
      end
      if (init_start) begin
        clear_pending <= 2'b11;
        init_done     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  always_comb begin
    index_a_write_data = '0;
    index_b_write_data = '0;
    if (clear_write) begin
      index_a_address = {clear_tag, clear_address, 1'b0};
      index_b_address = {clear_tag, clear_address, 1'b1};
      index_a_write   = 1'b1;
      index_b_write   = 1'b1;
    end else begin
      index_a_address = state == IDLE ? {s3_tag, s3_first} : {op_tag, op_first};
      index_b_address = state == IDLE ? {s3_tag, s3_second} : {op_tag, op_second};
      index_a_write   = bucket_insert && !insert_second;
      index_b_write   = bucket_insert && insert_second;
      if (bucket_insert) begin
        index_a_write_data = insert_bucket;
        index_b_write_data = insert_bucket;
      end
    end
    key_a_write = insert;
  end

  // The key store address is registered because it fans out to 52 block RAMs.
  // It holds the insert index whenever no candidate is being read.
  always_ff @(posedge clk)
    key_a_address <= {op_tag, confirm_issue ? confirm_flow : op_next_flow[FLOW_BITS-1:0]};

  // ==========================================================================
  // Key readout
  // ==========================================================================

  logic [1:0] key_rd_stage;
  logic       key_rd_allocated_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_rd_stage           <= '0;
      key_rd_allocated_stage <= 1'b0;
      key_rd_allocated       <= 1'b0;
      key_rd_key             <= '0;
    end else begin
      key_rd_stage           <= {key_rd_stage[0], key_rd_en};
      key_rd_allocated_stage <= (FLOW_BITS+1)'(key_rd_index) < next_flow[key_rd_tag];
      key_rd_allocated       <= key_rd_allocated_stage;
      key_rd_key             <= key_b_data;
    end
  end

  assign key_rd_valid = key_rd_stage[1];

endmodule
