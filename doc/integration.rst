Integration
===========

Monorail-FEC reaches the chip as one hard block, ``fec_decoder``, of 689.63 x
162.00 um. The DSP holds two instances of it, one for each 400G half. Each
instance contains eight ``fec_tile`` blocks in one row above a strip of top
logic along the south edge, runs at 1.0625 GHz and is built in ASAP7. The
ports and their behaviour are given in :doc:`interface`, and the floorplan,
clocking and budgets in :doc:`plan`.

Version 1.1 returns the frame length and the thresholds in every read
response (:doc:`interface`, section Read-back). It was made as an engineering
change on version 1.0's routed top (:doc:`plan`, section Release 1.1), and
its ports, pins, outline, power grid and tile are those of 1.0. The figures
of both levels come from the release build of 1.1 (``runs/release-1.1.rst``),
run tile-12 for the tile and run top-22 ``readback_setup``, the change's last
stage, for the top. Run tile-12 gave the same figures as run tile-11 of
release 1.0. A row that names another run says so (``runs/README.rst``). A few notes quote earlier runs, which are named
where they appear. Each figure is given once, with its run, so that a later
run changes it in one place. Neither level is signed off. The sign-off
command gives SIGNOFF OPEN at both, for the reasons listed under
`Open items`_.

Version 1.2 takes power back from the layout of both levels (:doc:`plan`,
section Release 1.2) with the ports, pins, outline and power grid of 1.1. Its
build (``runs/release-1.2.rst``, runs tile-15 and top-25 ``power``, commit
``02679b6``) ended, but version 1.2 is not released: the top's setup at SS is
+6.05 ps against its target of +6.2 ps. The tile's 1.2 views are given in
`Release 1.2 tile views`_, and the other figures of this document remain
release 1.1's. In version 1.2 the decoder draws 146.0 mW at TT on the
workload, and the tile 15.61 mW.

Placement
---------

The two instances are the same block with the same views, and nothing inside
one connects to the other. Where they sit in the floorplan of the DSP, and
which clocks, resets and scan ports of the DSP each one takes, is not
recorded in this repository.

Both levels are built and checked in R0 alone. Inside the block the macro
placement puts each tile unmirrored in R0, and the floorplan check of the top
(``make top-check``) fails a tile in any other orientation. No orientation of
the block itself is stated in the repository, so the table below derives the
allowed ones from the pin sides. The decoder ports lie on the south edge, and
the pass-through runs from the west edge to the east edge.

.. list-table:: Orientations of ``fec_decoder`` (derived)
   :header-rows: 1

   * - Orientation
     - Decoder ports
     - Pass-through
     - Bump map
     - Allowed
   * - R0
     - south edge
     - in on the west edge, out on the east edge
     - as written
     - yes, the orientation of all runs
   * - MY
     - south edge
     - in on the east edge, out on the west edge
     - each site keeps its rail
     - yes
   * - MX
     - north edge
     - in on the west edge, out on the east edge
     - VDD and VSS sites swap
     - yes, with the bumps of the chip on the mirrored map
   * - R180
     - north edge
     - in on the east edge, out on the west edge
     - VDD and VSS sites swap
     - yes, with the bumps of the chip on the mirrored map
   * - R90, R270, MXR90, MYR90
     - west or east edge
     - on the north and south edges
     - not applicable
     - no

A quarter turn is excluded because the pins on M4, M5 and M6 would then lie
across the routing direction of their layers, where the chip could reach them
only by wrong-way routing. The bump checkerboard has 15 columns and four rows
(see `Power`_). A mirror about the vertical axis maps each column onto one of
the same parity and keeps the rails on their sites. A mirror about the
horizontal axis maps each row onto one of the other parity and swaps them. No
run has placed the block in any orientation but R0.

The top places the origin of each tile on a grid of 0.432 um in x and 8.64 um
in y, the least common multiples of the site, the row and the M3 to M6 track
pitches, so that every tile pin lies on a routing track of the top
(``flow/fec_decoder/tile_grid.tcl``). By the same reasoning, a decoder origin
on that grid puts the decoder pins on the tracks of the chip, as long as the
chip keeps the platform's tracks. This too is derived. Whether the pins of a
mirrored decoder still fall on those tracks has not been checked.

The abstract LEF obstructs the whole outline on each layer that the block
uses. The signals of the top use M1 to M7 and its supply reaches M9, so the
chip routes no signal and lays no strap over the decoder. Inside the block,
tile ``k`` (lane ``k``) has its origin at x = 10.368 + 85.536 ``k`` um and
y = 25.92 um, as ``tile_grid.tcl`` computes it from ``config.mk``. The
channels are 10.206 um wide, with 10.368 um to the west edge and 5.184 um to
the east edge.

Pins
----

Each signal pin of the top lies on the south, west or east edge. The
floorplan check of the top confirms that the lane pins lie under their tiles,
the shared ports in the middle of the south edge and the pass-through pins
level with the west pins of tile 0 and the east pins of tile 7, all on M1 to
M7.

.. list-table:: Pins of ``fec_decoder``
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``ing_data[64k+63:64k]``, ``egr_data[64k+63:64k]``
     - south
     - M5
     - under tile ``k``, each bit below the tile pin that it feeds
       (``pos_data``) or comes from (``dec_data``)
   * - ``clk``, ``rst_n``, ``ing_valid``, ``ing_frame``, ``egr_valid``,
       ``egr_frame``, ``tx_clk``, ``tx_rst_n``, ``scan_en``
     - south
     - M5
     - in this order from the west, three tracks apart, in the channel
       between tiles 3 and 4
   * - ``scan_in[k]``, ``scan_out[k]``
     - south
     - M5
     - under tile ``k / 2``, beside the scan pins of that tile
   * - ``tx_scan_out[j]``
     - south
     - M5
     - under tile ``2j + 1``
   * - ``tx_scan_in[j]``
     - west
     - M4
     - at the north end of the edge, chain 0 northmost, two tracks apart
   * - ``tx_in_data[i]``, ``tx_in_valid``
     - west
     - M4 for even ``i`` and for ``tx_in_valid``, M6 for odd ``i``
     - level with the west pins of tile 0, bit 0 at the south
   * - ``tx_out_data[i]``, ``tx_out_valid``
     - east
     - as ``tx_in``
     - level with the east pins of tile 7

The tile places each pass-through output at the height and on the layer of
the input of the same bit, spread evenly over its core height. Because the
tiles stand in one row at one height, the pass-through pins face each other
pin for pin at each boundary that the bus crosses:

* the west pins of the top and of tile 0, across the 10.368 um west margin
  that holds the pass-through ingress register
* the east pins of tile ``k`` and the west pins of tile ``k + 1``, across
  each channel, joined by straight wires
* the east pins of tile 7 and of the top, across the 5.184 um east margin

At the edges of the block, ``tx_in_data[i]`` and ``tx_out_data[i]``
therefore lie at one height and on one layer, and the transmit bus of the
chip meets both edges with straight wires. A direct connection from the east
pins of one decoder to the west pins of another is not covered by the
budgets, because each side keeps 55% of the period for itself (see
`Port budgets`_).

The pins of the tile, which matter only to a user of its views, follow the
same plan. The pass-through pins lie on the west and east edges on M4 and
M6. All other signal pins lie on the south edge on M5. The transmit clock,
reset and scan ports sit under the pass-through column, the decoder inputs in
the west half and the outputs in the east half, with the clock, reset and
``scan_en`` between them.

Clocks
------

Both clocks enter on the south edge, and neither is registered at the
boundary. The two clocks share no path, and the constraints declare no
relation between them. The chip can treat them as unrelated at the pins of
the block.

.. list-table:: Clock assumptions of sign-off
   :header-rows: 1

   * - Item
     - ``clk``
     - ``tx_clk``
   * - frequency
     - 1.0625 GHz (941.18 ps)
     - 1.0625 GHz with 100 ppm of tolerance (941.08 ps at the fastest)
   * - period in mission mode (``func``)
     - 941 ps
     - 941 ps
   * - period in scan shift (``shift``)
     - 5000 ps
     - 5000 ps
   * - uncertainty
     - 28 ps setup, 8 ps hold
     - 28 ps setup, 8 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets
     - 5% early and late on cells and nets
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF
     - setup at SS, hold at SS and FF

Insertion delay
~~~~~~~~~~~~~~~

The clock trees of the chip must lead the ``clk`` and ``tx_clk`` pins of each
decoder by the insertion delay of the decoder. The port registers of the
decoder then see each edge together with the registers of the chip on the
other side of the interface, and the port budgets count from those
registers. The top treats its tiles in the same way (:doc:`plan`, section
Clock trees).

The views are timed with propagated clocks and a source latency of zero, and
each arc of the Liberty models already holds the insertion delay of its
level. Each view also writes the mean insertion delay of each clock over the
registers of that level to a ``.latency`` file, which is the figure for
the tree builder of the chip. The table also gives the sign-off figures,
which are the mean clock arrivals that the clock check of sign-off reports, timed with the ``BUFx4_ASAP7_75t_R`` that sign-off puts
in front of each input. That driver makes a sign-off mean later than the
figure of the view, as the tile rows at SS show. The spread is the largest
distance of a port register from the mean. Sign-off holds it within 47.05 ps,
and it lies inside the budgets of the block.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - Level and clock
     - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``fec_decoder`` ``clk``
     - sign-off mean
     - 612.2
     - 470.5
     - 390.0
     - top-22 readback_setup
   * - ``fec_decoder`` ``clk``
     - spread of the port registers
     - 35.8
     - 35.6
     - 36.3
     - top-22 readback_setup
   * - ``fec_decoder`` ``tx_clk``
     - sign-off mean
     - 493.8
     - 392.1
     - 334.3
     - top-22 readback_setup
   * - ``fec_decoder`` ``tx_clk``
     - spread of the port registers
     - 31.2
     - 23.8
     - 19.5
     - top-22 readback_setup
   * - ``fec_decoder`` ``clk``
     - view mean (``.latency``)
     - 594.4
     - 459.5
     - 382.5
     - top-22 readback_setup views
   * - ``fec_decoder`` ``tx_clk``
     - view mean (``.latency``)
     - 462.8
     - 374.8
     - 323.4
     - top-22 readback_setup views
   * - ``fec_tile`` ``clk``
     - view mean (``.latency``)
     - 211.6
     - 164.5
     - 137.5
     - tile-12 views
   * - ``fec_tile`` ``tx_clk``
     - view mean (``.latency``)
     - 105.2
     - 84.4
     - 72.6
     - tile-12 views
   * - ``fec_tile`` ``clk``
     - sign-off mean
     - 247.3
     - 184.1
     - 149.8
     - tile-12
   * - ``fec_tile`` ``tx_clk``
     - sign-off mean
     - 129.5
     - 98.3
     - 81.3
     - tile-12

Release 1.2 tile views
~~~~~~~~~~~~~~~~~~~~~~

The tile's clock trees keep their structure in version 1.2, and their leaf
buffers take smaller and slower cells that keep the arrivals within a few ps
of release 1.1's. The views of run tile-15 ``power`` show this:

.. list-table:: Tile views, release 1.1 (tile-12) and 1.2 (tile-15 power)
   :header-rows: 1

   * - Figure
     - SS, 1.1 / 1.2
     - TT, 1.1 / 1.2
     - FF, 1.1 / 1.2
   * - ``clk`` insertion, view mean (ps)
     - 211.6 / 211.1
     - 164.5 / 163.1
     - 137.5 / 135.6
   * - ``tx_clk`` insertion, view mean (ps)
     - 105.2 / 104.1
     - 84.4 / 83.4
     - 72.6 / 71.8
   * - clock-to-output from ``clk``, least and most over the outputs (ps)
     - 313.7 to 380.9 / 313.3 to 380.5
     - not read
     - 197.6 to 229.4 / 197.3 to 229.1
   * - clock-to-output from ``tx_clk`` (ps)
     - 213.3 to 377.0 / 213.3 to 377.0
     - not read
     - 130.3 to 207.9 / 130.4 to 205.9

The clock-to-output figures are each arc's first table entry (least input
slew and load). At TT on the workload the 1.2 tile draws 15.61 mW against
16.69 mW (``scripts/power_breakdown.tcl`` with release 1.1's workload
activity; the tile's own 1.2 sign-off run gives the release figure).

Port budgets
------------

The chip must meet the specification's budgets outside the block. Each
budget is the share of the period that the chip may take, counted from the
clock edge at the top register nearest the mean arrival of the registers of
the top (the flops of the tiles are not counted). Decoder-domain ports count
from ``clk`` and transmit-domain ports from ``tx_clk``. The minimum is 0 ps
on all ports, and the side of the chip must meet hold by itself. In mission
mode ``scan_en`` is held low and has no budget.

.. list-table:: Port budgets (:doc:`plan`, section Timing budgets)
   :header-rows: 1

   * - Ports
     - Mode
     - Outside the block
     - Left inside
   * - ``ing_data``, ``ing_valid``, ``ing_frame`` (inputs)
     - ``func``
     - 40%, 376 ps
     - 565 ps
   * - ``egr_data``, ``egr_valid``, ``egr_frame`` (outputs)
     - ``func``
     - 50%, 471 ps
     - 471 ps
   * - ``tx_in_data``, ``tx_in_valid`` (inputs) and ``tx_out_data``,
       ``tx_out_valid`` (outputs)
     - ``func``
     - 45%, 423 ps
     - 518 ps
   * - ``rst_n``, ``tx_rst_n``, ``scan_in``, ``scan_out``, ``tx_scan_in``,
       ``tx_scan_out``
     - ``func``
     - 40%, 376 ps
     - 565 ps
   * - all ports, ``scan_en`` included
     - ``shift``
     - 40%, 2000 ps
     - 3000 ps

Sign-off drives each input with a ``BUFx4_ASAP7_75t_R`` and loads each
output with 4 fF. The hand-off views leave the driver out, and the driver of
the chip is timed at the chip.

.. list-table:: Worst slack against these budgets (run top-22 readback_setup, sign-off)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, ``func``, SS
     - +7.2 ps
     - ``tx_rst_n`` into the transmit valid register of lane 0
   * - output setup, ``func``, SS
     - +176.2 ps
     - tile 7 to ``tx_out_data[369]``
   * - hold, ``func`` and ``shift``, FF
     - +4.5 ps
     - between two registers of the control unit inside the top, on a scan path
   * - setup, ``shift``, SS
     - +1,376.3 ps
     - ``scan_en`` to the SE pin of ``tx_data[409]``

Resets
------

Both resets are synchronous and active low, and each acts on its own domain
alone. Neither is registered or synchronised at the boundary. The chip must
assert and release ``rst_n`` synchronously to ``clk``, and ``tx_rst_n``
synchronously to ``tx_clk``, within the 40% budget above. A reset of one
cycle is enough. The benches reset each domain alone for one cycle and for
several, with a word in the first cycle after each reset, and the four-state
reset simulation (``make xsim``) passes at both levels. A reset of one domain
leaves the other running without a lost or repeated word.

.. list-table:: Resets and the first transfer after each
   :header-rows: 1

   * - Reset
     - While low
     - First transfer after release
   * - ``rst_n``
     - No ingress word is accepted and ``egr_valid`` is low. Words in flight
       are dropped, the aligner unlocks, the thresholds return to 2, the frame
       length to 1024 and the counters to zero.
     - The word presented in the first cycle with ``rst_n`` high is accepted
       and starts a new chain. Its egress word is driven 11 edges later
       (``W + 6``), and ``egr_valid`` stays low until then.
   * - ``tx_rst_n``
     - No pass-through word is accepted and ``tx_out_valid`` is low. Words in
       flight are dropped.
     - The word presented in the first cycle with ``tx_rst_n`` high is
       accepted, and ``tx_out_valid`` rises for it eight edges later.

The pass-through data registers have no reset, and ``tx_out_data`` follows
``tx_in_data`` in each cycle, valid or not. After ``rst_n`` the aligner takes
the first header as it comes, and the packet of that header can restore the
frame length. In steady operation the latency is 12 ``clk`` cycles through
the decoder and 9 ``tx_clk`` cycles through the pass-through.

Scan
----

All flops of both levels are on scan chains, and each chain stays in one
clock domain. The chains are stitched in the layout. In the RTL the scan
ports are unconnected and the outputs are driven low, so a simulation of the
chip on the RTL of the decoder sees no chain. Each clock gate
(``ICGx1_ASAP7_75t_R``) takes ``scan_en`` as its test enable and is open
while ``scan_en`` is high.

.. list-table:: Scan chains of ``fec_decoder``
   :header-rows: 1

   * - Domain
     - Chains
     - Flops a chain
     - Path
     - Ports
   * - ``clk``
     - 16
     - 1,137 to 1,139
     - chains ``2 (k mod 2)`` and ``2 (k mod 2) + 1`` of tile ``k / 2``, then
       the top flops of strip ``k``
     - ``scan_in[k]`` and ``scan_out[k]`` under tile ``k / 2``
   * - ``tx_clk``
     - 4
     - 1,154 or 1,155
     - a quarter of the pass-through ingress register, then tiles ``2j`` and
       ``2j + 1``
     - ``tx_scan_in[j]`` at the north end of the west edge,
       ``tx_scan_out[j]`` under tile ``2j + 1``

The chain lengths are those of the specification (:doc:`plan`, section Test),
within the cap of 1,400 flops. A tile holds four ``clk`` chains of 468 or 469
flops and one ``tx_clk`` chain of 513. The scan shift simulation
(``make scan-sim``) shifts a random pattern through each chain at the 5 ns
period and checks that each bit leaves after the length of its chain,
inverted where the chain has odd parity. The parity of each chain is traced
from the netlist and is not recorded in the repository. The simulation passes
on the tile of run tile-12 and on the top of run top-22 readback_setup, where
it finds 22,819 scan flops on 20 chains, as on release 1.0, since the change
adds no flop. No chain ends on a flop that takes its data
from a port.

The scan ports are timed as ordinary ports of their domain (see
`Port budgets`_). The test logic of the chip must launch into ``scan_in`` and
``tx_scan_in``, and capture from ``scan_out`` and ``tx_scan_out``, on the
clock of the chain.

``scan_en`` is not registered at the boundary and reaches each scan flop and
each clock-gate test enable of both levels. In mission mode the constraints
hold it low by case analysis. In shift mode it is left free, with a budget of
40% of the period (2000 ps) from ``clk``, and its tree to all SE pins and
clock-gate test enables is timed at the 5 ns shift period. Its paths to the
transmit flops cross to ``tx_clk`` and are held to one shift period with
``set_max_delay -ignore_clock_latency``, with no hold check across the
clocks. The chip must therefore change ``scan_en`` within the budget as seen
from ``clk``, and not in the same shift cycle as a ``tx_clk`` edge that must
still see the old value. A change of ``scan_en`` is timed at the shift period
alone, and no mode covers a scan enable that switches at the mission period.

In the tile, the tree of ``scan_en`` is a chain of buffers that reaches the
far SE pins about 1.4 ns after the pin at SS, with one hold buffer at the pin.
On run tile-12 its own slack (``make measures``) is +1,187.7 ps for setup and
+78.6 ps for hold at SS, and +24.1 ps for hold at FF, over 2,413 endpoints
(``runs/fec_tile_scan_enable.rst``).

In the top, the flow builds the tree itself after global placement
(``flow/fec_decoder/scan_enable_tree.tcl``): 156 leaf buffers of at most 24
sinks each, under 20 spine buffers that chain outwards from the pin, so that
at most 13 buffers stand between the pin and an SE pin or a tile's
``scan_en``. On run top-22 readback_setup its own slack is +1,375.1 ps for
setup and +140.0 ps for hold at SS, and +2,001.7 ps and +48.5 ps at FF, over
3,715 endpoints. Flat timing across both levels, where the enable runs
through the top's tree and then the tile's chain, reads +87.8 ps of setup at
SS over 23,019 endpoints, 19,304 of them in tiles, and +35.6 ps of hold at FF
(``runs/fec_decoder_scan_enable.rst``). The 2000 ps budget outside the block
therefore leaves under 100 ps to spare inside it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and takes its supply from
package bumps over the block.

.. list-table:: Power grid and pins
   :header-rows: 1

   * - Level
     - Layers
     - Pins and feeds
   * - ``fec_tile``
     - M1 and M2 rails, M5 straps at 2.7 um, M6 and M7 straps at 5.4 um
     - The M7 straps (0.544 um wide) are the power pins of the tile.
   * - ``fec_decoder``
     - M1 and M2 rails, M5, M6 and M7 straps outside the tiles, M8 and M9
       straps over the whole die
     - M8 straps (1.6 um wide) cross each tile with each rail every 10 um and
       feed each M7 pin of a tile along its length. M9 straps (1.6 um wide)
       of the two rails alternate every 5.625 um, which puts two straps of
       each rail under each bump pad, and the bumps feed them.

Which shapes the abstract LEF of the top carries as its ``VDD`` and ``VSS``
pins is not recorded. Sign-off analyses the grid with the feed points of the
bumps as its only sources, and the chip feeds the block through the bumps
over it. A supply connection at the edges of the block has not been
analysed.

.. list-table:: Bump map (``signoff/fec_decoder.power.toml``, written by ``make top-bump-map``)
   :header-rows: 1

   * - Item
     - Value
   * - array
     - 15 columns by 4 rows, 30 ``VDD`` and 30 ``VSS`` bumps
   * - pitch
     - 45 um in both directions
   * - pad
     - 22.5 um wide, half the pitch
   * - rails
     - checkerboard, ``VDD`` at the south-west site
   * - bump centres (derived from ``scripts/bump_map.tcl``)
     - x = 29.817 + 45 ``c`` um and y = 13.5 + 45 ``r`` um from the
       south-west corner of the die, for column ``c`` and row ``r``
   * - feed points
     - along the M9 straps of the bump's rail under the pad, at least 12 a bump

The run that last wrote the bump map is not recorded. The map is generated
from the M9 straps of the top, which ``flow/fec_decoder/pdn.tcl`` lays out
from the same pitch (``BUMP_PITCH`` in ``config.mk``), and the die has not
changed since run top-6.

The specification's limit is 3% per rail at 1.25 times the
peak-workload power, which is 2.4% at the power of the workload itself. The
drops of the two levels add, and the specification gives 0.4% to the tile and
2.0% to the top, both at the power of the workload. The two levels of the
block thus take the whole of the 3%. Sign-off counts the drop from the feed
points of the bumps, and any drop in the package and the bumps lies outside
the limit and is not budgeted here.

.. list-table:: Power and IR drop at the peak workload, TT
   :header-rows: 1

   * - Figure
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``fec_tile`` drop
     - 0.4%
     - 0.272% (1.91 mV)
     - 0.259% (1.81 mV)
     - tile-12 sign-off
   * - ``fec_tile`` drop, every clock gate open
     - 0.4%
     - 0.274% (1.92 mV)
     - 0.268% (1.88 mV)
     - tile-12, ``make measures``
   * - ``fec_decoder`` drop
     - 2.0%
     - 1.12% (7.85 mV)
     - 0.95% (6.66 mV)
     - top-22 readback_setup sign-off
   * - ``fec_decoder`` drop, every clock gate open (the project's analysis,
       which reads VDD 1.069% and VSS 1.195% on the workload)
     - 2.0%
     - 1.083% (7.58 mV)
     - 1.224% (8.57 mV)
     - top-22 readback_setup, ``make measures``
   * - both levels at 1.25 times, every clock gate open (the top's drop at
       the worst tile's pins plus the tile's own)
     - 3%
     - 1.552%
     - 1.589%
     - top-22 readback_setup and tile-12, ``make measures``
   * - ``fec_tile`` power (bench run ``tile_workload``)
     - none
     - 16.69 mW
     -
     - tile-12 sign-off
   * - ``fec_tile`` power, every clock gate open
     - none
     - 17.5 mW
     -
     - tile-12, ``make measures``
   * - ``fec_decoder`` power, with each tile at the tile figure (bench run
       ``workload``)
     - none
     - 155.3 mW
     -
     - top-22 readback_setup sign-off
   * - ``fec_decoder`` power, every clock gate open
     - none
     - 161.1 mW
     -
     - top-22 readback_setup, ``make measures``

The chip must supply each bump of the map at its site. The specification's
design point is 1.25 times the decoder power in the table. The workload
runs at the worst specified input error rate (1e-2) with random pass-through
data, and its power comes from the measured activity of that bench run. About
a tenth of the banks still hold at that rate, so ``make measures`` also gives a
bound with every clock gate open: the same activity, with every gated clock
network toggling as its ungated clock does (``scripts/gate_open_ir.tcl``). The
IR maps in ``runs/`` show each rail at each level, with its worst instance and
the bound beside it.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff/``, one
folder for each level, from the sign-off database of each level. That is the
engineering-change variant of the tile (``make tile-eco``) and, for release
1.1, the last stage of the read-back change on the top
(``make top-readback-setup``; ``make top-trim`` for 1.0). It is the last step
of ``make signoff``. The current views (runs tile-12 and top-22
readback_setup) were written in one ``make views``. ``build/`` is
not committed, and the views themselves are not in the repository.

``flow/common/views.tcl`` writes each corner in a separate session, because
with several corners loaded every view takes the slow clock-to-output. The
script reads the routed database, the ASAP7 NLDM libraries of the corner in
all three Vt flavours, the extracted parasitics and the functional
constraints of the level. The constraints are read with no driving cell on
the inputs, since the model would otherwise count the driver into each arc of
the clock port. For the top, each tile instance is read as the tile model of
the same corner from the same hand-off, so the model of the top is timed on
the views of the tile.

.. list-table:: Views in ``build/handoff/<level>/``
   :header-rows: 1

   * - View
     - File
     - Corners
     - Made by
   * - layout
     - ``<level>.gds``
     - none
     - a copy of the level's ``6_final.gds``. The GDS of the top has the
       layout of the tile merged in.
   * - abstract
     - ``<level>.lef``
     - written in the TT session
     - ``write_abstract_lef -bloat_occupied_layers``, with each obstruction
       then widened to the whole outline
   * - timing model
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - SS, TT, FF
     - ``write_timing_model`` with propagated clocks, the extracted
       parasitics and a clock source latency of zero
   * - insertion delay
     - ``<level>_<corner>.latency``
     - SS, TT, FF
     - the mean arrival of each clock over the registers of the level
   * - constraints, mission mode
     - ``<level>_<corner>.sdc``
     - SS, TT, FF
     - ``write_sdc`` after reading ``constraints/<level>_func.sdc``
   * - constraints, scan shift
     - ``shift/<level>_slow.sdc``
     - SS
     - ``write_sdc`` after reading ``constraints/<level>_shift.sdc``
   * - netlist
     - ``<level>.v``
     - none
     - a copy of the level's ``6_final.v``
   * - parasitics
     - ``<level>.spef``
     - not recorded
     - a copy of the level's ``6_final.spef``, as the flow extracted it

The written constraints express each port budget against a register inside
the block (a reference pin), chosen in the session of each corner, and the
three mission-mode files can name different registers. They serve timing of
the netlist of the block. At the chip, the budgets of `Port budgets`_ apply
at the pins of the block. No Liberty model is written in shift mode.

Estimates
~~~~~~~~~

Several figures of the views are estimates. Flat timing of both netlists with
their parasitics (``make flat-timing``) is the reference for paths across the
edge of a tile. On run top-22 readback_setup it passes in both modes at SS
and FF, with a worst setup slack of +10.8 ps at SS and a worst hold slack of
+3.2 ps at FF. The path from ``rst_n`` into tile 0 missed by 1.4 ps at SS
before the change's last stage, where timing on the tile's views read +17.8
ps (see the derates below). That stage runs flat timing and speeds the
top's cells on each path across a tile's edge with less than 10 ps
(``runs/eco-1.1.rst``).

* The timing models carry no power. The power figures of this document come
  from sign-off on the bench workload.
* Sign-off derates the delay arcs of a timing model but not its check arcs,
  and the derates of the clock and data paths behind a check inside the level
  are not in the model. In run top-11 eco, flat timing read ``rst_n`` into
  tile 7 34 ps worse at SS than sign-off on the views of the tile (-22.4
  against +11.9 ps). The flow therefore repairs both resets against 40 ps more
  input delay than sign-off uses, a margin of the flow alone.
* The delay of a model arc can differ from that of the netlist in either
  direction. On one path of run top-12, the tile arc from the clock to
  ``scan_out[3]`` read 325.4 ps in the model and 315 ps traced through the
  netlist of the tile, and the model was optimistic for hold by about 10 ps.
* Flat timing of run top-10 read the hold of the scan inputs into the chain
  of a tile up to 4 ps worse than sign-off on the views, for a cause not yet
  found. The flow repairs them against 15 ps more, again a margin of the flow
  alone.
* The insertion delays of the ``.latency`` files are timed from an ideal
  clock pin, without the driver that the chip puts in front of the pin.
* The obstructions of the abstract cover the whole outline and block more
  than the shapes of the block do.

Sign-off traces the metal and vias of the layout to the pins of the cells,
because the kit has no device deck for LVS. The 258 rules of the DRC deck
leave no judged marker on run top-22 readback_setup. The antenna check is not
applicable, because the kit gives no antenna rules, and the antenna data of
the abstract has not been checked. The fault check of the sign-off command is
not applicable either, and the hand-off carries no fault list and no test
patterns. Release 1.1 changes the capture values of the 32 egress
registers of lanes 2 and 3, so patterns and fault coverage written for 1.0
must be generated again for 1.1.

Open items
----------

``signoff/pending`` lists three open rows.

.. list-table::
   :header-rows: 1

   * - Row
     - What it says
   * - ``fec_tile:mutants:control``
     - The tile catches 13 of its 20 control mutants (65%) against a bar of
       70%. The row is marked as a limit of the sign-off tool, which cannot
       decide the seven control survivors, all clock-gate enables, within its
       own limits. Its first proof cuts each clock gate and compares the
       enable net as an output, and it finds none of them equivalent. Its
       second analysis takes each clock gate as an enable and ran on all
       eight survivors of the tile (29, 91, 92, 101, 104, 105, 106 and 108).
       Each of its yosys-abc ``pdr`` runs was stopped without a verdict by
       the CPU limit of 13 s that is fixed inside the command (at frame 2 to
       4 in each run from 2026-12-23 to 2026-12-25 with signoff 1.6d), and
       each mutant stays a
       survivor. The stand-in, ``make mutant-miter``, proves all eight
       survivors equivalent to the unmutated tile by induction over one clock
       edge, on an invariant of reachable states that it proves inductive in
       its own check, beside a bounded comparison to frame 10. The proof and
       the arguments for each survivor are in :doc:`verification`, section
       Mutants.
   * - ``fec_decoder:levels``, ``fec_decoder_eco:levels``
     - The top's level check, in release 1.0's configuration and in release
       1.1's, carries the whole sign-off run of the tile (tile-12), and that
       run is open on its control mutants.

None of the rows concerns the layout, the timing or the views. By the proof
in :doc:`verification`, the survivors change no output, and no change of the
RTL answers them.

The following have not been run or are not recorded, as stated in the
sections above:

* a built ``scan_en`` tree inside the tile: the tile's chain and the top's
  tree leave +87.8 ps of the shift budget in flat timing (see `Scan`_)
* any placement of the block in an orientation other than R0
* the drop in the package and the bumps
