# Checks Shown Failing

Every check that the project runs was given a bad input once and seen to fail. The next table lists the bad input and what the check printed. The unit testbenches' own planted faults are listed with their units in `runs/units.md`.

| Check | Bad input | Result |
|---|---|---|
| `tools/check_constraints.py` | `clk_ref` moved to pin A2 (bank 0, already used by `sram_a_clk`) | exit 1: "clk_ref: IO_TYPE LVCMOS25 in a bank at LVCMOS33", "site A2 used by clk_ref and sram_a_clk", 243 passed, 3 failed |
| `tools/check_constraints.py` | every 125 MHz FREQUENCY line lowered to 62 MHz | exit 1: "rgmii_rxc[7]: FREQUENCY 62.0 MHz, planned 125.0", 238 passed, 8 failed |
| `make constraints` (regenerate and compare) | one LOCATE site changed (planted fault F003) | exit 1: `cmp` reports "differ: byte 7134, line 160" |
| `tools/pinplan.py` | one pin too many for bank 0, `usb_clk` on a GR_PCLK pin, a receive clock in bank 2, missing `iodb.json` | exit 1 in each case, nothing written |
| `flow/check_timing.py` | report with `clk_core` achieved 85 MHz | exit 1: "clk_core ... achieved 85.00 MHz FAIL", 11 passed, 1 failed |
| `flow/check_timing.py` | report with `clk_core` constrained to 80 MHz (a weakened constraint) | exit 1: "constrained 80.00 ... FAIL" |
| `flow/check_timing.py` | missing report | exit 1: "can't read the report", 0 passed, 1 failed |
| `flow/check_crossings.py` | bound set below the measured delay, truncated or garbled SDF, missing file, a deleted pointer flop, a netlist without a FIFO, an SDF of another netlist, too few buses | exit 1 in each case, for example "15 passed, 5 failed" and "not a complete DELAYFILE" |
| `python3 -m model.check` | flipped BANKS bit, cut stream, missing run file, unparsed line, testbench ERROR line, swap moved into a guard, lost swap, counter off by 4, readout_words off by 32, flipped forwarded byte | exit 1 in each of the 16 trials of `python3 -m model.selftest` ("0 trials gave the wrong verdict") |
| `tb/run.py` and the testbench models | SRAM contention, SRAM hold at SRAM_PHASE 0, read of a never-written word, USB contention, wrong ID, transmit on a receive-only port, init time-out, run time-out, unparsed case line, missing case, missing checker, X on a control pin (Icarus) | each run failed with its own ERROR line and a non-zero exit |
| `tools/faults.py run` | the three rows of `tests/faults/faults.tsv` | each planted fault made its population's check fail (see the CI log) |
| `model/murphi/run_models.sh` | two planted bugs in the message model, three in the pipeline model, rumur missing, a 5 s limit | each failed as expected (`runs/model/README.md`) |
| `flow/floorplan.py` region report (`FLOORPLAN_CHECK_ONLY=1`) | the host rectangle cut to x 1 to 20 in a copy of `flow/regions.py` outside the worktree, netlist of variant A of e71e1a4, script of 1be9b73 | exit 1: "floorplan: region host luts 6697 of 6232 107.5% ... tiles 618 of 779 ... OVER" |
| `flow/floorplan.py` tracker heap pairs | copies of the script outside the worktree, run by nextpnr on the variant A netlist of 6b39742: heap rows set to (47,), where the device has no block RAM, the heap pattern cut to `g_tracker\[(\d)\.u_heap\.`, which matches no cell, and cut to `g_tracker\[(\d)`, which puts trackers 1 and 10 to 15 under one number | nextpnr stopped before placement in each case, with exit 1 on the first (the others were not captured), printing "floorplan: 0 neighbouring block RAM pairs for 16 tracker heaps", "floorplan: no tracker heap block RAMs found" and "floorplan: tracker 1 heap has 14 block RAMs, not 2" |
| `flow/check_fill.py` | the routed build of variant A on seed 3 (a real result, not a planted input) | exit 1: "mac_right TRELLIS_COMB 3219 of 4576 70.3% OVER", 9 passed, 1 failed |
| `flow/check_crossings.py`, single-bit crossings and reset releases | the routed build b_s1_r1 with `--clock clk_tx=2.0` (a transmit period below the measured routes) | exit 1: "sync g_port[3].g_forward.u_forward.u_sync_rx_alive.meta ... worst 2.889 ns bound 2.000 ns", 170 passed, 3 failed |
| `flow/check_hold.py` | the hold plant of `tests/cases/hold_plant/` (a flop clocked through sixteen LUT buffers), routed by `flow/hold_plant.sh`, which CI runs | exit 1: "worst hold slack -7.225 ns at late_TRELLIS_FF_Q/M", 0 passed, 1 failed |
| `flow/check_hold.py` | hand-edited SDFs: an unknown timing check, a deleted capture clock, a deleted launch clock, a truncated file, a missing file | exit 1 in each case |
| `flow/check_io_window.py` | `--only rgmii --set rgmii_skew=0.80` on the routed build a_s1_base | exit 1: port 0 hold -0.250, 0 passed, 8 failed |
| `flow/check_io_window.py` | SDF copy with the pad delay of `rgmii_rxd[0]` raised to 1,500 ps | exit 1: port 0 setup -0.600 |
| `flow/check_io_window.py` | `--only sram --slots R-W- --set sram_tsu=8.0` | exit 1: address setup -0.067 on both banks |
| `flow/check_io_window.py` | `--only usb --set usb_tco_max=15.0` | exit 1: usb_rxf_n receive setup -4.321, 9 passed, 12 failed |
| `tools/check_flash.py` | flash image with A and B exchanged | exit 1: "fallback image behind the jump at address 0 is ... golden_a.bit (found: ... b.bit)", 15 passed, 4 failed |
| `tools/check_flash.py` | flash image cut 600,000 bytes into the primary | exit 1: "image truncated in frame 9458 of 13294", 9 passed, 1 failed |
| `tools/check_flash.py` | one flipped frame CRC, an unknown command byte, the IDCODE of another device, a jump to 0x800100, no jump, a stray byte in a gap, an image without the multi-boot bit, ecpmulti's own output | exit 1 in each case |
| `model/murphi/run_models.sh`, pipeline model | planted bug 8, forwarding the count of an in-flight word without its ID | caught as "word lost the ID of the request applied last" after 116,199 states (runs/model/README.md, section 2.2) |
| `python3 -m model.selftest`, trials "link-bin switch ID bit flipped" and "hop-0 switch ID bit flipped" | the ideal run of smoke_short with bit 35 of the first link bin with a count, or bit 0 of the first hop-0 maxima word, flipped | 504 passed, 1 failed each: "FAIL epoch 0 flow 0a0000030a090304040312b711 hop 1: device HopStats(...)" and the same for hop 0 |
| `model/overload.py`, switch IDs | overload_unit runs with bit 35 of a link bin of hop 3 flipped, and with an ID written into an empty link bin of hop 1 (`tests/model/test_overload.py`) | failed with "IDs [...] not all among the packets' [...]" and "an empty link bin holds an ID" |
| `tests/model/test_switch_ids.py` and the record-order tests | scratch copies of the reference that keep the old ID of a saturated link bin, send COUNTERS after BANKS, recover a saturated bin as the whole queue total, or take the larger hop-0 ID in place of the last; a generator that draws each packet's path afresh | each failed: "assert 2097151 == ((65535 << 20) \| 1048575)", "At index 17 diff: 'KeyRecord' != 'CountersRecord'", "assert 1048602 == (1048575 + 20)", "assert (5000, 3) == (5000, 1)", "assert [32935, 33381, 63812] == [32935, 9053, 63812]" |
| `tests/model/test_readout_cli.py`, ID columns of hops.csv | scratch copies of `tools/tsa_readout.py` that write the link IDs in reverse bin order, and that leave maxima_id empty | failed: "At index 2 diff: 0 != 46774" and "assert '' == '0xA5A5'" |
| `tools/tsa_readout.py` | a stream with an unknown record type; a tool with its host sort removed | exit 1: "unknown record type 0xC7 at byte 8"; two tests of `tests/model/test_readout_cli.py` failed |
| `flow/check_io_window.py`, hold of the last write of a group | `--only sram --set sram_th=2.0` on a_s1_r6 | exit 1: "sram a write data hold, last write margin -0.329", 18 passed, 2 failed |
| `tools/pnr_table.py` | the `_r1` folders, where six builds are missing and two have failing checks | exit 1, each missing file or failed check named in its row |
| `model/overload.py` (overload invariants) | an ideal run of overload_sustained with one hop-5 link bin decremented; unit tests with `overload_drop` one short, a tracker latency and a maximum that no packet produced, a counter going back, an extra RMW, packets binned before they were offered | exit 1: "epoch 0 flow ... hop 5: 139 queue counts, 138 link counts", 4548 passed, 1 failed; each unit test failed |
| `model/check.py`, variant B forwarding from the PHY records | smoke_short B with one input frame moved 80 ns early; a cut input; an unparsed `port3_sent.txt` line | exit 1: "port 1: latency varies by 80 ns", 652 passed, 1 failed; the others failed with their own lines |
| `tools/bank_load.py` | a run folder without `sram_b_bins.txt`; an unparsed bin line; a wrong cycle rate | exit 1: "missing file .../sram_b_bins.txt"; the others failed in `tests/model/test_bank_load.py` |
| `tb/models/mdio_phy.sv` and the MDIO compare of `model/check.py` | a wrong reset value in the reference; an MDIO write moved onto the end of the previous transaction; a PHY model answering one bit late; a master releasing mdio two bits late; each frame and timing fault of the PHY model from a driver bench | exit 1 in each case, for example "MDIO read at 228000.0: 0x04435C02, expected 0x04435C12" and "ERROR mdio_phy contention, mdio is 1 while the PHY side drives 0" |
| `tb/unit/engine` bus overlap check | the enable one cycle early; the old alternating schedule; four reads and four writes with no idle cycle | exit 1: "ERROR drivers overlap on dq: ... by 4.10 ns" and, for the old schedule, overlaps of 4.10 and 5.70 ns |
| `tools/flow_capacity.py` cross-check | a model that ignores the stash size; a model that never inserts into the stash; a stash of 4, where no set loses a flow to compare | exit 1: "the model's table has 4 stash entries, not 0", "set 18 leaves 1 flows unplaced in the model, the placement predicts 0", "no set of the first batch loses a flow" |
| `model/check.py`, KEY order within the free admission order | the swap_full_table A run with `LOOKUP_REORDER` set to 0 (the exact comparison of before); a KEY record moved by eight places; an unknown key; a missing key | exit 1: "epoch 1: KEY records differ at indices [4085, 4086]", 65968 passed, 1 failed; the tests of `tests/model/test_key_order.py` fail on the others |
| `tools/bank_load.py --bursts` | the option ignored, so that the two bursts of a case make one window; a burst with no bin of the SRAM models | `test_bursts_reported_apart` and `test_burst_without_bins_fails` of `tests/model/test_bank_load.py` failed, 2 failed, 5 passed |
| `tools/check_flash.py`, next boot addresses | an image built from A packed with `--bootaddr 0x000000` and B with `--bootaddr 0x800000` (swapped) from the 027678a seed 1 builds | exit 1: "golden next boot address 0x000000 is 0x800000" and "primary next boot address 0x800000 is 0x000000", 21 passed, 2 failed |
| `tb/unit/host/tb_counter_block.sv`, lag bound | a shadow copy written two cycles late (`shadow_two_cycles_late` of `tb/unit/host/mutants.sh`); a read value plus one; a counter block that never answers | "ERROR register read of counter 0: 00001660, expected 00001661 to 00001678"; "... is no total of the last 149 cycles"; "... not answered in 1000 cycles" |
| `tb/unit/host/tb_host_top.sv`, readout over the allocated flows | the allocated count of the other tag (`allocation_of_other_tag`); a readout of one flow too many | "ERROR epoch 0: 19 records, 46 expected"; "ERROR epoch 1 touched words of flow 16 or above" |
| `tb/unit/host/tb_host_top.sv`, MDIO idle period and released frame | the host RTL of 99a4f6a; the faults `mdio_no_idle_period`, `mdio_not_busy_after_reset` and `mdio_driven_after_reset` of `tb/unit/host/mutants.sh`; by hand, a released frame of the idle period alone, a master that takes no start after a frame has ended and one that leaves mdio released in a write after a read | "ERROR MDIO busy for 2304 cycles with 64 mdc rises, 2340 and 64 expected", "ERROR mdio driven 211.1 ns after a rising edge of mdc", "ERROR contention on mdio", "ERROR read 0008 gave 00000000, expected 80000000", "ERROR 37 MDIO frames with a short preamble", "ERROR mdc high or mdio driven in a core reset", "ERROR MDIO write after reset came after the released frame", "ERROR 10 MDIO frames timed, 9 expected", "ERROR MDIO write after a read not taken by the PHY" and a time-out |
| `tb/models/mdio_phy.sv`, contention, preamble and cut frames (`tb/unit/models/tb_mdio_phy.sv`) | a second driver of 1 at 60 to 90 ns and at 211 and 260 ns after a rising edge, a driver of 0 at 310 to 340 ns, a preamble of 31 ones, a write cut after bit 54 followed by a normal frame, a cut write whose rest is driven, a cut read followed by a normal frame | "contention, mdio is 1 while the PHY side drives 0", "contention, mdio is 0 while the PHY side is released", "start bit after a preamble of 31 ones", "start bit after a preamble of 23 ones, following a frame cut by a core reset", "frame bit 51 after a core reset cut the frame is 0, not released"; the model of 99a4f6a missed the drivers at 60, 260 and 310 ns and the driven rest, and failed a write cut after bit 38 on its turnaround |
| `model/reference.py` predict_mdio (`tests/model/test_mdio.py`) | six faults planted in the prediction: a resync of 0 ns, bits not sent taken as 0, writes taken while busy, no check of a start pulse against the timing, a transaction of 64 periods, cut writes left uncut | 4, 11, 2, 1, 3 and 4 tests failed |
| `python3 -m model.check`, MDIO start pulses | `mdio_starts.txt` of the mdio_turnaround run with every 1 made 2, with one pulse of 1 made 0, with one pulse deleted, and with the file removed | "no MDIO write landed in the first cycle after busy fell"; "MDIO read at 2114121.0: 0x80DF6025, expected 0x04BF6024"; "MDIO write at 2111121 ns: 0 start pulses between its host time and its answer"; "missing file .../mdio_starts.txt" |
| mdio_reset, mdio_turnaround | the shipped mdio_master.sv of 99a4f6a and the three MDIO faults of `tb/unit/host/mutants.sh` | see `runs/tests.md`, section 1.1 |
| `tb/unit/run_all.sh` (`make test-unit`) | the two host benches before their update; `UNIT_LIMIT=5` | "FAIL counter_block" and "FAIL host_top", make stopped with Error 1; five benches failed on the time limit |
| `flow/ooc.sh` (`make ooc`) | rmw_arbiter with a 400 MHz target; its clock listed under another name; one LOCATE line too many for rgmii_tx; a missing semicolon in the RTL; a 5 s time limit; an unknown unit (`runs/units.md`, section 4) | exit 1 in each case, for example "clk  192.83 MHz  target 400 MHz, constrained at 400.00  FAIL" and "ooc: rgmii_tx has 6 pads placed against 7 located pins, FAIL" |
| `flow/full.sh` verdict | the builds of variant A, whose region fill fails, in the runs of 8a333d7 and cd96cb0 | exit 1: "full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt" for each failing build and for pnr_table (`runs/release.md`) |
| `tools/stage.py` | an input pattern that matches no file | exit: "input ... matches no file" |
| `tests/model/test_vlan.py` | the model of 99a4f6a, which takes one 0x8100 tag only | 139 failed, 191 passed, each failure on an outer 0x88A8 or 0x9100 or a second tag (`runs/vlan.md`) |
| `tb/unit/parser/run_unit.sh`, tag cases | the parser of 99a4f6a; five tag faults planted by hand | "FAIL E[60] malformed length two tags", 100 event lines differ; each fault caught (`runs/vlan.md`) |
| `tb/unit/forward/forward_cases.py`, strip check | the strip logic of 99a4f6a; the faults no_9100 and third_tag of `tb/unit/forward/mutants.sh` | "FAIL tags strip: 74 of 149 outputs differ"; "27 of 149" and "2 of 149" |
| `python3 -m model.check`, bank split after reordered keys | a run of vlan_mixed from an earlier generator (f64ac3e) whose first flows start together, where the device took indices 2 and 3 in the other order; the checker of 1bf9853 | old checker: "FAIL read 0x018B at 1066044.0: 3321, expected 3308..3308", 494 passed, 3 failed; the checker of this change passes the same run folder, 496 passed, 0 failed |
| `tests/model/test_report.py` (model of the capture report) | percentile sample floor(pN) instead of ceil(pN); a Below edge on bin 13; tied flows ranked descending; a link side on hop 0; every nonzero counter listed as lost; packets clipped at 2^36 - 1; the hop 0 maximum taken from the queue bank in `hop_stats` | each planted by hand in a copy of `model/report.py` or `model/reference.py`, each gave 1 or 2 failed of 9 (for example "FAILED test_percentile_takes_sample_ceil_p_n", "FAILED test_hop_0_maxima_come_from_the_link_bank") |
| `tools/replay.py` (expected files of the full-size replay) | the TRACKER-first readout order fed to the decoder of `model/reference.py`, which still expects KEY and BANKS first | exit 1: "replay: epoch 0: KeyRecord after a later record type", "the model decoded 1 epochs, 1 with errors"; `--order banks-first` gives exit 0 |
| `python3 -m model.check`, lists of a cut epoch (`lists_kept` of host_stall_swap) | the readout engine of 3e0998e (KEY and BANKS first) under the testbench and checker of 3258b90, `python3 tb/run.py --variant A --jobs 1 host_stall_swap` in a copy | exit 1, 520 passed, 18 failed: "FAIL epoch 0 group 0: no TRACKER record" for all 16 groups, then "FAIL epoch 1: TrackerRecord after a later record type" for epochs 1 and 2; epoch 0 carried 4 KEY and 15 BANKS records and no TRACKER record |
| `tb/unit/host/tb_host_top.sv`, lists ahead of the cut | the readout engine of 3e0998e with the other host RTL of a5f1a89, `tb/unit/host/run.sh <copy> <out> tb_host_top` | FAIL tb_host_top: "epoch 0: record 1 differs", "epoch 1 sent 0 TRACKER records ahead of the cut", "epoch 1: 0 TRACKER and 8 BANKS records before the deadline" |
| `tb/unit/engine/run.sh`, link bins and hop-0 IDs | a link count without its 20-bit saturation, a hop-0 maxima word without the ID, an ID taken one stage early | exit 1: "link_saturate: word 00000048 holds 100400002, expected 1004fffff"; "link_ids: maxima word wrong"; 14 error lines in three random cases (`runs/units.md`, section 2.8) |
| `tb/unit/parser/run_unit.sh`, switch IDs in slots and requests | the ID of the next hop, `id_valid` on every hop but hop 0, the ID from bits 15:0 of word 0 | exit 1: "FAIL R0[1] e2e wrap 16 bit"; "FAIL R0[2] e2e wrap 16 bit"; "FAIL D[0] ok vlan=0 ihl=5 payload=36 hops=3" |
| `tb/unit/host/tb_host_top.sv`, COUNTERS after the lists | the readout engine of ceafab9; a COUNTERS header that ignores the deadline; words left of zero during COUNTERS; the lists skipped, each with `tb/unit/host/run.sh <copy> <out> tb_host_top` | FAIL tb_host_top: "epoch 0: record 17 differs"; "counters cut: readout not cut at its deadline within an epoch period"; "counters cut: 36 records, 18 expected"; "first counter read 18 cycles after the readout start" |
| `tb/unit/host/tb_host_top.sv`, list clear after the list reads | the fault `lists_cleared_before_read` of `tb/unit/host/mutants.sh`, which clears the lists of the tag as EPOCH_BEGIN goes out, on 5cb050c | caught: "ERROR epoch 0: record 1 differs", "ERROR epoch 0 trackers or table not emptied", "ERROR epoch 1 record 1 differs: b3 00 00" |
| `tests/model/test_replay.py` | `epoch_records` of `tools/replay.py` defaulting to the KEY and BANKS first order, planted by hand in a copy of cb7632c | 1 failed, 9 passed: "FAILED test_default_order_is_trackers_first" |
| `model/murphi/run_models.sh`, message model | planted bug 3, the lists read after the bank sweep | caught as "tracker lists lost to a cut in the bank sweep" after 20,224 states (runs/model/README.md) |
| `flow/check_hold.py`, logic outputs without an SDF arc | the hold plant with a second flop (`inverted`) fed from `first` through the LUT `u_invert` on the delayed clock, its SDF copied with the arcs of `u_invert` deleted by `flow/hold_plant.sh` (in CI), which leaves a LUT output with input A connected and no arc | exit 1: "FAIL bounded   u_invert/F  inputs A  bound 0.153 ns  1 endpoints  worst hold slack  -7.884 ns  at inverted_TRELLIS_FF_Q/DI", 0 passed, 2 failed; the check of 3e0998e, run by the same script, counted the output as a constant and timed 4 of the 8 hold checks, so the script failed with "hold_plant: check_hold did not bound the output without an arc". The first plant line now reads -7.999 ns at `late_TRELLIS_FF_Q/M`, because the extra flop moved the placement |
| `tools/pnr_table.py`, section of outputs without an arc | `check_hold.txt` of variant B seed 1 (routed at 3e0998e) as the check of 3e0998e wrote it, with no section; the new report with the WDO2 count cut from 37 to 36; the new report with a class line whose count is a word | exit 1: "check_hold.txt has no section of outputs without an SDF arc"; "lists {'constant': 80, ...} outputs without an arc, its total says {'constant': 81, ...}"; "check_hold.txt line not understood: arcless constant TRELLIS_RAMW WDO1 five" |
| `flow/check_hold.py`, outputs without an arc outside the classes | the plant SDF by hand with the net of `u_invert` moved from pin F to an unknown pin Q; the plant SDF with the arcs of `u_invert` deleted and its input also wired to WCK, which makes it a distributed RAM output; the second report with its by-name line removed, read by `tools/pnr_table.py` | exit 1: "FAIL unknown   u_invert/Q  no rule for output Q of TRELLIS_COMB"; the RAM case is listed as "open unchecked u_invert/F  inputs A  1 endpoints" and not timed, as intended; "check_hold.txt names 0 unchecked outputs of 1" |
| `tb/unit/shell/tb_mac_port.sv`, receive FIFO closed at the first data word | on the tree committed as 87d2baa, the abort removed from `rtl/shell/mac_rx.sv` by a temporary edit (the line that sets `overflow` on a refused word deleted, then restored); the bench with the force on the FIFO's read reset left out | exit 1, 6 errors: "ERROR port 1 unexpected empty frame, status 000000c8", "ERROR port 1: frame cut at its first data word not marked aborted", "ERROR port 1: aborted counter rose by 0, expected 1", "ERROR port 1 rx_frames counter 380, 379 frames seen", and in the overflow step "port 0 frame 608 has 556 data bytes, expected 1496"; without the force, 7 errors, the first "ERROR port 1: FIFO already open at the first data word" (`runs/tests.md`, section 4.2) |
| `model/check.py`, aim of the mdio_reset resets | on the tree committed as f63c0e6, mdio_reset generated with `MDIO_LAG_NS` at 450 and at 650 in place of 250 (`--out build/lag_450`, `build/lag_650`), variant A; `tests/model/test_mdio_aims.py` against a check of the bit alone | exit 1, 549 passed, 14 failed in each: "core reset at 26958 ns met MDIO frame bit 16 high, 100 ns into the phase, aimed at bit 16 low" and "core reset at 27158 ns met MDIO frame bit 17 low, 100 ns into the phase, aimed at bit 16 low"; 1 test failed, 7 passed (`runs/tests.md`, section 1.2) |
| `tb/unit/host/mutants.sh`, `tb/unit/forward/mutants.sh`, `tb/unit/flow/mutants.sh` | a PATH without verilator, iverilog and vvp; the host script on 33584ec, before tb_host_top bounded its wait for the deadline | exit 1 each: "ERROR verilator not found" (host, forward) and "MISSED, the build failed" for all 15 rows (flow); "ERROR deadline_ignored: tb_host_top did not reach its checks", where the bench had stopped at its 12 ms time-out |
| `tb/unit/host/tb_host_top.sv`, readout deadline | `deadline_ignored` of `tb/unit/host/mutants.sh` on 87d2baa | "ERROR epoch 1 readout not cut at its deadline within an epoch period" at 2,732,602 ns, then "tb_host_top FAILED" |
| `python3 -m model.check`, EPOCH_BEGIN ahead of EPOCH_END (host_stall_begin) | the readout engine of 2c1863c, which drops EPOCH_BEGIN when the deadline comes before its grant, `python3 tb/run.py --variant both --jobs 2 host_stall_begin` on 33622f7 | exit 1 in both variants, A 1403 passed, 59 failed, B 1511 passed, 59 failed: "FAIL epoch 1: EPOCH_END without its EPOCH_BEGIN (open epoch None)", "FAIL epoch 1: no EPOCH_BEGIN ahead of its EPOCH_END"; epoch 1 carried only EPOCH_END with flags 01 |
| `python3 -m model.selftest`, trial "first EPOCH_BEGIN missing" | the ideal run of smoke_short with the 8 bytes of its first EPOCH_BEGIN removed | 325 passed, 112 failed: "FAIL epoch 0: EPOCH_END without its EPOCH_BEGIN (open epoch None)" |
| `tests/model/test_stall_begin.py` | `model/fake_run.py` of aea8c99 with the held EPOCH_BEGIN never pushed, planted by hand in a copy | 4 failed, 0 passed, among them "FAILED test_begin_held_ahead_of_end" and "test_ideal_run_passes - assert 59 == 0" |

| `tb/models/usb_host.sv` on reset_core_burst: reads late in a core reset, answers matched to commands, realignment reads answered | the RTL of 3e0998e (release 1.1) through `--filelist`; a copy of the fixed RTL whose WRITE_ACK carries its address with bit 0 flipped | "ERROR usb byte read 4 usb cycles into a core reset" and "ERROR 10 realignment reads sent, 9 answered", 431 passed, 12 failed (A); "ERROR answer a2 for 0x0004 to the write 0x0005", 31 ERROR lines (`runs/tests.md`, section 6) |
| `python3 -m model.check`, epoch cut by a usb reset | reset_usb_banks and reset_usb_txe on the RTL of 3e0998e, both variants | "epoch 0: cut by the usb reset at 462222 ns, EPOCH_END flags 0", "epoch_incomplete read 0, 1 epochs flagged before it", 460 passed, 4 failed (reset_usb_banks A) |
| `python3 -m model.check`, TXE# low in the first usb cycle (`first_txe_low`) | the reset_usb_txe B run folder with `txe_n 1` written into its `first` line of `resets.txt` | exit 1: "usb: TXE# not low in the first cycle after every release (1 releases)", 558 passed, 1 failed |
| `tb/unit/host/tb_usb_bridge.sv`, rec_lost, reads in a core reset, commands cut by a core reset | the host RTL of 3e0998e with a rec_lost port tied to 0 | "ERROR no rec_lost pulse for the records cut by the USB reset", "ERROR byte read at usb edge 4 of a core reset", "ERROR response a2 for 0021 does not match", 19 ERROR lines |
| `tb/unit/host/tb_host_top.sv`, epoch 6 through a usb reset | the host RTL of 3e0998e | "ERROR epoch 6 cut by a usb reset, EPOCH_END not flagged incomplete", "ERROR epoch 6 counted incomplete 0 times", "ERROR read 0186 gave 00000001, expected 00000002" |
| `tb/unit/host/tb_host_top.sv`, a usb reset during a clear-only epoch | the fixed host RTL with the `send` term removed from the rec_lost condition of the readout engine | "ERROR read 0186 gave 00000002, expected 00000001" |
| `host/check_replay.sh` (`make replay`) | the TRACKER-first stream with the model decoder of main; a copy of the program that takes the queue bank from the hop alone; the program replayed at 30 MB/s; a copy that takes sample floor(N / 2) for the median | "KeyRecord after a later record type", make stopped with Error 1; exit 1: "FAIL 0001_epoch1/latency.csv: differs from the model", 12 failures; exit 1: "backlog peak 9579921 bytes above the bound of 3000000 (0.1 s of stream)"; the median fault was not caught on 3 epochs of 20 flows (`runs/host.md`, section 3) |
| `tests/host/test_commands.py`, realignment, answers and time-outs (`tests/host/plant_faults.py`) | copies of the program that end the realignment 4 bytes early, wait 0.6 s for ID, accept only variant A, count time-outs in wall time, ignore `--timeout`, skip the address check of answers, fail on the first stray answer, swap the READ_DATA and WRITE_ACK labels, reword the ID message, exit 1 on a closed link | each failed 1 to 63 tests, for example "test_lost_read_data: assert 0.25 <= 0.249998158" (wall time), "tsa: answer ReadData for 0x0043 to a command on 0x0003 (EPOCH_PERIOD)" (stray answer fatal) |
| `tests/host/test_commands.py`, registers, configuration and MDIO | copies that skip the read-back or its compare, write GROUP_ENABLE first, leave a rule enabled while it is written, write keys not given, drop the file name from TOML errors, give status 1 for a missing value, mix the ports of `info`, write MDIO without waiting for busy, wait 5 ms, poll once, move the read bit and the PHY field, mask the data to 12 bits | each failed 1 to 6 tests, for example "rule register 0x0010 written while enabled", "test_mdio_busy_stuck_polled_three_times: assert 2 >= 3", "test_config_write_ignored: status 0, stderr ''" |
| `tests/host/test_capture.py`, judgement of readouts | copies that give the gap as A to B + 1, mark an incomplete epoch whole, a clear-only cut incomplete, a dropped EPOCH_END cut, ignore missing records, faults and words over 36 bits, close the readout at a realignment, keep the record before a framing error, call host behind a dropped EPOCH_END after a realignment, write file sets of cut readouts, count whole readouts only for `--epochs`, keep the last event's status, drop the cut reason | each failed 1 to 13 tests, for example "tsa: epoch 6 incomplete (flags bit 0)" for the clear-only cut, "tsa: epoch 6 cut (stream out of step, unknown record type 0x00 at readout byte 4041)" for the readout closed at a realignment |
| `tests/host/test_capture.py`, resets, polls and time-outs | copies that poll every half period, watch the last configured register, poll under `--no-poll`, ignore the watched register, a fall of EPOCH_NUMBER or a repeated EPOCH_BEGIN, skip the realignment after a reset, keep going after a second lost poll answer, wait 4 periods for a readout, reword the reset message, and a read time-out truncated to whole ps with no minimum wait | each failed 1 to 6 tests, for example "test_lockstep_device_with_zero_timeouts: Failed: no end within 30 s of wall time: TimeoutExpired"; a minimum wait of zero alone failed none, because the simulated transport rounds a time-out up to whole ps (equivalent) |
| `tests/host/test_capture.py`, offsets, options and the report command | copies that shift the readout offsets by 7, give begin_ns in us, keep the bytes before the first realignment in `--raw`, label the writers' file sets differently, drop the `--verbose` lines, name folders with 3 digits, write no summary.txt, give status 1 for an empty report folder, print no summaries, treat a missing testbench as a closed link | each failed 1 to 24 tests, for example "test_readout_byte_offsets_and_times: assert 7 == 0" |
| `tests/host/test_report_files.py` and `test_model_compare.py` | copies that take sample floor(0.99 N) or N / 2 + 1, move the From edges, give bin 13 a Below edge, write packets 0 as empty, rank codes ascending and hops descending, sort trackers by latency only, leave bin_saturated out of the lost counters and the summary, decode maxima with e from bits 17:15, take the hop 0 maximum from the queue bank, swap the ports of the key, shift the counter port, write the address in decimal, end headers with CRLF, count BANKS records as flows | each failed 1 to 15 tests, for example "test_hand_built_epoch_matches_model: ['0000_epoch41/trackers.csv']" (trackers by latency only) |
| `tests/host/test_model_compare.py`, the comparison itself | two folders whose latency.csv differ in one value, and whose begin_ns differ by 2 ns; the same tests with `compare_folders` made to return at once (by hand, in a scratch copy) | with the comparison in place both tests pass; without it both fail with "Failed: DID NOT RAISE <class 'AssertionError'>" |
| `tests/host/test_ftdi.py` | copies with a 16 ms latency timer, 4,096-byte chunks, DTR/DSR flow control, the two bit modes swapped, no purge, the whole padded read buffer used, reads of 131,072 bytes, the serial not passed, the open messages and status text changed, set-up failures as no device, a close failure raised, no bit mode reset at close, a call named `purge_buffers`, `tcioflush` with two arguments, the missing-module message changed | each failed 1 to 13 tests, for example "test_calls_exist_in_the_debian_binding: AssertionError: tcioflush" (arity); the padded buffer gave "RecursionError: maximum recursion depth exceeded" |
| `tests/host/test_replay_transport.py` | copies whose replay answers ID 0x7E1A0000 for `--variant 1`, accept a stream cut inside a record with status 1, print nothing at close, shift the readout offsets | each failed 1 test, for example "assert 5262 == (10510 // 2)" |
| `tests/host/test_commands.py::test_stream_that_never_keeps_step_ends_with_an_error_line` (strict miss) | a copy that ends with a lost answer at the first loss of step instead of realigning again | "[XPASS(strict)] each realignment that loses step again calls the next one recursively" |
| `tests/host/test_capture.py`, a cut record completed with a word above 36 bits, a field out of range right after EPOCH_BEGIN | the program of ceafab9 (`TSA_HOST_DIR`); copies that keep the refused record as a fault, skip the EPOCH_BEGIN rule, or count no bytes behind the refused record | on ceafab9 "tsa: epoch 6 cut (BANKS of flow 0 hop 3 with a word above 36 bits)", "assert 13 == 9", and "tsa: epoch 6 cut (TRACKER of group 16 with 0 entries)"; the copies failed 1 or 2 tests, for example "assert (3297, 6424) == (3297, 6483)" for the uncounted bytes |
| `tests/host/test_commands.py`, the bound on realignments | the program of ceafab9; copies with the bound at 4 and at 1, and one that realigns recursively | on ceafab9 "assert 'Traceback' not in 'Traceback (...h exceeded'" in both tests; the copies failed 1 or 2 tests, for example "tsa: stream out of step 1 times in a row (unknown record type 0x00 at readout byte 0)" |
| `tests/model/test_runner_stream.py`, the runner's model of a received stream (`readout_records` of `tb/run.py`) | the `tb/run.py` of ceafab9, in a scratch copy beside the model | both tests failed: "At index 2 diff: (172, 'NoneType', None) != (723, 'BanksRecord', 5)" for the cut record with a wide word that lands on a record boundary, and the readout kept with its EPOCH_BEGIN for a TRACKER of group 16 right after it |
| `tb/run.py` host_usb_reset B | the program of ceafab9 through `--host-program` | "program exit 13, expected 9 (tsa: epoch 0 cut (BANKS of flow 0 hop 5 with a word above 36 bits)); program files differ from the model's: missing ['0000_epoch0/counters.csv', ...]" |
| `tests/host/plant_faults.py` itself | fault lines that no longer occur in the program after it changed (the answer check and the reset recovery) | exit before any run: "plant_faults: 'if not isinstance(answer, kind) or answer.addr != addr:' not found in device.py" |
| `tb/run.py` host program cases, exit status and output | a copy of rtl/ with ID_VALUE 0x7E1B0000 (`--filelist`), host_socket_smoke and host_open_streaming A | both failed: "ERROR ID read returned 7e1b0000" from the host model |
| `tb/run.py` host program cases, exit status and output | a copy of rtl/ whose bridge drops every WRITE_ACK, host_registers A | failed: "program run 0 exit 5, expected 0 (tsa: no WRITE_ACK for 0x0007 (GROUP_ENABLE) within 0.0005 s)", with the testbench time-out |
| `tb/run.py` host program cases, exit status and output | a copy of host/ whose checked write takes the written value as its read-back (`--host-program`), host_read_only_close A | failed: "program run 0 exit 0, expected 7", output lacks "reads 0x... after a write of 0x00000001" |
| `tb/run.py` host program cases, file comparison | a copy of host/ that writes hop 1 as hop 2 and hop 2 as hop 1, host_capture_vlan A | failed: "0000_epoch0/hops.csv differs from the model at line 3", latency.csv and link_rank.csv too |
| `tb/run.py` host program cases, file comparison across a realignment | a copy of host/ that leaves the incomplete row out of lost.csv, host_usb_reset A | failed: "0000_epoch0/lost.csv differs from the model at line 2" beside the listed exit status |
| `tb/run.py` host program cases, core reset | a copy of host/ whose poll never reports a core reset, host_core_reset A | failed: "ERROR time-out, run not finished 3947944 ns after t0", no epoch after the reset |
| `tb/run.py` host program cases, period after a core reset | host_core_reset A with `period_after_reset_ns` raised by 100 ns in a copy of the case | failed: "init_done and swaps after the core reset at [795625, 1217858, 1640080] ns are not 422322 ns apart" |
| `tb/run.py` host program cases, `model.check` with the program's commands | a copy of rtl/ whose hop lane drops bit 0 of the link delay before binning, host_capture_vlan A | failed: "model.check 295 passed, 20 failed, first FAIL epoch 0 flow ... hop 1", while the program's files still matched the model's report of the same stream |
| `tb/run.py` host program cases on the merged program (f858214) | copies of host/ with hops 1 and 2 exchanged, begin_byte one higher, no incomplete row in lost.csv, no read-back after a write, a poll blind to core resets, on host_capture_vlan, host_read_only_close, host_usb_reset, host_read_only_close and host_core_reset A | each failed: "0000_epoch0/hops.csv differs from the model at line 3"; "0000_epoch0/epochs.csv differs from the model" with begin_byte 1 against 0; "0000_epoch0/lost.csv differs from the model at line 3"; "program run 0 exit 0, expected 7"; "program exit 14, expected 11 (tsa: no epoch readout within 0.00127 s ...)" with the period check failing too |
| `tb/run.py --serve` (23b752a, the unknown command byte at 7ee4567) | an RTL file list holding one file with a syntax error, a missing case, a socket path of 130 characters, the simulator killed with SIGTERM while serving, a client that sends the unknown command byte Z | exit 1 in each case: "serve: build of variant A failed: verilator build failed", "case folder ... not found", "usb_socket: path ... too long" and "serve: the testbench never opened ...", "serve: the testbench failed (exit -15)", and for Z "testbench: [12000 ns] ERROR host program sent an unknown command" while serving, then "serve: the testbench failed (exit 1)" at the end of the simulated time |
| `tb/run.py host_serve` (program case, eddec9e) | a copy of the host program that takes the queue maximum code with a shift of 19 in place of 18 (`--host-program`) | FAIL: "0000_epoch0/hops.csv differs from the model at line 2; 0000_epoch0/latency.csv differs from the model at line 2", 0 passed, 1 failed |
| `flow/check_hold.py`, write clock path of a distributed RAM | the hold plant with `u_ram` (TRELLIS_DPR16X4) written on the undelayed clock and read into `captured` on the delayed clock, routed by `make hold-plant` (in CI) on the tree committed as 6236c04 | exit 1: "FAIL ram u_ram$DPRAM_COMB0/F  worst hold slack -13.331 ns  at captured_TRELLIS_FF_Q/DI", 0 passed, 2 failed. The check of e71e1a4 on the same SDF timed `captured` from its read address only (earliest arrival 14.101 ns on the delayed clock) and printed no line for the path, so the same script failed with "hold_plant: check_hold did not time the write clock path of the distributed RAM". The first plant line now reads -13.365 ns at `late_TRELLIS_FF_Q/M` |
| `flow/check_hold.py`, cell timing of the distributed RAM | the plant SDF with `--database` on an empty folder, and with `--speed 6` | exit 1 in each case: "cell timing build/hold_plant/no_database/ECP5/timing/speed_8/cells.json cannot be read"; "FAIL 40 of 48 RAM hold checks of the SDF differ from SDPRAME in /usr/local/share/trellis/database/ECP5/timing/speed_6/cells.json, first u_ram$DPRAM_COMB3/WAD3" (the 8 that agree are the WRE holds, 0 ps in every grade) |
| `tools/pnr_table.py`, section of distributed RAM read outputs | the `check_hold.txt` files of the eight release 1.2 builds as the check of e71e1a4 wrote them; the variant B seed 1 report of 03275ed with one `cross ram` line removed, and with its clk_core count cut from 821 to 820 | "check_hold.txt has no section of distributed RAM read outputs" in every row; "names 3 crossing and 0 open RAM outputs of 4 and 0"; "counts 869 timed (868 by clock root), 4 crossing, 79 unconnected and 0 open RAM outputs of 952", each in the row of its build in place of the figures |
| `model/check.py`, `usb_tail_aims` | the passing reset_usb_tail A run folder of 27f0e38 checked against a copy of the case with every aim moved by one place, and against the same folder with the `accept read` lines removed from `resets.txt` | exit 1 in both: "usb: first bytes read after the releases sit at places ['1', '2', ...] of their commands, aimed at [2, 3, ...]", 501 passed, 1 failed |
| reset_usb_tail (`tb/run.py`, `model.check`) | the RTL of e71e1a4 through `--filelist`, whose usb side takes the byte after a usb reset as a command start | FAIL in both variants: "read 0x0003 at 60008.0: 0x00520003, expected 0x00015F90", "MDIO read at 380458.0: 0x80520003", 471 passed, 31 failed (A), 479 passed, 31 failed (B) (`runs/tests.md`, section 9) |
| tb_usb_bridge, usb reset inside a command | the host RTL of e71e1a4 (`tb/unit/host/run.sh` with its folder); a copy of the fixed RTL aligned from reset (mutant tail_runs_after_usb_reset) | both FAILED: "ERROR response a1 for 0021 does not match", "ERROR unexpected response a1", and with the mutant "ERROR 44 bad command bytes counted after the usb resets, 40 sent" |
| `tests/host`, sync bytes ahead of the realignment read | the host program of e71e1a4 (`TSA_HOST_DIR`); planted fault sync_short (six sync bytes) | 74 failed and 20 errors; sync_short made 28 tests fail, for example "tsa: no READ_DATA for 0x0000 (ID) within 0.5 s" |
| `host/check_replay.sh` on the switch and link files (0745822) | copies of host/ whose recovery of one saturated link bin drops the floor at 1,048,575, or whose hop with two IDs takes the smaller one as its single ID, 3 epochs of 4,096 flows at 6 MB/s | exit 1 in each case: 12 failures, first "0000_epoch0/latency.csv: differs from the model", and 15 failures, first the same. A third copy, whose link takes hop h - 1's ID without checking that the record before is hop h - 1, matched the model, because a whole readout holds every hop |
| `tests/host/test_capture.py` on the judgement of a flagged readout (0745822) | a copy of host/ that still takes a flagged readout without COUNTERS as cut by the deadline | 1 failed, 43 passed: `test_host_behind_clear_only` (status 9, 12 expected) |
| `model/idcheck.py`, IDs of the race words (`free_ids` of same_word_race) | a copy of `rtl/` of d00aa38 with the bytes of the switch ID swapped in the request of the hop lane, `python3 tb/run.py --variant A --filelist <copy>/files.f same_word_race` with the case of 66f747d | exit 1, 558 passed, 9 failed: "link word 2: ID 0x0210 is none of the IDs that reached it" for link words 2 to 6 and the hop-0 maxima word of flow 3 (`runs/tests.md`, section 10.1) |
| `model/idcheck.py`, ID of the request taken last (`rmw_ids.txt` of same_word_race) | a copy of `rtl/` of d00aa38 whose engine writes a link-bin ID only into a bin with a count of zero | exit 1, 560 passed, 7 failed: "link word 1: ID 0x0000 is not that of the last request taken" for all six link bins, while the check of `free_ids` passed them |
| `model/idcheck.py`, requests met in flight (`in_flight` of same_word_race) | a copy of `rtl/` of d00aa38 whose in-flight compare skips requests with an ID | exit 1, 556 passed, 11 failed: "pair 0 ports 0 and 1 0 ns apart: forwarded_0 read at 30000 and 50000 ns: no read took an in-flight value (0 then 0)" for all nine pairs |
| `model/idcheck.py`, saturated link bin (`saturated` of link_saturation) | a copy of `rtl/` of d00aa38 whose saturated link-bin increment keeps the whole word; earlier, the RTL and model of e71e1a4 with the case of fe0ab18, which count a link bin to 2^36 - 1 | exit 1, 394 passed, 2 failed: "link bin 4: word 0x3201FFFFF, expected 0x3202FFFFF"; on fe0ab18 393 passed, 3 failed: "word 0x320200011", "bins at 0xFFFFF []" and "bin_saturated 0, expected 18" |
| `tb/run.py`, rows of the program's files (`rows` of path_change) | the copies of `rtl/` with the ID bytes swapped and with the ID written only into an empty bin | fail: "0000_epoch0/multiple_ids.csv has 0 rows with hop=2 src_port=1024 switch_id=3075, expected 1" and "... has 2 rows with ... switch_id=3075, expected 1" |
| `python3 -m model.check`, COUNTERS of a clear-only readout (`counters_kept` of host_stall_swap) | a copy of `rtl/` of d00aa38 with the readout engine of e71e1a4, which sends COUNTERS after BANKS | exit 1, 574 passed, 3 failed: "epoch 0: clear-only readout without its COUNTERS record" |
| `tests/model/test_id_checks.py` | `model/idcheck.py` with the membership test of a race ID made always true, and with a rise of the forwarded counter taken as `>=` | "FAILED test_third_id_fails" and "FAILED test_forwarded_counter[3-3-rise-1]", 1 failed and 20 passed each |
| `tb/tsa_tb.sv` and `model/timeline.py`, preload events | link_saturation with one preload target changed from `a:00014` to `c:00014`, in a copy of the case folder; `preload_word` given a bank c, an empty or long address, a digit g, a value of 2^36 and a fraction (`tests/model/test_id_checks.py`) | the run failed with "testbench: [0 ns] ERROR events.txt line 4 unparsed"; each call raised ValueError |
| `tests/host/test_report_switches.py`, switch IDs of a hop (dfa0d63) | copies of host/ that take the hop-0 ID when it is nonzero in place of when the queue bins count, take link-bin IDs that are nonzero in place of those with a count, give a hop with two IDs the larger one, list multiple_ids.csv rows for every bin with a nonzero ID, leave maxima_id empty for an unknown hop 0, write link IDs in hexadecimal | 8, 11, 10, 1, 1 and 1 of 48 failed, for example "test_hop_switch_id[0-0]: assert ('', '0') == ('0', '1')", "test_hop_switch_id[2-1]: assert ('65535', '2') == ('', '2')", "assert ('0x03E7', '0') == ('999', '0')" |
| `tests/host/test_report_switches.py`, saturated link bins (dfa0d63) | copies of host/ that recover one saturated bin without the floor at 1,048,575, do not recover it, mark a hop saturated only from three bins, give the stored count as recovered_count, write 0 in link_saturated_bins of hop 0 | 3, 5, 4, 1 and 7 of 48 failed, for example "test_link_recovery[0-2-expected1]: assert ('1048580', ...) == ('1048585', ...)", "assert ('1068575', ...) == ('1100000', ...)" |
| `tests/host/test_report_switches.py`, switch and switch link sums (dfa0d63) | copies of host/ that keep the last member's maximum of a switch and of a link, count a switch's hops as its flows, break ties on the ID in descending order, order switches without the maximum code, take hop h - 1's ID from the record before without checking its hop | 2, 1, 2, 3, 1 and 1 of 48 failed, for example test_switch_rank, test_switch_link_rank_with_recovery, and "test_missing_hops_leave_links_without_from_switch: assert ('65535', '0') == ('', '0')" |
| `tests/host/test_report_switches.py`, record order and clear-only epochs (dfa0d63) | copies of host/ that judge the readout with COUNTERS after BANKS, take the last BANKS record as the last record even with no flows, write counters.csv rows of zeros when COUNTERS is missing; a copy of the Host Program document with COUNTERS listed last in section 6 | 44, 1 and 2 of 48 failed, for example "tsa: epoch 9 cut (KEY out of order)" and "tsa: host behind in epoch 9 (clear-only deadline)" for the flagged epoch of no flows; the document copy failed test_counters_follow_trackers_in_document with "assert 'trackers-first' == 'trackers-counters-first'" |
| `tests/host/test_commands.py::test_closed_output_pipe_ends_quietly` | `host/tsa.py --replay ... info` with its output pipe closed before it writes, run against the host program of f7dd40a (without the handler of BrokenPipeError) | FAIL: "assert 1 == 0", the program ended with a BrokenPipeError traceback and status 1 |
| `flow/check_crossings.py`, Gray-bus minimum of variant B (`--min-buses 36`, `flow/pnr.sh` of fe04ddd) | the netlist of the routed build b_s1 of fe04ddd (`make full`) with the four pointer nets of `g_port[0].g_forward.u_forward.u_event_fifo` renamed from `wgray`, `rgray` and `u_sync_[wr]gray.meta` to `wptr_code` and `rptr_code` names, as a renamed pointer would leave them | exit 1: "FAIL found 34 Gray buses, expected at least 36", 172 passed, 0 failed; with the earlier minimum, `--min-buses 28`, the same input passed (exit 0) |
| `flow/check_io_window.py`, write then read at the SRAM pins (fe04ddd) | `--only sram --set sram_tclz=-6.2` on the routed build b_s1 of fe04ddd, an input whose write-then-read margin is positive only while the trace delay of the FPGA driver's turn-off is left out | exit 1: "sram a write then read, 1 idle margin -0.560" and the same for bank b, 18 passed, 2 failed; the check of 1db3b95 gave 0.240 on the same input and passed (exit 0) |
| `model/murphi/run_models.sh`, 300 s limit | a clone of fe04ddd with REQUESTS of `model/murphi/pipeline.m` raised from 3 to 4 | exit 1 after 336 s: the message model and its bugs passed, then "FAIL pipeline_bug0: time-out after 300 s" |

The `tools/stage.py` row was run by hand: `python3 tools/stage.py --name x --inputs nothing/*.sv -- true`.

The `tests/host` rows come from `python3 tests/host/plant_faults.py --jobs 2` on 39b6cb4 (100 planted faults, 118 of 120 tests failed on at least one), repeated on a52ce79 after the merge of main, where the 101 faults, with the strict miss of the recursive realignment, made 119 of the 121 tests fail. The other two are the tests of the comparison itself, whose row was run by hand. On ed4acc8 the row of the strict miss was replaced by the faults of the realignment bound (at 4, at 1, recursive) and three faults of the refused record were added. The 106 faults made 123 of the 125 tests fail, the two tests of the comparison again excepted, and every fault but the equivalent `zero_wait` failed at least one test (`PATH=/usr/local/bin:/usr/bin:/bin python3 tests/host/plant_faults.py --jobs 2`, exit 1 for those two tests). On 423b8e3, with the report rewritten for the switch files and the faults of the percentile, empty-row and hop-0 maxima lines moved with those lines, the same 106 faults again made 123 of the 125 tests fail, and again only `zero_wait` failed none (7 min 47 s). On 7b98a6a, with `test_report_switches.py` and the two switch epochs of the model comparison added, the 126 faults (20 of them new, on the switch IDs, the link recovery, the switch and switch link sums, the record order and the clear-only epochs) made 173 of the 176 tests fail, and again only `zero_wait` failed none (about 5 min, exit 1). The other three are the two tests of the comparison and `test_counters_follow_trackers_in_document`, which reads the Host Program document and was shown failing on a copy of it, as its row says.
