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
flip-flops they feed. A region constraint on LUT cells stalled the static
placer of nextpnr-ecp5 in strict legalisation for over an hour, and the
analytic placer found no legal site for a carry-chain LUT and for a
controller LUT, although the regions were filled below 40%. With flip-flops
and block RAMs alone the static placer completes, and it is the placer of
every build.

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
4 on the bottom edge, outside sram_b. The output and input registers of these
pins are packed into the I/O cells, but the fabric flops that drive their
output enables are held inside the region, far from the pins. The I/O Timing
Budget, section 5.4, covers the effect.
