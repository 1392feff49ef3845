# Units Timed Alone

Each unit was synthesized alone and placed and routed out of context, with the target a third above its clock: 120 MHz for the 90 MHz core units, 166 MHz for the 125 MHz units and 80 MHz for the 60 MHz USB side. The commands were:

    yosys -p "read_slang rtl/tsa_pkg.sv <unit files> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json <unit>.json --freq <target>

The runs were made on the unit sources as first committed: the parser, lane and event arbiter in 5fe69be, the shell in 56fc791, the engine and controller in e4714f2, the flow table and trackers in 58fbeb8 and the host side in c70747b (the host side before its later readout and counter changes). The results are listed in the next table. LUT4 and CCU2C are yosys cell counts, and a CCU2C holds two LUTs.

| Unit | LUT4 | CCU2C | FF | DP16KD | Target | Achieved |
|---|---|---|---|---|---|---|
| parser | 639 | 84 | 1,025 | 3 | 120 MHz | 164.7 MHz |
| hop_lane | 509 | 67 | 846 | 0 | 120 MHz | 203.6 MHz |
| lane_event_arbiter | 1,243 | 0 | 140 | 0 | 120 MHz | 178.3 MHz |
| rmw_arbiter | 391 | 0 | 14 | 0 | 120 MHz | 191.5 MHz |
| update_engine | 390 | 37 | 938 | 0 | 120 MHz | 197.7 MHz |
| update_engine, idle-cycle schedule | 567 | 37 | 1,183 | 0 | 120 MHz | 163.8 MHz |
| rmw_arbiter with update_engine | 768 | 37 | 1,469 | 0 | 120 MHz | 175.9 MHz |
| rmw_arbiter with update_engine, idle-cycle schedule | 961 | 37 | 1,197 | 0 | 120 MHz | 150.1 MHz |
| sram_bank, idle-cycle schedule, pins in I/O cells | 689 | 37 | 1,828 | 0 | 120 MHz | 173.2 MHz |
| sram_ctrl | 96 | 0 | 370 | 0 | 120 MHz | 338.0 MHz |
| flow_table | 1,567 | 36 | 1,150 | 70 | 120 MHz | 153.3 MHz |
| flow_table with the stash | 2,698 | 36 | 2,111 | 70 | 120 MHz | 136.9 MHz |
| tracker_array | 5,082 | 1,411 | 6,835 | 32 | 120 MHz | 129.9 MHz |
| host_top, core side | 3,511 | 890 | 3,892 | 3 | 120 MHz | 123.9 MHz |
| host_top, USB side | (same) | | | | 80 MHz | 140.7 MHz |
| mac_port, receive clock | 315 | 54 | 416 | 1 | 166 MHz | 207.0 MHz |
| mac_port, core side | (same) | | | | 120 MHz | 184.4 MHz |
| async_fifo | 91 | 0 | 125 | 1 | | |
| rgmii_tx | 204 | 0 | 60 | 0 | | |

The rows marked with the stash, the idle-cycle schedule or the I/O cells were
run on the later RTL of those changes (the flow table with the placer of
runs/units.md and with the default placer, 136.9 and 137.4 MHz). sram_bank
cannot be placed fully out of context, because its I/O cell flops need pins,
so it was placed with its SRAM pins on the sites of bank A and the other
ports unconstrained.

Notes on these figures:

* mac_port could not be placed fully out of context, because nextpnr refuses an IDDRX1F whose pin is not constrained. It was placed with the receive pins of port 0 (a PCLKT clock pin) and of port 2 (a GR_PCLK pin) from `constraints/tsa.lpf`, with the other pins left unconstrained. Both gave the same figures within 0.3 MHz.
* The tracker array reached 119.1 MHz in one earlier run and 129.9 MHz after keep attributes were put on its compare-to-address path. Its margin is the thinnest of the core units, with host_top's at 3%.
* The unit testbenches under `tb/unit/` each planted between four and ten faults in copies of their RTL, and every fault was caught. They were run by the scripts in those folders and are not part of CI.
