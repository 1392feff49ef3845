// ============================================================================
// rx_status_count.sv : receive counters of a port that is not analyzed
// ============================================================================

module rx_status_count
  import tsa_pkg::*;
(
  input  logic                rst_n,

  input  logic                mac_valid,
  output logic                mac_ready,
  // Start and byte count of a data word don't matter to a status count
  /* verilator lint_off UNUSEDSIGNAL */
  input  mac_word_t           mac_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                clock_lost,

  output logic [PORT_CNT-1:0] port_events,
  output logic [15:0]         port_bytes
);

  logic status_seen;

  assign mac_ready   = rst_n;
  assign status_seen = mac_valid && mac_word.status;

  always_comb begin
    port_events                = '0;
    port_events[PC_RX_FRAMES]  = status_seen;
    port_events[PC_RX_BYTES]   = status_seen;
    port_events[PC_FCS_BAD]    = status_seen && mac_word.data[ST_FCS_BAD];
    port_events[PC_RX_ER]      = status_seen && mac_word.data[ST_RX_ER];
    port_events[PC_RUNT]       = status_seen && mac_word.data[ST_RUNT];
    port_events[PC_OVERSIZE]   = status_seen && mac_word.data[ST_OVERSIZE];
    port_events[PC_ABORTED]    = status_seen && mac_word.data[ST_ABORTED];
    port_events[PC_CLOCK_LOST] = clock_lost;
    port_bytes                 = mac_word.data[15:0];
  end

endmodule
