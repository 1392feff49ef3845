// ============================================================================
// parser.sv : header parser and hop-slot alignment
// ============================================================================

module parser
  import tsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                mac_valid,
  output logic                mac_ready,
  input  mac_word_t           mac_word,

  output logic                desc_valid,
  input  logic                desc_ready,
  output desc_t               desc,

  input  logic                hop_rd_en,
  input  logic [8:0]          hop_rd_addr,
  output hop_slot_t           hop_rd_data,

  input  logic                slot_free_valid,
  input  logic [5:0]          slot_free,

  output logic [PORT_CNT-1:0] port_events,
  output logic [15:0]         port_bytes,
  output logic                zero_hop,
  output logic                malformed_length
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic      in_valid;
  // Frames are delimited by the status word, so sop is implied by a zero word count
  /* verilator lint_off UNUSEDSIGNAL */
  mac_word_t in_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mac_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= mac_valid;
    in_word <= mac_word;
  end

  logic        data_word;
  logic        status_word;
  logic [31:0] word;

  assign data_word   = in_valid && !in_word.status;
  assign status_word = in_valid &&  in_word.status;
  assign word        = in_word.data;

  // ==========================================================================
  // Frame context
  // ==========================================================================

  logic [10:0] word_count;
  logic [11:0] byte_count;
  logic        outer_tag;
  logic        inner_tag;
  logic        tpid;
  logic        l3_valid;
  logic [4:0]  l3_index;
  logic        ipv4_ok;
  logic [3:0]  ihl;
  logic [4:0]  ihl_next;
  logic        length_short;
  logic        stack_known;
  logic [16:0] stack_offset;
  logic        in_stack;
  logic        stack_started;
  logic [31:0] previous_word;

  logic        slot_tried;
  logic        has_slot;
  logic [5:0]  slot;

  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  protocol;
  logic        ports_ok;

  logic        l3_first;
  logic        allocate;
  logic        slot_available;
  logic [5:0]  slot_offered;

  // VLAN tags
  assign tpid = word[31:16] == 16'h88A8 || word[31:16] == 16'h8100 || word[31:16] == 16'h9100;

  // first L3 word carries the EtherType in its upper half
  assign l3_first = data_word
                 && ((word_count == 11'd3 && !tpid)
                  || (word_count == 11'd4 && outer_tag && word[31:16] != 16'h8100)
                  || (word_count == 11'd5 && inner_tag));

  assign allocate = data_word && word_count == 11'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || status_word) begin
      word_count    <= '0;
      byte_count    <= '0;
      outer_tag     <= 1'b0;
      inner_tag     <= 1'b0;
      l3_valid      <= 1'b0;
      l3_index      <= '0;
      ipv4_ok       <= 1'b0;
      stack_known   <= 1'b0;
      in_stack      <= 1'b0;
      slot_tried    <= 1'b0;
      has_slot      <= 1'b0;
    end else if (data_word) begin
      if (word_count != '1) word_count <= word_count + 1'b1;
      if (byte_count < 12'd4092) byte_count <= byte_count + {9'd0, in_word.nbytes_m1} + 12'd1;
      previous_word <= word;

      // Ethernet and VLAN
      if (word_count == 11'd3 && tpid) outer_tag <= 1'b1;
      if (word_count == 11'd4 && outer_tag && word[31:16] == 16'h8100) inner_tag <= 1'b1;

      // IPv4 header
      if (l3_first) begin
        l3_valid <= 1'b1;
        l3_index <= 5'd1;
        ipv4_ok  <= word[31:16] == 16'h0800 && word[15:12] == 4'd4 && word[11:8] >= 4'd5;
        ihl      <= word[11:8];
        ihl_next <= {1'b0, word[11:8]} + 5'd1;
      end else if (l3_valid && l3_index != '1) begin
        l3_index <= l3_index + 1'b1;
      end

      if (l3_valid) begin
        case (l3_index)
          5'd1: begin
            length_short <= word[31:16] < {10'd0, ihl, 2'b00};
            stack_offset <= {1'b0, word[31:16]} + (inner_tag ? 17'd22 : outer_tag ? 17'd18 : 17'd14);
            stack_known  <= ipv4_ok;
          end
          5'd2: begin
            ports_ok <= word[28:16] == '0 && (word[7:0] == 8'd6 || word[7:0] == 8'd17);
            protocol <= word[7:0];
          end
          5'd3: src_ip[31:16] <= word[15:0];
          5'd4: begin
            src_ip[15:0]  <= word[31:16];
            dst_ip[31:16] <= word[15:0];
          end
          default: ;
        endcase
        if (l3_index == 5'd5)     dst_ip[15:0] <= word[31:16];
        if (l3_index == {1'b0, ihl}) src_port  <= word[15:0];
        if (l3_index == ihl_next)    dst_port  <= word[31:16];
      end

      // stack start
      if (stack_known && {4'd0, word_count} == stack_offset[16:2]) in_stack <= 1'b1;

      // slot claim
      if (allocate) begin
        slot_tried <= 1'b1;
        has_slot   <= slot_available;
        slot       <= slot_offered;
      end
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // A released slot is parked in spare_slot and handed to the next frame.
  // The lane returns slots through the free list, so the list never needs
  // two writes in one cycle.
  logic       spare_valid;
  logic [5:0] spare_slot;
  logic [6:0] fresh_count;
  logic       free_not_empty;
  logic [5:0] free_head;
  logic       free_pop;
  logic       release_slot;
  logic [5:0] release_index;

  always_comb begin
    slot_available = 1'b1;
    free_pop       = 1'b0;
    if (spare_valid) begin
      slot_offered = spare_slot;
    end else if (!fresh_count[6]) begin
      slot_offered = fresh_count[5:0];
    end else begin
      slot_offered   = free_head;
      slot_available = free_not_empty;
      free_pop       = allocate && free_not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      fresh_count <= '0;
    end else begin
      if (allocate && !spare_valid && !fresh_count[6]) fresh_count <= fresh_count + 1'b1;
      if (release_slot)                    spare_valid <= 1'b1;
      else if (allocate && spare_valid)    spare_valid <= 1'b0;
    end
    if (release_slot) spare_slot <= release_index;
  end

  parser_fifo #(.WIDTH(6), .DEPTH_LOG2(6)) u_free_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (slot_free_valid),
    .push_data (slot_free),
    .pop       (free_pop),
    .not_empty (free_not_empty),
    .head      (free_head)
  );

  // ==========================================================================
  // Key store
  // ==========================================================================

  // Each key word is written the cycle after its last field is captured,
  // which is a different header word for each of the three.
  logic        key_write_0;
  logic        key_write_1;
  logic        key_write_2;
  logic        key_we;
  logic [7:0]  key_waddr;
  logic [35:0] key_wdata;
  logic        key_re;
  logic [7:0]  key_raddr;
  logic [35:0] key_rdata;
  logic [15:0] src_port_key;
  logic [15:0] dst_port_key;

  (* ram_style = "block" *)
  logic [35:0] key_store [256];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write_0 <= 1'b0;
      key_write_1 <= 1'b0;
      key_write_2 <= 1'b0;
    end else begin
      key_write_0 <= data_word && l3_valid && l3_index == 5'd4;
      key_write_1 <= data_word && l3_valid && l3_index == {1'b0, ihl};
      key_write_2 <= data_word && l3_valid && l3_index == ihl_next;
    end
  end

  assign src_port_key = ports_ok ? src_port : '0;
  assign dst_port_key = ports_ok ? dst_port : '0;

  always_comb begin
    key_we    = has_slot && (key_write_0 || key_write_1 || key_write_2);
    key_waddr = {slot, 2'd0};
    key_wdata = {src_ip, dst_ip[31:28]};
    if (key_write_1) begin
      key_waddr = {slot, 2'd1};
      key_wdata = {dst_ip[27:0], src_port_key[15:8]};
    end else if (key_write_2) begin
      key_waddr = {slot, 2'd2};
      key_wdata = {4'd0, src_port_key[7:0], dst_port_key, protocol};
    end
  end

  always_ff @(posedge clk) begin
    if (key_we) key_store[key_waddr] <= key_wdata;
    if (key_re) key_rdata <= key_store[key_raddr];
  end

  // ==========================================================================
  // Realignment
  // ==========================================================================

  logic        token_valid;
  logic        token_first;
  logic        token_write_ok;
  logic [5:0]  token_slot;
  logic [31:0] token_data;
  logic [31:8] current_word;
  logic [31:0] aligned_word;

  assign current_word = status_word ? 24'd0 : word[31:8];

  always_comb begin
    case (stack_offset[1:0])
      2'd0:    aligned_word = previous_word;
      2'd1:    aligned_word = {previous_word[23:0], current_word[31:24]};
      2'd2:    aligned_word = {previous_word[15:0], current_word[31:16]};
      default: aligned_word = {previous_word[7:0],  current_word[31:8]};
    endcase
  end

  // The status word flushes the last whole word when the stack is word aligned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid   <= 1'b0;
      stack_started <= 1'b0;
    end else begin
      token_valid <= in_valid && in_stack;
      if (status_word)                stack_started <= 1'b0;
      else if (in_valid && in_stack)  stack_started <= 1'b1;
    end
    token_first    <= !stack_started;
    token_write_ok <= has_slot;
    token_slot     <= slot;
    token_data     <= aligned_word;
  end

  // ==========================================================================
  // Frame summary
  // ==========================================================================

  typedef struct packed {
    logic [4:0]  errors;
    logic [15:0] length;
    logic        dropped;
    logic        has_slot;
    logic [5:0]  slot;
    logic        ipv4_ok;
    logic        length_short;
    logic [11:0] byte_count;
    logic [16:0] stack_offset;
  } frame_summary_t;

  logic           summary_1_valid;
  frame_summary_t summary_1;
  logic           summary_2_valid;
  frame_summary_t summary_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_1_valid <= 1'b0;
      summary_2_valid <= 1'b0;
    end else begin
      summary_1_valid <= status_word;
      summary_2_valid <= summary_1_valid;
    end
    summary_1.errors       <= word[ST_OVERSIZE:ST_FCS_BAD];
    summary_1.length       <= word[15:0];
    summary_1.dropped      <= slot_tried && !has_slot;
    summary_1.has_slot     <= has_slot;
    summary_1.slot         <= slot;
    summary_1.ipv4_ok      <= ipv4_ok;
    summary_1.length_short <= length_short;
    summary_1.byte_count   <= byte_count;
    summary_1.stack_offset <= stack_offset;
    summary_2              <= summary_1;
  end

  // ==========================================================================
  // Record walk
  // ==========================================================================

  typedef enum logic [1:0] {WALK_RECORD, WALK_BODY, WALK_DONE, WALK_BAD} walk_state_e;

  walk_state_e walk_state;
  logic        shim_seen;
  logic        shim_ok;
  logic [3:0]  shim_hops;
  logic [7:0]  shim_words;
  logic [7:0]  words_left;
  logic [2:0]  record_left;
  logic [1:0]  record_position;
  logic        record_wide;
  logic [3:0]  hop;
  logic        walk_exact;
  logic [31:0] ingress;
  logic [15:0] switch_id;
  logic [3:0]  record_length;

  logic        hop_we;
  logic [8:0]  hop_waddr;
  hop_slot_t   hop_wdata;

  assign record_length = token_data[15:12];

  always_ff @(posedge clk) begin
    if (!rst_n || summary_2_valid) begin
      shim_seen  <= 1'b0;
      shim_ok    <= 1'b0;
      walk_state <= WALK_DONE;
      hop_we     <= 1'b0;
    end else begin
      hop_we <= 1'b0;
      if (token_valid && token_first) begin
        shim_seen  <= 1'b1;
        shim_ok    <= token_data[31:16] == SHIM_SIGNATURE;
        shim_hops  <= token_data[15:12];
        shim_words <= token_data[7:0];
        words_left <= token_data[7:0];
        hop        <= '0;
        if (token_data[15:12] == '0) walk_state <= WALK_DONE;
        else                         walk_state <= WALK_RECORD;
        walk_exact <= token_data[15:12] == '0 && token_data[7:0] == '0;
      end else if (token_valid && words_left != '0) begin
        words_left <= words_left - 1'b1;
        case (walk_state)
          WALK_RECORD: begin
            if (record_length < 4'd2 || record_length > 4'd8) begin
              walk_state <= WALK_BAD;
            end else begin
              walk_state      <= WALK_BODY;
              record_left     <= record_length[2:0] - 3'd1;
              record_wide     <= record_length >= 4'd3;
              record_position <= 2'd1;
              switch_id       <= token_data[31:16];
            end
          end
          WALK_BODY: begin
            if (record_position != 2'd3) record_position <= record_position + 1'b1;
            record_left <= record_left - 1'b1;
            if (record_left == 3'd1) begin
              hop <= hop + 1'b1;
              if (hop + 4'd1 == shim_hops) begin
                walk_state <= WALK_DONE;
                walk_exact <= words_left == 8'd1;
              end else begin
                walk_state <= WALK_RECORD;
              end
            end

            // hop slot
            if (record_position == 2'd1 && !record_wide) begin
              hop_we    <= token_write_ok;
              hop_wdata <= {switch_id, 1'b0, 16'd0, token_data[31:16], 16'd0, token_data[15:0]};
            end
            if (record_position == 2'd1) ingress <= token_data;
            if (record_position == 2'd2 && record_wide) begin
              hop_we    <= token_write_ok;
              hop_wdata <= {switch_id, 1'b1, ingress, token_data};
            end
            hop_waddr <= {token_slot, hop[2:0]};
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Hop slot RAM
  // ==========================================================================

  (* ram_style = "block" *)
  hop_slot_t hop_ram [512];

  always_ff @(posedge clk) begin
    if (hop_we)    hop_ram[hop_waddr] <= hop_wdata;
    if (hop_rd_en) hop_rd_data <= hop_ram[hop_rd_addr];
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  typedef struct packed {
    logic [4:0]  errors;
    logic [15:0] length;
    logic        dropped;
    logic        has_slot;
    logic [5:0]  slot;
    logic        ipv4_ok;
    logic        length_short;
    logic [17:0] stack_bytes;
    logic        shim_ok;
    logic [3:0]  hops;
    logic [7:0]  words;
    logic        record_bad;
    logic        records_fit;
  } frame_result_t;

  logic          result_valid;
  frame_result_t result;

  always_ff @(posedge clk) begin
    if (!rst_n) result_valid <= 1'b0;
    else        result_valid <= summary_2_valid;
    result.errors       <= summary_2.errors;
    result.length       <= summary_2.length;
    result.dropped      <= summary_2.dropped;
    result.has_slot     <= summary_2.has_slot;
    result.slot         <= summary_2.slot;
    result.ipv4_ok      <= summary_2.ipv4_ok;
    result.length_short <= summary_2.length_short;
    result.stack_bytes  <= {6'd0, summary_2.byte_count} - {1'b0, summary_2.stack_offset};
    result.shim_ok      <= shim_seen && shim_ok;
    result.hops         <= shim_hops;
    result.words        <= shim_words;
    result.record_bad   <= walk_state == WALK_BAD;
    result.records_fit  <= walk_state == WALK_DONE && walk_exact;
  end

  logic [PORT_CNT-1:0] events;
  logic                telemetry;
  logic                push_descriptor;
  logic                short_length;
  logic [17:0]         stack_expected;

  assign stack_expected = {8'd0, result.words, 2'b00} + 18'd4;

  always_comb begin
    events       = '0;
    telemetry    = 1'b0;
    short_length = 1'b0;

    events[PC_RX_FRAMES] = 1'b1;
    events[PC_RX_BYTES]  = 1'b1;
    events[PC_FCS_BAD]   = result.errors[ST_FCS_BAD  - ST_FCS_BAD];
    events[PC_RX_ER]     = result.errors[ST_RX_ER    - ST_FCS_BAD];
    events[PC_ABORTED]   = result.errors[ST_ABORTED  - ST_FCS_BAD];
    events[PC_RUNT]      = result.errors[ST_RUNT     - ST_FCS_BAD];
    events[PC_OVERSIZE]  = result.errors[ST_OVERSIZE - ST_FCS_BAD];

    if (result.dropped) begin
      events[PC_OVERLOAD_DROP] = 1'b1;
    end else if (result.errors == '0) begin
      if (!result.ipv4_ok) begin
        events[PC_NOT_IPV4] = 1'b1;
      end else if (result.length_short) begin
        short_length = 1'b1;
      end else if (result.stack_bytes[17] || result.stack_bytes < 18'd4 || !result.shim_ok) begin
        events[PC_NO_STACK] = 1'b1;
      end else if (result.hops > 4'd8) begin
        events[PC_BAD_HOP_COUNT] = 1'b1;
      end else if (result.stack_bytes != stack_expected) begin
        events[PC_BAD_STACK_LENGTH] = 1'b1;
      end else if (result.record_bad) begin
        events[PC_BAD_RECORD_LENGTH] = 1'b1;
      end else if (!result.records_fit) begin
        events[PC_TRUNCATED] = 1'b1;
      end else begin
        events[PC_TELEMETRY_OK] = 1'b1;
        telemetry               = 1'b1;
      end
    end
  end

  assign push_descriptor = result_valid && telemetry && result.hops != '0 && result.has_slot;
  assign release_slot    = result_valid && result.has_slot && !push_descriptor;
  assign release_index   = result.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_events      <= '0;
      zero_hop         <= 1'b0;
      malformed_length <= 1'b0;
    end else begin
      port_events      <= result_valid ? events : '0;
      zero_hop         <= result_valid && telemetry && result.hops == '0;
      malformed_length <= result_valid && short_length;
    end
    port_bytes <= result.length;
  end

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic       queue_not_empty;
  logic [9:0] queue_head;
  logic       queue_pop;

  parser_fifo #(.WIDTH(10), .DEPTH_LOG2(6)) u_descriptor_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push_descriptor),
    .push_data ({result.slot, result.hops}),
    .pop       (queue_pop),
    .not_empty (queue_not_empty),
    .head      (queue_head)
  );

  // ==========================================================================
  // Descriptor output
  // ==========================================================================

  logic [2:0] fetch_step;

  assign queue_pop = !desc_valid && fetch_step == '0 && queue_not_empty;
  assign key_re    = fetch_step == 3'd1 || fetch_step == 3'd2 || fetch_step == 3'd3;
  assign key_raddr = {desc.slot, fetch_step[1:0] - 2'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      fetch_step <= '0;
    end else begin
      if (desc_valid && desc_ready) desc_valid <= 1'b0;
      if (queue_pop)                fetch_step <= 3'd1;
      else if (fetch_step != '0)    fetch_step <= fetch_step == 3'd4 ? 3'd0 : fetch_step + 1'b1;
      if (fetch_step == 3'd4)       desc_valid <= 1'b1;
    end

    if (queue_pop) begin
      desc.slot <= queue_head[9:4];
      desc.hops <= queue_head[3:0];
    end
    case (fetch_step)
      3'd2:    desc.key[103:68] <= key_rdata;
      3'd3:    desc.key[67:32]  <= key_rdata;
      3'd4:    desc.key[31:0]   <= key_rdata[31:0];
      default: ;
    endcase
  end

endmodule
