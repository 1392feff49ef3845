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
| `models/rgmii_phy.sv` | PHY receive side with its own ppm offset and phase, transmit capture | transmit preamble, IFG of 8 bytes or more, transmit on a receive-only port, unknown TX_CTL |
| `models/zbt_sram.sv` | 1M x 36 pipelined ZBT SRAM, random initial contents | bus contention, unknown control or write data, setup and hold, reads of never-written words |
| `models/usb_host.sv` | Synchronous 245 FIFO host, 60 MHz clock, 1 KB transmit buffer drained in 512-byte packets | contention while OE# is low, unknown strobes, transfers during a usb reset, ID value, record framing |
| `models/mdio_phy.sv` | Clause 22 management side of the PHYs at addresses 1 to 8, registers 0 to 4, 9 and 31 as in `model/reference.py`, held at their reset values while phy_reset_n is low, read data undefined until 300 ns after the rising edge of mdc | preamble of 32 ones, start and opcode, turnaround, mdc high and low of 160 ns and period of 400 ns, mdio setup and hold of 10 ns, unknown mdc or mdio, contention |

Receive data changes a quarter period before and after each RXC edge, as from a PHY with internal delay. The default offsets are +37, -58, +81, -23, +64, -91, +12 and -45 ppm for ports 0 to 7, and `ppm` events change them. The SRAM drives its read data weakly and inverts it for 1 ps in the middle of the data window, so a strong FPGA driver is found even when both drive the same word.

The assumed SRAM figures are given in the next table. The FPGA output delay is not modelled on the way in, because address, control and clock leave through the same kind of output cell. On the way back the read data is delayed by the clock output delay and both traces.

| Figure | Value | Plusarg |
|---|---|---|
| Clock to output | 3.4 ns | `+sram_tco_ps` |
| Output hold | 1.0 ns | `+sram_toh_ps` |
| Input setup | 1.4 ns | `+sram_tsu_ps` |
| Input hold | 0.4 ns | `+sram_th_ps` |
| Return path | 4.45 ns | `+sram_board_ps` |

## 3 Running

`tb/run.py` builds the Verilator model once per variant and clear span under `build/tb/` and runs cases into `build/tb/run/<name>/`. It sets SRAM_PHASE to 42 unless `--sram-phase` says otherwise. It prints one line per case and ends with `N passed, M failed`. A case that cannot be built, run or checked counts as failed.

| Command | Purpose |
|---|---|
| `python3 tb/run.py --variant both --jobs 4` | CI cases in both variants, four simulations at a time |
| `python3 tb/run.py smoke_short` | one case, variant A |
| `python3 tb/run.py --coverage` | line coverage, merged into `build/tb/coverage/` |
| `python3 tb/run.py --netlist` | smoke case on the `synth_ecp5` netlist with the yosys cell models |
| `python3 tb/run.py --icarus --variant both` | four-state run of the first 20 us of the smoke case under Icarus Verilog |

The Icarus run clears only 2^10 words per half (CLEAR_SPAN_LOG2 = 10) to stay short, and it checks every control output for unknown values from 20 us on. It cannot force reset requests, so its case must have no reset events. The case folder may set `variant`, `clear_span_log2`, `drain_ns`, `tb_check_unwritten` and `tb_plusargs` in `case.json`. The run ends when the host has passed END, every command has its answer, no epoch readout is open and the link has been quiet for 20 us. A run that has not ended 5 ms after the last case time is a time-out.

After every reset event the host model issues a read of ID in the first usb cycle that the bridge can accept, and a PHY whose next frame is due within 1 us of the release sends it at once. The answers to these reads go to `usb_injected.txt`, so `usb_rx.txt` holds only the case traffic.

## 4 Design Probes

The testbench relies on the hierarchical paths below. Each one is a macro at the top of `tsa_tb.sv` and can be overridden with `--define`.

| Macro | Default path | Use |
|---|---|---|
| `TSA_RESETS` | `dut.u_resets` | forcing `rst_req_core`, `rst_req_tx`, `rst_req_usb`, `rst_req_rx[7:0]` |
| `TSA_SWAP_TAG` | `dut.u_host.current_tag` | a change with the core out of reset is a swap, logged with the new tag |
| `TSA_INIT_DONE` | `dut.u_host.init_done` | init_done after a core reset |

The netlist run has no reset forcing. Its swap and init_done probes are left out unless the escaped netlist names are given, for example `--define 'TSA_SWAP_TAG=dut.\u_host.current_tag '`.

## 5 Run Folder

The testbench writes the files below into the run folder.

| File | Content |
|---|---|
| `usb_rx.txt` | `<time_ns> <hex>` for every byte from the device, STATUS polls before t0 with negative times |
| `usb_injected.txt` | bytes of the answers to the reads issued after resets |
| `events_out.txt` | `<time_ns> init_done`, `<time_ns> swap <tag>`, `<time_ns> ERROR <text>` |
| `tx<p>.txt` | variant B, ports 4 to 7: `<start_ns> <txer> <hex>`, bytes after the SFD, txer 1 when TX_ER was seen |
| `port<p>_sent.txt` | `<start_ns> <line> full` or `cut` for every frame sent |
| `sram_a.txt`, `sram_b.txt` | cycles, reads and writes per half of the word address from t0 |
| `sim.log`, `check.log` | simulator and checker output |
