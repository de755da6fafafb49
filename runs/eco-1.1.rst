Release 1.1 change: configuration read-back (run top-21)
========================================================

Run top-21 made the read-back change of release 1.1 on the released top of
run top-20 trim (``6_final.odb`` of the release 1.0 build, commit
``920e5a3``), with the tile of run tile-11 unchanged. It ran from commits
``98d053e`` to `3be6469` of this repository, in a build folder whose tile, tile
views and released top were those of the release 1.0 build. It is therefore
not the release build of 1.1, which is one ``make signoff`` from a clean
checkout and has not been run.

What the change does
--------------------

``make eco-source`` copies the repository, applies ``eco/01_rtl_readback.patch``
(RTL), ``02_model_readback.patch`` (model) and ``03_bench_readback.patch``
(cases and bench list), and regenerates the top's test cases from the
patched model in 52 s. ``make eco-synth`` synthesises the patched RTL with
the top's own flow settings in 29 s. The copy's sign-off configuration,
``signoff/fec_decoder_eco.toml``, compares the final netlist with that
synthesis.

``flow/fec_decoder/readback_cones.tcl`` links that synthesis and walks back
from the D pins of the 32 changed registers (bits 63 .. 48 of lanes 2 and 3
of ``egr_data``) to registers, ports and tile pins::

    readback: 32 registers, 159 cells in their cones, 68 boundary nets

``flow/fec_decoder/readback_eco.tcl`` (stage ``readback``) copies the 159
cells into the released database as ``readback_*``, joins them to the
boundary nets by the names of the registers, ports and tile pins that drive
them, moves the 32 D pins to the new cones and sweeps what drove them alone.
Each new cell starts at the mean of the placed pins that it joins, and the
legalizer places it with every other cell locked. Repair runs with every
other cell and net held::

    readback: 166 cells swept
    readback: readback_74/A takes net3889, 6.1 um from its driver
    readback: readback_52/A takes reset_spine_3_net, 14.4 um from its driver
    readback: 31 boundary nets buffered beside their drivers
    readback: placed: changed registers setup 123.6 ps, hold -33.5 ps; whole top setup 9.12 ps, hold -33.45 ps
    readback: repaired timing: changed registers setup 110.6 ps, hold 5.7 ps; whole top setup 9.12 ps, hold 5.33 ps
    readback: 38 cells added by repair
    readback: 228 cells added, 166 swept, 314 nets routed again

The 31 isolation buffers sit beside the threshold and frame-length registers
whose nets keep their old loads. Detailed routing of the changed nets took
18 min 47 s on 8 threads and ended with 0 violations. The south strip's
utilization, by column of 85.5 um under tiles 0 to 7 and the east margin,
was 16.3, 14.9, 16.6, 24.7, 15.4, 14.3, 14.9, 14.8 and 1.4% before and
16.3, 15.0, 16.7, 24.9, 15.4, 14.3, 14.9, 14.8 and 1.4% after, so the new
cells found free sites beside the logic that they join. The strip's routing
congestion was not measured by the script; the incremental global route and
the detailed route of the change ended without overflow or violation.

What failed on the way
----------------------

The first run of the stage (run top-21a) took the new cells' ``rst_n`` from
the port's own net. The port's tree sets the old paths' hold and budget, and
the new paths bypassed it::

    readback: placed: changed registers setup 328.0 ps, hold -66.1 ps; whole top setup 9.12 ps, hold -66.13 ps
    readback: repaired timing: changed registers setup 47.4 ps, hold 6.7 ps; whole top setup -10.42 ps, hold 5.33 ps

Hold repair bought the 66 ps back with delay on the new paths, and the
isolation buffer's pin on the port net cost the port's old paths 19.5 ps of
setup. The script now gives each new load of a port the net of the port's
buffer tree whose driver is nearest, and buffers only those boundary nets
that keep old loads. The first run also stopped at its end on an edit of the
script made while it ran (``Error: readback_eco.tcl, 370 extra characters
after close-quote``), because the timer's ``source`` reads a script as it goes.
Its database was not written.

Sign-off of stage ``readback`` (signoff 1.6d, from the patched copy) then
failed only on ``frozen`` and ``record``::

    FAIL  frozen       8 of 10 items passed, 85 s
            fail placement: 166 changes: flat_hold_11813395 (removed), g_lane[2].u_egress._363_ (removed), ...
            fail listed: 1 frozen.except names that match no change: readback_*
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fec_decoder_eco: run once with --record, and commit it

Added cells are not changes of the frozen placement, and the 166 swept cells
are. The exceptions are now the swept cells, which the change script writes
as ``signoff/fec_decoder_eco.swept.toml``. The writer was added to the script
after run top-21's ``readback`` stage had run, so the committed list was
taken from the names of the start and final databases. The writer's lines,
run alone on those names, give the same file; the script as a whole has
not run with them. One of them,
``flat_hold_11813395``, was a delay buffer of release 1.0's boundary change
on the path from tile 3's ``dec_data[56]``, and flat timing of the stage
missed hold at FF::

    boundary out of tiles setup 354.9 hold -5.7
    FAIL flat_timing func FF setup 140.8 hold -5.7

with 61 hold paths across the tiles' edges under 3 ps, most of them
``pos_data`` pins of tiles 1, 4, 5 and 6 that the change did not touch and
that release 1.0 already held by under 3 ps. Stage ``readback_hold``
(``flow/fec_decoder/readback_hold.tcl``) puts one RVT buffer in front of each
listed pin, two on the new cone's pin from ``dec_data[56]``, until its hold
slack there has risen by the flat miss plus 6 ps::

    readback_hold: g_lane[1].u_tile/pos_data[7] hold 9.0 -> 18.8 ps here (flat -0.8), 1 buffers, setup 565.0 ps
    readback_hold: readback_67/A2 hold 9.8 -> 31.3 ps here (flat -5.7), 2 buffers, setup 618.2 ps
    readback_hold: 61 pins, 124 nets changed, short of the target: 0

Detailed routing of the hold stage ended with 0 violations. Flat timing of
that stage passed in both modes (FF hold +3.3 ps), but ``make measures`` read
tile 0's flops 33.0 ps after the top's registers on ``clk`` at SS, against the
project's 30 ps (``FAIL measure clk_tile_to_top:tile0 +33.0ps +-30ps``).
Tile 0's clock pin arrived 5.3 ps later than in release 1.0, because the
detailed routing of both stages also moves clock wires near the changed nets.
Stage ``readback_trim`` runs release 1.0's Vt trim (``flow/fec_decoder/eco.tcl``)
once more, with its port registers from a slack-only sign-off run of the hold
stage. It swapped four of the tiles' own balance buffers and nothing else::

    eco: g_lane\[0\].u_tile flops on clk at +32.8 ps from the top's registers
    eco: tile_balance_clk_266164010 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, flops at +30.4 ps
    eco: tile_balance_clk_266023996 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, flops at +26.1 ps
    eco: 4 buffers swapped for clock agreement; after setup 7.04 ps, hold 4.53 ps
    eco: hold 4.53 ps at u_control/rejected_line[0]$_SDFF_PN0_/SI, 5 cells on its path

The trim slowed none of the five cells on the path of the worst FF hold
endpoint, a scan path inside the control unit, which stays at +4.5 ps
against +5.3 ps in release 1.0.

Before and after
----------------

Sign-off figures are the command's (signoff 1.6d) on release 1.0 (run
top-20 trim, from the release build) and on the last stage of the change
(run top-21 readback_trim, from the patched copy, with ``--record``), and on
release 1.1's build (run top-22 readback_setup, ``release-1.1.rst``). Flat
timing and the measures are the project's scripts on the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-20 trim)
     - Release 1.1 change (top-21 readback_trim)
     - Release 1.1 build (top-22 readback_setup)
   * - cells added / resized / moved / removed
     - 
     - 290 / 4 (Vt, trim) / 0 / 166 (swept)
     - 284 / 5 (4 Vt, trim; 1 Vt, setup) / 0 / 166 (swept)
   * - nets rerouted
     - 
     - 647
     - 647
   * - placed cells, cell area
     - 25,335, 3,224.7 um2
     - 25,459, 3,236.1 um2
     - 25,453, 3,235.7 um2
   * - south strip utilization under tiles 2 and 3
     - 16.6%, 24.7%
     - 16.7%, 24.9% (after stage ``readback``)
     - 16.7%, 24.9% (after stage ``readback``)
   * - setup, func, SS / FF
     - +9.5 / +140.2 ps
     - +7.0 / +138.0 ps
     - +7.2 / +138.1 ps
   * - hold, func, SS / FF
     - +29.4 / +5.3 ps
     - +29.4 / +4.5 ps
     - +29.4 / +4.5 ps
   * - setup, shift, SS / FF
     - +1,378.0 / +2,018.8 ps
     - +1,376.0 / +2,017.6 ps
     - +1,376.3 / +2,017.6 ps
   * - hold, shift, SS / FF
     - +29.4 / +5.3 ps
     - +29.4 / +4.5 ps
     - +29.4 / +4.5 ps
   * - flat timing, func: setup SS, hold SS / FF
     - +9.6, +12.8 / +1.3 ps
     - +1.4, +15.9 / +3.3 ps
     - +10.8, +16.0 / +3.2 ps
   * - flat timing, shift: ``scan_en`` setup SS, hold FF
     - +89.6, +35.8 ps
     - +87.5, +35.9 ps
     - +87.8, +35.6 ps
   * - power at TT, workload
     - 155.3 mW
     - 155.3 mW
     - 155.3 mW
   * - IR drop, VDD / VSS (sign-off)
     - 1.12% / 0.95%
     - 1.12% / 0.95%
     - 1.12% / 0.95%
   * - IR drop, every clock gate open, VDD / VSS
     - 1.083% / 1.224%
     - 1.083% / 1.224%
     - 1.083% / 1.224%
   * - clock agreement, clk / tx_clk
     - -1.4 to +28.2 / -23.8 to -3.5 ps
     - +1.1 to +27.5 / -21.4 to -2.0 ps
     - +1.2 to +27.6 / -27.7 to -6.8 ps
   * - top view insertion, clk / tx_clk at SS
     - 593.7 / 460.1 ps
     - 594.4 / 462.8 ps
     - 594.4 / 462.8 ps
   * - router violations, DRC markers, LVS
     - 0, 0, passes
     - 0, 0, passes
     - 0, 0, passes

Flat setup of ``rst_n`` into tile 0 falls from +7.5 ps after the hold stage to
+1.4 ps after the trim, because the trim brings tile 0's clock 6.7 ps
earlier to meet the clock agreement. Both are held by the project's targets,
so the trim's balance is kept. On run top-21 the figure was a weakness, and
in the release build it fell to -1.4 ps. Stage ``readback_setup`` (below)
now gives the path its margin after the trim.

``make scan-sim`` passes on all 20 chains of the changed top (22,819 scan
flops, 1,880 s), ``make xsim`` passes on the patched RTL, ``make measures``
passes at both levels, and ``make views`` wrote both levels' views. The
change adds no flop, so the chains and the clock tree's sinks are those of
release 1.0.

Not run on run top-21: the tile's own sign-off again (the tile is unchanged,
and the top's ``levels`` check read run tile-11) and ``make mutant-miter``
(it reads only the tile). The release build of 1.1 ran both later.

The release build
-----------------

The release build of 1.1 (``release-1.1.rst``, runs top-22) ran the same stages from a clean checkout.
Its first try showed that the ``readback`` stage did not repeat: it took the boundary nets in the sorted
order of their Tcl handles, which follows memory addresses, so the isolation nets were numbered and routed
differently in each run, and flat timing then listed 71 hold pins where run top-21 had 61. Commit
``bacbb35`` takes them in name order and sets the ``cells_added`` goal to at most 320 (the cones' 159 cells
and a repair budget of 161). The restarted build added 284 cells (56 hold buffers on 55 pins), passed
sign-off with only ``levels`` open, and missed flat func setup at SS by 1.4 ps on the path from ``rst_n``
into tile 0, which run top-21 held by +1.4 ps. Commit ``38e8358`` adds stage ``readback_setup`` (below),
and the build restarted from it. In the build the stage listed the same pin and made the same two swaps as on
the copy (run top-23), and flat timing of the result passed in both modes with the figures given below.
The sign-off figures are those of run top-22 readback_trim but for the fifth resized cell.

Stage ``readback_setup``
~~~~~~~~~~~~~~~~~~~~~~~~

The trim's clock agreement brings tile 0's clock earlier (its flops from +32.3 to +25.7 ps after the top's
registers in the trim's own timing), and every path into tile 0 loses about as much. The top's own timing on the
tile's views kept +17.8 ps at tile 0's ``rst_n`` pin; flat timing of both netlists read -1.4 ps on the
release build's first complete run. Timing on the views has read the resets into the tiles more kindly than flat
timing before (``doc/integration.rst``, section Estimates), so the top's own timing does not see this miss.

Stage ``readback_setup`` (``make top-readback-setup``) therefore runs flat timing on the trimmed top first.
``scripts/flat_timing.tcl`` lists each tile pin that a setup path under 10 ps crosses
(``FLAT_SETUP_LIST``), and ``flow/fec_decoder/readback_setup.tcl`` gives the top's cells of that pin's worst
path faster Vt flavours, nearest the pin first, until the pin's setup in the top's own timing has risen by
the flat deficit. A swap is undone if the top's worst hold falls below 5 ps (or below where it was) or the
pin's own hold below 20 ps, since flat timing read that pin's hold at FF 9.4 ps lower than the views
(91.6 against 101.0 ps). A flavour swap keeps the footprint and the pins, so no wire moves; only the database, the extracted
files and the GDS are written again. The stage stops if a listed pin would still miss flat setup; a pin
left under the 10 ps margin is reported.

On a copy of the release build's databases (run top-23, with the stage of commit ``38e8358``, whose script differed then by one comment), the list
held one pin, and the only cell of the path that was not SLVT already was release 1.0's delay buffer
``flat_hold_11313390`` (the reset spine's five buffers are SLVT)::

    readback_setup: 1 tile pins under 10 ps of flat setup at SS
    readback_setup: flat_hold_11313390 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, setup at g_lane[0].u_tile/rst_n +7.1 ps
    readback_setup: flat_hold_11313390 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup at g_lane[0].u_tile/rst_n +11.2 ps
    readback_setup: g_lane[0].u_tile/rst_n setup 17.8 -> 29.0 ps here, +11.2 ps against a flat deficit of 11.4 ps (flat 9.8 ps expected), hold 97.6 ps
    readback_setup: after setup 7.19 ps, hold 4.47 ps

Flat timing of the result then passed in both modes: func setup +10.8 ps at SS (still the path from
``rst_n`` into tile 0, 1.0 ps above the stage's estimate), hold +16.0 ps at SS and +3.2 ps at FF; shift setup +731.0 ps at SS, ``scan_en`` setup
+87.8 ps at SS and hold +35.6 ps at FF. Tile 0's ``rst_n`` keeps +91.6 ps of flat hold at FF before the
swap; its hold in the top's own timing fell from 101.0 to 97.6 ps. The buffer is the fifth resized cell of
the change; its placement is unchanged, so the ``[frozen]`` table needs no entry for it.
