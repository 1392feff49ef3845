# Host Program Runs

## 1 Read Rate

The first program (3e0998e) decoded every record into tuples of integers, built one dictionary per CSV row and wrote the rows through `csv.DictWriter`. A profile of two epochs of 4,096 flows (`python3 -m cProfile -s cumtime host/tsa.py --replay ... --rate 1e9 capture`) spent 4.0 of 9.1 s in `writerows` and its row generator, 2.5 s building the rows and 1.7 s decoding records. The reading stopped while a file set was written, so the whole write time of an epoch fell on the stream.

The program of ffb84e5 frames the records in one pass over the buffer and keeps each BANKS body as bytes, with its order and 36-bit checks made on the raw fields. At EPOCH_END it hands the epoch to one of two writer processes (`--writers`), forked before the transport is opened. A writer turns the 40-bit words of all 32,768 BANKS records into integers with strided copies and one `array` conversion, finds the percentile bins by bisection of the running sums, and writes each row as one joined string. The reading stops only to hand an epoch over, and for the oldest file set when more than four are waiting.

The runs used ten epochs of 4,096 flows encoded by `tools/replay.py --epochs 10 --flows 4096 --seed 1 --order trackers-first` (54,493,450 bytes), on the 15-core machine with a load average of 6 to 7.5 from other work. The rate is the stream size over the wall time of the whole program, the start of its writers and the last file set included. The backlog is the number of bytes the replay had made available and the program had not yet read.

    host/tsa.py --replay build/replay_10x4096/replay/stream.bin --rate 1e9 capture --out /tmp/rate_w2 --writers 2
    host/tsa.py --replay build/replay_10x4096/replay/stream.bin --rate 6e6 capture --out /tmp/rate6 --verbose

The results are given in the next table.

| Program | Command | Result |
|---|---|---|
| 3e0998e | `--rate 1e9`, order banks-first (that program's order) | 2.07 MB/s (26.3 s) |
| 3e0998e | `--rate 6e6` | 26.6 s for a stream of 9.1 s, so the backlog grew without bound |
| ffb84e5 | `--rate 1e9 --writers 2`, two runs | 16.35 and 15.44 MB/s (3.33 and 3.53 s) |
| ffb84e5 | `--rate 1e9 --writers 0`, two runs | 8.38 and 7.70 MB/s (6.50 and 7.08 s) |
| ffb84e5 | `--rate 6e6` | backlog peak 54,948 bytes (9.2 ms), 10 epochs whole |
| 49c51cc | `--rate 1e9 --writers 2`, two runs, load average 12 to 15 | 11.73 and 12.03 MB/s (4.64 and 4.53 s) |
| 49c51cc | `--rate 1e9 --writers 0`, two runs, same load | 6.26 and 7.20 MB/s (8.71 and 7.57 s) |
| 49c51cc | `--rate 6e6` | backlog peak 68,431 bytes (11.4 ms), 10 epochs whole |
| a9635e4 | `--rate 1e9 --writers 2`, two runs, load average 8 to 11 | 14.53 and 16.50 MB/s (3.75 and 3.30 s) |
| a9635e4 | `--rate 1e9 --writers 0`, two runs, same load | 8.33 and 8.21 MB/s (6.54 and 6.64 s) |
| a9635e4 | `--rate 6e6` | backlog peak 65,174 bytes (10.9 ms), 10 epochs whole |
| 0745822 | `--rate 1e9 --writers 2`, two runs, load average 15 to 16, stream with switch IDs (`--order trackers-counters-first`) | 10.36 and 7.99 MB/s (5.26 and 6.82 s) |
| 0745822 | `--rate 1e9 --writers 0`, two runs, same load | 7.27 and 6.16 MB/s (7.50 and 8.84 s) |
| 0745822 | `--rate 6e6` (`make replay`) | backlog peak 126,406 bytes (21.1 ms), 10 epochs whole |

Runs of the same reading and writing code with the writers started by forkserver after the transport was open (602511a) gave 10.13 and 10.48 MB/s with two writers, 5.78 and 7.05 MB/s with none, and a backlog peak of 135,262 bytes at 6 MB/s. 49c51cc and the commits up to a9635e4 changed the time-outs of the capture loop and the judgement of readouts, not the reading or writing. The limit is 5.51 MB/s (Host Program document, section 3), so the program meets it with writers by 2.1 to 3.0 times, and without writers by 1.05 to 1.5 times, depending on the load. With `--verbose` at 6 MB/s each epoch took 905 ms of device time from EPOCH_BEGIN to EPOCH_END, which is the stream's own 908 ms. Lines from the 6 MB/s run:

    epoch 9: whole, 32768 BANKS records, 905.2 ms from begin to end
    10 file sets written to /tmp/rate6 (10 readouts ended)
    replay: 54493450 of 54493450 bytes served in 9.64 s at 6e+06 B/s, backlog peak 54948 bytes (9.2 ms)

The program of 0745822 also sums the switch and link histograms and writes the four files of the Host Program document, section 8.6 and 8.7. With two writers it still meets the limit by 1.45 times at a load average of 15 to 16, and without writers by 1.12 times.

The FT232H itself, its libusb transfers and a real disk under other load were not part of these runs.

## 2 Replay Against the Model

`host/check_replay.sh TREE OUT EPOCHS FLOWS RATE` encodes a stream with TREE's `tools/replay.py` in its default order (TRACKER first on main), runs the program on it at RATE with `--raw`, strips the answers to the program's commands from the received bytes with the model's decoder, checks that the rest equals the stream, and compares every file of the program with the file set of `model/report.py` for those bytes. In epochs.csv the device times are left out of the comparison, because the model has none, and checked to be filled and in order. It fails when the backlog peak exceeds 0.1 s of stream. `make replay` runs it on ten epochs of 4,096 flows at 6 MB/s.

Until the model took the TRACKER-first order, its decoder expected KEY and BANKS ahead of TRACKER, so `tools/replay.py` exited 1 on that order and so did `make replay` (section 3). The runs from ffb84e5 to a9635e4 (the first rows of the next table) therefore used a scratch copy of `model/` and `tools/` of 3e0998e whose `assemble` order table alone was changed to TRACKER first, not committed. After main was merged at 79eb813, with the model's own TRACKER-first order, the checks were run with the model itself at 604cbc3. The results are given in the next table.

| Command | Result |
|---|---|
| `host/check_replay.sh /tmp/modeltree build/chk_3x20 3 20` | every file matches the model |
| `host/check_replay.sh /tmp/modeltree build/chk_3x4096 3 4096` | every file matches the model, backlog peak 54,241 bytes |
| `host/check_replay.sh /tmp/modeltree build/chk_10x4096 10 4096 6e6` | every file matches the model, backlog peak 77,015 bytes (12.8 ms) |
| the three runs above again at 49c51cc | every file matches the model, backlog peaks 28,705, 72,180 and 83,031 bytes |
| the three runs above again at a9635e4 | every file matches the model, backlog peaks 1,750, 105,770 and 86,741 bytes |
| `host/check_replay.sh . build/chk_main_3x20 3 20` at 604cbc3, model of main | every file matches the model |
| `host/check_replay.sh . build/chk_main_3x4096 3 4096` at 604cbc3 | every file matches the model, backlog peak 69,859 bytes |
| `make replay` at 604cbc3 (10 epochs of 4,096 flows at 6 MB/s) | every file matches the model, backlog peak 83,303 bytes (13.9 ms), 9.94 s |
| `PATH=/usr/local/bin:/usr/bin:/bin python3 -m pytest -q -p no:cacheprovider tests/model`, at 602511a, 11e097f and a9635e4 | 870 passed |
| the same at 79eb813, after the merge of main | 884 passed |
| `make replay` at 0745822, with switch IDs, COUNTERS after TRACKER and the four switch files | every file matches the model, backlog peak 126,406 bytes (21.1 ms), 10.03 s |
| `make replay` at 3da470a, after the merge of the RTL | every file matches the model, backlog peak 88,836 bytes (14.8 ms), 10.07 s |

The readouts that are not whole were run by hand at 4f9f2f3, with streams built from the model's records and the replay transport, and with a scripted transport for cuts inside records. Each gave the status and file sets of the table in the Host Program document, section 6: flags bit 0 (9, file set), flags bit 0 without COUNTERS (12, file set), a dropped EPOCH_END (12, none), a BANKS record left out (13, none), a wrong EPOCH_END number (13, none), TRACKER behind KEY (13, none), a stream ending inside an epoch (13), a gap in the epoch numbers (10), numbers that restart (11), a wrong ID (4) and no readout (14). A usb reset inside a BANKS record followed by a flagged EPOCH_END gave 9 with a file set that lacks the cut record and the records skipped while realigning, and with flags 0 it gave 13 ("records missing after a realignment, stream out of step, unknown record type 0x00"). A core reset inside a BANKS record lost the next poll answer. An answer naming another address was followed by a realignment and the command sent again, and the third such answer gave status 5. The incomplete file sets of the replayed streams matched the model's. These runs are not committed as tests, because the tests of the program are written from its document separately.

The tests written from the Host Program document (`tests/host/` of the test branch at f5328d8, in a scratch copy beside this program) gave 102 passed and 4 expected failures on the program of 11e097f. Three of them were faults of the program: a zero read time-out with `--no-poll`, a time-out below 1 ps sent as 0 ps, and a no-readout time-out not restarted by records taken while an answer was awaited. 49c51cc fixed them, and at 4f9f2f3 the suite gives 102 passed, 2 expected failures and 2 failures, the two tests whose strict marks now see them pass. `test_lost_poll_answer_is_a_cut_stream` still fails, because it expects the realignment within EPOCH_PERIOD / 4 of the lost answer while the answer time-out is 0.25 s. The fourth expected failure holds decimal addresses in counters.csv, which the document now states as hexadecimal.

The planted-fault runner of that branch (`tests/host/plant_faults.py --jobs 2`) was run on the program of a9635e4. Two of its 83 faults no longer apply, because their target lines were rewritten (`address_unchecked`, now the kind and address match in `Device._answer`, and `recover_unaligned`, now the realignment in `Capture.check`). Of the other 81, every one but `binding_name` (tcioflush renamed in the program and the stand-in together) made at least one test fail.

## 3 Failing Runs

The check was seen to fail as given in the next table.

| Bad input | Result |
|---|---|
| `make replay` at 5eef4ad, with main's model decoder | exit 2: "replay: epoch 0: KeyRecord after a later record type", "the model decoded 10 epochs, 10 with errors", make stopped with Error 1 |
| a copy of the program that takes the queue bank from the hop alone, 3 epochs of 20 flows | exit 1: "check_replay: FAIL 0001_epoch1/latency.csv: differs from the model", 12 failures |
| the program of ffb84e5 at 30 MB/s (`... 10 4096 3e7`) | exit 1: "backlog peak 9579921 bytes above the bound of 3000000 (0.1 s of stream)" |
| a copy of the program that takes sample floor(N / 2) for the median, 3 epochs of 20 flows | not caught: every file matched |

The last fault went through because the encoded words are random over 1 to 19 bits, so a running sum seldom lands exactly on N / 2 at a bin edge. The percentile rule is covered by the model's own tests of `tests/model/test_report.py`, and the replay stream does not cover it.

## 4 Operating Guide From a Clean Clone

The commands of the README section "Operating the Appliance" were run in clones of the branch at 11e097f and 8abfa47, and again at de1b526 after main, with the TRACKER-first encoder, was merged. The excerpts of de1b526 are:

    $ python3 tools/replay.py --epochs 3 --flows 20 --out build/try
    3 epochs of 20 flows, 109251 bytes, 36417 per epoch, expected files in 0.1 s
    $ host/tsa.py info
    tsa: no FT232H 0403:6014 found (device not found)           (exit 3)
    $ host/tsa.py --replay build/try/stream.bin info
    ID            0x7E1A0000  variant A
    STATUS        0x00000000  init_done 0  tag 0  readout_busy 0  ports_up 0x00
    $ host/tsa.py --replay build/try/stream.bin config groups.toml
    6 registers written and read back on variant A
    $ host/tsa.py --replay build/try/stream.bin capture --config groups.toml --out build/capture --epochs 3
    3 file sets written to build/capture (3 readouts ended)
    replay: 109251 of 109251 bytes served in 0.04 s at 6e+06 B/s, backlog peak 1899 bytes (0.3 ms)
    $ host/tsa.py report build/capture
    == 0000_epoch0
    epoch 0 tag 0: whole, 20 flows, 160 hops, 16 tracker lists
    $ host/tsa.py --replay build/try/stream.bin reg 0x0002 5
    tsa: register 0x0002 (STATUS) reads 0x00000000 after a write of 0x00000005 (read-only or out of range, the write was ignored)
    $ host/tsa.py --replay build/try/stream.bin phy read 0 1
    PHY 0 register 1: 0x0000
    $ host/tsa.py --replay build/try/stream.bin phy write 0 0 0x1140
    PHY 0 register 0 written 0x1140

The first clone, at 6785914, failed every write with a NameError (WriteAck not imported), which 11de6ce fixed. Before the merge, `tools/replay.py` needed `--order trackers-first` and then exited 1 on the model's decoder, though it wrote the stream first. The replay keeps no PHY, so the MDIO commands only show that the program completes the transaction. The guide was not run against the simulated device or a real one.

## 5 User Guide Tried from a Clean Clone

The commands of the README section "Operating the Appliance", with its section "Trying the Program on the Simulated Device", were run in a clone of the branch at 4b5998d, and again at a735d52 after the last change of the guide and of the serve mode with the same output, each made with `git clone` into `/tmp/guide_try` and run under `env -i HOME=/tmp/emptyhome PATH=/usr/local/bin:/usr/bin:/bin` (Debian python 3.13, Verilator 5.046). `groups.toml` was written from the example of the guide as shown. The simulated device ran in the background of the same shell and was stopped with SIGINT, as Ctrl-C does. The excerpts are:

    $ host/tsa.py info
    tsa: no FT232H 0403:6014 found (device not found)                       (exit 3)
    $ host/tsa.py capture --config groups.toml --out build/capture --epochs 10   (exit 3)
    $ python3 tools/replay.py --epochs 3 --flows 20 --out build/try
    3 epochs of 20 flows, 109251 bytes, 36417 per epoch, expected files in 0.1 s
    $ host/tsa.py --replay build/try/stream.bin config groups.toml
    6 registers written and read back on variant A
    $ host/tsa.py --replay build/try/stream.bin capture --config groups.toml --out build/capture
    3 file sets written to build/capture (3 readouts ended)
    $ python3 tb/run.py --variant A --serve host_serve --socket /tmp/tsa.sock
    building build/tb/obj_A_2caa6ea3
    built in 28 s
    serving host_serve, variant A, until 7506 us after t0
    $ host/tsa.py --sim /tmp/tsa.sock info
    ID            0x7E1A0000  variant A
    STATUS        0x0000FF01  init_done 1  tag 0  readout_busy 0  ports_up 0xFF
    $ host/tsa.py --sim /tmp/tsa.sock config tests/cases/host_serve/groups.toml
    11 registers written and read back on variant A
    $ host/tsa.py --sim /tmp/tsa.sock phy read 1 2
    PHY 1 register 2: 0x7E1A
    $ host/tsa.py --sim /tmp/tsa.sock capture --epochs 2 --out build/sim_capture
    2 file sets written to build/sim_capture (2 readouts ended)
    $ host/tsa.py report build/sim_capture
    == 0000_epoch0
    epoch 0 tag 0: whole, 6 flows, 48 hops, 16 tracker lists

The terminal of the simulated device listed the four program runs, from 12.0 us to 1,002.9 us after t0, and then "serve: stopped", and the socket was removed. Every command exited with status 0 except the three without a device (status 3) and `report` of the empty `build/capture` (status 2, "no epoch file sets"). The capture of two epochs took 8.6 s of wall-clock time for 886 device-us, which is 103 device-us per second. The Verilator build took 24 to 28 s in the three clones, and 44 s in the worktree while the release runs loaded the machine. `make replay` passed in the clone of 8bfc13c ("10 epochs, 54493450 bytes in 9.82 s, 5.55 MB/s, every file matches the model", 82 s in all), and the commits after it change no file that it runs.

Two earlier clones of the branch, at 8bfc13c and 0629fd2, gave the same results and showed what a new user would stumble on. The guide did not say that the TOML example has to be saved as `groups.toml` where the commands run. A capture leaves the file sets of an earlier capture into the same folder in place, so `report` prints the old ones beside the new ones (a capture of one epoch into a folder with three left 0001_epoch1 and 0002_epoch2 of the earlier one). The report of the replay stream shows random figures, such as end-to-end latencies of 4.2 s and overload counts in the hundred thousands, and `phy read` there gives 0x0000. The guide now says each of these. The 1 s EPOCH_PERIOD of the guide's example is accepted by the simulated device (`config groups.toml`, 4 registers with the example cut to one group), but a readout then takes hours to simulate, so the simulation uses `tests/cases/host_serve/groups.toml`.

The following faults of the program were seen and are not fixed here. `host/tsa.py ... | head` ends with a Python traceback (BrokenPipeError) instead of exiting quietly (fixed after f7dd40a). A capture does not empty or refuse a folder that holds file sets.

After these runs the seven host program cases were run in variant A on 4b5998d, and all passed, as did host_serve as a case. They were run again, with host_serve in the same command, on d125348, whose `tb/run.py` is the final one, and all eight passed (4.7 to 20.6 s each). The earlier run of the seven at c2039b8, before any change, had also passed.

| Run | Result |
|---|---|
| `python3 tb/run.py --variant A --jobs 2 host_socket_smoke host_open_streaming host_registers host_capture_vlan host_core_reset host_usb_reset host_read_only_close` | 7 passed, 0 failed (4.6 to 20.2 s each, 69 to 104 device-us/s) |
| `python3 tb/run.py --variant A host_serve` | passed, 1,312 device-us at 98.9 device-us/s, capture files equal to the model's |
| `python3 tb/run.py --variant B host_serve` | passed, 1,310 device-us at 85.2 device-us/s, capture files equal to the model's |
| `python3 tb/run.py --variant A --serve host_capture_vlan --socket PATH`, then `info`, `capture --epochs 2` and an open-ended `capture` | exit 0, 0 with 2 file sets, and 8 ("the link closed") with 4 file sets (epochs 2 to 5) when the simulated time ended, set to 2,841 us after t0 and taken at the next whole millisecond |

## 5.1 Switch Report From a Clean Clone

The simulated-device part of the guide was run again in a clone of f7dd40a, the commit of the release 1.3 run, made with `git clone` into `/var/cache/tsa/guide13`, while `make full` and CI loaded the machine. The Verilator build took 30 s and the capture of two epochs 9.6 s. Every command exited with status 0, except `info | head`, which ended with a BrokenPipeError traceback. The program now drops the rest of its output quietly when its reader has gone, and test_closed_output_pipe_ends_quietly failed on the program of f7dd40a. The report of epoch 0 begins with the switches and the links between them:

    $ host/tsa.py --sim /tmp/tsa13.sock capture --epochs 2 --out build/sim_capture
    2 file sets written to build/sim_capture (2 readouts ended)
    $ host/tsa.py report build/sim_capture
    == 0000_epoch0
    epoch 0 tag 0: whole, 6 flows, 48 hops, 16 tracker lists
    ...
    Switches by queue delay (p99 range, max):
        1  switch 33381: 262144..524288 ns, max 492864 ns, 26 packets, 4 flows
        2  switch 7627: 262144..524288 ns, max 483904 ns, 4 packets, 1 flow
        3  switch 65535: 262144..524288 ns, max 483136 ns, 9 packets, 1 flow
    ...
    Links between switches by link delay (p99 range, max):
        1  switch 30516 to 30519: 262144..524288 ns, max 302336 ns, 6 packets, 2 flows
        2  switch 33381 to 0: 262144..524288 ns, max 291648 ns, 9 packets, 2 flows
    ...
    Hops with more than one switch ID, left out of the sums: 0

    Hops with saturated link bins: 0

The traffic of host_serve is generated by the model over its leaf-spine fabric, so switch 0 and switch 65535 (0xFFFF) appear as ordinary switches.

## 6 Not Run

The FT232H transport was run only against the stand-in of `host/tsa_host/ftdi_standin.py`. The simulated transport ran against the testbench in the host program cases and in the runs of section 5, in variant A only for `--serve`. `make replay` runs in `make full` as the step replay, which the script's verdict requires.

## 7 Fields Out of Range and Repeated Loss of Step

A usb reset that cuts a record lets the parser complete it with the head of the next record. In host_usb_reset B the type byte of that record fell on the top byte of a BANKS word, so the completed record held a word above 36 bits. The program of ceafab9 noted that word as a fault of the readout before the framing error that followed made it drop the record, and the fault then cut the flagged epoch (status 13 instead of 9). The fault list took the word as a break of the order, while a type byte that is not one is taken as a loss of step, although both mark the same cut record.

The program now takes a TRACKER, KEY, BANKS or COUNTERS record of an open readout with a field out of range as read out of step. The record is left out at once, the bytes behind it are counted as readout bytes, and the program realigns. When that record comes right after EPOCH_BEGIN, the readout is cut, as at a framing error there. The runner's model of the received stream follows the same rule. Its old rule already gave the file set of host_usb_reset B, because the framing error after the cut record popped the undecodable record, but it would have dropped the file set of a readout whose cut record lands on a record boundary (`tests/model/test_runner_stream.py`). The Host Program document, sections 4, 6 and 7, states the rule.

The same change removes the recursion of the realignment. `Device.realign` called the parser on the bytes after the answer of ID, and the parser called `realign` again at the next loss of step, so a stream that never kept step ended after about 500 realignments with a RecursionError traceback and status 1. The realignment is now a loop. A read that gives at least one whole record without a loss of step ends a run of losses, and the third loss of step in a row is a lost answer (status 5), which is the status of a realignment that fails in section 4 of the document.

The results before and after are given in the next table. Every run used `PATH=/usr/local/bin:/usr/bin:/bin`.

| Run | ceafab9 | ed4acc8 |
|---|---|---|
| `make test-host` | 120 passed, 1 expected failure | 125 passed |
| the 125 tests of ed4acc8 on the program of ceafab9 (`TSA_HOST_DIR`) | 121 passed, 4 failed | |
| `make test-model` | | 896 passed, 898 at f5cfa56, with `tests/model/test_runner_stream.py` |
| `make replay` (10 epochs of 4,096 flows at 6 MB/s) | | every file matches the model, backlog peak 81,086 bytes (13.5 ms), 5.53 MB/s |
| `tb/run.py --variant both --jobs 2 host_usb_reset` | A pass, B fail (exit 13) | A and B pass (at cdf257a) |
| the seven program cases in both variants | | 14 passed (at cdf257a) |

The four tests that fail on ceafab9 printed the following.

    test_usb_reset_completing_a_record_with_a_wide_word_gives_an_incomplete_epoch
        tsa: epoch 6 cut (BANKS of flow 0 hop 3 with a word above 36 bits)   assert 13 == 9
    test_field_out_of_range_right_after_begin_cuts_the_epoch
        tsa: epoch 6 cut (TRACKER of group 16 with 0 entries)
    test_stream_that_never_keeps_step_ends_with_an_error_line
        assert 'Traceback' not in 'Traceback (...h exceeded\n'
    test_third_loss_of_step_in_a_row_is_a_lost_answer
        (the same RecursionError traceback)

On ed4acc8 the stream that never keeps step gives "tsa: stream out of step 3 times in a row (unknown record type 0x00 at readout byte 40)" and status 5 after three reads of ID. The new capture test cuts a BANKS record after 59 bytes so that the next record's type byte becomes the top byte of word 11, and ends that record with bytes that read as eight READ_DATA and a WRITE_ACK, so the parser lands on the following record with no framing error at all. Only the wide word can then catch the cut.

A record that the device sends whole with a field out of range is now also left out. In an epoch with flags 0 the readout is still cut for the records left out, but in a flagged epoch the fault shows only as an incomplete epoch. The first fault that the document lists as not caught still stands, with one cut position in five inside the BANKS words now caught by the type byte of the next record. The bound of three was chosen to match the three answers of another kind or address that make a lost answer, and no stream of the testbench comes near it, since each usb reset costs one loss of step.
