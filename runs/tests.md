# Top-Level Test Runs

## 1 Short Cases

The twenty short cases of `tests/cases/` are run in both variants under Verilator 5.046 by CI and by `make full` with:

    python3 tb/run.py --variant both --jobs 4 --misses tests/known_misses.txt

All 40 runs passed against the reference model in `make full` on 7b5f956, release 1.1, with no run in `tests/known_misses.txt`, and in CI (`.ci/run`) on a clean clone of d3761e6, whose design is that of 7b5f956. The release 1.1 set adds vlan_mixed and vlan_malformed (VLAN tags), mdio_reset and mdio_turnaround (section 1.1), and the other cases now draw 0, 1 or 2 tags where their frames have room. The sixteen cases of release 1.0 passed in all 32 runs in `make full` on cd96cb0 and on 8a333d7. From a732016 on, reset_rx failed in both variants and was listed as a known miss, and from f60e6c8 on it passes in both and the list has no entry (section 4). Each case simulates 1.4 to 3.3 ms of device time and takes 13 to 40 s on a lightly loaded machine (14 to 340 s in `make full`, beside the eight builds). The checker compares every epoch's histograms and maxima per flow key and hop, the KEY records, the sorted tracker lists, every register and counter read, every MDIO read, the EPOCH_END flags and, in variant B, every forwarded frame byte for byte with its latency.

Earlier runs on the way there failed, and each failure led to a fix that is in the history.

| Tree of the run | Result | Cause | Fix |
|---|---|---|---|
| the working tree before c70747b | smoke_short A: 7 of 8 epochs incomplete, swaps after END | the readout covered FLOW_LIMIT flows (256) instead of the flows in use | indices allocated in order, readout over the allocated count (8cbfe5c, c70747b) |
| the working tree before c70747b, after the readout fix | smoke_short A: 550 passed, 3 failed | counter reads waited for the counter sweep, 1.7 us each, so 144 reads lagged 245 us | counter reads from a shadow copy (c70747b) and read windows from command to answer (4ad06b7) |
| 4ad06b7 | lane_backpressure_swap A, host_stall_swap A | bank split of RMW counts differs when a packet near a swap lands in the other epoch; a BANKS record read and then dropped at the deadline was counted | conservation cases compare the RMW sum; readout words counted as sent (fe2cab0) |
| 4ad06b7 | 15 B runs failed | variant B had no forwarding units | strip-and-forward units (785262f) |

### 1.1 MDIO Cases

mdio_reset and mdio_turnaround test the idle period after each MDIO frame and the released frame after a core reset (Interface document, section 5). mdio_reset resets the core in each phase of a read and of a write, twelve times in a low phase of mdc and twice in a high phase, and checks the resync and a transaction after it. mdio_turnaround sweeps a write across the end of a read until one lands in the first core cycle after busy falls. That cycle is taken from `mdio_starts.txt`, which records the cycles since busy fell for every start pulse at the master's ports. In the passing runs, the two writes that landed with 1 cycle started 2,341 core cycles after their read, one cycle after its 2,340 cycles (65 periods of 36) of busy.

The three MDIO cases were run with:

    python3 tb/run.py --variant both --jobs 3 mdio_reset mdio_turnaround mdio_access

on three masters: the shipped mdio_master.sv of 99a4f6a and the first fix of 5d332ec, each given with `--filelist` over a copy of rtl/, and the master of fcfca78 on the tree merged with main, which keeps an mdc high phase whole through a core reset. The results are given in the next table, with the wall times of three jobs on a shared machine.

| Case | Device time | 99a4f6a | Wall time | 5d332ec | Wall time | fcfca78 | Wall time |
|---|---|---|---|---|---|---|---|
| mdio_reset A | 2,638 us | FAIL, 91 PHY model errors, 120 checker failures | 16.6 s | FAIL, 2 PHY model errors | 16.2 s | pass, 548 checks | 17.8 s |
| mdio_reset B | 2,638 us | FAIL, the same | 19.3 s | FAIL, the same | 19.5 s | pass, 556 checks | 24.0 s |
| mdio_turnaround A | 3,264 us | FAIL, 12 PHY model errors, 24 checker failures | 19.6 s | pass, 538 checks | 18.7 s | pass, 538 checks | 21.4 s |
| mdio_turnaround B | 3,264 us | FAIL, the same | 25.0 s | pass, 546 checks | 22.7 s | pass, 546 checks | 22.7 s |
| mdio_access A | 1,383 us | pass | 13.9 s | pass | 9.7 s | pass, 555 checks | 9.5 s |
| mdio_access B | 1,383 us | pass | 11.8 s | pass | 10.8 s | pass, 647 checks | 12.4 s |

The first failures were:

    99a4f6a  FAIL  mdio_reset  A  16.6 s  testbench: [213202 ns] ERROR mdio_phy start bit after a preamble of 2 ones, following a frame cut by a core reset
    99a4f6a  FAIL  mdio_turnaround  A  19.6 s  testbench: [713805 ns] ERROR mdio_phy contention, mdio is 1 while the PHY side drives 0
    99a4f6a  FAIL MDIO write at 713540 ns taken at 713802 ns, while the transaction started at 688180 ns still runs
    99a4f6a  FAIL MDIO read at 29250.0: 0x00000000, expected 0x80000000
    5d332ec  FAIL  mdio_reset  A  16.2 s  testbench: [1960558 ns] ERROR mdio_phy mdc high for 111.1 ns

The shipped master starts the next frame at once after a reset, so a PHY cut after the start bits eats its preamble, and a PHY cut in a read answers over the next preamble. It reads 0 instead of busy after every reset and takes every write of the resync. It drops busy 200 ns after the last rising edge of a frame, and in mdio_turnaround the twelve writes that landed 1 to 6 cycles later drove mdio while the PHY model still drove the last bit. The first fix passes every slot with the reset in a low phase, and fails the two with the reset in a high phase, which its reset cuts to 111 ns. The master of fcfca78 passes both.

The three faults that the host bench plants in the fixed master (`tb/unit/host/mutants.sh`) were run through the two cases in variant A, on the master of 5d332ec. Without the idle period, mdio_turnaround failed with the same contention, and mdio_reset failed on four writes taken before the end of the resync ("MDIO write at 54250 ns taken at 54502 ns, while the transaction started at 28750 ns still runs"). Before the writes across the end of the resync were added, mdio_reset passed on this fault. With busy low after a reset, mdio_reset failed on a short preamble at 213202 ns, and with mdio driven in the resync it failed on contention at 40985 ns. mdio_turnaround has no reset and passed on both. These three runs were made before the two high-phase slots were added.

On the tree merged with main at d6fd721, 38 of the 40 CI runs passed (280 s with three jobs), and reset_rx failed in both variants as `tests/known_misses.txt` lists it (known issue 13). With main at 041917d the twelve unit benches and the Icarus run of both variants passed, and with 5d332ec before that. The netlist run was not made.

### 1.2 Aim of the mdio_reset Resets

mdio_reset places each core reset from the host time of its MDIO write with a host-to-master lag of 250 ns, which was measured on a quiet link. A change of that lag moves the resets to other frame bits, and until f63c0e6 no check of the case noticed. The testbench now writes `mdio_resets.txt`, which holds, for every core reset, the frame bit and the mdc level at the master's ports at the first core edge that the master sees in reset, with the time since the last mdc edge. The bit is the number of mdc rises since the start that the master took, less one in a high phase. The case carries the bit and phase that each reset was aimed at (`mdio_reset_aims` of `case.json`, written by `model/gen.py`), and `model/check.py` fails each reset that misses them and a count that differs.

On f63c0e6, `python3 tb/run.py --variant both --jobs 2 mdio_reset` passed in both variants (A 563 checks, B 571), with all 14 resets on their aimed bit and phase and each 100 ns into its phase. The same case generated with the lag at 450 ns and at 650 ns (`python3 -m model.gen mdio_reset --out build/lag_450` with `MDIO_LAG_NS` changed by hand, then `python3 tb/run.py --variant A --cases-dir build/lag_450 mdio_reset`) failed as listed in the next table.

| Lag | Where the resets landed | Result |
|---|---|---|
| 250 ns (committed) | every reset on its aim, 100 ns into the phase | pass, 563 checks |
| 450 ns | the 12 aimed at a low phase in the high phase of the same bit, the 2 aimed at a high phase in the low phase of the next bit | 549 passed, 14 failed |
| 650 ns | every reset one bit later than aimed, in the aimed phase | 549 passed, 14 failed |

The first failures were:

    FAIL core reset at 26958 ns met MDIO frame bit 16 high, 100 ns into the phase, aimed at bit 16 low
    FAIL core reset at 27158 ns met MDIO frame bit 17 low, 100 ns into the phase, aimed at bit 16 low

Every other check of the case passed with the lag moved by 200 or 400 ns, so the aim check is the only one that sees such a change. The recording reads the master's ports by their hierarchical names, like `mdio_starts.txt`, so the case still cannot run on the netlist. The reset must land in the aimed phase, but no margin to the edges of the phase is required, so a lag that moves by less than 100 ns goes unnoticed.

On a81cad2, with main of 65556eb merged, `python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt` passed all 46 runs of the 23 short cases in 268 s, mdio_reset with 563 (A) and 571 (B) checks, and `make test-unit` passed all twelve benches (66 s, with builds kept from the run before). On 33ebdda, with main of de351fb merged, reset_usb_txe B had failed with 552 checks passed and 9 failed ("epoch 0 flow index 3 (no KEY) hop 0: sent around the usb reset but differs" for hops 0 to 7), in the same way as on an unchanged export of de351fb, and de30a44 of main fixed the checker for it. On 33ebdda `make test-model` passed 892 tests, `make test-unit` passed, and the four-state run (`python3 tb/run.py --variant both --icarus`), which writes `mdio_resets.txt` too, passed in both variants (120 s and 95 s). The four-state run was not repeated on a81cad2, whose testbench and RTL are those of 33ebdda. The netlist run and `make lint` were not repeated, because this change has no RTL.

### 1.3 Host Program Cases

Seven cases drive the top level with the host program (`tb/README.md`, section 9). They were run with the whole CI set on 6f6cc70, which holds main's RTL with the bridge fixes and the TRACKER-first readout order and the host program with the same order and its judged readouts, with:

    python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt

The results of the host program cases are given in the next table, with the wall time of each run beside two others on a shared machine. Every case but host_socket_smoke and host_usb_reset also passed `model.check` on its whole device stream, with the program's commands as its script.

| Case | Device time | A | Wall time A | B | Wall time B |
|---|---|---|---|---|---|
| host_socket_smoke | 312 us | pass | 4.6 s | pass | 5.0 s |
| host_open_streaming | 904 us | pass | 9.2 s | pass | 11.2 s |
| host_registers | 404 us | pass | 6.2 s | pass | 6.7 s |
| host_capture_vlan | 1,690 us | pass | 16.2 s | pass | 20.1 s |
| host_core_reset | 2,066 us | pass | 19.7 s | pass | 23.3 s |
| host_usb_reset | 1,269 us | pass | 12.4 s | listed miss, pass at cdf257a | 14.9 s |
| host_read_only_close | 1,234 us | pass | 11.8 s | pass | 14.3 s |

The fourteen runs took 176 s one after another. The whole set of 59 runs took 338 s of wall time with both builds, with 58 passed and reset_usb_txe B failed. That case came with main and failed in the checker, which main fixed in de30a44. After main was merged again (7a4b966), the whole set passed on 2ce9997 with host_usb_reset B as the one listed miss (59 passed, 0 failed, 347 s of wall time with both builds), and so did the four-state run under Icarus in both variants (`python3 tb/run.py --icarus --variant both`, 152 s and 114 s).

In host_core_reset the core reset at 672,222 ns was seen by the poll of EPOCH_PERIOD about 95 us later, the program wrote the configuration again within 11 us, and init_done came at 795,625 ns, after it. The swaps after it fell at 1,217,858 and 1,640,080 ns, one period of 38,000 core cycles (422,222 ns) apart within one cycle, and both epochs were captured whole. In host_usb_reset the reset cut a BANKS record on the wire, the device sent EPOCH_END of epoch 0 with flags 1, and in variant A the program dropped the cut record at the framing error, realigned, kept the epoch open and reported it incomplete (exit status 9) with the file set of the model. In variant B the cut record, completed with the head of the next record, held a BANKS word above 36 bits. The program of 6f6cc70 cut the epoch for it (exit status 13) although it dropped that record at the framing error that followed, so the epoch kept the order and should have been incomplete (Host Program document, section 6). The run was listed in `tests/known_misses.txt` until cdf257a.

The program now takes a TRACKER, KEY, BANKS or COUNTERS record with a field out of range as read out of step. It leaves the record out and realigns, as at an unknown type byte, and the runner's model of the received stream does the same (`tb/README.md`, section 9). The seven cases were run again on cdf257a, with the entry removed from the list of misses, with:

    python3 tb/run.py --variant both --jobs 2 host_socket_smoke host_open_streaming host_registers host_capture_vlan host_core_reset host_usb_reset host_read_only_close

All fourteen runs passed, as given in the next table. In host_usb_reset B the program printed "tsa: epoch 0 incomplete (flags bit 0)" and exited with status 9, and its file set of epoch 0 (30 rows of hops.csv, end_byte 5,931) matched the model's.

| Case | A | Wall time A | B | Wall time B |
|---|---|---|---|---|
| host_socket_smoke | pass | 4.5 s | pass | 5.0 s |
| host_open_streaming | pass | 9.1 s | pass | 11.4 s |
| host_registers | pass | 5.6 s | pass | 6.5 s |
| host_capture_vlan | pass | 15.6 s | pass | 19.0 s |
| host_core_reset | pass | 19.0 s | pass | 22.5 s |
| host_usb_reset | pass | 12.1 s | pass | 15.0 s |
| host_read_only_close | pass | 11.5 s | pass | 14.9 s |

The same runner on the program of ceafab9 (`--host-program`) failed host_usb_reset B with "program exit 13, expected 9 (tsa: epoch 0 cut (BANKS of flow 0 hop 5 with a word above 36 bits)); program files differ from the model's: missing ['0000_epoch0/counters.csv', ...]". The whole CI set, the coverage run and the runs under Icarus were not repeated on cdf257a, because only the host program and the runner's model of the stream changed.

Before the merges the cases ran against the RTL and the host program of 3e0998e, in which the TRACKER records follow the BANKS records. There the full set passed on 1e99fdd with host_usb_reset listed in both variants (52 passed, 0 failed, 409 s), and the four-state run under Icarus passed in both variants. The device then sent EPOCH_END of the cut epoch with flags 0, and the program reported it cut and wrote a file set for it. With the bridge fixes (f339a96) merged for a trial, the flag was set, but that program still reported the epoch cut. The host program of the program branch (602511a) cut every epoch of the old order ("TRACKER out of order"). With the readout order branch merged for a trial, its only differences from the model were the readout byte offsets and the device times of epochs.csv, which the runner now takes as its document gives them.

The ten host cases were run again on 31d7a45, which merges the RTL and the model that keep switch IDs in the link bins and the hop-0 maxima word and send COUNTERS right after the TRACKER records, and the host program that writes the switch and link files, with:

    python3 tb/run.py --variant both --jobs 2 --misses tests/known_misses.txt host_capture_vlan host_core_reset host_open_streaming host_read_only_close host_registers host_serve host_socket_smoke host_stall_begin host_stall_swap host_usb_reset

All twenty runs passed, in 226 s of wall time with both builds, as given in the next table. The runner compares every file that the model writes, so switch_rank.csv, switch_link_rank.csv, multiple_ids.csv and saturated.csv were compared word for word with the rest. In host_capture_vlan A, epoch 1 held ten switches, the IDs 0 and 65,535 among them, and eighteen links between switches, with no hop of two IDs and no saturated link bin. The whole CI set, the coverage run and the runs under Icarus were not repeated here.

| Case | A | Wall time A | B | Wall time B |
|---|---|---|---|---|
| host_socket_smoke | pass | 4.7 s | pass | 5.2 s |
| host_open_streaming | pass | 9.5 s | pass | 12.0 s |
| host_registers | pass | 6.6 s | pass | 6.9 s |
| host_capture_vlan | pass | 18.3 s | pass | 22.4 s |
| host_core_reset | pass | 21.3 s | pass | 25.3 s |
| host_usb_reset | pass | 12.5 s | pass | 14.9 s |
| host_read_only_close | pass | 13.4 s | pass | 14.5 s |
| host_serve | pass | 14.0 s | pass | 16.2 s |
| host_stall_begin | pass | 15.3 s | pass | 19.6 s |
| host_stall_swap | pass | 15.2 s | pass | 19.3 s |

Earlier runs failed, and each failure led to a fix that is in the history.

| Tree of the run | Result | Cause | Fix |
|---|---|---|---|
| 356fc11 | host_read_only_close A: epochs.csv begin_byte and end_byte 17 below the model's | the model aligned the bytes of both program runs as one stream | a `# connect` line per run in `program_rx.txt`, each run compared on its own bytes (ca3e1f4 and before) |
| 356fc11 | host_usb_reset A: "stream cannot be parsed" | the usb reset leaves a cut record, and the model read the stream in one piece | the model's stream is taken again from the next answer of ID where the framing breaks |
| 356fc11 with a dropped WRITE_ACK | host_registers A: testbench time-out, with the program still waiting | the program waited 2 ms for each lost answer, longer than the run | answer time-out of 0.5 ms in every program case (2051a7b) |
| ca3e1f4 with `model.check` added | host_core_reset A: "read 0x0007 at 8383.0: 0x0000000F, expected 0x00000001", 427 passed, 1 failed | the reference takes a read within 5 us of its command, which reached back past the scripted write of GROUP_ENABLE at 3,600 ns | the program takes the link at 12 us (87b3786) |
| 735e105 (main merged) | host_capture_vlan, host_core_reset, host_read_only_close A: exit 13 and epochs.csv offsets | the program of 3e0998e cannot read the TRACKER-first order of main | the host program merged (dbe8c5d) and the model's stream read as the Host Program document gives it (f858214) |
| 735e105 | host_usb_reset A: "24 register responses, 25 commands" from `model.check` | the answer that the program lost at the cut, and sent its command for again, was skipped by the host model while it waited for the realignment | no model check in host_usb_reset |

## 2 Full-Length Runs

### 2.1 Runs of ceafab9, release 1.2

The full-length cases were written and run by `make full` from a clean clone of ceafab9 (`runs/release.md`), with the commands of section 2.3 and the frames of release 1.1 (section 2.2). The results are listed in the next table. The wall times were taken with the eight place and route builds, the shell attempt's builds and up to 20 jobs on 15 cores.

| Case | Variant | Checks | Result | Wall time |
|---|---|---|---|---|
| rate_256b_5hop | A | 893 | pass | 510 s |
| rate_448b_8hop | A | 893 | pass | 518 s |
| parity_256b_5hop | A | 509 | pass | 508 s |
| parity_448b_8hop | A | 509 | pass | 500 s |
| overload_sustained | A | 4,549 | pass: 8,949 offered, 3,922 binned, 5,027 overload_drop | 582 s |
| overload_sustained | B | 11,429 | pass: 4,476 offered, 3,665 binned, 811 overload_drop; 4,476 frames forwarded whole, 1,290 to 1,298 ns | 683 s |
| fwd_line_rate_b | B | 4,289 | pass: 1,884 frames forwarded whole, 1,290 to 1,298 ns | 573 s |
| flows_4096 | A | 33,149 | pass | 3,476 s |
| flows_4096 | B | 25,105 | pass: 4,164 frames forwarded whole, 1,290 to 1,298 ns | 4,471 s |
| churn_3000 | A | 72,501 | pass | 5,659 s |
| churn_3000 | B | 54,969 | pass: 9,228 frames forwarded whole, 1,290 to 1,298 ns | 6,789 s |
| swap_full_table | A | 65,976 | pass | 5,383 s |
| swap_full_table | B | 62,189 | pass: 14,484 frames forwarded whole, 1,290 to 1,298 ns | 6,686 s |

Every run matches the model exactly. The check counts grow by 4 to 12 against release 1.1 with the checks added in this release, among them that each epoch sends EPOCH_BEGIN before its EPOCH_END, and those of overload_sustained are unchanged. overload_sustained bins 3,922 packets in A and 3,665 in B against 3,915 and 3,657, because the readout now reads the lists first and its RMW slots fall elsewhere, and every overload invariant holds. The bank load over the same windows gives 56.35% (80.51% of 63 M) at 256 bytes and 56.09% (80.13%) on the busier bank of parity_448b_8hop, as before, and 60.16% (85.94%) across the readout and clear of a full half in swap_full_table A, against 60.23% (86.05%).

### 2.2 Runs of 7b5f956, release 1.1

The full-length cases were written and run by `make full` from a clean clone of 7b5f956 (`runs/release.md`), with the commands of section 2.3. The generator now draws VLAN tags: every frame of the four rate points carries two tags (outer TPID 0x88A8, 0x8100 or 0x9100 about equally, inner 0x8100), fwd_line_rate_b, flows_4096, churn_3000 and swap_full_table draw 0, 1 or 2 tags, and half of the 114-byte frames of overload_sustained carry one tag in place of their UDP length and checksum, because they have no room for more. Frame sizes, times and flow keys are those of release 1.0. The results are listed in the next table. The wall times were taken with the eight place and route builds and up to 20 jobs on 15 cores.

| Case | Variant | Tags (none / one / two) | Checks | Result | Wall time |
|---|---|---|---|---|---|
| rate_256b_5hop | A | 0 / 0 / 10,864 | 889 | pass: overload_drop 0 | 624 s |
| rate_448b_8hop | A | 0 / 0 / 6,408 | 889 | pass: overload_drop 0 | 610 s |
| parity_256b_5hop | A | 0 / 0 / 10,880 | 505 | pass: overload_drop 0 | 569 s |
| parity_448b_8hop | A | 0 / 0 / 6,424 | 505 | pass: overload_drop 0 | 583 s |
| overload_sustained | A | 4,559 / 4,390 / 0 | 4,549 | pass: 8,949 offered, 3,915 binned, 5,034 overload_drop | 647 s |
| overload_sustained | B | the same on ports 0 to 3 | 11,429 | pass: 4,476 offered, 3,657 binned, 819 overload_drop; 4,476 frames forwarded whole, 1,290 to 1,298 ns | 732 s |
| fwd_line_rate_b | B | 1,103 / 563 / 218 | 4,285 | pass: 1,884 frames forwarded whole, 1,290 to 1,298 ns, 8 ns of variation | 599 s |
| flows_4096 | A | 2,722 / 2,866 / 2,740 | 33,145 | pass | 3,902 s |
| flows_4096 | B | the same on ports 0 to 3 | 25,101 | pass: 4,164 frames forwarded whole, 1,290 to 1,298 ns | 4,807 s |
| churn_3000 | A | 6,094 / 6,199 / 6,163 | 72,489 | pass | 6,112 s |
| churn_3000 | B | the same on ports 0 to 3 | 54,957 | pass: 9,228 frames forwarded whole, 1,290 to 1,298 ns | 7,426 s |
| swap_full_table | A | 9,730 / 9,669 / 9,569 | 65,968 | pass | 5,970 s |
| swap_full_table | B | the same on ports 0 to 3 | 62,181 | pass: 14,484 frames forwarded whole, 1,290 to 1,298 ns | 7,289 s |

Every run matches the model exactly, with the checks of section 2.2. The overload, forwarding and check counts equal those of release 1.0 but for swap_full_table A, which makes one check fewer. The bank load of `tools/bank_load.py` over the same windows equals the table of section 2.2 to the last digit, 56.35% (80.51% of 63 M) at 256 bytes, 56.09% (80.13%) on the busier bank of parity_448b_8hop and 60.23% (86.05%) across the readout and clear of a full half in swap_full_table A.

### 2.3 Runs of cd96cb0 and 8a333d7

The full-length cases are written by `python3 -m model.gen <names> --out build/model/full` and run with the full clear span of 20 by `flow/full.sh`:

    python3 tb/run.py --variant both --jobs 8 --wall-timeout 20000 --cases-dir build/model/full overload_sustained flows_4096 churn_3000 swap_full_table
    python3 tb/run.py --variant A --jobs 4 --wall-timeout 20000 --define TSA_BUILD_TAG=rate --cases-dir build/model/full rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop
    python3 tb/run.py --variant B --wall-timeout 20000 --define TSA_BUILD_TAG=forward --cases-dir build/model/full fwd_line_rate_b

The define only gives a build a folder of its own, because the first command builds the same variant and clear span at the same time. Both runs were made by `make full` from a clean clone (`runs/release.md`), first on 8a333d7 and then on cd96cb0, which holds the tracker and host changes of the out-of-context runs. The results are listed in the next table. The wall times were taken with 15 to 30 jobs on 15 cores.

| Case | Variant | Traffic | Checks | Result at cd96cb0 | Wall time | Result at 8a333d7 | Wall time |
|---|---|---|---|---|---|---|---|
| rate_256b_5hop | A | 10,864 frames of 256 bytes, 5 hops, 3 ms on 8 ports | 889 | pass: overload_drop 0 | 1,019 s | the same | 599 s |
| rate_448b_8hop | A | 6,408 frames of 448 bytes, 8 hops | 889 | pass: overload_drop 0 | 998 s | the same | 592 s |
| parity_256b_5hop | A | 10,880 frames, flows of one parity | 505 | pass: overload_drop 0 | 981 s | the same | 608 s |
| parity_448b_8hop | A | 6,424 frames, flows of one parity | 505 | pass: overload_drop 0 | 991 s | the same | 607 s |
| overload_sustained | A | 114-byte frames, eight hops, all 8 ports at line rate for 1.2 ms across a swap | 4,549 | pass: 8,949 offered, 3,915 binned, 5,034 overload_drop | 922 s | the same | 1,118 s |
| overload_sustained | B | the same on ports 0 to 3 | 11,429 | pass: 4,476 offered, 3,657 binned, 819 overload_drop; 4,476 frames forwarded whole, 1,290 to 1,298 ns | 1,031 s | the same | 1,224 s |
| fwd_line_rate_b | B | 64-byte and 2,048-byte frames on four pairs for 3 ms at +200 and -200 ppm | 4,285 | pass: 1,884 frames forwarded whole, 1,290 to 1,298 ns | 682 s | the same | 540 s |
| flows_4096 | A | 4,096 flows in one epoch, 401 ms of device time | 33,145 | pass | 4,676 s | the same | 4,754 s |
| flows_4096 | B | the same on ports 0 to 3 | 25,101 | pass: 4,164 frames forwarded whole, 1,290 to 1,298 ns | 5,472 s | the same | 5,502 s |
| churn_3000 | A | 3,000 flows leaving and arriving over two swaps, 646 ms | 72,489 | pass | 7,232 s | the same | 7,848 s |
| churn_3000 | B | the same on ports 0 to 3 | 54,957 | pass: 9,228 frames forwarded whole, 1,290 to 1,298 ns | 8,433 s | the same | 9,232 s |
| swap_full_table | A | a full table read out and cleared while line-rate traffic runs, 621 ms | 65,969 | pass | 6,991 s | the same | 7,686 s |
| swap_full_table | B | the same on ports 0 to 3 | 62,181 | pass: 14,484 frames forwarded whole, 1,290 to 1,298 ns | 8,153 s | the same | 8,830 s |

Every run matches the model exactly: histograms and maxima per flow key and hop, KEY records, sorted tracker lists, every register, counter and MDIO read and, in variant B, every forwarded frame byte for byte with its latency. churn_3000 and swap_full_table of variant B ran to the end for the first time on 8a333d7. The overload figures are the same in both runs, and both banks were busy on 75.0% of their cycles over the traffic window in both variants (`python3 tools/bank_load.py --variant <A|B> build/model/full/overload_sustained build/tb/run/overload_sustained_<A|B>` on the run of cd96cb0), which is every data slot of the schedule.

The bank load over the line-rate window (`tools/bank_load.py`, in 10 us bins of the SRAM models) is given in the next table for cd96cb0, against the derivation (Derivations, section 1), which counts 63 M useful cycles per bank. swap_full_table is measured per burst (`--bursts`): the first 2 ms of traffic, and the 6 ms from 2 ms before the first swap to 4 ms after it, in which the readout and clear of the full half run beside line-rate traffic. The figures of 8a333d7 are the same to the last digit.

| Case | Window | Busier bank, share of cycles | Per 63 M | RMWs alone (model) | Derived |
|---|---|---|---|---|---|
| rate_256b_5hop | 3 ms | 56.35% | 80.51% | 56.35% | 80.5% |
| rate_448b_8hop | 3 ms | 54.60% | 78.00% | 54.59% | 78.0% (flows of both parities, 11.5 of the 12 RMWs of the worse bank) |
| parity_256b_5hop | 3 ms | 55.45% | 79.22% | 55.32% | 80.5% |
| parity_448b_8hop | 3 ms | 56.09% | 80.13% | 55.98% | 81.4% |
| swap_full_table, A | first 2 ms | 56.35% | 80.51% | 56.34% | 80.5% |
| swap_full_table, A | across the swap, with readout | 60.23% | 86.05% | 56.00% | |
| swap_full_table, B | first 2 ms | 28.17% | 40.24% | 28.17% | |
| swap_full_table, B | across the swap, with readout | 34.29% | 48.99% | 28.00% | |

The readout and clear of a full half add 4.2 points of bank occupancy in variant A and 6.3 in variant B over the 6 ms window, and the line-rate traffic of that window was still binned without a drop.

### 2.4 Earlier Runs

The rate cases ran on 4b885da and the others on 9b632a3 with the commands of section 2.1 and six jobs, before the tracker and host changes and the registered forwarding input. The results are listed in the next table.

| Case | Variant | Commit | Checks | Result | Wall time |
|---|---|---|---|---|---|
| rate_256b_5hop, rate_448b_8hop, parity_256b_5hop, parity_448b_8hop | A | 4b885da | 889, 889, 505, 505 | pass, overload_drop 0 | 1,310 to 1,365 s |
| overload_sustained | A | 9b632a3 | 4,549 invariants | pass: 8,949 offered, 3,916 binned, 5,033 overload_drop | 676 s |
| overload_sustained | B | 9b632a3 | 11,429 | pass: 4,476 offered, 3,656 binned, 820 overload_drop; every frame forwarded whole, 1,282 to 1,290 ns | 807 s |
| fwd_line_rate_b | B | 9b632a3 | 4,285 | pass: 1,884 frames, 1,282 to 1,290 ns | 807 s |
| flows_4096 | A, B | 9b632a3 | 33,145, 25,101 | pass | 5,559 s, 6,303 s |
| churn_3000 | A | 9b632a3 | 72,489 | pass | 7,992 s |
| swap_full_table | A | 9b632a3 | 65,969 | pass with the checker of 16fa15d; failed one check with the earlier checker (below) | 7,797 s |
| churn_3000, swap_full_table | B | 9b632a3 | | stopped at 27% and 37% of their device time to free the machine | |

swap_full_table failed one check when it ended: "epoch 1: KEY records differ at indices [4085, 4086]". Every histogram, maximum and tracker list matched by flow key, but the two flows had swapped indices. Their first packets arrived 100 ns apart on ports 5 and 6 while the flow table was busy with new flows, and the lookup of port 6 was admitted first, because waiting lookups are served in round-robin order. The checker had compared KEY indices exactly and the Interface document had called the order free only for lookups of one cycle. Lookups that wait together, at most one per lane, can be reordered, so the Interface document now says so and the checker accepts an index that moves by up to seven places (`LOOKUP_REORDER`, tested in `tests/model/test_key_order.py`). The same run folder then passed all 65,969 checks; the case was not simulated again.

With three read and three write slots in eight cycles a bank carries data on at most 75% of its cycles, and overload_sustained held both banks at 75.0% in both variants, so the slot schedule was saturated while every counter stayed consistent. In variant B the idle cycles leave four ports enough load to overload a bank, which the alternating schedule had not.

Earlier full-length runs, made on the RTL of 18c6711 before the slot schedule with idle cycles and the flow-table stash, are listed in the next table for comparison. They were run from the worktrees in which the cases and the testbench speed-up were written.

| Case | Variant | Result | Figures |
|---|---|---|---|
| flows_4096 | A | pass, 33,145 checks, 3,862 s | 393 ms of device time at 101.8 us/s |
| overload_sustained | A | pass, 4,549 checks, 1,721 s | 8,949 frames offered, 5,085 binned, 3,864 overload_drop (479 to 487 per port), banks busy 99.99% and 99.96% |
| overload_sustained | B | pass, 11,429 checks | no drop, banks 97.7% busy with the epoch 0 readout |
| fwd_line_rate_b | B | pass, 4,285 checks, 1,076 s | 1,884 frames, 1,282 to 1,290 ns, variation 8 ns |
| rate_256b_5hop | A | pass | banks 56.31% busy, 80.45% of the 63 M useful cycles |
| rate_448b_8hop | A | pass | banks 54.56% busy, 77.94% of 63 M (flows of both parities) |
| parity_448b_8hop | A | pass | bank b 56.94% busy, 81.34% of 63 M (derivation 81.4%) |

## 3 Coverage, Netlist and Four-State Runs

The commands of `flow/full.sh` and their results in the runs of 7b5f956, cd96cb0 and 8a333d7 are listed in the next table. The coverage figures of 7b5f956 count the 20 short cases and those of the earlier runs the 16 of their time.

| Run | Command | 7b5f956 | cd96cb0 | 8a333d7 |
|---|---|---|---|---|
| Line coverage, variant A | `python3 tb/run.py --variant A --jobs 4 --coverage` | 96.5% (2,243 of 2,324 RTL lines) | 96.4% (2,228 of 2,311 RTL lines) | 96.4% (2,232 of 2,315) |
| Line coverage, variant B | `python3 tb/run.py --variant B --jobs 4 --coverage` | 96.3% (2,423 of 2,515), forwarding units included | 96.3% (2,406 of 2,498), forwarding units included | 96.2% (2,408 of 2,502) |
| Netlist smoke run | `python3 tb/run.py --variant both --netlist` | smoke_short passes on the synth_ecp5 netlist of A (340 s) and B (355 s) | smoke_short passes on the synth_ecp5 netlist of A (608 s) and B (555 s) | A (622 s), B (2,885 s on a loaded machine) |
| Four-state run | `python3 tb/run.py --variant both --icarus` | no unknown control output after reset, A (187 s) and B (144 s) | no unknown control output after reset, A (346 s) and B (304 s) | A (742 s), B (308 s) |

On 4b885da the same commands gave 96.4% (2,226 of 2,309) and 96.2% (2,387 of 2,481), and both the netlist and the four-state runs passed.

The netlist run had never finished before: the flat netlist took 40 min to compile, and once it compiled the smoke case failed because the yosys DP16KD model has no behaviour, so every block RAM read zero. The netlist now builds at -O0 with split functions and runs with `tb/models/dp16kd.sv`.

## 4 Domain Resets and the First Cycle

Each of the four reset cases resets one domain alone in mid-traffic, and the testbench now places a transfer in the first cycle after the release (`tb/README.md`, section 8). The release edge is the domain clock edge at which the synchronized reset goes high, and the first cycle ends at the next edge. Before this change the monitor, run on the cases of 99a4f6a, showed no exact first-cycle transfer at a receive or transmit release. The MAC of port 2 saw the middle of a 400-byte frame (byte 0x1d) in its first cycle and took its next frame start 1,768 ns after the release, and the forwarding units of variant B took their first start event 3.5 us after the tx release. The read of ID after a core reset was queued at the release of the request and was waiting at the first core edge only because the synchronizer takes three core cycles.

The runs of the next table were made on 8ee5dd1 with

    python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt

which ran all 16 short cases, 30 passed and the 2 listed misses failed. The reset_rx row was run again on f60e6c8, after the change of the receive MAC described below. Times are from `resets.txt` of the run folders, in ns after the release edge, with the release edge itself in ns after t0.

| Case | Domain | Release edge | Transfer in the first cycle | Then | Checks | A | B |
|---|---|---|---|---|---|---|---|
| reset_usb | usb | 673,266.666 | RXF# low with 0x52 at the usb pins at the first usb_clk edge (+16.667), the first byte of the read of ID queued during the reset, and TXE# low with nothing to send | first RD# transfer (0x52) at +133.334, first WR# (0xA1) at +366.667 | no transfer from the second usb edge after the assertion to the first edge after the release, as many answers to reads of ID as reads, command in place, one offer per reset, all exact | pass | pass |
| reset_core | core | 624,247.333 | RXF# low with 0x52 at the usb pins at the first core edge (+11.111), with the command FIFO not valid | first RD# transfer at +119.333 and register read of 0x0000 at +244.444, receive ports released by their clock monitors 20.016 to 20.023 us later and their FIFOs open 72 to 80 ns after that | no read from the sixth usb edge of the reset to the release, as many answers to reads of ID as reads, command in place, one offer, epoch 0 and registers exact | pass | pass |
| reset_rx | rx2 | 674,251.624 | RX_DV 1 and 0x55 in the MAC byte register of port 2 in its first cycle (edge at +7.999), the first preamble byte of line 10, whose first RXC rise was two periods before the release | frame start of line 10 taken in the first cycle, in B its start event at the forwarding unit at +15.999 with both forwarding FIFOs closed, FIFO open at +79.994, first word of line 10 written at +135.989 | byte in place, line 10 compared like any frame and in B not forwarded, the frame inside the reset (line 9) not received, later frames exact | pass, 499 checks | pass, 593 checks |
| reset_tx | tx | 673,243.333 (A), 673,259.333 (B) | TX_CTL low on all ports at the first TXC edge (+8.000), and in B the start event of port 0 line 9 at the write port of the forwarding FIFO at the RXC edge +0.730, with the port not ready | in B the FIFO write side opens at +56.728 and the start event of line 10 reaches the transmit side at +1,312.000 | TX_CTL low from the third TXC edge after the assertion to the second after the release, event in place, line 9 analyzed exactly and not forwarded, line 10 forwarded whole | pass | pass |

The host model checks the usb transfers, the testbench checks that the offered transfer is in place and that TX_CTL stays low, and `model/check.py` checks the offers and every frame and register. The same four cases without the list of misses, `python3 tb/run.py --variant both --jobs 3 reset_core reset_rx reset_tx reset_usb`, gave 6 passed and 2 failed on 8ee5dd1.

A reset of the core or tx domain empties both sides of every FIFO behind it, and each side stays closed until the reset handshake of the Specification, section 11.3, has passed. No transfer can therefore be taken in their first cycle. The core takes its first command byte 119 ns after the release and the first MAC word only after its receive ports have rejoined, and in variant B no forwarded frame is ready in the first tx cycle. The table records the transfer offered at the port in that cycle and what happens to it.

Each new check was seen to fail on a planted change in a copy of the worktree at the commit given, with `python3 tb/run.py --variant <A|B> --jobs 3 <case>`. None of the plants was committed.

| Plant | Case, variant | Commit | First failure |
|---|---|---|---|
| `usb_bridge.sv`, bus interface and command FIFO write side not reset by the usb reset | reset_usb A | a732016 | `usb transfer accepted while the usb domain is in reset`, 111 ns into the reset |
| `usb_bridge.sv`, read burst ignores a closed command FIFO once the FIFO has opened | reset_core A | 8ee5dd1 | `usb byte read 12 usb cycles into a core reset`, then `core: no command waiting at the usb pins in the first cycle after the release` and `4 reads of ID sent, 3 answered` |
| `usb_host.sv`, the read after a reset reaches the device twice | reset_usb A | 8ee5dd1 | `4 reads of ID sent, 5 answered` |
| `tsa_tb.sv`, no read queued for a core reset | reset_core A | a732016 | checker, `core: 0 transfers offered in the first cycle after 1 resets` |
| `tsa_tb.sv`, receive request released 1 ns before an RXC rise | reset_rx A | a732016 | `rx2: first byte of line 10 not in the first cycle after the release` |
| `mac_port.sv`, MAC, FIFO write side and receive-running flag not reset by the receive reset | reset_rx A | a732016 | checker, the frame inside the reset is binned (flow 0a0000020a010203040212b711, hops 0 and 1), port 2 `rx_frames` 13 against 11..12 |
| `tsa_tb.sv`, tx request released one TXC edge later | reset_tx B | a732016 | `tx: start event of port 0 line 9 not in the first tx cycle after the release` |
| `forward_rx.sv`, start event written and frame kept whatever the FIFO state | reset_tx B | a732016 | checker, `port 0 line 10: forwarded frame differs or late (latency 1297 ns, txer 0, 64 bytes, model 76)` and three more |
| `rgmii_tx.sv`, TX_EN not cleared in reset | reset_tx B | a732016 | `port4 tx_ctl 1 while the tx domain is in reset`, 23 ns into the reset |

Because reset_rx A failed on the unplanted tree at the time, `make fault-check-rtl` now runs the short cases with `--misses tests/known_misses.txt` (40a09a1). Without the list every planted RTL fault would count as caught. On copies of 40a09a1, `make fault-check-rtl JOBS=3` passed on the unplanted tree (15 passed, 1 listed miss) and failed with fault F002 of `tests/faults/faults.tsv` planted (0 passed, 15 failed).

The reset windows of the checker are covered by `tests/model/test_reset_windows.py`, whose cases include a missing offer and a missing `resets.txt`, both of which must fail.

Some parts were not placed or not run. No frame is placed in the first cycle of a receive release that follows a core reset, because those releases come from the clock monitors about 20 us later and the frames near a core reset are only bounded. TXE# is low at the first usb edge, but no response is pending then: a usb reset ends the command parser's response, and a readout running through a usb reset would lose bytes, which the host model writes into `usb_rx.txt` as a cut record that the checker cannot decode, so the case "Readout and a usb reset" of the Interface document, section 7, is still untested. A read burst running into a core reset can still take bytes up to the fifth usb edge, and they are lost with the FIFO contents, against the Interface document, section 2 ("no byte is read"). This follows from the RTL and was not simulated, because no case has a command in flight at a core reset. The four-state run (`python3 tb/run.py --variant both --icarus`), which builds without the reset probes, passed in both variants on 8ee5dd1 (167 s and 118 s). The netlist run was not repeated.

### 4.1 Receive Join in the First Cycle

On 8ee5dd1, and again on a copy of 6dcc704, reset_rx failed in both variants (A 490 checks passed and 9 failed, B 577 and 15), and all failures came from line 10. In variant A its histograms (flow 0a0000010a010102040112b711, hops 0 to 2), its tracker entry in group 1, the port 2 `rx_bytes` and `telemetry_ok` counters and the `rmw_0` and `rmw_1` counters differed, for example:

    first cycle: 674259.623 ns rx2 offer frame 10
    FAIL epoch 1 group 1: 12 entries, model 13, 1 differ
    FAIL read 0x012F at 1052244.0: 9, expected 10..10

The receive MAC left reset in its skip state, which waits for a cycle without RX_DV, and it started a frame only once its FIFO had been ready, 80 ns after the release here. Line 10 was therefore lost without a status word. The MAC now applies the skip rule through the reset. It leaves reset idle when RX_DV was low in the last reset cycle and in its skip state otherwise, so a frame whose preamble starts in the first cycle is taken and a frame already running is skipped. The `fifo_seen` flag was removed. The first data word of a frame comes 17 cycles after its first preamble byte, and a word that meets a FIFO that is still closed is refused and aborts the frame through the overflow flag, so its status word is written, marked aborted, once the FIFO opens. In variant B the forwarding FIFOs are reset with the port and are still closed at the start event of line 10, one cycle after the release. The Specification, section 11.2, now states that such a frame is analyzed but not forwarded. The testbench writes a `forward` line for the start event with the state of both FIFOs, and `model/check.py` requires one such line per offer on ports 0 to 3, requires the FIFOs to be closed, and then expects the frame analyzed and not forwarded.

The figures before and after the change are given in the next table. The out-of-context figures come from `flow/ooc.sh mac_port 1` (receive clock at 166 MHz, core side at 120 MHz) on a copy of 6dcc704 and on ffbc812.

| Run | Before (6dcc704) | After |
|---|---|---|
| reset_rx A | fail, 490 passed, 9 failed | pass, 499 passed (f60e6c8) |
| reset_rx B | fail, 577 passed, 15 failed | pass, 593 passed (f60e6c8) |
| short set, `--misses tests/known_misses.txt` | 30 passed, 2 listed misses (8ee5dd1) | 36 passed, 0 failed (f60e6c8) |
| `tb/unit/shell/run.sh` | pass | pass, with the first-cycle release of port 1 added to the mac_port bench (9dd6c10) |
| mac_port LUT4, CCU2C, FF, DP16KD | 316, 54, 419, 1 | 309, 58, 418, 1 (ffbc812) |
| mac_port receive clock | 213.3 MHz | 242.0 MHz (ffbc812) |
| mac_port core side | 195.7 MHz | 195.9 MHz (ffbc812) |

Only seed 1 was placed before and after, so the higher receive clock figure is not attributed to the change. The mac_port bench did not depend on the old join rule and passed unchanged on ffbc812. Its new step releases the receive reset of port 1 on an idle line just after an RXC rise with a 200-byte frame queued, checks that the first preamble byte is in the MAC byte register in the first cycle after the release, and requires the frame to arrive whole. `tb/unit/shell/run.sh` passed in full on 9dd6c10 with that step, and the four-state run (`python3 tb/run.py --variant both --icarus`) passed in both variants there (139 s and 113 s), so the reset state taken from the unreset RX_DV register leaves no unknown control output. `make lint` passed on ffbc812 and 9dd6c10.

Each new check was seen to fail once on a planted change in a copy of the worktree, with `python3 tb/run.py --variant B --jobs 1 reset_rx` for the top-level plants and `tb/unit/shell/run.sh`'s mac_port step for the bench. None of the plants was committed.

| Plant | Run | Commit | First failure |
|---|---|---|---|
| MAC of 6dcc704 under the new mac_port bench | mac_port bench | d92f124 | `port 1 frame 583 lost` |
| `tb_mac_port.sv`, frame queued one RXC cycle after the release | mac_port bench | d92f124 | `port 1: first preamble byte not in the first cycle after the release`, then `0 first-cycle frames placed, expected 1` |
| MAC of 6dcc704 under the new testbench and checker | reset_rx B | c21c81e | `rx2: no start event of line 10 at the forwarding unit` |
| `model/check.py`, a frame that met closed forwarding FIFOs is not taken as silent | reset_rx B | c21c81e | `port 2 line 10: forwarded frame differs or late (latency 3154 ns, txer 0, 64 bytes, model 164)`, 588 passed, 6 failed |

With the list of misses now empty, fault F002 of `tests/faults/faults.tsv`, whose line in `rtl/shell/mac_rx.sv` is unchanged, was planted in a copy of ea6e04d and `python3 tb/run.py --variant A --jobs 4 --misses tests/known_misses.txt` failed all 18 short cases (0 passed, 18 failed, smoke_short with 97 failed checks). `make faults`, which runs seven jobs, was not run.

The checker's new path is also covered by three cases of `tests/model/test_reset_windows.py`, two of which give it a missing start event and an open forwarding FIFO and must fail. `make test-model` passed with 834 tests on c21c81e.

### 4.2 Receive FIFO Closed at the First Data Word

After a receive release the FIFO of the port opens about 80 ns after the release, and the first data word of a frame taken in the first cycle is written 136 ns after it. A frame whose first word meets a FIFO that is still closed must be aborted, counted and followed by a whole frame, but the reset handshake never left the FIFO closed that long, so no test reached this path. The mac_port unit bench now takes that path on port 1. It forces the FIFO's read reset (`g_port[1].dut.u_fifo.rrst_n`) low from the receive reset until 300 ns after its request ends, which stands for a slower handshake and leaves the port state, the frame tracking and the clock monitor alone, as a force on `port_up` would not. The release is placed as in the first-cycle step of section 4.1, with a 200-byte frame and a 300-byte frame queued. The step requires the following:

- the first data word meets the closed FIFO,
- the first status word after the release comes with no data word, with the aborted flag and the full length of 200,
- one frame more is aborted and the next eleven arrive whole,
- the `aborted` counter of port 1 rises by exactly one.

The counters come from `rx_status_count` and `counter_block` instances in the bench, read through the register read port. Before the core reset step, the `aborted` and `rx_frames` counters of both ports are also compared with the frames that the checker saw.

`sh tb/unit/shell/run.sh` passed in full on 87d2baa (90 s). The mac_port log shows:

    1047332000 port 1 first data word 136 ns after the release, FIFO ready 0
    1047516000 port 1 FIFO open 320 ns after the release
    port 1 late FIFO: 0 data words, status 000400c8, aborted counter 1 to 2
    port 0 counters: rx_frames 234  aborted 3
    port 1 counters: rx_frames 380  aborted 2

With the abort removed from `rtl/shell/mac_rx.sv` by a temporary edit (the line that sets `overflow` on a refused word deleted, and restored before the commit), the bench failed with 6 errors. The first word was lost, the later words were dropped as orphans and the status word came without the aborted flag:

    1048945000 ERROR port 1 unexpected empty frame, status 000000c8
    1071747000 ERROR port 1: frame cut at its first data word not marked aborted
    1071747000 ERROR port 1: 0 frames aborted after the late FIFO, expected 1
    1071747000 ERROR port 1: aborted counter rose by 0, expected 1
    1105538000 ERROR port 0 frame 608 has 556 data bytes, expected 1496
    1139997000 ERROR port 1 rx_frames counter 380, 379 frames seen

The fifth error comes from the overflow step, whose abort the edit also removed. Without the force the step lost its aim and failed with 7 errors, the first "ERROR port 1: FIFO already open at the first data word". The force stands for a handshake that the RTL does not produce, so the top-level cases still do not reach this path.

## 5 Readout with the Lists First

The readout now sends the 16 TRACKER records right after EPOCH_BEGIN, ahead of KEY and BANKS (Specification, section 7.4). Before the change a host that fell behind lost every list of the epoch at the clear-only deadline, because the lists came after the bank sweep. host_stall_swap stalls the host across the first swap, so epoch 0 runs into the deadline. Its case file now lists epoch 0 under `lists_kept`, and `model/check.py` requires such an epoch to be cut, to carry all 16 TRACKER records equal to the model, and to carry no COUNTERS record. Any cut epoch that sent a KEY or BANKS record must also carry all 16 lists, in group order.

The case was run with `python3 tb/run.py --variant A --jobs 1 host_stall_swap` in a copy of 3258b90 whose readout engine was put back to that of 3e0998e, and failed with 520 passed and 18 failed:

    FAIL epoch 0 group 0: no TRACKER record
    ...
    FAIL epoch 1: TrackerRecord after a later record type

The runs of epoch 0 before and after the change are compared in the next table.

| Run | Result | Epoch 0 records |
|---|---|---|
| engine of 3e0998e, checker of 3258b90, A | fail, 520 passed, 18 failed | EPOCH_BEGIN, 4 KEY, 15 BANKS, EPOCH_END flagged |
| bde5adb, A | pass, 568 passed | EPOCH_BEGIN, 16 TRACKER, 4 KEY, 13 BANKS, EPOCH_END flagged |
| bde5adb, B | pass, 677 passed | EPOCH_BEGIN, 16 TRACKER, 4 KEY, 14 BANKS, EPOCH_END flagged |

The lists cost epoch 0 one or two BANKS records, which are cleared unsent and not counted in `readout_words`, and epochs 1 and 2 are exact. The short set, `python3 tb/run.py --variant both --jobs 2 --misses tests/known_misses.txt`, gave 40 passed and 0 failed on 3258b90 and again on bde5adb, whose RTL is that of a5f1a89 (the first run had the list clear written as a conditional expression, which Icarus refused and which was then written as an if). `make lint` passed on a5f1a89.

`tb/unit/host/run.sh` passed all five benches on cbb4057, whose host RTL differs from a5f1a89 in one comment. tb_host_top builds its expected records in the new order and, for the epoch whose host stops at the readout start, requires all 16 TRACKER records ahead of the cut ("epoch 1: 16 TRACKER and 3 BANKS records before the deadline"). With the engine of 3e0998e it failed ("epoch 1 sent 0 TRACKER records ahead of the cut"). `tb/unit/host/mutants.sh` gained the fault lists_cleared_before_read, which clears the lists of the tag as EPOCH_BEGIN goes out, and tb_host_top caught it ("epoch 1 record 1 differs: b3 00 00"). All twelve faults of the script were caught on 5cb050c. `make test-model` (`PATH=/usr/local/bin:/usr/bin:/bin python3 -m pytest -q -p no:cacheprovider tests/model`) passed with 884 tests on cb7632c and again on cbb4057, including the new tests of the order, of the decoder's order check and of the cut figures of the Derivations document, section 9.

`make replay` wrote ten epochs of 4,096 flows in the new order, 54,493,450 bytes, and the model decoded all ten without error. The replay through the host program was not run in the new order, because the program still expects KEY and BANKS first. `host/check_replay.sh . <out> 3 20`, which encodes with `--order banks-first`, now fails: the model's own files of the received stream carry "TrackerRecord after a later record type" in the errors column of `epochs.csv`, because `model/report.py` decodes in the new order. `python3 -m model.selftest` found no wrong verdict on smoke_short and on host_stall_swap, whose ideal run is cut in the new order. The full-length cases and the coverage, netlist and four-state top-level runs were not repeated.

## 6 Bridge Resets

Three cases test the USB bridge across domain resets. reset_core_burst cuts a command burst (the write of GROUP_PREFIX 1 = 10.82.0.0, `57 00 12 0A 52 00 00`, a write of 0x57525752 to 0x5752 and a read back) with a core reset half a usb cycle after the edge of byte k, for k from 0 to 9. reset_usb_banks resets the usb domain for 1 us inside a BANKS record of the first readout, and reset_usb_txe for 200 ns 6 us into the readout, 300 ns after a read, with TXE# low at the first usb_clk edge after the release. The cases come from `model/gen.py` and are in the CI list of `tb/run.py`.

The runs of the next table were made with `python3 tb/run.py <case> --variant both --jobs 2`, on the RTL of 3e0998e (release 1.1) given with `--filelist` over an exported copy of its `rtl/`, with the testbench and checker of ca41ca3. The fixed column is the full short run of cdea2be below. The first reset_core_burst run, made at b192d16 with the testbench of release 1.1, failed as well: its host model took the tail `52 00 00` of the write cut after byte 0 as its read of ID, and the testbench reported "core: no command waiting at the usb pins in the first cycle after the release" six times.

| Case | Release 1.1 RTL, A | Release 1.1 RTL, B | Fixed RTL, A | Fixed RTL, B |
|---|---|---|---|---|
| reset_core_burst | FAIL, 431 passed, 12 failed | FAIL, 429 passed, 14 failed | pass, 431 checks | pass, 439 checks |
| reset_usb_banks | FAIL, 460 passed, 4 failed | FAIL, 552 passed, 4 failed | pass, 464 checks | pass, 556 checks |
| reset_usb_txe | FAIL, 463 passed, 4 failed | FAIL, 555 passed, 4 failed | pass, 467 checks | pass, 559 checks |

On release 1.1 the bridge read up to the fifth usb_clk edge of a core reset into a command FIFO that the reset had emptied, so the bytes read then were lost:

    [60133 ns] ERROR usb byte read 4 usb cycles into a core reset
    [260166 ns] ERROR usb byte read 5 usb cycles into a core reset

The parser restarted idle and ran the rest of a cut command as new commands. At the offset of the fifth burst the tail `52 57 52` ran as a read of 0x5752 and the tail `57 52 52 00 00 ...` as a write that took the realignment read as its address and data, so that read was never answered and the host stayed in its realignment until the next reset:

    discarded: a1 57 52 00 00 00 00 a2 52 52 a1 00 00 7e 1a 00 00
    [2109350 ns] ERROR 10 realignment reads sent, 9 answered

Across a usb reset the readout went on with flags 0:

    FAIL epoch 0: cut by the usb reset at 462222 ns, EPOCH_END flags 0
    FAIL epoch 0: counters word 134 = 0, expected 1..1
    FAIL epoch_incomplete read 0, 1 epochs flagged before it

The fix is in e053c65. The usb side takes the core reset through two flops and stops reading by the third edge, the command FIFO is reset by the usb reset only, the first byte of each command is marked in a ninth FIFO bit and the parser drops unmarked bytes. The bridge pulses rec_lost for a usb reset and for record bytes it drops or sends before the realignment answer, and the readout engine then flags and counts the epoch. With it, every burst of reset_core_burst was realigned once and resent its three commands ("10 realignments, 30 commands sent again"), reset_usb_banks cut a BANKS record after 153 bytes and reset_usb_txe after 112, and both reported epoch 0 incomplete and counted it once.

The first run on the fixed RTL, of an earlier version of reset_core_burst with seven commands per burst, failed in the checker, not in the design: "read 0x0012 at 60008.0: 0x57520A57, expected 0x0A010100", 451 passed, 40 failed. The reference applied every write at its command time, before the reset, and the reset then cleared it, while the host had sent the write again after realigning. The reference of 6bbb75e applies a write whose answer follows a core reset at the time of its answer, and the same run folder then passed, 491 passed, 0 failed. The burst was then cut to three commands, so that on release 1.1 a tail can reach the realignment read.

All 23 short cases were then run in both variants on cdea2be with `python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt`, and all 46 runs passed, with no listed miss. The RTL of the head differs from cdea2be only in the line breaks of one statement. On 695c1a4, whose RTL is that of the head, the Icarus run (`python3 tb/run.py --variant both --icarus`) passed in both variants, the five host unit benches (`tb/unit/host/run.sh`) passed, `tb/unit/host/mutants.sh` caught all eleven of its faults, and `make lint` is clean.

The new checks were each seen to fail on a bad input, which `runs/checks.md` lists. What was not run: a usb reset between two bytes of a command, which the bridge still cannot tell from a command start (README, known issue 14), two resets within one realignment, and a full-size readout through a usb reset. No full build was placed and routed with the change, so the crossing count of 102 and 138 in `flow/pnr.sh` has not yet been checked by a routed run.

## 7 Planted Faults of the Unit Benches

Three unit benches plant their own faults in copies of their RTL: `tb/unit/host/mutants.sh` (12 faults), `tb/unit/forward/mutants.sh` (9 faults and 2 unreadable checker inputs) and `tb/unit/flow/mutants.sh` (15 faults). `make full` now runs them one after the other in its low-priority group, as the steps mutants_host, mutants_forward and mutants_flow. Each script exits 1 when a fault is not caught or a tool is missing. A fault counts as caught only on the bench's own failure verdict. The host script requires the line `<bench> FAILED`, so a failed build, a missing tool or a time-out no longer counts, the forwarding script requires a FAIL line of the check named for the fault, and the flow script requires exit code 1 of the bench. The forwarding script first runs the unmodified bench, which must pass and gives the output that its parser checks alter.

With the stricter verdict, `deadline_ignored` was no longer counted as caught, because the readout that its deadline never cut stalled tb_host_top until the bench's 12 ms time-out. tb_host_top now waits at most one epoch period for the cut and then fails with "ERROR epoch 1 readout not cut at its deadline within an epoch period".

The scripts were run beside the work of other jobs, with load averages of 7 to 12 on 15 cores. The results are given in the next table. The forwarding and flow-table RTL and benches are the same on f63c0e6 and 1354e43.

| Script | Commit | Faults | Result | Time |
|---|---|---|---|---|
| `sh tb/unit/host/mutants.sh` | 1354e43, 33ebdda | 12 | 12 caught | 150 s, 169 s |
| `bash tb/unit/forward/mutants.sh` | f63c0e6 | 9 and 2 checker inputs | 11 caught, after the unmodified bench passed | 102 s |
| `sh tb/unit/flow/mutants.sh` | f63c0e6 | 15 | 15 caught | 320 s |

Together they take 570 to 590 s here. A first run on 33584ec, before the bounded wait, took 194, 132 and 404 s, and the host script failed on `deadline_ignored` as described above. In `make full` they run at the lowest priority beside the eight builds and the long runs, so they will take longer. In the run of release 1.1 the low-priority group took 4,668 s and the long flow-table runs 7,514 s, so the three steps are expected to fit in that gap. `make full` was not run with them.

With a PATH that holds no verilator, iverilog or vvp, the host and forwarding scripts stopped with "ERROR verilator not found" and the flow script reported "MISSED, the build failed" for all 15 faults, each with exit 1.

## 8 EPOCH_BEGIN Ahead of the Deadline

Specification section 7.5 requires EPOCH_BEGIN and EPOCH_END for every readout while readout is enabled. The readout engine of 2c1863c dropped its request for EPOCH_BEGIN when the clear-only deadline came before the USB bridge had granted it, went clear-only and still sent EPOCH_END, so the host received an epoch without its EPOCH_BEGIN. The bridge grants a record only while the response FIFO has room for the longest record (579 bytes), so a host that stalls with the FIFO nearly full meets this case. The engine now holds such an EPOCH_BEGIN and sends it directly ahead of EPOCH_END, 14 bytes in one grant. The clear still starts at the deadline, and the half is clean once the table is emptied, before EPOCH_END.

host_stall_begin reads epoch 0 whole. From 150 us before the second swap the host stops reading and sends 450 reads of ID, whose answers fill its 1 KB buffer and leave the response FIFO with less than 579 bytes of room. The stall ends 300 us after the swap, past the deadline of the readout of epoch 1 (218 us after the swap with four flows). `model/check.py` now requires an EPOCH_BEGIN ahead of the EPOCH_END of every epoch of the model, with no other epoch record between. The ideal run of `model/fake_run.py` holds EPOCH_BEGIN in the same way as the engine.

The case was run with `python3 tb/run.py --variant both --jobs 2 host_stall_begin` before and after the change, and the results are given in the next table.

| Run | Result | Epoch 1 records |
|---|---|---|
| 33622f7 (engine of 2c1863c), A | fail, 1403 passed, 59 failed | EPOCH_END flagged, no EPOCH_BEGIN |
| 33622f7 (engine of 2c1863c), B | fail, 1511 passed, 59 failed | EPOCH_END flagged, no EPOCH_BEGIN |
| 9b67483, A | pass, 1416 passed | EPOCH_BEGIN and EPOCH_END flagged, received 133 ns apart |
| 23b2bc8, A and B (short set) | pass, 1416 and 1524 passed | EPOCH_BEGIN and EPOCH_END flagged |

The failing runs printed:

    FAIL epoch 1: EPOCH_END without its EPOCH_BEGIN (open epoch None)
    FAIL epoch 1: no EPOCH_BEGIN ahead of its EPOCH_END
    FAIL epoch 1: EpochEnd outside an epoch readout

The histograms, keys and lists of epochs 0 and 2 are exact in every run, which shows that the half of tag 1 was cleared before the third swap. In the failing runs the COUNTERS record of epoch 2 and the final reads of `epoch_incomplete` and `readout_words` failed as well, because the checker could not count epoch 1 as cut. A first version of the case started the stall 40 us before the swap with 400 reads. It passed on the engine of 2c1863c, because the command path had answered only 248 reads by the swap, so EPOCH_BEGIN was granted and the cut fell in the BANKS records.

The short set, `python3 tb/run.py --variant both --jobs 2 --misses tests/known_misses.txt`, gave 42 passed and 0 failed on 23b2bc8 with host_stall_begin in `CI_CASES`, and `make lint` passed. `tb/unit/host/run.sh` passed all five benches on 8f80731. tb_host_top gained epoch 6, in which the host stops before the swap with 240 reads queued, and requires EPOCH_BEGIN (epoch 6, tag 0, 16 flows) and a flagged EPOCH_END as the only records of the epoch. With the engine of 2c1863c it failed with "ERROR epoch 6 sent 1 records, first bf 00 00 00 06 01". `tb/unit/host/mutants.sh` gained begin_lost_at_deadline, which marks EPOCH_BEGIN as sent at the readout start, and all thirteen faults of the script were caught on 8f80731. `make test-model` passed with 888 tests, and `python3 -m model.selftest` gave no wrong verdict on smoke_short, host_stall_swap and host_stall_begin. The full-length cases, the replay and the coverage, netlist and four-state top-level runs were not repeated.

Main was then merged at de351fb, which brings the USB bridge fixes with `rec_lost` into the engine. On the merge (f978f6f) the short set of 24 cases gave 47 passed and 1 failed. host_stall_begin passed in both variants (1416 and 1524 checks). reset_usb_txe failed in variant B with 558 passed and 9 failed, and it fails in the same way on de351fb itself (552 passed, 9 failed, run in a copy of main). With the lists first, its usb reset falls in the KEY records of epoch 0 and drops KEY 3 and the first two BANKS records, and the check of an epoch cut by a usb reset names the later records of flow 3 by index, so they never match the model's key:

    FAIL epoch 0 flow index 3 (no KEY) hop 0: sent around the usb reset but differs
    FAIL epoch 0 group 3: 5 entries, model 5

It was listed as a known miss on this branch until main brought the fix of the check (de30a44), which compares such a flow by index, and main was merged again at 65556eb. tb_host_top of the merge ran its usb reset epoch on the tag of the held EPOCH_BEGIN epoch and failed ("epoch 6 cut by a usb reset, EPOCH_END not flagged incomplete"). That epoch now runs as epoch 7 on tag 1, after the stall epoch 6. `tb/unit/host/run.sh` then passed all five benches on a422621, and `tb/unit/host/mutants.sh` caught all thirteen faults. `make test-model` passed with 888 tests and `make lint` passed on the merge. The four-state run, `python3 tb/run.py --icarus --variant both --jobs 1`, passed in both variants on d79c508 with no unknown control output.

On the second merge (bda1350) the short set of 24 cases gave 48 passed and 0 failed with no listed miss, `tb/unit/host/run.sh` passed all five benches, `sh tb/unit/host/mutants.sh` caught all thirteen faults, `make test-model` passed with 896 tests and `make lint` passed. The four-state run and host_top out of context were not repeated on it, and its host RTL equals that of f978f6f.

## 9 Command Tail after a usb Reset

reset_usb_tail puts a usb reset of 1 us between two bytes of a write, at every offset. Each burst is the write of GROUP_PREFIX 3 = 10.1.3.82 (`57 00 16 0A 01 03 52`), a write of GROUP_PREFIX 4 and a read of EPOCH_PERIOD. The reset is aimed so that the first byte read after the release is byte k of the first write, for k from 1 to 6. From any of these bytes the closing 0x52 reads 0x5700 and takes the head `57 00` of the next write, whose prefix then forms a command. In the first six bursts the prefix is 87.0.3.0 (`57 00 03 00`), which writes EPOCH_PERIOD with the read behind it, and in the last six it is 87.0.8.0, which writes MDIO 0x00520003, a write of PHY 2 register 18. The testbench writes the place of the first byte read after each release into `resets.txt`, and `model/check.py` fails the run when a place differs from `usb_tail_aims` in `case.json`. The case comes from `model/gen.py` and is in the CI list of `tb/run.py`.

The runs of the next table were made with `python3 tb/run.py reset_usb_tail --variant both --jobs 2`. The earlier RTL is that of e71e1a4, given with `--filelist` over an exported copy of its `rtl/`, with the testbench and checker of 70306be. A first run at 7ee5b5b, whose host model sent no sync bytes, gave the same counts.

| RTL | Variant A | Variant B |
|---|---|---|
| e71e1a4 | FAIL, 471 passed, 31 failed | FAIL, 479 passed, 31 failed |
| fce7f7e | pass, 502 checks | pass, 510 checks |

Every burst of the failing runs met its aim, and every tail ran. The host model discarded the answers of the tail while it waited for its realignment answer, so the faults show only in the reads that follow:

    discarded: a1 57 00 00 00 00 00 a2 00 03 a1 00 00 7e 1a 00 00
    FAIL read 0x0003 at 60008.0: 0x00520003, expected 0x00015F90
    FAIL read 0x0187 at 80608.0: 20, expected 0..0
    [387069 ns] mdio write phy 2 register 18 = 0003
    FAIL MDIO read at 380458.0: 0x80520003, expected 0x00000000

The PHY write ran in each of the six MDIO bursts. usb_bad_command also counts the sync bytes there, which the earlier RTL does not know.

The fix is in 0b25a2d and 27f0e38. After a usb reset the usb side of the bridge drops every byte until it has read seven sync bytes (0x55) in a row, and a sync byte in place of a command start is dropped without counting (Interface document, section 3). A stream of whole commands cannot hold seven sync bytes in a row, so a tail is never taken for the sync. The host program, the testbench's host model and the host unit benches send the sync bytes ahead of every realignment read and before the first command. With the fix every burst was realigned once and resent its three commands ("12 realignments, 36 commands sent again"), and the only bytes discarded per reset were the realignment answer.

tb_usb_bridge now cuts the write `57 7F 12 0A 52 00 00` by a usb reset after each of its first six bytes and sends the sync bytes and three commands during the reset. On the RTL of e71e1a4 it failed with "ERROR response a1 for 0021 does not match" and "ERROR unexpected response a1", and on the fixed RTL it passed. The host mutant script plants the bridge aligned from reset (tail_runs_after_usb_reset), which the bench catches.

The host program's tests drive a scripted device that drops every byte up to the sync bytes, as the bridge does. The 126 tests pass on 27f0e38 (`make test-host`). On the program of e71e1a4 74 failed and 20 gave errors, and the planted fault sync_short (six sync bytes) made 28 tests fail (`tests/host/plant_faults.py --only sync_short`).

On fce7f7e, whose RTL is that of 0b25a2d, `python3 tb/run.py --variant both --jobs 2 --misses tests/known_misses.txt` passed all 64 runs of the 32 short cases, with no listed miss. The program cases needed the runner of 70306be, which skips the sync bytes when it turns the program's bytes into the script of the model check. Before it, five program cases of 27f0e38 stopped in both variants with "model check not run: program byte 0x55 at 2000 ns starts no whole command". On 5af8db0 the five host unit benches passed (`tb/unit/host/run.sh`), `tb/unit/host/mutants.sh` caught all 14 of its planted faults, `make test-model` passed 898 tests, `make test-host` passed 126 and `make lint` is clean. On 350d0b5, whose RTL and testbench are those of 5af8db0, the four-state run (`python3 tb/run.py --variant both --icarus`) passed in both variants (142 s and 102 s), and smoke_short passed on the synth_ecp5 netlist of both variants (`python3 tb/run.py --variant both --netlist --jobs 2`, 348 s and 334 s).

What was not run: two usb resets within one realignment, a usb reset inside the sync bytes, and a usb reset with no record in flight under the host program, after which the program's next command gets no answer (Host Program document, section 4). No build was placed and routed with the change, and `make ooc` was not run for the host side, whose usb side gains a 3-bit counter, one flag and their compares.
## 10 Switch ID Cases

Four short cases check the switch IDs of the statistics words (Specification, section 5.1) and the ordering rule for requests of different IDs on one word (Interface document, section 7). host_stall_swap now also requires the COUNTERS record of its clear-only epoch. The cases are listed in the next table.

| Case | Traffic | Checks beside the exact comparison with the reference |
|---|---|---|
| switch_ids | eight flows of 1 to 8 hops on all ports in two epochs, narrow and wide records, paths over 0x0000, 0xFFFF, 0x00FF, 0xFF00, 0x8001, 0x1234, 0xA5C3 and 0x7FFE in epoch 0 and new random paths in epoch 1, with a back-to-back burst of four flows on every port | none |
| path_change | hop 2 of flow 0 moves from 0x0C03 to 0x0D04 halfway through epoch 0, 5 us after its last packet on the old switch, captured by the host program | 14 row counts of the program's files (multiple_ids.csv, latency.csv, switch_rank.csv, switch_link_rank.csv), which need no model |
| same_word_race | six pairs of packets of one flow from two ports, 0 to 64 ns apart, with two IDs on one hop-1 link bin, three pairs from two sources with two hop-0 IDs on the hop-0 maxima word of three one-hop flows, then two pairs back to back on one port and one pair 5 us apart on two ports | the ID of each of the nine pair words one of the pair's IDs (`free_ids`), and that of the request the engine took last (`rmw_ids.txt`); the forwarded counter of the word's bank rising across each pair, and `forwarded_0` unchanged across the ordered pairs |
| link_saturation | one flow of 64-byte frames (ICMP, two narrow hops) at line rate on port 0, after three SRAM words were preloaded to 1,048,551 | link bin 4 equal to 0x3202FFFFF and the only bin at 0xFFFFF, the recovered count 1,048,593 and `bin_saturated` 18 in the COUNTERS record |

A link bin needs 1,048,575 packets to fill, which is 0.7 s of device time at 64 bytes. link_saturation therefore sets the hop-0 and hop-1 queue bins and hop-1 link bin 4 of its flow through a `preload` event of the SRAM model, 10 us after t0, as if 1,048,551 earlier packets had passed switches 0x3100 and 0x3201. The reference sets the same words. The last 14 packets pass 0x3202, so the ID written by a saturated increment can be seen.

The new cases and host_stall_swap were run on 6601f83, which holds the RTL of 877925a, the model of f2483f6 and the host program of ba43987, with:

    python3 tb/run.py --variant both --jobs 2 switch_ids path_change same_word_race link_saturation host_stall_swap

All ten runs passed. The check counts and wall times are given in the next table.

| Case | Device time | A | Wall time A | B | Wall time B |
|---|---|---|---|---|---|
| switch_ids | 1,748 us | pass, 569 checks | 17.1 s | pass, 773 checks | 20.7 s |
| path_change | 1,270 us | pass, 14 rows and the model check | 17.2 s | pass, the same | 20.1 s |
| same_word_race | 960 us | pass, 567 checks | 12.3 s | pass, 635 checks | 20.5 s |
| link_saturation | 960 us | pass, 396 checks | 15.8 s | pass, 501 checks | 14.0 s |
| host_stall_swap | 1,805 us | pass, 576 checks | 18.3 s | pass, 685 checks | 26.8 s |

The same cases, with same_word_race before its three hop-0 pairs, had passed in both variants on d00aa38, whose model and host program are those of 86b1483 and 0745822. In every pair of same_word_race the engine took the two requests 100 ns (nine core cycles) apart, and the forwarded counter of its bank rose by one across each pair, so the second read took the in-flight word. In the run of d00aa38, pair 0 of variant A was taken as 0xFFFF before 0x0000 although the model applied them the other way round, so the word kept 0x0000 where the model has 0xFFFF. The case accepts either ID for the pair words only, and the log of accepted requests confirmed 0x0000 as the last one taken:

    free ID: epoch 0 flow 0a0000000a010001040012b711 hop 1 link word 1: device 0x000000002 (ID 0x0000), model 0xFFFF00002 (ID 0xFFFF), either of 0x0000 0xFFFF
    free ID: epoch 0 flow 0a0000000a010001040012b711 hop 1 link word 1: taken by engine 0 as 0xFFFF at 41514 ns, 0x0000 at 41614 ns
    in flight: pair 0 ports 0 and 1 0 ns apart: forwarded_0 read at 30000 and 50000 ns: 0 then 1, expected rise

In the runs of 66f747d and 6601f83 the engine took every pair in the model's order, so all nine words also matched the model. In host_stall_swap the readout of epoch 0 sent EPOCH_BEGIN, 16 TRACKER records, the COUNTERS record of 144 words, 4 KEY and 10 BANKS records and a flagged EPOCH_END, and the COUNTERS record lay within the reference's bounds.

The whole CI set was run on 267d2d3 and again on a2fed46, which differs from 6601f83 in the names of two constants of `model/idcheck.py`, with:

    python3 tb/run.py --variant both --jobs 2 --misses tests/known_misses.txt

All 70 runs of the 35 cases passed both times, in 664 s and 635 s of wall time with both builds, and the five cases above took 9.8 to 24.2 s and 10.6 to 22.8 s each. The model's case switch_id_route_change, which is not in `CI_CASES`, passed in both variants (15.4 s and 20.4 s) when run with `--plusarg +rmw_ids`. Its log of accepted requests holds 289 requests with a switch ID, and no two requests to one word came closer than 667 ns, so none of its back-to-back frames met in flight in the engine.

### 10.1 Planted Faults

Each fault was planted in a copy of `rtl/` of d00aa38, whose RTL equals that of 826b57c and of 66f747d, and run with `python3 tb/run.py --variant A --jobs 2 --filelist <copy>/files.f <cases>`. The results are given in the next table.

| Fault | Case | Result | First failing check |
|---|---|---|---|
| ID bytes swapped in the lane request | switch_ids | fail, 524 passed, 45 failed | hop words differ from the model |
| ID bytes swapped in the lane request | same_word_race of 66f747d | fail, 558 passed, 9 failed | "link word 2: ID 0x0210 is none of the IDs that reached it", and "hop 0 link word 14: ID 0x2143" for flow 3 |
| ID bytes swapped in the lane request | path_change | fail | "0000_epoch0/multiple_ids.csv has 0 rows with hop=2 src_port=1024 switch_id=3075, expected 1" |
| in-flight compare skips requests with an ID | same_word_race of 66f747d | fail, 556 passed, 11 failed | "pair 0 ports 0 and 1 0 ns apart: forwarded_0 read at 30000 and 50000 ns: no read took an in-flight value (0 then 0)", for all nine pairs |
| saturated link-bin increment keeps the whole word | link_saturation | fail, 394 passed, 2 failed | "link bin 4: word 0x3201FFFFF, expected 0x3202FFFFF" |
| link-bin ID written only into a bin whose count is zero | same_word_race of 66f747d | fail, 560 passed, 7 failed | "link word 1: ID 0x0000 is not that of the last request taken", for all six link bins |
| link-bin ID written only into a bin whose count is zero | path_change | fail, model check 226 passed, 1 failed | "0000_epoch0/multiple_ids.csv has 2 rows with hop=2 src_port=1024 switch_id=3075, expected 1" |
| readout engine of e71e1a4 (COUNTERS after BANKS) | host_stall_swap | fail, 574 passed, 3 failed | "epoch 0: clear-only readout without its COUNTERS record" |
| forwarded operand takes bits 35:20 from the SRAM data | switch_ids, same_word_race, path_change, link_saturation, smoke_short | pass | none |
| forwarded operand takes bits 35:20 from the SRAM data | forwarding_same_flow | fail, 472 passed, 1 failed | hop-1 maxima word of epoch 1 differs |

With the ID written only into an empty bin, every race word still held one of its two IDs, so the free comparison alone passed it, and only the log of accepted requests showed that the first ID had stayed. The engine forwarding the count without the ID is not visible in any word that holds an ID, because every request that reaches a link bin or the hop-0 maxima word writes its own ID over the forwarded one. The fault was caught only through the queue maxima of hops 1 to 7, whose bits 35:20 it also replaced.

### 10.2 Not Run

The full-length cases, the coverage run and the netlist run were not made on these changes. The four-state run (`python3 tb/run.py --icarus --variant both --jobs 2`) passed in both variants on d677e6a (150 s and 116 s), with the preload parser and the request log compiled in. Two packets of one port that meet in flight are not produced by any case, so the fixed order within one lane is checked only for packets that do not meet in the engine. In a trial that was not kept, port 0 sent 16 frames of 74 bytes of one flow back to back while 2, 4 or 7 other ports sent bursts of 16 eight-hop frames. The engine took the requests of port 0 to one link bin 456 ns or more apart in all three runs, against an in-flight reach of 14 core cycles (156 ns), so such a meeting may not occur at these rates.
### 10.3 Switch IDs and COUNTERS after TRACKER, Model Side

The reference model, the generator and the checker were changed for the switch IDs and the new record order before the RTL. `PATH=/usr/local/bin:/usr/bin:/bin python3 -m pytest tests/model` (`make test-model`) passed with 955 tests on bd666e2, and `make lint` passed on the unchanged RTL. `python3 -m model.selftest` gave no wrong verdict on smoke_short, host_stall_swap, host_stall_begin, flows_overflow and switch_id_route_change, with the two new trials that flip a switch ID bit. All CI cases were written again by `python3 -m model.gen ci`. Every frame keeps its port, start time and length, and only the switch ID bytes of the stacks changed.

`python3 tb/run.py --variant A --jobs 2 smoke_short switch_id_route_change` was run on bd666e2 against the RTL that does not yet carry IDs, and both cases failed as expected, with 58 and 26 failed checks. The failures are the order of every epoch ("CountersRecord after a later record type") and the hops whose words lack the IDs.

```
FAIL  smoke_short  A  13.3 s  model.check exit 1: 447 passed, 58 failed
FAIL  switch_id_route_change  A  12.8 s  model.check exit 1: 463 passed, 26 failed
```

`make test-host` gave 121 passed and 4 failed in `tests/host/test_model_compare.py`, because the host program still decodes the earlier order and the raw link words. The short set in both variants, the full-length cases, the replay through the host program and the coverage runs were not run on this branch.

## 11 Core Reset Registers and the Port Event Slice

From 6b39742 every application unit and both SRAM banks take the core reset through a register of their own in tsa_top, and the port events and byte counts pass one register on their way to the host counters (Place and Route Runs, section 3.4). The units now leave reset one core cycle after the host, and the port counters see each frame one cycle later.

A first version also gave the host its own reset register. reset_core_burst then failed in both variants with "usb byte read 4 usb cycles into a core reset", because the usb side of the bridge synchronized a core reset that was asserted one core cycle late and read one byte past the third usb edge. The host was put back on rst_core_n, and the cases below were run on the tree of 6b39742 with:

    python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt reset_core_burst reset_core host_core_reset reset_usb reset_rx
    python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt
    python3 tb/run.py --icarus --variant both --jobs 2

The results are given in the next table.

| Run | Result |
|---|---|
| five reset cases, both variants | 10 passed, 0 failed |
| every case of `CI_CASES`, both variants | 72 passed, 0 failed (36 cases) |
| four-state run of smoke_short (Icarus) | both variants, no unknown control output (148 s and 104 s) |

`make lint` passed in both variants. The unit testbenches were not run, because no unit changed. The full-length cases, the coverage run and the netlist run were not made on these changes.
