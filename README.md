# Telemetry Sink Analyzer

One SystemVerilog source builds two images of a telemetry sink analyzer for the LFE5U-85F, speed grade 8, in the CABGA554 package. Variant A (`VARIANT=0`) analyzes eight RGMII ports. Variant B (`VARIANT=1`) analyzes ports 0 to 3 and forwards them cut-through, stack stripped, to ports 4 to 7. For every flow and hop the analyzer keeps 14-bin log histograms of queue and link delay with their maxima in two external 1M x 36 ZBT SRAMs, keeps the 64 largest end-to-end latencies of each of 16 destination groups, and reads everything out per epoch over a USB FIFO bridge.

The design is specified in `doc/specification.rst`, its ports, registers and readout stream in `doc/interface.rst`, the clock and reset plan in `doc/clocks.rst`, the interface timing budgets in `doc/io_budget.rst`, the pin plan in `doc/pinout.rst` and the floorplan in `doc/floorplan.rst`. The main sizes and margins are derived in `doc/derivations.rst`, and `doc/design_review.rst` keeps the review table.

## 1 Running

The CI test command is:

    $ make ci

It checks the pin plan against the Trellis database, lints both variants with Verilator, runs the model's unit tests, runs the fifteen short top-level cases of both variants under Verilator against the reference model, synthesizes both variants with yosys (`read_slang`, `synth_ecp5 -nowidelut`), packs both for the device with nextpnr-ecp5, and plants the seeded faults of `tests/faults/faults.tsv`, each of which must be caught. `.ci/run` installs what this needs from Debian (make, Python with pytest, g++) and expects yosys, nextpnr-ecp5 and Verilator on the PATH.

The following targets run outside CI.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi models with rumur (Debian package `rumur`) |
| `make pnr` | places and routes variant A on seed 1 with the shell floorplan |
| `make full` | every full-size result: both variants on four seeds, post-route checks, long runs, coverage, netlist and four-state runs, bitstreams and the multi-boot image |

`build/` holds every output. A stage reruns only when the content of its inputs changes (`tools/stage.py`).

## 2 Status

Figures below come from commit 6b58279 unless a row names another run; the later commits up to the one that carries this README only fix Icarus elaboration and documents, and the short cases and CI were rerun on them. Each is recorded in `runs/` with its command.

The requirements and sign-off items stand as follows.

| Item | State | Figure or reason |
|---|---|---|
| Short top-level cases, both variants, against the bit-exact model | met | 30 of 30 pass (15 cases x 2 variants), `runs/tests.md` |
| Model unit tests written from the specification | met | 382 pass, `make test-model` |
| Planted faults caught in CI | met | 3 of 3 (two RTL, one pin plan), `tests/faults/faults.tsv` |
| Variant B forwarding: stack stripped, at most 1.5 us added, under 64 ns of variation | met | every forwarded frame of the 15 B cases checked byte for byte and against both limits; 1,282 to 1,290 ns pin to pin and at most 26 ns of variation in the unit testbench (`tb/unit/forward/`) |
| Full-length runs at both rate points (variant A) | met | rate_256b_5hop, rate_448b_8hop and parity_256b_5hop match the model word for word, `runs/tests.md` |
| Protocol models before the update engine RTL | met | 2.06 M and 1.70 M states, no error, `runs/model/README.md` |
| Every port has its pin and I/O standard | met | 236 ports, 246 checks, `tools/check_constraints.py` |
| Shell region constraints identical in both builds | met | one `flow/floorplan.py` with `flow/regions.py`, applied before placement in both |
| Gray-bus crossings bounded by the source period | met | 20 buses (A) and 36 (B) under 80% of their source period on every routed seed, worst 2.45 ns against 6.4 ns (A seed 3), `runs/pnr/README.md` |
| Every clock met on the committed seed and one of three others, both variants | met, hold excepted | A: seeds 1, 3 and 4 meet every clock (clk_core 94.43 to 100.93 MHz), seed 2 stayed in strict legalisation and was stopped; B: all four seeds (clk_core 96.01 to 105.91 MHz), `runs/pnr/README.md` |
| Hold timing | open | nextpnr-ecp5 reports no hold analysis, so hold is unchecked |
| Receive sampling windows of the GR_PCLK ports | open | no data delay element and no post-route window check yet (`doc/io_budget.rst`) |
| SRAM and USB interface budgets | open | the SRAM bus turnaround and the USB receive hold do not close with the assumed figures (`doc/io_budget.rst`) |
| Line coverage of 90% | met | 95.7% of RTL lines (2,133 of 2,230) over the 15 short cases of variant A |
| Smoke test on the synthesized netlist | not finished | the Verilator build of the flat netlist (`python3 tb/run.py --netlist`) was still compiling after 40 min when these figures were taken |
| Four-state Icarus run, no unknown control output after reset | met | both variants, the first 20 us of smoke_short after t0 with a clear span of 10 (`python3 tb/run.py --variant both --icarus`) |
| Bitstreams and multi-boot flash image | met | both variants pack with ecppack; `ecpmulti` puts A at address 0 and B at 8 MB in a 128 Mbit image. The boot order on a device was not tried |
| Full-size flow-table cases (flows_4096, churn_3000, swap_full_table) | not run | each simulates 0.57 to 1.07 s, which takes hours in Verilator at about 36 us per second |
| Double-tagged VLAN parsing (later requirement) | not built | frames with a second tag count as `not_ipv4` |

Synthesis (yosys `synth_ecp5 -nowidelut`) gives the cell counts below. The requirement's estimate of about 52,000 LUTs per variant is larger than what the RTL needs, and no logic was added to reach it.

| Variant | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| A | 24,789 | 4,226 | 390 | 33,941 | 138 |
| B | 21,451 | 3,827 | 238 | 27,625 | 130 |

The routed builds of section 1 of `runs/pnr/README.md` use 37,984 (A) and 32,724 (B) of the 83,640 LUT sites, and 138 and 130 of the 208 block RAMs. The placement pictures are `runs/pnr/placement_a.png` and `runs/pnr/placement_b.png`.

## 3 Known Issues

Each item has its reason. A target missed here is not eased.

1. Variant A's seed 3 meets every clock but fills the mac_right region to 70.3% of its LUT sites, over the 70% limit, because application LUTs are free to land there. Seed 2 stayed in strict legalisation for 55 min and was stopped, so only three of its four seeds are reported with figures. Only flip-flops and block RAMs are held in the shell regions, because nextpnr-ecp5 could not place LUT clusters under region constraints (`doc/floorplan.rst`).
2. Hold timing is not analyzed, because nextpnr-ecp5 reports setup only.
3. The two receive clocks per RGMII bank that enter on GR_PCLK pins (ports 2, 3, 6 and 7) have no data delay set from their routed clock delay, and the post-route receive-window check (`io_window` in the review table) is not built.
4. With the assumed SRAM figures, both drivers overlap at every SRAM bus turnaround by up to 1.89 ns (read then write) and 4.78 ns (write then read), and the DQ output enables sit in fabric rather than in the I/O cells. The USB FIFO interface misses receive hold by 1.2 ns and has 0.27 ns of transmit setup, because its flip-flops are in fabric (`doc/io_budget.rst`).
5. The two-choice flow index loses a flow in about one run in 18 at 4,096 random flows (review row C6), against the one in 200 of the plan. The loss is counted in `flow_unplaced` and reproduced by the model.
6. The full-size flow-table cases flows_4096, churn_3000 and swap_full_table are generated (`python3 -m model.gen`) but were not simulated, because each covers 0.57 to 1.07 s of device time.
7. Several units are larger than their estimate: the host side measures about 5,300 LUTs against 2,500, a tracker about 530 against 400, a hop lane about 640 against 600, and the shared group matcher (1,243 LUT4) has no estimate of its own. Others are smaller, and the totals stay under the estimate.
8. The core clock has little margin: host_top met 123.9 MHz and the tracker array 129.9 MHz alone, against the 120 MHz a third above 90 MHz.
9. `por_n` releases the receive and USB clock dividers without a synchronizer. It is harmless, because the dividers only count, but the crossing is unbounded.
10. MDIO is tested only in the host unit testbench; the top-level testbench has no PHY management model.
11. Counter reads lag their events by up to 147 core cycles (Interface document, counter section).
12. Double-tagged VLAN frames are not parsed yet; they count as `not_ipv4`.
