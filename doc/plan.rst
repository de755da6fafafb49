Monorail-FEC specification
==========================

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle from the equalizer at
1.0625 GHz, decodes them in eight identical tiles (``fec_tile``) and hands 512
decoded bits a cycle to the host-side PCS at a constant latency. A 512-bit
transmit bus crosses the decoder from west to east on its own clock. The top
level, ``fec_decoder``, aligns frames, decodes the in-band configuration
packets, counts errors and merges the lanes. Both levels are hardened in
ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks.

The ports, registers and packet formats are given in :doc:`interface`. This
document gives the code, the decoding rule, the latency and the physical plan.
The reference model in ``model/fec_model.py`` implements every rule below and
is the arbiter of bit-exactness.

Code
----

Each of the eight lanes carries its own spatially coupled chain of positions.
A position is 64 bits in four groups of 16 (lifting 16). Bit ``(g, i)`` of a
position is bit ``16*g + i`` of the lane's 64-bit word, so group 0 is the
least significant quarter.

Position ``t`` adds the 16 checks of row ``t``. Check ``j`` of row ``t``
covers, for each ``k`` in 0, 1, 2 and each group ``g``, the bit
``(g, (j + S[k][g]) mod 16)`` of position ``t - k``. Every check covers 12
bits, and bit ``(g, i)`` of position ``t`` lies in check
``(i - S[k][g]) mod 16`` of row ``t + k`` for ``k`` = 0, 1, 2, so every bit is
in exactly three checks (column weight 3, coupling memory 2).

.. list-table:: Circulant shifts ``S[k][g]``
   :header-rows: 1

   * - ``k``
     - ``g`` = 0
     - 1
     - 2
     - 3
   * - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 8
     - 12
     - 3
   * - 2
     - 9
     - 3
     - 13
     - 7

The table gives a Tanner graph without 4-cycles. Two bits share at most one
check, which ``model/test_model.py`` confirms on an explicit graph.

Frames and termination
~~~~~~~~~~~~~~~~~~~~~~

A frame is one header word followed by ``L`` data words, where ``L`` is the
frame length register (reset value 1024, range 16 to 65535). In every lane
the header position counts as 64 known zero bits, so the chain runs straight
through it and every data bit is in exactly three checks.

The encoder places its parity as follows. In an ordinary data word, groups 0
to 2 carry information and group 3 is chosen so that row ``t`` is satisfied
(each check of row ``t`` holds exactly one bit of group 3 of position ``t``).
The last data word of a frame is the tail word. Its groups 0 and 1 carry
information, and groups 2 and 3 are solved together so that both its own row
and the header's row are satisfied. That system has rank 31 of 32. It is
consistent because every position of a valid chain has even parity: the sum
of all checks of row ``t`` is the parity of positions ``t``, ``t - 1`` and
``t - 2``, and a chain that starts from zero positions keeps all parities at
zero. The free variable is set to zero. The code rate is 3/4 in ordinary
data words and 1/2 in the tail word.

Chain starts
~~~~~~~~~~~~

The decoder loses the chain after a reset, after any cycle without an
accepted word (inside a frame or between frames), at a misplaced header and
at a missing header. The next accepted word then starts a new chain and is
marked ``pos_first`` at the tile port. Every check row that covers a position
from before a chain start is erased: rows ``t`` and ``t + 1`` of a start
position ``t`` are erased for their whole life in the window. An erased row
sends erased messages to all its bits and counts no unsatisfied checks.
Rows are never shortened.

Decoding
--------

State
~~~~~

A tile holds a window of ``W`` slots (``W`` = 5, parameter ``WINDOW``,
accepted 5 to 7, chosen at the first synthesis as described under Sizes). A slot holds one position:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``c``
     - 64
     - channel bits as received (zero for a header)
   * - ``d``
     - 64
     - decisions
   * - ``r``
     - 2 x 64
     - reliability, 0 to 3; a bit with ``r`` = 0 is erased
   * - ``s``
     - 16
     - syndrome of row ``t``
   * - ``e1``, ``e2``
     - 16 each
     - at least one, and at least two, of the check's 12 bits erased
   * - ``valid``
     - 1
     - the slot holds an accepted position
   * - ``header``
     - 1
     - the position is a header: ``d`` = 0, ``r`` = 3, never changed
   * - ``start``
     - 1
     - the position started a chain
   * - ``erased``
     - 1
     - the row is erased

A data bit enters with ``d = c`` and ``r = 2``. The RTL keeps ``d xor c`` in
place of ``c``, because ``c`` serves only the corrected count. The position that retires next
is called the oldest, and the one written last the newest.

One cycle
~~~~~~~~~

A position presented at the tile port at clock edge ``e`` sits in the port
register during the following cycle and is written into the slot of the
oldest position at edge ``e + 1``. In each cycle:

1. The oldest slot is frozen. The retire unit reads its registered state,
   and registers ``dec_data = d``, ``dec_valid = valid``,
   ``stat_corrected = popcount(d xor c)`` and ``stat_unsatisfied =
   popcount(s)`` (zero for an erased row) at the end of the cycle. An invalid
   slot gives zero data and zero counts.

2. Every other valid, non-header slot runs one iteration on its 64 bits,
   with the threshold ``T`` held in the tile's ``cfg_threshold`` register in
   this cycle. For a bit ``b`` of position ``t`` and each ``k`` in 0, 1, 2,
   the message from check ``j = (i - S[k][g]) mod 16`` of row ``t + k`` is:

   * erased, if row ``t + k`` is not yet in the window (``t + k`` is later
     than the newest position), or the row is erased;
   * otherwise definite when ``e1 = 0``, or when ``e2 = 0`` and ``b`` itself
     is erased (``r = 0``), and erased in every other case.

   A definite message carries the check's syndrome bit ``s``. Let ``u`` be
   the number of definite messages equal to 1 (unsatisfied) and ``a`` the
   number equal to 0 (satisfied). Then:

   * the bit flips when ``u >= 1`` and ``u - a >= r + T - 1``, and takes
     ``d = not d``, ``r = 1``;
   * else, when ``u > a``, ``r`` falls by one, stopping at 0;
   * else, when ``a > u`` and ``r = 0``, ``r`` becomes 1;
   * else the bit is unchanged.

   All messages are formed from the state at the start of the cycle, so all
   bits of the window update at once. A data bit never rises above ``r`` = 2, so
   ``r`` = 3 is held by header bits alone, which never iterate.

3. The row of each slot except the oldest takes ``s = s xor`` (the flip
   flags of its 12 bits). Its ``e1`` and ``e2`` are recomputed from the 12
   new erased flags (``r = 0`` after this cycle's update). A bit of the
   oldest position, of a retired position, of a header or of an invalid slot
   counts as not erased. The oldest row retires unchanged.

4. The new position from the port register is written into the oldest
   slot. Its row takes its first syndrome from the XOR of its 12 bits: the
   new channel bits for ``k = 0`` and the decisions of positions ``t - 1``
   and ``t - 2`` after this cycle's flips for ``k = 1, 2``. Its ``e1`` and
   ``e2`` come from the new erased flags of those bits in the same way.
   Its flags are:

   * ``start = valid and (pos_first or the previous position was not valid)``;
   * ``erased = not valid or start or (start of position t - 1)``.

   After a reset the previous position counts as not valid.

Each position is written once, runs ``W - 1`` iterations and is read out in
the cycle after its last iteration. The ``dec_*`` registers load at edge
``e + W + 1``, so the tile's latency is ``W + 2`` cycles.

The rule leaves a bit unchanged when all three of its checks are satisfied
and unerased. That case gives ``u = 0`` and ``a = 3``, and the bit is not
erased, because every check on it has ``e1 = 0``.

Clock gating
~~~~~~~~~~~~

Clock gating changes no result and the model runs ungated. Each slot has
gated banks for its bit state (``c``, ``d``, ``r``) and for its row (``s``,
``e1``, ``e2``). Both enables are formed from registered state alone, so they
meet the ICG's enable setup early in the cycle.

* The bit state of slot ``t`` holds when the slot is not being written and
  either the position is a header or is invalid, or all three rows ``t``,
  ``t + 1`` and ``t + 2`` are in the window, not erased, and have
  ``s = 0`` and ``e1 = 0`` in every check. By the rule above no bit of such a
  slot changes.
* The row of slot ``t`` holds when it is not being written and each of
  positions ``t``, ``t - 1`` and ``t - 2`` is retired or meets the bit-state
  condition above (the oldest slot included). No bit of the row then flips,
  and none of its bits is erased, so ``s``, ``e1`` and ``e2`` do not change.

The low-error runs of the bench compare the gated RTL against the ungated
model, including two errors that share one check of rows in different
positions.

Error rates
~~~~~~~~~~~

The worst specified error rate at the decoder input is 1e-2 (binary
symmetric, on data and header words alike). The peak-power workload runs at
that rate with random pass-through data.

Top level
---------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registers
   * - 1
     - ingress
     - each lane's 64 bits under its tile, ``ing_valid`` and ``ing_frame``
   * - 2
     - align
     - lane delay, frame aligner state and decision, packet word moved to the middle
   * - 3
     - check
     - lane delay, CRC and field decode of the packet
   * - 4
     - apply
     - tile-facing lane registers, thresholds, frame length, tile control
   * - 5
     - tile port
     - inside each tile
   * - 5 + W + 1
     - retire
     - tile outputs
   * - 5 + W + 2
     - egress
     - ``egr_*`` registers, counters

A word sampled at ingress at edge ``n`` is driven on egress from edge
``n + W + 6`` and sampled by the PCS at edge ``n + W + 7``. Latencies in this
document count from the edge that samples a word to the edge at which the next
stage samples the result, so the decoder's latency is ``W + 7`` cycles (12 at
``W`` = 5), the tile's is ``W + 2`` and the pass-through's is 9 (one register at the
top's west edge and one in each tile). Data words,
header slots and responses see the same latency. The lanes are
delayed through the align and check stages so that a header position reaches
the tiles in the same cycle as the thresholds and chain-start flags that its
packet and its place in the frame decide.

Frame aligner
~~~~~~~~~~~~~

The aligner counts accepted data words since the last header (``count``) and
is locked once a header has been accepted since reset. For each accepted
word:

* A header is in place when the aligner is locked and ``count = L``.
  Otherwise it is misplaced when locked (an early or late header), and not
  counted when unlocked. Every header sets ``count`` to 0 and locks.
* A data word at ``count = L`` while locked is a missing header. ``count``
  keeps running, so the late header that may follow is misplaced too.

Alignment errors are misplaced headers, missing headers, and idle cycles
while locked with ``count < L`` (idle inside a frame). A cycle without an
accepted word between frames (``count = L``) is not an error, but it still
ends the chain. The frame period counts words, not cycles.

Every accepted header is a header position in the tiles, whether in place or
not, and its packet is obeyed if it passes its check.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk`` and ``tx_clk``
     - Purpose
   * - ``func``
     - 0 (case analysis)
     - 941 ps each
     - mission mode
   * - ``shift``
     - timed, 40% of the period from ``clk``
     - 5000 ps each
     - scan shift at 200 MHz

The decoder clock is 1.0625 GHz (941.18 ps) and the transmit clock is
1.0625 GHz with 100 ppm of tolerance, so its fastest period is 941.08 ps. Both
are constrained at 941 ps. Setup uses 28 ps of uncertainty and hold 8 ps.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation early and late on cells and nets.

In shift mode ``scan_en`` is left free, so its tree to every scan flop and
clock-gate test enable is timed at the shift period, and the functional
paths are timed at 5 ns as well. Its budget counts from ``clk``. Its paths to
the transmit flops cross to ``tx_clk`` and are bounded by one shift period
with ``set_max_delay -ignore_clock_latency``, with no hold check across the
clocks. The tester holds it high while the chains shift and brings it low
before the capture edge.

``clk`` and ``tx_clk`` share no path in either mode, so the design has no
clock-domain crossing and the constraints declare no relation between them.
A path added between them later must get ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` and a crossing entry.

Both resets are synchronous and are timed as inputs, because ASAP7 has no
scan flop with an asynchronous reset. Clocks, resets and ``scan_en`` are
never registered at a boundary, and every port-facing valid flop is cleared
by the raw reset port, so the word in the first cycle after a reset is
accepted. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``fec_clock_gate``, with their test enable on ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the design
     - Left inside at 941 ps
   * - ingress input
     - 40%, 376 ps
     - 565 ps
   * - egress output
     - 50%, 471 ps
     - 471 ps
   * - pass-through input and output
     - 45%, 423 ps
     - 518 ps
   * - tile ports (decoder and pass-through), max
     - 50%, 471 ps
     - 471 ps
   * - tile inputs, min
     - 0 ps
     - hold met inside the tile
   * - every port in shift mode
     - 40% of 5000 ps
     - 3000 ps

Every top-to-tile and tile-to-top hop is flop to flop, because every tile
port is registered inside the tile. The longest path of the design is the
iteration loop inside the tile: row flops, syndrome broadcast, coupling wire,
message, bit rule, flip flag, coupling wire back, the 13-input XOR or the
erasure threshold logic, and the row flops again. It cannot be pipelined,
because each cycle runs one whole iteration, so it is kept short by the
broadcast structure and the folded band order.

Floorplan
---------

Tile. The ``W`` slots are horizontal bands stacked from south to north, each
with its row beside its bits. Slots up to two apart on the ring are coupled,
so the bands are folded (from the south, slot 0, 4, 1, 3, 2 for ``W`` = 5,
0, 5, 1, 4, 2, 3 for 6 and 0, 6, 1, 5, 2, 4, 3 for 7). No coupling wire then
spans more than four bands. Coupling runs vertically on M3 and M5. The 513 pass-through
wires run horizontally on M4 and M6, with their flops in a column along the
west edge and straight wires to the east pins, which lie at the heights of
the west pins. Window control sits in the middle of the band stack, and the
retire unit and port registers along the south edge, next to the decoder
ports. Signals use M1 to M6. The core is sized at 52% utilization from the
synthesized area with an aspect ratio (height to width) of 1.8.

Top. The eight tiles stand in one row, unmirrored, with 10 um channels
between them, 5 um to the east edge and 10 um to the west edge. The top logic is a strip
along the south edge. Each lane's ingress, delay and egress registers and its
counters sit under their tile, and the aligner, packet engine and control
delay in the middle. Lane ``k``'s ingress and egress pins lie on the south
edge under tile ``k``. The pass-through pins of the top line up with tile 0's
west pins and tile 7's east pins. The 10 um west of tile 0 holds the
pass-through ingress register, each flop between its pin and tile 0's pin. Signals use M1 to M7, and M7 over the
tiles is left to their power pins.

Clock trees
-----------

Each tile has a ``clk`` tree over its window and a ``tx_clk`` tree over the
west column of pass-through flops. The tile's timing views are written from
the routed tile with propagated clocks, so that every arc holds the tile's
own insertion delay, and each view gives the mean insertion delay of both
clocks (211.8 ps for ``clk`` and 105.3 ps for ``tx_clk`` at SS in run
tile-6).

At the top, the tree builder makes both trees, and a scripted step then
balances them at SS. Every tile's clock pin is brought to the latest tile
pin with buffers in front of it, and the root of the top's own register tree
is delayed until those registers meet the tiles' flops, one tile insertion
delay behind the pins. A lane's registers and its tile, and neighbouring
tiles on a pass-through hop, then see the skew of one buffer step at most.
The top's registers include the pass-through ingress register, so the
``tx_in`` ports are timed against a register at the top's edge and not
against tile 0's flops behind its tree.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
its power pins. The top grid has M8 and M9 straps over the whole die, with M8
at a pitch of at most 10 um over the tiles so that each tile's M7 pins are fed
along their length. Supply enters from a VDD/VSS bump checkerboard at 45 um
pitch over the decoder. An M9 strap runs through every bump site, and each
bump is given to sign-off as feed points along that strap under its pad.

The limit is 3% per rail at 1.25 times the peak-workload power, which is
2.4% at the workload's own power. The drops of the two levels add, so the
tile takes 0.4% and the top 2.0%. In a checkerboard at 45 um pitch, bumps of
one rail lie 64 um apart on the diagonal, and most of the drop is the
spreading from them.

Test
----

Every flop is on a scan chain, and each chain stays in one clock domain.
Synthesis maps flops to DFFHQN, and a scripted step swaps each for SDFH and
stitches the chains in placement order. A tile has four decoder-domain
chains of 468 or 469 flops and one transmit chain of 513 at ``W`` = 5. The
top links each tile's chains with its own flops into 16 decoder-domain and
four transmit chains of at most 1,400 flops. Decoder-domain chain ``k`` runs
through chains ``2 (k mod 2)`` and ``2 (k mod 2) + 1`` of tile ``k / 2`` and
then through the top's flops of strip ``k`` (1,137 to 1,139 flops).
Transmit chain ``j`` starts on a quarter of the pass-through ingress
register and runs through tiles ``2j`` and ``2j + 1`` (1,154 or 1,155
flops). Its ``tx_scan_in`` port lies on the west edge at the
north end of the register, and its ``tx_scan_out`` port under tile ``2j + 1``.
The decoder-domain scan ports lie under their tiles. No chain ends on a flop that takes its data from a port.

Sizes
-----

The window length was fixed at the first synthesis of the tile. The plan
asked for the ``W`` that comes nearest 26,000 cells a tile and fits the
planned outline.

.. list-table::
   :header-rows: 1

   * - ``W``
     - Tile cells
     - Cell area (um2)
     - Source
   * - 5
     - 29,115
     - 3,367
     - flow synthesis (run tile-3)
   * - 6
     - 34,815
     - 4,023
     - flow synthesis (run tile-1)
   * - 7
     - about 42,000
     - about 4,880
     - Yosys with RVT cells only

``W`` = 5 is the nearest. Placed timing then missed by 236 ps, and the
changes that closed it (copies of the window flags and threshold in every
group of 16 bits, corrected counts per group) raised the tile to 34,988
cells and 4,145 um2 at synthesis (run tile-5), with 2,388 flops. The tile's
planned size is corrected to 35,000 cells, and the top's to 12,600 cells
(synthesized with the tiles as macros). The routed top of release 1.0 holds
3,715 flops of its own, 3,202 on ``clk`` and 513 on ``tx_clk`` (run top-20
trim).

The core is sized from the synthesized area, with each flop counted as its
scan twin, times 1.16 for repair and the clock tree, at 52% utilization and
an aspect ratio of 1.8. For run tile-5 that gives a tile core of 73.17 x
131.76 um and a die of 75.33 x 133.92 um. The top die follows from the tile:
with channels of 10.206 um, 5.184 um to the east edge and 10.368 um to the
west edge, on the 0.432 um grid that puts every tile pin on a top routing
track, it is 689.63 x 162.00 um (run top-6).

Release 1.1: configuration read-back
------------------------------------

Release 1.1 returns the frame length and the eight thresholds in every read
response (bits 63 .. 48 of lanes 2 and 3, as :doc:`interface` gives them).
It is made as an engineering change on release 1.0's routed top, and the tile
is not touched. The frozen design's RTL, model and testbench stay in the
tree. The change is kept as patches under ``eco/``, which ``make eco-source``
applies to a copy of the repository, and the patched model in that copy is
the reference for release 1.1. The copy is signed off under
``signoff/fec_decoder_eco.toml``, which adds to the top's configuration a
``[frozen]`` table (the released database as start, ports, pins, pin order,
outline and placement kept, the grid's M8 and M9 layers and their vias
unchanged, the new cells excepted) and the change's own goals on added cells.

The RTL change feeds the frame length register and the eight lanes'
threshold registers into the response field of lanes 2 and 3. No register is
added. The 32 egress registers of those bits keep their names, their scan
chain places and their clock leaves, and only the logic in front of their D
pins changes. The response is formed in the cycle before the egress edge from
registers that already exist, so latency and throughput stay as in 1.0.

The new logic is placed in the south strip next to the egress registers of
lanes 2 and 3. The strip's rows hold 15 to 25% of placed cell area under each
tile in release 1.0, so no cell that was already placed has to move. The
longest new path runs from lane 7's threshold register (under tile 7) to the
egress registers of lane 3, about 340 um along the strip. At SS that wire
needs a few repeaters, and the path is estimated to keep about half of the
941 ps cycle, because it has one or two gates of logic besides the wire. The
frame length register sits in the packet engine under tile 3. The new paths
are of three kinds: from ``clk`` registers of the top, whose clock leaves were
balanced in 1.0; from the ``dec_data`` pins of tiles 2 and 3, as in 1.0; and
from the ``rst_n`` port. Hold on the first kind is set by the wire and the
repeaters. The ``rst_n`` input of the new logic is taken from the ``rst_n``
port's own buffer tree, by connection to that port, at the tree net whose
driver is nearest, so that the new paths see the port budget and hold of the
old ones. ``tx_rst_n`` reaches none of the new logic.

The 32 egress registers keep their chain places, so shift is unchanged and
full scan stays full. Their capture values change, since a response now
carries the configuration, so capture patterns and fault coverage written for
1.0 must be generated again for 1.1.

The change script copies the fan-in cones of the 32 changed registers from
the synthesis of the patched RTL into the routed database, by the names of
the registers, ports and tile pins at their edges. It sweeps the gates that
drove those D pins alone. A boundary net that keeps loads of its own, and
whose driver is more than 20 um from its new pins, gets a buffer beside the
driver, so that the old loads see one small pin more. The new cells are
legalized with every other cell locked, repaired with every other cell and net
held, and only the nets that gained or lost a pin are routed again, on M2 to
M7. The power grid, bump feed points, pins and outline stay as released.

Release 1.2: power recovery
---------------------------

Release 1.2 is release 1.1 with less power, taken from the layout of both
levels. The RTL, the model, the benches and the test cases are those of
release 1.1, and so are the function, latency and throughput. Each level gets
one engineering change on its release 1.1 database, in a flow variant of its
own (``power``) whose ``6_final`` files are the level's 1.2 database: the
tile's first (``make tile-power``), then the top's (``make top-power``), which
is timed with the views of the 1.2 tile (``make top-power-views``). Each is
signed off under a configuration of its own, ``signoff/fec_tile_power.toml``
and ``signoff/fec_decoder_power.toml``, with the level's limits, a ``[frozen]``
table whose start is the release 1.1 database, and goals on power.

The clock network is the largest share of both levels (43% of the tile and
51% of the top's own cells at TT on the workload), and the tree builder's
BUFx24 LVT buffers alone are 27% of the tile. Leakage is under 1%.
``runs/power-1.2.rst`` gives the breakdown. The change therefore resizes the
trees' leaf buffers, which drive 10 to 20 clock pins each, to smaller and
slower cells (BUFx12f or BUFx16f, RVT or LVT, or BUFx24 RVT). Each leaf takes
the cell of least power that keeps the mean arrival of the clock pins below
it within 3 ps, late at SS and early at FF. The trunk and the top's tile
balance buffers stay as they are. Because the arrivals stay where they were,
the tile's insertion delay, the port budgets, the clock agreement between the
tiles and the top's registers and the views stay within the same 3 ps, and
the tree's structure is unchanged: the same buffers at the same places drive
the same sinks, in other sizes and flavours. The tiles' flops and the top's
registers must agree within 30 ps at SS, and release 1.1 left +27.6 ps on
``clk`` and -27.7 ps on ``tx_clk``, so each clock's registers also keep their
mean arrival within 0.5 ps of where it was, against the tiles' clock pins at
the top. Where the mean leans further, the changed leaves that lean furthest
the same way take the other one of their footprint's LVT and RVT flavours.

A change is kept only where every path that it makes worse keeps a guard band
of setup at SS with OCV and a floor of hold at SS and FF. The stage's timer
reads sign-off's own constraints and both corners' parasitics, and on the
start databases it read sign-off's figures (+12.99 ps of setup and +8.08 ps of
FF hold in the tile, +7.18 and +4.47 ps at the top). The band and the floor
are therefore the released figure less the 1 ps that release 1.2 may lose,
with 0.5 ps of setup and 0.2 ps of hold to spare, and never less than 10 ps of
setup. A path from or to a port keeps 1 ps more of each, because sign-off
counts a port's budget from the register nearest the mean clock arrival,
which it picks again on the new tree, and each clock's mean stays within about
1 ps of where it was (below). At the top, a path across a tile's edge keeps
the same 1 ps more, because the tile's side of it is the view's model.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup guard band
     - Hold floor
     - From or to a port or a tile
   * - tile
     - 12.5 ps (13.0 - 1 + 0.5)
     - 7.3 ps (8.1 - 1 + 0.2)
     - 13.5 and 8.3 ps
   * - top
     - 10 ps (7.2 - 1 + 0.5, raised to 10)
     - 3.7 ps (4.5 - 1 + 0.2)
     - 11 and 4.7 ps

A resized cell keeps its origin inside the old footprint, so no cell moves or
is legalized, and filler takes the sites that it frees. Only the nets of
resized cells are routed again. The stage then extracts the new wires and
judges the paths once more, and a cell on the clocks of a path that breaks
the band or the floor goes back to its own cell and is routed again. The grid, bump feed points, ports, pins, pin
order and outline stay as released, and so do the layers that no rerouted
net reaches (M7 and V6 in the tile, M8, M9, V7 and V8 at the top).
