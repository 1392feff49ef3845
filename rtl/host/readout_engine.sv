// ============================================================================
// readout_engine.sv : epoch readout, clear sweep and init clear
// ============================================================================

module readout_engine
  import tsa_pkg::*;
#(
  parameter int CLEAR_SPAN_LOG2 = 20,
  parameter int KEY_LATENCY     = 2,
  parameter int TRACKER_LATENCY = 7
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  input  logic                           start_tag,
  input  logic [31:0]                    start_epoch,
  input  logic                           readout_enable,
  input  logic [1:0][12:0]               ft_allocated,
  input  logic                           deadline,
  output logic [19:0]                    words_left,
  output logic                           busy,
  output logic                           clean,
  output logic                           init_done,
  output logic                           incomplete,
  output logic                           finished,
  output logic [1:0]                     words_read,

  output logic [1:0]                     ro_valid,
  input  logic [1:0]                     ro_ready,
  output logic [1:0][SRAM_AW-1:0]        ro_addr,
  output logic [1:0]                     ro_mode,
  input  logic [1:0]                     ro_rdata_valid,
  input  logic [1:0][SRAM_DW-1:0]        ro_rdata,

  output logic                           ft_key_rd_valid,
  output logic                           ft_key_rd_tag,
  output logic [FLOW_BITS-1:0]           ft_key_rd_index,
  input  logic                           ft_key_rd_hit,
  input  logic [KEY_BITS-1:0]            ft_key_rd_key,
  output logic                           ft_init_start,
  output logic                           ft_empty_start,
  output logic                           ft_empty_tag,
  input  logic                           ft_empty_done,
  input  logic                           ft_init_done,

  output logic                           trk_rd_valid,
  output logic                           trk_rd_tag,
  output logic [3:0]                     trk_rd_group,
  output logic [5:0]                     trk_rd_index,
  input  logic [71:0]                    trk_rd_entry,
  input  logic [6:0]                     trk_rd_count,
  output logic                           trk_clear_valid,
  output logic                           trk_clear_tag,

  output logic                           snap_rd_valid,
  output logic [7:0]                     snap_rd_index,
  input  logic                           snap_rd_done,
  input  logic [31:0]                    snap_rd_data,

  output logic                           rec_request,
  input  logic                           rec_grant,
  output logic                           rec_valid,
  output logic [7:0]                     rec_data,
  output logic                           rec_last,
  input  logic                           rec_ready,
  input  logic                           rec_lost
);

  localparam int COUNTERS = PORTS * PORT_CNT + GLOBAL_CNT;
  localparam int WAIT_BITS = $clog2((KEY_LATENCY > TRACKER_LATENCY ? KEY_LATENCY : TRACKER_LATENCY) + 1);

  localparam logic [7:0] EPOCH_BEGIN = 8'hB0;
  localparam logic [7:0] KEY         = 8'hB1;
  localparam logic [7:0] BANKS       = 8'hB2;
  localparam logic [7:0] TRACKER     = 8'hB3;
  localparam logic [7:0] COUNTER_SET = 8'hB4;
  localparam logic [7:0] EPOCH_END   = 8'hBF;

  typedef enum logic [4:0] {
    S_INIT, S_INIT_TRACKERS, S_INIT_CLEAR, S_IDLE,
    S_BEGIN,
    S_TRK_READ, S_TRK_WAIT, S_TRK_HEADER, S_TRK_ENTRY_READ, S_TRK_ENTRY_WAIT, S_TRK_ENTRY_LOAD,
    S_TRK_CLEAR,
    S_CNT_HEADER, S_CNT_READ,
    S_KEY_READ, S_KEY_WAIT, S_KEY_SEND,
    S_PAIR_START, S_PAIR_ISSUE, S_PAIR_SEND,
    S_EMPTY, S_EMPTY_WAIT, S_END
  } state_e;

  (* fsm_encoding = "one-hot" *) state_e state;

  // ==========================================================================
  // Record stage
  // ==========================================================================

  logic [127:0] stage;
  logic [4:0]   stage_bytes;
  logic         stage_final;
  logic         stage_empty;
  logic         load;
  logic [127:0] load_chunk;
  logic [4:0]   load_bytes;
  logic         load_final;
  logic         sent_last;

  assign stage_empty = stage_bytes == 5'd0;
  assign rec_valid   = !stage_empty;
  assign rec_data    = stage[127:120];
  assign rec_last    = stage_final && stage_bytes == 5'd1;
  assign sent_last   = rec_valid && rec_ready && rec_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_bytes <= '0;
      stage_final <= 1'b0;
    end else if (load) begin
      stage       <= load_chunk;
      stage_bytes <= load_bytes;
      stage_final <= load_final;
    end else if (rec_valid && rec_ready) begin
      stage       <= {stage[119:0], 8'h00};
      stage_bytes <= stage_bytes - 1'b1;
    end
  end

  // ==========================================================================
  // Readout context
  // ==========================================================================

  logic                 start_pending, pending_tag;
  logic [31:0]          pending_epoch;
  logic                 tag;
  logic [31:0]          epoch;
  logic                 send, clear_only, flagged, begin_sent;
  logic [12:0]          flows;
  logic [15:0]          total_pairs;
  logic [15:0]          pair;
  logic [FLOW_BITS:0]   key_index;
  logic [4:0]           group;
  logic [6:0]           entry_count, entry_index;
  logic [71:0]          entry;
  logic [KEY_BITS-1:0]  key;
  logic [7:0]           counter_index;
  logic [5:0]           words_loaded;
  logic                 header_loaded;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 trip;

  assign total_pairs = {flows, 3'b000};

  assign busy = state != S_IDLE && state != S_INIT && state != S_INIT_TRACKERS && state != S_INIT_CLEAR;

  // The deadline applies until the bank sweep ends
  always_comb begin
    case (state)
      S_BEGIN, S_TRK_READ, S_TRK_WAIT, S_TRK_HEADER, S_TRK_ENTRY_READ, S_TRK_ENTRY_WAIT,
      S_TRK_ENTRY_LOAD, S_TRK_CLEAR, S_CNT_HEADER, S_CNT_READ, S_KEY_READ, S_KEY_WAIT, S_KEY_SEND:
        words_left = 20'({total_pairs, 4'b0000});
      S_PAIR_START, S_PAIR_ISSUE, S_PAIR_SEND:
        words_left = 20'({total_pairs - pair, 4'b0000});
      default:
        words_left = '0;
    endcase
  end

  assign trip = deadline && !clear_only;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic                     init_phase;
  logic [CLEAR_SPAN_LOG2:0] issued [2];
  logic [CLEAR_SPAN_LOG2:0] last_issue;
  logic [5:0]               outstanding [2];
  logic [4:0]               returned [2];
  logic [SRAM_DW-1:0]       buffered [2];
  logic [1:0]               accepted;
  logic                     pair_issued;
  logic [4:0]               slot;
  logic                     next_pair;

  assign next_pair = pair != total_pairs && outstanding[0] == '0 && outstanding[1] == '0;

  assign init_phase  = state == S_INIT_CLEAR;
  assign last_issue  = init_phase ? (CLEAR_SPAN_LOG2+1)'((1 << CLEAR_SPAN_LOG2) - 1) : (CLEAR_SPAN_LOG2+1)'(15);
  assign pair_issued = ro_valid == 2'b00;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [SRAM_AW-1:0] init_addr;

    // The init sweep covers {tag, i} for i below half the span
    always_comb begin
      init_addr = '0;
      init_addr[SRAM_AW-1] = issued[b][CLEAR_SPAN_LOG2-1];
      init_addr[CLEAR_SPAN_LOG2-2:0] = issued[b][CLEAR_SPAN_LOG2-2:0];
    end

    assign ro_mode[b]  = init_phase || clear_only;
    assign ro_addr[b]  = init_phase ? init_addr : {tag, pair[14:0], issued[b][3:0]};
    assign accepted[b] = ro_valid[b] && ro_ready[b];

    // The request is a register, because the controller answers ready in
    // the same cycle from the request itself.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ro_valid[b]    <= 1'b0;
        issued[b]      <= '0;
        outstanding[b] <= '0;
        returned[b]    <= '0;
      end else begin
        if (state == S_INIT_TRACKERS || (state == S_PAIR_START && next_pair)) begin
          ro_valid[b] <= 1'b1;
          issued[b]   <= '0;
        end else if (accepted[b]) begin
          if (issued[b] == last_issue) ro_valid[b] <= 1'b0;
          issued[b] <= issued[b] + 1'b1;
        end

        outstanding[b] <= outstanding[b] + 6'(accepted[b] && !ro_mode[b]) - 6'(ro_rdata_valid[b]);

        if (state == S_PAIR_START)  returned[b] <= '0;
        else if (ro_rdata_valid[b]) returned[b] <= returned[b] + 1'b1;
      end
    end

    logic [SRAM_DW-1:0] buffer [16];

    always_ff @(posedge clk) begin
      if (ro_rdata_valid[b]) buffer[returned[b][3:0]] <= ro_rdata[b];
    end

    assign buffered[b] = buffer[slot[3:0]];
  end

  // Words count as they go into a BANKS record, so a pair read just before
  // the deadline and never sent is not counted.
  assign words_read = 2'(state == S_PAIR_SEND && load && header_loaded);

  // ==========================================================================
  // Chunk selection
  // ==========================================================================

  logic               word_ready;
  logic [SRAM_DW-1:0] word_data;

  assign slot       = words_loaded[4:0];
  assign word_data  = buffered[slot[4]];

  // Registered one cycle late. A loaded word keeps the stage busy for five
  // cycles, so the stale value never releases the next word early.
  always_ff @(posedge clk) begin
    word_ready <= returned[slot[4]] > {1'b0, slot[3:0]};
  end

  always_comb begin
    load       = 1'b0;
    load_chunk = '0;
    load_bytes = '0;
    load_final = 1'b0;

    case (state)
      S_BEGIN: begin
        load       = rec_grant && !header_loaded;
        load_chunk = {EPOCH_BEGIN, epoch, 7'd0, tag, 3'd0, flows, 64'd0};
        load_bytes = 5'd8;
        load_final = 1'b1;
      end

      S_KEY_SEND: begin
        load       = rec_grant && !header_loaded;
        load_chunk = {KEY, 4'd0, key_index[FLOW_BITS-1:0], key};
        load_bytes = 5'd16;
        load_final = 1'b1;
      end

      S_PAIR_SEND: begin
        if (!header_loaded) begin
          load       = rec_grant;
          load_chunk = {BANKS, 4'd0, pair[14:3], 5'd0, pair[2:0], 96'd0};
          load_bytes = 5'd4;
        end else begin
          load       = stage_empty && !words_loaded[5] && word_ready;
          load_chunk = {4'd0, word_data, 88'd0};
          load_bytes = 5'd5;
          load_final = slot == 5'd31;
        end
      end

      S_TRK_HEADER: begin
        load       = rec_grant && !header_loaded;
        load_chunk = {TRACKER, 4'd0, group[3:0], 1'b0, entry_count, 104'd0};
        load_bytes = 5'd3;
        load_final = entry_count == 7'd0;
      end

      S_TRK_ENTRY_LOAD: begin
        load       = stage_empty;
        load_chunk = {entry, 56'd0};
        load_bytes = 5'd9;
        load_final = entry_index == entry_count - 1'b1;
      end

      S_CNT_HEADER: begin
        load       = rec_grant && !header_loaded;
        load_chunk = {COUNTER_SET, 16'(COUNTERS), 104'd0};
        load_bytes = 5'd3;
      end

      S_CNT_READ: begin
        load       = snap_rd_done;
        load_chunk = {snap_rd_data, 96'd0};
        load_bytes = 5'd4;
        load_final = counter_index == 8'(COUNTERS - 1);
      end

      // An EPOCH_BEGIN cut by the deadline before its grant goes out here,
      // ahead of EPOCH_END in the same grant.
      S_END: begin
        load       = rec_grant && !header_loaded;
        load_chunk = begin_sent ? {EPOCH_END, epoch, 7'd0, flagged, 80'd0}
                                : {EPOCH_BEGIN, epoch, 7'd0, tag, 3'd0, flows,
                                   EPOCH_END, epoch, 7'd0, flagged, 16'd0};
        load_bytes = begin_sent ? 5'd6 : 5'd14;
        load_final = 1'b1;
      end

      default: ;
    endcase
  end

  assign snap_rd_valid = state == S_CNT_READ && stage_empty && counter_index != 8'(COUNTERS);
  assign snap_rd_index = counter_index;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic ft_done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= S_INIT;
      start_pending   <= 1'b0;
      rec_request     <= 1'b0;
      header_loaded   <= 1'b0;
      init_done       <= 1'b0;
      clean           <= 1'b0;
      incomplete      <= 1'b0;
      finished        <= 1'b0;
      ft_key_rd_valid <= 1'b0;
      ft_init_start   <= 1'b0;
      ft_empty_start  <= 1'b0;
      ft_done_seen    <= 1'b0;
      trk_rd_valid    <= 1'b0;
      trk_clear_valid <= 1'b0;
      clear_only      <= 1'b0;
      flagged         <= 1'b0;
      begin_sent      <= 1'b0;
      send            <= 1'b0;
      tag             <= 1'b0;
    end else begin
      clean           <= 1'b0;
      incomplete      <= 1'b0;
      finished        <= 1'b0;
      ft_key_rd_valid <= 1'b0;
      ft_init_start   <= 1'b0;
      ft_empty_start  <= 1'b0;
      trk_rd_valid    <= 1'b0;
      trk_clear_valid <= 1'b0;

      if (start) start_pending <= 1'b1;
      if (load)  header_loaded <= 1'b1;
      if (sent_last) rec_request <= 1'b0;
      if (ft_empty_done) ft_done_seen <= 1'b1;

      case (state)
        // ---------------------------------------------------------------- init
        S_INIT: begin
          ft_init_start   <= 1'b1;
          trk_clear_valid <= 1'b1;
          trk_clear_tag   <= 1'b0;
          state           <= S_INIT_TRACKERS;
        end

        S_INIT_TRACKERS: begin
          trk_clear_valid <= 1'b1;
          trk_clear_tag   <= 1'b1;
          state           <= S_INIT_CLEAR;
        end

        // The flow table holds its init_done low from the cycle after
        // ft_init_start, long before the bank sweep can end.
        S_INIT_CLEAR: begin
          if (!ro_valid[0] && !ro_valid[1] && ft_init_done) begin
            init_done <= 1'b1;
            state     <= S_IDLE;
          end
        end

        // ---------------------------------------------------------------- start
        S_IDLE: begin
          if (start_pending) begin
            start_pending <= 1'b0;
            tag           <= pending_tag;
            epoch         <= pending_epoch;
            flows         <= ft_allocated[pending_tag];
            send          <= readout_enable;
            clear_only    <= !readout_enable;
            flagged       <= 1'b0;
            begin_sent    <= 1'b0;
            pair          <= '0;
            key_index     <= '0;
            group         <= '0;
            header_loaded <= 1'b0;
            if (readout_enable) begin
              rec_request <= 1'b1;
              state       <= S_BEGIN;
            end else begin
              state       <= S_TRK_CLEAR;
            end
          end
        end

        S_BEGIN: begin
          if (load) begin_sent <= 1'b1;
          if (!rec_grant && trip) begin
            clear_only  <= 1'b1;
            flagged     <= 1'b1;
            incomplete  <= 1'b1;
            rec_request <= 1'b0;
            state       <= S_TRK_CLEAR;
          end else if (sent_last) begin
            state <= S_TRK_READ;
          end
        end

        // ---------------------------------------------------------------- keys
        S_KEY_READ: begin
          header_loaded <= 1'b0;
          if (key_index == (FLOW_BITS+1)'(flows)) begin
            state <= S_PAIR_START;
          end else if (trip) begin
            clear_only <= 1'b1;
            flagged    <= 1'b1;
            incomplete <= 1'b1;
            state      <= S_PAIR_START;
          end else begin
            ft_key_rd_valid <= 1'b1;
            ft_key_rd_tag   <= tag;
            ft_key_rd_index <= key_index[FLOW_BITS-1:0];
            wait_count      <= WAIT_BITS'(KEY_LATENCY);
            state           <= S_KEY_WAIT;
          end
        end

        S_KEY_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            key <= ft_key_rd_key;
            if (ft_key_rd_hit) begin
              rec_request <= 1'b1;
              state       <= S_KEY_SEND;
            end else begin
              key_index <= key_index + 1'b1;
              state     <= S_KEY_READ;
            end
          end
        end

        S_KEY_SEND: begin
          if (!rec_grant && trip) begin
            clear_only  <= 1'b1;
            flagged     <= 1'b1;
            incomplete  <= 1'b1;
            rec_request <= 1'b0;
            state       <= S_PAIR_START;
          end else if (sent_last) begin
            key_index <= key_index + 1'b1;
            state     <= S_KEY_READ;
          end
        end

        // ---------------------------------------------------------------- banks
        S_PAIR_START: begin
          header_loaded <= 1'b0;
          words_loaded  <= '0;
          if (pair == total_pairs) begin
            state <= S_EMPTY;
          end else if (next_pair) begin
            if (trip) begin
              clear_only <= 1'b1;
              flagged    <= 1'b1;
              incomplete <= 1'b1;
            end else if (!clear_only) begin
              rec_request <= 1'b1;
            end
            state <= S_PAIR_ISSUE;
          end
        end

        S_PAIR_ISSUE: begin
          if (pair_issued) begin
            if (clear_only) begin
              pair  <= pair + 1'b1;
              state <= S_PAIR_START;
            end else begin
              state <= S_PAIR_SEND;
            end
          end
        end

        S_PAIR_SEND: begin
          if (load && header_loaded) words_loaded <= words_loaded + 1'b1;
          if (!rec_grant && trip) begin
            clear_only  <= 1'b1;
            flagged     <= 1'b1;
            incomplete  <= 1'b1;
            rec_request <= 1'b0;
            pair        <= pair + 1'b1;
            state       <= S_PAIR_START;
          end else if (sent_last) begin
            pair  <= pair + 1'b1;
            state <= S_PAIR_START;
          end
        end

        // ---------------------------------------------------------------- trackers
        S_TRK_READ: begin
          header_loaded <= 1'b0;
          if (group == 5'd16 || clear_only) begin
            state <= S_TRK_CLEAR;
          end else if (trip) begin
            clear_only <= 1'b1;
            flagged    <= 1'b1;
            incomplete <= 1'b1;
            state      <= S_TRK_CLEAR;
          end else begin
            trk_rd_valid <= 1'b1;
            trk_rd_tag   <= tag;
            trk_rd_group <= group[3:0];
            trk_rd_index <= '0;
            wait_count   <= WAIT_BITS'(TRACKER_LATENCY);
            state        <= S_TRK_WAIT;
          end
        end

        S_TRK_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            entry_count <= trk_rd_count;
            entry_index <= '0;
            rec_request <= 1'b1;
            state       <= S_TRK_HEADER;
          end
        end

        S_TRK_HEADER: begin
          if (!rec_grant && trip) begin
            clear_only  <= 1'b1;
            flagged     <= 1'b1;
            incomplete  <= 1'b1;
            rec_request <= 1'b0;
            state       <= S_TRK_CLEAR;
          end else if (load) begin
            state <= S_TRK_ENTRY_READ;
          end
        end

        S_TRK_ENTRY_READ: begin
          if (entry_index == entry_count) begin
            if (!rec_request || sent_last) begin
              group <= group + 1'b1;
              state <= S_TRK_READ;
            end
          end else begin
            trk_rd_valid <= 1'b1;
            trk_rd_index <= entry_index[5:0];
            wait_count   <= WAIT_BITS'(TRACKER_LATENCY);
            state        <= S_TRK_ENTRY_WAIT;
          end
        end

        S_TRK_ENTRY_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            entry <= trk_rd_entry;
            state <= S_TRK_ENTRY_LOAD;
          end
        end

        S_TRK_ENTRY_LOAD: begin
          if (load) begin
            entry_index <= entry_index + 1'b1;
            state       <= S_TRK_ENTRY_READ;
          end
        end

        // Every tracker read of the tag has returned before this state, and
        // the tag is quiescent, so the clear meets no read and no insertion.
        S_TRK_CLEAR: begin
          trk_clear_valid <= 1'b1;
          trk_clear_tag   <= tag;
          header_loaded   <= 1'b0;
          counter_index   <= '0;
          if (clear_only) begin
            state <= S_PAIR_START;
          end else begin
            rec_request <= 1'b1;
            state       <= S_CNT_HEADER;
          end
        end

        // ---------------------------------------------------------------- counters
        // The deadline is not checked once the record has its grant, so a
        // started COUNTERS record always goes out whole.
        S_CNT_HEADER: begin
          if (!rec_grant && trip) begin
            clear_only  <= 1'b1;
            flagged     <= 1'b1;
            incomplete  <= 1'b1;
            rec_request <= 1'b0;
            state       <= S_PAIR_START;
          end else if (load) begin
            state <= S_CNT_READ;
          end
        end

        S_CNT_READ: begin
          if (load) counter_index <= counter_index + 1'b1;
          if (counter_index == 8'(COUNTERS) && (!rec_request || sent_last)) begin
            header_loaded <= 1'b0;
            state         <= S_KEY_READ;
          end
        end

        // ---------------------------------------------------------------- close
        S_EMPTY: begin
          ft_empty_start <= 1'b1;
          ft_empty_tag   <= tag;
          ft_done_seen   <= 1'b0;
          state          <= S_EMPTY_WAIT;
        end

        S_EMPTY_WAIT: begin
          if (ft_done_seen || ft_empty_done) begin
            clean         <= 1'b1;
            header_loaded <= 1'b0;
            rec_request   <= send;
            state         <= S_END;
          end
        end

        // A pending start means the host has not taken the last record for a
        // whole epoch, so EPOCH_END is dropped to let the next readout run.
        S_END: begin
          if (!send || sent_last || (!rec_grant && start_pending)) begin
            rec_request <= 1'b0;
            finished    <= 1'b1;
            state       <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase

      // A record lost on the usb side flags the epoch, counted once
      if (flagged) incomplete <= 1'b0;
      if (rec_lost && busy && send && !flagged) begin
        flagged    <= 1'b1;
        incomplete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_tag   <= start_tag;
      pending_epoch <= start_epoch;
    end
  end

endmodule
