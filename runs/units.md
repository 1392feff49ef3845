# Units Timed Alone

## 1 Method

Each unit is synthesized alone and placed and routed out of context by `flow/ooc.sh <unit> [seed]`, with the target a third above its clock: 120 MHz for the 90 MHz core clock, 166 MHz for the 125 MHz receive and transmit clocks and 80 MHz for the 60 MHz USB clock. `make ooc` runs the fourteen units of table 2.1, three at a time. The two tool steps are:

    yosys -p "read_verilog -lib +/ecp5/cells_sim.v" \
          -p "read_slang <yosys datdir>/ecp5/cells_bb.v rtl/tsa_pkg.sv <unit files> --top <unit>" \
          -p "synth_ecp5 -nowidelut -top <unit> -json netlist.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed <N> \
          --threads 1 --lpf unit.lpf --lpf-allow-unconstrained --freq <target> --report report.json

A unit with I/O cell primitives (DELAYG, IDDRX1F, ODDRX1F, I/O register flops, bidirectional pins) cannot be placed with bare ports. Its I/O cell ports are given pads by `iopadmap` before synthesis and their sites and I/O standards from `constraints/tsa.lpf`, renamed to the unit's ports. These are the USB data, RXF#, TXE#, RD#, WR#, OE# and MDIO pins of host_top, the receive data and control of port 0 for mac_port, the transmit pins of port 0 for rgmii_tx and the SRAM A pins for sram_bank. Clock ports stay top-level ports, because a pad in front of a clock moves its FREQUENCY constraint to the pad side. On host_top this left usb_clk at nextpnr's default of 12 MHz in a trial run.

With an LPF, nextpnr checks every port for a pin, also the ports that stay ports out of context, so the runs need `--lpf-allow-unconstrained`. The script checks instead that the number of placed TRELLIS_IO equals the number of LOCATE lines. It fails when synthesis fails, when nextpnr stops before routing is complete or passes 2,400 s (`OOC_TIME_LIMIT`), when the pad count differs, when a listed clock has no Max frequency line after routing, is constrained at another figure or misses its target, when nextpnr times a clock that is not listed, and when nextpnr ends with an error although every clock passed.

A path from or to a top-level port is not timed out of context. The pair of rmw_arbiter and update_engine is therefore timed as `engine_path` (`flow/engine_path.sv`), which takes the lane requests, the slot signal and the read data through flops, as they arrive in the chip.

## 2 Results

### 2.1 Runs at 8a333d7

All runs were made on commit 8a333d7 with yosys 0.69 and nextpnr-ecp5 0.11.1. Seed 1 is the run of `make ooc`, and seeds 2 and 3 were run for the two units that missed. The results are listed in the next table. LUT4 and CCU2C are yosys cell counts, and a CCU2C holds two LUTs.

| Unit | LUT4 | CCU2C | FF | DP16KD | Target | Achieved | Seed | Commit |
|---|---|---|---|---|---|---|---|---|
| parser | 640 | 84 | 1,025 | 3 | 120 MHz | 145.6 MHz | 1 | 8a333d7 |
| hop_lane | 540 | 83 | 912 | 0 | 120 MHz | 189.3 MHz | 1 | 8a333d7 |
| lane_event_arbiter | 1,253 | 0 | 140 | 0 | 120 MHz | 169.6 MHz | 1 | 8a333d7 |
| rmw_arbiter | 387 | 0 | 74 | 0 | 120 MHz | 192.8 MHz | 1 | 8a333d7 |
| update_engine | 631 | 37 | 1,243 | 0 | 120 MHz | 164.6 MHz | 1 | 8a333d7 |
| engine_path (rmw_arbiter with update_engine) | 1,021 | 37 | 1,834 | 0 | 120 MHz | 160.5 MHz | 1 | 8a333d7 |
| sram_ctrl | 81 | 0 | 435 | 0 | 120 MHz | 273.3 MHz | 1 | 8a333d7 |
| sram_bank, 59 pins | 747 | 37 | 1,888 | 0 | 120 MHz | 157.7 MHz | 1 | 8a333d7 |
| flow_table | 2,698 | 36 | 2,111 | 70 | 120 MHz | 151.5 MHz | 1 | 8a333d7 |
| tracker_array | 5,120 | 1,411 | 6,867 | 32 | 120 MHz | **111.4 MHz** | 1 | 8a333d7 |
| tracker_array | (same) | | | | 120 MHz | **105.0 MHz** | 2 | 8a333d7 |
| tracker_array | (same) | | | | 120 MHz | **108.0 MHz** | 3 | 8a333d7 |
| host_top, core side, 14 pins | 3,513 | 890 | 3,888 | 4 | 120 MHz | **117.4 MHz** | 1 | 8a333d7 |
| host_top, USB side | (same) | | | | 80 MHz | 87.6 MHz | 1 | 8a333d7 |
| host_top, core side | (same) | | | | 120 MHz | **110.5 MHz** | 2 | 8a333d7 |
| host_top, USB side | (same) | | | | 80 MHz | 81.9 MHz | 2 | 8a333d7 |
| host_top, core side | (same) | | | | 120 MHz | **115.3 MHz** | 3 | 8a333d7 |
| host_top, USB side | (same) | | | | 80 MHz | 87.8 MHz | 3 | 8a333d7 |
| mac_port, receive clock, 5 pins | 316 | 54 | 419 | 1 | 166 MHz | 213.3 MHz | 1 | 8a333d7 |
| mac_port, core side | (same) | | | | 120 MHz | 195.7 MHz | 1 | 8a333d7 |
| rgmii_tx, 6 pins | 207 | 6 | 61 | 0 | 166 MHz | 276.9 MHz | 1 | 8a333d7 |
| forward_unit, receive clock | 395 | 88 | 391 | 1 | 166 MHz | 206.7 MHz | 1 | 8a333d7 |
| forward_unit, transmit clock | (same) | | | | 166 MHz | 196.5 MHz | 1 | 8a333d7 |

Since the runs of section 5, `git log` shows changes to the tracker heap (c2c1fcf), the RMW arbiter (1e9b7e6, 436c147), the update engine (e3f6b20, 1e9b7e6), and so sram_bank, which holds it, the host side (7ff4f92, 9b632a3, 40dd198, fe2cab0), the transmit MAC (4b885da), the receive MAC and its clock monitor (785262f, 40b38df, 5901c0d) and the hop lane (16c6ff3). The forwarding unit (785262f to 027678a) had not been timed alone before. Parser, lane_event_arbiter, sram_ctrl and flow_table have not changed since their last runs and were timed again by `make ooc`. The unchanged parser and event arbiter now give 145.6 and 169.6 MHz against 164.7 and 178.3 MHz in section 5, whose synthesis command read no cell library. That difference was not looked into.

Every unit but two meets its target on seed 1. tracker_array misses on all three seeds, and host_top misses on the core side on all three seeds.

### 2.2 MDIO master with idle period and released frame

The MDIO master of 5d332ec follows every frame with an idle period of mdc
and clocks a released frame after each core reset. host_top was timed with
`flow/ooc.sh host_top <seed>` on seeds 1 to 3, at 5d332ec for seed 1 and
at 6e75cc0, whose RTL is the same, for seeds 2 and 3. The RTL before the
change was timed on a tree at 99a4f6a. The tools were yosys 0.69 and
nextpnr-ecp5 0.11.1. The results are listed in
the next table.

| Figure | 99a4f6a | 5d332ec |
|---|---|---|
| LUT4 | 3,853 | 3,865 |
| CCU2C | 944 | 945 |
| FF | 4,147 | 4,148 |
| DP16KD | 4 | 4 |
| LUTs, with two per CCU2C | 5,741 | 5,755 |
| clk_core, seeds 1, 2, 3 (MHz) | 128.90, 137.80, 131.15 | 129.18, 126.31, 125.74 |
| usb_clk, seeds 1, 2, 3 (MHz) | 84.72, 83.62, 89.81 | 116.39, 117.54, 115.38 |

The change costs 14 LUTs (0.24%) and one flop. The figures of 99a4f6a are
those of section 3.4, so the older tree reproduces them. Every clock meets
its target on every seed. The worst clk_core path lies in u_epoch_ctrl or
u_readout_engine and the worst usb_clk path in u_usb_bridge on all six runs.
None of them passes through the MDIO master, and the spread between the
trees comes from placement. The USB side gains about 30 MHz although its RTL
did not change. Its worst path has 9.1 to 9.8 ns of routing in 99a4f6a and
6.1 to 6.2 ns in 5d332ec, and the cause was not looked into.

### 2.3 Growth of the changed units from release 1.0 to release 1.1

Four units changed between release 1.0 (commit 4503d7b, the design of cd96cb0) and release 1.1 (commit 7b5f956): the parser and the forwarding unit for the VLAN tags, the host side for the MDIO master, and the receive MAC for its join after a release. Each was run with `flow/ooc.sh <unit> <seed>` on seeds 1 to 3, once in a tree at 4503d7b and once in a tree at d3761e6, whose RTL equals that of 7b5f956. The tools were yosys 0.69 and nextpnr-ecp5 0.11.1. LUTs count a CCU2C as two, and the growth limit is a tenth of the release 1.0 figure. The results are given in the next four tables, one per unit.

The parser is listed in the next table.

| Figure | 4503d7b | d3761e6 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 808 (640 + 2 x 84) | 821 (653 + 2 x 84) | +1.6% |
| FF | 1,025 | 1,026 | +0.1% |
| DP16KD | 3 | 3 | 0 |
| clk, seeds 1, 2, 3, target 120 MHz | 145.62, 153.68, 169.95 | 167.87, 159.01, 167.50 | all pass |

The forwarding unit is listed in the next table.

| Figure | 4503d7b | d3761e6 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 571 (395 + 2 x 88) | 576 (400 + 2 x 88) | +0.9% |
| FF | 391 | 392 | +0.3% |
| DP16KD | 1 | 1 | 0 |
| rx_clk, seeds 1, 2, 3, target 166 MHz | 206.70, 191.83, 199.00 | 203.17, 194.59, 208.12 | all pass |
| tx_clk, seeds 1, 2, 3, target 166 MHz | 196.46, 195.31, 197.12 | 200.36, 197.01, 196.85 | all pass |

The host side is listed in the next table.

| Figure | 4503d7b | d3761e6 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,741 (3,853 + 2 x 944) | 5,758 (3,862 + 2 x 948) | +0.3% |
| FF | 4,147 | 4,156 | +0.2% |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 128.90, 137.80, 131.15 | 125.53, 133.85, 128.72 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 84.72, 83.62, 89.81 | 94.93, 82.49, 84.60 | all pass |

The receive MAC is listed in the next table.

| Figure | 4503d7b | d3761e6 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 424 (316 + 2 x 54) | 425 (309 + 2 x 58) | +0.2% |
| FF | 419 | 418 | -0.2% |
| DP16KD | 1 | 1 | 0 |
| rx_clk_out, seeds 1, 2, 3, target 166 MHz | 213.31, 204.96, 217.11 | 241.96, 225.43, 236.41 | all pass |
| clk, seeds 1, 2, 3, target 120 MHz | 195.69, 197.86, 195.05 | 195.89, 198.45, 186.57 | all pass |

No unit grows by more than 1.6%, and every clock of every unit meets a third over its clock on every seed. The host figures of d3761e6 include the pin stage of mdc that keeps its high phases whole through a core reset, which came after the runs of section 2.2. The other units did not change from release 1.0 to release 1.1 and were not run again.

### 2.4 Readout with the lists first

The readout engine of a5f1a89 sends the TRACKER records right after EPOCH_BEGIN and keeps the deadline armed through the tracker states. host_top was run with `flow/ooc.sh host_top <seed>` on seeds 1 to 3 in the worktree at a5f1a89, and on seeds 1 to 3 in a copy of 3e0998e for the figures before. The tools were yosys 0.69 and nextpnr-ecp5 0.11.1. The results are given in the next table, with LUTs counting a CCU2C as two.

| Figure | 3e0998e | a5f1a89 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,758 (3,862 + 2 x 948) | 5,780 (3,884 + 2 x 948) | +0.4% |
| FF | 4,156 | 4,156 | 0 |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 125.53, 133.85, 128.72 | 121.36, 125.93, 120.79 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 94.93, 82.49, 84.60 | 87.42, 82.26, 83.87 | all pass |

The figures of 3e0998e equal those of d3761e6 in section 2.3, whose host RTL is the same. The change costs 22 LUT4 and no flop, far under the tenth allowed. Every clock meets its target on every seed, but the core side now passes by 0.7% to 4.9% against 4.6% to 11.5% before. On all three seeds the worst core path runs from the readout engine's `stage_bytes` through the `load` select into the record stage (`stage`, `counter_index`) or into `pending_global` of the counter block, with eight to nine LUT levels and about two thirds of the delay in routing. That path is the record stage that section 3.2 already names and is not changed by the new sequencing, so the loss is taken to come from placement and the 22 added LUTs. It was not looked into further. At the head of the change the engine differs from a5f1a89 in one comment only.

### 2.5 Host side with the bridge reset changes

The bridge now synchronizes the core reset on the usb side, carries a ninth bit through the command FIFO, keeps its command register through a core reset and reports lost records to the readout engine. host_top was run with `flow/ooc.sh host_top <seed>` on seeds 1 to 3 with the RTL of 7757bc7 (the script printed 7757bc7, 60a8423 and d5914fa, later commits that changed no RTL), and on seed 1 in an exported tree of 3e0998e, whose RTL equals that of release 1.1 (the script prints its commit as unknown there). Seeds 2 and 3 of the release 1.1 column are those of d3761e6 in section 2.3, which has the same host RTL and gave the same seed 1 figures. The results are given in the next table.

| Figure | 3e0998e | 7757bc7 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,758 (3,862 + 2 x 948) | 5,846 (3,950 + 2 x 948) | +1.5% |
| FF | 4,156 | 4,165 | +0.2% |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 125.53, 133.85, 128.72 | 131.11, 129.62, 126.60 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 94.93, 82.49, 84.60 | 94.97, 98.33, 100.93 | all pass |

The growth is 88 LUT4 and 9 flops, far below a tenth. An earlier run at f339a96, before the readout engine counted losses only for readouts that send records, gave 3,942 LUT4 and 128.50, 130.92 and 126.15 MHz on clk_core. The synthesized netlist holds 11 synchronizer flops (`u_sync_*.meta`) against 10, the new one being `u_usb_bridge.u_sync_core_reset.meta`. The ninth FIFO bit stays inside the same DP16KD. No full build was run with the change.

### 2.6 EPOCH_BEGIN held for EPOCH_END

The readout engine of 23b2bc8 holds an EPOCH_BEGIN that the deadline cut before its grant and sends it with EPOCH_END, which adds the flag `begin_sent` and a second chunk in the EPOCH_END state of the record stage. host_top was run with `flow/ooc.sh host_top <seed>` on seeds 1 to 3, in the worktree at 23b2bc8 (seeds 1 and 2) and at 5b7795b (seed 3, whose RTL is that of 23b2bc8), and on seeds 1 to 3 in a copy of 2c1863c for the figures before. The figures of 2c1863c equal those of a5f1a89 in section 2.4, whose netlist differs in no cell. The tools were yosys 0.69 and nextpnr-ecp5 0.11.1. The results are given in the next table, with LUTs counting a CCU2C as two.

| Figure | 2c1863c | 23b2bc8 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,780 (3,884 + 2 x 948) | 5,798 to 5,801 (3,902 to 3,905 + 2 x 948) | +0.4% |
| FF | 4,156 | 4,157 | +1 |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 121.36, 125.93, 120.79 | 130.77, 125.80, 129.77 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 87.42, 82.26, 83.87 | 90.27, 88.79, 90.38 | all pass |

Synthesis of 23b2bc8 gave 3,905 LUT4 on seeds 1 and 3 and 3,902 on seed 2 from the same sources. Before the change the worst core path of every seed ran from the engine's `stage_bytes` into the record stage (`stage`, `counter_index`) or into `pending_global` of the counter block. After it, seed 2 has the same path into `pending_global` at 7.89 ns against 7.94 ns before, and seeds 1 and 3 end in the epoch controller (`swap_delayed` from `elapsed`, `trk_balance` from `trk_inserted_q`) at 7.65 and 7.71 ns. The new chunk does not lengthen the record-stage path on any seed, and the gains on seeds 1 and 3 are taken as placement noise, not as a margin that can be relied on.

After main was merged at de351fb, host_top was run again on seeds 1 to 3 at f978f6f, and on seeds 1 to 3 in a copy of de351fb for the figures before. The results are given in the next table.

| Figure | de351fb | f978f6f | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,825 (3,929 + 2 x 948) | 5,900 (4,004 + 2 x 948) | +1.3% |
| FF | 4,165 | 4,166 | +1 |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 134.48, 138.35, 130.33 | 131.87, 127.00, 130.28 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 99.66, 104.32, 101.66 | 103.86, 102.49, 94.72 | all pass |

The worst core path of seeds 1 and 2 on f978f6f runs from `elapsed` of the epoch controller into `swap_delayed` (7.58 and 7.87 ns), as on seeds 1 and 3 of de351fb. Seed 3 runs from the counter block's shadow RAM output into bit 110 of the record stage (7.68 ns, 4.10 ns of it the block RAM clock-to-output), a bit that carries the epoch number in both EPOCH_END chunks, so the held EPOCH_BEGIN adds no select on it. The 75 LUT4 against the 21 of the first comparison were not traced.

### 2.7 Host side of release 1.2

host_top was run with `flow/ooc.sh host_top <seed>` on seeds 1 to 3 at c2039b8, whose RTL is that of the release commit ceafab9: the readout order with the lists first, the bridge reset changes, the held EPOCH_BEGIN and the DELAYG of the flags cut to 8 taps. The results are given in the next table against release 1.1, whose host RTL is that of 3e0998e (section 2.4).

| Figure | 3e0998e | ceafab9 | Growth |
|---|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,758 (3,862 + 2 x 948) | 5,900 (4,004 + 2 x 948) | +2.5% |
| FF | 4,156 | 4,166 | +0.2% |
| DP16KD | 4 | 4 | 0 |
| clk_core, seeds 1, 2, 3, target 120 MHz | 125.53, 133.85, 128.72 | 131.87, 127.00, 130.28 | all pass |
| usb_clk, seeds 1, 2, 3, target 80 MHz | 94.93, 82.49, 84.60 | 103.86, 102.49, 94.72 | all pass |

The host side grows by 142 LUT4 and 10 flops, a quarter of the tenth allowed, and keeps at least 5.8% over its core target and 18% over its usb target on every seed. The other units did not change from release 1.1 and were not run again.

### 2.8 Switch IDs and the counters ahead of the keys

The switch IDs widen three structures. The hop slot keeps bits 31:16 of word 0 of its record, so the parser's hop slot RAM grows from 65 to 81 bits and needs a fourth DP16KD. The lane request gains `id_valid` and `id`, 17 bits that each lane, both RMW arbiters and the op registers of the update engine carry. The engine's in-flight compare still matches the address alone, and the ID only rides along to the update stage. The readout engine sends COUNTERS right after the TRACKER records.

Each changed unit was run with `flow/ooc.sh <unit> <seed>` on seeds 1 to 3 in the worktree with the RTL of 41a3c5d (the script printed 18a851b and 877925a, whose RTL is the same), and on seeds 1 to 3 in a tree exported from ceafab9, release 1.2, where the script prints its commit as unknown. The tools were yosys 0.69 and nextpnr-ecp5 0.11.1. The seed 1 figures of ceafab9 equal those of sections 2.1 and 2.7.

The sizes are given in the next table, with LUTs counting a CCU2C as two.

| Unit | LUTs, ceafab9 | LUTs, 41a3c5d | Growth | FF, ceafab9 | FF, 41a3c5d | RAM cells, ceafab9 to 41a3c5d |
|---|---|---|---|---|---|---|
| parser | 821 (653 + 2 x 84) | 850 (682 + 2 x 84) | +3.5% | 1,026 | 1,090 | DP16KD 3 to 4 |
| hop_lane | 706 (540 + 2 x 83) | 707 (541 + 2 x 83) | +0.1% | 912 | 962 | DPR16X4 22 to 30 |
| update_engine | 705 (631 + 2 x 37) | 759 (685 + 2 x 37) | +7.7% | 1,243 | 1,396 | none |
| rmw_arbiter | 387 | 482 | **+24.5%** | 74 | 91 | none |
| engine_path | 1,095 (1,021 + 2 x 37) | 1,242 (1,168 + 2 x 37) | **+13.4%** | 1,834 | 2,140 | none |
| sram_bank, 59 pins | 821 (747 + 2 x 37) | 879 (805 + 2 x 37) | +7.1% | 1,888 | 2,041 | none |
| host_top, 14 pins | 5,900 (4,004 + 2 x 948) | 5,857 (3,961 + 2 x 948) | -0.7% | 4,166 | 4,166 | DP16KD 4 |

The clock figures are given in the next table, in MHz, against 120 MHz for the core clock and 80 MHz for the USB clock.

| Unit | Clock | ceafab9, seeds 1, 2, 3 | 41a3c5d, seeds 1, 2, 3 |
|---|---|---|---|
| parser | clk | 167.87, 159.01, 167.50 | 164.12, 145.14, 164.39 |
| hop_lane | clk | 189.32, 195.39, 188.01 | 199.56, 208.81, 206.19 |
| update_engine | clk | 164.64, 165.59, 156.57 | 153.94, 166.97, 167.76 |
| rmw_arbiter | clk | 192.83, 185.39, 183.02 | 192.01, 196.00, 197.55 |
| engine_path | clk | 160.46, 171.06, 165.81 | 154.30, 160.44, 154.61 |
| sram_bank | clk_core | 157.65, 161.03, 154.61 | 159.06, 151.93, 163.40 |
| host_top | clk_core | 131.87, 127.00, 130.28 | 124.49, 133.55, 121.46 |
| host_top | usb_clk | 103.86, 102.49, 94.72 | 96.66, 110.67, 110.68 |

Every clock of every unit meets its target on every seed. On all nine runs of update_engine, engine_path and sram_bank with the IDs, the worst path runs from `held_req` through the address compare (`match`) into the `fwd` flops, which is the worst path of seven of the nine release 1.2 runs. No ID bit enters that compare. The worst core path of host_top runs from `elapsed` into `swap_delayed` of the epoch controller on seeds 1 and 3 and from the counter block's shadow RAM into the record stage on seed 2, both paths of release 1.2. Seed 3 keeps only 1.2% over the target. On all three seeds the worst path of the parser runs from `result` into `spare_slot` or the write enable of the descriptor queue, away from the record walk that changed.

The RMW arbiter grows by more than a tenth, and engine_path, which holds it, grows by 13.4%. The arbiter selects the granted request with an AND-OR of eight lanes, about five LUT4 for each of the 17 new bits, so the two arbiters of the chip add about 190 LUTs. The hop lane keeps its eight IDs in distributed RAM with one read port per bank. The LUT count does not show these cells, but after packing the lane holds 909 slice logic cells (TRELLIS_COMB) against 860. The fourth DP16KD of the parser adds eight block RAMs to variant A and four to variant B. The 43 LUT4 that the host side loses were not traced.

Both variants were also synthesized and packed with `make synth-a synth-b pack`, in the worktree with the RTL of 41a3c5d and in the tree of ceafab9. The cell counts that the pack step reports are given in the next table.

| Cells | A, ceafab9 | A, 41a3c5d | B, ceafab9 | B, 41a3c5d |
|---|---|---|---|---|
| LUT4 | 37,972 | 38,887 (+2.4%) | 32,784 | 33,227 (+1.4%) |
| TRELLIS_COMB | 40,495 | 41,410 | 35,099 | 35,542 |
| TRELLIS_FF | 35,891 | 37,143 | 29,635 | 30,431 |
| TRELLIS_RAMW | 390 | 454 | 238 | 270 |
| DP16KD of 208 | 138 | 146 | 130 | 134 |

The eight DPR16X4 of each lane account for the 64 and 32 added RAMW cells. Neither variant was placed and routed.

The unit benches were brought up to the new formats (18a851b). The host bench also gained a readout whose host stops before the swap, so that the lists fill the response FIFO and COUNTERS never gets its grant, and it requires COUNTERS, KEY and BANKS to be skipped. It now fails when the first counter read of a readout comes less than 149 cycles after its start, which is the age at which the counter block includes an event (Interface document, section 6). With sixteen empty lists that read came 243 cycles after the start, so the snapshot holds every event of the quiescent epoch. Each bench was given planted faults in copies of the RTL. The results are listed in the next table.

| Planted fault | Bench | Result |
|---|---|---|
| link bin count without its 20-bit saturation | `tb/unit/engine/run.sh` | `link_saturate: word 00000048 holds 100400002, expected 1004fffff` |
| hop-0 maxima word written as {q_max, l_max}, ID dropped | `tb/unit/engine/run.sh` | `link_ids: maxima word wrong`, 19 error lines in six cases |
| link bin takes the ID of the op one stage younger | `tb/unit/engine/run.sh` | 14 error lines in `readout_full_load`, `random_mix` and `reset_mid_traffic` |
| lane sends the ID of the next hop | `tb/unit/parser/run_unit.sh` | `FAIL R0[1] e2e wrap 16 bit`, observed ID 5692 for ffff |
| lane marks `id_valid` on every hop but hop 0 | `tb/unit/parser/run_unit.sh` | `FAIL R0[2] e2e wrap 16 bit`, `id_valid` 1 on a queue bin |
| parser takes the ID from bits 15:0 of word 0 | `tb/unit/parser/run_unit.sh` | `FAIL D[0]`, observed ID 2000 for f1ca |
| readout engine of ceafab9, COUNTERS after BANKS | `tb/unit/host/run.sh`, `tb_host_top` | `epoch 0: record 17 differs`, then the KEY records of epoch 1 |
| deadline not checked while COUNTERS waits for its grant | `tb/unit/host/run.sh`, `tb_host_top` | `counters cut: readout not cut at its deadline within an epoch period` |
| words left shown as zero during the COUNTERS step | `tb/unit/host/run.sh`, `tb_host_top` | `counters cut: 36 records, 18 expected` |
| lists skipped, COUNTERS right after EPOCH_BEGIN | `tb/unit/host/run.sh`, `tb_host_top` | `first counter read 18 cycles after the readout start` |

Every fault failed its bench with exit status 1. `make test-unit` passed all twelve benches on 18a851b and again on 469f02b, and `tb/unit/host/run.sh` passed with the snapshot check.

### 2.9 Core reset registers and the port event slice

The core reset registers and the port event registers of 6b39742 lie in tsa_top, and the tracker heap pairs are a placement rule of the floorplan script. No unit of table 2.1 changed, so no unit was timed again out of context. The worst path of A seed 1 on e71e1a4 (Place and Route Runs, section 3.4) runs inside the parser to its port_events register, and the parser with the switch IDs meets 145.14 to 164.39 MHz alone (section 2.8). The path was long in the chip because that register was placed beside the host counters, far from the rest of the parser.

## 3 Misses

### 3.1 tracker_array

Since c2c1fcf both heap compares (`data_less`, `right_first`) are taken from `memory_data`, the block RAM output, one cycle early and registered. The worst path of every seed runs from a DP16KD output through the 72-bit compare chain into one of these flops. Seed 1 reports:

    clk-to-q  4.10  4.10 Source g_tracker[2].u_heap.heap.0.0.DOA2
     routing  1.14  5.24 Net g_tracker[2].u_heap.memory_data[2] (13,46) -> (10,47)
       logic  0.33  7.83 Source $nextpnr_CCU2C_169$CCU2_COMB0.F
     routing  0.85  8.68 Net g_tracker[2].u_heap.right_first_TRELLIS_FF_Q_DI_LUT4_Z_D (19,47) -> (19,56)
       setup  0.00  8.98 Source g_tracker[2].u_heap.right_first_TRELLIS_FF_Q.DI
    6.87 ns logic, 2.11 ns routing

The path holds the block RAM, one carry chain of 37 CCU2C and one LUT4. Routing takes 23%, 28% and 37% of the path on seeds 1 to 3, so the miss is one of logic depth, not congestion: the block RAM clock-to-output of 4.10 ns alone is half of the 8.33 ns period. Seed 3 starts at bit 39 and runs 17 cells, with 2.91 ns of routing from the block RAM. All three seeds routed, in 492 to 1,003 s. The earlier run that did not finish routing had given 103.1 MHz after placement.

The proposed change splits each compare at bit 16. The low 16 bits are still compared from the memory output and registered, and that result enters a 57-bit compare of the high bits of `data` as its least significant bit in the next cycle. The state terms of the write select are registered a cycle ahead (`up_compare`, `deciding`), and every choice that no compare of the cycle makes is held in a `fallback` word, so the compares no longer pass the state decode. Heap operations keep their cycle counts. The change was first tried on a copy outside the RTL, which gave the figures of the next table, in MHz, with the first attempt and a rejected variant.

| RTL | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 8a333d7 | 5,120 | 1,411 | 6,867 | 111.4 | 105.0 | 108.0 |
| compare split at bit 16 | 5,156 | 1,411 | 6,867 | 120.8 | 112.8 | not run |
| split and state terms registered (proposed) | 5,128 | 1,411 | 6,899 | 120.4 | 122.3 | 120.3 |
| as proposed, with two kept selects in front of `write_data` | 6,266 | 1,411 | 6,899 | 126.7 | 118.4 | 127.9 |

With the split alone, seed 2 ran from the registered low result through the high chain and five LUT4 of state decode into `write_data`. With the proposed change the worst path (8.18 to 8.31 ns) runs from the low result through one LUT4, the high chain and four LUT4 into `write_data`, with 57% to 58% routing. The margin of 0.2% to 1.9% is thin. The kept selects cost 1,138 LUT4 and missed on seed 2, so they were dropped. The tracker unit bench (`make -C tb/unit/flow tracker_array` on the copy) passed 43,011 checks with the longest heap operation at 22 cycles, the bench's limit. An inverted low bit planted in a copy gave 34 errors, and a `fallback` without its state term gave 155.

### 3.2 host_top

On seeds 1 and 2 the worst path runs from the bridge's `is_write` flop, which selects `reg_addr`, through the range decode of the register file and the read of the group copy into `reg_rdata`. Seed 1 reports:

    clk-to-q  0.40  0.40 Source u_usb_bridge.is_write_TRELLIS_FF_Q.Q
     routing  0.99  1.38 Net reg_write (57,47) -> (58,44)
       logic  0.33  3.15 Source $nextpnr_CCU2C_29$CCU2_COMB0.F
     routing  1.14  4.29 Net u_register_file.reg_done_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_B[1] (58,45) -> (59,37)
       setup  0.00  8.52 Source u_register_file.reg_rdata_TRELLIS_FF_Q_17.DI
    2.21 ns logic, 6.31 ns routing

The path holds one short carry chain and six LUT4 on seed 1, seven on seed 2, with 73% to 74% routing. On seed 3 the worst path runs from `sweep[0]` of the counter block through eight LUT4 of the 144-way selection of pending sums into `taken`, with 79% routing (1.84 ns logic, 6.84 ns routing). The USB side passes at 81.9 to 87.8 MHz, against 140.7 MHz before its pins moved into I/O cells. Its path runs from the command FIFO level to the FIFO state machine beside the pins and back to the response FIFO address, with 80% routing.

The proposed change has two parts. The register file registers its read decode and the group copy in the cycle before `reg_valid`, when the bridge already holds `reg_addr` (state CMD_ACCESS), and the access cycle only ORs the selected register. Named registers are still read live. The counter block runs a second sweep register one step ahead, picks each port's next counter with this cycle's events added one cycle early, and picks the port in the second step. The global counters keep their one-step selection, because the host's own counters take increments that come late from the readout engine and the epoch control. The change was first tried on a copy outside the RTL, which gave the figures of the next table, in MHz for the core side.

| RTL | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 8a333d7 | 3,513 | 890 | 3,888 | 117.4 | 110.5 | 115.3 |
| `reg_addr` registered in the bridge | 3,505 | 896 | 3,909 | 115.6 | not run | not run |
| read decode registered, all counters selected in two steps | 3,880 | 1,038 | 4,159 | 115.1 | 123.1 | 121.1 |
| read decode registered, port counters in two steps | 3,805 | 1,032 | 4,147 | 122.7 | 129.2 | 128.4 |
| as above, byte sum shared with the pending update (proposed) | 3,853 | 944 | 4,147 | 128.9 | 137.8 | 131.2 |

Registering `reg_addr` only moved the start of the same path to the new flop. With the global counters in two steps, seed 1 ran from the readout engine's `stage_bytes` through nine LUT4 and the adder behind the new global select into `global_next` (8.69 ns). The proposed change keeps the USB side at 84.7, 83.6 and 89.8 MHz and costs 340 LUT4, 54 CCU2C and 259 FF. Its counter selection now stands behind `port_events` and `port_bytes`, which are ports of host_top and so are not timed here. In the chip they come from the parser and `rx_status_count` of each port, and only a full build times that path.

### 3.3 Checks of the proposed changes

Both changes together were run through the top-level testbench with `python3 tb/run.py --variant both --jobs 2 --filelist <list with the three patched files>`, and all 32 short runs passed. Verilator lint with `flow/lint.vlt` is clean on both variants with the patched files. The host unit benches `tb_counter_block` and `tb_host_top` did not pass on 8a333d7 before they were brought up to date and were not used here. Neither change was placed in a full build.

### 3.4 The changes in the RTL

Both changes went into the RTL at cd96cb0, with the counter block's
next-counter select written as a generate loop, because Icarus Verilog
rejected the loop index as an array index in a procedural loop. The two
units were then timed again from the RTL with `flow/ooc.sh <unit> <seed>` on
a tree whose RTL equals that of cd96cb0 (the script prints the tree's commit,
98b7d8e). The results are listed in the next table, in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| tracker_array | clk | 120 | 120.41 | 122.25 | 120.28 |
| host_top | clk_core | 120 | 128.90 | 137.80 | 131.15 |
| host_top | usb_clk | 80 | 84.72 | 83.62 | 89.81 |

Every clock meets its target. The tracker keeps only 0.2% to 1.9% over
120 MHz, so its margin is the thinnest of the core units. In the full
builds of cd96cb0 (`runs/pnr/README.md`) clk_core reaches 92.0 to 96.8 MHz
in variant A and 94.5 to 103.0 MHz in variant B. The host unit benches,
updated since 8a333d7, pass on this RTL (`make test-unit`), and so do the
32 short cases.

## 4 Check Seen Failing

The script was given a bad input for each of its failure paths. The first four were made in copies of the tree, and the results are listed in the next table.

| Bad input | Command | Output, exit status 1 in every case |
|---|---|---|
| rmw_arbiter target raised to 400 MHz | `flow/ooc.sh rmw_arbiter 1` | `clk  192.83 MHz  target 400 MHz, constrained at 400.00  FAIL` |
| rmw_arbiter clock listed as `clock` | `flow/ooc.sh rmw_arbiter 1` | `clock  no Max frequency line  FAIL` and `clk  timed but not listed for the unit  FAIL` |
| one LOCATE line too many for rgmii_tx (`rgmii_txd[4]`) | `flow/ooc.sh rgmii_tx 1` | `ooc: rgmii_tx has 6 pads placed against 7 located pins, FAIL` |
| a missing semicolon in `rtl/rmw_arbiter.sv` | `flow/ooc.sh rmw_arbiter 1` | `ooc: rmw_arbiter synthesis failed, see build/ooc/rmw_arbiter_s1/synth.log` |
| a time limit of 5 s | `OOC_TIME_LIMIT=5 flow/ooc.sh rmw_arbiter 9` | `ooc: rmw_arbiter seed 9 passed the time limit of 5 s, FAIL` |
| an unknown unit | `flow/ooc.sh no_such_unit` | `ooc: unknown unit no_such_unit` |

The misses of section 3 are real failures of the same check, and `make ooc` ended with status 2 for them.

## 5 Earlier Runs

The earlier runs are kept as they were recorded. Each unit was synthesized alone and placed and routed out of context with the same targets. The commands were:

    yosys -p "read_slang rtl/tsa_pkg.sv <unit files> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json <unit>.json --freq <target>

The runs were made on the unit sources as first committed: the parser, lane and event arbiter in 5fe69be, the shell in 56fc791, the engine and controller in e4714f2, the flow table and trackers in 58fbeb8 and the host side in c70747b (the host side before its later readout and counter changes). The results are listed in the next table. LUT4 and CCU2C are yosys cell counts, and a CCU2C holds two LUTs.

| Unit | LUT4 | CCU2C | FF | DP16KD | Target | Achieved |
|---|---|---|---|---|---|---|
| parser | 639 | 84 | 1,025 | 3 | 120 MHz | 164.7 MHz |
| hop_lane | 509 | 67 | 846 | 0 | 120 MHz | 203.6 MHz |
| lane_event_arbiter | 1,243 | 0 | 140 | 0 | 120 MHz | 178.3 MHz |
| rmw_arbiter | 391 | 0 | 14 | 0 | 120 MHz | 191.5 MHz |
| update_engine | 390 | 37 | 938 | 0 | 120 MHz | 197.7 MHz |
| update_engine, idle-cycle schedule | 567 | 37 | 1,183 | 0 | 120 MHz | 163.8 MHz |
| rmw_arbiter with update_engine | 768 | 37 | 1,469 | 0 | 120 MHz | 175.9 MHz |
| rmw_arbiter with update_engine, idle-cycle schedule | 961 | 37 | 1,197 | 0 | 120 MHz | 150.1 MHz |
| sram_bank, idle-cycle schedule, pins in I/O cells | 689 | 37 | 1,828 | 0 | 120 MHz | 173.2 MHz |
| sram_ctrl | 96 | 0 | 370 | 0 | 120 MHz | 338.0 MHz |
| flow_table | 1,567 | 36 | 1,150 | 70 | 120 MHz | 153.3 MHz |
| flow_table with the stash | 2,698 | 36 | 2,111 | 70 | 120 MHz | 136.9 MHz |
| tracker_array | 5,082 | 1,411 | 6,835 | 32 | 120 MHz | 129.9 MHz |
| host_top, core side | 3,511 | 890 | 3,892 | 3 | 120 MHz | 123.9 MHz |
| host_top, USB side | (same) | | | | 80 MHz | 140.7 MHz |
| mac_port, receive clock | 315 | 54 | 416 | 1 | 166 MHz | 207.0 MHz |
| mac_port, core side | (same) | | | | 120 MHz | 184.4 MHz |
| async_fifo | 91 | 0 | 125 | 1 | | |
| rgmii_tx | 204 | 0 | 60 | 0 | | |

The rows marked with the stash, the idle-cycle schedule or the I/O cells were run on the later RTL of those changes (the flow table with the placer of runs/units.md and with the default placer, 136.9 and 137.4 MHz). sram_bank cannot be placed fully out of context, because its I/O cell flops need pins, so it was placed with its SRAM pins on the sites of bank A and the other ports unconstrained.

Notes on these figures:

* mac_port could not be placed fully out of context, because nextpnr refuses an IDDRX1F whose pin is not constrained. It was placed with the receive pins of port 0 (a PCLKT clock pin) and of port 2 (a GR_PCLK pin) from `constraints/tsa.lpf`, with the other pins left unconstrained. Both gave the same figures within 0.3 MHz.
* The tracker array reached 119.1 MHz in one earlier run and 129.9 MHz after keep attributes were put on its compare-to-address path. Its margin is the thinnest of the core units, with host_top's at 3%.
* The unit testbenches under `tb/unit/` each planted between four and ten faults in copies of their RTL, and every fault was caught. They were run by the scripts in those folders and are not part of CI.

## 6 Not Run or Not Checked

Out of context, no path from or to a top-level port and no clock crossing is timed, and clk_sram of sram_bank has no path at all (it clocks only the ODDRX1F of the SRAM clock pin). The clock pins are not placed, so the insertion delay of a clock pin is not in these figures. async_fifo, rx_status_count, reset_ctrl and clocks were not timed alone, although rx_status_count (2f48ddf) and reset_ctrl (5901c0d) changed. Units that passed on seed 1 were not run on other seeds. The changes of section 3 are in the RTL from cd96cb0 on, and their full builds and full-length runs are recorded with that commit.
