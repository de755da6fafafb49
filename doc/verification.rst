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
       after a length write, and a reset at the edge at which a length write
       would load, after which the length is 1024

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
draw, changes no output, as ``make mutant-miter`` proves (below). The
arguments in the table give the reasons. They use one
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

A one-line fault that the command's draw in CI does not hold is also
tested: the reset assignment ``length_write <= 1'b0;`` removed from
``rtl/fec_packet_engine.sv``. The flag then keeps its value through a reset.
Apart from a flag that powers up high, it can differ from the unmutated
design only when ``rst_n`` is first sampled low at the edge at which an
accepted length write would load the frame length (edge ``m + 3`` for a
header sampled at edge ``m``), since at any other edge at which a reset
begins the flag is already low. The first edge after such a reset then loads
the written length in place of 1024. The ``lengths`` run ends with
that case: a write of 24 whose load edge is a one-cycle reset, then a header
that locks the aligner and two read headers 24 words apart, which are early
at 1024. On 2026-12-26 the fault was put into a copy of the repository, and
``signoff run signoff/fec_decoder.toml --only bench`` (signoff 1.6d) failed
the ``lengths`` run alone, with 3 egress lines mismatched: the data word
before the first read's header and the responses of both reads (tile 7's
counts, and in the second response the alignment-error count). The same
fault in release 1.1's patched copy failed ``signoff/fec_decoder_eco.toml``'s
``lengths`` run in the same 3 lines. Both benches pass on the unmutated
RTL. The fault is not a mutant of the command's draw, so no ``mutants``
figure counts it, and CI does not run it again.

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

``make mutant-miter`` stands in for the command's proof with two checks on
the sign-off run's ``mutants/mutated.v``, and fails if either fails. Both
replace each clock gate by the enable ``ENA | SE`` of the flops it clocks.

The bounded check (``scripts/mutant_miter/run.sh``) builds a miter of the
unmutated tile against each control survivor, with scan held off and the
transmit clock tied to ``clk``. Both copies start from one arbitrary state,
``rst_n`` and ``tx_rst_n`` are low in steps 0 to 2, and every output is
compared from step 3. yosys-abc (``&scorr``, then ``bmc3``, one thread each,
at most 900 s a mutant) finds no output difference on any of the seven up to
frame 10, in 160 s at four at a time. The bound is shallow: the first
position accepted after reset reaches the outputs in step 10, and 6 of the 13
caught control mutants (93, 94, 95, 99, 103 and 107) show no difference by
frame 10 either. Frame 11 stays undecided after 3,600 s on several survivors,
so the check stops at frame 10.

Proof of the survivors
~~~~~~~~~~~~~~~~~~~~~~

The proof (``scripts/mutant_miter/prove.sh``) covers every survivor of both
draws. Each survivor changes one clock gate's enable and nothing else, so in
one clock edge the mutant can only load a group of flops that the unmutated
tile holds, or hold one that it loads. The mutant is equivalent if the loaded
value always equals the held one. From an arbitrary state it does not, so the
proof rests on an invariant of the unmutated tile and on a relation between
the states of the two designs, and each is checked over one clock edge of the
next-state logic. ``scripts/mutant_miter/make_step.py`` writes that logic from
``mutated.v``. The netlist keeps no flop names, so they are taken in order
from the run's ``mutants/rtl.json`` and each pair must agree in width and
clock. The proof holds whatever the names are, because the invariant and the
relation are proved over the bits they name, and a wrong name can only make a
part fail.

The invariant (``invariant.sv``, beside the script) has these clauses:

* The oldest flags are one-hot, or all clear with no valid slot (the start of
  zeros), and every copy in the slots and rows equals the window control's.
* The threshold copies are equal and one-hot once any slot is valid.
* In the cycle after a reset edge every window flag has its reset value.
  Outside it, each slot's ``iterate`` and ``use_row`` copies equal those
  decoded from the window flags.
* A position that carries data never holds ``r = 3``.
* A valid position that is neither a chain start nor the oldest has a valid
  predecessor, and an invalid slot is erased except in the start of zeros.
* In each live row (valid, not erased and not the oldest), ``e1`` of a check
  is set exactly when one of the twelve bits it covers is at ``r = 0`` in a
  position that carries data, and ``e2`` when two are. The position two back
  is left out once the one before it has become the oldest.

The relation (``relation.sv``) holds when the two states are equal in every
flop except the bits of invalid slots and the rows of invalid or erased
positions. Those are never read into a live value or an output, and a mutant
that gates less does load them where the unmutated tile holds them, for
example every slot in the cycle after a reset edge.

``step.sv`` holds the two checks. Every input is free in both, scan enable
included, and the transmit clock steps with ``clk``. That covers either clock
stepping alone as well, because neither domain reads the other's flops. The
first proves that the invariant holds in the start of zeros and after one
edge, both from a state where it holds and from any state in the second cycle
of a reset. The second runs for each
mutant. From related states, where the unmutated one meets the invariant or
``rst_n`` is low, one edge of each design leaves them related, and their
outputs are equal. So every survivor's outputs equal the tile's in every
cycle, from the start of zeros that the sign-off command uses and from any
common start once ``rst_n`` has been low for two cycles. Each check is split
into 87 parts (the window control, each slot, each check of each row, the
other flops and the outputs), and yosys-abc proves each on its own cone with
``dsat``. A part that is satisfiable, undecided within 600 s or without a
verdict fails the check. As one SAT problem, the miter of survivor 92 was
still undecided after 35 minutes, when it was stopped.

.. list-table:: Proof in ``make mutant-miter`` of 2026-12-24
   :header-rows: 1

   * - Survivor
     - Result
     - Time
   * - invariant
     - inductive, 87 of 87 parts
     - 30 s
   * - 29
     - equivalent
     - 169 s
   * - 91
     - equivalent
     - 177 s
   * - 92
     - equivalent
     - 162 s
   * - 101
     - equivalent
     - 161 s
   * - 104
     - equivalent
     - 176 s
   * - 105
     - equivalent
     - 188 s
   * - 106
     - equivalent
     - 184 s
   * - 108
     - equivalent
     - 190 s

That run read ``build/signoff/fec_tile/mutants``, whose ``mutated.v`` is the
same file as the release build's. The proof takes 381 s at four at a time
(33 CPU minutes with the bounded check). Without the clauses on ``e1`` and ``e2`` the invariant is still
inductive, but survivor 92 fails in row 4 and survivor 106 in the bits of
slot 0, both from states that the tile cannot reach. Without the clause on
the slots' copies the invariant itself fails, in row 0. The proof also fails on
caught mutants 93, 94, 95 and 107. ``make check-scripts`` feeds the bounded
check mutant 98 (``tx_out_valid`` stuck at 1) and the proof mutant 95 (slot
2's bit gate opens only for the write), both from the tile's CI run, and each
check must fail on its mutant. Mutant 95 fails in the bits of slot 2, in
35 s, and differs only from frame 11 in the bounded check.

Project checks
--------------

The checks that the sign-off command does not make are scripts of the
project: flat timing across both levels, the scan shift simulation, the
four-state reset simulation, the measures (with ``scan_en`` timed on its own
at the shift period and the every-gate-open bound of power and IR drop), the
placement, floorplan and Vt checks, the sign-off excerpt, the IR maps and the
mutant miter and proof. ``make check-scripts`` feeds each of them a bad input (a small
hand-written tile placement with open supply pins, an SLVT share of 75% and a
flop without scan, a chain broken after its first flop, a pass-through stage
whose valid flop has no reset, a top with one tile, a report without its DRC
section, constraints that hold ``scan_en`` by case analysis, four gated flops
at the far end of a narrow 30 um rail pair, which pass with their gate closed
and fail with it open, missing files, and two caught tile mutants) and passes
only if each one fails with its expected message. The inputs are in ``tests/cases/scripts/``, except the mutants, which
come from the tile's sign-off run in CI, so those cases fail when that run has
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
