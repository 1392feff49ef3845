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
is placed in the rest of the device. Every cell of a shell unit, its LUTs,
carry chains and distributed RAMs included, is held in its region. No
application cell may enter a shell region, except that the spare block RAM
sites of host, mac_left and mac_right are shared (section 3). The regions
are the same in both
variants. They are listed in the next table, in nextpnr tile coordinates (x
from the left edge, y from the top edge, both corners included).

==========  ===================  ================================  =====
Region      Rectangle            Cells                             Limit
==========  ===================  ================================  =====
mac_left    (1, 47)-(14, 93)     g_port[0] to g_port[3], u_mac     70%
mac_right   (112, 47)-(125, 93)  g_port[4] to g_port[7], u_mac     70%
sram_a      (40, 2)-(110, 5)     u_bank_a.u_ctrl, u_bank_a.u_io    70%
sram_b      (112, 13)-(125, 24)  u_bank_b.u_ctrl, u_bank_b.u_io    70%
host        (1, 2)-(34, 45)      u_host                            70%
==========  ===================  ================================  =====

mac_left lies beside bank 6 (RGMII ports 0 to 3) and mac_right beside bank 3
(ports 4 to 7). host lies beside bank 7, which holds the USB FIFO, MDIO and
the LEDs, and covers every row from the top edge to the USB clock pin at
y = 44. Every SRAM pin is registered in its I/O cell, so sram_a and sram_b
hold only the two controllers and the fabric stages of their I/O pipelines.
sram_a takes four rows under the pins of SRAM A on the top edge, and
sram_b the rows of bank 2 beside the upper pins of SRAM B. The SRAM A pins from
x = 4 to 39 lie above host and the application, and the SRAM B pins of bank
1 and bank 4 lie outside sram_b. Only routing joins them to their
controllers, and these paths are core-clock paths timed in every build.

The fill of a region is the number of cells placed inside its rectangle
divided by the sites there, taken for LUT sites and for flip-flop sites
after routing. No region may be filled above 70%, so the shell can grow by
a tenth and keep its routing local.

=============================================================================
2 Cell Owners
=============================================================================

A flip-flop or block RAM belongs to the region whose pattern its name
matches, and otherwise to the application. A flip-flop is named after its
own output, so this owner is reliable. A LUT is named after one of its nets,
and yosys names many LUTs of the host's counter block after the MAC nets
they read. A LUT therefore takes the owner that most of the registers it
reaches within six LUT levels have, over every net however wide, and keeps
the owner of its name only where it reaches no register. Cells without
hierarchy in their names ($abc$, $nextpnr_CCU2C_) take the owner of their
packed cluster or of the named cells on their nets.

The packer joins every flip-flop to the LUT on its DI, and chains and
distributed RAMs into clusters of their own. The static placer of
nextpnr-ecp5 0.11.1 places a cluster only where every member passes its own
region, and its site search has no bound, so a cluster with members in two
disjoint regions stalls strict legalisation without a message. Each packed
cluster is therefore given exactly one region, that of the owner of its
flip-flops, or of most of its cells where it has none. The counts on the
netlists of e71e1a4 are given in the next table.

=====================================================  =========  =========
Count                                                  Variant A  Variant B
=====================================================  =========  =========
Packed clusters                                        51,455     43,678
Clusters with cells of more than one owner             29         35
MAC-named LUTs given to host by the registers reached  1,323      1,053
Cells without hierarchy given an owner by vote         2,522      2,314
=====================================================  =========  =========

=============================================================================
3 Application
=============================================================================

The application is held in the complement of the five regions and placed
there without further constraint, except for the block RAMs of the tracker
heaps. It covers the parsers, hop lanes, flow
table, trackers, the update engines (u_bank_a.u_engine and u_bank_b.u_engine)
and, in variant B, the strip-and-forward units. The following shell cells
match no region and are placed with the application.

* The transmit MACs g_port[n].u_tx, whose output registers are ODDRX1F cells
  at their pins.
* The reset controller u_resets and the PLL wrapper u_clocks.

The flow table meets the host readout, the update engines and the lanes,
and it is placed where they meet, at the lower right corner of host. host
ends at x = 34, so the part of the flow table beside host and the part
under it share columns 35 to 40 and are not joined around the corner
(section 7).

The shell uses 12 of the 36 block RAM sites inside its regions, while the
flow table (70 block RAMs in variant A) and the trackers (32) compete for
the sites of the application. The spare sites of host, mac_left and
mac_right are therefore open to application block RAMs, which raises the
application's sites from 172 to 204. The shell's own block RAMs are still
held in their regions. The four sites of sram_b stay closed, because a
tracker that took one of them placed its logic both above and below
sram_b, which cost variant A seed 3 its clk_core in a trial (section 7).

A tracker heap entry is 72 bits wide and is read from two block RAMs in
the same cycle. Left free, the placer put the two RAMs of one heap up to 45
columns apart and split the heap's compare logic between them, which made
the worst clk_core path of several builds. The floorplan script therefore
places the two block RAMs of each heap at a pair of neighbouring sites, two
or three columns apart, before the placer starts. The pairs are taken
from rows 46 and 22 in turn, starting at the right edge, where most
trackers were placed before. Tracker 0 takes (118, 46) and (120, 46),
tracker 1 takes (109, 22) and (111, 22), and tracker 15 ends at (78, 22)
and (80, 22), so the 16 heaps fill x 78 to 120 of both rows and the flow
table keeps the sites nearer host. The script stops with an error when it
finds no heap block RAM, a heap with other than two, or fewer free pairs
than heaps.

=============================================================================
4 Sizes and Margins
=============================================================================

The demand of each region is reported by the floorplan script before
placement. The figures for the netlists of e71e1a4 are given in the next
table, as LUTs and the fill of LUT and flip-flop sites.

===========  ======  ========================  ========  ========================  ========
Region       Sites   Variant A LUTs            A flops   Variant B LUTs            B flops
===========  ======  ========================  ========  ========================  ========
mac_left     4,576   1,825, 39.9%              36.5%     1,782, 38.9%              36.5%
mac_right    4,576   1,837, 40.1%              36.5%     1,831, 40.0%              34.4%
sram_a       2,272   77, 3.4%                  19.0%     77, 3.4%                  19.0%
sram_b       1,144   79, 6.9%                  37.7%     79, 6.9%                  37.8%
host         10,824  6,697, 61.9%              37.9%     6,090, 56.3%              36.3%
application  60,248  29,980, 49.8%             45.8%     25,240, 41.9%             35.9%
===========  ======  ========================  ========  ========================  ========

host sets the size of the layout. Its 6,697 LUTs of variant A would fill
the earlier rectangle (1, 13)-(40, 45), 9,672 LUT sites, to 69.2%, so a
host grown by a tenth (7,367 LUTs) would pass the limit. The rectangle
(1, 2)-(34, 45) has 10,824 sites, which the host of today fills to 61.9%
and the host grown by a tenth to 68.1%. The application keeps 60,248 LUT
sites, and variant A uses 126 of its 204 block RAM sites. Its largest unit,
the flow table with about 2,770 LUTs and 70 block RAMs, can therefore grow
by a tenth, which raises the LUT fill by 0.5 points and takes 7 of the 78
spare block RAM sites.

=============================================================================
5 Flow
=============================================================================

The regions are defined in flow/regions.py. flow/floorplan.py, which
nextpnr-ecp5 runs through ``--pre-place`` before placement, gives every cell
its region and reports the demand of section 4. With
``FLOORPLAN_CHECK_ONLY=1`` it stops after the report and exits with 1 when
a region passes its limit, which takes about a minute. flow/dump_placement.py,
run through ``--post-route``, writes the location of every cell and the fill
of every region, and flow/check_fill.py fails the build when a region is
filled above its limit or missing from the report. flow/pnr.sh passes the
same files for both variants, so the shell regions are identical in the two
builds, and it runs the static placer, which the whole-shell constraint
needs. A build that passes the time limit of 3,600 s fails.

=============================================================================
6 Results
=============================================================================

Both variants were placed and routed on four seeds at 5a4c85f with
``flow/pnr.sh <a|b> <seed>``, on the netlists of e71e1a4, eight builds side
by side. The committed seed is 1. The results are given in the next table,
in MHz for the clocks and in ns for the margins, with the fill of the
fullest region (host LUT sites).

=====  =====  =====  =====  =========  =====  ==========  ===========  =====  ====  ====  =====  =======  ======
Build  core   tx     usb    rx, worst  hold   Gray worst  single bits  RGMII  SRAM  USB   fill   seconds  result
=====  =====  =====  =====  =========  =====  ==========  ===========  =====  ====  ====  =====  =======  ======
A1     91.0   224.7  126.1  172.0      0.359  1.74        101          0.50   1.27  1.37  61.9%  1,394    pass
A2     94.4   212.5  105.1  168.0      0.317  1.69        101          0.50   1.27  1.28  61.9%  1,158    pass
A3     83.93                                                                                     1,365    fail
A4     89.06                                                                                     1,125    fail
B1     104.3  173.1  121.1  141.6      0.359  1.66        137          0.50   1.27  1.64  56.3%  682      pass
B2     107.0  162.5  117.9  156.7      0.359  1.66        137          0.45   1.27  1.15  56.3%  720      pass
B3     102.9  166.8  119.0  140.9      0.317  1.99        137          0.50   1.27  1.42  56.3%  659      pass
B4     100.6  172.1  119.5  149.6      0.359  1.84        137          0.45   1.27  1.47  56.3%  732      pass
=====  =====  =====  =====  =========  =====  ==========  ===========  =====  ====  ====  =====  =======  ======

flow/pnr.sh runs no check once nextpnr reports a missed clock, although
nextpnr has routed the design and written its SDF. The checks of A3 and A4
were therefore run by hand with the commands of flow/pnr.sh, and every one
passed apart from clk_core. Every other build passes every check of
flow/pnr.sh, and the committed seed and one other seed of each variant
pass, which is the sign-off rule. A1 keeps 1.1% over 90 MHz. The
single-bit column counts the crossings besides the mdio pin, which is left
to the I/O budget.

Seeds 5 to 8 of variant A were run on the same commit to see how often the
layout passes. All four passed every check, with clk_core at 94.08, 97.32,
96.01 and 93.11 MHz, so variant A passed six of its eight seeds.

A3 misses on a tracker heap whose two block RAMs were placed at (49, 46)
and (84, 22), so its logic lay in two groups 45 columns apart. A4 misses on
the core reset. Its flip-flop at (18, 81) drives the reset inverter of both
SRAM I/O blocks, which yosys merges into one LUT named u_bank_a.u_io.reset.
The owner search does not count I/O registers, so a few host registers on
that net gave the LUT to host at (33, 21), and the net from it to an SRAM B
pin of bank 4 at (121, 95) takes 6.94 ns. The same net was the worst path
of a passing build in a trial (A2 of 40cbbb8, 6.88 ns).

=============================================================================
7 History
=============================================================================

Releases 1.0 to 1.2 held only the flip-flops and block RAMs of the shell in
the regions of the next table and left its LUTs to the placer. Application
LUTs then filled host to 71.5 to 76.5% of its LUT sites in variant A, and
the shell's timing differed between the two variants. nextpnr-ecp5 admits
flip-flops of only one clock net and one LSR net in a logic tile, and host
holds about 190 LSR nets, so strict legalisation of that constraint also
stalled on some seeds of some netlists. Mapping the synchronous resets into
LUTs cleared the stall but added about 8,000 LUT4 and missed 90 MHz.

==========  =====================  =====================
Region      Releases 1.0 to 1.2    Adopted
==========  =====================  =====================
sram_a      (1, 2)-(110, 12)       (40, 2)-(110, 5)
sram_b      (112, 13)-(125, 45)    (112, 13)-(125, 24)
host        (1, 13)-(40, 45)       (1, 2)-(34, 45)
==========  =====================  =====================

The whole shell was first held by cell name. These attempts did not leave
strict legalisation, because about 380 packed clusters held cells of two
owners by name (section 2). With one region per cluster every build
legalised but none routed within 45 minutes. The measurements pointed to
crowding outside the shell regions, since sram_a and sram_b closed 1,493
tiles to the application while holding only 74 shell LUTs. With
those two regions open, the owner by name held the counter block's LUTs in
the MAC regions, and the worst path of variant A crossed the device twice
(73.59 MHz). Owners by register removed those paths.

With owners by register and sram_a and sram_b cut to the rows beside their
pins, seven of the eight builds of 3e0998e passed every check. Variant A
seed 3 missed clk_core at 89.23 MHz on a flow-table path from (50,26) to
(35,69) that ran along x = 41 beside host, with 9.55 ns of its 11.21 ns in
routing. The flow table of every seed of that round lay in two lobes, one
beside host (x 40 to 54, y 15 to 45) and one under it (x 25 to 40, y 45 to
80), which met only at the corner of host at (40, 45). The adopted layout
ends host at x = 34 and takes the rows above it that the cut of sram_a
freed, so the two lobes can join in columns 35 to 40.

The layouts are compared in the next table by clk_core in MHz, the first
on the netlists of 3e0998e and the others on those of e71e1a4. On the later
netlists every other check passed on every build that routed, and variant
B passed every check on every seed.

========================================  =======  ======  ======  ======  ======  ===========
Layout                                    Commit   A1      A2      A3      A4      B1 to B4
========================================  =======  ======  ======  ======  ======  ===========
SRAM regions cut                          4dcb6ac  94.04   93.40   89.23   102.64  100.9-107.7
host (1, 2)-(34, 45)                      1be9b73  87.65   93.01   96.82   86.56   98.3-108.5
as above, sram_b ended at y = 21          40cbbb8  88.51   95.68   88.72   93.75   98.6-102.3
host (1, 2)-(34, 45), block RAMs shared   5a4c85f  90.98   94.37   83.93   89.06   100.6-107.0
========================================  =======  ======  ======  ======  ======  ===========

The new host rectangle joined the two lobes of the flow table, and A3 met
96.82 MHz, but A1 then missed on a tracker heap whose block RAM lay in row
70, 25 columns from its logic, and A4 on the core reset route to host.
Ending sram_b at y = 21 freed its four block RAM sites, but a tracker then
placed its logic above and below sram_b (A3), and A1 still used the block
RAM at (64, 70), so the change was taken back. Sharing the spare block RAM
sites let the flow table take 8 to 10 sites in host and cut the trackers'
block RAMs in row 70 from up to 4 per build to at most 1. The flow table's
block RAMs at x = 84 and beyond did not fall (7 to 12 before, 9 to 14
after), and A3 missed on a tracker split between two block RAMs, so the
pass of A1 is not shown to come from the sharing. Every layout passed two
of the seeds 1 to 4 of variant A.
