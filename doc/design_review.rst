Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument (``tb/fec_decoder_tb.sv``
and ``tb/fec_tile_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two channel errors share one check of row ``t`` (one bit in position
       ``t``, one in ``t - 1``). The row reads satisfied, so gating slot
       ``t`` on its own row alone freezes the shared check and one error is
       never corrected. The same holds with the second error in ``t - 2``.
     - serious
     - A slot's bit state holds only when all three rows on its bits are
       satisfied and unerased, and its row only when the three positions it
       covers hold. Enables come from flops, never during a write. The model
       runs ungated.
     - ``gating``, ``tile_gating`` (gated RTL against the ungated model);
       the model's gated-mode test
   * - R2
     - Without termination the last data word's bits lie in one check, and a
       single error there is never corrected.
     - serious
     - The header is 64 known zero bits in every lane, the chain runs through
       it, and the tail word satisfies the header's row.
     - ``termination``
   * - R3
     - A 4-bit erasure count updated by adders lengthens the iteration loop
       to 950 to 1,070 ps against 913 ps.
     - serious
     - The count saturates at two, kept as two flags recomputed by threshold
       logic from the 12 new erased flags.
     - placed and routed timing at SS, runs tile-3 and tile-4
       (``runs/README.rst``)
   * - R4
     - One header word a frame lowers the coded rate below 544 Gb/s unless
       frames are very long, and a 1 ps timescale rounds the half period.
     - serious
     - The figure counts 512 bits times the words carried per cycle, header
       words included, in cycles, with ``ing_valid`` high in every cycle. The
       coded rate is printed beside it.
     - ``workload`` (``FIGURE throughput_gbps``) and the goal
       ``bench_throughput_gbps``
   * - R5
     - An idle word inside a frame or a reset in mid-frame leaves the next
       word coupled to the wrong slots, so correct bits are flipped.
     - serious
     - Any cycle without an accepted word ends the chain. The next word
       starts a new chain and every row that covers a position from before
       the start is erased.
     - ``idle``, ``reset``, ``tile_reset``, ``tile_mixed``
   * - R6
     - Registered reset ports drop the first word after a reset, and a
       registered ``scan_en`` would close clock gates at random in shift.
     - serious
     - Clocks, resets and ``scan_en`` are never registered at a boundary.
       Port-facing valid flops are cleared by the raw reset port.
     - ``reset``, ``tx_reset``, ``tile_reset`` (a word in the first cycle
       after each reset)
   * - R7
     - ``clk`` and ``tx_clk`` share no path, so a clock group matches nothing
       and fails the exceptions check.
     - serious
     - No relation is declared between the clocks.
     - ``signoff run --early`` at both levels (sdc, constrained, exceptions)
   * - R8
     - Ternary messages sent per edge put about 1,750 wires across the
       busiest band cut, 75% of the vertical tracks.
     - serious
     - Rows broadcast syndrome and two erasure flags, and bits form their
       messages at their own end, about 55% of the tracks.
     - ``scripts/cut_congestion.tcl`` at global route on every tile run
       (42% of the vertical tracks in run tile-3)
   * - R9
     - Top scan chains of 1,136 to 1,360 flops exceed a cap of 1,100.
     - minor
     - The cap is 1,400 flops, derived from the real count.
     - ``scripts/check_floorplan.tcl`` and the scan shift simulation
   * - R10
     - A threshold write lands on the previous frame's positions for a number
       of iterations that depends on ``W`` and the pipeline depth.
     - minor
     - The write takes effect for every slot of every tile in one stated
       cycle, the cycle in which the header position is in the tiles' port
       registers, and the model does the same.
     - ``packets``, ``tile_mixed``
   * - R11
     - A top-to-tile hop of 10 to 30 um has about 50 ps of minimum delay at
       FF against up to 98 ps of clock lag in the tile, and ``tx_in`` enters
       tile 0 with no top register.
     - minor
     - The top's clock tree leads each tile's clock pin by the tile's
       insertion delay, tile inputs have a minimum budget of 0 ps, and a
       scripted step balances the tile pins and the top's registers after
       the tree. The tile's views carry its insertion delay. The
       pass-through gets an ingress register at the top's west edge,
       because with every transmit register inside a tile the ``tx_in``
       hold window was the whole tile tree, about 300 ps at SS (run top-5b);
       the pass-through latency becomes 9 cycles.
     - runs top-5 and top-5b showed the hazard, run top-6 the balanced trees
       (``runs/fec_decoder_place.rst``); flat timing across both levels
       (``make flat-timing``, passing from run top-12 boundary-2 on, after
       the tiles' reset spine and the delay buffers of ``make
       top-boundary``), and the clock agreement of tiles and top registers
       (``make measures``, within 30 ps from run top-12 eco on)
   * - R12
     - One feed point per bump overstates the top's IR drop (about 2.2%
       against 1.05%).
     - minor
     - An M9 strap runs through every bump site and each bump is fed as
       points along it under the pad. The limit is split 0.4% to the tile and
       2.0% to the top.
     - feed points in ``signoff/fec_decoder.power.toml``; ``signoff run`` ir
       at the tile (run tile-3, 0.44%; tile-8, 0.273%) and at the top (run
       top-11: VDD 1.10%, VSS 0.95%; 4.44% on VSS in run top-10, before the
       strip's last ground rail was strapped)
   * - S1
     - Header words are not protected by the code, so at 0.1% input errors
       40% of headers hold an error, and one wrong bit can turn a read into a
       write or change the value written.
     - serious
     - Every packet carries a CRC-16 over its fields. A packet that fails
       the CRC or names an invalid opcode, address or length is ignored and
       counted as rejected.
     - ``packets`` (headers with bit errors), ``workload`` (1e-2 on headers)
   * - S2
     - An idle cycle between two frames leaves the header's row coupled to
       the idle slot if the ring advances, or breaks constant latency if it
       stalls.
     - serious
     - Any cycle without an accepted word ends the chain, between frames too,
       and the header period counts words.
     - ``idle`` (gaps of 1 to ``W`` + 1 cycles)
   * - S3
     - A header reaches the tiles one cycle after its capture, before its
       packet could be decoded and its threshold distributed across the die.
     - serious
     - The lanes are delayed by the align and check stages, so the header,
       its threshold and its chain-start flag reach the tiles together. The
       latency is ``W + 6`` cycles.
     - every top run (latency and threshold cycle in the vectors)
   * - S4
     - The frame to which a new frame length applies is not defined, and
       after a reset the next header is misplaced.
     - minor
     - A length write applies to the frame whose header carries it, packets
       in misplaced headers are obeyed, the minimum length is 16, and the
       aligner unlocks at reset so the next header restores the length.
     - ``packets``, ``reset``

Release 1.1
-----------

The read-back change of release 1.1 was reviewed in the same way, from the
requirements, :doc:`interface` and the release 1.1 section of :doc:`plan`,
before the change was made. The reviewer found no fault of high severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took the new logic's reset from "the nearest leaf of the
       reset tree". A ``tx_rst_n`` buffer under tiles 2 and 3 can be nearer;
       a ``tx_rst_n`` pulse would then zero bits 63 .. 48 of lanes 2 and 3 in a
       response and add a ``tx_clk`` to ``clk`` path.
     - medium
     - The new logic takes ``rst_n`` from that port's own buffer tree, found by
       connection to the port, at the tree net nearest its pin.
       ``tx_rst_n`` reaches none of it.
     - ``equiv`` of ``signoff/fec_decoder_eco.toml`` (final netlist against the
       patched RTL's synthesis); ``crossings``
   * - E2
     - The plan named the in-tree model as the reference, which gives zero in
       lanes 2 and 3 where 1.1 gives 0x0400 and 0xAAAA after reset, and it
       gave the change no sign-off configuration, frozen table or tests.
     - medium
     - The patched model of ``make eco-source`` is the reference for 1.1.
       ``signoff/fec_decoder_eco.toml`` adds ``[frozen]`` and the change's
       goals.
     - ``readback``; the ``frozen`` and ``goals`` checks
   * - E3
     - A read in ``H`` followed by an early header at ``n + 1`` that writes
       the frame length returns the later length, while the counters of the
       same response stop at ``H``.
     - low
     - Kept, since an early header is already an alignment fault and an exact
       snapshot would take about ``(W + 3) x 32`` flops. :doc:`interface`
       states the window and tells the host to send no write in the
       ``W + 2`` cycles after a read.
     - ``readback`` (writes at ``W + 2`` and ``W + 3`` cycles after a read)
   * - E4
     - "Takes effect" had two meanings one edge apart (top register at
       ``m + 3``, tile register at ``m + 4``), which moves the boundary by
       one cycle for a reader of the Registers table.
     - low
     - Read-back names the top's register and its edge.
     - ``readback``
   * - E5
     - The reset row read as unconditional, while an early header at
       ``r + 1`` writing threshold 0 to address 15 makes lane 3 read 0x0000.
     - low
     - The row carries the condition.
     - ``readback``
   * - E6
     - The plan listed only register-to-register paths, and left out the
       ``dec_data`` pins of tiles 2 and 3 and the ``rst_n`` port.
     - low
     - The plan lists all three kinds of path.
     - ``slack`` and ``ports`` of ``signoff/fec_decoder_eco.toml``; flat timing
   * - E7
     - The longest new wire is about 340 um, not 300 um, which leaves an
       estimated 500 to 600 ps of setup slack at SS.
     - low
     - Corrected and marked as an estimate.
     - ``slack`` of ``signoff/fec_decoder_eco.toml``
   * - E8
     - In capture, a 1.0 pattern that loads the thresholds and selects a
       response now captures 0xAAAA into lane 3, so 1.0's patterns fail.
     - low
     - :doc:`plan` and :doc:`integration` say that capture patterns and fault
       coverage must be generated again for 1.1.
     - none (no ATPG in the project)
   * - E9
     - The plan's top flop count (3,202 at synthesis) does not match the chain
       lengths (3,184 to 3,232 decoder-domain flops of the top, plus the 513
       transmit flops).
     - low
     - The plan gives the routed top's own flops: 3,202 on ``clk`` and 513
       on ``tx_clk``, 3,715 in all, which the chain lengths match.
     - flop count of run top-20 trim
