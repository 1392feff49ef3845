// ============================================================================
// tsa_pkg.sv : shared sizes, stream formats and constants
// ============================================================================

package tsa_pkg;

  // Not every unit uses every size, so unused ones are expected here.
  /* verilator lint_off UNUSEDPARAM */

  // ---------------------------------------------------------------- sizes
  localparam int PORTS        = 8;
  localparam int FLOWS        = 4096;
  localparam int FLOW_BITS    = 12;
  localparam int HOPS         = 8;
  localparam int BINS         = 14;
  localparam int GROUPS       = 16;
  localparam int HEAP_SIZE    = 64;
  localparam int DESC_SLOTS   = 64;
  localparam int SRAM_AW      = 20;
  localparam int SRAM_DW      = 36;
  localparam int KEY_BITS     = 104;
  localparam int PORT_CNT     = 16;
  localparam int GLOBAL_CNT   = 16;

  // ---------------------------------------------------------------- stack format
  localparam logic [15:0] SHIM_SIGNATURE = 16'hB1D5;
  localparam int          MAXIMA_WORD    = 14;

  // ---------------------------------------------------------------- register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_EPOCH_PERIOD = 16'h0003;
  localparam logic [15:0] REG_FLOW_LIMIT   = 16'h0004;
  localparam logic [15:0] REG_CLEAR_MARGIN = 16'h0005;
  localparam logic [15:0] REG_EPOCH_NUMBER = 16'h0006;
  localparam logic [15:0] REG_GROUP_ENABLE = 16'h0007;
  localparam logic [15:0] REG_MDIO         = 16'h0008;
  localparam logic [15:0] REG_PHY_CONTROL  = 16'h0009;
  localparam logic [15:0] REG_GROUP_BASE   = 16'h0010;
  localparam logic [15:0] REG_PORT_CNT     = 16'h0100;
  localparam logic [15:0] REG_GLOBAL_CNT   = 16'h0180;
  localparam logic [31:0] ID_VALUE         = 32'h7E1A_0000;

  // ---------------------------------------------------------------- counters
  typedef enum logic [3:0] {
    PC_RX_FRAMES, PC_RX_BYTES, PC_FCS_BAD, PC_RX_ER,
    PC_RUNT, PC_OVERSIZE, PC_ABORTED, PC_CLOCK_LOST,
    PC_OVERLOAD_DROP, PC_NOT_IPV4, PC_NO_STACK, PC_BAD_HOP_COUNT,
    PC_BAD_STACK_LENGTH, PC_BAD_RECORD_LENGTH, PC_TRUNCATED, PC_TELEMETRY_OK
  } port_counter_e;

  typedef enum logic [3:0] {
    GC_FLOW_UNPLACED, GC_TRACKER_UNMATCHED, GC_NEGATIVE_DELAY, GC_BIN_SATURATED,
    GC_ZERO_HOP, GC_SWAP_DELAYED, GC_EPOCH_INCOMPLETE, GC_USB_BAD_COMMAND,
    GC_FORWARDED_0, GC_FORWARDED_1, GC_RMW_0, GC_RMW_1,
    GC_READOUT_WORDS, GC_EPOCHS, GC_MALFORMED_LENGTH, GC_RESERVED
  } global_counter_e;

  // ---------------------------------------------------------------- MAC to parser
  typedef struct packed {
    logic        status;
    logic        sop;
    logic [1:0]  nbytes_m1;
    logic [31:0] data;
  } mac_word_t;

  localparam int ST_FCS_BAD  = 16;
  localparam int ST_RX_ER    = 17;
  localparam int ST_ABORTED  = 18;
  localparam int ST_RUNT     = 19;
  localparam int ST_OVERSIZE = 20;

  // ---------------------------------------------------------------- parser to lane
  typedef struct packed {
    logic [15:0] switch_id;
    logic        wide;
    logic [31:0] ingress;
    logic [31:0] egress;
  } hop_slot_t;

  typedef struct packed {
    logic [5:0]          slot;
    logic [3:0]          hops;
    logic [KEY_BITS-1:0] key;
  } desc_t;

  // ---------------------------------------------------------------- lane to flow table
  typedef struct packed {
    logic [KEY_BITS-1:0] key;
  } flow_req_t;

  typedef struct packed {
    logic                 placed;
    logic [FLOW_BITS-1:0] flow;
    logic                 tag;
  } flow_rsp_t;

  // ---------------------------------------------------------------- lane to engines
  typedef struct packed {
    logic [SRAM_AW-1:0] addr;
    logic               is_max;
    logic               q_valid;
    logic [17:0]        q_code;
    logic               l_valid;
    logic [17:0]        l_code;
    logic               id_valid;
    logic [15:0]        id;
  } rmw_req_t;

  // ---------------------------------------------------------------- lane to trackers
  typedef struct packed {
    logic [31:0]          latency;
    logic                 unplaced;
    logic [FLOW_BITS-1:0] flow;
    logic [26:0]          stamp;
  } trk_entry_t;

  typedef struct packed {
    logic       tag;
    logic [3:0] group;
    trk_entry_t entry;
  } trk_event_t;

  // ---------------------------------------------------------------- key fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] key_dst_ip(input logic [KEY_BITS-1:0] key);
    return key[71:40];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_on UNUSEDPARAM */

endpackage
