# Place and Route Runs

## 1 Builds

Both variants were synthesized at commit 6b58279 (`make synth-a synth-b`) and placed and routed with nextpnr-ecp5 0.11.1 on four seeds each:

    PLACER=static RUN_SUFFIX=_static flow/pnr.sh <a|b> <seed>

which is `flow/pnr.sh <a|b> <seed>` from commit b235318 on (its placer default became static, and nothing else changed). Each run is `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed N` with `constraints/tsa.lpf`, `flow/floorplan.py` before placement and `flow/dump_placement.py` after routing, and no allow-fail or allow-unconstrained option. The committed seed is 1. After routing, `flow/check_timing.py` compares every clock with its target, `flow/check_crossings.py` bounds every Gray pointer bus by 80% of its source period in the routed SDF, and `flow/check_fill.py` checks every shell region against 70%.

The results per seed are listed in the next table, in MHz for the clocks. The receive column gives the slowest of the eight receive clocks.

| Variant | Seed | clk_core (90) | clk_tx (125) | rx slowest (125) | usb_clk (60) | Gray buses | Region fill, worst | Result |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 94.43 | 192.72 | 156.27 | 146.31 | 20 of 20 pass | 67.0% (host, LUT) | every check met |
| A | 2 | not finished | | | | | | still in strict legalisation after 55 min, stopped |
| A | 3 | 97.74 | 178.95 | 151.91 | 148.46 | 20 of 20 pass | 70.3% (mac_right, LUT) | timing met, region fill over 70% |
| A | 4 | 100.93 | 193.80 | 160.57 | 140.88 | 20 of 20 pass | 65.4% (host, LUT) | every check met |
| B | 1 | 97.90 | 136.89 | 144.95 | 157.80 | 36 of 36 pass | 60.9% (mac_right, LUT) | every check met |
| B | 2 | 102.25 | 146.80 | 133.94 | 150.17 | 36 of 36 pass | 62.0% (host, LUT) | every check met |
| B | 3 | 105.91 | 153.00 | 136.71 | 148.68 | 36 of 36 pass | 68.0% (mac_right, LUT) | every check met |
| B | 4 | 96.01 | 147.15 | 136.82 | 149.52 | 36 of 36 pass | 60.6% (mac_right, LUT) | every check met |

The utilization of the seed-1 builds, as nextpnr reports it, is given in the next table.

| Variant | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | IOLOGIC + SIOLOGIC | EHXPLLL |
|---|---|---|---|---|---|---|
| A | 37,984 of 83,640 (45%) | 33,753 (40%) | 390 | 138 of 208 (66%) | 206 | 2 |
| B | 32,724 of 83,640 (39%) | 27,437 (32%) | 238 | 130 of 208 (62%) | 206 | 2 |

The placement of each seed-1 build is drawn in `placement_a.png` and `placement_b.png` by `tools/placement_png.py`. Orange is the receive MACs, red the host side, grey the SRAM controllers and pins, purple the update engines, green the flow table, dark orange the trackers, light and dark blue the parsers and hop lanes, and pink the forwarding units of variant B.

## 2 How the Flow Got Here

The first runs failed, and each failure decided part of the flow. The runs are listed in the next table in the order they were made.

| Netlist | Placer and regions | Result | Cause | Fix |
|---|---|---|---|---|
| 89fd23c (variant A) | static, all shell cells in regions | host region 106% full before placement | the host side needs 5,011 LUTs against the 2,500 estimate | host region widened to x 1 to 40 |
| 89fd23c | static, all shell cells | strict legalisation did not end in 60 min (seeds 1 and 2, stopped) | region constraints on LUT clusters | see below |
| 89fd23c | analytic (heap), all shell cells | no legal site for a carry-chain LUT, then for an SRAM controller LUT once clusters followed their named cells | as above | only flip-flops and block RAMs held in regions |
| 89fd23c | static, no regions | routed, every clock met, clk_core 94.52 MHz, 20 Gray buses pass | (not a floorplanned build) | none |
| 89fd23c | static, flip-flops and block RAMs in regions | clk_core 69.03 MHz, FAIL | 11.3 ns of routing on a path from the host's readout engine through bank B's combinational ready and back, across the chip | readout port of each bank registered in both directions (6b58279) |
| 6b58279 (variant B) | heap, flip-flops and block RAMs | no legal site for a carry-chain LUT on all four seeds | the analytic placer's legaliser | static placer for every build (b235318) |
| 6b58279 | static, flip-flops and block RAMs | the builds of section 1 | | |

The critical path of the failing floorplanned build, from its report:

    Info:   clk-to-q  0.40  0.40 Source u_host.u_readout_engine.state_TRELLIS_FF_Q.Q
    Info:    routing  2.99  8.31 Net u_bank_a.u_ctrl.read_slot_..._Z[3] (54,16) -> (112,26)
    Info:    routing  3.42 11.90 Net u_bank_b.io_we_TRELLIS_FF_Q_DI[2] (112,26) -> (34,28)
    Info: 3.20 ns logic, 11.29 ns routing
    ERROR: Max frequency for clock '$glbnet$clk_core': 69.03 MHz (FAIL at 90.00 MHz)

The last lines of the seed-1 build of variant B:

    Info: Max frequency for clock '$glbnet$clk_core': 97.90 MHz (PASS at 90.00 MHz)
    Info: Max delay posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$clk_core : 1.40 ns
    Info: Max delay posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$clk_core : 1.36 ns
    Info: Router1 time 464.41s

## 3 Not Checked

nextpnr-ecp5 reports setup timing only, so hold was not analyzed. The receive sampling windows of the GR_PCLK ports were not checked, because the post-route window check is not built. The interface budgets of `doc/io_budget.rst` are not part of the nextpnr timing, and the SRAM turnaround and the USB receive hold do not close with their assumed figures.
