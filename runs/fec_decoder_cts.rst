Top clock trees against the tile's insertion delay
==================================================

Run top-5 had stopped in hold repair (RSZ-0060) on views of the routed tile. The views had been written
with ideal clocks, so the tile's arcs lacked its own tree: ``clk`` to ``dec_data`` read 118 ps, where the
routed tile adds about 230 ps. The views are now written with propagated clocks from the extracted tile
(311 ps for the same arc) and give each clock's mean insertion delay.

Run top-5b put the clock tree on a placed top of the same netlist with these views. The tree builder led
the tiles' pins (CTS-0099: ``clk`` 8 sinks, ``clk_regs`` 3,288), but left them far apart, and the
transmit domain had no register at the top at all:

.. code-block:: text

   arrival clk tiles     398.2 354.1 263.0 259.9 253.2 262.2 353.0 397.2 ps, top registers 524.6 ps
   arrival tx_clk tiles  303.3 270.8 200.3 230.6 229.5 196.5 263.7 296.3 ps, top registers none
   [INFO RSZ-0094] Found 877 endpoints with setup violations.
       final | ... | -306.683 | ... | tx_scan_out[3]
       final | ... | -304.091 | -154521.250 | g_lane[0].u_tile/tx_in_data[380]
   [ERROR RSZ-0060] Max buffer count reached.

With every transmit register inside a tile, the sign-off command's mean arrival for ``tx_clk`` counts
from the port, and ``tx_in`` needed tile 0's whole tree, about 300 ps at SS, as hold delay on 513 bits.
Two changes followed. The pass-through gets an ingress register at the top's west edge (latency 9 cycles,
in a west margin widened to 10 um), and a scripted step after the tree (``flow/fec_decoder/cts.tcl``)
brings every tile pin to the latest one with buffers and delays the root of the top's register tree until
the registers meet the tiles' flops one insertion delay behind the pins.

Run top-6 took the new netlist (3,715 top flops, die 689.63 x 162.00 um) through the tree. The balance
step reached:

.. code-block:: text

   cts: clk balanced, tiles 460.4 470.6 456.5 445.7 439.9 474.3 470.2 460.1 ps, registers 672.2 ps
   cts: tx_clk balanced, tiles 413.2 407.4 390.0 389.6 389.0 384.9 402.0 407.9 ps, registers 509.9 ps
   [INFO RSZ-0032] Inserted 5180 hold buffers.
   wns max -24.91

Hold was repaired in full. Setup missed on seven endpoints, ``rst_n`` into tiles 0, 1, 6 and 7 (-24.7 ps)
and ``scan_out[0]`` (-15.7 ps). The report after the tree showed why: the balance was measured before
legalization, which then moved the pin buffers out of the tiles' area, so tile 7's pin came to 428 ps and
the top registers' mean to 722 ps, and the tiles' flops ran 80 ps ahead of the registers that the port
budgets count from. ``scan_out[0]`` was timed from the last flop of a tile chain across 310 um of strip.
For run top-7 the pin buffers are placed in the strip under each pin, each round of the balance is
legalized before it is measured, and every top chain ends on the top's own flops.

Run top-7 placed the pin buffers under their pins and legalized each balancing round before measuring it.
Hold repair then stopped on the buffer cap of 20% of the instances (RSZ-0060), and ``scan_in`` missed by
32 ps, timed from the middle of the south edge to tile 0's chain. The cap is raised to 40%
(``repair_timing_helper -max_buffer_percent 40``), and each scan port now lies under its own tile.

Run top-8 reached global route with this tree. The balance step measured ``clk`` at the tiles between
439 and 471 ps and at the top registers at 672 ps, and ``tx_clk`` between 388 and 416 ps and 512 ps. Hold
after the tree was met with 7,454 buffers, and setup missed by 34.9 ps, on ``rst_n`` into tiles 1 and 3
and on lane 3's counters and egress registers (-20 to -1 ps). Global route had no overflow, but its
repair showed a new miss of 242.9 ps (TNS -543 ps, 10 endpoints) at the scan input of a pass-through
ingress flop (``tx_data[507]``). Each transmit chain starts on that register in the west margin, and its
``tx_scan_in`` port lay under tile ``2j``, up to 530 um away, with 40% of the period taken by the port's
budget. The ports now lie on the west edge at the north end of the register, where the chains start.
The logs of top-7 and top-8 were lost with their machine; the figures above are those noted from them
during the runs. Run top-9 rebuilds both levels from a clean checkout with this change.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile clk pins (ps)
     - Top registers clk (ps)
     - Hold buffers
     - Setup after the tree (ps)
   * - top-5b
     - 253 to 398
     - 525
     - stopped (RSZ-0060)
     - -306.7
   * - top-6
     - 440 to 474
     - 672
     - 5,180
     - -24.9
   * - top-8
     - 439 to 471
     - 672
     - 7,454
     - -34.9
