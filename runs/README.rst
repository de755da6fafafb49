Runs
====

One row for each run that reached a stage worth recording. Before the first floorplan, the iteration
loop was timed from the SS Liberty with Yosys and OpenSTA, without wires (loop-1): 871.7 ps of arrival
against 903.8 ps required at ``W`` = 6 with RVT cells alone, and 685.6 ps with LVT cells allowed. Those
scripts are not part of the repository. Placed figures are at SS in functional mode
with ideal clocks and placement parasitics, before timing repair. Later figures are the flow's own
reports at SS (setup) and SS/FF (hold) with propagated clocks. Sign-off figures come from the sign-off
command and are marked as such. Each record named in the last column gives the tool's lines, the cause
and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, W
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - tile-1
     - tile, 6
     - global route, legalization failed
     - -75 / -1,499 placed
     - not reached
     - 0
     - not reached
     - 4,461 placed
     - ``fec_tile_regions.rst``
   * - tile-2
     - tile, 6
     - clock tree, stopped
     - -355 / -57,667 placed
     - not reached
     - not reached
     - not reached
     - 4,471 placed
     - ``fec_tile_regions.rst``
   * - tile-3
     - tile, 5
     - global route
     - -236 / -27,137 placed; +0.4 after the tree
     - +29.3 SS, +10.0 FF
     - 0
     - not reached
     - 4,074
     - ``fec_tile_regions.rst``
   * - tile-3 routed
     - tile, 5
     - GDS
     - -34.9 / -842 (flow, extracted)
     - met (flow)
     - 0
     - 0
     - see ``fec_tile_route.rst``
     - ``fec_tile_route.rst``
   * - tile-4
     - tile, 5, first loop and fanout changes
     - placement
     - -94.8 / -295 placed
     - not reached
     - not reached
     - not reached
     - not recorded
     - ``fec_tile_route.rst``
   * - tile-5
     - tile, 5, flags and threshold in every group (commit ``3cf60d6``)
     - GDS, signed off once
     - -22.1 / -22.1 placed; -46.3 / -769 sign-off
     - +6.0 SS, +6.2 FF (sign-off)
     - 0
     - 0
     - 4,893 placed
     - ``fec_tile_r5.rst``
   * - tile-6
     - tile, 5, engineering change on tile-5 (setup on extracted wires, Vt recovery, hold)
     - GDS, signed off
     - +13.5 / 0 sign-off
     - +21.4 SS, +7.0 FF (sign-off)
     - 0
     - 0
     - 4,897 routed
     - ``fec_tile_eco.rst``
   * - top-1 to top-3
     - top on tile views
     - floorplan or placement, failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``fec_decoder_place.rst``
   * - top-4
     - top on placed tile-3 views
     - detailed placement
     - +3.4 / 0 placed (func)
     - -4.6 FF (before repair)
     - not reached
     - not reached
     - see record
     - ``fec_decoder_place.rst``
   * - top-5
     - top on routed tile-3 views
     - clock tree, stopped (RSZ-0060)
     - -200 / -7,634 placed; -179 after repair
     - -219 (3,048 endpoints)
     - not reached
     - not reached
     - not recorded
     - ``fec_decoder_place.rst``
   * - top-5b
     - top on routed tile-5 views with propagated clocks
     - clock tree, stopped (RSZ-0060)
     - -306.7 after the tree
     - not met
     - not reached
     - not reached
     - not recorded
     - ``fec_decoder_cts.rst``
   * - top-6
     - top with the ingress register and the balance step, tile-6 views
     - clock tree
     - -24.9 after the tree
     - met (flow)
     - not reached
     - not reached
     - not recorded
     - ``fec_decoder_cts.rst``
   * - top-7
     - top, pin buffers under the pins
     - clock tree, stopped (RSZ-0060)
     - -32 (``scan_in``)
     - not met
     - not reached
     - not reached
     - not recorded
     - ``fec_decoder_cts.rst``
   * - top-8
     - top, scan ports under their tiles, buffer cap 40%
     - global route
     - -34.9 after the tree; -242.9 / -543 at global route
     - met (flow)
     - 0
     - not reached
     - not recorded
     - ``fec_decoder_cts.rst``
   * - tile-7
     - tile, 5, clean rebuild of tile-5 and its engineering change (commit ``a569189``)
     - GDS
     - -46.33 / -765.7 before the change (same as tile-5)
     - +6.02 SS before the change
     - 0
     - 0
     - see tile-6
     - this table
   * - top-9
     - top on tile-7 views, ``tx_scan_in`` on the west edge (commit ``21fff02``), clean rebuild
     - GDS (flow), sign-off not yet run
     - +3.61 / 0 (flow final report, SS)
     - met (flow)
     - 0
     - 0
     - not recorded
     - this table
   * - tile-8
     - tile, 5, clean rebuild on a new machine (commit ``38f37c2``, same RTL and flow as tile-7)
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes
     - +13.5 / 0 sign-off (before the change -46.33 / -765.7, as tile-5)
     - +21.4 SS / +7.0 FF sign-off
     - 0
     - 0
     - 4,897 (sign-off)
     - ``fec_tile_signoff.txt``
   * - top-10
     - top on tile-8 views, clean rebuild of top-9 (commit ``38f37c2``)
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes
     - +3.61 / 0 flow; +5.3 sign-off
     - -0.85 FF sign-off (1 scan input)
     - 0
     - 0
     - 3,294 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-11
     - top, last ground rail strapped, register-tree clusters 16 / 25 um, scan output buffers (commit ``155365b``)
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes
     - -6.10 / -6.90 flow; -1.2 sign-off (``rst_n`` into tile 1)
     - +19.0 SS / +1.2 FF sign-off
     - 0
     - 0
     - 3,400 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-11 eco
     - top-11 with three clock-balance buffers of tiles 0 and 1 from LVT to RVT (``make top-eco``)
     - GDS, whole sign-off: OPEN (27 pass; clocks, levels open)
     - +6.97 / 0 flow; +11.9 sign-off
     - +19.0 SS / +1.2 FF sign-off
     - 0
     - 0 (no wire moved)
     - 3,400 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-12
     - top, leaf repair of the register tree, M5 clock-wire estimate in the balance, 40 ps flow margin on the resets (commit ``81f3306``)
     - GDS; sign-off slack and clocks
     - +4.3 sign-off (``rst_n`` into tile 6)
     - -0.18 FF sign-off (1 input)
     - 0
     - 0
     - 3,161 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-13
     - as top-12 with the platform's clock-wire estimate (``CTS_CLOCK_WIRE_LAYER`` empty), a control run
     - GDS; sign-off slack and clocks
     - +6.2 sign-off (``ing_data[48]``)
     - -0.11 FF sign-off (1 input)
     - 0
     - 0
     - not read
     - ``fec_decoder_route.rst``
   * - top-12 eco
     - top-12 with 3 ``tx_clk`` balance buffers of tiles 1 and 2 and 10 cells on input and control hold paths moved to slower Vt flavours (``make top-eco``, commit ``b20bd07``)
     - GDS, whole sign-off: OPEN (28 pass; levels open)
     - +4.3 sign-off
     - +15.6 SS / +2.4 FF sign-off
     - 0
     - 0 (no wire moved)
     - 3,161 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-12 boundary-1
     - top-12 eco with a reset spine for the tiles' ``rst_n`` pins and 91 delay buffers on the hold paths across the tiles' edges that flat timing listed (``make top-boundary``); the spine routed on M2
     - GDS; flat timing
     - -19.1 flat (``rst_n`` into tile 0)
     - +1.6 FF flat
     - 0
     - 0
     - not read
     - ``fec_decoder_route.rst``
   * - top-12 boundary-2
     - as boundary-1, with the spine's route guides lifted to M6
     - GDS; flat timing passes; whole sign-off: OPEN (28 pass; levels open)
     - +3.3 flat
     - +1.2 FF flat
     - 0
     - 0
     - 3,170 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-12 trim
     - boundary-2 with 2 ``tx_clk`` balance buffers of tiles 0 and 1 and 1 hold-path cell moved to RVT (``make top-trim``)
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes
     - +3.3 sign-off (``rst_n`` to a top register of lane 6); flat +3.3
     - +28.5 SS / +2.3 FF sign-off; flat +14.6 / +1.2
     - 0
     - 0 (no wire moved)
     - 3,170 (sign-off)
     - ``fec_decoder_route.rst``
   * - top-14
     - clean rebuild of the top from synthesis with the flow of commit ``2103999`` (``make top-trim BUILD=build/rebuild``), on tile-8
     - GDS; sign-off slack
     - +2.1 sign-off (``rst_n`` into tile 7)
     - -7.7 FF sign-off (22 endpoints)
     - 0
     - 0
     - not read
     - ``fec_decoder_route.rst``
   * - top-14 trim
     - top-14 through ``top-eco``, ``top-boundary`` (195 delay buffers, reset spine) and ``top-trim`` (14 ``tx_clk`` balance buffers to RVT)
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes; one measure 0.2 ps over
     - +14.1 sign-off; flat +13.6
     - +30.2 SS / +6.1 FF sign-off; flat +16.7 / +2.3
     - 0
     - 0
     - 3,186 (sign-off)
     - ``fec_decoder_route.rst``
   * - tile-9
     - tile, 5, clean rebuild on a new machine (commit ``1e063fb``, same RTL and flow as tile-8): ``make tile-eco`` took 3 h 34 min on 8 threads (CI ran beside it for 41 min), 87 min of it in the base's detailed routing
     - GDS, whole sign-off: OPEN (25 pass; mutants open, ``record`` written and not compared); every figure in ``signoff.csv`` the same as tile-8's
     - +13.5 / 0 sign-off (before the change -46.33 / -765.7, as tile-8)
     - +21.4 SS / +7.0 FF sign-off
     - 0
     - 0
     - 4,897 (sign-off)
     - ``fec_tile_signoff.txt``
   * - top-15 trim
     - clean rebuild of the top from synthesis on tile-9 with the flow of commit ``1e063fb`` (``make top-trim``; agreement step at 28 ps), 2 h 58 min on 8 threads
     - GDS, whole sign-off: OPEN (28 pass; levels open); flat timing passes; ``make measures`` passes at both levels; scan shift passes (20 chains, 2,989 s); hand-off views of tile-9 and top-15 trim written by ``make views`` (8 min, one corner a session)
     - +14.1 sign-off; flat +13.6
     - +30.2 SS / +6.1 FF sign-off; flat +16.7 / +2.4
     - not read
     - 0 (base and boundary detailed routing)
     - 3,186 (sign-off)
     - ``fec_decoder_route.rst``
   * - tile-10
     - tile, 5, clean rebuild in a fresh checkout with an empty build folder on a new machine (base flow of commit ``8791b3e``, as tile-9), then the change of ``49218bd``, whose hold repair also covers ``scan_en``; base 1 h 51 min, change 52 min on 8 threads
     - GDS, whole sign-off: OPEN (26 pass with the die-area goal; mutants open); the first sign-off, before the change gave ``scan_en`` its hold budget, failed on shift hold
     - +13.0 / 0 sign-off; shift +1,183.6 (``scan_en``)
     - +19.9 SS / +8.1 FF sign-off, both modes (first run -117.7 SS on ``scan_en``)
     - 0
     - 0
     - 4,897 (sign-off)
     - ``fec_tile_scan_enable.rst``
   * - top-16
     - clean top build on tile-10 with the flow constraints of ``49218bd``, which gave ``scan_en`` the hold side of its shift budget (4,381 hold buffers at the clock tree)
     - stopped at global route: detailed placement could not place one buffer of the incremental repair (``DPL-0036``, ``wire11585``); the flow constraints went back to those of top-15
     - not read
     - not read
     - not read
     - not reached
     - not read
     - this table
   * - top-17
     - top-16 again with the flow constraints of top-15, from synthesis on tile-10 (4,381 hold buffers at the clock tree, as top-16)
     - stopped at global route on the same fault: repair put a repeater (``wire11575``, ``BUFx4f``) on a net from the pass-through ingress register in the west margin along the north margin above tile 0, 30 um or more from the nearest row; with the legalizer window of that stage widened (``flow/fec_decoder/grt_legalize.tcl``) the run went on from its clock tree through ``top-trim`` (72 min); whole sign-off FAIL on shift slack alone (``scan_en``), OPEN once ``fec_decoder:slack`` stands in ``signoff/pending`` (checked with ``--only slack``); flat timing passes in mission mode
     - +6.5 / 0 sign-off; shift -1,287.7 (``scan_en``)
     - +28.0 SS / +6.0 FF func; shift -44.8 SS (``scan_en``); flat func +23.5 / +1.0
     - not read
     - 0
     - 3,209 (sign-off)
     - ``fec_decoder_scan_enable.rst``
   * - top-18
     - top-17's base from global placement with the built ``scan_en`` tree and the shift budget in the flow's SDC (commit ``8568edd``; ``flow/fec_decoder/scan_enable_tree.tcl``), on tile-10, then ``top-trim``; route to trim 73 min on 8 threads beside other runs
     - GDS, whole sign-off: FAIL on slack alone (shift hold at FF on ``scan_en``, -1.7 ps at 2 SE pins near the port after the boundary change); every other check run passed, DRC not read
     - +7.1 sign-off after the boundary change; shift ``scan_en`` at GRT +1,275.9
     - -1.7 FF shift sign-off (``scan_en``, 2 endpoints); +20.1 FF at GRT
     - 0
     - 0
     - not read
     - ``fec_decoder_scan_enable.rst``
   * - top-19
     - top-18's placement from its clock tree with 40 ps more of hold budget for ``scan_en`` in the flow's SDC (commit ``e0d0554``), on tile-10, then ``top-trim``; route to trim 78 min on 8 threads beside the release build
     - GDS; sign-off of size, placement, routing, power, slack, exceptions, clocks, electrical and IR with ``--record``: every check run passes; flat timing passes in both modes; ``scripts/measures.tcl`` and ``scripts/scan_enable.tcl`` pass at the top
     - +9.5 / 0 sign-off; shift +1,378.0 (``scan_en``); flat +9.6
     - +29.4 SS / +5.3 FF sign-off, both modes; ``scan_en`` +139.5 SS / +47.9 FF; flat +12.8 / +1.3
     - 0
     - 0
     - 3,225 (sign-off)
     - ``fec_decoder_scan_enable.rst``
   * - tile-11
     - release 1.0 build (commit ``920e5a3``, one ``make signoff`` in a fresh clone into an empty build folder); ``make tile-eco`` 2 h 08 min on 8 threads beside other runs
     - GDS, whole sign-off: OPEN (27 pass; mutants open); every figure the same as tile-10's
     - +13.0 / 0 sign-off; shift +1,183.6
     - +19.9 SS / +8.1 FF sign-off
     - 0
     - 0
     - 4,897 (sign-off)
     - ``release-1.0.rst``
   * - top-20 trim
     - release 1.0 build on tile-11; top's flow 6,556 s; every figure the same as top-19 trim's
     - GDS, whole sign-off: OPEN (29 pass; levels open); flat timing, measures, scan shift and views pass
     - +9.5 / 0 sign-off; shift +1,378.0; flat +9.6
     - +29.4 SS / +5.3 FF sign-off; flat +12.8 / +1.3
     - 0
     - 0
     - 3,225 (sign-off)
     - ``release-1.0.rst``
   * - top-21a readback
     - release 1.1 change on top-20 trim (release 1.0 build); new cones' ``rst_n`` on the port's own net
     - detailed route of the changed nets to 0 violations; stopped before writing its database on a script edit made while it ran
     - -10.4 at the change's global route (the port's old ``rst_n`` paths)
     - +5.3 after repair; -66.1 on the changed registers before it
     - not read
     - 0
     - not written
     - ``eco-1.1.rst``
   * - top-21 readback
     - top-21a with ``rst_n`` from the port's buffer tree; 159 cone cells, 166 swept, 31 isolation and 38 repair cells; route 18 min 47 s on 8 threads
     - GDS; whole sign-off FAIL on ``frozen`` (swept cells not yet excepted) and ``record`` (no row yet), every other check passes
     - +7.9 / 0 sign-off; flat +7.8
     - +29.4 SS / +4.5 FF sign-off; flat FF -5.7 (``dec_data[56]`` of tile 3 into the new cone) and 61 paths under 3 ps
     - not read
     - 0
     - 3,232 (sign-off)
     - ``eco-1.1.rst``
   * - top-21 readback_hold
     - top-21 readback with 62 delay buffers on the 61 pins that flat timing lists at FF
     - GDS; whole sign-off with ``--record``: OPEN (levels); flat timing passes; ``make measures`` fails tile 0's clock agreement (+33.0 ps against 30)
     - +7.0 / 0 sign-off; flat +7.5
     - +29.4 SS / +4.5 FF sign-off; flat +15.9 / +3.3
     - not read
     - 0
     - 3,236 (sign-off)
     - ``eco-1.1.rst``
   * - top-21 readback_trim
     - top-21 readback_hold with release 1.0's Vt trim once more: four of the tiles' balance buffers to SLVT
     - GDS; whole sign-off with ``--record``: OPEN (28 pass; levels open), frozen and goals pass (290 added, 166 swept, 4 resized, 0 moved, 647 nets rerouted); flat timing, measures, scan shift, reset simulation and views pass
     - +7.0 / 0 sign-off; shift +1,376.0; flat +1.4
     - +29.4 SS / +4.5 FF sign-off; flat +15.9 / +3.3
     - not read
     - 0
     - 3,236 (sign-off)
     - ``eco-1.1.rst``
   * - tile-12
     - release 1.1 build (``af142f8``); tile's flow and change 2 h 04 min
     - GDS; whole sign-off OPEN (mutants, ``tool:``), 27 pass, ``record`` within 2% of tile-11 (main figures equal)
     - +13.0 / 0 sign-off
     - +19.9 SS / +8.1 FF sign-off
     - not read
     - 0
     - 4,897 (sign-off)
     - ``release-1.1.rst``
   * - top-22 trim
     - release 1.1 build on tile-12 (``af142f8``); top's flow 6,911 s; ``6_final.v`` equal to top-20 trim's
     - GDS; not signed off in this build (release 1.0's top)
     - not read
     - not read
     - not read
     - 0
     - not read
     - ``release-1.1.rst``
   * - top-22a readback
     - release 1.1 change on top-22 trim (``af142f8``); boundary nets isolated in the order of their Tcl handles
     - GDS; flat FF hold -7.9 with 71 pins under 3 ps; stopped in its hold stage (72 hold buffers, 300 cells against the goal of 290)
     - flat +4.8 before the hold stage
     - flat FF -7.9
     - not read
     - 0
     - not read
     - ``release-1.1.rst``
   * - top-22 readback, readback_hold, readback_trim
     - restart on ``bacbb35``: nets in name order, goal of at most 320 added cells; 55 hold pins, 56 buffers
     - GDS; whole sign-off OPEN (29 pass; levels open), frozen and goals pass (284 added, 166 swept, 4 resized, 0 moved, 647 nets rerouted); **flat timing fails func setup at SS (-1.4, rst_n into tile 0)**; measures, scan shift, reset simulation and views pass
     - +7.2 / 0 sign-off; shift +1,376.3; flat **-1.4**
     - +29.4 SS / +4.5 FF sign-off; flat +16.0 / +3.2
     - not read
     - 0
     - 3,236 (sign-off)
     - ``release-1.1.rst``
   * - top-23 readback_setup
     - stage ``readback_setup`` on a copy of top-22 readback_trim's databases (``38e8358``, its script then differing by one comment); tile 0's ``rst_n`` delay buffer RVT to SLVT
     - GDS (Vt swap, no routing); flat timing passes both modes; sign-off of slack, frozen and record passes (5 resized), goals not judged without the bench and size checks
     - +7.2 / 0 sign-off; flat +10.8
     - +4.5 FF sign-off; flat +16.0 SS / +3.2 FF
     - not read
     - no routing
     - not read
     - ``eco-1.1.rst``
   * - top-22 readback_setup
     - second restart on ``38e8358``: stage ``readback_setup`` on top-22 readback_trim, tile 0's ``rst_n`` delay buffer RVT to SLVT; release 1.1
     - GDS; whole sign-off OPEN (29 pass; levels open), frozen and goals pass (284 added, 166 swept, 5 resized, 0 moved, 647 nets rerouted); flat timing, measures, scan shift, reset simulation and views pass
     - +7.2 / 0 sign-off; shift +1,376.3; flat +10.8
     - +29.4 SS / +4.5 FF sign-off; flat +16.0 / +3.2
     - not read
     - no routing
     - 3,236 (sign-off)
     - ``release-1.1.rst``
   * - tile-13 power_clock
     - release 1.2's clock stage in its first form on tile-12's database, from the working tree ahead of ``95ebe09``: 184 leaves resized, routed, no extraction in the stage
     - GDS; sign-off FAIL on hold (-27.1 ps at FF on a scan input in ``g_slot[1].u_slot/g_group[2]``), the control mutants and ``record``; power 15.62 mW
     - +9.6 / 0 sign-off
     - +19.9 SS / -27.1 FF sign-off
     - not read
     - 0
     - 4,865 (sign-off)
     - ``power-1.2.rst``
   * - tile-13 vt
     - a Vt recovery stage on tile-12's database, one flavour slower where every path through a cell kept the guard band; not kept
     - stage only; SLVT to LVT on 8,880 cells, then LVT to RVT on 13,475
     - +11.37 after the first round, -762 after the second (stage's timer)
     - +8.32 FF (stage's timer)
     - no routing
     - no routing
     - not read
     - ``power-1.2.rst``
   * - tile-14 power
     - the clock stage with its extraction and the guard band of 15 ps, on tile-12's database
     - routed twice; stopped: one path under the guard band (+13.54 ps, 14.42 before) and one under the hold floor of 7.5 ps (+7.44 ps) after its six leaves went back
     - +13.52 after the first routing (stage's timer)
     - +8.17 FF after the first routing (stage's timer)
     - 0
     - 0
     - not read
     - ``power-1.2.rst``
   * - top-24 power_try
     - the top's clock stage without the centering of each clock's mean, on top-22 readback_setup and tile-13's views
     - stage and routing; 94 leaves resized; flat timing with tile-12: func setup +10.3 ps, FF hold +2.8 ps, tile 6's ``clk`` flops +34.2 ps after the top's registers (+34.5 ps in release 1.1's own flat run)
     - +7.19 (stage's timer); flat +10.3
     - +4.04 FF (stage's timer); flat +2.8
     - 0
     - 0
     - not read
     - ``power-1.2.rst``
   * - tile-15 eco
     - release 1.2 build (``1f9a3f0``); tile's flow and change 6,586 s
     - GDS; not signed off in this build (release 1.1's tile)
     - not read
     - not read
     - not read
     - 0
     - not read
     - ``release-1.2.rst``
   * - tile-15a power
     - release 1.2 build, the tile's recovery on ``3640e31`` with a port allowance of 3 ps
     - stopped: 15 pass-through input ports 0.3 ps under the port floor after their leaves went back and were routed again
     - +13.52 (stage's timer)
     - +8.20 FF (stage's timer)
     - 0
     - 0
     - not read
     - ``power-1.2.rst``
   * - tile-15b power
     - release 1.2 build, the tile's recovery on ``2bf4bf5``: 179 leaves to BUFx12f RVT, 6 to BUFx16f LVT, database written after an extraction in the same session
     - GDS; sign-off stopped after ``routing`` (12,254 Min_Area markers on M2 among others) and ``lvs`` (one wire missing from the GDS) had failed; frozen, equiv, slack, clocks pass
     - +13.52 (stage's timer)
     - +8.20 FF (stage's timer)
     - 0 (router)
     - thousands (sign-off)
     - not read
     - ``power-1.2.rst``
   * - tile-15 power
     - release 1.2 build, the tile's recovery on ``02679b6``: 179 leaves to BUFx12f RVT, 6 to BUFx16f LVT, extraction in a session of its own
     - GDS; whole sign-off with ``--record`` OPEN (27 pass; mutants, ``tool:``), frozen passes (185 resized, 0 moved, 0 added, 585 nets rerouted); power 15.61 mW; views (insertion at SS ``clk`` 211.1, ``tx_clk`` 104.1 ps)
     - +13.5 / 0 sign-off
     - +18.4 SS / +7.6 FF sign-off
     - 0
     - 0
     - 4,865 (sign-off)
     - ``release-1.2.rst``

   * - top-25 trim, readback, readback_hold, readback_trim, readback_setup
     - release 1.2 build: release 1.0's top and release 1.1's change on tile-15 eco (``1f9a3f0`` to ``2bf4bf5``)
     - GDS; not signed off in this build (releases 1.0 and 1.1)
     - not read
     - not read
     - not read
     - 0
     - not read
     - ``release-1.2.rst``
   * - top-25a power
     - release 1.2 build, the top's recovery on tile-15b's views (``2bf4bf5``)
     - stopped during routing, with tile-15b
     - +7.16 before routing (stage's timer)
     - +4.14 FF before routing (stage's timer)
     - not read
     - not reached
     - not read
     - ``release-1.2.rst``
   * - top-25 power
     - release 1.2 build, the top's recovery on ``02679b6`` with tile-15's views: 94 leaves to BUFx12f RVT
     - GDS; whole sign-off with ``--record`` OPEN (28 pass; levels open), frozen passes (94 resized, 0 moved, 0 added, 165 nets rerouted); power 146.0 mW; flat timing, measures, scan shift, reset simulation and views pass; **setup +6.05 ps misses release 1.2's target of +6.2 ps**
     - +6.05 / 0 sign-off; shift +1,375.7; flat +10.3
     - +26.8 SS / +4.0 FF sign-off; flat +15.4 / +3.1
     - not read
     - 0
     - 3,219 (sign-off)
     - ``release-1.2.rst``
