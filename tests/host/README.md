# Host Program Tests

The tests in this folder check the host program against the Host Program
document, the Interface document (sections 3 to 6 and 8) and the Specification
(sections 3.3, 3.4, 5.1, 7.4 and 7.5). They drive the program through its command
line, `host/tsa.py`, and through its documented boundaries: the socket of the
simulated transport, `cli.main(argv, library)` and the libftdi1 stand-in. No
test imports the program's decoder, report writer or device logic. `make
test-host` runs them on the Debian `/usr/bin/python3` with pytest.

## 1 Design

A scripted device, `FakeDevice` in `fake_device.py`, is a subclass of the
program's `Transport` that plays the analyzer on the host side of the FT232H.
It executes the read and write commands against a register file with the
reset values, access rules and MDIO timing of the Interface document, sends
the answers only at record boundaries, and sends readout records at a set
byte rate from scripted start times. `SimServer` serves it on the AF_UNIX
socket of `--sim`, so each test runs the program as a separate process.
Device time moves only inside `read()`, by the time-out when nothing is due,
so a time-out of seconds costs milliseconds of wall time.

The faults that a test can switch on are listed in the next table.

| Fault                         | Attribute or call                          |
|-------------------------------|--------------------------------------------|
| answer dropped                | `silent[(kind, addr)]`, `drop_once`        |
| answer with another address   | `misaddressed`                             |
| wrong ID, variant change      | `id_value`, `reset_variant`                |
| write ignored                 | `ignored`, and the documented range rules  |
| MDIO busy stuck or slow       | `mdio_stuck`, `mdio_time`, `mdio_busy_until` |
| link closed                   | `close_at`                                 |
| core reset                    | `reset_core(at)`: reset values, EPOCH_NUMBER 0, readout abandoned mid-record |
| bytes waiting at open         | `preload(bytes)`                           |
| bytes ahead of the sync bytes | always dropped, up to seven 0x55 in a row, as after a usb reset |
| epoch gaps, cuts, flags       | the scripted records themselves            |
| slow answers, slow testbench  | `latency`, `SimServer(wall_delay=...)`     |
| lockstep device               | `min_step=0` (a zero time-out moves no time) |

Readout records are written by `record_encoder.py`, a small encoder typed in
from the record table of the Interface document and the word map and bank
rule of the Specification. It does not use the reference model. A `Hop`
carries the switch ID of each link bin (bits 35:20) and the hop-0 ID of the
maxima word (bits 15:0), both 0 unless a test sets them. The readout
order is taken from the Host Program document, section 6, and named as in `tools/replay.py` (trackers-counters-first, trackers-first, banks-first).

## 2 Coverage

The test files and what they cover are listed in the next table.

| File                    | Covered                                                    |
|-------------------------|------------------------------------------------------------|
| `test_commands.py`      | realignment with stale bytes and a stale ID answer, both variants, wrong ID, no ID answer, a stream that loses step after every answer (lost answer at the third loss of step in a row), one loss of step followed by a clean stream, lost READ_DATA and WRITE_ACK, an answer with another address (realignment and resend, lost on the third), `--timeout`, time-outs counted in device time (slow and fast device), link closed, `reg` read and checked write, write ignored (read-only, out of range, ignored by the device), `info` with all 144 counters, `config` with every key and two rules (each write read back, rule written while disabled, GROUP_ENABLE last), keys not given not written, TOML error with the file and line, missing file, usage errors, MDIO read and write with busy polling, PHY absent, busy stuck before and after the write, at least three polls |
| `test_capture.py`       | whole epochs and their file sets, readout byte offsets and device times with polls inside the readout, four polls per period, the watched register, epoch gap, incomplete epoch, host behind (a flagged readout that ends before its last BANKS record, with its COUNTERS record, and a dropped EPOCH_END), cuts by a missing record, a record twice, another number in EPOCH_END, another flags bit, a word over 36 bits, a truncated record, a tracker count above 64, a framing error and a field out of range right after EPOCH_BEGIN, a usb reset inside EPOCH_END, a dropped EPOCH_END after a realignment, a usb reset inside a record kept open across the realignment as an incomplete epoch without the cut record, a cut record completed with a word above 36 bits and followed by bytes that land on a record boundary (left out, the bytes behind it counted as readout bytes, incomplete epoch), `--epochs` counting cut readouts, status of the first event, no readout after 3 periods from the start and from the last record, link closed, a readout streaming before open, core reset seen by the watched register, by a fall of EPOCH_NUMBER and by EPOCH_BEGIN, reset inside a record with reconfiguration and read-back, variant change after a reset, one and two lost poll answers, a lockstep device that does not move on a zero time-out, `--no-poll`, `--raw`, `--writers`, `--verbose`, `report`, no testbench |
| `test_report_files.py`  | latency.csv of a hand-built epoch with expected bin ranges worked out by hand: all packets in one bin, percentiles on a bin's top edge, empty bins between, a hop with zero packets, link packets without queue packets, a saturated bin (N = 2^36), bin 13 without upper edge, maxima codes including 0x3FFFF; queue and link rankings with ties on bin and code; tracker lists sorted by the whole entry with unplaced entries; counters; lost.csv and the summary flags; hops.csv, epochs.csv; CSV line ends and integers |
| `test_report_switches.py` | the report by switch and by link on three hand-built epochs with hand-worked sums: the ID of hop 0 known only with queue counts (0x0000 known, 0xFFFF unknown without them), link-bin IDs taken only where the count is above 0, a hop with two IDs (empty switch_id, ID count 2, one multiple_ids.csv row per counted bin, left out of both sums but kept in queue_rank.csv and link_rank.csv), hops.csv IDs as stored and in decimal, one saturated link bin recovered from the queue total and one kept at 1,048,575, a hop with two saturated bins (no link figures, out of link_rank.csv and the link sums, queue side and ID kept), saturated.csv, switch_rank.csv and switch_link_rank.csv with every column (flows, hops or links, summed percentiles, largest maximum, ties on bin and maximum code broken by ID, a link from a switch to itself, a link member without queue counts), the headers of the new files and columns, link_rank.csv switch columns with hop h - 1 unknown, with two IDs and not received, and the record order with COUNTERS after the TRACKER records: a whole epoch, COUNTERS after BANKS cut, clear-only epochs with and without COUNTERS, and a flagged epoch of no flows that ends with COUNTERS |
| `test_model_compare.py` | every file except summary.txt, word for word against `model/report.py` `write_expected`, on three `tools/replay.py` streams (1 to 64 flows) and on the hand-built epochs of `test_report_files.py` and `test_report_switches.py` |
| `test_replay_transport.py` | `--replay` capture with the stream's byte offsets and the report at close, a stream cut inside a record refused, `--variant`, register writes kept and refused |
| `test_ftdi.py`          | FT232H set-up calls and their order on the program's stand-in `StandIn`, read sizes, a buffer padded as the SWIG binding returns it, `--serial`, every open-failure message, set-up failures as link closed, close failure, wrong ID through the bridge, every call name and arity against the Debian `ftdi1` module, the real libftdi1 without a device, `ftdi1` missing |

The model comparison sends the records in the program's order and gives the
model the same records in the order of the Specification, section 7.4. The
order moves no EPOCH_BEGIN or EPOCH_END, so the model's files are those of
the stream that was sent. Device times in epochs.csv are compared within 1 ns.

## 3 Planted Faults

`plant_faults.py` copies `host/` to a scratch folder, plants one fault from
its list (a changed line of the program), and runs the test files that
concern it on the copy through `TSA_HOST_DIR`. It reports which tests failed
for each fault, with the first failure line, and which test failed on none.
It is run by hand (`python3 tests/host/plant_faults.py --jobs 2`, about 10
minutes) and not in CI. One fault, a minimum read wait of zero, is
equivalent under the simulated transport, which rounds a time-out up to whole
picoseconds, and is kept in the list with that note. The faults of the
report by switch and by link run `test_report_switches.py` alone. The test
that the Host Program document lists COUNTERS after the TRACKER records reads
the document and not the program, so it was shown failing by hand on a copy
of the document with COUNTERS moved to the end. The two tests of the
comparison itself feed it two differing folders, so they are their own
planted faults. The runs are recorded in `runs/checks.md`.

## 4 Misses

No test is marked as a miss. The tests of `test_report_switches.py` were
written from the Host Program document, section 8, before the program's
report code was read, and all of them passed on the program when first run. While the tests were written, four of them
failed on faults of the program and were marked `xfail(strict=True)`: a read
time-out below 1 ps sent as 0 ps (a lockstep testbench was polled forever),
a zero read time-out under `--no-poll`, a no-readout time-out that records
taken during an answer wait did not restart, and a stream that lost step
again right after every realignment, which the program realigned recursively
until it ended with a RecursionError traceback after about 500 realignments.
The program was changed for each, and the marks were removed. On one
intermediate state of the program every register write raised a NameError,
which failed 18 tests until the next change. Other marked tests followed
earlier wordings of the Host Program document (the stray-answer and core
reset messages, decimal counter addresses, no file set and a cut for an
epoch open at a realignment, no readout after 3 periods and 0.5 s) and were
rewritten when the document changed.

## 5 Not Covered

The real FT232H and libftdi1 on a bus, the EEPROM channel type, the udev rule
and the sustained rate are not tested. Wall-time device time of the FT232H
transport, Ctrl-C during a capture, the replay rate and its backlog figure
are not tested here. The test of the real libftdi1 without a device assumes
that no FT232H is attached to the machine. The summary text is checked only
for its lost-data lines, and its switch, link, multiple-ID and saturation
lists are not checked. The rule that a link histogram with one saturated bin
is exact is tested only where the queue total covers the other bins, and a
kept bin of 1,048,575 only on a record whose link counts exceed the queue
total, which a device does not write while no queue bin is saturated.
link_saturated_bins is taken as one of the link columns that hop 0 leaves
empty. A usb reset is played only by its result on the
stream (records left out, a truncated record, flags bit 0). The fake device
is no model of the RTL: its answer latency, byte rate and MDIO timing are
fixed figures, and it answers every command at the next record boundary.
