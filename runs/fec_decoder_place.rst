Top placement on the placed tile
================================

The top was synthesized with ``fec_tile`` as a hard macro, its LEF and Liberty written from the placed
tile database (tile of 68.31 x 121.23 um, window of five slots), and taken through floorplan and
detailed placement. The tiles stand in one row at y = 25.92 um, 78.624 um apart, which gives channels of
10.314 um and 5.184 um to the west and east edges. The die is 629.046 x 149.310 um.

.. image:: fec_decoder_place.png

Four runs decided the floorplan scripts.

The first, on a trial abstract with the tile's ports and an outline of 71.28 x 128.52 um, kept each
lane's placement region, and the shared one, until legalization. The resizer's buffers join no region,
and with the south strip covered by regions they had nowhere legal to go:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 271 instances:
   [INFO DPL-0035]  g_lane\[4\].u_pipeline/wire3678
   [ERROR DPL-0036] Detailed placement failed.

Inclusive regions failed the same way (262 instances). The regions now guide global placement alone and
are removed after it (``flow/fec_decoder/release_regions.tcl``).

The second ran on the first placed tile (74.358 x 132.03 um, window of six), whose abstract obstructions
ended 1.06 um short of its north edge. pdngen saw a channel above the row of tiles that it could not
fill:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 158.0450) - (676.3500, 159.0390) on M7 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The views script now widens every obstruction of the abstract to the tile's outline, so that the top
routes nothing over a tile.

The third, on the present tile, had the M8 and M9 straps extended to the die boundary so that they
would reach every pad. pdngen then made supply pins of their ends on the die edge, and
``check_floorplan.tcl`` failed 282 times on supply pins above M7. Sign-off would have fed the grid at those
pins instead of at the bumps. The straps now end inside the core, and the bump map takes the feed points
where a strap reaches under a pad.

The fourth run placed with no failure, and ``flow/fec_decoder/check_floorplan.tcl`` found the tiles, pins,
pass-through and lane registers where the floorplan puts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Placed WNS / TNS (ps)
     - Hold
     - Top cells
     - Cell area (um2)
     - Utilization
   * - regions kept to legalization
     - detailed placement, failed
     - not reached
     - not reached
     - 12,713 synthesized
     - not reached
     - not reached
   * - abstract obstructions short of the outline
     - power grid, failed
     - not reached
     - not reached
     - not recorded
     - not reached
     - not reached
   * - straps to the die boundary
     - detailed placement, floorplan check failed
     - not recorded
     - not recorded
     - 12,569 synthesized
     - not recorded
     - not recorded
   * - regions released after global placement
     - detailed placement
     - +3.4 / 0 (func), +2,439 / 0 (shift)
     - -4.6 at FF on ingress, before repair
     - 12,569 synthesized, 14,558 placed, 3,202 flops
     - 1,899
     - 73.9% with the tiles, 7.3% of the area outside them

The worst setup paths are the decoder reset. rst_n enters at 40% of the period in the middle of the south
edge and reaches tile 7's rst_n pin with 3.4 ps to spare against the tile's own 300 ps setup on that pin,
and the egress registers of lane 0 with 8.6 ps. SLVT cells are 26.7% of the top's cells.

Setup figures are at SS and hold at FF, with placement parasitics and ideal clocks, before timing repair.
They rest on the placed tile's abstract, so they are estimates. The clock tree, routing and the sign-off
timing were not run.

Clock tree on the routed tile
-----------------------------

A fifth run (top-5) took the top from new views of the routed tile-3 (``6_final.odb``) through the clock
tree. Against the routed tile's views, placement already read -200 ps of setup (TNS -7,634 ps), and
after the tree the repair stopped on both sides:

.. code-block:: text

   final |       2 |    1615 |        8 |      6 |     0 |    +0.1% | -179.163 |   -16360.7 |   -11433.6 |    493 | g_lane\[2\].u_tile/rst_
   [INFO RSZ-0046] Found 3048 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -219.153 | -193588.281 | g_lane[3].u_egress/egr_data[19]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 4878 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tile's own clock tree is 245 ps long at SS, and the top's tree was built without it, so every
tile-to-top path gains and every top-to-tile path loses that latency against the top's flops. Setup fails
on ``rst_n`` into the tiles (the views still carry the tile-3 budget of 50% on resets) and hold fails by up
to 219 ps on the egress registers and on ``tx_in`` into tile 0. This is the hazard of review case R11:
the top's tree must lead each tile's clock pin by the tile's insertion delay. The views do not yet give
the tree builder that delay, so the next run must write it into the views or place the tile clock pins'
drivers by script before repair. The top was not routed.
