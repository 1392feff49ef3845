// ============================================================================
// ecp5_bb.v : black-box ports of ECP5 cells missing from cells_bb.v
// ============================================================================

// read_slang needs the ports of BB, which yosys defines only in its
// simulation library. synth_ecp5 maps the black box to TRELLIS_IO.
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
