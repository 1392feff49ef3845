// ============================================================================
// tracker_heap.sv : worst-latency min-heaps of one group
// ============================================================================

module tracker_heap
  import tsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_tag,
  input  trk_entry_t  event_entry,
  output logic        event_ready,
  input  logic        event_start,

  input  logic        clear_valid,
  input  logic        clear_tag,

  input  logic        read_request,
  input  logic        read_tag,
  input  logic [5:0]  read_index,
  output logic        read_data_valid,
  output trk_entry_t  read_data,

  output logic [6:0]  count_0,
  output logic [6:0]  count_1
);

  localparam int ENTRY_BITS = $bits(trk_entry_t);
  localparam int ADDR_BITS  = 7;

  typedef enum logic [3:0] {
    IDLE, ROOT_WAIT, START, UP_WAIT, UP_COMPARE, PUT,
    DOWN_WAIT, DOWN_DECIDE, DOWN_RIGHT
  } state_e;

  // ==========================================================================
  // Heap storage
  // ==========================================================================

  // Both tags share one 128 x 72 memory, addressed {tag, position}, with the
  // root at position 0 and the children of i at 2i+1 and 2i+2. A read and a
  // write never meet on one address, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *)
  logic [ENTRY_BITS-1:0] heap [2**ADDR_BITS];

  logic [ADDR_BITS-1:0]  read_address;
  logic [ENTRY_BITS-1:0] memory_data;
  logic [ENTRY_BITS-1:0] data;
  logic                  write_enable;
  logic [ADDR_BITS-1:0]  write_address;
  logic [ENTRY_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (write_enable)
      heap[write_address] <= write_data;
    memory_data <= heap[read_address];
  end

  // The block RAM output is slow (4.1 ns), so it is registered before the
  // compares and every read takes two cycles.
  always_ff @(posedge clk)
    data <= memory_data;

  // ==========================================================================
  // Operation state
  // ==========================================================================

  state_e                state;
  logic                  tag;
  logic [ENTRY_BITS-1:0] value;
  logic [5:0]            position;
  logic [ENTRY_BITS-1:0] left;
  logic                  left_less;
  logic [6:0]            count [2];

  logic [5:0] parent;
  logic [5:0] left_child;
  logic [5:0] right_child;
  logic       data_less;
  logic       right_first;
  logic       low_less;
  logic       low_right_first;
  logic       full;
  logic       read_pending;

  assign parent      = 6'((position - 6'd1) >> 1);
  assign left_child  = {position[4:0], 1'b1};
  assign right_child = 6'({position[4:0], 1'b0} + 6'd2);

  // Each compare is split at LOW_BITS. The low part is taken from the memory
  // output one cycle early and registered beside data, and it enters the
  // high part as its least significant bit, so neither cycle holds the whole
  // 72-bit chain and the slow block RAM output feeds only a short one. value
  // is stable from ROOT_WAIT on, and right_first is used only in DOWN_DECIDE,
  // where left holds the previous data.
  localparam int LOW_BITS = 16;

  always_ff @(posedge clk) begin
    low_less        <= memory_data[LOW_BITS-1:0] < value[LOW_BITS-1:0];
    low_right_first <= memory_data[LOW_BITS-1:0] < data[LOW_BITS-1:0];
  end

  assign data_less   = {data[ENTRY_BITS-1:LOW_BITS], !low_less}
                     < {value[ENTRY_BITS-1:LOW_BITS], 1'b1};
  assign right_first = {data[ENTRY_BITS-1:LOW_BITS], !low_right_first}
                     < {left[ENTRY_BITS-1:LOW_BITS], 1'b1};
  assign full        = count[tag] == 7'd64;

  // A pending host read is served before the next event starts. An event is
  // also held for one cycle while the last write lands on the root it reads.
  assign event_ready = state == IDLE && !read_pending &&
                       !(write_enable && write_address == {event_tag, 6'd0});

  // ==========================================================================
  // Read port
  // ==========================================================================

  // The operation reads in at most three cycles in a row and yields the port
  // in IDLE, so a host read waits at most three cycles.
  logic       fsm_read;
  logic [5:0] fsm_read_position;
  logic       fsm_read_tag;
  logic       read_serve;
  logic       read_pending_tag;
  logic [5:0] read_pending_index;
  logic       read_served;

  always_comb begin
    fsm_read          = 1'b1;
    fsm_read_position = '0;
    fsm_read_tag      = tag;
    unique case (state)
      IDLE: begin
        fsm_read     = event_start;
        fsm_read_tag = event_tag;
      end
      ROOT_WAIT:   fsm_read_position = 6'd1;
      START:       fsm_read_position = full ? 6'd2 : 6'((count[tag][5:0] - 6'd1) >> 1);
      UP_COMPARE:  fsm_read_position = 6'((position - 6'd3) >> 2);
      DOWN_DECIDE: fsm_read_position = 6'({position[3:0], 2'b00} + 6'd3);
      DOWN_RIGHT:  fsm_read_position = right_child;
      default:     fsm_read          = 1'b0;
    endcase
  end

  assign read_serve = (read_request || read_pending) && !fsm_read;

  // In DOWN_DECIDE the compare picks the right subtree through the last mux
  // alone, because the compare and the block RAM address set-up fill the cycle.
  // The keep attributes stop synthesis from folding the compare deeper.
  (* keep *) logic [ADDR_BITS-1:0] base_address;
  (* keep *) logic [ADDR_BITS-1:0] right_subtree_address;
  logic                            right_allowed;

  always_comb begin
    if (fsm_read)
      base_address = {fsm_read_tag, fsm_read_position};
    else if (read_request)
      base_address = {read_tag, read_index};
    else
      base_address = {read_pending_tag, read_pending_index};
  end

  assign right_subtree_address = {tag, 6'({position[3:0], 2'b00} + 6'd5)};
  assign read_address          = right_allowed && right_first ? right_subtree_address
                                                              : base_address;

  // DOWN_DECIDE always follows DOWN_WAIT at the same position
  always_ff @(posedge clk) begin
    if (!rst_n)
      right_allowed <= 1'b0;
    else
      right_allowed <= state == DOWN_WAIT && position != 6'd31;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_served     <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending    <= (read_request || read_pending) && !read_serve;
      read_served     <= read_serve;
      read_data_valid <= read_served;
    end
    if (read_request) begin
      read_pending_tag   <= read_tag;
      read_pending_index <= read_index;
    end
  end

  // Zero unless a host read lands, so the array can OR all groups together
  always_ff @(posedge clk)
    read_data <= read_served ? memory_data : '0;

  // ==========================================================================
  // Insert, replace and sift
  // ==========================================================================

  // Writes are registered and land one cycle after the decision, which keeps
  // the 72-bit compare off the memory write path. The state terms of the
  // select are registered a cycle ahead, so the compares no longer wait for
  // the state decode. Every choice that no compare of this cycle makes (all
  // but UP_COMPARE and a right child in DOWN_DECIDE) is known from registers
  // and held in fallback.
  logic                  up_compare;
  logic                  deciding;
  logic                  right_taken;
  logic                  use_data;
  logic [ENTRY_BITS-1:0] fallback;
  logic [ENTRY_BITS-1:0] other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_compare <= 1'b0;
      deciding   <= 1'b0;
    end else begin
      up_compare <= state == UP_WAIT;
      deciding   <= state == DOWN_WAIT;
    end
  end

  assign right_taken = right_allowed && right_first;
  assign use_data    = up_compare ? !data_less : right_taken && data_less;
  assign fallback    = deciding && left_less ? left : value;
  assign other       = right_taken ? value : fallback;

  always_ff @(posedge clk)
    write_data <= use_data ? data : other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      write_enable <= 1'b0;
      count[0]     <= '0;
      count[1]     <= '0;
    end else begin
      write_enable <= 1'b0;

      unique case (state)
        IDLE: begin
          if (event_start) begin
            tag   <= event_tag;
            value <= event_entry;
            state <= ROOT_WAIT;
          end
        end

        ROOT_WAIT: state <= START;

        // Root is in data, the count decides insert or replace
        START: begin
          write_address <= {tag, 6'd0};
          if (full) begin
            position <= '0;
            if (data_less)
              state <= DOWN_WAIT;
            else
              state <= IDLE;
          end else begin
            count[tag] <= count[tag] + 7'd1;
            position   <= count[tag][5:0];
            if (count[tag] == 7'd0) begin
              write_enable <= 1'b1;
              state        <= IDLE;
            end else begin
              state <= UP_WAIT;
            end
          end
        end

        // Sift up: a parent that is not below the new entry moves down
        UP_WAIT: state <= UP_COMPARE;

        UP_COMPARE: begin
          write_enable  <= 1'b1;
          write_address <= {tag, position};
          if (!data_less) begin
            position <= parent;
            if (parent == 6'd0)
              state <= PUT;
            else
              state <= UP_WAIT;
          end else begin
            state <= IDLE;
          end
        end

        PUT: begin
          write_enable  <= 1'b1;
          write_address <= {tag, position};
          state         <= IDLE;
        end

        // Sift down: the smaller child moves up while it is below the entry
        DOWN_WAIT: begin
          left      <= data;
          left_less <= data_less;
          state     <= DOWN_DECIDE;
        end

        DOWN_DECIDE: begin
          write_enable  <= 1'b1;
          write_address <= {tag, position};
          if (position == 6'd31) begin
            position <= left_child;
            if (left_less)
              state <= PUT;
            else
              state <= IDLE;
          end else if (right_first && data_less) begin
            position <= right_child;
            if (right_child < 6'd32)
              state <= DOWN_RIGHT;
            else
              state <= PUT;
          end else if (!right_first && left_less) begin
            position <= left_child;
            if (left_child < 6'd32)
              state <= DOWN_RIGHT;
            else
              state <= PUT;
          end else begin
            state <= IDLE;
          end
        end

        DOWN_RIGHT: state <= DOWN_WAIT;

        default: state <= IDLE;
      endcase

      if (clear_valid)
        count[clear_tag] <= '0;
    end
  end

  assign count_0 = count[0];
  assign count_1 = count[1];

endmodule
