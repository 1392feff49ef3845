# Hold Check: Write Clock Path of the Distributed RAMs

## 1 Cause

nextpnr-ecp5 0.11.1 gives a distributed RAM slice hold checks on its write port but no arc from the write clock WCK to the read output F. `flow/check_hold.py` of e71e1a4 timed a RAM output only through its read address arcs, so a write that changes the word being read was not timed for hold. This concerned the 1,560 RAM outputs of variant A and the 952 of variant B.

## 2 Fix

From 03275ed the check launches every RAM output from the clock at its WCK pin with the least write clock to output delay of the Trellis cell timing, and times it to every hold endpoint of the same clock root (Clock and Reset Plan, section 5.3). The figure is read at run time from `ECP5/timing/speed_8/cells.json` of the database beside ecppack. It is the min column of the SDPRAME entry WCK to F0, 706 ps (F1 gives 708 ps). The database has a min:typ:max triple per arc and no separate fast corner. The RAM hold checks of the SDF must equal the SDPRAME figures of the same file, which refuses cell timing of another speed grade, and a missing file fails the check. The RAM section of the report names each failing output, gives the worst slack per clock root and names each output read only in another clock root. From 0a3c36b `tools/pnr_table.py` requires the section.

The hold plant gains `u_ram`, written on the undelayed clock and read into the flop `captured` on the delayed clock. Its read address comes from the delayed clock, so only the write clock path violates.

## 3 Runs

The eight builds of release 1.2 were checked again from their SDFs, and the plant was routed and checked by `make hold-plant`:

    python3 flow/check_hold.py <release build>/design.sdf
    make hold-plant

Each release check took 17.6 to 21.6 s. The section of variant B seed 1 reads:

    ok   ram u_clocks.u_pll_core/CLKOP                   821 outputs    worst hold slack   0.572 ns  at g_port[0].g_analyzed.u_lane.g_bank[0].out_request_TRELLIS_FF_Q_3/DI  from g_port[0].g_analyzed.u_lane.results.0.0$DPRAM_COMB0
    ok   ram u_clocks.u_pll_tx/CLKOP                      48 outputs    worst hold slack   1.754 ns  at g_port[1].g_forward.u_forward.u_tx.slot_late_TRELLIS_FF_Q/DI  from g_port[1].g_forward.u_forward.u_tx.due.0.2$DPRAM_COMB3
    # end of distributed RAM read outputs: 952 outputs, 869 timed, 4 read on other clock roots only, 79 unconnected, 0 reaching no hold check

The plant gives:

    FAIL ram u_ram$DPRAM_COMB0/F  worst hold slack -13.331 ns  at captured_TRELLIS_FF_Q/DI

The results before and after the change are compared in the next table.

| Input | Check of e71e1a4 | Check of 03275ed |
|---|---|---|
| A, seeds 1 to 4 | RAM write clock paths not timed, worst slack 0.358 to 0.359 ns | 1,429 RAM outputs timed in clk_core, worst 0.572 ns, 131 unconnected; other lines unchanged |
| B, seeds 1 to 4 | RAM write clock paths not timed, worst slack 0.359 ns | 821 timed in clk_core (worst 0.572 ns) and 48 in clk_tx (worst 1.636 to 1.833 ns), 4 read on clk_tx behind a receive clock, 79 unconnected; other lines unchanged |
| hold plant | `captured` timed from its read address only, no line for the path | fails at -13.331 ns, 0 passed, 2 failed |

## 4 Not Checked

The builds were not routed again, so the RAM results are those of the release 1.2 SDFs. The bound rests on nextpnr's zero-delay global clock network and on the Trellis figure, which has not been compared with the vendor's timing model. Write and capture edges are not matched, so a RAM written on the falling edge (WCKMUX INV) is timed as if on the rising edge. `flow/check_io_window.py` builds the same graph without the RAM launch, so a RAM output that reached an output pad would not be timed there. A walk of the seed 1 SDFs of both variants through the combinational arcs found no RAM output that reaches a pad or an I/O register.
