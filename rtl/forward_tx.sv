// ============================================================================
// forward_tx.sv : transmit-side lag timer and frame sequencing
// ============================================================================

module forward_tx #(
  parameter int LAG = 150
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rx_alive,

  input  logic       event_valid,
  output logic       event_ready,
  input  logic       event_drop,

  input  logic       data_valid,
  output logic       data_ready,
  input  logic [9:0] data_entry,

  output logic       tx_valid,
  input  logic       tx_ready,
  output logic [7:0] tx_data,
  output logic       tx_last,
  output logic       tx_error,
  output logic       tx_bad_fcs
);

  localparam int SLOTS_LOG2 = 3;

  // ==========================================================================
  // Data head register
  // ==========================================================================

  // The FIFO head is registered to keep the block RAM output out of the
  // sequencing and MAC paths.
  logic       head_valid, head_take;
  logic [9:0] head;
  logic       entry_last, entry_bad;
  logic [7:0] entry_byte;

  assign data_ready = !head_valid || head_take;
  assign {entry_last, entry_bad, entry_byte} = head;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_alive) head_valid <= 1'b0;
    else if (data_ready)     head_valid <= data_valid;
    if (data_ready) head <= data_entry;
  end

  // ==========================================================================
  // Start times
  // ==========================================================================

  // Each started frame holds a slot with the time its output is due. A drop
  // event marks the newest slot, because a runt or a frame without SFD has
  // ended before the next start.
  logic [11:0]          now;
  logic [11:0]          due [1 << SLOTS_LOG2];
  logic [(1 << SLOTS_LOG2)-1:0] drop;
  logic [SLOTS_LOG2:0]  slot_head, slot_tail;
  logic                 slot_valid, slot_full, slot_due, slot_pop, slot_late;
  logic signed [11:0]   slot_wait;

  assign slot_valid  = slot_head != slot_tail;
  assign slot_full   = slot_head == {~slot_tail[SLOTS_LOG2], slot_tail[SLOTS_LOG2-1:0]};
  assign slot_wait   = $signed(now - due[slot_head[SLOTS_LOG2-1:0]]);
  assign slot_due    = slot_valid && slot_late;
  assign event_ready = !slot_full;

  // The due flag is registered, so it lags the head by one cycle. A new head
  // is never due at once, because it is at least LAG cycles away when it
  // is pushed and a pop always leaves IDLE for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;
    slot_late <= slot_valid && !slot_pop && slot_wait >= 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_alive) begin
      slot_head <= '0;
      slot_tail <= '0;
    end else begin
      if (slot_pop) slot_head <= slot_head + 1'b1;
      if (event_valid && event_ready) begin
        if (!event_drop) begin
          due[slot_tail[SLOTS_LOG2-1:0]]  <= now + 12'(LAG);
          drop[slot_tail[SLOTS_LOG2-1:0]] <= 1'b0;
          slot_tail                       <= slot_tail + 1'b1;
        end else if (slot_valid) begin
          drop[slot_tail[SLOTS_LOG2-1:0] - 1'b1] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Output sequencing
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, SEND, ABORT, SKIP} state_e;

  state_e state;

  assign slot_pop = state == IDLE && slot_due;

  // Until the MAC reaches its data state tx_valid is held, so it is never
  // left in the preamble with no frame. A missing entry after that makes
  // the MAC send one byte with TX_ER, and ABORT closes its discard state.
  always_comb begin
    tx_valid   = 1'b0;
    tx_data    = entry_byte;
    tx_last    = entry_last;
    tx_error   = 1'b0;
    tx_bad_fcs = entry_bad;
    head_take  = 1'b0;
    unique case (state)
      SEND: begin
        tx_valid  = !tx_ready || head_valid;
        head_take = tx_ready;
      end
      ABORT: begin
        tx_valid = 1'b1;
        tx_last  = 1'b1;
      end
      SKIP:    head_take = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (slot_due) begin
            if (drop[slot_head[SLOTS_LOG2-1:0]] || !head_valid) state <= SKIP;
            else                                                state <= SEND;
          end
        end
        SEND: begin
          if (tx_ready && !head_valid)     state <= ABORT;
          else if (tx_ready && entry_last) state <= IDLE;
        end
        ABORT: begin
          if (tx_ready && rx_alive)  state <= SKIP;
          else if (tx_ready)         state <= IDLE;
        end
        SKIP: begin
          if (!rx_alive || (head_valid && entry_last)) state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
