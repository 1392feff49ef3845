# Telemetry Sink Analyzer

One SystemVerilog source builds two images of a telemetry sink analyzer for the LFE5U-85F, speed grade 8, in the CABGA554 package. Variant A (`VARIANT=0`) analyzes eight RGMII ports. Variant B (`VARIANT=1`) analyzes ports 0 to 3 and forwards them cut-through, stack stripped, to ports 4 to 7. For every flow and hop the analyzer keeps 14-bin log histograms of queue and link delay with their maxima in two external 1M x 36 ZBT SRAMs, keeps the 64 largest end-to-end latencies of each of 16 destination groups, and reads everything out per epoch over a USB FIFO bridge.

The design is specified in `doc/specification.rst`, its ports, registers and readout stream in `doc/interface.rst`, the clock and reset plan in `doc/clocks.rst`, the interface timing budgets in `doc/io_budget.rst`, the pin plan in `doc/pinout.rst`, the floorplan in `doc/floorplan.rst` and the flash layout in `doc/boot.rst`. The main sizes and margins are derived in `doc/derivations.rst`, and `doc/design_review.rst` keeps the review table.

## 1 Running

The CI test command is:

    $ make ci

It checks the pin plan against the Trellis database, lints both variants with Verilator, runs the model's unit tests and the host program's tests (`make test-model`, `make test-host`), runs the 37 short top-level cases of both variants under Verilator against the reference model, eight of them driven by the host program through the testbench's socket, runs the twelve unit testbenches of `tb/unit/` (`make test-unit`, Verilator and Icarus Verilog), synthesizes both variants with yosys (`read_slang`, `synth_ecp5 -nowidelut`), packs both for the device with nextpnr-ecp5, plants the seeded faults of `tests/faults/faults.tsv`, each of which must be caught, and routes the hold plant of `tests/cases/hold_plant/`, on which the hold check must fail. `.ci/run` installs what this needs from Debian (make, Python with pytest, python3-ftdi1, g++, Icarus Verilog where no newer one is on the PATH) and expects yosys, nextpnr-ecp5 and Verilator on the PATH.

The following targets run outside CI.

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi models with rumur (Debian package `rumur`) |
| `make ooc` | places and routes each core unit alone, out of context, against a target a third above its clock |
| `make pnr` | places and routes variant A on seed 1 with the shell floorplan and runs every post-route check |
| `make replay` | replays ten epochs of 4,096 flows encoded by the model through the host program at 6 MB/s and compares every file with the model's |
| `make full` | every full-size result: both variants on four seeds with the post-route checks, the full-length cases, coverage, netlist and four-state runs, the Murphi models, the planted faults of the unit benches, the replay and the flash image |

`make model`, and so `make full`, needs rumur beyond what `.ci/run` installs (`apt-get install rumur`), and fails at its model step without it. `build/` holds every output. A stage reruns only when the content of its inputs changes (`tools/stage.py`). Every place and route run fails when it passes its time limit (`PNR_TIME_LIMIT`, 3,600 s by default). `make full` took 2 h 7 min on 15 cores for release 1.4 and writes one status file per step under `build/full/`. It ends with status 1 while any check fails, which at present is the build of variant A seed 2, the per-seed table that reports it (known issue 2) and the host unit-bench mutants (known issue 20).

## 2 Status

Release 1.4 is commit fe04ddd on main. Release 1.3 is commit f7dd40a, release 1.2 is commit ceafab9, release 1.1 is commit 7b5f956 and release 1.0 is commit 4503d7b. The repository carries no tags. Every figure of this section comes from `make full`, run from a clean clone of fe04ddd with an empty home folder and the system PATH (`runs/release.md`, section 1), unless its row names another commit. Release 1.4 has the RTL, constraints and floorplan of release 1.3, and its sign-off checks are those of their documents: variant B must show all 36 Gray buses, both SRAM turnarounds are taken at the SRAM pins with the trace delays, and the protocol models run with the 300 s limit of `make model`. The commits after fe04ddd change documents, run records and one RTL comment: the Specification, the Interface document and the Derivations state the LEDs, the receive clock monitor, the timing of init_done and the rules for frames at a lost receive clock as the RTL has them.

The release run failed three steps, each listed before it: variant A seed 2 missed clk_core at 87.74 MHz (known issue 2), the per-seed table reports that build, and the host unit-bench mutant allocation_of_other_tag did not reach its checks (known issue 20).

The requirements and sign-off items stand as follows.

| Item | State | Figure or reason |
|---|---|---|
| Short top-level cases, both variants, against the bit-exact model | met | 74 of 74 runs pass (37 cases in both variants, eight of them driven by the host program); CI reruns them on every landing |
| Faults of release 1.1, each with its failing case | met | reset_core_burst, reset_usb_banks, reset_usb_txe, host_stall_swap and host_stall_begin failed on the earlier RTL and pass in both variants (`runs/checks.md`, review rows C32 to C39) |
| Each domain reset alone, in mid-traffic, with a transfer in the first cycle after it | met | reset_core, reset_usb, reset_tx and reset_rx pass in both variants; each release meets a transfer offered in its first cycle (`runs/tests.md`, section 4) |
| Unit testbenches | met | all twelve benches of `tb/unit/` pass (`make test-unit`), in CI on a clean clone of fe04ddd |
| Model and host program tests written from the specification | met | 977 model tests (`make test-model`) and 177 host program tests (`make test-host`) pass, in CI on a clean clone of fe04ddd; the host program's tests were written from the Host Program document by an author who did not write the program, and each was seen failing on planted faults (`runs/checks.md`) |
| Planted faults caught | not met | CI: 3 of 3 (`tests/faults/faults.tsv`) and the hold plant; `make full`: host unit benches 13 of 14, where the bench of allocation_of_other_tag stops before its checks (known issue 20), forwarding 9 faults and 2 checker inputs, flow table 15 of 15; the three sign-off checks restored in fe04ddd each failed on a bad input (`runs/checks.md`) |
| Protocol models, 300 s limit | met | message model 2,491,319 states in 16 s, pipeline model 11,214,514 states in 178 s, no error, every planted bug caught (3 and 8); the step ran first, beside synthesis, and took 296 s (`runs/model/README.md`, section 2.3) |
| Full-length rate points (variant A), two VLAN tags on every frame | met | rate_256b_5hop, rate_448b_8hop, parity_256b_5hop and parity_448b_8hop match the model word for word with no drop |
| Overload counted, no counter corrupted | met | overload_sustained: half of its frames with one tag: A 8,949 frames offered, 3,924 binned, 5,025 overload_drop; B 4,476, 3,666 and 810, every frame forwarded whole; every invariant holds (`model/overload.py`) |
| Variant B forwarding: stack stripped, at most 1.5 us added, under 64 ns of variation | met | fwd_line_rate_b with 0, 1 and 2 tags: 1,884 frames on four pairs for 3 ms at +200 and -200 ppm, none dropped, cut or underrun, 1,290 to 1,298 ns pin to pin with 8 ns of variation |
| Full-size flow-table cases (flows_4096, churn_3000, swap_full_table) | met | all six runs exact against the model, with 0, 1 or 2 tags and switch IDs in every frame: flows_4096 33,149 and 25,105 checks, churn_3000 72,501 and 54,969, swap_full_table 65,976 and 62,189 (A, then B); in variant B 4,164, 9,228 and 14,484 frames forwarded whole at 1,290 to 1,298 ns |
| Bank load of requirement 1 measured | met | over the line-rate window: 56.35% of the bank cycles at 256 bytes (80.51% of the 63 M useful cycles, 80.5% derived), 56.09% on the busier bank of parity_448b_8hop (80.13%, 81.4% derived), and 60.14% (85.91% of the 63 M) across the readout and clear of a full half in swap_full_table A, where the RMWs alone take 56.00%, `tools/bank_load.py` |
| Flow-table capacity, 4,096 flows per epoch (review C6, C14) | met | stash of four entries per tag; no flow lost in 1,000,000 random sets of the model (3.0e-6 per set at 95%, 1.7e-8 computed), `runs/model/flow_capacity.txt`, generated on 237d2a5 by `tools/flow_capacity.py`, whose model has not changed since |
| Double-tagged VLAN frames (later requirement) | met | 0, 1 and 2 tags with outer TPID 0x88A8, 0x8100 or 0x9100 and inner 0x8100; vlan_mixed, vlan_malformed and host_capture_vlan pass in both variants; the VLAN IDs are not in the flow key (known issue 12) |
| No unit grows by more than a tenth with the VLAN parser | met at release 1.1 | parser +1.6%, forwarding unit +0.9%, host side +0.3%, receive MAC +0.2% in LUTs from release 1.0 (`runs/units.md`, section 2.3); later changes grew the host side by 2.5% (release 1.2) and, with the switch IDs of release 1.3, the RMW arbiter by 24.5% and engine_path by 13.4% (known issue 19) |
| Both variants close again on the same floorplan | met at release 1.1, floorplan changed at release 1.3 | release 1.1 closed with `flow/floorplan.py`, `flow/regions.py` and `constraints/tsa.lpf` unchanged from 4503d7b. Release 1.3 moved the shell regions, sram_a from (1,2)-(110,12) to (40,2)-(110,5), sram_b from (112,13)-(125,45) to (112,13)-(125,24) and host from (1,13)-(40,45) to (1,2)-(34,45), holds LUTs as well as flip-flops and block RAMs, and binds the tracker heap block RAMs to fixed sites (`doc/floorplan.rst`). Release 1.4 keeps the floorplan of release 1.3 unchanged |
| Every port has its pin and I/O standard | met | 236 ports, 246 checks, `tools/check_constraints.py` in CI |
| Shell region constraints identical in both builds | met | one `flow/floorplan.py` with `flow/regions.py` for both variants; every shell cell, LUTs included, is held in its region |
| Every clock met on the committed seed and one of three others, both variants | met | A: seeds 1, 3 and 4 meet every clock, clk_core 92.3, 94.7 and 106.4 MHz; seed 2 misses clk_core at 87.74 MHz (known issue 2). B: all four seeds, clk_core 104.8 to 109.2 MHz (`runs/pnr/README.md`, section 0) |
| Hold | met | `flow/check_hold.py`, worst slack 0.359 ns on all eight builds, A seed 2 checked by hand on its routed SDF; distributed-RAM read paths timed from their write clock (known issue 4) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 20 Gray buses and 102 single-bit and reset crossings in every build of A, 36 and 138 in every build of B, each count equal to the minimum that `flow/pnr.sh` asks for; longest Gray bus 1.97 ns; the mdio pin is left to the I/O budget (`doc/clocks.rst`, section 4) |
| Units timed alone at a third over their clocks | met | every unit of `make ooc` on its latest RTL: the units changed by the switch IDs on 41a3c5d (`runs/units.md`, section 2.8), the others unchanged since sections 2.1 to 2.7; the least margins are the tracker array, 120.28 to 122.25 MHz, and host_top seed 3, 121.46 MHz, against 120 MHz |
| RGMII receive windows, all eight ports | met with assumed figures | DELAYG per port; smallest margin 0.32 ns (port 3 hold, variant A seeds 1, 2 and 4) (`doc/io_budget.rst`, section 3) |
| SRAM bus turnaround and phase window | met with assumed figures | idle cycle at each turnaround and every pin in its I/O cell: 9.78 ns (read, idle, write) and 6.64 ns (write, idle, read) at the SRAM pins, trace delays included; smallest window margin 1.27 ns (section 5) |
| USB FIFO interface | met with assumed figures | I/O cell registers and input delays; smallest margin 1.02 ns (RXF# setup, variant A seed 1) (section 6) |
| Shell regions filled at most 70% | met | the host region is the fullest, 61.6% of its sites in every build of A and 55.8% in every build of B (`flow/check_fill.py`) |
| Line coverage of 90% | met | 96.9% (2,311 of 2,384) of RTL lines in variant A and 96.9% (2,496 of 2,575) in variant B, over the 37 short cases |
| Smoke test on the synthesized netlist | met | smoke_short passes on the synth_ecp5 netlist of both variants |
| Four-state Icarus run, no unknown control output after reset | met | both variants |
| Bitstreams and multi-boot flash image | met, not tried on a device | both variants pack; `tools/multiboot.py` puts A behind a jump header at address 0 as the golden image and B at 8 MB as the primary, and `tools/check_flash.py` passes the image of the seed 1 builds (23 checks, next boot addresses included); `doc/boot.rst` |
| Host program | met, not tried on a device | section 3; ten epochs of 4,096 flows replayed at 6 MB/s, every file equal to the model's, 5.39 MB/s end to end; the FT232H was tried only against a stand-in of its library (known issue 16) |
| Host readout tool | met | `tools/tsa_readout.py`, its tests in CI (section 3) |
| MDIO at the top level | met | `tb/models/mdio_phy.sv` and the cases mdio_access, mdio_reset and mdio_turnaround pass in both variants (`runs/tests.md`, section 1.1) |

Synthesis (yosys `synth_ecp5 -nowidelut`) of fe04ddd gives the cell counts below. The requirement's estimate of about 52,000 LUTs per variant is larger than what the RTL needs, and no logic was added to reach it.

| Variant | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| A | 27,601 | 4,281 | 454 | 37,709 | 146 |
| B | 23,944 | 3,886 | 270 | 30,965 | 134 |

The placement pictures of the seed 1 builds are `runs/pnr/placement_a.png` and `runs/pnr/placement_b.png`.

## 3 Host Program and Readout Tool

`host/tsa.py` drives the appliance, as the Host Program document (`doc/host.rst`) specifies: the FT232H, simulated and replay transports, realignment with every answer matched to its command by kind and address, the resend of unanswered commands after a reset, register, group and MDIO commands, polls that see a core reset and configure the device again, and a capture that writes one file set per epoch with the report of where latency builds. It runs on the Debian `/usr/bin/python3` with the standard library, and on the FT232H with Debian's `python3-ftdi1`. Section 4 is its user guide. Its figures are listed in the next table.

| Check | Result | Run |
|---|---|---|
| Tests written from its document by a separate author (`tests/host/`, `make test-host`, in CI) | 177 pass at fe04ddd | CI on a clean clone of fe04ddd |
| Program-driven top-level cases, both variants, against the Verilator model through the testbench's socket | every program-driven case passes in both variants, among the 74 of 74 short runs of the release run (`runs/tests.md`, section 1.3) | `make full` of fe04ddd, and CI (`tb/README.md`, section 9) |
| Report files equal to those of the reference model (`model/report.py`) | every program case and every replay | CI, `make replay` |
| Ten epochs of 4,096 flows replayed at 6 MB/s (`make replay`, in `make full`) | every file equal to the model's, backlog peak 59,849 bytes (10.0 ms of stream), 5.39 MB/s end to end | `make full` of fe04ddd |
| FT232H calls against a stand-in of the libftdi1 binding | mode 0x00 then 0x40, 2 ms latency timer, 65,536-byte chunks, RTS/CTS, purge, device absent | CI; no device was tried (known issue 16) |

`tools/tsa_readout.py` decodes a captured readout stream with the decoder of the reference model. It reads either the raw bytes read from the USB FIFO or a testbench capture (`usb_rx.txt` in a run folder). For every epoch it writes the queue and link delay histograms and maxima of each flow and hop, the tracker list of each group sorted by the host, and the 144 counters.

    $ python3 tools/tsa_readout.py build/tb/run/smoke_short_A/usb_rx.txt --format csv --out build/readout

`--format json` writes one `readout.json` in place of `epochs.csv`, `hops.csv`, `trackers.csv` and `counters.csv`. `--align` skips to the end of the first ID response, for a capture that starts mid-stream. The tool exits with status 1 when the stream cannot be parsed, when an epoch breaks the readout order, or when the capture holds no readout. The columns are given in the Interface document, section 8.

## 4 Operating the Appliance

The appliance is driven from a Linux PC through its FT232H with `host/tsa.py`, which `doc/host.rst` specifies. The program needs the Debian packages `python3` and `python3-ftdi1`:

    $ sudo apt-get install python3 python3-ftdi1

The FT232H must hold the channel type "245 FIFO" in its EEPROM, set once with `ftdi_eeprom` (Debian package `ftdi-eeprom`) or the vendor's utility. To use the device without root, install a udev rule for VID 0x0403 and PID 0x6014 and be a member of its group:

    $ echo 'SUBSYSTEM=="usb", ATTR{idVendor}=="0403", ATTR{idProduct}=="6014", MODE="0660", GROUP="plugdev"' \
        | sudo tee /etc/udev/rules.d/60-tsa.rules
    $ sudo udevadm control --reload-rules && sudo udevadm trigger

Connect the appliance's USB port and load an image. The program opens the first FT232H it finds, or the one named by `--serial S`. Without one it prints `tsa: no FT232H 0403:6014 found (device not found)` and exits with status 3. The exit statuses and messages are listed in `doc/host.rst`, section 7.

Read the device information first. `info` prints ID and variant, STATUS, the configuration registers, EPOCH_NUMBER, the enabled group rules and the 144 counters. The program runs on `/usr/bin/python3`, named in its first line:

    $ host/tsa.py info

The destination groups of the trackers and the epoch settings are written from a TOML file, such as the following `groups.toml`, saved in the folder that the commands run from. Every key is optional, and each register written is read back:

    # groups.toml
    epoch_period = 90000000      # core cycles, 1 s
    group_enable = 0x0003

    [[group]]
    index  = 0
    prefix = "10.82.0.0"
    mask   = "255.255.0.0"

    [[group]]
    index  = 1
    prefix = "10.83.0.0"
    mask   = "255.255.0.0"

    $ host/tsa.py config groups.toml
    6 registers written and read back on variant A

A capture writes one file set per epoch under `OUT/<seq>_epoch<epoch>/`. It leaves the file sets of an earlier capture into the same folder in place, so every capture should get a new folder. With `--config` the file is written first and again after every core reset that the program sees. `--epochs N` stops after N readouts, and Ctrl-C stops an open-ended capture:

    $ host/tsa.py capture --config groups.toml --out build/capture --epochs 10

Each file set holds `switch_rank.csv` and `switch_link_rank.csv` (every switch ranked by the queue delay summed over the hops it served, and every link from switch a to switch b by its link delay), `latency.csv` (median, 99th percentile bin and maximum of every flow and hop, with the hop's switch ID), `queue_rank.csv` and `link_rank.csv` (the hops and links of each flow ranked by queue and link delay), `multiple_ids.csv` (hops that saw more than one switch in the epoch, which are left out of the switch and link sums), `saturated.csv` (hops with a full link bin, recovered or marked), `trackers.csv` (the 64 largest end-to-end latencies of each group, sorted), `lost.csv` (counters that mean lost data), the decoded records in `epochs.csv`, `hops.csv` and `counters.csv`, and `summary.txt`. A hop is named by its switch ID where the epoch left it one, and otherwise by its flow key and hop index. The percentiles are bin ranges, because the histograms bound them and do not give them. `report` prints the summaries:

    $ host/tsa.py report build/capture

An epoch that the device flagged incomplete, after a usb reset or because the host read too slowly, still gets a file set marked incomplete, and the capture exits with status 9 or 12. An epoch cut by a core reset, or whose records break the readout order, gets none, and the capture exits with status 13 (`doc/host.rst`, section 6). `reg ADDR [VALUE]` reads or writes one register, and `phy read PHY REG` and `phy write PHY REG VALUE` reach the PHYs through MDIO.

Every command can be tried without a device on a readout stream encoded by the model, served at 6 MB/s by the replay transport, which answers register commands between the records. The flow keys, histogram words, tracker entries and counters of the stream are random, so the figures of its report mean nothing, and the replay keeps no PHY registers. The option goes before the command:

    $ python3 tools/replay.py --epochs 3 --flows 20 --out build/try
    $ host/tsa.py --replay build/try/stream.bin info
    ID            0x7E1A0000  variant A
    STATUS        0x00000000  init_done 0  tag 0  readout_busy 0  ports_up 0x00
    ...
    $ host/tsa.py --replay build/try/stream.bin capture --config groups.toml --out build/capture

`make replay` runs ten epochs of 4,096 flows this way and compares every file with the model's.

### 4.1 Trying the Program on the Simulated Device

The program can also drive the Verilator model of the design, whose USB link the top-level testbench serves on a socket (Top-Level Testbench document, section 9). This needs Verilator, make and a C++ compiler on the PATH. Start the simulated device in a terminal of its own and leave it running:

    $ python3 tb/run.py --variant A --serve host_serve --socket /tmp/tsa.sock
    building build/tb/obj_A_2caa6ea3
    built in 44 s
    serving host_serve, variant A, until 7506 us after t0
    socket /tmp/tsa.sock

The case host_serve sends six flows on all eight ports through 16 epochs of 422 us (EPOCH_PERIOD 38,000), about 7.5 ms of device time. The example `groups.toml` above sets a 1 s epoch, which would take hours of simulation for each readout, so the simulated device is configured from `tests/cases/host_serve/groups.toml` instead. It keeps EPOCH_PERIOD at 38,000 and holds rules for the four destination prefixes of the generated traffic (10.1.0.0/24 to 10.1.3.0/24). Run the commands from a second terminal in the top folder of the checkout:

    $ host/tsa.py --sim /tmp/tsa.sock info
    ID            0x7E1A0000  variant A
    STATUS        0x0000FF01  init_done 1  tag 0  readout_busy 0  ports_up 0xFF
    ...
    $ host/tsa.py --sim /tmp/tsa.sock config tests/cases/host_serve/groups.toml
    11 registers written and read back on variant A
    $ host/tsa.py --sim /tmp/tsa.sock phy read 1 2
    PHY 1 register 2: 0x7E1A
    $ host/tsa.py --sim /tmp/tsa.sock capture --epochs 2 --out build/sim_capture
    2 file sets written to build/sim_capture (2 readouts ended)
    $ host/tsa.py report build/sim_capture
    == 0000_epoch0
    epoch 0 tag 0: whole, 6 flows, 48 hops, 16 tracker lists
    ...
    Switches by queue delay (p99 range, max):
        1  switch 33381: 262144..524288 ns, max 492864 ns, 26 packets, 4 flows
        2  switch 7627: 262144..524288 ns, max 483904 ns, 4 packets, 1 flow
    ...
    Links between switches by link delay (p99 range, max):
        1  switch 30516 to 30519: 262144..524288 ns, max 302336 ns, 6 packets, 2 flows
        2  switch 33381 to 0: 262144..524288 ns, max 291648 ns, 9 packets, 2 flows

The excerpt is from a clean clone of f7dd40a (Host Program Runs record, section 5.1). A switch is ranked by the queue delay summed over every flow and hop it served, and a link by the link delay of the hops between two switches. Switch IDs are printed as decimal numbers, so 65535 is 0xFFFF. Note that device time is simulated time. The simulation runs only while a program waits for the device, so the device stands still between two commands. It runs about ten thousand times slower than the device (near 100 device-us per second of wall-clock time), and the two epochs of the capture took 8 s in the run from a clean clone recorded in the Host Program Runs record, section 5. The PHYs answer at MDIO addresses 1 to 8. The terminal of the simulated device lists each program run with the device time of its start and end. The simulation ends at the time that it prints at the start (the end of the traffic and two more epochs, checked once a millisecond), or on Ctrl-C, and a program still on the link then exits with status 8 (link closed). `python3 tb/run.py host_serve` runs the same commands as a test case and compares the files of the capture with the model's.

## 5 Known Issues

Each item has its reason. A target missed here is not eased.

1. The whole shell, LUTs included, is held in its regions in both variants (`doc/floorplan.rst`): each LUT takes the owner of the registers it reaches, sram_a and sram_b are cut to the rows beside their pins, host is (1,2)-(34,45), and the unused block RAM sites of host and the MAC regions are shared with the application. The owner search counts only fabric registers, not I/O registers, so a LUT that drives only I/O registers can still be placed in another unit's region. The block RAM pairs of the sixteen tracker heaps are bound to neighbouring sites at the right edge (rows 46 and 22), so those 32 sites are no longer free for a flow table that grows, and the host's tracker readout path is longer.
2. Variant A closes clk_core with little margin on the switch-ID RTL. In the release 1.4 run (fe04ddd) it keeps 2.5% over 90 MHz on the committed seed 1 (92.28 MHz), 5.2% on seed 3 and 18.2% on seed 4, and misses on seed 2 at 87.74 MHz, where the router left about 13,000 overused arcs for most of its run (first seen on 8d10b27). Seed 2 is expected to fail every release run until a further fix. The worst path of seeds 1 to 3 is the lookup handshake of a lane with the flow table through the host's admit flag, which no register slice breaks yet. Variant B keeps 16% to 21% on all four seeds. Out of context the tracker array keeps only 0.2% to 1.9% over 120 MHz and the host side 5.8% to 9.9%. A run can still stay in strict legalisation, which the time limit turns into a failure.
3. The interface checks rest on assumed external figures (PHY, SRAM, USB bridge, board) and on nextpnr's timing model, which gives the global clock network no delay and a DELAYG a fixed 0.10 ns; the DELAYG step is an assumed 25 ps. Every assumed figure must be replaced by its data sheet or board value (`doc/io_budget.rst`, section 8). RXF# feeds the bridge state machine in the fabric, so its setup margin moves with placement: 1.02 to 2.85 ns over the builds of release 1.4 with the flags' DELAYG at 8 taps, and 0.21 ns on variant B seed 4 of release 1.2 (`doc/io_budget.rst`, section 6). The smallest RGMII margin is the hold of port 3, 0.32 ns on variant A seeds 1, 2 and 4 of release 1.4.
4. flow/check_hold.py matches no clock edges and does not check paths between two outputs of one PLL. Logic outputs without an SDF arc are classed by cell type and pin (Clock and Reset Plan, section 5). On the seed 1 builds of 3e0998e all of them are constants, 133 in A and 81 in B. The SDF has no arc from the write clock of a distributed RAM to its read output, so the check launches each RAM output from its write clock with the smallest write-clock to output delay of the installed Trellis cell timing, 0.706 ns (SDPRAME, grade 8, min column, which has no separate fast corner), and refuses the file unless the SDF's RAM hold figures match it (Clock and Reset Plan, section 5.3). The bound rests on nextpnr's zero-delay global clock network and on Trellis figures that were not compared with the vendor's timing model, and a RAM written on a falling edge would be timed as if on the rising edge. check_io_window does not time paths from a RAM write clock; no RAM output reaches a pad or an I/O register in the seed 1 netlists.
5. fwd_line_rate_b stands for the clock pairing of +100 ppm against -100 ppm by receive offsets of +200 and -200 ppm against the nominal transmit clock, because the testbench cannot offset the reference.
6. Several units are larger than their estimate: the host side measures about 5,900 LUTs against 2,500, the flow table 2,770 against 2,500 with its stash, a tracker about 500 against 400 and a hop lane about 700 against 600. Others are smaller, and the totals stay under the estimate.
7. A write cut by a core reset can still complete in a PHY with every bit that was not sent taken as 1, which can also change its PHY or register address (Interface document, section 5). The FPGA cannot prevent this, because the PHY is not reset with the core. mdio_reset aims its resets with a host-to-master lag of 250 ns measured on a quiet link. The testbench records the frame bit and mdc phase that each reset meets, and the case fails when one misses its aim, but no margin to the phase edges is required, so a change of the lag under 100 ns passes. The MDIO cases read the start pulses and the frame bits at the master's ports, so they cannot run on the netlist, and the PHY model does not see a second driver of its own value in the last 50 ns before a rising edge of mdc.
8. Counter reads lag their events by up to 149 core cycles (Interface document, section 6).
9. The boot from the flash image and the fallback to variant A were not tried on a device. tools/check_flash.py decodes the jump, the CRCs and the next boot address of each image, but what the device does with them rests on the Trellis database and the sysCONFIG usage guide.
10. The testbench runs at 60 to 130 device-us per second, depending on the load, so churn_3000 and swap_full_table take two to two and a half hours each, over the 90 minutes aimed at, and `make full` about two hours (2 h 7 min for release 1.4).
11. Out of context, paths from and to a unit's ports are not timed, so the host's counter select behind the parser's event ports is timed only in the full builds, where it passes.
12. The VLAN IDs do not enter the flow key, because two IDs would grow the key store, the stash and the parser key words by a quarter, beyond the growth of a tenth allowed for the change. Packets of one five-tuple under different tags share one flow index, so two customers that reuse a five-tuple under different outer tags are merged in the histograms, maxima and tracker lists (Specification, section 2.1). vlan_mixed pauses its line-rate stream for the guard time around its swap, and several cases leave frames without a tag where their size has no room for one (most of forwarding_same_flow, the 64-byte frames of fwd_line_rate_b).
13. No top-level case reaches the abort of a frame whose first data word meets a receive FIFO that is still closed after a release, because the FIFO opens 80 ns after the release and that word is written 136 ns after it. The mac_port unit bench takes the path by holding the FIFO's read side in reset 300 ns longer, and checks the abort, the aborted counter and the next frame.
14. After a usb reset the bridge drops every byte until it has read seven sync bytes (0x55) in a row, so the tail of a command cut by the reset no longer runs (reset_usb_tail, review row C40). A usb reset that cuts no record is not seen by the host program, so the commands it sends next are dropped, a one-shot command ends with a lost answer (status 5) and must be run again, and a capture recovers at its next poll; this is documented but not simulated. A usb reset inside the sync bytes also drops the realignment read, which the program reports as a lost answer after 0.5 s. A command already passed to the registers when the usb reset is seen still takes effect with its answer lost, and runs again when resent. Bytes dropped before the sync are not counted in usb_bad_command. An ordinary read of ID still open at a reset can be taken for the realignment answer, so the host must realign again. rec_lost assumes that the host realigns with a read of address 0, and it also flags a readout that starts after power-on before the first such read when the usb domain leaves reset after the core. The command FIFO's read pointer survives a core reset and relies on settling within one core cycle, as a synchronizer does. A command resent after a reset runs twice, which matters only for MDIO: a repeated write is ignored while its transaction runs and otherwise repeats it.
15. The planted-fault scripts of the unit benches run in `make full`, not in CI, where only `tools/faults.py` plants faults; `tests/host/plant_faults.py` (101 planted faults of the host program, about 10 minutes) is run by hand.
16. The FT232H transport was not tried on a device: its calls were run only against the stand-in of the libftdi1 binding (`host/tsa_host/ftdi_standin.py`) and against the real library with no device attached, so the EEPROM set-up, the udev rule and the sustained 5.51 MB/s on a real bus are untried. The stream carries no checksum, so a bit error that keeps the framing is not caught, and a record cut by a usb reset can in rare cases parse as valid records and reach an incomplete file set with wrong words; an EPOCH_END CRC-32 is proposed in the Host Program document, section 6, and the device has none. The simulated cases run in lockstep, so "host behind" cannot be tested in simulation; the full-size replay stands in for the device's 4 KB FT232H buffer with an unbounded backlog. Across a cut record the host program cases compare the program's files with the model's report but not the device stream with the reference (`runs/tests.md`, section 1.3). A second lost poll answer in a row ends the capture. The realignment bound counts losses of step in a row only, so a stream that alternates a clean read with a lost one realigns without end, and every epoch it touches is cut. In an epoch flagged by a usb reset, a record that the device sent whole with a field out of range is dropped like a cut record, so the epoch reads as incomplete. A capture neither empties nor refuses a folder that already holds file sets, so `report` then lists the old ones beside the new. The serve mode of the testbench (`tb/run.py --serve`) removes a socket left at its path without asking and stops up to 1 ms of simulated time after its printed end, and the guide's 1 s EPOCH_PERIOD takes hours per readout in simulation, so the simulated device uses `tests/cases/host_serve/groups.toml`. A flagged readout that lacks its last record is reported as host behind (status 12), so a usb reset that drops that record reads the same way. The small streams of `tests/host/test_model_compare.py` (1 to 64 flows) rarely hold saturated link bins or hops with two IDs, which only the full-size replay exercises. The checker counts an epoch_incomplete of a usb-cut epoch in its COUNTERS record when that record arrived after the reset, which assumes that the loss is counted when the reset is seen.
17. If the next readout starts before EPOCH_END has been granted, EPOCH_END is dropped, and a held EPOCH_BEGIN with it (Specification, section 7.5). A usb reset during that combined record drops both. When an epoch is cut during its KEY records, some list entries cannot be named by a flow key, and the checker compares those lists without flow names.
18. Two requests of different switch IDs that meet one word from two ports leave the ID of the one the engine accepted last, and that order is free (Interface document, section 7); same_word_race accepts either ID for exactly those words and checks the last one against the engine's request log. No case makes two packets of one port meet in flight (their requests reach the engine 456 ns or more apart against an in-flight window of 156 ns), so the fixed order within one lane is checked only for packets that meet a word in turn. A path change that leaves one ID in every bin that the flow touched is not seen, and hop 0 keeps a single ID word. The 5 us and 20 us spacings that make the model's order exact in path_change and switch_id_route_change are chosen, not derived. Every request to an ID word writes its own ID, so an engine that forwarded the count without the ID would give the same words, and neither the cases nor the pipeline model can see that fault; the pipeline model carries two IDs and one maxima code. The recovery of one saturated link bin rests on every packet binned at a hop making exactly one queue-bin and one link-bin request, which was checked by reading the RTL and is exercised by link_saturation and the overload invariants.
19. The switch ID widens the lane requests by 17 bits, so the RMW arbiter grows by 24.5% (387 to 482 LUTs) and engine_path by 13.4% out of context, and the parser keeps its hop slots in a fourth block RAM (146 DP16KD in A, 134 in B, against 148 estimated for A) (`runs/units.md`).
20. The host unit-bench mutant allocation_of_other_tag (`tb/unit/host/mutants.sh`) was written for the readout order of release 1.2. With COUNTERS ahead of the KEY records its bench stops before its checks, which counts as not caught, so the mutants_host step of `make full` fails (13 of 14 caught in the release 1.3 and 1.4 runs, "tb_host_top did not reach its checks"). The mutant has to be redrawn for the new order.
21. Several timing rules of the Specification were derived by reading the RTL and were not simulated: the six receive clock cycles that a frame needs after its last byte to be counted whole and the nine to be forwarded whole (Specification, sections 8 and 10), which rest on the latency of the IDDRX1F simulation model; the 20 core cycles by which the last clear writes can follow init_done, and that no request reaches those words that early, which was argued from the pipeline depth and not proven for every EPOCH_PERIOD and clear span (Specification, section 7.6). The flow tables empty tag 0 twice after a reset, because the table leaves reset one cycle after the clear request, which delays init_done by 1,025 core cycles when the tables outlast the bank clear (CLEAR_SPAN_LOG2 of 10 or less, test values only). The RTL was left as it is. The receive MAC appears to take gaps shorter than the 8 bytes stated, and no case checks them. Whether a port dropped by its clock monitor within a few core cycles of a frame's status word can still abort that frame was not settled.
