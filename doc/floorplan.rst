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
edge, y from the top edge, both corners included). The LUT sites are the
TRELLIS_COMB sites inside each rectangle.

==========  ===================  =========  ================================  =====
Region      Rectangle            LUT sites  Cells                             Limit
==========  ===================  =========  ================================  =====
mac_left    (1, 47)-(14, 93)     4,576      g_port[0] to g_port[3], u_mac     70%
mac_right   (112, 47)-(125, 93)  4,576      g_port[4] to g_port[7], u_mac     70%
sram_a      (1, 2)-(44, 12)      3,440      u_bank_a.u_ctrl, u_bank_a.u_io    70%
sram_b      (82, 2)-(125, 12)    3,440      u_bank_b.u_ctrl, u_bank_b.u_io    70%
host        (1, 13)-(40, 45)     9,672      u_host                            70%
==========  ===================  =========  ================================  =====

mac_left lies beside bank 6 (RGMII ports 0 to 3) and mac_right beside bank 3
(ports 4 to 7). The SRAM regions lie along the top edge, near the clock,
address and control pins of their banks. host lies beside bank 7, which holds
the USB FIFO, MDIO and the LEDs.

The fill of a region is the number of its LUT cells divided by its LUT sites.
No region may be filled above 70%, which leaves room for the shell to grow by
a tenth and keeps its routing local.

=============================================================================
2 Application
=============================================================================

The regions are defined in flow/floorplan.py, which nextpnr-ecp5 runs through
``--pre-place`` before placement. flow/pnr.sh passes the same file for both
variants, so the shell regions are identical in the two builds. The script
performs the following steps.

1. It counts the TRELLIS_COMB sites inside each rectangle.
2. It creates the five regions.
3. It constrains every cell whose hierarchical name matches the pattern of a
   region, apart from I/O buffers, I/O logic, PLLs and DCCAs, which keep their
   fixed sites.
4. It prints one line per region with its cells, its LUTs, its LUT sites and
   its fill, marked ``ok`` at or below the limit and ``OVER`` above it.

The script reports the limit but does not stop the run, so the fill lines of
each build must be read in its log. The measured fill of each build is kept
with its run in runs/.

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

The SRAM regions do not reach every pin of their banks. The data pins of
SRAM A lie at x 56 to 107 on the top edge, beyond the end of sram_a at x 44,
and 14 data pins of SRAM B lie on the bottom edge. The output and input
registers of these pins are packed into the I/O cells, but the fabric flops
that drive their output enables are held inside the region, far from the
pins. The I/O Timing Budget, section 5.4, covers the effect.
