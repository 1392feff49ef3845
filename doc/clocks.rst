.. ============================================================================
.. clocks.rst : clocks, resets and clock crossings
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Clock and Reset Plan
#############################################################################

=============================================================================
1 Clocks
=============================================================================

The design runs on six kinds of clock, thirteen clock nets in all. nextpnr
promotes every clock net to the global network through its own DCCA. The
clocks are listed in the next table.

==============  ========================  =============  ================================
Clock           Source                    Frequency      Clocked logic
==============  ========================  =============  ================================
clk_ref         pin C2 (ULC_GPLL0T_IN)    25 MHz         both PLL inputs, power-on counter
clk_tx          PLL0 CLKOP                125 MHz        transmit MACs and their ODDRX1F
clk_core        PLL1 CLKOP                90 MHz         core, SRAM controllers, host
clk_sram        PLL1 CLKOS                90 MHz         ODDRX1F of sram_a_clk, sram_b_clk
rgmii_rxc[n]    PHY pin, bank 6 or 3      125 MHz        IDDRX1F, receive MAC, FIFO write
                                          +-100 ppm      side, clock monitor divider
usb_clk         pin N6 (PCLKT7_0)         60 MHz         FIFO bus, FIFO usb sides, USB
                                                         clock divider
==============  ========================  =============  ================================

The receive clocks of ports 0, 1, 4 and 5 enter on PCLK pins. Those of ports
2, 3, 6 and 7 enter on GR_PCLK pins and reach their DCCA through general
routing (I/O Timing Budget, section 3). clk_ref takes a global buffer of its
own because it also clocks the power-on counter.

The two PLLs are built in rtl/shell/clocks.sv with the settings of the next
table. Both use internal feedback from CLKOP.

====================  ================  =======================================
Setting               PLL0 (u_pll_tx)   PLL1 (u_pll_core)
====================  ================  =======================================
CLKI_DIV              1                 5
CLKFB_DIV             5                 18
CLKOP_DIV             5                 7
CLKOP_CPHASE, FPHASE  2, 0              3, 0
CLKOS_DIV             off               7
CLKOS_CPHASE, FPHASE  off               3 + SRAM_PHASE / 8, SRAM_PHASE mod 8
Phase detector        25 MHz            5 MHz
VCO                   625 MHz           630 MHz
Outputs               clk_tx            clk_core, clk_sram
====================  ================  =======================================

125 MHz and 90 MHz have no common VCO frequency inside 400 to 800 MHz, so two
PLLs are used. clk_sram lags clk_core by SRAM_PHASE steps of one eighth of a
VCO period (198.4 ps, 1/56 of the core period), with SRAM_PHASE from 0 to 55.
The builds use SRAM_PHASE = 38 (7.54 ns), which is derived in the I/O
Timing Budget, section 5. clk_core and clk_sram come from one VCO and form no clock
crossing. clk_tx and clk_core come from different PLLs and are treated as
unrelated.

=============================================================================
2 Resets
=============================================================================

2.1 Sources
-----------

There is no reset pin, and the reset inputs of the PLLs are tied low.
rtl/shell/reset_ctrl.sv (instance u_resets) makes one active-low reset per
domain. Each goes through a reset_sync of three flops on its own clock, which
asserts asynchronously and releases on the third edge. The sources are listed in the next table.

==============  ===========  ==================================================
Reset           Clock        Asserted while
==============  ===========  ==================================================
ref_rst_n       clk_ref      PLL1 is not locked
por_n           clk_ref      fewer than 4,096 reference cycles (163.8 us) have
                             passed since ref_rst_n was released
rst_core_n      clk_core     por_n is low or PLL1 is not locked
rst_tx_n        clk_tx       por_n is low or PLL0 is not locked
rst_usb_n       usb_clk      por_n is low or usb_clk has shown no edge for
                             64 core cycles (711 ns)
rst_rx_n[n]     rgmii_rxc    por_n is low or the monitor of port n holds it
==============  ===========  ==================================================

The request nets ``rst_req_core``, ``rst_req_tx``, ``rst_req_usb`` and
``rst_req_rx`` of u_resets sit in front of the synchronizers. The testbench
forces them to reset one domain alone.

2.2 Behavior
------------

What a reset of each domain alone does, inside the domain and as seen by the
others, is given in the Specification, section 11.2. No port accepts a
transfer while the logic behind it is in reset. The following couplings are
not obvious from that table.

* A loss of PLL1 lock restarts the power-on delay, so every domain is reset.
  A loss of PLL0 lock resets only the transmit domain.
* A core reset also resets every receive domain. The monitors restart with no
  good window, so each port is held until two good windows have passed, about
  20 us after the core reset ends.
* A port held by its monitor also resets the core side of its receive FIFO
  (rrst_n is rst_core_n and port_up), which flushes the FIFO while the
  receive clock is stopped.
* The USB clock check runs in the core domain. During a core reset it cannot
  assert rst_usb_n.
* A core reset leaves the command FIFO of the bridge alone. Both of its
  sides are reset by rst_usb_n, the read side through u_sync_usb_reset,
  which a core reset does not clear. The commands read before the reset
  therefore wait through it and run after the release. The usb side takes
  rst_core_n through its own two flops (u_sync_core_reset) and stops reading
  by the third usb_clk edge after the assertion, so no byte arrives that the
  parser could not take after the release.
* The dividers of the receive and USB clock checks are reset only by por_n,
  so they keep counting while their domain is held.

=============================================================================
3 Clock Crossings
=============================================================================

3.1 Rules
---------

A Gray-coded pointer must reach the first flop of its synchronizer in less
than 80% of the period of its source clock, counting the clock to Q of the
pointer flop, every LUT on the path and the routed delay. That gives 6.4 ns
from the 125 MHz clocks, 8.9 ns from clk_core and 13.3 ns from usb_clk. The
bound keeps the skew across the bus below one source period, so the
synchronizer never sees two pointer steps at once. flow/check_crossings.py
checks it after routing (section 4).

A single-bit synchronizer (sync_bit, two flops) must be reached within one
period of the faster of its two clocks, so the sampled value is never older
than one cycle of either side. A reset request is asserted asynchronously
and released through a reset_sync of three flops, so it must reach the LSR
pins of the chain within one period of its own clock, the least time between
two changes of the request; a request from a PLL lock takes the destination
period. Where one sync_bit carries several bits, each bit is used on its own.
A quasi-static value is held stable by a handshake while it is sampled. The
mdio input comes from a pin and is bounded by the I/O Timing Budget,
section 7. flow/check_crossings.py checks every one of these bounds after
routing (section 4).

3.2 List
--------

Every crossing in the RTL is listed in the next table. n is the port from 0
to 7, and u_fifo stands for g_port[n].u_mac.u_fifo. The FIFOs are instances
of rtl/shell/async_fifo.sv, whose storage is read only after its write pointer
has passed the synchronizer.

===  ====================================  ============  ================================  =======
#    Signal                                Direction     Synchronizer                      Bound
===  ====================================  ============  ================================  =======
1    u_fifo.wgray, 10 bits                 rx n to core  u_fifo.u_sync_wgray               6.4 ns
2    u_fifo.rgray, 10 bits                 core to rx n  u_fifo.u_sync_rgray               8.9 ns
3    u_command_fifo.wgray, 10 bits         usb to core   u_command_fifo.u_sync_wgray       13.3 ns
4    u_command_fifo.rgray, 10 bits         core to usb   u_command_fifo.u_sync_rgray       8.9 ns
5    u_response_fifo.wgray, 12 bits        core to usb   u_response_fifo.u_sync_wgray      8.9 ns
6    u_response_fifo.rgray, 12 bits        usb to core   u_response_fifo.u_sync_rgray      13.3 ns
7    wreq, wack of every FIFO              write to      u_sync_w2r_handshake              faster
                                           read side
8    rreq, rack of every FIFO              read to       u_sync_r2w_handshake              faster
                                           write side
9    g_port[n].u_mac.u_monitor.divider[2]  rx n to core  u_monitor.u_sync_toggle           8.0 ns
10   rst_rx_n[n]                           rx n to core  g_port[n].u_mac.u_sync_rx_reset   8.0 ns
11   u_resets.usb_divider[1]               usb to core   u_resets.u_sync_usb_toggle        11.1 ns
12   rst_usb_n                             usb to core   u_usb_bridge.u_sync_usb_reset     11.1 ns
13   mdio pin                              pin to core   u_mdio_master.u_sync_mdio         budget
14   lock_core                             PLL to ref    u_resets.u_ref_reset              40.0 ns
15   rst_req_core (por_n, lock_core)       to core       u_resets.u_core_reset             source
16   rst_req_tx (por_n, lock_tx)           to tx         u_resets.u_tx_reset               source
17   rst_req_usb (por_n, core check)       to usb        u_resets.u_usb_reset              source
18   rst_req_rx[n] (por_n, core monitor)   to rx n       u_resets.g_rx[n].u_rx_reset       source
19   por_n as reset of the clock dividers  ref to rx n,  u_monitor.u_divider_reset,        40.0 ns
                                           ref to usb    u_resets.u_usb_divider_reset
20   rst_core_n                            core to usb   u_usb_bridge.u_sync_core_reset    11.1 ns
===  ====================================  ============  ================================  =======

The command and response FIFOs are in u_host.u_usb_bridge, and the MDIO
master is u_host.u_mdio_master. The command FIFO is 9 bits wide. The ninth
bit marks the first byte of each command and crosses with its byte through
the FIFO storage, which is read only after the write pointer has passed
crossing 3, so it needs no synchronizer of its own.

The read pointer of the command FIFO is not cleared by a core reset, and
rst_core_n asserts asynchronously. A pop decided in the cycle of the
assertion could leave the pointer half updated, so the pop is enabled by
rst_core_n taken through one flop (core_ok) rather than by rst_core_n
itself. That flop has a whole core cycle to settle before the pop that it
gates. A core reset that is not forced comes from a loss of PLL1 lock,
which also resets the usb domain and so empties the command FIFO anyway. In the bound column, faster stands for the
period of the faster of the two clocks of the FIFO and source for the period
of the clock of each request source (40 ns from por_n, 11.1 ns from the
core), as section 3.1 gives.

por_n clears u_resets.usb_divider and the divider of every receive clock
monitor. It reaches each of them through a reset_sync of the divider's own
clock (crossing 19), so the dividers leave reset on a clock edge like every
other register. A clock that is absent at power-on keeps its divider in reset
until its first three edges.

No crossing from the core to the transmit domain exists. In variant A the
transmit MACs take constant inputs. In variant B each strip-and-forward unit
of port n (0 to 3) crosses from rx n to tx through two async FIFOs, one for
data bytes and one for frame start and drop events, so each unit adds two
write pointers from rx n and two read pointers from tx, all bounded at
6.4 ns. The receive reset of port n also reaches the transmit side through a
two-flop synchronizer and there flushes both FIFOs of the unit, so the reset
that follows a lost receive clock ends a frame being sent with a transmit
error. The Gray-bus check found 36 buses in variant B against 20 in
variant A.

=============================================================================
4 Post-Route Check
=============================================================================

flow/check_crossings.py reads the SDF that nextpnr-ecp5 writes with ``--sdf``
and the JSON netlist of the same build, either the one written by ``--write``
or the synthesized one given to nextpnr. For every async_fifo instance it
finds each pointer flop (wgray, rgray) and the first synchronizer flop that it
drives (u_sync_wgray.meta, u_sync_rgray.meta). It sums the clock to Q of the
pointer flop, each LUT and each routed interconnect delay on the path, and
takes the slowest figure of the SDF. The source clock is found from the clock
net of the pointer flop. The check prints one line per bus and a final line
``N passed, M failed``.

The check fails when any of the following holds.

* The largest delay of a bus is at or above 80% of its source period.
* A pointer bit has no flop, no synchronizer flop or no routed path.
* The SDF cannot be read completely, or a pointer flop is missing from it.
* The clock of a pointer flop has no known period.
* No Gray bus is found, or fewer than ``--min-buses``.

The same check follows every single-bit synchronizer flop (``u_sync_*.meta``
outside the Gray pointers) and every reset_sync chain flop back through at
most four LUTs to its launching flops and PLL outputs, and fails when a
routed path reaches the bound of section 3.1 or when no source is found. A
pin source is reported and left to the I/O budget. flow/pnr.sh sets both
minimums to the counts of the variant, 20 Gray buses and 102 single-bit and
reset crossings in variant A and 36 and 138 in variant B, which every build
of commit fe04ddd found.

.. code-block:: sh

   python3 flow/check_crossings.py build/pnr/a_s1/design.sdf build/synth/a.json \
       --min-buses 20 --min-singles 102

=============================================================================
5 Hold Check
=============================================================================

flow/check_hold.py times hold after routing between the registers of one
clock root, from the SDF that nextpnr-ecp5 writes. The clock of every
register is traced back to its PLL output or clock pin, and the data arrival
is the smallest sum of clock to Q, cell arcs and interconnect. The shared
part of the launch and capture clock paths is credited. A distributed RAM
read output is also launched from its write clock (section 5.3). flow/pnr.sh
runs the check on every build, and it fails on a negative slack, a clock
that cannot be traced or a construct of the SDF that it does not understand.

5.1 Logic Outputs Without an Arc
--------------------------------

nextpnr-ecp5 0.11.1 writes an IOPATH into a logic output only from a
connected input whose pin pair is in its timing tables. A LUT output F whose
inputs A to D and FCI are all unconnected gets no arc at all, because the
tool marks it as a constant. Every output of TRELLIS_COMB, TRELLIS_RAMW and
DCCA that the check meets without an arc is classed by the inputs that can
reach it in the slice, as the next table gives.

=====================  ==============================  ===========  ===========
Cell type, output      Inputs that reach it            None         Connected
=====================  ==============================  ===========  ===========
TRELLIS_COMB F, FCO    A, B, C, D, FCI                 constant     bounded
TRELLIS_COMB OFX       A, B, C, D, M, F1, FXA, FXB     constant     bounded
TRELLIS_RAMW WDO0-3    C1, A1, D1, B1 (one each)       constant     bounded
TRELLIS_RAMW WADO0-3   D0, B0, C0, A0 (one each)       constant     bounded
DCCA CLKO              CLKI                            constant     bounded
any other              none                            fails        fails
=====================  ==============================  ===========  ===========

A constant starts no path. A bounded output takes the smallest arc of the
same cell type and output in the same SDF as its delay from each connected
input, and its paths are timed with that figure. nextpnr draws every arc of
a cell type and output from one table of the speed grade, with no term for
the instance, so the bound assumes that a pin pair missing from the table is
no faster than the fastest pair in it. On the -8 grade that is 0.153 ns for
F, 0 ns for FCO (FCI of the upper half of a CCU2C) and 0 ns for the
TRELLIS_RAMW and DCCA outputs. An output whose cell type and pin have no arc
anywhere in the SDF is unchecked. The paths of an unchecked output are not
timed, and the report names it with its connected inputs and the number of
hold endpoints that it reaches. The F output of a distributed RAM is classed
by its read address inputs A to D like any LUT output, and its path from
the write clock is timed apart from these classes.

The report has a section that begins with ``# outputs without an SDF arc``.
It gives one line per class with its cell type, output, count and reason.
Each bounded output then gets a line with its bound and the worst slack of
the endpoints it reaches, and each unchecked output a line with its
connected inputs and endpoint count. The section ends with the totals.
tools/pnr_table.py fails a build whose report lacks the section, has a line
in it that does not parse, or whose lines disagree with the totals.

5.2 Results
-----------

The seed 1 builds of both variants, synthesized and routed from 3e0998e by
``flow/pnr.sh a 1`` and ``flow/pnr.sh b 1``, were checked by the check of
0b78e26 (``python3 flow/check_hold.py build/pnr/<variant>_s1/design.sdf``).
Every output without an arc is a constant, as the next table gives by cell
type and output.

=====================  =====  =====  ==============================================
Cell type, output      A      B      Cells and reason
=====================  =====  =====  ==============================================
TRELLIS_COMB F         2      2      $PACKER_GND and $PACKER_VCC, the packer's
                                     constant drivers, A to D and FCI unconnected
TRELLIS_RAMW WDO1      1      5      write data bit 1 unused: tracker queue, and
                                     in B the event FIFO of each forwarding unit
TRELLIS_RAMW WDO2      65     37     write data bit 2 unused: the parsers'
                                     descriptor queues and free lists, tracker
                                     queue, event FIFOs in B
TRELLIS_RAMW WDO3      65     37     write data bit 3 unused, the same memories
Total                  133    81
=====================  =====  =====  ==============================================

No output was bounded or left unchecked, so the worst hold slack with the
bounds applied is the slack of the timed paths: 0.317 ns in variant A
(clk_core, at the ADB13 pin of a flow-table key block RAM) and 0.359 ns in
variant B. The constant drivers feed only tied inputs (carry inputs,
flip-flop M inputs, RAM address bits, I/O logic and PLL control pins). Each
TRELLIS_RAMW output feeds the WD pin of its own RAM slice, whose hold checks
count among those fed from constants only.

The path from the write clock of a distributed RAM through its read output F
was not timed by the check of 0b78e26. Section 5.3 gives how it is timed now.

5.3 Distributed RAM Write Port
------------------------------

nextpnr-ecp5 0.11.1 models a distributed RAM as TRELLIS_RAMW and TRELLIS_COMB
cells in one slice and writes the RAM hold checks of WD, WAD and WRE against
WCK, but its cell delay function gives no arc from WCK to F. A write changes
the word being read one cell delay after the write clock edge, and that path
has no arc in the SDF whether or not F has read address arcs. The check
therefore launches every RAM output F from the clock at its WCK pin with the
least write clock to output delay of the cell, and times it through the
routed min delays to each hold endpoint of the same clock root, against the
capture clock and the SDF hold figure of the endpoint.

The delay comes from the Trellis cell timing that is installed with the tools
and that the chip database of nextpnr is built from. The check reads
``ECP5/timing/speed_8/cells.json`` of the database beside ecppack at run time
(``--database`` and ``--speed`` change this). The cell is SDPRAME, and each
figure there is a min:typ:max triple with no separate fast corner, so the
min column is used, as nextpnr does for its own min delays. The next table
gives the figures of the -8 grade.

=======================  =================  ==============================
SDPRAME entry            min:typ:max, ps    Use
=======================  =================  ==============================
WCK to F0                706:710:714        launch delay, least of the two
WCK to F1                708:712:717        not used
hold of WD0 on WCK       169:196:224        compared with the SDF
hold of WAD0-3 on WCK    216 to 278         compared with the SDF
=======================  =================  ==============================

The SDF does not name its speed grade. Every RAM hold check of the SDF must
equal the SDPRAME figure of its pin, so cell timing of another grade is
refused (the -6 grade gives 202:249:297 ps for WD0). A missing or unreadable
file fails the check. The largest figure of the same entries bounds the late
arrival, which the hold check does not use.

With the clock tree at zero delay, a RAM output read by a flip-flop through
a route of 0.098 ns has a slack of 0.706 + 0.098 - 0.232 = 0.572 ns, where
0.232 ns is the largest DI hold of the -8 grade. That is the worst RAM path
of every build below. The report has a section that begins with
``# distributed RAM read outputs``. It states the figure and its file, names
every RAM output that fails, gives the worst slack per clock root, names
each output read only in another clock root as a crossing, and ends with the
totals. tools/pnr_table.py requires the section and checks its totals.

The eight builds of release 1.2 (ceafab9, ``make full``) were checked again
with the check of 03275ed (``python3 flow/check_hold.py <build>/design.sdf``).
The next table gives the RAM outputs of each variant, which are the same on
every seed.

==========================================  =====  =====
RAM outputs                                 A      B
==========================================  =====  =====
timed in clk_core                           1,429  821
timed in clk_tx                             0      48
read only in another clock root             0      4
read output unconnected                     131    79
Total                                       1,560  952
==========================================  =====  =====

The worst RAM slack is 0.572 ns in clk_core on every build, at the
out_request register of the hop lane of port 0 behind its results memory,
and 1.636 to 1.833 ns in clk_tx in variant B. The four outputs read in
another clock root are the event FIFOs of the forwarding units, written on
the receive clock and read on clk_tx, whose pointers are Gray buses of the
crossing check (section 4). Every other hold figure of the eight builds is
unchanged, with the worst slack 0.358 ns. The edges of write and capture
clocks are not matched, as for every other path of the check.
