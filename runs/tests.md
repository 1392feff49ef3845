# Top-Level Test Runs

## 1 Short Cases

The fifteen short cases of `tests/cases/` were run in both variants under Verilator 5.046 at commit 6b58279 with the CI command:

    python3 tb/run.py --variant both --jobs 10 --misses tests/known_misses.txt

All 30 runs passed against the reference model, and no run is listed as a miss. Each case simulates 1.1 to 1.5 ms of device time and took 29 to 46 s. The checker compares every epoch's histograms and maxima per flow key and hop, the KEY records, the sorted tracker lists, every register and counter read, the EPOCH_END flags and, in variant B, every forwarded frame byte for byte with its latency.

Earlier runs on the way there failed, and each failure led to a fix that is in the history.

| Tree of the run | Result | Cause | Fix |
|---|---|---|---|
| the working tree before c70747b | smoke_short A: 7 of 8 epochs incomplete, swaps after END | the readout covered FLOW_LIMIT flows (256) instead of the flows in use | indices allocated in order, readout over the allocated count (8cbfe5c, c70747b) |
| the working tree before c70747b, after the readout fix | smoke_short A: 550 passed, 3 failed | counter reads waited for the counter sweep, 1.7 us each, so 144 reads lagged 245 us | counter reads from a shadow copy (c70747b) and read windows from command to answer (4ad06b7) |
| 4ad06b7 | lane_backpressure_swap A, host_stall_swap A | bank split of RMW counts differs when a packet near a swap lands in the other epoch; a BANKS record read and then dropped at the deadline was counted | conservation cases compare the RMW sum; readout words counted as sent (fe2cab0) |
| 4ad06b7 | 15 B runs failed | variant B had no forwarding units | strip-and-forward units (785262f) |

## 2 Full-Length Runs

The rate points were run in variant A at commit 6b58279 by `flow/full.sh`, on cases written by `python3 -m model.gen rate_256b_5hop rate_448b_8hop parity_256b_5hop --out build/model/full`, with the full clear span of 20:

    python3 tb/run.py --variant A --jobs 3 --cases-dir build/model/full rate_256b_5hop rate_448b_8hop parity_256b_5hop

Each case runs all eight ports at line rate for 3 ms, and the results are listed in the next table.

| Case | Frames | Hops | Checks | Result | Wall time |
|---|---|---|---|---|---|
| rate_256b_5hop | 10,864 of 256 bytes | 5 | 889 | pass, overload_drop 0 | 1,053 s |
| rate_448b_8hop | 6,408 of 448 bytes | 8 | 889 | pass, overload_drop 0 | 1,047 s |
| parity_256b_5hop | 10,880 of 256 bytes, eight flows of one parity | 5 | 505 | pass, overload_drop 0 | 1,027 s |

Every histogram, maximum and tracker list matched the model word for word, so both rate points are sustained without a drop. The SRAM models count reads and writes from t0 to the end of the run, including the idle time after the burst and the readout, which gives 27.1% (rate_256b_5hop), 26.3% (rate_448b_8hop) and 33.7% (parity_256b_5hop) of the bank cycles per bank. The occupancy of the 3 ms burst alone was not separated, and the controller's own efficiency count is not read out, so the load of 81 to 86% is derived (`doc/derivations.rst`) and not measured.

The full-size flow-table cases (flows_4096, churn_3000, swap_full_table) were generated but not simulated. They cover 0.57 to 1.07 s of device time, and the testbench runs at about 36 us of device time per second.
