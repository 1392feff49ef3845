.. ============================================================================
.. floorplan.rst : fixed shell regions of both variants
.. ============================================================================

#############################################################################
Telemetry Sink Analyzer Floorplan
#############################################################################

=============================================================================
1 Design
=============================================================================

The shell is placed in five fixed rectangular regions, and the application
logic is left to the placer. The regions keep each shell unit beside the pins
or the edge it serves, and they are the same in both variants. The regions
are listed in the next table, in nextpnr tile coordinates (x from the left
edge, y from the top edge, both corners included).

==========  ===================  ================================  =====
Region      Rectangle            Cells                             Limit
==========  ===================  ================================  =====
mac_left    (1, 47)-(14, 93)     g_port[0] to g_port[3], u_mac     70%
mac_right   (112, 47)-(125, 93)  g_port[4] to g_port[7], u_mac     70%
sram_a      (1, 2)-(110, 12)     u_bank_a.u_ctrl, u_bank_a.u_io    70%
sram_b      (112, 13)-(125, 45)  u_bank_b.u_ctrl, u_bank_b.u_io    70%
host        (1, 13)-(40, 45)     u_host                            70%
==========  ===================  ================================  =====

mac_left lies beside bank 6 (RGMII ports 0 to 3) and mac_right beside bank 3
(ports 4 to 7). sram_a runs along the top edge under banks 0 and 1, which
hold every pin of SRAM A. sram_b lies beside bank 2, which holds most pins of
SRAM B. host lies beside bank 7, which holds the USB FIFO, MDIO and the LEDs.

Only the flip-flops and block RAMs of a shell unit are held in its region.
Its LUTs, carry chains and distributed RAMs are free and follow the
flip-flops they feed. Section 4 gives the attempts to hold the whole shell in
its regions and why they failed.

The fill of a region is measured after routing. For LUT sites and for
flip-flop sites it is the number of cells of any unit placed inside the
rectangle, divided by the sites there. No region may be filled above 70%,
which leaves room for the shell to grow by a tenth and keeps its routing
local.

=============================================================================
2 Application
=============================================================================

The regions are defined in flow/regions.py. flow/floorplan.py, which
nextpnr-ecp5 runs through ``--pre-place`` before placement, constrains the
cells, and flow/dump_placement.py, run through ``--post-route``, writes the
location of every cell and the fill of every region. flow/pnr.sh passes the
same files for both variants, so the shell regions are identical in the two
builds, and flow/check_fill.py fails the build when a region is filled above
its limit.

=============================================================================
3 Unconstrained Logic
=============================================================================

All application logic is placed without constraints. That covers the parsers,
hop lanes, flow table, trackers, the update engines (u_bank_a.u_engine and
u_bank_b.u_engine) and, in variant B, the strip-and-forward units. The
following shell cells also match no region.

* The transmit MACs g_port[n].u_tx, whose output registers are ODDRX1F cells
  at their pins.
* The reset controller u_resets and the PLL wrapper u_clocks.

The 13 pins of SRAM B in bank 1 lie on the top edge and its 14 pins in bank
4 on the bottom edge, outside sram_b. Their output, input and tristate
registers sit in the I/O cells of the pins, so only the controller logic
behind them is held in the region.

=============================================================================
4 Whole-Shell Regions
=============================================================================

4.1 Cause
---------

nextpnr-ecp5 0.11.1 admits flip-flops of one LSR net and one clock net per
logic tile of eight flip-flops. Two small plants showed it: eight flops with
two different synchronous resets did not legalise in one tile, and eight
flops with four resets needed four tiles, where each net alone fits. yosys
maps every synchronous reset or clear to LSR, so the shell regions hold
many distinct LSR nets (75 in each MAC region and 190 in host, against 4
in each SRAM region). The placers legalise cell by cell with rip-up, and in
a region dense with such nets the static placer's strict legalisation can
circle without end. This is the stall of variant A seed 2, which held only
the shell flip-flops in their regions.

The cause was confirmed on seed 2. Without any region the build legalised
and routed in 1,536 s. With synchronous resets mapped into the LUTs
(dfflegalize without the synchronous-reset cells, which leaves 6 LSR nets
per MAC region and 1 in host) the same regions legalised and routed in
1,577 s, but the netlist grew from 24,801 to 32,765 LUT4 and clk_core
reached 89.42 MHz, short of 90 MHz, so that synthesis was not kept.

4.2 Attempts
------------

The attempts to hold the whole shell, LUTs included, are listed in the next
table. Every cluster (carry chain, distributed RAM) was given the region of
the majority of its cells, and in the runs marked so every application cell
was held in the complement of the shell regions. Each run was variant A on
seed 1 and was stopped at the time given.

==============================  =========  ===========  ================================
Placement                       Netlist    Application  Result
==============================  =========  ===========  ================================
static                          as built   kept out     strict legalisation, stopped at
                                                        18 min
heap (analytic)                 as built   kept out     first legalisation, stopped at
                                                        26 min
static                          as built   free         strict legalisation, stopped at
                                                        37 min
static                          LSR in     kept out     strict legalisation, stopped at
                                LUTs                    30 min
static                          LSR in     free         strict legalisation, stopped at
                                LUTs                    15 min
simulated annealing             as built   kept out     stopped at 62 min with a wire
                                                        length of 3.75 M, against
                                                        0.34 M for a routed build
static, shell LUTs free         as built   kept out     strict legalisation, stopped by
                                                        the 45 min limit
static, shell LUTs free         as built   flip-flops   legalised; routing had 78,063
(seeds 1 and 2)                            and block    and 95,304 arcs left at the
                                           RAMs kept    45 min limit
                                           out
==============================  =========  ===========  ================================

The last two rows were run on the netlist of 8a333d7 and kept the shell
constraint of section 3. With only the application's flip-flops and block
RAMs held in the complement of the shell regions, both seeds legalised, but
the wire length after legalisation rose to 473 k and 451 k, against 380 k
for the same seed without the complement, and routing did not converge. The
routed build of that netlist completes routing in 761 s.

A normal build legalises in about 3 min, but the flip-flop constraint alone
is fragile too. On one netlist seed 2 stalled and seeds 1, 3 and 4
legalised. On a later netlist seeds 2 and 3 legalised and seeds 1 and 4 had
not left strict legalisation after 15 min. On the netlist after that all
four seeds of both variants legalised. Removing the LSR nets did not help
once the LUTs were held too, so the LSR rule is not the only obstacle for
LUT clusters. The cause for them was not found without the placer's source,
which is not on this machine. Holding only the application's flip-flops out
of the shell regions legalises but leaves the rest of the device too
crowded to route. The flip-flop and block RAM constraint stays,
and the fill of the shell regions depends on the seed.

