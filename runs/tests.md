# Top-Level Test Runs

## 1 Short Cases

The sixteen short cases of `tests/cases/` were run in both variants under Verilator 5.046 with the CI command:

    python3 tb/run.py --variant both --jobs 5

All 32 runs passed against the reference model on 436c147, and the 16 runs of variant B again on 027678a, whose change touches only variant B; `tests/known_misses.txt` lists no run. The same command passed on the trees that became 7ff4f92, 237d2a5, 0a9913a, 4beadc3, e3f6b20 and 4b885da, and CI runs it again, with the misses file, on a clean clone of each landing. Each case simulates 1.1 to 1.5 ms of device time and took 17 to 50 s. The checker compares every epoch's histograms and maxima per flow key and hop, the KEY records, the sorted tracker lists, every register and counter read, every MDIO read, the EPOCH_END flags and, in variant B, every forwarded frame byte for byte with its latency.

Earlier runs on the way there failed, and each failure led to a fix that is in the history.

| Tree of the run | Result | Cause | Fix |
|---|---|---|---|
| the working tree before c70747b | smoke_short A: 7 of 8 epochs incomplete, swaps after END | the readout covered FLOW_LIMIT flows (256) instead of the flows in use | indices allocated in order, readout over the allocated count (8cbfe5c, c70747b) |
| the working tree before c70747b, after the readout fix | smoke_short A: 550 passed, 3 failed | counter reads waited for the counter sweep, 1.7 us each, so 144 reads lagged 245 us | counter reads from a shadow copy (c70747b) and read windows from command to answer (4ad06b7) |
| 4ad06b7 | lane_backpressure_swap A, host_stall_swap A | bank split of RMW counts differs when a packet near a swap lands in the other epoch; a BANKS record read and then dropped at the deadline was counted | conservation cases compare the RMW sum; readout words counted as sent (fe2cab0) |
| 4ad06b7 | 15 B runs failed | variant B had no forwarding units | strip-and-forward units (785262f) |

## 2 Full-Length Runs

The full-length cases are written by `python3 -m model.gen <names> --out build/model/full` and run with the full clear span of 20, as in `flow/full.sh`:

    python3 tb/run.py --variant both --jobs 6 --wall-timeout 20000 --cases-dir build/model/full swap_full_table churn_3000 flows_4096 overload_sustained
    python3 tb/run.py --variant B --wall-timeout 20000 --cases-dir build/model/full fwd_line_rate_b
    python3 tb/run.py --variant A --jobs 4 --wall-timeout 20000 --define TSA_BUILD_TAG=rate --cases-dir build/model/full rate_256b_5hop rate_448b_8hop parity_256b_5hop parity_448b_8hop

The rate cases ran on 4b885da, the others on 9b632a3. The define only gives the rate build a folder of its own, because the first command was still running from the same build folder. The results are listed in the next table.

| Case | Variant | Commit | Traffic | Checks | Result | Wall time |
|---|---|---|---|---|---|---|
| rate_256b_5hop | A | 4b885da | 10,864 frames of 256 bytes, 5 hops, 3 ms on 8 ports | 889 | pass, overload_drop 0 | 1,354 s |
| rate_448b_8hop | A | 4b885da | 6,408 frames of 448 bytes, 8 hops | 889 | pass, overload_drop 0 | 1,365 s |
| parity_256b_5hop | A | 4b885da | 10,880 frames, flows of one parity | 505 | pass, overload_drop 0 | 1,310 s |
| parity_448b_8hop | A | 4b885da | 6,424 frames, flows of one parity | 505 | pass, overload_drop 0 | 1,337 s |
| overload_sustained | A | 9b632a3 | 114-byte frames, eight hops, all 8 ports at line rate for 1.2 ms across a swap | 4,549 invariants | pass: 8,949 offered, 3,916 binned, 5,033 overload_drop | 676 s |
| overload_sustained | B | 9b632a3 | the same on ports 0 to 3 | 11,429 | pass: 4,476 offered, 3,656 binned, 820 overload_drop; every frame forwarded whole, 1,282 to 1,290 ns | 807 s |
| fwd_line_rate_b | B | 9b632a3 | 64-byte and 2,048-byte frames on four pairs for 3 ms at +200 and -200 ppm | 4,285 | pass: 1,884 frames, 1,282 to 1,290 ns, 8 ns of variation, none dropped, cut or underrun | 807 s |
| flows_4096 | A | 9b632a3 | 4,096 flows in one epoch, 401 ms of device time | 33,145 | pass | 5,559 s |
| flows_4096 | B | 9b632a3 | the same on ports 0 to 3 | 25,101 | pass | 6,303 s |
| churn_3000 | A | 9b632a3 | 3,000 flows leaving and arriving over two swaps, 646 ms | 72,489 | pass | 7,992 s |
| swap_full_table | A | 9b632a3 | a full table read out and cleared while traffic runs, 590 ms | 65,969 | pass with the checker of this commit; failed one check with the earlier checker (below) | 7,797 s |
| churn_3000, swap_full_table | B | 9b632a3 | | | stopped at 27% and 37% of their device time to free the machine | |

The rate points match the model word for word with no drop. Their bank load over the line-rate window (`tools/bank_load.py`, from the first frame to the end of the last, in 10 us bins of the SRAM models) is given in the next table, against the derivation (Derivations, section 1), which counts 63 M useful cycles per bank.

| Case | Busier bank, share of cycles | Per 63 M | Derived |
|---|---|---|---|
| rate_256b_5hop | 56.35% | 80.51% | 80.5% |
| rate_448b_8hop | 54.60% | 78.00% | 78.0% (flows of both parities, 11.5 of the 12 RMWs of the worse bank) |
| parity_256b_5hop | 55.45% | 79.22% | 80.5% |
| parity_448b_8hop | 56.09% | 80.13% | 81.4% |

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

The commands and results on 4b885da are listed in the next table.

| Run | Command | Result |
|---|---|---|
| Line coverage, variant A | `python3 tb/run.py --variant A --jobs 3 --coverage` | 96.4% (2,226 of 2,309 RTL lines), 16 cases pass |
| Line coverage, variant B | `python3 tb/run.py --variant B --jobs 3 --coverage` | 96.2% (2,387 of 2,481), forwarding units included, 16 cases pass |
| Netlist smoke run | `python3 tb/run.py --variant both --netlist` | smoke_short passes on the synth_ecp5 netlist of A (622 s) and B (519 s) |
| Four-state run | `python3 tb/run.py --variant both --icarus` | no unknown control output after reset, A (717 s) and B (621 s) |

The netlist run had never finished before: the flat netlist took 40 min to compile, and once it compiled the smoke case failed because the yosys DP16KD model has no behaviour, so every block RAM read zero. The netlist now builds at -O0 with split functions and runs with `tb/models/dp16kd.sv`.
