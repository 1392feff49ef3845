# Telemetry Sink Analyzer

One SystemVerilog source builds two images of a telemetry sink analyzer for the LFE5U-85F, speed grade 8, in the CABGA554 package. Variant A (`VARIANT=0`) analyzes eight RGMII ports. Variant B (`VARIANT=1`) analyzes ports 0 to 3 and forwards them cut-through, stack stripped, to ports 4 to 7. For every flow and hop the analyzer keeps 14-bin log histograms of queue and link delay with their maxima in two external 1M x 36 ZBT SRAMs, keeps the 64 largest end-to-end latencies of each of 16 destination groups, and reads everything out per epoch over a USB FIFO bridge.

The design is specified in `doc/specification.rst`, its ports, registers and readout stream in `doc/interface.rst`, the clock and reset plan in `doc/clocks.rst`, the interface timing budgets in `doc/io_budget.rst`, the pin plan in `doc/pinout.rst`, the floorplan in `doc/floorplan.rst` and the flash layout in `doc/boot.rst`. The main sizes and margins are derived in `doc/derivations.rst`, and `doc/design_review.rst` keeps the review table.

## 1 Running

The CI test command is:

    $ make ci

It checks the pin plan against the Trellis database, lints both variants with Verilator, runs the model's unit tests, runs the sixteen short top-level cases of both variants under Verilator against the reference model, runs the eleven unit testbenches of `tb/unit/` (`make test-unit`, Verilator and Icarus Verilog), synthesizes both variants with yosys (`read_slang`, `synth_ecp5 -nowidelut`), packs both for the device with nextpnr-ecp5, plants the seeded faults of `tests/faults/faults.tsv`, each of which must be caught, and routes the hold plant of `tests/cases/hold_plant/`, on which the hold check must fail. `.ci/run` installs what this needs from Debian (make, Python with pytest, g++, Icarus Verilog where no newer one is on the PATH) and expects yosys, nextpnr-ecp5 and Verilator on the PATH.

The following targets run outside CI.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi models with rumur (Debian package `rumur`) |
| `make ooc` | places and routes each core unit alone, out of context, against a target a third above its clock |
| `make pnr` | places and routes variant A on seed 1 with the shell floorplan and runs every post-route check |
| `make full` | every full-size result: both variants on four seeds with the post-route checks, the full-length cases, coverage, netlist and four-state runs, and the flash image |

`build/` holds every output. A stage reruns only when the content of its inputs changes (`tools/stage.py`). Every place and route run fails when it passes its time limit (`PNR_TIME_LIMIT`, 3,600 s by default).

## 2 Status

Each figure below names the commit it was made on, and each run is recorded in `runs/` with its command. The RTL of the last place and route round and of the final short-case runs is that of commit 027678a; the later commits change only checks and documents.

The requirements and sign-off items stand as follows.

| Item | State | Figure or reason |
|---|---|---|
| Short top-level cases, both variants, against the bit-exact model | met | 32 of 32 pass (16 cases x 2 variants) on 436c147, and the 16 of variant B again on 027678a; CI reruns them on every landing |
| Model unit tests written from the specification | met | 448 pass, `make test-model` |
| Planted faults caught in CI | met | 3 of 3 (two RTL, one pin plan), `tests/faults/faults.tsv`; the hold plant fails `check_hold.py` in CI |
| Protocol models | met | message model 2,056,095 states, pipeline model 10,151,716 states, no error, every planted bug caught, on 1e9b7e6, `runs/model/README.md` |
| Full-length rate points (variant A) | met | rate_256b_5hop, rate_448b_8hop, parity_256b_5hop and parity_448b_8hop match the model word for word with no drop, on 4b885da, `runs/tests.md` |
| Overload counted, no counter corrupted | met | overload_sustained on 9b632a3: A 8,949 frames offered, 3,916 binned, 5,033 overload_drop; B 4,476, 3,656 and 820; banks 75.0% busy (every data slot); every invariant holds (`model/overload.py`) |
| Variant B forwarding: stack stripped, at most 1.5 us added, under 64 ns of variation | met | fwd_line_rate_b on 9b632a3: 1,884 frames on four pairs for 3 ms at +200 and -200 ppm, none dropped, cut or underrun, 1,282 to 1,290 ns pin to pin, 8 ns of variation; the unit bench gives 1,290 to 1,298 ns on 027678a |
| Full-size flow-table cases (flows_4096, churn_3000, swap_full_table) | met in A, partly in B | on 9b632a3: flows_4096 passes in A (33,145 checks) and B (25,101), churn_3000 (72,489) and swap_full_table (65,969) in A; swap_full_table passes with the checker that accepts the free admission order of waiting lookups (`runs/tests.md`); churn_3000 and swap_full_table in B were stopped to free the machine and not finished |
| Bank load of requirement 1 measured | met | over the line-rate window on 4b885da: 56.35% of the bank cycles at 256 bytes (80.51% of the 63 M useful cycles, 80.5% derived) and 56.09% on the busier bank of parity_448b_8hop (80.13%, 81.4% derived), `tools/bank_load.py` |
| Flow-table capacity, 4,096 flows per epoch (review C6, C14) | met | stash of four entries per tag; no flow lost in 1,000,000 random sets (3.0e-6 per set at 95%, 1.7e-8 computed), `runs/model/flow_capacity.txt` |
| Every port has its pin and I/O standard | met | 236 ports, 246 checks, `tools/check_constraints.py` |
| Shell region constraints identical in both builds | met | one `flow/floorplan.py` with `flow/regions.py`; flip-flops and block RAMs only (known issue 1) |
| Every clock met on the committed seed and one of three others, both variants | met | every clock on all four seeds of both variants at 027678a: clk_core 92.4 to 96.6 MHz (A) and 90.6 to 104.8 MHz (B), `runs/pnr/README.md` |
| Hold | met | `flow/check_hold.py` on the routed SDF, worst slack 0.317 ns over all eight builds; nextpnr-ecp5 did not report a planted violation, so the project's own check decides |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 20 (A) or 36 (B) Gray buses, worst 2.11 ns, and 100 (A) or 136 (B) single-bit and reset crossings pass on all eight builds; the mdio pin is left to the I/O budget (`doc/clocks.rst`) |
| RGMII receive windows, all eight ports | met with assumed figures | DELAYG per port; smallest margin 0.18 ns (port 2) over the eight builds (`doc/io_budget.rst`, section 3) |
| SRAM bus turnaround and phase window | met with assumed figures | idle cycle at each turnaround and every pin in its I/O cell: 9.38 and 7.44 ns at the turnarounds, smallest window margin 1.27 ns (section 5) |
| USB FIFO interface | met with assumed figures | I/O cell registers and input delays; smallest margin 0.36 ns (RXF# setup) over the eight builds (section 6) |
| Shell regions filled at most 70% | not met | application LUTs fill the host region to 76.2 to 81.3% on every seed of variant A and 72.3% on variant B seed 2, because only shell flip-flops and block RAMs are held (known issue 1) |
| Line coverage of 90% | met | 96.4% of RTL lines in variant A (2,226 of 2,309) and 96.2% in variant B (2,387 of 2,481), forwarding units included, over the 16 short cases on 4b885da |
| Smoke test on the synthesized netlist | met | smoke_short passes on the synth_ecp5 netlist of both variants on 4b885da (622 s and 519 s) |
| Four-state Icarus run, no unknown control output after reset | met | both variants on 4b885da |
| Bitstreams and multi-boot flash image | met, not tried on a device | both variants pack; `tools/multiboot.py` puts A behind a jump header at address 0 as the golden image and B at 8 MB as the primary, and `tools/check_flash.py` passes the image of the 027678a seed 1 builds (21 checks); `doc/boot.rst` |
| Host readout tool | met | `tools/tsa_readout.py`, 15 tests (section 3) |
| MDIO at the top level | met | `tb/models/mdio_phy.sv` and the case mdio_access, both variants |
| Double-tagged VLAN parsing (later requirement) | not built | frames with a second tag count as `not_ipv4` |
| Release 1.0 | not made | `make full` was not run from a clean clone (known issue 2) |

Synthesis at commit 027678a (yosys `synth_ecp5 -nowidelut`) gives the cell counts below. The requirement's estimate of about 52,000 LUTs per variant is larger than what the RTL needs, and no logic was added to reach it.

| Variant | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| A | 26,524 | 4,225 | 390 | 35,867 | 138 |
| B | 23,059 | 3,833 | 238 | 29,611 | 130 |

The placement pictures of the seed 1 builds are `runs/pnr/placement_a.png` and `runs/pnr/placement_b.png`.

## 3 Host Readout Tool

`tools/tsa_readout.py` decodes a captured readout stream with the decoder of the reference model. It reads either the raw bytes read from the USB FIFO or a testbench capture (`usb_rx.txt` in a run folder). For every epoch it writes the queue and link delay histograms and maxima of each flow and hop, the tracker list of each group sorted by the host, and the 144 counters.

    $ python3 tools/tsa_readout.py build/tb/run/smoke_short/usb_rx.txt --format csv --out build/readout

`--format json` writes one `readout.json` in place of `epochs.csv`, `hops.csv`, `trackers.csv` and `counters.csv`. `--align` skips to the end of the first ID response, for a capture that starts mid-stream. The tool exits with status 1 when the stream cannot be parsed, when an epoch breaks the readout order, or when the capture holds no readout. The columns are given in the Interface document, section 8.

## 4 Known Issues

Each item has its reason. A target missed here is not eased.

1. Only the flip-flops and block RAMs of the shell are held in its regions, so application LUTs land in them and the fill of a region depends on the seed (76.2 to 81.3% of the host region's LUT sites on variant A, 72.3% on variant B seed 2, against the 70% limit). nextpnr-ecp5 admits one LSR net and one clock net per logic tile, and six attempts to hold the whole shell with its LUTs did not leave legalisation (`doc/floorplan.rst`, section 4). The cause for LUT clusters was not found without the placer's source.
2. Release 1.0 is not made. `make full` was not run from a clean clone in one sitting; its parts were run at the commits named in section 2 and `runs/`. churn_3000 and swap_full_table were not finished in variant B, and swap_full_table was checked again with the corrected KEY order rule rather than simulated again.
3. The core clock keeps 0.7% to 16% over 90 MHz on the eight builds (90.6 MHz on variant B seed 1), so a later change can tip a seed over. Out of context at 8a333d7 (`make ooc`, `runs/units.md`), tracker_array reaches 105.0 to 111.4 MHz and the core side of host_top 110.5 to 117.4 MHz on three seeds, against the 120 MHz that a third of margin asks; every other unit passes. The tracker's worst path is the 72-bit heap compare behind the block RAM output, and the host's the register read decode and the counter selection. A run can still stay in strict legalisation, which the time limit turns into a failure; the last three netlists legalised on every seed.
4. The full-length flow, overload and forwarding runs were made on 9b632a3, and the rate points, coverage, netlist and four-state runs on 4b885da. The later commits register the RMW arbiter's output, the transmit reset of each port and the forwarding input; the 32 short cases pass on them, but the full-length cases were not repeated.
5. The interface checks rest on assumed external figures (PHY, SRAM, USB bridge, board) and on nextpnr's timing model, which gives the global clock network no delay and a DELAYG a fixed 0.10 ns; the DELAYG step is an assumed 25 ps. Every assumed figure must be replaced by its data sheet or board value (`doc/io_budget.rst`, section 8).
6. flow/check_hold.py does not credit the shared part of two fabric-routed clock paths, treats 133 logic outputs without an SDF arc as constants, matches no clock edges and does not check paths between two outputs of one PLL.
7. fwd_line_rate_b stands for the clock pairing of +100 ppm against -100 ppm by receive offsets of +200 and -200 ppm against the nominal transmit clock, because the testbench cannot offset the reference.
8. Several units are larger than their estimate: the host side measures about 5,300 LUTs against 2,500, the flow table 2,770 against 2,500 with its stash, a tracker about 530 against 400 and a hop lane about 640 against 600. Others are smaller, and the totals stay under the estimate.
9. A core reset in the middle of an MDIO transaction cuts the frame, so the PHY may take the next preamble as the rest of it, and a write issued within about 100 ns after a read completes could drive mdio while a PHY still does. Neither case is tested.
10. Counter reads lag their events by up to 149 core cycles (Interface document, section 6).
11. The boot from the flash image and the fallback to variant A were not tried on a device. tools/check_flash.py decodes the jump, the CRCs and the next boot address of each image, but what the device does with them rests on the Trellis database and the sysCONFIG usage guide.
12. The testbench runs at 45 to 100 device-us per second, so churn_3000 and swap_full_table take about two hours each, over the 90 minutes aimed at.
13. Double-tagged VLAN frames are not parsed yet; they count as `not_ipv4`.
