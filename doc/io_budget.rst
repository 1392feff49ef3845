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
the buffer enable or disable from the tristate register in its I/O cell, 2.50
to 4.00.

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
builds of both variants. The margins over the eight builds of commit fe04ddd
(both variants, seeds 1 to 4, runs/pnr) are given in the next table. Variant A
seed 2 missed clk_core, so its checks were run by hand on its routed SDF.

======  ========  ===========  ===========
Port    RX_DELAY  Setup        Hold
======  ========  ===========  ===========
0, 1    6         0.60         0.60
2       25        0.52         0.51
3       33        0.51-0.69    0.32-0.50
4, 5    6         0.60         0.60
6, 7    18        0.55-0.61    0.45-0.58
======  ========  ===========  ===========

The hold margin of 0.32 of port 3 comes from variant A seeds 1, 2 and 4,
whose routed clock insertion of that port (1.02 to 1.20) is 0.18 later than
on the other five builds (0.83 to 1.03), while its data path is the same.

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

Every SRAM pin is registered in its I/O cell on clk_core. The primitives of
each pin are listed in the next table.

==========================  ==========  ========================================
Pin                         Primitive   Register in the IOLOGIC
==========================  ==========  ========================================
sram_addr, 20 pins          OFS1P3DX    output register
sram_ce_n, sram_we_n        OFS1P3BX    output register, preset in reset
sram_dq, 36 pins            OFS1P3DX    output register (write data)
                            OFS1P3BX    tristate register, preset in reset
                            IFS1P3DX    input register (read data)
==========================  ==========  ========================================

A 1 in the tristate register turns the driver off. The turn-on time of a data
pin (t_on) and its turn-off time (t_off) are therefore the clock to pad time
of that register, taken as the output buffer enable and disable figure of
section 2.1 (2.50 to 4.00). No fabric route is part of them.

The pins are timed from the core edge A at which the I/O register sram_addr
loads an address. The SRAM samples that address at the clock edge that
arrives s = phi + t_out + clock trace after A. The sequence is as follows.

* A read returns its data tCO after the next SRAM edge (A + s + T) and drives
  the bus from tCLZ after that edge to tCHZ after the one that follows. The
  input register captures the word at A + 3T, three core edges after A.
* A write has its data and its tristate register loaded at A + 2T. The SRAM
  samples the data at A + s + 2T.

The controller repeats a period of eight cycles at the pins, made of three
read slots, an idle cycle, three write slots and an idle cycle (Specification,
section 5.5). A read slot is never followed directly by a write slot, nor a
write slot by a read slot, so the bus has one idle cycle at every
turnaround. Consecutive reads and consecutive writes keep their driver on.

5.3 Phase Window
----------------

Each requirement below gives a bound on phi. The address and write data
terms use the pin spread and the trace mismatch, because the SRAM clock leaves
through the same kind of path. The read terms use the full range of t_out and
t_in, because the data returns through a different path. The terms through the
tristate register use the full range of t_on and t_off against the full range
of the clock path.

=======================  =================================================  ========
Requirement              Condition                                          Bound
=======================  =================================================  ========
Address setup            phi - 0.30 - 0.10 >= tSU                           >= 1.80
Address hold             phi + 0.30 + 0.10 <= T - tH                        <= 10.31
Read setup               phi + 4.00 + 0.80 + T + tCO + 0.80 + 1.50 + 0.20   <= 11.52
                         <= 3T
Read hold                phi + 2.50 + 0.40 + 2T + tOH + 0.40 + 0.80         >= 6.31
                         >= 3T + 0.30
Write data setup,        phi + 2.50 + 0.40 - t_on max - 0.80 >= tSU         >= 3.30
first write of a group
Write data hold,         T + t_off min + 0.40 - phi - 4.00 - 0.80 >= tH     <= 8.81
last write of a group
Write data hold,         same as address hold                               <= 10.31
other writes
=======================  =================================================  ========

The hold of the last write of a group counts the data as valid only while the
driver is on. The line keeps its level for a while after the driver turns off,
so this bound is pessimistic. It is kept because no assumed figure covers that
time.

The window runs from 6.31 to 8.81, between the read hold and the hold of the
last write. SRAM_PHASE = 38 gives phi = 7.540, which lies 1.23 above its lower
end and 1.27 below its upper end. The margins at that value are given in the
next table.

========================================  ========
Requirement                               Margin
========================================  ========
Address setup                             5.74
Address hold                              2.77
Read setup                                3.98
Read hold                                 1.23
Write data setup, first write of a group  4.24
Write data hold, last write of a group    1.27
Write data hold, other writes             2.77
========================================  ========

The alternating schedule used SRAM_PHASE = 42 (phi = 8.333), which lies only
0.48 below the new upper end, so the phase was moved to the center.

The read capture of the controller needs 9.6 < s + data trace < 18.8. At
SRAM_PHASE = 38 this sum lies between 10.84 and 13.14. With the device input
path included, the window becomes 9.6 to 17.1.

5.4 Bus Turnaround
------------------

A read with its address loaded at A drives the bus until tCHZ after the SRAM
edge at A + s + 2T. The first write after it has its address loaded at A + 2T,
because of the idle cycle, and the FPGA turns its drivers on at A + 4T +
t_on. The last write of a group, with its address loaded at A, drives until
A + 3T + t_off. The first read after it has its address loaded at A + 2T, and
the SRAM turns on tCLZ after the SRAM edge at A + s + 3T. Both margins are
taken at the SRAM pins, with the FPGA drivers shifted by the trace delay. The
next table gives the margins at SRAM_PHASE = 38, where a positive value is a
gap between the two drivers.

=====================  ==============================================  ========
Turnaround             Margin                                          Worst
=====================  ==============================================  ========
Read, idle, write      2T + t_on min + 0.40 - s max - tCHZ             9.78
Write, idle, read      s min + tCLZ - t_off max - 0.80                 6.64
=====================  ==============================================  ========

flow/check_io_window.py computes the same rows from the routed clock
insertion of every I/O register and the slot pattern RRR-WWW-. Over the eight
builds of commit fe04ddd the smallest margins were 9.78 (read, idle,
write), 6.64 (write, idle, read), 1.27 (hold of the last write), 1.28 (read
hold) and 2.77 (address hold). The first margin falls as phi grows and the second as it shrinks. At the ends
of the phase window they are 8.51 (phi = 8.81) and 5.41 (phi = 6.31), so both
turnarounds close for any phase in the window.

The schedule without idle cycles, with reads and writes alternating every
cycle and the enables in fabric flops, is compared with the new one in the
next table. A negative value is an overlap.

=====================  ==========================  ==========================
Turnaround             Alternating, fabric enable  Idle cycle, I/O register
=====================  ==========================  ==========================
Read, then write       -1.89                       9.78
Write, then read       -4.78                       6.64
=====================  ==========================  ==========================

With the enables in the I/O cells but no idle cycle, the two margins would
still be -1.33 and -4.47 at SRAM_PHASE = 38. The two overlaps add up to
tCHZ - tCLZ plus the spread of t_on, t_off, s and the trace, whatever the
phase, so the idle cycle is needed in both directions. The idle cycles cost a
quarter of the bank cycles, which the bank load covers (Derivations, section
1).

The assumed figures of this section must be replaced by the data sheet of the
SRAM and by the I/O timing of the routed design before sign-off.

=============================================================================
6 USB FIFO Bridge
=============================================================================

The bridge is an FT232H in synchronous 245 FIFO mode and drives usb_clk at
60 MHz (T = 16.667). usb_clk enters on the PCLK pin N6. All bridge signals
are launched and sampled at its rising edge. The output byte, its enable,
RD#, WR# and OE# leave from registers in the I/O cells, and the input byte
is captured in the I/O cells. RXF# and TXE# feed the state machine in the
fabric. Every input passes a DELAYG, 96 taps on the data and 8 on RXF# and
TXE# (rtl/host/usb_fifo_phy.sv), because usb_clk reaches the flops through
its pin and the global network later than the data reaches them. The flags
took 24 taps up to release 1.1. With the whole shell held in its regions,
variant B seed 1 missed the RXF# setup by 0.107 ns with 24 taps, and the
same routed build keeps 0.293 ns of setup and 2.389 ns of hold with 8, so
the flags give up 0.4 ns of a hold margin that was at least 1.54 ns on
every build of release 1.1. The bridge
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
smallest margins over the eight builds of commit fe04ddd (the flags at 8
taps) are given in the next table.

===================================================  =======  =======
Path                                                  Setup    Hold
===================================================  =======  =======
Bridge to FPGA, usb_data into the I/O registers      6.67     2.85
Bridge to FPGA, RXF# into the fabric                 1.02     1.64
Bridge to FPGA, TXE# into the fabric                 2.42     1.22
FPGA to bridge, every output from an I/O register    1.92     3.95
===================================================  =======  =======

The RXF# setup margin follows the placement of the state machine and the
FIFO logic it feeds. Over these builds it ranges from 1.02 (variant A seed
1) to 2.85 (variant B seed 3). With 24 taps each would lose 0.40.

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
2   Every assumed figure, the PHY delay mode and the trace delays included,
    must be replaced by the data sheet or board value.
==  =========================================================================
