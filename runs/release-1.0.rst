Release 1.0 build (runs tile-11 and top-20)
============================================

Version 1.0 is commit ``920e5a3``. Its build is one ``make signoff`` in a fresh clone, into an empty build
folder, with the tile's engineering change, the top's change chain and every project script that
``make signoff`` runs (``scripts/signoff.sh``).

How the run went
----------------

* Started 2026-12-24 02:56:20 UTC in a fresh clone at commit ``9fc1291``, build folder empty; ended
  07:25:32 UTC. ``make signoff`` exited 0 after **4 h 29 min** of wall time (269 min; 1,385 min of user
  CPU). Other runs (top-18, top-19 and a CI run) shared the 15 cores during the tile's flow and the top's
  early stages, so the wall time is longer than the build alone would take.
* At 04:37:44 UTC, while the tile's flow ran and before any top step or check had started, the clone was
  fast-forwarded to ``e0d0554``, and at 06:10:07 UTC, before the top's checks had started, to ``920e5a3``.
  The two steps change only ``constraints/fec_decoder_flow.sdc`` (the top's flow constraints, read from
  the top's synthesis on, which began at 05:04:51), ``runs/signoff.csv`` (read by the ``record`` check) and
  two records in ``runs/``. No file that the tile's flow reads differs between ``9fc1291`` and ``920e5a3``
  (``git diff --stat 9fc1291 920e5a3``). Every step therefore ran on the files of ``920e5a3``, and the tile
  on files that are the same in it. This is stated here because the issue asked for one run on the
  released commit, and the clone was not at that commit when the run began.
* Thread counts were pinned: each flow 8, the tile's sign-off 6, the top's 8.

Steps
-----

From ``build/signoff_steps/steps.txt`` of the run (times UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall
     - Exit
   * - ``make tile-eco`` (base flow and the change)
     - 02:56
     - 2 h 08 min (until 05:04)
     - 0
   * - top's flow (``make top-trim``)
     - 05:04:51
     - 6,556 s
     - 0
   * - tile's sign-off, beside it
     - 05:04:51
     - 638 s
     - 0 (OPEN)
   * - ``make mutant-miter``
     - 05:15:29
     - 143 s
     - 0
   * - ``make xsim``
     - 05:17:52
     - 78 s
     - 0
   * - top's sign-off
     - 06:54:07
     - 1,493 s
     - 0 (OPEN)
   * - ``make measures``
     - 07:19:00
     - 387 s
     - 0
   * - ``make ir-maps``
     - 07:25:27
     - 5 s
     - 0
   * - ``make scan-sim``
     - 06:54:07
     - 1,522 s
     - 0
   * - ``make flat-timing``
     - 06:54:07
     - 729 s
     - 0
   * - ``make views``
     - 07:06:16
     - 159 s
     - 0

Verdicts
--------

* ``fec_tile``: **SIGNOFF OPEN**, 27 checks pass (``record`` among them), open on ``mutants`` alone: 13 of
  20 control mutants (65%, at least 70%), the ``tool:`` row ``fec_tile:mutants:control``. The command's
  second analysis again stopped on every survivor at its CPU limit, at frame 2 (frame 4 for mutant 29).
* ``fec_decoder``: **SIGNOFF OPEN**, 29 checks pass (``drc``, ``lvs``, ``record`` and ``goals`` among
  them), open on ``levels`` alone, which carries the tile's open verdict (``fec_decoder:levels``).
* Neither level is signed off. Excerpts: ``fec_tile_signoff.txt`` (now written from run tile-12, with
  the same lines) and ``fec_decoder_signoff.txt``.

Figures
-------

Every sign-off figure of the tile is the same as run tile-10's, and every sign-off figure of the top the
same as run top-19 trim's (the ``record`` check compared them with ``signoff.csv`` and found no
difference).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fec_tile`` (tile-11)
     - ``fec_decoder`` (top-20 trim)
   * - setup at SS, func / shift
     - +13.0 ps / +1,183.6 ps
     - +9.5 ps / +1,378.0 ps
   * - hold, SS / FF
     - +19.9 / +8.1 ps
     - +29.4 / +5.3 ps
   * - ``scan_en`` at 5 ns (``make measures``), setup / hold at SS; at FF
     - +1,187.7 / +78.6 ps; +1,817.4 / +24.1 ps
     - +1,377.6 / +139.5 ps; +2,003.7 / +47.9 ps
   * - clock port skew at SS, clk / tx_clk
     - 37.4 / 5.2 ps
     - 35.4 / 31.3 ps
   * - IR drop, sign-off (command), VDD / VSS
     - 0.272% / 0.259%
     - 1.12% (7.85 mV) / 0.95% (6.66 mV)
   * - IR drop, every clock gate open (project), VDD / VSS
     - 0.274% / 0.268%
     - 1.083% / 1.224%
   * - combined at 1.25x, every gate open, VDD / VSS (limit 3%)
     -
     - 1.552% / 1.589%
   * - power, sign-off / every gate open
     - 16.69 / 17.49 mW
     - 155.3 / 161.0 mW
   * - die area (goal)
     - 10,088 um2 (at most 10,090)
     - 111,721 um2 (at most 111,725)
   * - cells, synthesized / placed; utilization
     - 34,988; 51.2%
     - 13,596 / 25,335; 76.7%
   * - router violations, DRC markers, LVS
     - 0, 0, passes
     - 0, 0, passes
   * - SLVT share (at most 28%)
     - 25.7%
     - 16.2%

Project scripts:

* flat timing passes in both modes: func SS setup +9.6 ps, hold +12.8 ps; FF hold +1.3 ps; shift SS setup
  +734.5 ps with ``scan_en`` at +89.6 ps over 23,019 endpoints (19,304 in tiles); shift FF ``scan_en`` hold
  +35.8 ps;
* clock agreement of the tiles' flops with the top's registers at SS: clk -1.4 to +28.2 ps, tx_clk -23.8 to
  -3.5 ps (within 30 ps);
* scan shift simulation passes: tile 5 chains, top 20 chains (1,473 s for the top);
* the four-state reset simulation passes at both levels; ``make mutant-miter`` finds no output difference
  on the 7 survivors to frame 10 (bounded, not a proof);
* the IR maps (``*_ir_VDD.png``, ``*_ir_VSS.png``) are this build's.

Worst instances of the IR maps, each with its every-gate-open bound:

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst instance (sign-off)
     - Drop
     - Every gate open
   * - tile VDD
     - ``clkload1``
     - 1.91 mV (0.272%)
     - 1.92 mV (0.274%)
   * - tile VSS
     - ``clkbuf_1_0__f_clk_regs``
     - 1.81 mV (0.259%)
     - 1.88 mV (0.268%)
   * - top VDD
     - ``clkbuf_2_0_0_tx_clk_regs``
     - 7.85 mV (1.12%)
     - 7.58 mV (1.083%), not a bound (below)
   * - top VSS
     - ``clkbuf_2_2_0_tx_clk_regs``
     - 6.66 mV (0.95%)
     - 8.57 mV (1.224%)

At the top the project's analysis does not reproduce the command's workload figures: on the workload it
reads VDD 1.069% and VSS 1.195%, against the command's 1.12% and 0.95%. The every-gate-open VDD figure is
therefore below the command's workload figure and is not a bound. Scaled by the project's own ratio of open
to workload drop, the command's figures would be VDD 1.14% and VSS 0.98%.

Hand-off views
--------------

``make views`` wrote both levels into ``build/handoff/`` in 159 s. Insertion delays of the ``.latency``
files (SS / TT / FF):

* ``fec_tile``: clk 211.6 / 164.5 / 137.5 ps, tx_clk 105.2 / 84.4 / 72.6 ps
* ``fec_decoder``: clk 593.7 / 459.0 / 382.1 ps, tx_clk 460.1 / 372.3 / 321.1 ps

What failed
-----------

No step failed. What stays open is what ``signoff/pending`` lists: the tile's control mutants (``tool:``)
and the top's ``levels`` check, which carries them. The slimmest margins are the flat ``scan_en`` setup into
the tiles (+89.6 ps at SS) and FF hold at the top (+5.3 ps) and in flat timing (+1.3 ps).

Whole runs with ``--record`` after the build
--------------------------------------------

After the build, both levels' whole sign-off ran again on the release build with ``--record``, from the
main checkout and into folders of their own (``--out``). The tile gave SIGNOFF OPEN (26 pass, mutants
open) with the same figures. The top gave SIGNOFF OPEN (28 pass, levels open) with every figure the same
but power: 21.8 mW, with no power for the tile instances (``macro_power_mw`` 0), because that run's tile
sign-off lay in another folder than the one that the top's power check reads the tile's figure from. That
figure was not written into ``signoff.csv``; the recorded 155.3 mW is the one that the build's own whole
run compared and matched.
