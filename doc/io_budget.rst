.. ============================================================================
.. io_budget.rst : timing budgets of the board interfaces
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer I/O Timing Budget
#############################################################################

=============================================================================
1 Design
=============================================================================

The analyzer has five board interfaces: eight RGMII receive ports, eight RGMII
transmit ports, two ZBT SRAM banks, the USB FIFO bridge and the MDIO bus.
nextpnr times the paths inside the device but has no input or output delay
constraints, so each interface is closed here by a budget. A budget adds the
delays of the external part, the board and the device and gives the margin
that is left. A positive margin meets the requirement.

Every figure carries a basis. ``assumed`` marks a figure that is taken neither
from a standard nor from the design. It covers the delay mode of the PHYs,
every board trace, the data sheet figures of the SRAM and the USB bridge, and
the device I/O figures that are not yet read from a routed design. An assumed
figure must be replaced by the data sheet or board value before the budget can
be signed off. ``nextpnr`` marks a figure taken from the timing model of
nextpnr-ecp5 for speed grade 8. Figures without a basis are sums of the rows
above them.

All times are in nanoseconds.

=============================================================================
2 Common Figures
=============================================================================

2.1 Device
----------

The device figures used by more than one budget are listed in the next table.
The figures for SRAM pins are for LVCMOS33, the others for LVCMOS25.

==================================================  ======  ======  ========
Figure                                              Min     Max     Basis
==================================================  ======  ======  ========
I/O output register, clock to pad (t_out)           2.50    4.00    assumed
t_out spread between pins of one SRAM               -0.30   0.30    assumed
Pad to I/O input register (t_in)                    0.80    1.50    assumed
I/O input register setup                                    0.20    assumed
I/O input register hold                                     0.30    assumed
Fabric flop, clock to Q                             0.33    0.40    nextpnr
Fabric flop to I/O cell, routed                     0.30    1.50    assumed
Output buffer enable or disable                     2.50    4.00    assumed
Fabric flop to pad, LVCMOS25                        2.40    4.40    assumed
Pad to fabric flop, LVCMOS25                        1.30    2.70    assumed
Fabric flop setup and hold                                  0.20    assumed
usb_clk pin to flop clock (insertion)               1.50    3.00    assumed
==================================================  ======  ======  ========

The turn-on time of an SRAM data pin (t_on) and its turn-off time (t_off) are
the sum of the fabric flop, its route to the I/O cell and the buffer enable,
which gives 3.13 to 5.90.

2.2 Board
---------

The board figures are listed in the next table. All of them are assumed.

==================================================  ======  ======  ========
Figure                                              Min     Max     Basis
==================================================  ======  ======  ========
RGMII receive, RXC to RXD and RX_CTL skew           -0.20   0.20    assumed
RGMII transmit, TXC to TXD and TX_CTL skew          -0.10   0.10    assumed
SRAM trace delay, every net                         0.40    0.80    assumed
SRAM clock to address, control and data mismatch    -0.10   0.10    assumed
USB trace delay, every net                          0.20    0.50    assumed
MDC and MDIO trace delay                            0.20    0.50    assumed
==================================================  ======  ======  ========

=============================================================================
3 RGMII Receive
=============================================================================

The PHY is assumed to run RGMII v2.0 with its internal delay on the receive
clock, so it centers RXC in the data eye. rgmii_rxd and rgmii_rx_ctl are
sampled on both edges of rgmii_rxc by IDDRX1F cells in the I/O ring. Each
data pin passes a DELAYG of RX_DELAY taps first (rtl/tsa_top.sv), which
moves the data by the routed insertion delay of its receive clock. Each edge
carries one nibble of 4 ns.

flow/check_io_window.py times every port after routing. It takes the clock
insertion from the receive clock pad to the IDDRX1F and the data delay from
the data pad to the IDDRX1F out of the routed SDF, adds the DELAYG and the
terms of the next table, and fails on a negative setup or hold margin of
either edge.

===================================================  =======  =======  ========
Contribution                                          Setup    Hold     Basis
===================================================  =======  =======  ========
PHY output with internal delay (TsetupT, TholdT)      1.20     1.20     assumed
Trace skew                                            -0.20    -0.20    assumed
Window at the FPGA pins (TsetupR, TholdR)             1.00     1.00
Input buffer mismatch between two pads                -0.15    -0.15    assumed
IDDRX1F setup and hold                                -0.20    -0.30    assumed
DELAYG step                                           0.025 per tap     assumed
===================================================  =======  =======  ========

nextpnr models the global clock network without delay and gives a DELAYG
packed into the I/O cell a fixed 0.10, so the tap delay is the assumed step
times RX_DELAY. Ports 0, 1, 4 and 5 take their clocks on PCLK pins. Ports 2,
3, 6 and 7 take them on GR_PCLK pins (K2, K3, K25, K24), which reach the
global network through general routing, so their insertion changes with
placement. RX_DELAY centers each port on the routed figures of the seed 1
builds of both variants. The margins of the seed 1 build of variant B are
given in the next table. The tables of runs/pnr give every seed.

======  ========  ==========  ==========  =======  =======
Port    RX_DELAY  Clock       Data        Setup    Hold
======  ========  ==========  ==========  =======  =======
0, 1    6         0.25        0.30        0.60     0.60
2       25        0.96-1.15   0.78        0.83     0.18
3       33        0.83-1.03   0.98        0.51     0.50
4, 5    6         0.25        0.30        0.60     0.60
6       18        0.56-0.70   0.60        0.61     0.45
7       18        0.50-0.58   0.60        0.55     0.58
======  ========  ==========  ==========  =======  =======

=============================================================================
4 RGMII Transmit
=============================================================================

The PHY is assumed to add its internal delay on the transmit clock, so the
FPGA sends rgmii_txc aligned with the data. Every transmit pin, rgmii_txc
included, is driven by an ODDRX1F on clk_tx. The clock pin takes 1 on the
rising edge and 0 on the falling edge, so it leaves with the same delay as
the data. The budget of the skew seen at the PHY is given in the next table.

===================================================  =======  =======  ========
Contribution                                          Early    Late     Basis
===================================================  =======  =======  ========
ODDRX1F clock to data skew at the FPGA pins           -0.20    0.20     assumed
Trace skew                                            -0.10    0.10     assumed
Skew at the PHY pins                                  -0.30    0.30
Allowed skew with PHY internal delay (TskewT)         -0.50    0.50     assumed
Margin                                                0.20     0.20
===================================================  =======  =======  ========

The TskewT limit applies only when the PHY delays the clock internally. A PHY
that runs without that delay would need a 90 degree shift of rgmii_txc, which
the RTL does not provide.

=============================================================================
5 ZBT SRAM
=============================================================================

5.1 Figures
-----------

Each bank is a 1M x 36 pipelined SRAM with no turnaround cycles. The SRAM
figures are those of a typical 200 MHz part and are listed in the next table.

===================================================  ======  ======  ========
Figure                                                Min     Max     Basis
===================================================  ======  ======  ========
Clock to data out (tCO)                                       3.40    assumed
Output hold after clock (tOH)                         1.00            assumed
Address, control and data setup (tSU)                 1.40            assumed
Address, control and data hold (tH)                   0.40            assumed
Clock to output low impedance (tCLZ)                  1.00            assumed
Clock to output high impedance (tCHZ)                         3.00    assumed
===================================================  ======  ======  ========

5.2 Cycle and Phase
-------------------

The core period T is 11.111. clk_sram runs from the same VCO as clk_core and
lags it by phi = SRAM_PHASE x T / 56, in steps of 0.198. It drives only the
ODDRX1F of the SRAM clock pin, so the SRAM clock leaves through the same kind
of I/O output path as the address.

The pins are timed from the core edge A at which the I/O register sram_addr
loads an address. The SRAM samples that address at the clock edge that
arrives s = phi + t_out + clock trace after A. The sequence is as follows.

* A read returns its data tCO after the next SRAM edge (A + s + T), and
  io_dq_in captures it in the I/O cell at A + 3T, three core edges after A.
* A write has its data loaded into dq_out and its output enables set at
  A + 2T. The SRAM samples the data at A + s + 2T. Each of the 36 enables is
  its own fabric flop, because nextpnr does not pack an enable flop into the
  I/O cell.

Read slots and write slots alternate, so every cycle turns the bus around.

5.3 Phase Window
----------------

Each requirement below gives a bound on phi. The address and write data
terms use the pin spread and the trace mismatch, because the SRAM clock leaves
through the same kind of path. The read terms use the full range of t_out and
t_in, because the data returns through a different path.

=======================  =================================================  ========
Requirement              Condition                                          Bound
=======================  =================================================  ========
Address setup            phi - 0.30 - 0.10 >= tSU                           >= 1.80
Address hold             phi + 0.30 + 0.10 <= T - tH                        <= 10.31
Read setup               phi + 4.00 + 0.80 + T + tCO + 0.80 + 1.50 + 0.20   <= 11.52
                         <= 3T
Read hold                phi + 2.50 + 0.40 + 2T + tOH + 0.40 + 0.80         >= 6.31
                         >= 3T + 0.30
Write data setup         phi + 2.50 + 0.40 - t_on max - 0.80 >= tSU         >= 5.20
through the enable
Write data hold          same as address hold                               <= 10.31
=======================  =================================================  ========

The window runs from 6.31 to 10.31, between the read hold and the address
hold. SRAM_PHASE = 42 gives phi = 8.333, which lies 2.02 above its lower end
and 1.98 below its upper end. The margins at that value are given in the next
table.

==============================  ========
Requirement                     Margin
==============================  ========
Address setup                   6.53
Address hold                    1.98
Read setup                      3.19
Read hold                       2.02
Write data setup, enable path   3.13
Write data hold                 1.98
==============================  ========

The read capture of the controller needs 9.6 < s + data trace < 18.8. At
SRAM_PHASE = 42 this sum lies between 11.63 and 13.93. With the device input
path included, the window becomes 9.6 to 17.1.

5.4 Bus Turnaround
------------------

When a read is followed by a write, the SRAM drives until tCHZ after the SRAM
edge at A + s + 2T, and the FPGA enables its drivers at A + 3T + t_on. When a
write is followed by a read, the FPGA drives until A + 3T + t_off, and the
SRAM turns on at A + s + 2T + tCLZ. The overlap of the two drivers at
SRAM_PHASE = 42 is given in the next table. A positive value is an overlap.

=====================  ========================================  ========
Turnaround             Overlap                                   Worst
=====================  ========================================  ========
Read, then write       s max + tCHZ - T - t_on min               1.89
Write, then read       T + t_off max - s min - tCLZ              4.78
=====================  ========================================  ========

The two overlaps add up to tCHZ - tCLZ plus the spread of t_on, t_off and s,
so the phase only moves the overlap from one turnaround to the other. With
t_on equal to t_off and s fixed, the two still add up to 2.0. The fabric
enable flops add their route to the I/O cell, which carries most of the
spread. The floorplan constrains these flops to the SRAM regions, which do not
reach every data pin. The data pins of SRAM A lie at x 56 to 107 on the top
edge while its region ends at x 44, and 14 data pins of SRAM B lie on the
bottom edge. Their routes can therefore exceed the assumed 1.50. The overlap
is open until the enable delays are read from the routed design and the SRAM
figures from its data sheet. Moving the enable into the I/O cell would remove
the route term.

=============================================================================
6 USB FIFO Bridge
=============================================================================

The bridge is an FT232H in synchronous 245 FIFO mode and drives usb_clk at
60 MHz (T = 16.667). usb_clk enters on the PCLK pin N6. All bridge signals
are launched and sampled at its rising edge. The output byte, its enable,
RD#, WR# and OE# leave from registers in the I/O cells, and the input byte
is captured in the I/O cells. RXF# and TXE# feed the state machine in the
fabric. Every input passes a DELAYG, 96 taps on the data and 40 on RXF# and
TXE# (rtl/host/usb_fifo_phy.sv), because usb_clk reaches the flops through
its pin and the global network later than the data reaches them. The bridge
figures are listed in the next table.

===================================================  ======  ======  ========
Figure                                                Min     Max     Basis
===================================================  ======  ======  ========
CLKOUT to data, RXF# and TXE# valid                   1.00    7.15    assumed
Setup of data, RD#, WR# and OE# before CLKOUT         8.00            assumed
Hold of data, RD#, WR# and OE# after CLKOUT           0.00            assumed
===================================================  ======  ======  ========

flow/check_io_window.py times both directions after routing, from the routed
clock insertion and pad-to-register delays, the DELAYG taps at the assumed
step of section 3, and these figures with the traces of section 2.2. The
margins of the seed 1 build of variant B (b_s1_r1) are given in the next
table. The RXF# and TXE# rows were routed with 96 taps and are given for the
40 taps of the RTL, which move both margins by 1.40.

===================================================  =======  =======
Path                                                  Setup    Hold
===================================================  =======  =======
Bridge to FPGA, usb_data into the I/O registers      6.67     2.85
Bridge to FPGA, RXF# into the fabric                 1.26     2.45
Bridge to FPGA, TXE# into the fabric                 3.02     2.05
FPGA to bridge, every output from an I/O register    1.92     3.95
===================================================  =======  =======

With flops in the fabric the receive hold had failed by 1.2 and the transmit
setup had kept 0.27 with the assumed figures.

The direction changes of the bus are safe by one cycle. usb_fifo_phy.sv
releases usb_data one cycle before it drives usb_oe_n low, and it drives
usb_data only one cycle after usb_oe_n has gone high.

=============================================================================
7 MDIO
=============================================================================

mdc is clk_core divided by 36 (2.5 MHz, 400 ns period, 200 ns per phase).
mdio is driven one core cycle after the falling edge of mdc. It is read
through a two-flop synchronizer, whose first flop samples the pin two core
cycles (22.2 ns) before the core edge that raises mdc. The PHY needs 10 ns of
setup and hold, and drives mdio 0 to 300 ns after the rising edge of mdc. The
budget is given in the next table.

==========================  ========  ========
Direction                   Setup     Hold
==========================  ========  ========
FPGA to PHY                 176.6     198.8
PHY to FPGA                 69.5      26.1
==========================  ========  ========

The margins use the LVCMOS25 fabric flop to pad and pad to flop figures of
section 2 and the trace delays of the board table.

=============================================================================
8 Open Items
=============================================================================

The items in the next table keep the budgets from sign-off.

==  =========================================================================
#   Item
==  =========================================================================
1   The receive windows rest on the assumed DELAYG step and on the routed
    clock insertion of nextpnr, which has no delay for the global network.
    Both must be confirmed from the data sheet before the windows can be
    signed off.
2   The SRAM data pins show driver overlap at both turnarounds with the
    assumed figures.
3   Every assumed figure, the PHY delay mode and the trace delays included,
    must be replaced by the data sheet or board value.
==  =========================================================================
