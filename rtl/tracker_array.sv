// ============================================================================
// tracker_array.sv : event queue and the sixteen group trackers
// ============================================================================

module tracker_array
  import tsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_valid,
  output logic        event_ready,
  input  trk_event_t  event_data,

  output logic        trk_pushed,
  output logic        trk_pushed_tag,
  output logic        trk_inserted,
  output logic        trk_inserted_tag,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic        rd_tag,
  input  logic [3:0]  rd_group,
  input  logic [5:0]  rd_index,
  output logic        rd_data_valid,
  output trk_entry_t  rd_data,

  input  logic        count_tag,
  input  logic [3:0]  count_group,
  output logic [6:0]  count,

  input  logic        clear_valid,
  input  logic        clear_tag
);

  localparam int QUEUE_DEPTH  = 16;
  localparam int EVENT_BITS   = $bits(trk_event_t);
  localparam int READ_LATENCY = 7;

  // Longest heap operation from dispatch to its last write landing
  localparam int INSERT_DELAY = 22;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [EVENT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            queue_level;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_open;

  logic                  head_tag;
  trk_entry_t            head_entry;
  logic                  head_valid;
  logic [GROUPS-1:0]     head_group;
  logic                  dispatch;

  // Both ports close in the first cycle of a reset, before the registers clear
  assign event_ready = queue_open && rst_n;
  assign queue_push  = event_valid && event_ready;

  // The head is refilled only once it is empty, which keeps the dispatch OR
  // of all trackers off the queue read path. Dispatch runs at one event per
  // two cycles.
  assign queue_pop = queue_level != 5'd0 && !head_valid;

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[write_pointer] <= event_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_level   <= '0;
      queue_open    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (queue_push)
        write_pointer <= write_pointer + 4'd1;
      if (queue_pop)
        read_pointer <= read_pointer + 4'd1;
      queue_level <= queue_level + 5'(queue_push) - 5'(queue_pop);
      queue_open  <= queue_level + 5'(queue_push) - 5'(queue_pop) < 5'(QUEUE_DEPTH);

      if (queue_pop)
        head_valid <= 1'b1;
      else if (dispatch)
        head_valid <= 1'b0;
    end
    if (queue_pop) begin
      head_tag   <= queue[read_pointer][EVENT_BITS-1];
      head_entry <= queue[read_pointer][EVENT_BITS-6:0];
      head_group <= GROUPS'(1) << queue[read_pointer][EVENT_BITS-2 -: 4];
    end
  end

  assign trk_pushed     = queue_push;
  assign trk_pushed_tag = event_data.tag;

  // ==========================================================================
  // Dispatch and trackers
  // ==========================================================================

  logic [GROUPS-1:0] tracker_ready;
  logic [GROUPS-1:0] tracker_start;
  logic [GROUPS-1:0] read_request;
  logic              read_tag;
  logic [5:0]        read_index;
  logic [GROUPS-1:0] read_data_valid;
  trk_entry_t        read_data [GROUPS];
  logic [6:0]        count_0 [GROUPS];
  logic [6:0]        count_1 [GROUPS];

  // Each tracker starts on its own ready, and only the queue sees the OR
  assign tracker_start = head_valid ? tracker_ready & head_group : '0;
  assign dispatch      = |tracker_start;

  for (genvar g = 0; g < GROUPS; g++) begin : g_tracker
    tracker_heap u_heap (
      .clk,
      .rst_n,
      .event_tag       (head_tag),
      .event_entry     (head_entry),
      .event_ready     (tracker_ready[g]),
      .event_start     (tracker_start[g]),
      .clear_valid,
      .clear_tag,
      .read_request    (read_request[g]),
      .read_tag        (read_tag),
      .read_index      (read_index),
      .read_data_valid (read_data_valid[g]),
      .read_data       (read_data[g]),
      .count_0         (count_0[g]),
      .count_1         (count_1[g])
    );
  end

  // ==========================================================================
  // Completion pulses
  // ==========================================================================

  // Report each event a fixed time after dispatch. Dispatch is at most one per
  // cycle, so the pulses never collide although trackers finish out of order.
  logic [INSERT_DELAY-1:0] done_valid;
  logic [INSERT_DELAY-1:0] done_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_tag   <= '0;
    end else begin
      done_valid <= {done_valid[INSERT_DELAY-2:0], dispatch};
      done_tag   <= {done_tag[INSERT_DELAY-2:0], head_tag};
    end
  end

  assign trk_inserted     = done_valid[INSERT_DELAY-1];
  assign trk_inserted_tag = done_tag[INSERT_DELAY-1];

  // ==========================================================================
  // Host read and count
  // ==========================================================================

  logic [$clog2(READ_LATENCY+1)-1:0] read_timer;
  logic                              read_open;
  trk_entry_t                        read_data_any;

  assign rd_ready = read_open && rst_n && read_timer == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open     <= 1'b0;
      read_request  <= '0;
      read_timer    <= '0;
      rd_data_valid <= 1'b0;
      rd_data       <= '0;
    end else begin
      read_open     <= 1'b1;
      read_request  <= '0;
      rd_data_valid <= 1'b0;
      if (rd_valid && rd_ready) begin
        read_request <= GROUPS'(1) << rd_group;
        read_timer   <= ($clog2(READ_LATENCY+1))'(READ_LATENCY - 1);
      end else if (read_timer != '0) begin
        read_timer    <= read_timer - 1'b1;
        rd_data_valid <= read_timer == 1;
      end
      if (|read_data_valid)
        rd_data <= read_data_any;
    end
    if (rd_valid && rd_ready) begin
      read_tag   <= rd_tag;
      read_index <= rd_index;
    end
  end

  always_comb begin
    read_data_any = '0;
    for (int g = 0; g < GROUPS; g++)
      read_data_any |= read_data[g];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_tag ? count_1[count_group] : count_0[count_group];
  end

endmodule
