Tile placement regions
======================

The tile's bands are placement regions, one for each slot, the south strip and window control, and a
column for the pass-through flops. Three runs to global route decided how long the regions stay in the
database and whether global placement is timing driven.

In the first run the regions stayed until global route. Repair at global route then added hold buffers
that join no region, and legalization had no room left for them outside the bands:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 32 instances:
   [INFO DPL-0035]  hold8212
   [ERROR DPL-0036] Detailed placement failed.

The regions are therefore released before resizing (``flow/fec_tile/release_regions.tcl``), and each band's
box is kept as a block property for the congestion report. No step after global placement places
globally, so the bands hold.

In the second run, timing-driven global placement put its own buffers outside every band, because they
join no region either. One path from a row in the north band ran through a buffer at y = 48 um and
another at the east edge, and the worst slack at global placement fell from -78 to -410 ps on the same
netlist. Global placement now follows wirelength alone (``GPL_TIMING_DRIVEN = 0``), and repair waits for
resizing.

The third run took a new netlist, with a window of five slots. It reached global route with no overflow
and met setup and hold on the global-route parasitics. Vertical wires on M3 and M5 fill 42% of the raw
tracks at the two middle cuts, around window control (``scripts/cut_congestion.tcl``):

.. code-block:: text

   cut slot4/control   y   50.76 um  M3   662 of  1626  M5   524 of  1219  all  1186 of  2845 (42%)
   cut control/slot1   y   52.92 um  M3   648 of  1626  M5   533 of  1219  all  1181 of  2845 (42%)

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Stage reached
     - Placed WNS / TNS (ps)
     - WNS after global route (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cell area (um2)
   * - regions kept, timing driven
     - 6
     - global route, failed in legalization
     - -75 / -1,499
     - not reached
     - not reached
     - 0
     - 4,461 placed
   * - regions released, timing driven
     - 6
     - clock tree, stopped
     - -355 / -57,667
     - not reached
     - not reached
     - not reached
     - 4,471 placed
   * - regions released, wirelength driven
     - 5
     - global route
     - -236 / -27,137
     - +0.4
     - +29.3 / +10.0
     - 0
     - 4,074 at global route

Placed figures are at SS in functional mode with ideal clocks, before timing repair, with placement
parasitics. The figures after global route are at SS and FF with propagated clocks and global-route
parasitics. Detailed routing, extraction and sign-off timing were not run.
