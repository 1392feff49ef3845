# Place and Route Runs

## 0 Release 1.4 Builds

Both variants were built at fe04ddd, release 1.4, by `make full` from a clean clone (`runs/release.md`, section 1), on four seeds each. The RTL, constraints and floorplan are those of release 1.3 (`git diff f7dd40a fe04ddd -- rtl constraints flow/floorplan.py flow/regions.py flow/synth.sh` prints nothing), and nextpnr gave the same clock figures on every seed. The post-route checks are those of fe04ddd: the Gray-bus minimum of variant B is 36 (Clock and Reset Plan, section 4), and both SRAM turnarounds are taken at the SRAM pins with the trace delay on the FPGA driver (I/O Timing Budget, section 5.4). The results are listed in the next table (`python3 tools/pnr_table.py`), in MHz for the clocks and ns for the margins.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 92.3 | 247.0 | 112.6 | 173.5 | 0.359 | 20 / 1.68 | 101 | 0.32 | 1.27 | 6.64 | 1.02 | 61.6% | 1409 | pass |
| A seed 2 | clk_core 87.74 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1916 | 1 failed |
| A seed 3 | 94.7 | 220.2 | 104.2 | 180.2 | 0.359 | 20 / 1.64 | 101 | 0.45 | 1.27 | 6.64 | 1.16 | 61.6% | 1409 | pass |
| A seed 4 | 106.4 | 244.2 | 104.2 | 174.3 | 0.359 | 20 / 1.74 | 101 | 0.32 | 1.27 | 6.64 | 1.30 | 61.6% | 1272 | pass |
| B seed 1 | 104.8 | 151.0 | 113.5 | 143.1 | 0.359 | 36 / 1.88 | 137 | 0.45 | 1.27 | 6.64 | 1.22 | 55.8% | 912 | pass |
| B seed 2 | 109.2 | 134.2 | 115.5 | 138.6 | 0.359 | 36 / 1.97 | 137 | 0.45 | 1.27 | 6.64 | 1.48 | 55.8% | 773 | pass |
| B seed 3 | 107.0 | 149.8 | 136.4 | 140.2 | 0.359 | 36 / 1.64 | 137 | 0.45 | 1.27 | 6.64 | 1.29 | 55.8% | 793 | pass |
| B seed 4 | 107.7 | 158.8 | 125.6 | 134.1 | 0.359 | 36 / 1.97 | 137 | 0.50 | 1.27 | 6.64 | 1.27 | 55.8% | 863 | pass |

Variant A seed 2 missed clk_core at 87.74 MHz, as known issue 2 listed before the run. nextpnr routed it and wrote its SDF, then ended with an error for the missed clock, so `flow/pnr.sh` ran no checks and the table calls it not routed to the end. The five checks were run by hand on its SDF and netlist with the arguments of `flow/pnr.sh`. check_timing failed on clk_core alone, and the others passed: hold 0.359 ns, 20 Gray buses (longest 1.68 ns) and 102 single-bit crossings, RGMII 0.32 ns, SRAM 1.27 ns, turnarounds 9.78 and 6.64 ns, USB 1.29 ns, fill 61.6%. The seven other builds pass every check. Every build of A found 20 Gray buses and 102 single-bit crossings, and every build of B 36 and 138, so each count equals its minimum. The single-bit column leaves out the mdio pin, which is reported as a pin source and left to the I/O budget. The turnaround column gives the write-then-read margin, 6.64 ns on every build, and the read-then-write margin is 9.78 ns. The placement pictures `placement_a.png` and `placement_b.png` are those of the seed 1 builds of this run.

### 0.1 Release 1.3 Builds

Both variants were built at f7dd40a, release 1.3, by `make full` from a clean clone (`runs/release.md`, section 2), on four seeds each with the whole shell held in its regions (`doc/floorplan.rst`). The results are listed in the next table, in MHz for the clocks and ns for the margins.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 92.3 | 247.0 | 112.6 | 173.5 | 0.359 | 20 / 1.68 | 101 | 0.32 | 1.27 | 7.44 | 1.02 | 61.6% | 1447 | pass |
| A seed 2 | clk_core 87.74 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1962 | 1 failed |
| A seed 3 | 94.7 | 220.2 | 104.2 | 180.2 | 0.359 | 20 / 1.64 | 101 | 0.45 | 1.27 | 7.44 | 1.16 | 61.6% | 1518 | pass |
| A seed 4 | 106.4 | 244.2 | 104.2 | 174.3 | 0.359 | 20 / 1.74 | 101 | 0.32 | 1.27 | 7.44 | 1.30 | 61.6% | 1421 | pass |
| B seed 1 | 104.8 | 151.0 | 113.5 | 143.1 | 0.359 | 36 / 1.88 | 137 | 0.45 | 1.27 | 7.44 | 1.22 | 55.8% | 1062 | pass |
| B seed 2 | 109.2 | 134.2 | 115.5 | 138.6 | 0.359 | 36 / 1.97 | 137 | 0.45 | 1.27 | 7.44 | 1.48 | 55.8% | 922 | pass |
| B seed 3 | 107.0 | 149.8 | 136.4 | 140.2 | 0.359 | 36 / 1.64 | 137 | 0.45 | 1.27 | 7.44 | 1.29 | 55.8% | 895 | pass |
| B seed 4 | 107.7 | 158.8 | 125.6 | 134.1 | 0.359 | 36 / 1.97 | 137 | 0.50 | 1.27 | 7.44 | 1.27 | 55.8% | 988 | pass |

Variant A seed 2 missed clk_core at 87.74 MHz, as known issue 2 listed before the run, and its checks did not run. The seven other builds pass every check. Section 1 below keeps the release 1.2 builds.

The turnaround column of this section and of the sections below was printed by `flow/check_io_window.py` before fe04ddd, which took the write-then-read margin with the FPGA driver's turn-off at the FPGA pin. Taken at the SRAM pin, as the I/O Timing Budget, section 5.4, gives it, each of those margins is 0.80 ns smaller (7.44 ns printed, 6.64 ns at the SRAM pin). Those runs also asked variant B for only 28 Gray buses, and each found 36.

## 1 Builds

Both variants were synthesized and placed and routed at commit ceafab9, release 1.2, by `make full`, run from a clean clone (`runs/release.md`), on four seeds each. Each build is

    flow/pnr.sh <a|b> <seed>

which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed N` with `constraints/tsa.lpf`, `flow/floorplan.py` before placement and `flow/dump_placement.py` after routing, and no allow-fail or allow-unconstrained option. The committed seed is 1, and the time limit was the default of 3,600 s (`PNR_TIME_LIMIT`). `flow/pnr.sh` runs no check when nextpnr reports a missed clock, so such a row would give only the failing clock. After routing, `flow/pnr.sh` runs five checks on the routed SDF and reports: `check_timing.py` (every clock against its target), `check_hold.py` (min-delay hold per clock root, with the outputs without an SDF arc classed by type and pin), `check_crossings.py` (every Gray pointer bus under 80% of its source period, every single-bit crossing and reset release under the faster period, at least 102 single-bit crossings in A and 138 in B), `check_io_window.py` (RGMII receive windows per port, SRAM phase window and turnarounds, USB setup and hold, with the assumed figures of the I/O Timing Budget) and `check_fill.py` (every shell region at most 70% full). The table is written by `python3 tools/pnr_table.py`; each interface column gives the smallest margin, and fill gives the fullest region.

The shell floorplan is that of release 1.0. `git diff 7b5f956 ceafab9 -- flow/floorplan.py constraints/tsa.lpf` prints nothing, and `flow/regions.py` gained only the optional cut regions of section 3.2, which `SHELL_REGIONS=cut` selects and the release did not use.

The results per seed are listed in the next table, in MHz for the clocks and in ns for the margins. The single-bit column counts the crossings that passed besides the mdio pin, which is left to the I/O budget, so 101 and 137 here meet the minimums of 102 and 138.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 93.6 | 192.8 | 123.1 | 143.0 | 0.359 | 20 / 2.40 | 101 | 0.50 | 1.27 | 7.44 | 1.28 | 76.5% | 1013 | 1 failed |
| A seed 2 | 95.1 | 181.8 | 123.0 | 149.3 | 0.359 | 20 / 2.19 | 101 | 0.18 | 1.27 | 7.44 | 1.75 | 76.4% | 1059 | 1 failed |
| A seed 3 | 94.8 | 195.8 | 112.6 | 175.3 | 0.359 | 20 / 2.16 | 101 | 0.32 | 1.27 | 7.44 | 1.25 | 74.6% | 917 | 1 failed |
| A seed 4 | 96.8 | 191.5 | 114.0 | 169.7 | 0.358 | 20 / 2.34 | 101 | 0.44 | 1.27 | 7.44 | 1.50 | 71.5% | 1086 | 1 failed |
| B seed 1 | 100.4 | 131.2 | 124.2 | 140.4 | 0.359 | 36 / 1.96 | 137 | 0.45 | 1.27 | 7.44 | 1.14 | 66.5% | 621 | pass |
| B seed 2 | 92.5 | 140.8 | 120.6 | 147.9 | 0.359 | 36 / 2.14 | 137 | 0.50 | 1.27 | 7.44 | 0.37 | 66.7% | 637 | pass |
| B seed 3 | 100.0 | 139.2 | 118.5 | 149.8 | 0.359 | 36 / 2.09 | 137 | 0.50 | 1.27 | 7.44 | 0.81 | 67.7% | 614 | pass |
| B seed 4 | 100.5 | 137.2 | 106.1 | 141.4 | 0.359 | 36 / 2.17 | 137 | 0.50 | 1.27 | 7.44 | 0.21 | 66.3% | 581 | pass |

Every clock meets its target on all eight builds, hold is positive everywhere, and every crossing and interface margin passes. clk_core runs from 93.6 to 96.8 MHz in A and from 92.5 to 100.5 MHz in B, against 92.7 to 101.7 and 98.0 to 105.2 MHz at release 1.1. The smallest USB margin is the RXF# setup of 0.21 ns on B seed 4, with the flags' DELAYG at 8 taps (I/O Timing Budget, section 6). The only failing check is region fill in variant A: application LUTs fill the host region to 71.5 to 76.5% of its LUT sites (Floorplan, section 7). Variant B passes every check on every seed. The seconds column is each build's own time; the eight builds ran side by side with the long simulations of `make full`.

The utilization of the seed 1 builds, as nextpnr reports it, is given in the next table.

| Variant | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | IOLOGIC + SIOLOGIC | EHXPLLL |
|---|---|---|---|---|---|---|
| A | 40,495 of 83,640 (48%) | 35,891 (42%) | 390 | 138 of 208 (66%) | 133 + 86 | 2 |
| B | 35,099 of 83,640 (41%) | 29,635 (35%) | 238 | 130 of 208 (62%) | 133 + 86 | 2 |

The placement of each seed 1 build is drawn in `placement_a.png` and `placement_b.png` by `tools/placement_png.py`. Orange is the receive MACs, red the host side, grey the SRAM controllers and pins, purple the update engines, green the flow table, dark orange the trackers, light and dark blue the parsers and hop lanes, and pink the forwarding units of variant B.

The seed 1 bitstreams were packed with USERCODE and boot address into the dual-boot image, which `tools/check_flash.py` passed:

    ok   golden: 13294 of 13294 frames close with a CRC check
    ok   primary: 13294 of 13294 frames close with a CRC check
    ok   golden next boot address 0x800000 is 0x800000
    ok   primary next boot address 0x000000 is 0x000000
    23 passed, 0 failed

### 1.1 Builds of 7b5f956, release 1.1

The results per seed are listed in the next table, in MHz for the clocks and in ns for the margins. The single-bit column counts the crossings that passed besides the mdio pin, which is left to the I/O budget.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 96.3 | 184.0 | 125.3 | 168.1 | 0.317 | 20 / 2.17 | 100 | 0.32 | 1.27 | 7.44 | 1.00 | 72.8% | 1422 | 1 failed |
| A seed 2 | 101.7 | 201.0 | 137.9 | 166.6 | 0.359 | 20 / 1.85 | 100 | 0.50 | 1.27 | 7.44 | 1.49 | 75.1% | 1084 | 1 failed |
| A seed 3 | 92.7 | 184.7 | 126.5 | 161.0 | 0.359 | 20 / 2.27 | 100 | 0.32 | 1.27 | 7.44 | 1.24 | 71.9% | 1157 | 1 failed |
| A seed 4 | 95.0 | 204.4 | 121.2 | 171.6 | 0.359 | 20 / 1.71 | 100 | 0.18 | 1.27 | 7.44 | 0.87 | 75.7% | 1106 | 1 failed |
| B seed 1 | 98.6 | 135.5 | 123.4 | 153.8 | 0.359 | 36 / 1.74 | 136 | 0.50 | 1.27 | 7.44 | 1.45 | 66.9% | 674 | pass |
| B seed 2 | 100.9 | 135.7 | 127.7 | 154.2 | 0.359 | 36 / 2.21 | 136 | 0.50 | 1.27 | 7.44 | 1.62 | 65.3% | 756 | pass |
| B seed 3 | 98.0 | 133.2 | 121.7 | 155.8 | 0.359 | 36 / 2.36 | 136 | 0.50 | 1.27 | 7.44 | 1.57 | 64.3% | 735 | pass |
| B seed 4 | 105.2 | 132.2 | 126.9 | 150.0 | 0.359 | 36 / 2.09 | 136 | 0.45 | 1.27 | 7.44 | 1.85 | 65.5% | 766 | pass |

Every clock meets its target on all eight builds, hold is positive everywhere, and every crossing and interface margin passes. clk_core runs from 92.7 to 101.7 MHz in A and from 98.0 to 105.2 MHz in B, against 92.0 to 96.8 and 94.5 to 103.0 MHz at release 1.0. The only failing check is region fill in variant A: application LUTs fill the host region to 71.9 to 75.7% of its LUT sites (Floorplan, section 7). Variant B passes every check on every seed. The seconds column is each build's own time; the eight builds ran side by side with the long simulations of `make full`.


### 1.2 Builds of cd96cb0, release 1.0

The builds of release 1.0 were made by `make full` from a clean clone of cd96cb0 with the time limit raised to 5,400 s. Their results are listed in the next table.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 96.8 | 195.4 | 112.4 | 173.2 | 0.359 | 20 / 2.04 | 100 | 0.45 | 1.27 | 7.44 | 0.36 | 75.0% | 2181 | 1 failed |
| A seed 2 | 96.7 | 188.2 | 114.2 | 171.2 | 0.263 | 20 / 2.11 | 100 | 0.45 | 1.27 | 7.44 | 0.45 | 74.1% | 2404 | 1 failed |
| A seed 3 | 92.0 | 206.4 | 124.2 | 153.9 | 0.317 | 20 / 2.16 | 100 | 0.45 | 1.27 | 7.44 | 0.79 | 70.7% | 2312 | 1 failed |
| A seed 4 | 95.9 | 204.0 | 128.4 | 161.3 | 0.263 | 20 / 2.05 | 100 | 0.50 | 1.27 | 7.44 | 1.57 | 71.9% | 2638 | 1 failed |
| B seed 1 | 94.5 | 133.5 | 110.1 | 159.5 | 0.359 | 36 / 2.15 | 136 | 0.50 | 1.27 | 7.44 | 1.07 | 64.5% | 1476 | pass |
| B seed 2 | 102.7 | 142.2 | 124.2 | 151.3 | 0.359 | 36 / 2.21 | 136 | 0.45 | 1.27 | 7.44 | 1.13 | 66.9% | 1518 | pass |
| B seed 3 | 102.4 | 137.1 | 112.3 | 148.1 | 0.359 | 36 / 1.89 | 136 | 0.32 | 1.27 | 7.44 | 0.72 | 65.1% | 1545 | pass |
| B seed 4 | 103.0 | 140.1 | 130.8 | 154.7 | 0.358 | 36 / 2.31 | 136 | 0.45 | 1.27 | 7.44 | 1.50 | 67.0% | 1595 | pass |

### 1.3 Builds of 027678a and 8a333d7

The round before the tracker and host changes was run on commit 027678a with `RUN_SUFFIX=_r6 PNR_TIME_LIMIT=2700 flow/pnr.sh <a|b> <seed>`. Its results are listed in the next table. `make full` at 8a333d7, whose netlists are byte-identical to those of 027678a, reproduced every figure of the table; only the run times differ (1,885 to 2,798 s on a loaded machine).

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 92.4 | 182.5 | 124.6 | 156.4 | 0.359 | 20 / 1.91 | 100 | 0.32 | 1.27 | 7.44 | 0.76 | 81.3% | 1498 | 1 failed |
| A seed 2 | 96.4 | 183.9 | 121.8 | 156.7 | 0.359 | 20 / 1.82 | 100 | 0.45 | 1.27 | 7.44 | 0.69 | 76.2% | 1386 | 1 failed |
| A seed 3 | 96.6 | 197.9 | 118.4 | 150.8 | 0.359 | 20 / 1.87 | 100 | 0.32 | 1.27 | 7.44 | 0.66 | 80.4% | 1395 | 1 failed |
| A seed 4 | 93.4 | 178.9 | 117.4 | 170.6 | 0.359 | 20 / 1.68 | 100 | 0.18 | 1.27 | 7.44 | 1.16 | 77.8% | 2060 | 1 failed |
| B seed 1 | 90.6 | 129.2 | 126.5 | 150.2 | 0.359 | 36 / 1.51 | 136 | 0.45 | 1.27 | 7.44 | 1.13 | 65.6% | 1432 | pass |
| B seed 2 | 95.7 | 136.1 | 128.4 | 142.1 | 0.317 | 36 / 1.65 | 136 | 0.18 | 1.27 | 7.44 | 1.03 | 72.3% | 1169 | 1 failed |
| B seed 3 | 104.8 | 144.5 | 116.7 | 151.7 | 0.317 | 36 / 1.68 | 136 | 0.45 | 1.27 | 7.44 | 0.36 | 65.0% | 1289 | pass |
| B seed 4 | 101.4 | 139.2 | 127.8 | 157.9 | 0.317 | 36 / 1.69 | 136 | 0.45 | 1.27 | 7.44 | 1.18 | 65.1% | 1461 | pass |

Region fill failed on every seed of variant A and on variant B seed 2 there. The crossing check was rerun on all eight routed builds with the script of e020432, which bounds a reset release by the period of its request's clock; with the earlier bound the 40 ns por_n paths of variant A (9.6 ns) had failed against 8 ns.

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
| 6b58279 | static, flip-flops and block RAMs | A seeds 1, 3, 4 and B seeds 1 to 4 met every clock (clk_core 94.4 to 105.9 MHz); A seed 2 stalled in strict legalisation; A seed 3 filled mac_right to 70.3% | | the runs below |
| 60efd06 (A seed 2) | static, flip-flops and block RAMs | strict legalisation did not end in 36 min, stopped | one LSR net and one clock net per logic tile (Floorplan, section 7) | time limit on every run |
| 60efd06 (A seed 2) | static, no regions | routed in 1,536 s, clk_core 89.73 MHz | (not a floorplanned build) | none |
| 60efd06 with synchronous resets in LUTs (A seed 2) | static, flip-flops and block RAMs | legalised and routed in 1,577 s, clk_core 89.42 MHz, 32,765 LUT4 | fewer LSR nets, but 8,000 more LUT4 | not kept |
| 60efd06 and later, 6 runs (A seed 1) | whole shell in regions, LUTs included, with and without the application held out | none left legalisation (Floorplan, section 7) | not found for LUT clusters | flip-flop and block RAM constraint kept |
| working tree of 7ff4f92 to c2c1fcf (A and B seed 1, `_r1`) | static, flip-flops and block RAMs | B: every clock met (clk_core 96.39 MHz), every RGMII port closed; A: clk_core 88.83 MHz | the RMW arbiter's grant update waited for the engine's handshake gate, 7.2 ns of routing | arbiter's own handshake gate (0a9913a) |
| 0a9913a (A seeds 1 to 4, B seed 2, `_r2`) | static, flip-flops and block RAMs | A seeds 1 and 4 had not left strict legalisation after 15 min; the others were stopped when the next netlist was ready | as for seed 2 above | none |
| 59c7911 (`_r3`) | static, flip-flops and block RAMs | every seed legalised; A clk_core 81.87 to 84.11 MHz on all four seeds; B seed 1 88.88, seed 3 88.07, seed 4 rgmii_rxc[0] 124.64 MHz; B seed 2 met every clock but filled host to 70.0% and kept -0.02 ns setup on RXF# | counter sum over eight lanes into the counter add (11.9 ns); arbiter grant through the engine's ready (11.35 ns); forwarding strip compare into the FIFO write enable (8.02 ns at 125 MHz); 40 delay taps on RXF# | b37688c, e3f6b20, 4beadc3, 9b632a3 |
| 9b632a3 (`_r4`, six seeds) | static, flip-flops and block RAMs | A seed 3 clk_tx 121.09 MHz; A seeds 1 and 4 clk_core 86.60 and 79.00 MHz, B seed 1 85.72 MHz; B seeds 3 and 4 met every clock | transmit reset net across the chip (7.4 ns of routing); the lane request through the arbiter's gate to the engine's capture enable (up to 11.2 ns of routing) | 4b885da, 1e9b7e6 |
| 4b885da (`_r5`) | static, flip-flops and block RAMs | A seeds 1, 3, 4 clk_core 85.11 to 87.27 MHz; B seed 2 rgmii_rxc[0] 114.42 MHz; B seeds 3 and 4 met every clock | the arbiter's grant logic pulled toward the host by the shared acceptance gate (3 ns routes); the MAC decode into the forwarding FIFO write (8.74 ns) | 436c147, 027678a |
| 027678a (`_r6`) and 8a333d7 | static, flip-flops and block RAMs | every clock met on every seed (section 1.1); out of context the tracker array and the host side missed 120 MHz | the heap compare behind the block RAM output; the register read decode and the counter select (`runs/units.md`) | cd96cb0 |
| cd96cb0 | static, flip-flops and block RAMs | the builds of section 1 | | |
| netlist of cd96cb0, built at 99a4f6a (A seeds 1 and 2, B seed 1, `_shell`) | static, whole shell with one region per packed cluster, application kept out | legalised in under a minute where timed; no build routed within 2,700 s | regions by cell name split 380 packed clusters across disjoint regions (section 3); with one region per cluster the placement is crowded outside the shell regions and does not route | flip-flop and block RAM constraint kept |

A normal build leaves strict legalisation within minutes and goes on to the annealing refinement (a_s1 of 60efd06):

    Info: overlap: COMB=10.0%, FF=3.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 47861 cells...
    Info: HPWL after legalise: 380267.000000 (delta: 47836.718750)
    Info: Running simulated annealing placer for refinement.

With the whole shell held in its regions, LUTs included (the third attempt of the floorplan, 275 clusters given the region of their majority, 5,970 LUT cells in host), the log ends at the same step and nothing follows for 37 min, when the run was stopped:

    Info: overlap: COMB=9.8%, FF=3.8%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 47903 cells...

The critical path of variant A seed 2 on 59c7911, from its report:

    Info:   clk-to-q  0.40  0.40 Source g_port[1].g_analyzed.u_lane.negative_delay_TRELLIS_FF_Q.Q
    Info:    routing  2.01 10.30 Net negative_carry_..._CCU2C_COUT_S0_LUT4_D_Z[3]
    Info:      setup  0.00 12.22 Source u_host.u_counter_block.pending_global[2]_TRELLIS_FF_Q_11.DI
    Info: 3.81 ns logic, 8.40 ns routing
    ERROR: Max frequency for clock '$glbnet$clk_core': 81.87 MHz (FAIL at 90.00 MHz)

## 3 Whole Shell by Cluster

The stall of the whole-shell attempts was traced in the source of nextpnr-ecp5 0.11.1 (Floorplan, section 2). The packer puts every flip-flop in one cluster with the LUT on its DI, a cluster is placed only where each member passes its own region, and the legaliser's site loop has no bound. The earlier attempts gave each cell the region of its name, and 380 clusters of variant A hold cells of two owners by name, mostly MAC-named LUTs on the host's counter flip-flops. Such a cluster has no legal site and circles.

`flow/floorplan_shell.py` (fd0595d, with a report line added in 51a4b19 that leaves the constraint unchanged) gives each packed cluster the region of its flip-flops and holds the application in the complement of the shell regions. The netlists were built at 99a4f6a, whose RTL and synthesis script are those of cd96cb0. The runs were

    make synth-a synth-b
    FLOORPLAN=flow/floorplan_shell.py FLOORPLAN_CLUSTERS=cell RUN_SUFFIX=_shell_cell PNR_TIME_LIMIT=1800 flow/pnr.sh a 1
    FLOORPLAN=flow/floorplan_shell.py RUN_SUFFIX=_shell PNR_TIME_LIMIT=2700 flow/pnr.sh <a 1|a 2|b 1>

The first run gives each cell the region of its owner, as the earlier attempts did, and was stopped after 15 min in strict legalisation. Its log ends at

    floorplan: 51352 clusters, 380 with cells of more than one owner, constrained by cell
    floorplan: split pair  host+mac_right                148  g_port[6].u_mac.u_monitor.clock_lost_..._9 u_host.u_counter_block.pending_bytes[1]_TRELLIS_FF_Q_2
    Info: overlap: COMB=10.0%, FF=3.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 51684 cells...

nextpnr logs nothing inside the site loop (its trace line is commented out), so the circling cell was not seen. It follows from the source that it is the first split cluster taken from the queue. With one region per cluster, variant A seed 1 went on at once:

    floorplan: region host        luts   5946 of   9672  61.5%  flip-flops   4076  42.1%  ram   4 of  17  sets  192  tiles   614 of  1209  chains  202 in   454 tiles, longest   5 of run  39  ok
    Info: Strict legalising 51684 cells...
    Info: HPWL after legalise: 524744.000000 (delta: 154453.937500)
    Info:     105000 |    19550      85318 |  241   751 |    121209|     115.36    2001.12|
    pnr: a seed 1 passed the time limit of 2700 s, FAIL

The results are compared with the committed floorplan in the next table. The placement figures of the first row come from a rerun of the same seed with `flow/floorplan.py` that was stopped before routing. It reproduced the host fill of 75.0% of the routed build of section 1. The fill by cluster was measured on a placement of variant A seed 1 stopped in the same way, and for the other builds it is the demand that the script reports, which is the fill because only the shell's own cells may enter its regions.

| Build | strict legalisation | wire after legalising | wire after annealing | clk_core estimate, MHz | routing | host LUT fill | clk_core routed, MHz |
|---|---|---|---|---|---|---|---|
| A seed 1, `floorplan.py` | not timed | 396,323 | 336,497 | 62.79 | routed (2,181 s, section 1) | 75.0% | 96.8 |
| A seed 1, by name | stopped at 15 min | | | | | | |
| A seed 1, by cluster | under 2.4 min from the start | 524,744 | 404,845 | 38.59 | 121,209 of 187,091 arcs left at 2,700 s | 61.5% | none |
| A seed 2, by cluster | under 20 s | 548,287 | 424,442 | 38.59 | 137,033 of 187,004 arcs left at 2,700 s | 61.5% | none |
| B seed 1, by cluster | under 1 min | 431,935 | 336,528 | 49.92 | 91,104 of 157,823 arcs left at 2,700 s | 56.0% | none |

Legalisation is fixed, and routing is the next obstacle. Both placements of variant A seed 1 were dumped before routing (`flow/dump_placement.py` run through `--pre-route` by a wrapper outside the repository, which also listed every arc of 20 tiles or more between driver and user, global clock nets excluded). By cluster the placer filled 2,302 tiles outside the shell regions with eight LUTs, against 1,585, and the arcs of 60 tiles or more rose from 3,856 to 5,362. The 1,493 tiles of sram_a and sram_b hold 74 LUTs and are closed to the application.

The region report of the script was seen to fail once: with the host rectangle cut to x 1 to 20 in a copy of `flow/regions.py` outside the worktree, `FLOORPLAN_CHECK_ONLY=1` printed `floorplan: region host luts 5946 of 4712 126.2% ... tiles 614 of 589 ... OVER` and exited with 1. `flow/check_fill.py` failed the placement of the committed floorplan (`host TRELLIS_COMB 7256 of 9672 75.0% OVER`, `9 passed, 1 failed`) and passed that by cluster.

No build by cluster routed, so timing, hold, the crossings, the I/O windows and the fill after routing were not checked for it, and A seeds 3 and 4 and B seeds 2 to 4 were not run. The legalisation of A seed 1 was not timed on its own, and the times given come from polling the logs every 10 s. The router's congestion was not mapped. The least tile count of the report is a lower bound and not what the greedy legaliser reaches. The script rebuilds the packer's clusters from the nets (carry and RAM ports, and DI driven by a LUT), because the Python interface of nextpnr does not expose them; that this matches the packer is shown only by the legalisation that followed. The owner of a cell without hierarchy in its name is a vote of its cluster or its nets. The next attempt proposed, which lets the application into sram_a and sram_b, has not been run.

### 3.1 Whole Shell with the SRAM Regions Open

The attempt named above was made at 5f54e55, whose RTL is that of b3921ed. `flow/floorplan_shell.py` gained `FLOORPLAN_OPEN`, which names shell regions that stay open to the application. Every packed cluster keeps one region, and with `FLOORPLAN_OPEN="sram_a sram_b"` the application is held out of host, mac_left and mac_right only. `flow/regions.py` is unchanged. The runs were

    make synth-a synth-b
    FLOORPLAN=flow/floorplan_shell.py FLOORPLAN_OPEN="sram_a sram_b" RUN_SUFFIX=_open flow/pnr.sh <a|b> 1

with the default time limit of 3,600 s, side by side. Both legalised, annealed and began routing:

    floorplan: 43672 clusters, 375 with cells of more than one owner, constrained by whole, open to the application: sram_a sram_b
    floorplan: region application luts  25256 of  64816  39.0%  flip-flops  21600  33.3%  ram 118 of 173  sets  319  tiles  2915 of  8102  ...  ok
    Info: Strict legalising 51710 cells...
    Info: HPWL after legalise: 458572.000000 (delta: 89186.312500)
    Info:   at iteration #10: temp = 0.000000, timing cost = 2232, wirelen = 397420

The state of the two builds when this record was written is given in the next table, against the attempt of section 3 (netlist of cd96cb0, so the figures only rank the placements).

| Build | strict legalisation | wire after legalising | wire after annealing | clk_core estimate, MHz | routing when recorded | checks |
|---|---|---|---|---|---|---|
| A seed 1, by cluster, SRAM closed (section 3) | under 2.4 min | 524,744 | 404,845 | 38.59 | 121,209 of 187,091 arcs left at 2,700 s | none |
| A seed 1, SRAM open | under 5 min | 458,572 | 387,942 | 50.88 | 181,957 of 187,316 arcs left at 46 s | not run |
| B seed 1, by cluster, SRAM closed (section 3) | under 1 min | 431,935 | 336,528 | 49.92 | 91,104 of 157,823 arcs left at 2,700 s | none |
| B seed 1, SRAM open | under 5 min | 396,927 | 327,978 | 47.87 | 112,021 of 158,364 arcs left at 120 s | not run |

Both builds had just begun routing, so whether they route and meets every clock is not known, no per-seed figure of clk_core, hold or fill exists, and A seeds 2 to 4 and B seeds 2 to 4 were not started. The constraint of both variants stays `flow/floorplan.py`. The second choice, sram_a and sram_b cut to the I/O band and the controllers, was not run. The fill check of `flow/pnr.sh` reads every shell region whole, so application cells that enter sram_a and sram_b count against its limit of 70%.

### 3.2 Routed Results with the SRAM Regions Open, and with Them Cut

The two builds of section 3.1 were run again on the netlists of 3e0998e (synthesized on that commit, `make synth-a synth-b`) and left to finish with the default time limit. Both routed and missed clk_core: variant A at 73.59 MHz in 1,304 s and variant B at 69.31 MHz in 2,951 s. The worst path of A crosses the device twice:

    Info:   clk-to-q  0.40  0.40 Source u_host.u_counter_block.ahead_TRELLIS_FF_Q_4.Q
    Info:    routing  1.95  2.35 Net u_host.u_counter_block.ahead[2] (39,45) -> (14,50)
    Info:    routing  4.42  6.95 Net g_port[0].u_mac.u_monitor.clock_lost_..._LUT4_Z_2_D[1] (14,50) -> (117,49)
    Info:    routing  4.06  13.29 Net g_port[7].u_mac.u_monitor.clock_lost_..._CCU2C_CIN_S0[2] (116,51) -> (40,42)
    Info: 1.85 ns logic, 11.73 ns routing

These LUTs compute the counter block's port counters and carry MAC names, so the owner by name put them in mac_left and mac_right. `FLOORPLAN_OWNER=registers` (2fdec22) gives a LUT the owner of the registers it reaches. With it and the SRAM regions still open, A seed 1 met every clock (90.74 MHz, 1,433 s) but its application flip-flops filled sram_b to 2,257 of 3,224 sites (70.0%, over the limit), and B seed 1 missed at 86.08 MHz, because a LUT of the counter select drives a net of more than 64 users, which the first version of the search left out. The search now follows every net, and `SHELL_REGIONS=cut` cuts sram_a and sram_b to the rows beside their pins, closed to the application. The eight builds ran side by side with

    SHELL_REGIONS=cut FLOORPLAN=flow/floorplan_shell.py FLOORPLAN_OWNER=registers RUN_SUFFIX=_cut flow/pnr.sh <a|b> <seed>

with the scripts of 4dcb6ac and the netlists of 3e0998e. The floorplan reported, for variant A:

    floorplan: owner of   679 LUTs from mac_left to host by the registers they reach
    floorplan: owner of   656 LUTs from mac_right to host by the registers they reach
    floorplan: 51378 clusters, 33 with cells of more than one owner, constrained by whole, owners by registers, open to the application: none
    floorplan: region host        luts   6582 of   9672  68.1%  flip-flops   4086  42.2%  ...  ok

The results are given in the next table. `flow/pnr.sh` at the time of the runs asked for the crossing minimums of the later bridge (102 and 138 single-bit crossings), one more than the netlists of 3e0998e hold, so the crossings were checked again with 101 and 137 (`flow/check_crossings.py ... --min-singles 101`), and all eight pass.

| Build | seconds | clk_core, MHz | largest fill | worst hold, ns | RXF# setup, ns | failing check |
|---|---|---|---|---|---|---|
| A seed 1 | 2,567 | 94.04 | 68.1% host LUTs | 0.263 | 0.696 | none |
| A seed 2 | 2,938 | 93.40 | 68.1% | 0.359 | 0.601 | none |
| A seed 3 | 1,972 | 89.23 | 68.1% | 0.359 | 0.593 | clk_core |
| A seed 4 | 2,628 | 102.64 | 68.1% | 0.358 | 1.474 | none |
| B seed 1 | 1,445 | 103.84 | 61.8% host LUTs | 0.359 | -0.107 | I/O window, RXF# |
| B seed 2 | 1,203 | 107.65 | 61.8% | 0.359 | 0.142 | none |
| B seed 3 | 879 | 104.52 | 61.8% | 0.359 | 1.046 | none |
| B seed 4 | 905 | 100.89 | 61.8% | 0.359 | 0.496 | none |

The RXF# miss of B seed 1 led to the DELAYG of RXF# and TXE# being cut from 24 to 8 taps (4f41110). On the same routed build, with the netlist's DEL_VALUE of the two flags set to 8 in a copy, `flow/check_io_window.py` gives 0.293 ns of setup and 2.389 ns of hold, 49 passed. A seed 3 misses on a flow-table path from (50,26) to (35,69) that runs along x = 41 beside the host region, 9.55 of its 11.21 ns in routing:

    Info:    routing  2.61  9.90 Net u_flow_table.accept (41,26) -> (38,68)
    Info: 1.65 ns logic, 9.55 ns routing

Seven of eight builds pass, so the cut regions do not become the shell constraint, and `flow/regions.py` keeps the regions of release 1.1 by default. The attempt is kept as `SHELL_REGIONS=cut` with `FLOORPLAN_OWNER=registers`. The limit of 70% stays a known issue with the committed floorplan's figures (`doc/floorplan.rst`, section 4.6). The builds were not repeated on the RTL of release 1.2.

### 3.3 Whole Shell Adopted

The miss of A seed 3 in section 3.2 comes from where the flow table was placed. Counted in tiles of 5 by 5 from `placement.csv`, the flow table of every seed of that round lay in two lobes, one beside host (x 40 to 54, y 15 to 45, 2,000 to 2,700 cells) and one under it (x 25 to 40, y 45 to 80, 1,300 to 1,700 cells between y = 46 and 69). The two met only at the corner of host at (40,45), so a path from one to the other ran along x = 41. The flow table sits there because it meets the host readout, the update engines and the lanes. host was moved so that the corner no longer cuts the flow table. It now ends at x = 34 and takes the rows from y = 2 that the cut of sram_a freed (x 1 to 34 and y 2 to 12 had held 651 application cells on A seed 3 of section 3.2). The demand report on the netlists of e71e1a4 (`make synth-a synth-b`, release 1.2 RTL with the later host program merges) shows that the old rectangle was already nearly full, so host had to grow in any case:

    old host (1,13)-(40,45)  floorplan: region host luts 6697 of 9672 69.2% ... ok
    new host (1,2)-(34,45)   floorplan: region host luts 6697 of 10824 61.9% ... ok

The eight builds of each layout ran side by side with `flow/pnr.sh <a|b> <seed>` on those netlists. Their clk_core figures are listed in the next table, in MHz.

| Layout | Commit | A1 | A2 | A3 | A4 | B1 | B2 | B3 | B4 |
|---|---|---|---|---|---|---|---|---|---|
| SRAM regions cut (section 3.2, netlists of 3e0998e) | 4dcb6ac | 94.04 | 93.40 | 89.23 | 102.64 | 103.84 | 107.65 | 104.52 | 100.89 |
| host (1,2)-(34,45) | 1be9b73 | 87.65 | 93.01 | 96.82 | 86.56 | 105.23 | 104.17 | 108.51 | 98.28 |
| as above, sram_b ended at y = 21 | 40cbbb8 | 88.51 | 95.68 | 88.72 | 93.75 | 100.93 | 101.71 | 102.28 | 98.64 |
| host (1,2)-(34,45), spare block RAM sites shared (adopted) | 5a4c85f | 90.98 | 94.37 | 83.93 | 89.06 | 104.34 | 106.95 | 102.88 | 100.62 |

With the new host rectangle the flow table of variant B seed 1 lay in one block (x 35 to 55, y 20 to 50) and that of variant A in two parts that share columns 35 to 40, and A seed 3 met 96.82 MHz. Two other seeds missed on new paths:

    A1  Net u_trackers.g_tracker[9].u_heap.base_address[4] (89,40) -> (89,69)     1.81
        Net u_trackers.g_tracker[9].u_heap.read_address[4] (89,69) -> (64,70)     1.60
        Info: 1.83 ns logic, 9.58 ns routing
    A4  Net rst_core_n (40,80) -> (6,14)                                          4.54
        Info: 1.76 ns logic, 9.79 ns routing

The tracker's logic lay at y 35 to 54 and its block RAM in row 70, because the flow table (70 block RAMs in variant A) and the 16 trackers (32) filled rows 22 and 46 in the right half. The shell uses 12 of the 36 block RAM sites inside its regions. The first try ended sram_b at y = 21 to free its four sites in row 22. A tracker then took them and placed its logic above and below sram_b (A3, 88.72 MHz), A1 still missed through the block RAM at (64,70), and the change was taken back. The second opens the spare block RAM sites of host, mac_left and mac_right to application block RAMs and keeps those of sram_b closed, which raises the application's sites from 172 to 204. The flow table then took 8 to 10 sites in host and the trackers' block RAMs in row 70 fell from up to 4 per build to at most 1, but the flow table's block RAMs at x = 84 and beyond did not fall (7 to 12 before, 9 to 14 after). A seed 1 and seed 2 met every check, and A seed 3 missed on a tracker whose two block RAMs were placed at (49,46) and (84,22), its logic split into two groups 45 columns apart. A seed 4 missed on the core reset:

    Net rst_core_n (18,81) -> (33,21)                                             3.62
    Net u_bank_a.u_io.reset (33,21) -> (121,95)                                   6.94
    Info: 0.68 ns logic, 10.55 ns routing

yosys merges the reset inverters of both SRAM I/O blocks into the LUT u_bank_a.u_io.reset. The owner search counts only fabric registers, so the few host registers on that net gave the LUT to host, and its net reaches an SRAM B pin of bank 4 at the far corner. The same route was the worst path of A seed 2 at 40cbbb8 (6.88 ns), which passed at 95.68 MHz. Each layout passed two of the four seeds of variant A, so the pass of the committed seed is not shown to come from the sharing of block RAM sites.

The layout of 5a4c85f was adopted, because the committed seed and one other seed of each variant pass every check. Its results, written by `python3 tools/pnr_table.py`, are listed in the next table, in MHz and ns as in section 1.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 91.0 | 224.7 | 126.1 | 172.0 | 0.359 | 20 / 1.74 | 101 | 0.50 | 1.27 | 7.44 | 1.37 | 61.9% | 1394 | pass |
| A seed 2 | 94.4 | 212.5 | 105.1 | 168.0 | 0.317 | 20 / 1.69 | 101 | 0.50 | 1.27 | 7.44 | 1.28 | 61.9% | 1158 | pass |
| A seed 3 | clk_core 83.93 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1365 | 1 failed |
| A seed 4 | clk_core 89.06 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1125 | 1 failed |
| B seed 1 | 104.3 | 173.1 | 121.1 | 141.6 | 0.359 | 36 / 1.66 | 137 | 0.50 | 1.27 | 7.44 | 1.64 | 56.3% | 682 | pass |
| B seed 2 | 107.0 | 162.5 | 117.9 | 156.7 | 0.359 | 36 / 1.66 | 137 | 0.45 | 1.27 | 7.44 | 1.15 | 56.3% | 720 | pass |
| B seed 3 | 102.9 | 166.8 | 119.0 | 140.9 | 0.317 | 36 / 1.99 | 137 | 0.50 | 1.27 | 7.44 | 1.42 | 56.3% | 659 | pass |
| B seed 4 | 100.6 | 172.1 | 119.5 | 149.6 | 0.359 | 36 / 1.84 | 137 | 0.45 | 1.27 | 7.44 | 1.47 | 56.3% | 732 | pass |

The fill of every build is that of host's LUT sites, 61.9% in A and 56.3% in B. Every region's fill equals the demand that the script reported, because only the shell's own cells enter its regions. The slowest build took 1,394 s, so the time limit of 3,600 s was kept. Variant A of 1be9b73 and 40cbbb8 ran with a limit of 5,400 s that was taken back before 5a4c85f, and no build came near 3,600 s (1,061 to 1,357 s). The diff against e71e1a4 is

    flow/pnr.sh:      -    --pre-place "${FLOORPLAN:-flow/floorplan.py}" \
                      +    --pre-place flow/floorplan.py \
    flow/regions.py:  -import os
                      -    ("sram_a",     1,   2, 110,  12,  r"^u_bank_a\.u_(ctrl|io)\."),
                      -    ("sram_b",   112,  13, 125,  45,  r"^u_bank_b\.u_(ctrl|io)\."),
                      -    ("host",       1,  13,  40,  45,  r"^u_host\."),
                      +    ("sram_a",    40,   2, 110,   5,  r"^u_bank_a\.u_(ctrl|io)\."),
                      +    ("sram_b",   112,  13, 125,  24,  r"^u_bank_b\.u_(ctrl|io)\."),
                      +    ("host",       1,   2,  34,  45,  r"^u_host\."),
                      -if os.environ.get("SHELL_REGIONS", "full") == "cut":
                      -    REGIONS = [("sram_a",  40,   2, 110,   5, ...), ("sram_b", 112,  13, 125,  24, ...)] + ...
                      -elif os.environ.get("SHELL_REGIONS", "full") != "full":
                      -    raise SystemExit(f"regions: SHELL_REGIONS is ..., not full or cut")

and `flow/floorplan.py` is `flow/floorplan_shell.py` of e71e1a4 with its selections fixed at the adopted values (`git diff --no-index -w` of the two, 37 lines in and 36 out):

    -CLUSTERS = os.environ.get("FLOORPLAN_CLUSTERS", "whole")
    -OPEN = set(os.environ.get("FLOORPLAN_OPEN", "").split())
    -OWNERS = os.environ.get("FLOORPLAN_OWNER", "name")
    -if OWNERS == "registers":
    -        region_of_cell[name] = owner[name] if CLUSTERS == "cell" else chosen
    +        region_of_cell[name] = chosen
    +SHARED_RAM_REGIONS = ("host", "mac_left", "mac_right")
    +    elif kind == "DP16KD" and region in SHARED_RAM_REGIONS:
    +        sites[APPLICATION][kind] += 1
    +        outside.append(bel)

The old `flow/floorplan.py` (flip-flops and block RAMs only) and `flow/floorplan_shell.py` are removed, so no environment setting selects another shell constraint, and the commands of sections 3 to 3.2 run only at their own commits. `FLOORPLAN_CHECK_ONLY=1` stays, which stops after the demand report. Its failing run on a host rectangle cut to x 1 to 20 is listed in `runs/checks.md`.

The checks of the eight builds of 40cbbb8 were run by hand with the commands of `flow/pnr.sh`, because `flow/pnr.sh` was edited while those builds ran and bash stopped reading it after nextpnr had ended. They give the verdicts of `flow/pnr.sh`: every check passed except clk_core on A seeds 1 and 3. `flow/pnr.sh` runs no check once nextpnr reports a missed clock, and `tools/pnr_table.py` then prints "not routed to the end", although nextpnr 0.11.1 finishes routing and writes the SDF and the placement first (`Info: Routing complete.` precedes the ERROR line). The checks of A seeds 3 and 4 of 5a4c85f and A seeds 1 and 4 of 1be9b73 were therefore run by hand with the commands of `flow/pnr.sh`. On each, crossings (122 passed), fill (10), hold (12) and the I/O windows (49) pass, and `check_timing.py` fails clk_core and the ERROR line (11 passed, 2 failed). Seeds 5 to 8 of variant A on 5a4c85f were run after the adoption, four builds side by side, to see how often the layout passes. All four passed every check, with clk_core at 94.08, 97.32, 96.01 and 93.11 MHz, worst hold 0.317 ns, RXF# setup 0.829 ns or more, host at 61.9% and 970 to 1,293 s each, so variant A passed six of eight seeds on 5a4c85f. The earlier layouts were not run on seeds 5 to 8.

### 3.4 Core Reset Registers, Port Event Slice and Heap Pairs

The adopted layout was run on the RTL with the switch IDs (9afff18), which adds a block RAM to each parser and 17 bits to the lane requests. Variant A then missed clk_core on the committed seed. Three of the four worst paths were the core reset, which left one flip-flop, passed the SRAM reset inverter that yosys shares between both banks, and ran on to the SRAM B pins at the far corner. The fourth was a tracker heap whose two block RAMs lay at (60,22) and (55,70):

    A1  Net rst_core_n (29,81) -> (34,7)                                          4.10
        Net u_bank_a.u_io.reset (34,7) -> (121,95)                                7.49
        Info: 0.68 ns logic, 11.58 ns routing                                     81.58 MHz
    A3  Net u_trackers.g_tracker[6].u_heap.read_address[3] (63,28) -> (55,70)     3.08
        Info: 1.83 ns logic, 9.19 ns routing                                      90.76 MHz

On e71e1a4 the worst path of A seed 1 ran inside the parser of port 7, from result_valid at (86,76) to its port_events register, which was placed beside the host counters at (52,48). Those of seeds 2 and 3 were tracker heaps split between block RAMs 35 to 45 columns apart (section 3.3).

Three changes were made. Every application unit and both SRAM banks now take the core reset through a flip-flop of their own in tsa_top (6b39742), one per MAC, one per parser and lane pair, one per RMW arbiter and bank, and one each for the flow table, the event arbiter and the trackers. yosys would merge these copies, so each is kept with a `keep` attribute. Every unit gets exactly one stage, so they all leave reset in the same cycle. The host keeps rst_core_n, because the usb side of its bridge must stop reading by the third usb edge after the assertion, and a host reset one cycle late failed reset_core_burst (Top-Level Test Runs, section 11). The port events and byte counts are registered once between the parsers and the host counters (6b39742). Finally, the floorplan script places the two block RAMs of each tracker heap at neighbouring sites in rows 46 and 22 from the right edge (Telemetry Sink Analyzer Floorplan, section 3), which were bound to their sites from 8d10b27 on.

The first round, on 9a10a87 (c831d7b adds only a check to the floorplan script), held each heap pair in a region of two sites. The annealer then stalled in its first iterations on five of the eight builds (A seeds 1 to 3, B seeds 2 and 4), which were stopped after 22 minutes. The three builds that ended passed every check, with clk_core at 99.93 MHz on A seed 4 and 96.56 and 98.75 MHz on B seeds 1 and 3. On 8d10b27 the block RAMs are bound to their sites before placement, and the annealer ran at its usual pace.

The clk_core figures of each round are listed in the next table, in MHz. The netlists are those of `flow/synth.sh` at each commit, and B was not run on 9afff18.

| Round | Commit | A1 | A2 | A3 | A4 | B1 | B2 | B3 | B4 |
|---|---|---|---|---|---|---|---|---|---|
| adopted layout, RTL before the switch IDs (section 3.3) | 5a4c85f | 90.98 | 94.37 | 83.93 | 89.06 | 104.34 | 106.95 | 102.88 | 100.62 |
| switch IDs, before the changes | 9afff18 | 81.58 | 93.26 | 90.76 | 92.93 | | | | |
| reset registers, slice, heap pairs in regions | 9a10a87 | stopped | stopped | stopped | 99.93 | 96.56 | stopped | 98.75 | stopped |
| reset registers, slice, heap pairs bound | 8d10b27 | 92.28 | **87.74** | 94.67 | 106.37 | 104.83 | 109.24 | 107.00 | 107.65 |

The builds of 9afff18, written by `python3 tools/pnr_table.py --suffix _base`, are listed in the next table in the units of section 1. Seed 1 stopped at the missed clock, so its checks were not run.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | clk_core 81.58 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1445 | 1 failed |
| A seed 2 | 93.3 | 248.2 | 111.4 | 149.9 | 0.359 | 20 / 1.44 | 101 | 0.37 | 1.27 | 7.44 | 1.10 | 61.8% | 1329 | pass |
| A seed 3 | 90.8 | 253.0 | 114.2 | 156.7 | 0.359 | 20 / 1.44 | 101 | 0.37 | 1.27 | 7.44 | 1.58 | 61.8% | 1418 | pass |
| A seed 4 | 92.9 | 242.2 | 123.3 | 160.0 | 0.317 | 20 / 1.62 | 101 | 0.45 | 1.27 | 7.44 | 1.15 | 61.8% | 1595 | pass |

The builds of 8d10b27, written by `python3 tools/pnr_table.py --suffix _r2`, are listed in the next table.

| Build | core MHz | tx MHz | usb MHz | rx MHz, worst | hold, ns | Gray buses / worst ns | single-bit | RGMII, ns | SRAM, ns | turnaround, ns | USB, ns | fill | seconds | result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| A seed 1 | 92.3 | 247.0 | 112.6 | 173.5 | 0.359 | 20 / 1.68 | 101 | 0.32 | 1.27 | 7.44 | 1.02 | 61.6% | 1066 | pass |
| A seed 2 | clk_core 87.74 MHz, not routed to the end |  |  |  |  |  |  |  |  |  |  |  | 1452 | 1 failed |
| A seed 3 | 94.7 | 220.2 | 104.2 | 180.2 | 0.359 | 20 / 1.64 | 101 | 0.45 | 1.27 | 7.44 | 1.16 | 61.6% | 1102 | pass |
| A seed 4 | 106.4 | 244.2 | 104.2 | 174.3 | 0.359 | 20 / 1.74 | 101 | 0.32 | 1.27 | 7.44 | 1.30 | 61.6% | 971 | pass |
| B seed 1 | 104.8 | 151.0 | 113.5 | 143.1 | 0.359 | 36 / 1.88 | 137 | 0.45 | 1.27 | 7.44 | 1.22 | 55.8% | 658 | pass |
| B seed 2 | 109.2 | 134.2 | 115.5 | 138.6 | 0.359 | 36 / 1.97 | 137 | 0.45 | 1.27 | 7.44 | 1.48 | 55.8% | 538 | pass |
| B seed 3 | 107.0 | 149.8 | 136.4 | 140.2 | 0.359 | 36 / 1.64 | 137 | 0.45 | 1.27 | 7.44 | 1.29 | 55.8% | 544 | pass |
| B seed 4 | 107.7 | 158.8 | 125.6 | 134.1 | 0.359 | 36 / 1.97 | 137 | 0.50 | 1.27 | 7.44 | 1.27 | 55.8% | 631 | pass |

Seven of the eight builds of 8d10b27 passed every check, and the committed seed rose from 81.58 to 92.28 MHz, so the sign-off rule is met in both variants. A seed 2 missed clk_core at 87.74 MHz after 1,452 s, most of it in routing with about 13,000 overused arcs, and its checks were not run. On A seeds 1, 2 and 3 the worst path is now the lookup handshake of a lane with the flow table, which passes the host's admit flag from the register file and returns to the lane:

    A1  Net u_host.u_register_file.admit_LUT4_C_1_Z[3] (34,81) -> (37,24)          3.14
        Net u_flow_table.accept (37,24) -> (34,81)                                  3.13
        Info: 1.48 ns logic, 9.36 ns routing                                        92.28 MHz
    A2  Net flow_req_valid[5] (50,53) -> (34,75)                                    2.27
        Net u_host.u_register_file.admit_LUT4_C_1_Z[3] (34,75) -> (38,23)          3.09
        Net u_flow_table.accept (38,23) -> (33,78)                                  3.09
        Info: 1.48 ns logic, 9.92 ns routing                                        87.74 MHz

A register slice between the lanes and the flow table request arbiter, or a registered admit flag, would take that path, but neither was made in this round. The margin of A seed 1 is therefore 2.5%, not the margin that was aimed at, and A seed 2 misses.

## 4 Not Checked

nextpnr-ecp5 0.11.1 did not report a planted hold violation, so hold is checked by `flow/check_hold.py` alone. The interface checks rest on assumed external figures and on nextpnr's timing model, which gives the global clock network no delay and a DELAYG packed into an I/O cell a fixed 0.10 ns whatever its taps; the tap step is an assumed 25 ps.

`make full` was not run on the layout of section 3.4, and seeds 5 to 8 were not run on it. The committed seed of variant A keeps 2.5% over 90 MHz, so a later netlist can still tip it. The owner search of `flow/floorplan.py` counts fabric registers only, so a LUT that mainly drives I/O registers can be held in a region that none of those registers lies beside. Since 6b39742 each SRAM bank has its own reset register, so the reset inverters of the two banks are no longer merged. The tracker heaps are bound to fixed sites, so a netlist whose flow table needs those sites cannot take them.
