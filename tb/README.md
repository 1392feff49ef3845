# Top-Level Testbench

## 1 Testbench

The testbench `tsa_tb` instantiates `tsa_top` with its board: the 25 MHz reference, eight RGMII PHY models, two ZBT SRAM models and the host side of the USB FIFO bridge. It plays one case folder of `tests/cases/` and writes a run folder that `python3 -m model.check` compares with the reference model. Every model check reports an `ERROR` line in `events_out.txt`, and the simulator then exits with a non-zero code.

Time zero of a case (t0) is the instant at which the host model first reads STATUS.init_done as 1. All case times and all times written to the run folder are in nanoseconds from t0. The ECP5 primitives that the RTL instantiates are replaced by behavioral models of the same name, so the RTL carries no simulation switch.

## 2 Models

The models and their checks are listed in the next table.

| File | Model | Checks |
|---|---|---|
| `models/ehxplll.sv` | EHXPLLL, outputs from the divider and phase parameters, LOCK after 64 reference cycles | none |
| `models/iddrx1f.sv` | IDDRX1F, both samples of a period leave on the next rising edge | none |
| `models/oddrx1f.sv` | ODDRX1F, D0 in the high half and D1 in the low half | none |
| `models/bb.sv` | BB bidirectional pad | none |
| `models/trellis_io.sv` | TRELLIS_IO, netlist runs only | none |
| `models/dp16kd.sv` | DP16KD block RAM, netlist runs only, in the modes that synth_ecp5 uses here | stops the run on any other mode |
| `models/rgmii_phy.sv` | PHY receive side with its own ppm offset and phase, transmit capture on transmitting ports | transmit preamble, IFG of 8 bytes or more, TX_CTL asserted or unknown on a receive-only port, unknown TX_CTL |
| `models/zbt_sram.sv` | 1M x 36 pipelined ZBT SRAM, random initial contents | bus contention, unknown control or write data, setup and hold, reads of never-written words |
| `models/usb_host.sv` | Synchronous 245 FIFO host, 60 MHz clock, 1 KB transmit buffer drained in 512-byte packets | contention while OE# is low, unknown strobes, transfers during a usb reset, reads after the third usb edge of a core reset, answers that do not match the oldest open command in kind and address, realignment reads not answered, ID value, record framing |
| `models/mdio_phy.sv` | Clause 22 management side of the PHYs at addresses 1 to 8, registers 0 to 4, 9 and 31 as in `model/reference.py`, held at their reset values while phy_reset_n is low, read data undefined until 300 ns after the rising edge of mdc, frame state kept through a core reset | preamble of 32 ones after the end of the previous frame, start and opcode, turnaround, mdc high and low of 160 ns and period of 400 ns, mdio setup and hold of 10 ns, unknown mdc or mdio, contention while a read answer may be driven, released bits after a core reset cuts a frame |

The PHY model probes mdio every 5 ns from each rising edge of mdc in a read from the turnaround on, driving 0 for 1 ps and then releasing the line for 1 ps, and checks every other change of mdio while it drives. This finds a second driver of either value in two-state simulation, where Verilator resolves two drivers as an OR. The probes stop 50 ns before the next rising edge, clear of the instant at which the master takes the bit, and after the last bit they stop at the release 298 ns after the edge. The FPGA's core reset does not reach the PHYs, so a frame that it cuts goes on with the following bits. From the cut on, the model checks that those bits read as the released 1 instead of checking the frame format, and it takes a cut write whatever its turnaround bits. `unit/models/tb_mdio_phy.sv` (run by `tb/unit/run_all.sh`) plays frames with a second driver at 60, 211, 260 and 310 ns after a rising edge, a preamble of 31 ones, cut writes and cut reads, and requires each check to fire or stay quiet as it should.

Receive data changes on each RXC edge through a nonblocking assignment, so the IDDRX1F samples the value of the previous half period. The I/O models have no setup or hold time, so this gives the same samples as a PHY with internal delay and needs half the time steps. A receive-only port is checked whenever TX_CTL changes. A transmitting port is sampled 2 ns after each TXC edge. The default offsets are +37, -58, +81, -23, +64, -91, +12 and -45 ppm for ports 0 to 7, and `ppm` events change them. The SRAM drives its read data weakly and inverts it for 1 ps in the middle of the data window, so a strong FPGA driver is found even when both drive the same word.

A `preload` event (`<time_ns> preload a:<address> <value>`, address in hex and the 36-bit value in decimal) sets one word of SRAM A or B without a bus cycle. link_saturation uses it to start a link bin a few counts below 0xFFFFF, because a million packets would take 0.7 s of device time. The reference sets the same word at the same time, so a preload must fall after init_done and while no RMW of the word is in flight.

The assumed SRAM figures are given in the next table. The FPGA output delay is not modelled on the way in, because address, control and clock leave through the same kind of output cell. On the way back the read data is delayed by the clock output delay and both traces.

| Figure | Value | Plusarg |
|---|---|---|
| Clock to output | 3.4 ns | `+sram_tco_ps` |
| Output hold | 1.0 ns | `+sram_toh_ps` |
| Input setup | 1.4 ns | `+sram_tsu_ps` |
| Input hold | 0.4 ns | `+sram_th_ps` |
| Return path | 4.45 ns | `+sram_board_ps` |

## 3 Running

`tb/run.py` builds the Verilator model once per variant and clear span under `build/tb/` and runs cases into `build/tb/run/<name>/`. It sets SRAM_PHASE to 38 unless `--sram-phase` says otherwise. It prints one line per case and ends with `N passed, M failed`. A case that cannot be built, run or checked counts as failed.

| Command | Purpose |
|---|---|
| `python3 tb/run.py --variant both --jobs 4` | CI cases in both variants, four simulations at a time |
| `python3 tb/run.py smoke_short` | one case, variant A |
| `python3 tb/run.py --coverage` | line coverage, merged into `build/tb/coverage/` |
| `python3 tb/run.py --netlist` | smoke case on the `synth_ecp5` netlist with the yosys cell models |
| `python3 tb/run.py --icarus --variant both` | four-state run of the first 20 us of the smoke case under Icarus Verilog |
| `python3 tb/run.py host_capture_vlan --host-program DIR/host/tsa.py` | a host program case with the program of another tree (section 9) |

The netlist run synthesizes each variant with a clear span of 12 into `build/tb/netlist/` and reuses a netlist whose sources and script have not changed. Its run folder is `build/tb/run/smoke_short_<variant>_netlist/`.

The Icarus run clears only 2^10 words per half (CLEAR_SPAN_LOG2 = 10) to stay short, and it checks every control output for unknown values from 20 us on. It cannot force reset requests, so its case must have no reset events. The case folder may set `variant`, `clear_span_log2`, `drain_ns`, `tb_check_unwritten` and `tb_plusargs` in `case.json`. The run ends when the host has passed END, every command has its answer, no epoch readout is open and the link has been quiet for 20 us. A run that has not ended 5 ms after the last case time is a time-out.

After every reset event the testbench queues a read of ID, and a PHY whose next frame is due within 1 us of the release sends it at once. After a usb or core reset the host model realigns as the Interface document, section 3, describes, with seven sync bytes (0x55) ahead of its read of ID. It also sends them before its first command after power-on. From the assertion on it holds the script, drops its partial record and keeps the unanswered commands. It discards the bytes it receives up to the answer of the queued read of ID, then sends the kept commands again and goes on with the script. After the other resets the read of ID is an extra command. The discarded bytes, records cut by a reset and the answers to extra reads go to `usb_discarded.txt`. Every record is held until it is complete, so `usb_rx.txt` holds whole records and exactly one answer for each command of the case. Section 8 gives the transfers that are placed in the first cycle after a release.

## 4 Design Probes

The testbench relies on the hierarchical paths below. Each one is a macro at the top of `tsa_tb.sv` and can be overridden with `--define`.

| Macro | Default path | Use |
|---|---|---|
| `TSA_RESETS` | `dut.u_resets` | forcing `rst_req_core`, `rst_req_tx`, `rst_req_usb`, `rst_req_rx[7:0]`, and watching `rst_core_n`, `rst_tx_n`, `rst_usb_n`, `rst_rx_n[7:0]` with their clocks (section 8) |
| `TSA_SWAP_TAG` | `dut.u_host.current_tag` | a change with the core out of reset is a swap, logged with the new tag |
| `TSA_INIT_DONE` | `dut.u_host.init_done` | init_done after a core reset |
| `TSA_MDIO` | `dut.u_host.u_mdio_master` | the start input, busy (status bit 31), reset and mdc of the MDIO master, for `mdio_starts.txt` and `mdio_resets.txt` |
| `TSA_BANK_A`, `TSA_BANK_B` | `dut.u_bank_a`, `dut.u_bank_b` | the request handshake of each update engine, for `rmw_ids.txt` |

The netlist run has no reset forcing and no MDIO probe. Its swap and init_done probes use the escaped netlist names `dut.\u_host.current_tag ` and `dut.\u_host.init_done ` (the trailing space ends the name). A `TSA_SWAP_TAG` given with `--define` drops both defaults, so `TSA_INIT_DONE` must then be given too.

## 5 Run Folder

The testbench writes the files below into the run folder.

| File | Content |
|---|---|
| `usb_rx.txt` | `<time_ns> <hex>` for every byte from the device, STATUS polls before t0 with negative times |
| `usb_discarded.txt` | bytes discarded while realigning after a usb or core reset, records cut by a reset and answers to the extra reads after the other resets |
| `events_out.txt` | `<time_ns> init_done`, `<time_ns> swap <tag>`, `<time_ns> ERROR <text>` |
| `mdio_starts.txt` | `<time_ns> <cycles>` for every start pulse that the MDIO master samples, with the number of core cycles for which busy had been low (1 in the first cycle after it fell, 0 while busy) |
| `mdio_resets.txt` | `<time_ns> <bit> <low or high> <ns>` for every core reset, at the first core edge that the MDIO master sees in reset: the frame bit (mdc rises since the start that the master took, less one in a high phase, or -1 outside a started frame), the mdc level and the time since the last mdc edge or the start. A case with `mdio_reset_aims` in `case.json` fails each reset whose bit and level differ from its aim |
| `resets.txt` | `<time_ns> <domain> <item>` with the time to the picosecond, for every domain release after t0 (section 8) |
| `tx<p>.txt` | variant B, ports 4 to 7: `<start_ns> <txer> <hex>`, bytes after the SFD, txer 1 when TX_ER was seen |
| `port<p>_sent.txt` | `<start_ns> <line> full` or `cut` for every frame sent |
| `sram_a.txt`, `sram_b.txt` | cycles, reads and writes per half of the word address from t0 |
| `sram_a_bins.txt`, `sram_b_bins.txt` | `<start_ns> <cycles> <reads> <writes>` per 10 us bin from t0, commands counted on the edge that samples them (`+sram_bin_ns` sets the bin) |
| `rmw_ids.txt` | with `+rmw_ids`, `<time_ns> <bank> <address> <id>` for every request with a switch ID that an engine accepts |
| `sim.log`, `check.log` | simulator and checker output |
| `program_link.txt` | host program cases: `<time_ns> connect`, `quit`, `closed by ...` and `W <hex bytes>` for every write of the program (section 9) |
| `program_rx.txt` | host program cases: `<time_ns> <hex>` for every byte delivered to the program, a `# connect` line ahead of each run |
| `program/`, `program<n>/` | host program cases: `program.log` (command line, output and errors), `out/` (the program's files) and `model/` (the model's files) of each run |

## 6 Full-Length Cases

The full-length cases are written by `python3 -m model.gen <name> --out <folder>` at run time and are not kept in `tests/cases/`. They build with CLEAR_SPAN_LOG2 = 20, so each run first spends about 23 ms of simulated time on the clear and takes 18 to 30 minutes.

| Case | Variant | Traffic | Checks |
|---|---|---|---|
| `rate_256b_5hop`, `rate_448b_8hop` | A | the two rate points at line rate on eight ports for 3 ms | all exact, `overload_drop` zero |
| `parity_256b_5hop`, `parity_448b_8hop` | A | the rate points with flows of even index only, so an eight-hop packet puts 12 of its 23 RMWs in bank 1 | all exact, `overload_drop` zero |
| `overload_sustained` | A and B | 114-byte frames with eight narrow hops at line rate on every port for 1.2 ms across the first swap, four flows per port | overload invariants |
| `fwd_line_rate_b` | B | 64-byte and 2,048-byte frames back to back on ports 0 to 3 for 3 ms, at +200 ppm on ports 0 and 1 and -200 ppm on ports 2 and 3 | all exact, forwarding latency from the PHY records |

The transmit and core clocks come from the nominal 25 MHz reference, so a receive offset of +200 ppm stands for a receive clock at +100 ppm against a transmit clock at -100 ppm. The forwarding check of every variant B case takes the input times from `port<p>_sent.txt` and the output times from `tx<p>.txt`, and prints the smallest and largest added latency of each port.

A case with `"epoch_check": "overload"` in `case.json` is checked by `model/overload.py`, because the model cannot tell which frames find no descriptor slot. Each port must have its own flows, and every frame must be good telemetry with non-negative delays. The comparisons are listed in the next table.

| Item | Rule |
|---|---|
| Port balance | telemetry frames offered equal the packets binned for the flows of the port plus `overload_drop`, and `telemetry_ok` equals the packets binned |
| MAC counters | `rx_frames`, `rx_bytes`, status errors, `aborted` and `clock_lost` exact for every port |
| Ports not analyzed | no classification and no `overload_drop` |
| Epochs | EPOCH_BEGIN number, tag and flags, KEY indices 0 to n-1 naming distinct offered flows that each binned a packet, BANKS records for the eight hops of every flow, and no more packets binned by the end of an epoch than were offered before the swap that closes it |
| Whole packets | per flow and hop, the queue bins and the link bins sum to the packets binned at hop 0, hop 0 has no link counts, spare words are zero |
| Bins | per flow, hop and bin, the counts summed over the epochs so far are no more than the offered packets in that bin that ended before the swap closing the epoch |
| Maxima | each maximum code is the code of an offered packet whose delay lies in the top nonzero bin |
| Trackers | min-heap order, entries equal to the smaller of 64 and the packets binned in the group, each entry an offered packet whose bins and maxima show in its flow, and no more binned packets left out of a full heap than offered packets at or below its smallest entry |
| Global counters | `rmw_0` and `rmw_1` from the binned packets at each hop and the flow index parity, `readout_words` from the KEY records, `epochs` from the swaps, the others zero except `forwarded_0` and `forwarded_1`, which are not compared |
| Snapshots | no counter word of a COUNTERS record or of the final reads is below its previous value, and `rx_frames` lies between the frames ended before the swap and those started before the record |
| Registers | every other register read exact |

`tools/bank_load.py <case_dir> <run_dir>` reports the occupancy of each bank (read and write commands over cycles) over the whole bins between the first preamble and the end of the last frame, so the idle tail is left out. A readout inside that window is counted with the rest. `--begin-ns` and `--end-ns` set the window by hand, for example to leave out the admission of the parity cases, which ends 80 us after t0. The report also gives the occupancy over 70% of the cycles, which is how the SRAM Load derivation counts, and the occupancy that the RMWs of the model imply for the frames inside the window. It fails when a bins file is missing or unparsed or when a bank did not count 90 M cycles per second.

## 7 Run Time

Most of the run time goes to the Verilator scheduler and its trigger evaluation, which run on every time step, and only a small share to the design logic. The eight receive clocks with their own ppm offsets set most of the time steps. The RTL model and the Verilator runtime are compiled with -O3 (OPT_FAST and OPT_GLOBAL) instead of the default -Os. A model built with `--threads 2` ran about four times slower in wall-clock time, because each time step carries little design work and the threads synchronize on every one.

The flat netlist is compiled at -O0 with its functions split (`--output-split-cfuncs`), because the optimizer takes most of its build time. It then builds in about 8 minutes for variant A, against about 40 at -Os, and simulates 2 to 3 device-us per second, so the smoke case takes about 10 minutes. The block RAMs of the netlist need `models/dp16kd.sv`, because the DP16KD of the yosys cell library has no behaviour and reads zero.

The rates measured before and after these changes are given in the next table. Each pair was run one after the other on the same loaded machine, variant A.

| Case | Clear span | Device time | Before | After |
|---|---|---|---|---|
| `smoke_short`, whole case | 12 | 1353 us | 38.5 us/s | 79.7 us/s |
| `flows_4096`, first 6 ms (SRAM clear) | 20 | 6000 us | 23.7 us/s | 56.3 us/s |

The whole `flows_4096` case (variant A, clear span 20, 393 ms of device time) passed in 3862 s, at 101.8 us/s. At that rate `churn_3000` and `swap_full_table` would need about 105 and 100 minutes, and more if their heavier traffic slows the steps. They were not run.

Every run has a wall-clock limit of `--wall-timeout` seconds (3600 by default), so the full-size cases must raise it (the `flows_4096` run used 20000).

## 8 Domain Resets

A reset event forces the request net of one domain (section 4) and releases it after the given time. The testbench watches the synchronized reset of every domain. The release edge is the domain clock edge at which that reset goes high, and the first cycle of the domain ends at the next edge of the same clock. `resets.txt` gets the items listed in the next table.

| Item | Written |
|---|---|
| `release` | at the release edge |
| `first ...` | at the end of the first cycle, with the port signals seen in it |
| `offer ...` | for the transfer placed in the first cycle, when it is in place |
| `open ...` | when a FIFO port behind the domain is ready again |
| `accept ...` | at the first transfer of each kind after the release, for a read with the place of the byte in its command (0 to 6, or -1 for a sync byte or a byte of a host program) |
| `forward ...` | in variant B, at the start event of a frame offered at a receive release of ports 0 to 3, with the state of both forwarding FIFOs |

The transfer placed in the first cycle of each domain and its checks are given in the next table. A case names the domains whose releases must carry an offer in `first_cycle` of `case.json`, and `model/check.py` fails when an offer is missing. The release of the tx domain cannot meet a transfer that is already waiting behind it, because a reset empties both sides of every FIFO at its edge and each side stays closed until the reset handshake (Specification, section 11.3) has passed. The command FIFO is the exception, because only a usb reset empties it, so the core release meets the commands that waited in it through the reset.

| Domain | Transfer in the first cycle | Placement | Checks |
|---|---|---|---|
| usb | RXF# low with 0x55, the first sync byte of the realignment, or with the rest of a command cut by the reset | sync bytes and read queued three usb cycles after the assertion | no transfer from the second usb edge after the assertion to the first edge after the release, every realignment read answered, with `first_txe_low` in `case.json` TXE# low in the first cycle, with `usb_tail_aims` in `case.json` the place of the first byte read after each release equal to its aim |
| core | RXF# low at the first core edge, with the read of ID or the rest of a burst waiting, and the commands kept in the command FIFO offered to the parser (`command_valid` in the `first` line) | read queued eight usb cycles after the assertion | no read from the fourth usb edge of the reset to the release, every realignment read answered |
| rx n | first preamble byte of the frame due at the release, in the MAC byte register | request released 1 ps after an RXC rise, so the PHY starts the frame at the next rise and the byte reaches the MAC at the release edge | byte in place, the frame compared like any other, a frame played wholly inside the reset not received, in variant B one start event with both forwarding FIFOs closed and no copy of the frame |
| tx, variant B | start event of the frame due on port 0, at the write port of the forwarding FIFO | frame started first, request released 1 ps after the TXC rise that follows its first preamble byte | event written at the first RXC edge after the release, no copy of the frame while the FIFO is closed, TX_CTL low from the third TXC edge after the assertion to the second after the release |

The usb strobes leave I/O flops, so a transfer seen at an edge was set up at the edge before it. A read burst into a core reset ends by the third usb edge after the assertion, because the bridge takes the core reset through two usb flops and the strobe leaves an I/O flop. The forwarding FIFOs of a receive port are reset with it, so they are still closed when the start event of the frame in the first cycle reaches them one RXC cycle after the release.

The monitors read the following design nets besides those of section 4: `dut.u_host.u_usb_bridge` (`fifo_valid`, `reg_valid`, `reg_write`, `reg_addr`), `dut.g_port[p].u_mac` (`u_mac_rx.rx_dv`, `u_mac_rx.rx_byte`, `u_mac_rx.frame_start`, `u_fifo.wready`, `u_fifo.wpush`, `fifo_rvalid`, `fifo_rready`) and, in variant B, `dut.g_port[p].g_forward.u_forward` (`in_frame_start`, `rx_data_ready`, `rx_event_ready`, `tx_event_valid`). The netlist and Icarus runs build without them.

## 9 Host Program Cases

In a host program case, `host/tsa.py` drives the USB host model instead of the `host.txt` script. The program's simulated transport (`--sim PATH`) connects to a socket served by `dpi/usb_socket.cpp`, a DPI-C server in the Verilator build (define `TSA_USB_SOCKET`). The script of the case runs first, usually the register set-up at t0, and must end before the hand-over. The program takes the link at `open_ns` after t0, and from then on the host model sends only what the program writes. The Icarus build has no socket and runs as before.

The link runs in lockstep. The simulation stops whenever the program is not waiting in a read, so the program sees only device time and its speed does not change the run. The messages are those of the Host Program document, section 1, and are handled as given in the next table.

| Message | Testbench action |
|---|---|
| `W` + length + bytes | bytes queued for the FT232H receive FIFO, in order behind earlier ones |
| `R` + limit + timeout_ps | simulation runs on until the FT232H buffer holds a byte or timeout_ps has passed, checked at every usb_clk edge, then `D` with at most limit bytes |
| `Q`, or the socket closing | the run of this program ends, and the next program run connects |
| (time `close_ns` reached) | `E` sent, link closed |
| (simulation ends) | `E` sent if the link is still open |

Bytes that the FPGA writes collect in a 4,096-byte FT232H buffer, and TXE# is high while it is full. The model's own checks of the link stay on, but it matches no answer to a command once a program has held the link, because the program matches its own. Before the hand-over the model drains its buffer as in scripted cases, and the bytes still in it at the hand-over are not delivered. After the last program run, or once the link is closed, the model drains its buffer again as in scripted cases, and the run ends when no record and no readout is open and the link has been quiet for 20 us, so a readout in flight still ends whole in `usb_rx.txt`. A send to a program that has gone does not raise SIGPIPE. The model sends no read of ID after a reset while the program holds the link, because the program realigns on its own.

The program settings of `case.json` are listed in the next table. A single run can be given directly under `program` or as a list under `runs`. The words `{out}`, `{case}`, `{run}` and `{variant}` (0 or 1) in `args` and `{variant}` in `output` are replaced.

| Key | Meaning |
|---|---|
| `open_ns` | hand-over time after t0 |
| `close_ns` | time after t0 at which the testbench closes the link |
| `args` | program arguments after `--sim PATH` |
| `exit` | expected exit status (Host Program document, section 7) |
| `output` | regular expressions that must match lines of the program's output |
| `files` | compare the program's file set with the model's |
| `tool` | another client instead of `host/tsa.py`, for example `tests/sim/usb_socket_client.py` |
| `period_after_reset_ns` | the epochs after the last core reset, from init_done, must last this long (within 20 ns) |
| `model_check` | check the device stream against the reference model with `model.check` |
| `rows` | per run, rules with `file` (relative to the program's output folder), `where` (column values) and `count`. The CSV file must hold exactly `count` rows with those values, and the counts are written to `rows.txt` of the run |

The runner starts the simulation, waits for its socket, then runs each program in turn with the Python that runs `tb/run.py`, and waits for the simulation to end. The case passes when the testbench passes and every run has its exit status and output. For `files`, `model/report.py` writes the model's file sets of the bytes that the testbench delivered to that run, taken as the Host Program document, sections 4, 6 and 8, gives it and decoded by the model's own decoder. The rules are as follows.

* The stream starts after the first answer of ID. READ_DATA and WRITE_ACK records are left out, and every other byte counts as a readout byte, so the offsets of epochs.csv are readout byte offsets.
* At an unknown type byte the record taken last in an open readout is dropped, and the bytes up to the next answer of ID are skipped, counted as readout bytes. A readout stays open across this realignment.
* A TRACKER, KEY, BANKS or COUNTERS record of an open readout with a field out of range (a BANKS word above 36 bits) is dropped, with the EPOCH_BEGIN taken right before it, and the bytes after it up to the next answer of ID are skipped, counted as readout bytes.
* Records outside an open readout are skipped.
* A file set is written for a whole readout, and for one with flags bit 0 that keeps the order of the readout with records left out. Every other readout has none.

Every file except `summary.txt` must match word for word, and the folder lists must be equal. begin_ns and end_ns of epochs.csv are known to the program alone, so they are only required to be given and in order.

For `model_check`, the runner writes a case folder `model_case/` into the run folder, with the files of the case and a `host.txt` that holds the scripted commands, every command of the programs at the time its first byte reached the model (from `program_link.txt`) and END when the last program left the link. `model.check` then compares the whole device stream of `usb_rx.txt` with the reference, the answers to the program's commands included. The reference takes a register read anywhere within 5 us of its command and answer, so a read that follows two writes of its register within 5 us can be judged wrong. The program therefore takes the link 12 us after t0, clear of the scripted set-up, and its own read-back follows each write within 0.4 us, while the write before it lies further back. After a reset that cuts a record, the host model skips the bytes up to the answer to the program's read of ID, so `usb_rx.txt` stays parseable, but the answers skipped with them are missing. host_usb_reset therefore has no model check.

The cases are written by `model/gen.py` and are listed in the next table, each run in both variants.

| Case | Program runs | Checks |
|---|---|---|
| `host_socket_smoke` | the smoke client reads ID three times | exit status 0, device time never going back |
| `host_open_streaming` | `info` from 30 us into readout 0 | exit status 0, the ID of the variant, model check |
| `host_registers` | `config` of the short EPOCH_PERIOD, four group rules and GROUP_ENABLE, `reg`, `phy write` and two `phy read` | exit status 0 each, values read back, model check |
| `host_capture_vlan` | `capture --epochs 3` of frames with none, one or two VLAN tags | exit status 0, three file sets, model check |
| `host_core_reset` | `capture --epochs 3 --config` across a core reset 250 us after the first swap | exit status 11, three file sets, the two epochs after the reset at the configured period, model check |
| `host_usb_reset` | `capture --epochs 2` across a usb reset inside a BANKS record of readout 0 | exit status 9, the file sets of readout 0, incomplete, and readout 1 |
| `host_read_only_close` | `reg` write of STATUS, then `capture` until the link closes 100 us after the second swap | exit status 7, then 8 with two file sets, model check |

The fourteen runs simulate 312 to 2,066 device-us each. In the CI set of 6f6cc70 (`python3 tb/run.py --variant both --jobs 3 --misses tests/known_misses.txt`, 338 s for all 59 runs with both builds) they took 176 s one after another, so at `--jobs 4` they add about 45 s to a minute to CI, and they share the two builds with the scripted cases. The rates of 60 to 105 device-us/s printed for them include the start of the simulation and of every program run, so the shortest cases show the lowest.

`--serve CASE` simulates one case for trying the program by hand, without checks. The runner builds the model with the socket, starts the case, prints the socket path (`--socket PATH`, or a new temporary one) and keeps the link open for one program run after another. The hand-over is at `open_ns` of the case, or at the END of its script. The run stops without error at the first check of the testbench, once a millisecond of simulated time, past the end of the traffic and drain of the case (or `--timeout-ns`), and `E` is sent to a program still on the link. Ctrl-C also stops it, and the runner then removes the socket. Testbench errors are printed as they occur. A failed build, a socket that never opens within 120 s and a testbench error end the runner with status 1. The link waits up to a week for the next program. `host_serve` is written for this and is not in the CI set. It has 16 epochs of traffic and a `groups.toml` for its short EPOCH_PERIOD. As a case it runs the commands of the README section "Trying the Program on the Simulated Device".
