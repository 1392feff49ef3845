# Release Runs

## 1 Release 1.4

Release 1.4 is commit fe04ddd on main. It has the RTL, constraints and floorplan of release 1.3 and restores three sign-off checks to their documents: `flow/pnr.sh` asks variant B for 36 Gray buses, the count of the Clock and Reset Plan, section 3.2, in place of 28; `flow/check_io_window.py` takes both SRAM turnarounds at the SRAM pins with the trace delay on the FPGA driver, as the I/O Timing Budget, section 5.4, gives them; and `make full` runs the protocol models with the 300 s limit of `make model` in place of 900 s. Every result of the release was made by `make full` from a clean clone of fe04ddd, with an empty home folder and the system PATH:

    git clone <repository> rel14 && cd rel14 && git checkout fe04ddd
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> make full

The run started at 06:06 UTC and ended at 08:13 UTC, 2 h 7 min, on 15 cores. A clean-clone run of `model/murphi/run_models.sh` with a planted model shared its first 6 minutes, and a few short check runs on the routed builds its later part. The model step ran first, beside synthesis and the writing of the full-length cases, while no build or long run loaded the machine, so its 300 s limit measures the models. The steps are listed in the next table in the order in which they ended.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 153 |
| gen | full-length cases written by the model | pass | 26 |
| model | Murphi models with their planted bugs, 300 s limit | pass | 296 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 827 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 851 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 926 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 989 |
| short | 37 short cases, both variants | pass | 1,236 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | pass | 1,344 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | pass | 1,479 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | pass | 1,482 |
| long_rate | four rate points, variant A, two tags on every frame | pass | 672 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 1,916 |
| long_forward | fwd_line_rate_b | pass | 691 |
| coverage_A | line coverage, variant A | pass | 204 |
| coverage_B | line coverage, variant B | pass | 261 |
| netlist | smoke_short on the synthesized netlists | pass | 1,327 |
| icarus | four-state run, both variants | pass | 258 |
| mutants_host | planted faults of the host unit benches | fail | 223 |
| mutants_forward | planted faults of the forwarding unit bench | pass | 100 |
| mutants_flow | planted faults of the flow-table unit bench | pass | 304 |
| replay | ten epochs of 4,096 flows through the host program at 6 MB/s | pass | 88 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 7,295 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 1 |
| placement_b | placement picture B | pass | 0 |
| pack_a | golden bitstream (A) | pass | 2 |
| pack_b | primary bitstream (B) | pass | 1 |
| multiboot | flash image | pass | 1 |
| check_flash | flash image check | pass | 13 |

`make full` ended with status 1, and its failing steps are these three, each listed before the run:

* pnr_a_s2: variant A seed 2 missed clk_core at 87.74 MHz (known issue 2). nextpnr routed the build and ended with an error for the clock, so `flow/pnr.sh` ran no checks. They were run by hand on its SDF and netlist with the arguments of `flow/pnr.sh`: check_timing failed on clk_core, and hold, crossings (20 Gray buses, 102 single-bit), interface windows and fill passed (`runs/pnr/README.md`, section 0). The committed seed 1 and seeds 3 and 4 pass every check, so the sign-off bar (the committed seed and one of three others) is met in both variants.
* pnr_table: it reports the row of A seed 2.
* mutants_host: 13 of the 14 planted faults of the host unit benches were caught, and the bench of allocation_of_other_tag again did not reach its checks ("tb_host_top did not reach its checks"), which counts as not caught (known issue 20).

The per-seed table of the builds is in `runs/pnr/README.md`, section 0. Every clock figure equals that of release 1.3 on the same seed. With the restored checks every build of B found 36 Gray buses (longest 1.97 ns) and every build of A 20, and the turnarounds are 9.78 ns (read, idle, write) and 6.64 ns (write, idle, read) on every build, against the 9.38 and 7.44 ns that the check printed for release 1.3. The smallest RGMII margin is 0.32 ns (port 3 hold, A seeds 1, 2 and 4), the smallest USB margin 1.02 ns (RXF# setup, A seed 1), hold at least 0.359 ns, and the host region is filled to 61.6% in A and 55.8% in B.

The model step printed, for the clean models:

    ok   message_bug0:  2491319 states, 12994010 rules fired in 16s.
    ok   pipeline_bug0:  11214514 states, 21201678 rules fired in 178s.

The full-length runs are listed in the next table, with the wall times they took beside the eight builds.

| Case | Variant | Checks | Result | Wall time |
|---|---|---|---|---|
| rate_256b_5hop | A | 893 | pass | 627 s |
| rate_448b_8hop | A | 893 | pass | 623 s |
| parity_256b_5hop | A | 509 | pass | 605 s |
| parity_448b_8hop | A | 509 | pass | 604 s |
| overload_sustained | A | 5,573 | pass: 8,949 offered, 3,924 binned, 5,025 overload_drop | 676 s |
| overload_sustained | B | 11,941 | pass: 4,476 offered, 3,666 binned, 810 overload_drop; 4,476 frames forwarded whole, 1,290 to 1,298 ns | 812 s |
| fwd_line_rate_b | B | 4,289 | pass: 1,884 frames forwarded whole, 1,290 to 1,298 ns | 650 s |
| flows_4096 | A | 33,149 | pass | 3,855 s |
| flows_4096 | B | 25,105 | pass: 4,164 frames forwarded whole, 1,290 to 1,298 ns | 4,690 s |
| churn_3000 | A | 72,501 | pass | 6,073 s |
| churn_3000 | B | 54,969 | pass: 9,228 frames forwarded whole, 1,290 to 1,298 ns | 7,163 s |
| swap_full_table | A | 65,976 | pass | 5,829 s |
| swap_full_table | B | 62,189 | pass: 14,484 frames forwarded whole, 1,290 to 1,298 ns | 6,823 s |

The other steps passed: the 74 short runs (37 cases in both variants), line coverage 96.9% in both variants (2,311 of 2,384 lines in A, 2,496 of 2,575 in B), smoke_short on both netlists, the four-state runs, the forwarding (9 faults and 2 checker inputs) and flow-table (15 of 15) mutants, the replay of ten epochs of 4,096 flows at 6 MB/s (every file equal to the model's, 5.39 MB/s end to end, backlog peak 59,849 bytes), the bank load (56.35% of the bank cycles at 256 bytes, 80.51% of the 63 M useful cycles, 56.09% and 80.13% on the busier bank of parity_448b_8hop, 60.14% and 85.91% across the readout and clear of a full half in swap_full_table A) and the flash image (23 checks). CI (`.ci/run`) passed on a clean clone of fe04ddd with an empty home folder in 415 s.

## 2 Release 1.3

Release 1.3 is commit f7dd40a on main. It adds the switch IDs kept in the statistics words and the report by switch and by link, moves COUNTERS ahead of the KEY records, holds the whole shell in its regions, drops the tail of a command cut by a usb reset until seven sync bytes, bounds the hold of the distributed-RAM read paths, and gives every unit its own core reset register. Every result of the release was made by `make full` from a clean clone of f7dd40a, with an empty home folder and the system PATH:

    git clone <repository> rel13 && cd rel13
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> TMPDIR=/tmp make full

The run started at 09:15 UTC and ended at 11:18 UTC, 2 h 3 min, on 15 cores that it shared with a clean-clone CI run of the same commit for its first 12 minutes. The steps are listed in the next table in the order in which they ended.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 152 |
| gen | full-length cases written by the model | pass | 20 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 947 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 974 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 1,038 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 1,118 |
| short | 37 short cases, both variants | pass | 1,328 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | pass | 1,500 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | pass | 1,519 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | pass | 1,605 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 1,962 |
| long_rate | four rate points, variant A, two tags on every frame | pass | 666 |
| long_forward | fwd_line_rate_b | pass | 779 |
| coverage_A | line coverage, variant A | pass | 229 |
| coverage_B | line coverage, variant B | pass | 265 |
| netlist | smoke_short on the synthesized netlists | pass | 1,350 |
| icarus | four-state run, both variants | pass | 225 |
| mutants_host | planted faults of the host unit benches | fail | 186 |
| mutants_forward | planted faults of the forwarding unit bench | pass | 88 |
| mutants_flow | planted faults of the flow-table unit bench | pass | 281 |
| model | Murphi models with their planted bugs | pass | 258 |
| replay | ten epochs of 4,096 flows through the host program at 6 MB/s | pass | 77 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 7,197 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 1 |
| placement_b | placement picture B | pass | 0 |
| pack_a | golden bitstream (A) | pass | 2 |
| pack_b | primary bitstream (B) | pass | 1 |
| multiboot | flash image | pass | 1 |
| check_flash | flash image check | pass | 12 |

`make full` ended with status 1, and its failing steps are these three:

* pnr_a_s2: variant A seed 2 missed clk_core at 87.74 MHz, as known issue 2 listed before the run. The committed seed 1 and seeds 3 and 4 pass every check, so the sign-off bar (the committed seed and one of three others) is met in both variants.
* pnr_table: it reports the row of A seed 2.
* mutants_host: 13 of the 14 planted faults of the host unit benches were caught, but the bench of allocation_of_other_tag did not reach its checks ("epoch 0: 19 records, 46 expected", then the bench's time-out). The mutant's line was written for the readout order of release 1.2, and with COUNTERS ahead of the KEY records the bench stops before its checks. A bench that does not reach its checks is not a catch, so the step fails. This fault was found by the release run and was not listed before it, and it is listed now (known issue 20). It is a fault of the mutant script, not of the design.

The per-seed table of the builds is given below (`python3 tools/pnr_table.py`), in MHz for the clocks and ns for the margins. Its turnaround column was printed by the check of f7dd40a, which took the write-then-read margin at the FPGA pin, and is 0.80 ns larger than the margin at the SRAM pin (6.64 ns, section 1).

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

The other steps passed: the 74 short runs (37 cases in both variants), the four rate points, fwd_line_rate_b, overload_sustained, flows_4096, churn_3000 and swap_full_table in both variants with switch IDs in every frame, line coverage 96.9% in both variants (2,311 of 2,384 lines in A, 2,496 of 2,575 in B), the netlist and four-state runs, the Murphi models with every planted bug caught (pipeline bug 8, the lost ID, among them), the forwarding and flow-table mutants, the replay of ten epochs of 4,096 flows at 6 MB/s (every file equal to the model's, 5.47 MB/s end to end), the bank load and the flash image. CI (`.ci/run`) passed on a clean clone of f7dd40a with an empty home folder in 695 s.

## 3 Release 1.2

Release 1.2 is commit ceafab9 on main. It adds the host program and fixes the faults and test gaps of release 1.1: the readout sends the TRACKER records right after EPOCH_BEGIN, the USB bridge reads no byte into a core reset and resumes parsing at a command's first byte, a usb reset during a readout flags its epoch, EPOCH_BEGIN is held for EPOCH_END when the deadline comes before its grant, and the DELAYG of RXF# and TXE# is cut to 8 taps. Every result of the release was made by `make full` from a clean clone of ceafab9, with the default place and route time limit of 3,600 s:

    git clone <repository> release && cd release
    make full

rumur was installed from Debian before the run. The run started at 23:12 UTC and ended at 01:10 UTC, 1 h 58 min, on 15 cores that it shared with a clean-clone CI run, out-of-context runs of the host side and test runs of later commits. The steps are listed in the next table in the order in which they ended.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 154 |
| gen | full-length cases written by the model | pass | 18 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 646 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 674 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 679 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 693 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | fail | 981 |
| short | 31 short cases, both variants | pass | 1,002 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | fail | 1,076 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 1,122 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | fail | 1,149 |
| long_rate | four rate points, variant A, two tags on every frame | pass | 546 |
| long_forward | fwd_line_rate_b | pass | 604 |
| coverage_A | line coverage, variant A | pass | 172 |
| coverage_B | line coverage, variant B | fail | 416 |
| netlist | smoke_short on the synthesized netlists | pass | 1,303 |
| icarus | four-state run, both variants | pass | 257 |
| mutants_host | planted faults of the host unit benches | pass | 184 |
| mutants_forward | planted faults of the forwarding unit bench | pass | 104 |
| mutants_flow | planted faults of the flow-table unit bench | pass | 353 |
| model | Murphi models with their planted bugs | pass | 165 |
| replay | ten epochs of 4,096 flows through the host program at 6 MB/s | pass | 86 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 6,884 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 0 |
| placement_b | placement picture B | pass | 1 |
| pack_a | golden bitstream (A) | pass | 2 |
| pack_b | primary bitstream (B) | pass | 1 |
| multiboot | flash image | pass | 1 |
| check_flash | flash image check | pass | 14 |

The bank load step has no time of its own and passed. `make full` ended with status 1, and its verdict lists the failing steps:

    full: FAIL coverage_B: status 1, see build/full/coverage_B.txt
    full: FAIL pnr_table: status 1, see build/full/pnr_table.txt
    full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt
    full: FAIL pnr_a_s2: status 1, see build/full/pnr_a_s2.txt
    full: FAIL pnr_a_s3: status 1, see build/full/pnr_a_s3.txt
    full: FAIL pnr_a_s4: status 1, see build/full/pnr_a_s4.txt
    full: ended 2026-12-23T01:10:40Z with status 1

Each build of variant A failed one check only, the region fill of known issue 1, and passed the other four (for seed 1: check_timing 12 passed, check_hold 12, check_crossings 122, check_io_window 49, check_fill 9 passed and 1 failed), and pnr_table fails because it reports those rows. coverage_B failed because the coverage steps ran without the list of misses, so the listed miss host_usb_reset B of the short step (program exit 13 where 9 was expected) failed them too. The coverage figure was still written, 96.7% (2,461 of 2,544 lines), and coverage_A passed with 96.9% (2,280 of 2,353). The program fault was fixed after the release, and the coverage steps now take the list of misses, so neither is in the release commit.

The other steps passed: the 62 short runs (61 passed, 1 listed miss), the four rate points, fwd_line_rate_b, overload_sustained, flows_4096, churn_3000 and swap_full_table in both variants (`runs/tests.md`, section 2.1), the netlist and four-state runs, the Murphi models (message model 2,491,319 states, pipeline model 10,151,716, every planted bug caught), the planted faults of the host (13 of 13), forwarding (11) and flow-table (15 of 15) unit benches, the replay of ten epochs of 4,096 flows at 6 MB/s (every file equal to the model's, backlog peak 57,343 bytes), the bank load and the flash image (23 checks). The builds are recorded in `runs/pnr/README.md`, section 1. CI (`.ci/run`) passed on a clean clone of 162a8ba, whose RTL is that of ceafab9, with an empty home folder and the system PATH, in 7 min 53 s, while this run was going on.

## 4 Release 1.1

Release 1.1 is commit 7b5f956 on main. It adds the parsing of frames with up to two VLAN tags, the MDIO master with an idle period after each frame, a released frame after a core reset and whole mdc high phases, and the receive MAC that joins at a frame starting in its first cycle after a release. Every result of the release was made by `make full` from a clean clone of 7b5f956, with an empty home folder, the system PATH and the default place and route time limit of 3,600 s:

    git clone <repository> tsa && cd tsa
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> TMPDIR=/tmp make full

rumur was installed from Debian before the run, because `make model` needs it and `.ci/run` does not install it. The run started at 01:40 UTC and ended at 03:49 UTC, 2 h 9 min, with no other job on the machine. The steps are listed in the next table in the order in which they ended.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 161 |
| gen | full-length cases written by the model | pass | 17 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 730 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 785 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 808 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 817 |
| short | 20 short cases, both variants | pass | 978 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 1,155 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | fail | 1,178 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | fail | 1,220 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | fail | 1,490 |
| long_rate | four rate points, variant A, two tags on every frame | pass | 659 |
| long_forward | fwd_line_rate_b | pass | 635 |
| coverage_A | line coverage, variant A | pass | 149 |
| coverage_B | line coverage, variant B | pass | 168 |
| netlist | smoke_short on the synthesized netlists | pass | 1,550 |
| icarus | four-state run, both variants | pass | 332 |
| model | Murphi models with their planted bugs | pass | 197 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 7,514 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 0 |
| placement_b | placement picture B | pass | 1 |
| pack_a | golden bitstream (A) | pass | 3 |
| pack_b | primary bitstream (B) | pass | 2 |
| multiboot | flash image | pass | 1 |
| check_flash | flash image check | pass | 17 |

The bank load step has no time of its own and passed. `make full` ended with status 1, and its verdict lists the failing steps:

    full: FAIL pnr_table: status 1, see build/full/pnr_table.txt
    full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt
    full: FAIL pnr_a_s2: status 1, see build/full/pnr_a_s2.txt
    full: FAIL pnr_a_s3: status 1, see build/full/pnr_a_s3.txt
    full: FAIL pnr_a_s4: status 1, see build/full/pnr_a_s4.txt
    full: ended 2026-12-22T03:49:32Z with status 1

As at release 1.0, each build of variant A failed one check only, the region fill, and passed the other four. The last lines of `build/full/pnr_a_s1.txt` and the failing row of its fill check are:

    ==> build/pnr/a_s1/check_crossings.txt <==   121 passed, 0 failed
    ==> build/pnr/a_s1/check_fill.txt <==        9 passed, 1 failed
    ==> build/pnr/a_s1/check_hold.txt <==        12 passed, 0 failed
    ==> build/pnr/a_s1/check_io_window.txt <==   49 passed, 0 failed
    ==> build/pnr/a_s1/check_timing.txt <==      12 passed, 0 failed
    host       TRELLIS_COMB    7045 of   9672  72.8% OVER

pnr_table fails because it reports those rows. The results are recorded in `runs/pnr/README.md` (builds), `runs/tests.md` (short, full-length, coverage, netlist and four-state runs) and `runs/units.md` (the four changed units, timed alone on release 1.0 and on release 1.1, which is not part of `make full`). The Murphi models gave the figures of release 1.0: 2,056,095 states for the message model and 10,151,716 for the pipeline model, every planted bug caught. CI (`.ci/run`) passed on a clean clone of d3761e6, whose design is that of 7b5f956, in 5 min 32 s.

## 5 Release 1.0

Release 1.0 is commit 4503d7b on main. Its design is that of commit cd96cb0, and the commits after it up to 4503d7b change only documents and run records (`git diff --stat cd96cb0 4503d7b` lists only files under `doc/`, `runs/` and `README.md`). The repository has no tags, and releases are named by commit. Every result of the release was made by `make full` from a clean clone of cd96cb0, with an empty home folder and the system PATH:

    git clone <repository> tsa && cd tsa
    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty> TMPDIR=/tmp PNR_TIME_LIMIT=5400 make full

The place and route time limit was raised from 3,600 to 5,400 s because the run shared the machine's 15 cores with the last 75 minutes of the run of section 6; the longest build took 2,638 s. The run started at 18:55 UTC and ended at 21:28 UTC, 2 h 33 min. The steps are listed in the next table in the order in which they ended, with their times under that load.

| Step | What | Result | Seconds |
|---|---|---|---|
| synth | synthesis of both variants | pass | 312 |
| gen | full-length cases written by the model | pass | 64 |
| pnr_b_s1 | place and route, variant B seed 1, and its checks | pass | 1,618 |
| pnr_b_s2 | place and route, variant B seed 2, and its checks | pass | 1,669 |
| pnr_b_s3 | place and route, variant B seed 3, and its checks | pass | 1,674 |
| pnr_b_s4 | place and route, variant B seed 4, and its checks | pass | 1,722 |
| pnr_a_s1 | place and route, variant A seed 1, and its checks | fail | 2,316 |
| pnr_a_s3 | place and route, variant A seed 3, and its checks | fail | 2,460 |
| short | 16 short cases, both variants | pass | 2,512 |
| pnr_a_s2 | place and route, variant A seed 2, and its checks | fail | 2,537 |
| pnr_a_s4 | place and route, variant A seed 4, and its checks | fail | 2,748 |
| long_rate | four rate points, variant A | pass | 1,111 |
| long_forward | fwd_line_rate_b | pass | 733 |
| coverage_A | line coverage, variant A | pass | 156 |
| coverage_B | line coverage, variant B | pass | 157 |
| netlist | smoke_short on the synthesized netlists | pass | 2,434 |
| icarus | four-state run, both variants | pass | 652 |
| model | Murphi models with their planted bugs | pass | 246 |
| long_flows | overload_sustained, flows_4096, churn_3000, swap_full_table, both variants | pass | 8,726 |
| pnr_table | per-seed table | fail | 0 |
| placement_a | placement picture A | pass | 1 |
| placement_b | placement picture B | pass | 1 |
| pack_a | golden bitstream (A) | pass | 5 |
| pack_b | primary bitstream (B) | pass | 4 |
| multiboot | flash image | pass | 2 |
| check_flash | flash image check | pass | 31 |

The bank load step has no time of its own and passed (status file 0). `make full` ended with status 1, and its verdict lists the failing steps:

    full: FAIL pnr_table: status 1, see build/full/pnr_table.txt
    full: FAIL pnr_a_s1: status 1, see build/full/pnr_a_s1.txt
    full: FAIL pnr_a_s2: status 1, see build/full/pnr_a_s2.txt
    full: FAIL pnr_a_s3: status 1, see build/full/pnr_a_s3.txt
    full: FAIL pnr_a_s4: status 1, see build/full/pnr_a_s4.txt
    full: ended 2026-12-21T21:28:05Z with status 1

Each build of variant A failed one check only, the region fill, and passed the other four:

    check_timing=12 passed, 0 failed ; check_hold=12 passed, 0 failed ; check_crossings=121 passed, 0 failed ;
    check_io_window=49 passed, 0 failed ; check_fill=9 passed, 1 failed
    host       TRELLIS_COMB    7256 of   9672  75.0% OVER

pnr_table fails because it reports those rows. The results are recorded in `runs/pnr/README.md` (builds), `runs/tests.md` (short, full-length, coverage, netlist and four-state runs) and `runs/model/README.md` (Murphi models). The flash image of the seed 1 builds passed `tools/check_flash.py` with 23 checks, the next boot addresses included. CI (`.ci/run`) passed on a clean clone of 1b7b471, whose design is that of cd96cb0, in 10 min 56 s.

## 6 Run at 8a333d7

The same command without the raised limit was run first from a clean clone of 8a333d7, whose netlists are byte-identical to those of 027678a. It started at 17:15 UTC and ended at 20:09 UTC, 2 h 54 min, and every step passed except place and route of variant A on all four seeds and of variant B seed 2, each on region fill alone, and the table that reports them. Every figure of the builds equalled the round of 027678a (`runs/pnr/README.md`, section 1.1). churn_3000 and swap_full_table of variant B ran to the end for the first time, and every full-length case passed (`runs/tests.md`, section 2.1). The out-of-context runs of the same commit then showed the tracker array and the host side short of 120 MHz (`runs/units.md`), and cd96cb0 fixed both, so the release was run again on it.

## 7 Not Run

The boot from the flash image was not tried on a device. `make ooc` is not part of `make full`; its runs are recorded in `runs/units.md`. The model unit tests, the unit testbenches, the planted faults and the hold plant are part of CI, not of `make full`.
