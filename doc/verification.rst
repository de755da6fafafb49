Verification
============

The reference model (``model/fec_model.py``) is cycle-accurate at the ports of
both levels and runs ungated. ``model/gen_cases.py`` writes every vector run
in ``tests/cases/`` from it, and two self-checking benches replay them: the
top bench ``tb/fec_decoder_tb.sv`` and the tile bench ``tb/fec_tile_tb.sv``.
Each bench compares every output in every cycle after the first reset edge,
and checks the pass-through against its own queue of random words on an
independent ``tx_clk``. ``python3 -m unittest discover model`` runs the
model's own tests.

Runs
----

.. list-table:: Top bench (``+test=``)
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - ``ing_valid`` high in every cycle at the worst specified error rate
       (1e-2 on data and headers), random pass-through data; prints
       ``FIGURE throughput_gbps``
   * - ``gating``
     - 1e-4 with isolated errors and two-error shared-check cases
   * - ``termination``
     - single errors in the last and second-to-last data words of frames
   * - ``reset``
     - ``rst_n`` alone in mid-frame, for several cycles and for one, with a
       word in the first cycle after each reset
   * - ``tx_reset``
     - ``tx_rst_n`` alone in mid-traffic, for four cycles and for one
   * - ``idle``
     - an idle cycle inside a frame, gaps of 1 to ``W`` + 1 cycles between
       frames, an idle cycle right after a header
   * - ``align``
     - headers early, late and missing, and recovery
   * - ``packets``
     - threshold writes between errored frames, reads and read-and-clear
       meeting increments, packets with bit errors, bad opcode, address and
       length, a length change applying to its own frame
   * - ``counters``
     - long runs of back-to-back headers with random packets of every kind
   * - ``thresholds``
     - every tile takes every threshold in turn, and broadcasts, at 1e-2
   * - ``lengths``
     - the reset length, short and long lengths, late and missing headers
       after a length write

.. list-table:: Tile bench (``+test=``)
   :header-rows: 1

   * - Run
     - Content
   * - ``tile_workload``
     - a position in every cycle at 1e-2
   * - ``tile_gating``
     - 1e-4 with two-error shared-check cases
   * - ``tile_reset``
     - ``rst_n`` and ``tx_rst_n`` each alone in mid-traffic, and for one cycle
   * - ``tile_mixed``
     - threshold changes, headers, chain starts and invalid gaps
   * - ``tile_thresholds``
     - every threshold for a whole frame, 0 at 5e-2 for large counts, then a
       new threshold in every cycle
   * - ``tile_erasures``
     - threshold 3 at 2e-2 to 0.5, so that many bits are erased
   * - ``tile_sparse``
     - isolated errors and shared-check pairs in every slot phase, errors at
       chain starts and next to idle cycles, resets with errors in flight

Decoding figures
----------------

Measured on the model with one tile, frames of 64 data words and the reset
threshold of 2, at ``W`` = 5 (``W`` = 6 in brackets).

.. list-table::
   :header-rows: 1

   * - Input error rate
     - Output error rate
     - Bit banks held
     - Row banks held
   * - 1e-2
     - 4.2e-3 (4.1e-3)
     - 10.5% (18.4%)
     - 9.8% (17.2%)
   * - 1e-4
     - 0 in 61,000 positions
     - 39.7% (49.7%)
     - 39.7% (49.7%)

The newest two slots and the slot being written never hold, so at ``W`` = 5
at most two fifths of the bank-cycles can be held. At the worst specified
rate about a tenth of the banks still hold, so the peak-power workload is the
measured activity of the ``workload`` run and not a design with every gate
open.

Two errors that share a check of positions ``t`` and ``t - 1``, with one in
group 0 and the other in group 3, are not corrected at ``W`` = 5 (both stay),
in all 16 checks. ``W`` = 6 leaves one of the two and ``W`` = 7 corrects
both. All placements across ``t`` and ``t - 2`` are corrected. The model's
tests assert exactly these sets.

Mutants
-------

At the top, the tile's modules are kept free of mutants, because the tile is
a hardened block with its own configuration and its own draw. The top
catches 30 of 30 mutants over all modules and 20 of 20 in control logic.

The tile catches 29 of 30 over all modules and 13 of 20 in control logic,
against a bar of 70%, so ``fec_tile:mutants`` stands in ``signoff/pending``.
The same set survives after the timing changes to the tile RTL, at new line
numbers. Each of the seven control survivors, and the one left in the first
draw, changes no output by the arguments below. The arguments use one
property of the rule: when two of a position's rows are
present, not erased and clear (``s = 0`` and ``e1 = 0`` in every check), none
of its bits is erased, every bit sees ``a >= 2`` and ``u <= 1``, and no bit
flips, falls or rises.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``fec_check_row.sv``, ``~|erased_one`` inverted (slot 2)
     - closes a gate only where the other two rows are really clear, so by
       the property nothing would change; elsewhere it gates less
   * - ``fec_check_row.sv``, ``~|erased_one`` stuck at 1 (slot 2)
     - as above
   * - ``fec_window_control.sv``, ``row_clear[3]`` inverted
     - a position holds on slot 3's row only when its other two rows are
       really clear; where slot 3's row is clear it gates less
   * - ``fec_window_control.sv``, ``~erased`` stuck at 1
     - each row of a held position is erased or really clear; with one clear
       row no bit is erased and ``u = 0``, with none ``u = a = 0``
   * - ``fec_window_control.sv``, ``header | ~valid`` stuck at 0
     - headers and invalid slots reload their unchanged state: gates less
   * - ``fec_window_control.sv``, ``quiet_row[q] & quiet_row[NEXT]``
       stuck at 0
     - only headers and invalid slots hold: gates less
   * - ``fec_window_control.sv``, row-enable term stuck at 0
     - row gates never close: gates less
   * - ``fec_window_control.sv``, ``oldest[4]`` stuck at 0
     - slot 0's row gate opens when slot 4 is the oldest: gates less

The mutated bench binaries were also run on 51 extra random runs of 5,000
cycles (resets, gaps, thresholds and rates from 1e-4 to 0.5), and none of
these mutants failed one.

The sign-off command replaces a mutant that a proof shows to change no
output, and it has two analyses for that. The first cuts each clock gate, so
the gated clock becomes a free input and the enable net a compared output. It
finds no clock-gate enable mutant equivalent, and all seven control survivors
are of that kind. In the run of 2026-12-23 (signoff 1.6d, 110 s), survivor 92
(row gates never close) differs in frame 0 of that proof from a start of
zeros. Each output of the tile is a flop's output or a constant there, so no
output can differ in frame 0, which fits the enable net being a compared
output.

The second analysis follows a mutant's difference through the design with
each clock gate taken as an enable. Its logs are
``mutants/proofs/spread<N>.log`` in the check's folder. In a run with its own
folder (``signoff run signoff/fec_tile.toml --only mutants --out
build/signoff_mut/tile``, 121 s, signoff 1.6d, 2026-12-23), it ran on all
eight survivors (29, 91, 92, 101, 104, 105, 106 and 108). Each is one
yosys-abc run of ``&lcorr`` and ``pdr`` under ``prlimit --cpu=13``. Every log
ends at frame 2 of ``pdr`` with no verdict, its last line written after 6.8 to
10.9 s, so each run was stopped by that CPU limit and its mutant stays a
survivor. The limit is fixed inside the command, and its ``patience`` setting
scales only wall-clock time-outs. The row in ``signoff/pending`` starts with
``tool:`` for that reason: the command cannot decide these enables on this
design within its own limit. Every run of the check since the timing changes
to the tile RTL has given the same 13 of 20 and the same survivors.

``make mutant-miter`` (``scripts/mutant_miter/run.sh``) stands in for the
proof with a bounded check. From the sign-off run's ``mutants/mutated.v`` it
builds a miter of the unmutated tile against each control survivor. Each
clock gate becomes the enable ``ENA | SE`` of the flops it clocks, scan is
held off, and the transmit clock is tied to ``clk``. Both copies start from
one arbitrary state, ``rst_n`` and ``tx_rst_n`` are low in steps 0 to 2, and
every output is compared from step 3. yosys-abc (``&scorr``, then ``bmc3``,
one thread each, at most 900 s a mutant) finds no output difference on any
of the seven up to frame 10, in 161 s for the seven at four at a time.

This is not a proof, and the bound is shallow. The first position accepted
after reset reaches the outputs in step 10. Of the 13 control mutants that
the bench catches, 7 differ by frame 10 (90, 96, 97, 98, 100, 102 and 109)
and 6 do not (93, 94, 95, 99, 103 and 107). Mutants 95 and 107 differ at
frame 11, while frame 11 stays undecided after 900 s on survivor 91 and on
caught mutants 93, 94, 99 and 103, and after 3,600 s on survivors 91, 92, 101
and 104 (105, 106 and 108 were stopped before their limit), so the check
stops at frame 10. A random
search of the same miter in Verilator, from 10,800 random start states over
16 million cycles of sparse errors, random flags, thresholds and resets, found
no difference on any survivor, while caught mutants 93 and 95 differed in
44,868 and 93,468 of 400,000 cycles. That search is not part of the
repository. Two attempts at an unbounded proof, also outside the repository, did
not settle any survivor. The first was yosys-abc ``pdr`` after ``&scorr`` on the
seven miters that ``make mutant-miter`` writes, one thread each. After 31 minutes
every one was still at frame 10 or 11 with a growing clause count, and the runs
were stopped. The second was ``&scorr`` with 2, 4 and 8 frames of induction on
survivor 92's miter, from the arbitrary start and from a start of zeros. It
merged at most 47 of the 3,361 flops that remain after one frame: about 970 of
the mutant's flops are not proved equal to their unmutated twins. So
survivor 92 still has no proof, and the stand-in stays bounded. ``make check-scripts`` feeds the check mutant 98
(``tx_out_valid`` stuck at 1) from the tile's CI run, and the check must fail
on it.

Project checks
--------------

The checks that the sign-off command does not make are scripts of the
project: flat timing across both levels, the scan shift simulation, the
four-state reset simulation, the measures (with ``scan_en`` timed on its own
at the shift period and the every-gate-open bound of power and IR drop), the
placement, floorplan and Vt checks, the sign-off excerpt, the IR maps and the
mutant miter. ``make check-scripts`` feeds each of them a bad input (a small
hand-written tile placement with open supply pins, an SLVT share of 75% and a
flop without scan, a chain broken after its first flop, a pass-through stage
whose valid flop has no reset, a top with one tile, a report without its DRC
section, constraints that hold ``scan_en`` by case analysis, four gated flops
at the far end of a narrow 30 um rail pair, which pass with their gate closed
and fail with it open, missing files, and a caught tile mutant) and passes
only if each one fails with its expected message. The inputs are in ``tests/cases/scripts/``, except the mutant, which
comes from the tile's sign-off run in CI, so the case fails when that run has
not been made. It runs in CI. ``scripts/check_placed.tcl`` crashes inside ``check_power_grid``
(signal 11) when a supply net has no shapes at all. It still exits non-zero,
so the case input keeps one rail on each supply net.

Known gaps
----------

* The 24-bit and 16-bit counters are not driven to saturation by any bench
  run, since that needs 64,000 cycles or more.
* Bit 6 of ``stat_corrected`` is set only by a count of 64, which no short
  run reaches.
* The aligner's count above 1,024 words is reached only by the ``lengths``
  run's long frames, and its wrap beyond 65,535 is not tested.

Release 1.1
-----------

Release 1.1 returns the frame length and the thresholds in every read
response, as the read-back section of the interface specification states.
Its model and bench changes are ``eco/02_model_readback.patch`` and
``eco/03_bench_readback.patch``. ``make eco-source`` applies them after the
RTL patch and regenerates the top's runs in the patched copy. The eleven
runs of release 1.0 keep their stimulus, and only their expected responses
change, in bits 63 .. 48 of lanes 2 and 3. The model's test
``test_configuration_read_back`` checks the read-back table on a short
stream.

The top bench gains the run ``readback``, which brings it to its limit of
twelve runs. It has 1,660 cycles, errors at 1e-3 and frames of 20 data
words, and its 39 responses read the configuration in these cases:

* the first header after reset, which reads 1024 and 0xAAAA
* after a write to each tile in turn, after writes of 1, 0 and 3 to address
  15, and after length writes of 0xAAAA, 0x5555 and 0xFFFF, so that every
  bit of both fields is read high and low
* after each kind of rejected write (a CRC error in a threshold and in a
  length write, opcodes 5, 6, 9 and 10, addresses 8, 13 and 14, lengths 15
  and 0), each carrying a value that differs from the register
* a write and a read in adjacent headers, in place, with the read early, and
  with the two headers back to back
* early write headers sampled 1, ``W + 2`` and ``W + 3`` cycles after a read,
  for a threshold and for the length, and with idle cycles in the gap, where
  the write at ``W + 2`` is in the read's response and the one at ``W + 3``
  only in the next
* the first header after four more resets, which reads the reset values
  each time. The resets are four cycles low at the end of a frame after
  writes, one cycle low between a read and its slot (the slot is dropped),
  two cycles low right after a write header, and one cycle low on a write
  header.

On the patched copy (signoff 1.6d, ``--only design,bench,coverage,mutants``)
every run passes, in 8 s of simulation for all twelve, and ``workload``
gives 544 Gb/s. Coverage is 99.1% of lines and 98.6% of branches, and the top
catches 30 of 30 mutants and 20 of 20 in control logic. The read-back logic
is wiring from the length and threshold registers to the response, and no
mutant of that draw, nor of the draws with seeds 2 and 3, falls on it.

Against the RTL of release 1.0, which leaves those fields zero, ``readback``
fails at its first response (``mismatch cycle 20 egr_data lane 2: got
0000000000000000, expected 0400000000000000``) and every other run fails at
its first read. Two altered copies of the patched RTL, not kept in the
repository, show what the new run adds. With the fields taken one cycle
late, only ``readback`` fails, on its three writes at ``W + 2``. With the
thresholds in reverse tile order, ``readback`` fails on 27 responses and
four 1.0 runs also fail. The runs were not repeated on the change's
netlists.
