# Telemetry Sink Analyzer

One SystemVerilog source builds two images of a telemetry sink analyzer for the LFE5U-85F, speed grade 8, in the CABGA554 package. Variant A (`VARIANT=0`) analyzes eight RGMII ports. Variant B (`VARIANT=1`) analyzes ports 0 to 3 and forwards them cut-through, stack stripped, to ports 4 to 7. For every flow and hop the analyzer keeps 14-bin log histograms of queue and link delay with their maxima in two external 1M x 36 ZBT SRAMs, keeps the 64 largest end-to-end latencies of each of 16 destination groups, and reads everything out per epoch over a USB FIFO bridge.

The design is specified in `doc/specification.rst`, its ports, registers and readout stream in `doc/interface.rst`, the clock and reset plan in `doc/clocks.rst`, the interface timing budgets in `doc/io_budget.rst`, the pin plan in `doc/pinout.rst`, the floorplan in `doc/floorplan.rst` and the flash layout in `doc/boot.rst`. The main sizes and margins are derived in `doc/derivations.rst`, and `doc/design_review.rst` keeps the review table.

## 1 Running

The CI test command is:

    $ make ci

It checks the pin plan against the Trellis database, lints both variants with Verilator, runs the model's unit tests, runs the twenty short top-level cases of both variants under Verilator against the reference model, runs the twelve unit testbenches of `tb/unit/` (`make test-unit`, Verilator and Icarus Verilog), synthesizes both variants with yosys (`read_slang`, `synth_ecp5 -nowidelut`), packs both for the device with nextpnr-ecp5, plants the seeded faults of `tests/faults/faults.tsv`, each of which must be caught, and routes the hold plant of `tests/cases/hold_plant/`, on which the hold check must fail. `.ci/run` installs what this needs from Debian (make, Python with pytest, g++, Icarus Verilog where no newer one is on the PATH) and expects yosys, nextpnr-ecp5 and Verilator on the PATH.

The following targets run outside CI.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi models with rumur (Debian package `rumur`) |
| `make ooc` | places and routes each core unit alone, out of context, against a target a third above its clock |
| `make pnr` | places and routes variant A on seed 1 with the shell floorplan and runs every post-route check |
| `make full` | every full-size result: both variants on four seeds with the post-route checks, the full-length cases, coverage, netlist and four-state runs, and the flash image |

`make model`, and so `make full`, needs rumur beyond what `.ci/run` installs (`apt-get install rumur`), and fails at its model step without it. `build/` holds every output. A stage reruns only when the content of its inputs changes (`tools/stage.py`). Every place and route run fails when it passes its time limit (`PNR_TIME_LIMIT`, 3,600 s by default). `make full` takes about three hours on 15 cores and writes one status file per step under `build/full/`. It ends with status 1 while any check fails, which at present is the region fill of section 2.

## 2 Status

Release 1.0 is tagged `v1.0`. Every figure in this section comes from `make full`, run from a clean clone of commit cd96cb0 (`runs/release.md`), or, where the row says so, from CI, `make ooc` or the capacity model. The commits from cd96cb0 to the tag change only documents and run records.

The requirements and sign-off items stand as follows.

| Item | State | Figure or reason |
|---|---|---|
| Short top-level cases, both variants, against the bit-exact model | met | 36 of 36 pass (18 cases x 2 variants) on f60e6c8, with no run in `tests/known_misses.txt`; CI reruns them on every landing |
| Each domain reset alone, in mid-traffic, with a transfer in the first cycle after it | met | the core, usb, tx and rx releases meet a transfer offered in their first cycle and pass; the frame whose first preamble byte is in the first cycle after a receive release is received whole, and in variant B analyzed but not forwarded (`runs/tests.md`, section 4) |
| Unit testbenches | met | all twelve benches of `tb/unit/` pass (`make test-unit`, in CI) |
| Model unit tests written from the specification | met | 858 pass in CI, `make test-model` |
| Planted faults caught in CI | met | 3 of 3 (two RTL, one pin plan), `tests/faults/faults.tsv`; the hold plant fails `check_hold.py` in CI |
| Protocol models | met | message model 2,056,095 states, pipeline model 10,151,716 states, no error, every planted bug caught (`make model`, `runs/model/README.md`) |
| Full-length rate points (variant A) | met | rate_256b_5hop, rate_448b_8hop, parity_256b_5hop and parity_448b_8hop match the model word for word with no drop |
| Overload counted, no counter corrupted | met | overload_sustained: A 8,949 frames offered, 3,915 binned, 5,034 overload_drop; B 4,476, 3,657 and 819, every frame forwarded whole; both banks at 75.0% (every data slot) and every invariant holds (`model/overload.py`) |
| Variant B forwarding: stack stripped, at most 1.5 us added, under 64 ns of variation | met | fwd_line_rate_b: 1,884 frames on four pairs for 3 ms at +200 and -200 ppm, none dropped, cut or underrun, 1,290 to 1,298 ns pin to pin with 8 ns of variation |
| Full-size flow-table cases (flows_4096, churn_3000, swap_full_table) | met | all six runs exact against the model: flows_4096 33,145 and 25,101 checks, churn_3000 72,489 and 54,957, swap_full_table 65,969 and 62,181 (A, then B) |
| Bank load of requirement 1 measured | met | over the line-rate window: 56.35% of the bank cycles at 256 bytes (80.51% of the 63 M useful cycles, 80.5% derived), 56.09% on the busier bank of parity_448b_8hop (80.13%, 81.4% derived), and 60.23% (86.05% of the 63 M) across the readout and clear of a full half in swap_full_table A, where the RMWs alone take 56.00%, `tools/bank_load.py` |
| Flow-table capacity, 4,096 flows per epoch (review C6, C14) | met | stash of four entries per tag; no flow lost in 1,000,000 random sets of the model (3.0e-6 per set at 95%, 1.7e-8 computed), `runs/model/flow_capacity.txt`, generated on 237d2a5 by `tools/flow_capacity.py`, whose model has not changed since |
| Every port has its pin and I/O standard | met | 236 ports, 246 checks, `tools/check_constraints.py` in CI |
| Shell region constraints identical in both builds | met | one `flow/floorplan.py` with `flow/regions.py`; flip-flops and block RAMs only (known issue 1) |
| Every clock met on the committed seed and one of three others, both variants | met | every clock on all four seeds of both variants: clk_core 92.0 to 96.8 MHz (A) and 94.5 to 103.0 MHz (B), `runs/pnr/README.md` |
| Hold | met | `flow/check_hold.py` on the routed SDF, worst slack 0.263 ns over the eight builds |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 20 (A) or 36 (B) Gray buses, longest 2.31 ns, and 100 (A) or 136 (B) single-bit and reset crossings pass on all eight builds; the mdio pin is left to the I/O budget (`doc/clocks.rst`) |
| Units timed alone at a third over their clocks | met | every unit of `make ooc` (tracker array and host side on the RTL of cd96cb0, the others, unchanged since, on 8a333d7); the tracker array has the least margin, 120.28 to 122.25 MHz against 120 MHz (`runs/units.md`) |
| RGMII receive windows, all eight ports | met with assumed figures | DELAYG per port; smallest margin 0.32 ns (port 3 hold) over the eight builds (`doc/io_budget.rst`, section 3) |
| SRAM bus turnaround and phase window | met with assumed figures | idle cycle at each turnaround and every pin in its I/O cell: 9.38 and 7.44 ns at the turnarounds, smallest window margin 1.27 ns (section 5) |
| USB FIFO interface | met with assumed figures | I/O cell registers and input delays; smallest margin 0.36 ns (RXF# setup) over the eight builds (section 6) |
| Shell regions filled at most 70% | not met in A | application LUTs fill the host region to 70.7 to 75.0% on the four seeds of variant A; variant B stays at 64.5 to 67.0%, because only shell flip-flops and block RAMs are held (known issue 1) |
| Line coverage of 90% | met | 96.4% (2,228 of 2,311) of RTL lines in variant A and 96.3% (2,406 of 2,498) in variant B, forwarding units included, over the 16 short cases |
| Smoke test on the synthesized netlist | met | smoke_short passes on the synth_ecp5 netlist of both variants |
| Four-state Icarus run, no unknown control output after reset | met | both variants |
| Bitstreams and multi-boot flash image | met, not tried on a device | both variants pack; `tools/multiboot.py` puts A behind a jump header at address 0 as the golden image and B at 8 MB as the primary, and `tools/check_flash.py` passes the image of the seed 1 builds (23 checks, next boot addresses included); `doc/boot.rst` |
| Host readout tool | met | `tools/tsa_readout.py`, 15 tests in CI (section 3) |
| MDIO at the top level | met | `tb/models/mdio_phy.sv` and the cases mdio_access, mdio_reset (a core reset in each frame phase of a read and a write) and mdio_turnaround (a write in the first cycle after a read), both variants (`runs/tests.md`, section 1.1) |
| Double-tagged VLAN parsing (later requirement) | not built | frames with a second tag count as `not_ipv4` |

Synthesis (yosys `synth_ecp5 -nowidelut`) gives the cell counts below. The requirement's estimate of about 52,000 LUTs per variant is larger than what the RTL needs, and no logic was added to reach it.

| Variant | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| A | 26,976 | 4,273 | 390 | 36,158 | 138 |
| B | 23,448 | 3,876 | 238 | 29,902 | 130 |

The placement pictures of the seed 1 builds are `runs/pnr/placement_a.png` and `runs/pnr/placement_b.png`.

## 3 Host Readout Tool

`tools/tsa_readout.py` decodes a captured readout stream with the decoder of the reference model. It reads either the raw bytes read from the USB FIFO or a testbench capture (`usb_rx.txt` in a run folder). For every epoch it writes the queue and link delay histograms and maxima of each flow and hop, the tracker list of each group sorted by the host, and the 144 counters.

    $ python3 tools/tsa_readout.py build/tb/run/smoke_short/usb_rx.txt --format csv --out build/readout

`--format json` writes one `readout.json` in place of `epochs.csv`, `hops.csv`, `trackers.csv` and `counters.csv`. `--align` skips to the end of the first ID response, for a capture that starts mid-stream. The tool exits with status 1 when the stream cannot be parsed, when an epoch breaks the readout order, or when the capture holds no readout. The columns are given in the Interface document, section 8.

## 4 Known Issues

Each item has its reason. A target missed here is not eased.

1. Only the flip-flops and block RAMs of the shell are held in its regions, so application LUTs land in them and the fill of a region depends on the seed (70.7 to 75.0% of the host region's LUT sites on the four seeds of variant A, against the 70% limit; variant B passes). nextpnr-ecp5 admits one LSR net and one clock net per logic tile, and six attempts to hold the whole shell with its LUTs did not leave legalisation. Two more attempts kept the application out of the shell regions: with all its cells held out legalisation did not end, and with only its flip-flops and block RAMs held out the build legalised with about a fifth more wire and did not finish routing (`doc/floorplan.rst`, section 4). The placer's source gives the cause: the packer clusters each flip-flop with the LUT on its DI, the regions given by cell name split 380 of these clusters between two disjoint regions, and the legaliser circles on a cluster without a legal site. With one region per packed cluster and the application held out, the build legalises (under 20 s on variant A seed 2), but no build routed within 45 min (variant A seeds 1 and 2, variant B seed 1), so the whole-shell constraint is not used.
2. The core clock keeps 2.2% to 14% over 90 MHz on the eight builds (92.0 MHz on variant A seed 3), and out of context the tracker array keeps only 0.2% to 1.9% over 120 MHz, so a later change can tip a seed over. A run can still stay in strict legalisation, which the time limit turns into a failure; the last four netlists legalised on every seed.
3. The interface checks rest on assumed external figures (PHY, SRAM, USB bridge, board) and on nextpnr's timing model, which gives the global clock network no delay and a DELAYG a fixed 0.10 ns; the DELAYG step is an assumed 25 ps. Every assumed figure must be replaced by its data sheet or board value (`doc/io_budget.rst`, section 8).
4. flow/check_hold.py does not credit the shared part of two fabric-routed clock paths, treats 133 logic outputs without an SDF arc as constants, matches no clock edges and does not check paths between two outputs of one PLL.
5. fwd_line_rate_b stands for the clock pairing of +100 ppm against -100 ppm by receive offsets of +200 and -200 ppm against the nominal transmit clock, because the testbench cannot offset the reference.
6. Several units are larger than their estimate: the host side measures about 5,700 LUTs against 2,500, the flow table 2,770 against 2,500 with its stash, a tracker about 500 against 400 and a hop lane about 700 against 600. Others are smaller, and the totals stay under the estimate.
7. The master keeps an mdc high phase whole through a core reset, while the Specification, section 11.2, says that mdc is low during a core reset. mdio_reset resets the core twice in a high phase, and the PHY model fails a high phase shorter than the 160 ns of clause 22.
8. Counter reads lag their events by up to 149 core cycles (Interface document, section 6).
9. The boot from the flash image and the fallback to variant A were not tried on a device. tools/check_flash.py decodes the jump, the CRCs and the next boot address of each image, but what the device does with them rests on the Trellis database and the sysCONFIG usage guide.
10. The testbench runs at 70 to 85 device-us per second on a free core, so churn_3000 and swap_full_table take two to two and a half hours each, over the 90 minutes aimed at, and `make full` about three hours.
11. Out of context, paths from and to a unit's ports are not timed, so the host's new counter select behind the parser's event ports is timed only in the full builds, where it passes.
12. Double-tagged VLAN frames are not parsed yet; they count as `not_ipv4`.
13. The abort of a frame whose first data word meets a receive FIFO that is still closed after a release of its domain is not exercised by any test. The FIFO opens 80 ns (ten RXC cycles) after the release and the first data word of a frame that starts in the first cycle is written 136 ns after it, so the abort can only follow a slower reset handshake. It takes the path of a word refused by a full FIFO, which the mac_port unit bench covers.
