Scan enable of the top, run top-17
==================================

Run top-17 is the top's rebuild on tile-10. It is the first top run whose shift mode times ``scan_en``
(``constraints/fec_decoder_shift.sdc`` from commit ``5e22ff5``). The slack-only sign-off that ``make
top-eco`` runs on the routed base reads the enable's tree as too slow for one shift cycle.

.. code-block:: text

   FAIL  slack        24 of 30 items passed
         fail hold/func/FF: -0.009433 ns (at least 0), u_control/valid_line[7]$_SDFF_PN0_/QN to g_lane[3].u_egress/egr_data[0]$_SDFF_PN0_/D; 14 of 12142 endpoints miss
         fail setup/shift/SS: -1.2889 ns (at least 0), scan_en to tx_data[472]$_DFF_P_/SE; 487 of 15857 endpoints miss, by 328.2 ns in all
         fail hold/shift/SS: -0.043207 ns (at least 0), scan_en to u_packet/frame_length[12]$_SDFFE_PN0P_/SE; 38 of 15344 endpoints miss
         fail setup/shift/TT: -0.22058 ns (at least 0), scan_en to tx_data[472]$_DFF_P_/SE; 115 of 15857 endpoints miss
         fail hold/shift/FF: -0.039712 ns (at least 0), scan_en to u_global_counters/count[7]$_SDFF_PN0_/SE; 94 of 15344 endpoints miss

The func hold miss on the base is the one that the Vt change of ``make top-eco`` is there for. The shift
misses are new. ``scan_en`` enters in the channel between tiles 3 and 4 on the south edge, and its net
reaches every top flop, every top clock gate and the eight tile pins. The flow leaves it unconstrained, so
its buffering is whatever the placement and slew repairs made of one high-fanout net. To the pass-through
ingress register in the west margin it runs through a chain of 40 repair buffers in series (``place*``,
``load_slew*`` and ``wire*``, mostly ``BUFx3`` to ``BUFx5``), and arrives 3.6 ns after the pin at SS. The
register's SE setup then misses the 5 ns shift cycle by 1.29 ns, after the 2 ns outside budget. The nearest
flops see the enable too early for hold, by up to 43 ps.

The tile's tree has the same shape on a smaller die (14 ``BUFx16f`` in series, 1.4 ns,
``runs/fec_tile_scan_enable.rst``), and it fits the shift cycle there.

Neither Vt nor hold changes on the routed top answer a 1.29 ns setup miss. The next step is a built tree:
``scan_en`` distributed like the tiles' reset spine, from the pin along the south strip with strong
buffers and a branch to each region, before detailed placement, with its hold budget in the flow's hold
repair. That is a change to the top flow, so the top is rebuilt from placement.

The run was left to finish its change chain (``make top-trim``), so that its whole sign-off gives the
figures of the remaining checks.

Built tree, run top-18
----------------------

Commit ``8568edd`` replaces that buffering with a tree of the flow's own
(``flow/fec_decoder/scan_enable_tree.tcl``, sourced after the scan stitch at the end of global placement):

- every buffer below the port's own buffer (``input780``, ``BUFx12``) is removed: 107 at this point of run
  top-18, in chains of up to 30;
- the 3,723 sinks (3,715 SE pins of scan flops and the eight tiles' ``scan_en`` pins) are split by
  recursive bisection into 156 groups of at most 24, each driven by a ``BUFx4f`` at the sink nearest the
  group's centre;
- the leaf buffers are split the same way into 20 groups of at most 8, each driven by a ``BUFx12f``; these
  spine buffers chain outwards from the port, 12 to the west (along the strip and up the west margin) and 8
  to the east, so that at most 13 buffers stand between the root and a sink.

The flow's SDC gives ``scan_en`` the shift mode's setup requirement through its input delay (0.40 x 5 ns
less the 4,059 ps by which the shift period exceeds the mission period, so 3 ns of tree at the mission
period, with no timing exception), and the shift mode's minimum input delay of 0, so that hold repair sees
the SE pins nearest the port.

Run top-18 is the top-17 base rebuilt from global placement with this stage, on tile-10 (variant
``setree`` in the build folder, then the routed change chain). At each stage against the base of run
top-17:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-17
     - top-18
   * - global placement: buffers on ``scan_en``
     - 84 placer buffers, 30 in series
     - 176 (156 leaves, 20 spine), 13 in series at most
   * - clock tree: hold buffers in the database
     - 6,886
     - 7,156
   * - clock tree: setup after repair, flow
     - -48.1 ps (5 endpoints, the tiles' resets)
     - -52.7 ps (40 endpoints, the tiles' resets)
   * - global route: overflow
     - 0
     - 0
   * - global route: setup after repair, flow
     - -112.6 ps (259 endpoints, the tiles' resets)
     - -101.6 ps (222 endpoints, the tiles' resets)
   * - global route: shift mode, ``scan_en`` at 5 ns, global-route parasitics
     - not read
     - setup +1,275.9 ps (SS), hold +20.1 ps (FF), 3,715 endpoints

The tiles' reset pins are what the boundary change's reset spine is there for
(``flow/fec_decoder/eco_boundary.tcl``), as in every top run before.

Sign-off of run top-18 trim
---------------------------

Run top-18 went on through the routed change chain (``make top-trim``, 73 min). Its whole sign-off failed
on one figure alone:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 330 s
         fail hold/shift/FF: -0.001663 ns (at least 0), scan_en to u_global_counters/count[3]$_SDFF_PN0_/SE; 2 of 15344 endpoints miss, by 0.00331 ns in all
   PASS  drc          3 of 3 items passed, 3754 s
   SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: slack, record; open: levels

(``record`` failed because ``runs/signoff.csv`` still held top-17's slack.) The near-port SE pins of the
shared units see the enable through three buffers, about 95 ps at FF, while their clocks arrive about 95 ps
after the register that the port budgets count from. The same endpoints read differently at each stage:

.. list-table::
   :header-rows: 1

   * - Where read
     - Worst ``scan_en`` hold at FF
   * - global route, one corner loaded (as sign-off times it)
     - +31.6 ps
   * - flow's extraction, after the boundary change
     - +10.2 ps
   * - sign-off, after the boundary change
     - -1.7 ps

The flow had repaired these pins to its 10 ps margin in its own view, which holds both corners and takes
the slow corner's reference register, and its view was 33 ps kinder than sign-off's. The Vt change of
``eco.tcl`` cannot mend them, since every cell of the tree is RVT already. Commit ``e0d0554`` gives
``scan_en`` 40 ps more of hold budget in the flow alone (``constraints/fec_decoder_flow.sdc``); the change
steps judge against sign-off's budgets as before.

Run top-19
----------

Run top-19 takes top-18's placement from its clock tree with that budget. At global route the worst
``scan_en`` hold at FF, one corner loaded, reads +72.8 ps, with no endpoint under 70 ps (84 were under 50 ps
in top-18), and setup +1,893.3 ps; 0 overflow. After ``make top-trim``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-19 trim
   * - sign-off setup, func / shift at SS
     - +9.5 ps / +1,378.0 ps (``scan_en`` to ``tx_data[409]`` SE)
   * - sign-off hold, SS / FF, both modes
     - +29.4 / +5.3 ps
   * - ``scripts/scan_enable.tcl``, SS
     - setup +1,377.6 ps, hold +139.5 ps, 3,715 endpoints
   * - ``scripts/scan_enable.tcl``, FF
     - setup +2,003.7 ps, hold +47.9 ps
   * - flat timing, shift at SS: ``scan_en``
     - setup +89.6 ps, over 23,019 endpoints, 19,304 of them in tiles
   * - flat timing, shift at FF: ``scan_en``
     - hold +35.8 ps

The flat setup figure is the slimmest: inside a tile the enable runs through the tile's own chain of 14
``BUFx16f`` (1.4 ns at SS), after the top's tree of up to 13 buffers, and both come out of the same 3 ns
that the port budget leaves. It passes, with under 100 ps to spare; a built tree inside the tile would give
that figure back, and has not been made.
