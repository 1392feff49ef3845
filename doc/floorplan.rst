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
static, each packed cluster     as built   kept out     legalised (under 20 s on A seed
in one region (A seeds 1 and                            2); routing had 121,209, 137,033
2, B seed 1, section 4.4)                               and 91,104 arcs left at the 45
                                                        min limit
==============================  =========  ===========  ================================

The two rows before the last were run on the netlist of 8a333d7 and kept
the shell constraint of section 3. With only the application's flip-flops
and block RAMs held in the complement of the shell regions, both seeds
legalised, but
the wire length after legalisation rose to 473 k and 451 k, against 380 k
for the same seed without the complement, and routing did not converge. The
routed build of that netlist completes routing in 761 s.

A normal build legalises in about 3 min, but the flip-flop constraint alone
is fragile too. On one netlist seed 2 stalled and seeds 1, 3 and 4
legalised. On a later netlist seeds 2 and 3 legalised and seeds 1 and 4 had
not left strict legalisation after 15 min. On the netlist after that all
four seeds of both variants legalised. Removing the LSR nets did not help
once the LUTs were held too, so the LSR rule is not the only obstacle for
LUT clusters. Section 4.3 gives the cause for them from the placer's source.
Holding the application out of the shell regions legalises once every
cluster has one region, but leaves the rest of the device too crowded to
route (section 4.4). The flip-flop and block RAM constraint stays, and the
fill of the shell regions depends on the seed.


4.3 Legaliser Source
--------------------

The source of nextpnr-ecp5 0.11.1 was read where the static placer
legalises (legalise_placement_strict in common/place/placer_static.cc), where
the ECP5 packer builds clusters (ecp5/pack.cc) and where the tile rules are
checked (ecp5/arch_place.cc). The properties that had been reported for the
legaliser are listed in the next table with the lines of placer_static.cc
that decide them. All four were confirmed.

=================================  ===========  ==================================
Property                           Lines        Finding
=================================  ===========  ==================================
The loop that seeks a site for     1380-1409,   Confirmed. The site loop (1409)
one cell has no bound, only the    1497, 1564,  ends only where the cell is placed
cells taken from the queue are     1629         (1497, 1564, 1629). The bound
counted                                         max(5000, 8 x cells) of 1405-1407
                                                counts cells taken from the queue
                                                and is tested only between two
                                                cells, so a cell without a legal
                                                site circles and the error is
                                                never reached.
A cluster is placed only where     1571-1631    Confirmed. Each member's bel must
every member passes its own                     pass that member's region (1582),
region and displaces no cluster                 no member may displace a cluster
cell and nothing bound above WEAK               cell or a cell bound above WEAK
                                                (1586-1588), and the members are
                                                bound STRONG (1595). A cluster may
                                                displace a WEAK single cell at any
                                                radius.
A single cell takes an occupied    1377,        Confirmed. An occupied bel is tried
site only beyond the rip-up        1400-1403,   only where the radius exceeds the
radius, apart from a rare random   1515-1520    rip-up radius, which starts at 2
try                                             and doubles each time the count
                                                passes the number of placer cells,
                                                or on a 1 in 2,000 draw. A cluster
                                                cell is never taken.
The search box and the solver's    288-329,     Confirmed. Each region is reduced
clamp use each region's bounding   482-486,     to the bounding box of its bels,
box                                508-515,     which places new cells at its
                                   1265-1268,   centre, clamps the solver and
                                   1431-1442    clamps the search box. For the
                                                complement of the shell regions
                                                the box is the whole device, so
                                                only the region tests of 1511 and
                                                1582 keep the application out.
=================================  ===========  ==================================

Two rules outside the legaliser decide which clusters exist and when they
are placed. The packer joins every flip-flop whose DI is driven by a LUT
output to that LUT's cluster (pack.cc, 243-271), and to the LUT's carry chain
or RAM where the tile check of 192-227 allows it. A flip-flop that cannot
join takes its input on M instead (273-278). The queue is ordered by the
number of offset and group entries of a cluster (placer_static.cc,
1349-1360 and 543-552), and a single cell counts one, so every cluster,
each LUT with its flip-flop included, is placed and bound STRONG before any
single cell. arch_place.cc admits in one tile only flip-flops of one clock
net and one LSR net with the same inversions and reset mode (132-170) and in
one slice only one CE net (96-109), which confirms the plants of section 4.1.
A carry chain takes whole tiles along one row (pack.cc, 794-806).

The earlier attempts gave each cell the region of its name. yosys names a
LUT after a net beside it, so a LUT that computes a host counter can carry a
MAC name. On the variant A netlist 380 clusters contain cells of two owners
by name, as listed in the next table (399 on variant B). With regions by
name the members of such a cluster lie in two disjoint regions, no root site
passes the test of line 1582 for every member, and the first of them taken
from the queue circles in the loop of line 1409. The queue takes the largest
cluster first, so this is one of the split carry chains. 313 of the 380 join
two shell regions, so they stall every earlier attempt, whether the
application was kept out or free and whether the LSR nets were in LUTs. The
other 67 stall only the attempts that kept the application out. Those in
which an application LUT feeds a shell flip-flop also stall the attempt with
the shell LUTs free and the application kept out. The earlier netlists
were not rebuilt to count their clusters, and the heap and annealing rows
use other legalisers, which were not read.

=====  =========================  ========  ========================================
Kind   Owners                     Clusters  Example
=====  =========================  ========  ========================================
pair   host, mac_left             148       LUT clock_lost_LUT4_B_Z_... of
                                            g_port[3].u_mac.u_monitor on flip-flop
                                            pending_bytes[0] of u_host.u_counter_block
pair   host, mac_right            148       as above, ports 4 to 7
chain  host, mac_left             8
chain  host, mac_right            8
pair   host, sram_a               1         LUT u_bank_a.u_io.reset_LUT4_Z on
                                            u_host.u_readout_engine.state
pair   application, host          18
pair   application, sram_a        23        LUT u_bank_a.u_ctrl.eng_rd_valid_LUT4_Z
                                            on u_bank_a.u_engine.valid
pair   application, sram_b        24
chain  application, host          2
=====  =========================  ========  ========================================

The cause was measured on variant A seed 1 with the script of section 4.4.
With the regions given by cell name (``FLOORPLAN_CLUSTERS=cell``) strict
legalisation had not ended after 15 min and the run was stopped. With the
same netlist, seed and capacities but one region per cluster, which moves
the 670 cells of these clusters, strict legalisation ended in under
2.4 min from the start of the run, packing included. The cell-name run gives
the unnamed cells the owner that the script finds for them, where the
earlier attempts left them to the application. The flip-flop constraint of
section 1 has no cluster with flip-flops of two shell regions on either
netlist, so the seed-dependent stalls of section 4.2 are not explained by
this cause.

4.4 Whole Shell by Cluster
--------------------------

flow/floorplan_shell.py (selected by ``FLOORPLAN=flow/floorplan_shell.py``)
rebuilds the packer's clusters from the packed netlist and gives each cluster
the region of the owner of its flip-flops. A cluster without flip-flops takes
the owner of most of its cells, and the 2,518 cells without hierarchy in
their names ($abc$, $nextpnr_CCU2C_) take the owner of their cluster or of
the named cells on their nets. Every application cell is held in the
complement of the shell regions, and the shell rectangles are those of
section 1. 670 cells are held away from the region of their owner, 584 of
them MAC cells held in host. The script is kept as the record of this
attempt, and the committed constraint is still flow/floorplan.py.

Before placement the script reports the demand of each region, as given in
the next table for variant A. The least tile count assumes that each tile
holds flip-flops of one clock and LSR set and each slice one CE net. Every
region passes its limit, and every chain fits the longest free run of its
region.

===========  ==============  ==========  ====  ==============  ===========  ==========
Region       LUTs            Flip-flops  Sets  Least tiles     Chains       Longest
                                               of tiles        (tiles)      chain, run
===========  ==============  ==========  ====  ==============  ===========  ==========
mac_left     2,274, 49.7%    36.6%       82    257 of 572      48 (99)      3, 13
mac_right    2,257, 49.3%    36.6%       82    257 of 572      48 (100)     3, 13
sram_a       38, 0.4%        4.9%        3     55 of 1,090     0            0, 109
sram_b       36, 1.1%        13.4%       3     55 of 403       0            0, 13
host         5,946, 61.5%    42.1%       192   614 of 1,209    202 (454)    5, 39
application  29,830, 56.4%   52.2%       352   3,713 of 6,609  331 (1,051)  8, 97
===========  ==============  ==========  ====  ==============  ===========  ==========

The runs with the limit of 45 min are listed in the next table. The
placement of the committed floorplan was taken from a run of the same seed
that stopped before routing.

=======================  ============  ==========  ==========  ========  ============================
Build                    Strict        Wire after  Wire after  clk_core  Routing at the limit
                         legalisation  legalising  annealing   estimate
=======================  ============  ==========  ==========  ========  ============================
A seed 1, floorplan.py   not timed     396,323     336,497     62.79     routed in the builds of
                                                                         section 1
A seed 1, by name        stopped at    none        none        none      none
                         15 min
A seed 1, by cluster     not timed     524,744     404,845     38.59     121,209 of 187,091 arcs left
A seed 2, by cluster     under 20 s    548,287     424,442     38.59     137,033 of 187,004 arcs left
B seed 1, by cluster     under 1 min   431,935     336,528     49.92     91,104 of 157,823 arcs left
=======================  ============  ==========  ==========  ========  ============================

The clk_core estimate is nextpnr's figure after placement in MHz. It is far
below the routed figure (62.79 MHz against 96.8 MHz routed for the committed
floorplan), so it only ranks the placements. No run by cluster completed
routing, so no routed Fmax, timing check or fill after routing exists for
it. In the placement of variant A seed 1 the shell regions hold only their
own cells, and flow/check_fill.py passes it (host 61.5% of LUT sites,
against 75.0% for the committed floorplan on the same seed).

The measurements point to crowding outside the shell regions. The
application holds 29,830 LUTs in the 6,609 tiles outside them, while sram_a
and sram_b, 1,493 tiles, hold 74 LUTs of the shell. The placer filled 2,302
tiles with eight LUTs, against 1,585 with the committed floorplan, and the
arcs of 60 tiles or more rose from 3,856 to 5,362 (driver to user, global
clock nets excluded). Most of the rise lies
within the application (537 to 1,610) and between host and mac_right (330
to 1,187), which matches the 292 cells of mac_right held in host. The
router's congestion was not mapped, so which area overflowed first is not
known. Holding the application out only of host and the MAC regions, where
the fill limit binds, and letting it into sram_a and sram_b would return
those tiles to it. That attempt has not been run.

4.5 Whole Shell with the SRAM Regions Open
------------------------------------------

The attempt of section 4.4 is repeated with sram_a and sram_b open to the
application. Every packed cluster of the shell keeps one region as before,
and the application is held out of host, mac_left and mac_right only. The
script is selected by ``FLOORPLAN=flow/floorplan_shell.py`` with
``FLOORPLAN_OPEN="sram_a sram_b"``, and without FLOORPLAN_OPEN it gives the
constraint of section 4.4. The committed constraint is still
flow/floorplan.py.

The demand that the script reports for variant A on the netlist of 5f54e55
is given in the next table. The application row counts the sites of the
open regions too.

===========  ===============  ==========  ====  ==============
Region       LUTs             Flip-flops  Sets  Least tiles
===========  ===============  ==========  ====  ==============
mac_left     2,064, 45.1%     36.5%       78    253 of 572
mac_right    2,108, 46.1%     34.4%       82    247 of 572
sram_a       36, 0.4%         4.9%        3     55 of 1,090
sram_b       36, 1.1%         13.4%       3     55 of 403
host         5,600, 57.9%     40.5%       161   581 of 1,209
application  25,256, 39.0%    33.3%       319   2,915 of 8,102
===========  ===============  ==========  ====  ==============

Both seed 1 builds left strict legalisation within 5 min of the start, as
listed in the next table. The wire after legalising lies between that of
the committed floorplan and that of section 4.4, whose netlist is that of
cd96cb0, so these comparisons only rank the placements. The clk_core estimate of
variant A rose from 38.59 to 50.88 MHz, against 62.79 MHz for the committed
floorplan, and that of variant B fell from 49.92 to 47.87 MHz (clk_tx
110.63 MHz before routing).

=======================  ============  ==========  ==========  ========  ========================
Build                    Strict        Wire after  Wire after  clk_core  Routing when recorded
                         legalisation  legalising  annealing   estimate
=======================  ============  ==========  ==========  ========  ========================
A seed 1, SRAM open      under 5 min   458,572     387,942     50.88     181,957 of 187,316 arcs
                                                                         left at 46 s
B seed 1, SRAM open      under 5 min   396,927     327,978     47.87     112,021 of 158,364 arcs
                                                                         left at 120 s
=======================  ============  ==========  ==========  ========  ========================

Both builds routed within the default time limit and missed clk_core, at
73.59 MHz (variant A, 1,304 s) and 69.31 MHz (variant B, 2,951 s), so the
other six builds were not started. The cause is in the worst path of
variant A. It starts at a flip-flop of the counter block in host (39,45),
passes a LUT named after a net of port 0 in mac_left (14,50) and a carry
chain named after port 7 in mac_right (117,49), and ends at the counter
block's port_next register in host (40,42), with 11.73 ns of its 13.59 ns
in routing. yosys names these LUTs of the counter block after the MAC
nets they read, so the owner by name holds them in the MAC regions.

4.6 Owners by Register and SRAM Regions Cut
-------------------------------------------

A flip-flop or block RAM is named after its own output, which is reliable,
while a LUT is named after one of its nets. With ``FLOORPLAN_OWNER=registers``
flow/floorplan_shell.py gives each LUT the owner that most of the registers
reached from its output within six LUT levels have, and keeps the owner of
its name only where it reaches none. On the netlist of variant A this moves
1,335 LUTs from the MAC regions to host, and the clusters with cells of two
owners fall from 375 to 33. ``SHELL_REGIONS=cut`` selects sram_a and
sram_b cut to the rows beside their pins, which hold both controllers and
their I/O pipelines, as given in the next table. The other regions do not
change.

===========  ==================  ==================  =====================
Region       Release 1.1         Cut                 Shell cells (A)
===========  ==================  ==================  =====================
sram_a       x 1-110, y 2-12     x 40-110, y 2-5     77 LUTs, 431 flops
sram_b       x 112-125, y 13-45  x 112-125, y 13-24  79 LUTs, 432 flops
===========  ==================  ==================  =====================

The attempts of this section are listed in the next table. Each ran on
the netlists of 3e0998e with nextpnr-ecp5 0.11.1, the static placer and the
default time limit of 3,600 s.

==============================  =======  ======================================
Attempt                         Builds   Result
==============================  =======  ======================================
SRAM regions open, owners by    A1, B1   A meets every clock at 90.74 MHz, but
register (nets of up to 64                application flip-flops fill sram_b to
users)                                    70.005%; B misses at 86.08 MHz on a
                                          LUT whose net of more than 64 users
                                          the search skipped
SRAM regions cut and closed,    all 8    7 of 8 meet every clock, every fill
owners by register (every net)            and every hold; A3 misses clk_core at
                                          89.23 MHz and B1 the RXF# setup by
                                          0.107 ns
==============================  =======  ======================================

The eight builds with the cut regions are given in the next table. The
crossing counts were checked with the minimums of 3e0998e, whose netlist
has one synchronizer less than the later bridge.

=====  =======  ========  ============  ==========  ==========
Build  Seconds  clk_core  Largest fill  Worst hold  RXF# setup
                (MHz)     (host LUTs)   (ns)        (ns)
=====  =======  ========  ============  ==========  ==========
A1     2,567    94.04     68.1%         0.263       0.696
A2     2,938    93.40     68.1%         0.359       0.601
A3     1,972    89.23     68.1%         0.359       0.593
A4     2,628    102.64    68.1%         0.358       1.474
B1     1,445    103.84    61.8%         0.359       -0.107
B2     1,203    107.65    61.8%         0.359       0.142
B3     879      104.52    61.8%         0.359       1.046
B4     905      100.89    61.8%         0.359       0.496
=====  =======  ========  ============  ==========  ==========

The RXF# miss of B1 is taken up by the DELAYG of the flags, cut from 24 to
8 taps after these runs (I/O Timing Budget, section 6), which gives 0.293 ns
on the same routed build. A3 has no such remedy. Its worst path lies in
the flow table, from a state flip-flop at (50,26) along the column x = 41
beside the host region to a register at (35,69), with 9.55 ns of its
11.21 ns in routing. The application can no longer use the host region, so
the flow table's paths bend around it. Variant A also routes in 33 to 49
minutes against 23 minutes for the committed floorplan, within 11 minutes
of the time limit.

The attempt therefore fails on one of its eight builds, and flow/floorplan.py
with the regions of release 1.1 stays the shell constraint of both variants.
The limit of 70% is missed by the attempts by name, by flip-flop, by
cluster, with the SRAM regions open and with them cut, and stays among the
known issues with the figures of the committed floorplan.
