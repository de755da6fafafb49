Release 1.2 build (runs tile-15 and top-25)
============================================

Version 1.2 is release 1.1 with the clock-tree power recovery of ``power-1.2.rst`` on both levels. Its build
is the steps of ``make signoff`` (``RELEASE=1.2``, the default) in a fresh clone, into an empty build folder:
the tile's flow and change (run tile-15 ``eco``), the top's flow and change chain to release 1.0's top (run
top-25 ``trim``), release 1.1's four change stages on it (run top-25 ``readback`` to ``readback_setup``),
the tile's recovery and its views (run tile-15 ``power``), the top's recovery (run top-25 ``power``), and
every check that ``scripts/signoff.sh`` runs for release 1.2.

How the run went
----------------

* The clone was made at 05:42:46 UTC on 2026-12-25, at commit ``1f9a3f0`` (release 1.1 and its records),
  with an empty build folder, before release 1.2's stages existed. It ran the steps that
  ``scripts/signoff.sh`` runs first for release 1.2 and that no later commit changes: the tile's flow and
  change, then the top's flow, then release 1.1's chain. Thread counts were pinned as in the Makefile: each
  flow 8, the stages' sign-off runs 4.
* Commits ``95ebe09`` (the recovery), ``3640e31`` (each clock's mean arrival kept), ``dff7250`` and
  ``2bf4bf5`` landed while it ran, and the clone was fast-forwarded to each before the next step began.
  None of them changes a file that the tile's flow, the top's flow or release 1.1's ``readback`` stage reads
  (``git diff --stat 1f9a3f0 2bf4bf5`` names the Makefile's release and CI sections, ``power/``,
  ``flow/common/power_clock.tcl``, ``flow/fec_tile/eco_timing.tcl``, the flat-timing calls of
  ``eco/rules.mk`` and ``flow/fec_decoder/rules.mk``, ``scripts/``, ``signoff/`` and documents).
* Release 1.1's hold stage stopped at once on ``95ebe09``: with ``RELEASE=1.2`` the default, its flat timing
  read the 1.2 tile, which did not exist yet::

      FAIL flat_timing func SS missing TILE_NETLIST /work/rel12/build/fec_tile/results/asap7/fec_tile/power/6_final.v

  ``dff7250`` passes release 1.1's tile to the flat timing of release 1.1's and 1.0's stages whatever the
  release, and the chain restarted from the hold stage on that commit.
* The tile's recovery ran four times. The first, on ``95ebe09``, was stopped for ``3640e31``, which
  changes the stage. The second (run tile-15a, on ``3640e31``) stopped on the port allowance of 3 ps
  (``power-1.2.rst``, Guard band and floor). The third (run tile-15b, on ``2bf4bf5``) ended with 185
  leaves resized, but its database had been written after an extraction in the same session, which
  rewrites the wires, and its sign-off failed the routing and LVS checks (``power-1.2.rst``, What failed on
  the way). Its sign-off and the top's recovery on its views (run top-25a) were stopped. The fourth, on
  ``d89e83b``, which extracts in a session of its own, was stopped after 40 s for ``02679b6``, which lets the
  stage go on where a path stays under the band after its cells went back but the level meets the
  release's targets. The fifth, on ``02679b6``, is run tile-15: 185 leaves resized, with every figure of
  its log equal to run tile-15b's.
* The top's recovery and every check after it ran on ``02679b6``, with the patched copy written again on
  that commit first. The two new configurations' sign-off runs were their first whole runs and were made
  with ``--record``, which wrote their rows of ``runs/signoff.csv``; ``scripts/signoff.sh`` passes no
  ``--record``. The rest ran as ``scripts/signoff.sh`` runs it for release 1.2, in 4,081 s from the
  second ``make eco-source`` (11:27:29 to 12:35:30), and every step exited 0. From the clone to the last
  step the build took 6 h 53 min.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall
     - Exit
     - Files of
   * - tile's flow and change (``make tile-eco``)
     - 05:42:46
     - 6,586 s
     - 0
     - ``1f9a3f0``
   * - top's flow to release 1.0's top (``make top-trim``)
     - 07:32:32
     - 5,425 s
     - 0
     - ``1f9a3f0``
   * - ``make eco-source``
     - 09:02:57
     - 39 s
     - 0
     - ``1f9a3f0``
   * - ``make eco-synth``
     - 09:03:36
     - 115 s
     - 0
     - ``95ebe09``
   * - ``make top-readback``
     - 09:05:31
     - 1,715 s
     - 0
     - ``95ebe09``
   * - ``make top-readback-hold``
     - 09:34:06
     - 0 s
     - 2 (stopped, above)
     - ``3640e31``
   * - ``make top-readback-hold``, again
     - 09:37:42
     - 2,256 s
     - 0
     - ``dff7250``
   * - ``make top-readback-trim``
     - 10:15:18
     - 417 s
     - 0
     - ``2bf4bf5``
   * - ``make top-readback-setup``
     - 10:22:15
     - 1,165 s
     - 0
     - ``2bf4bf5``
   * - ``make tile-power`` (tile-15a)
     - 09:16:11
     - 2,833 s
     - 2 (stopped, above)
     - ``3640e31``
   * - ``make tile-power`` (tile-15b)
     - 10:06:17
     - 1,929 s
     - 0 (its database failed sign-off, above)
     - ``2bf4bf5``
   * - ``make top-power-views``, then ``make eco-source`` again and the top's recovery (top-25a)
     - 10:38:26
     - stopped at 10:52
     - none
     - ``2bf4bf5``
   * - ``make tile-power`` (tile-15)
     - 10:54:17
     - 1,877 s
     - 0
     - ``02679b6``
   * - ``make top-power-views``
     - 11:25:34
     - 115 s
     - 0
     - ``02679b6``
   * - ``make eco-source``, again
     - 11:27:29
     - 41 s
     - 0
     - ``02679b6``

The tile's recovery
-------------------

Run tile-15 ``power`` (on ``02679b6``) resized 185 of the tile's 263 BUFx24 LVT buffers: 179 to BUFx12f RVT and 6 to BUFx16f
LVT. Of the 212 leaves tried, the other 27 kept their own cell as the one that came nearest; the trunk and 7
leaves near the guard band or the floor stayed as built. From its log::

    power_clock: before setup 12.99 ps, hold 8.08 ps
    power_clock: 212 cells tried, 7 left as they are for paths near the guard band or the floor
    power_clock: clk registers lean +0.06 ps against the tiles' clock pins at SS
    power_clock: tx_clk registers lean -1.18 ps against the tiles' clock pins at SS
    power_clock: before routing, clock pins within 2.99 ps of where they were, setup 13.01 ps, hold 7.90 ps
    power_clock: 213 nets to route again
    power_clock: routed, clock pins within 4.30 ps of where they were, setup 13.52 ps, hold 8.20 ps
    power_clock: clk registers lean -0.22 ps against the tiles' clock pins at SS
    power_clock: tx_clk registers lean -0.97 ps against the tiles' clock pins at SS
    power_clock: 185 cells resized, clock pins within 4.30 ps of where they were, setup 13.52 ps, hold 8.20 ps

The tile's views give its insertion delay at SS, TT and FF as ``clk`` 211.1, 163.1 and 135.6 ps and
``tx_clk`` 104.1, 83.4 and 71.8 ps, against 211.6, 164.5 and 137.5 ps and 105.2, 84.4 and 72.6 ps for
release 1.1's tile. ``scripts/power_breakdown.tcl`` on the tile's 1.2 database, with the workload activity
of release 1.1's tile sign-off (the same RTL and bench), reads 15.613 mW against 16.688 mW; the tile's own
sign-off run gives the release figure.
   * - tile's sign-off (``signoff run signoff/fec_tile_power.toml --record``)
     - 11:28:10
     - 676 s
     - 0 (SIGNOFF OPEN)
     - ``02679b6``
   * - ``make mutant-miter``
     - 11:39:26
     - 610 s
     - 0
     - ``02679b6``
   * - ``make top-power`` (top-25)
     - 11:28:10
     - 1,744 s
     - 0
     - ``02679b6``
   * - ``make xsim``
     - 11:57:14
     - 68 s
     - 0
     - ``02679b6``
   * - top's sign-off (``signoff run signoff/fec_decoder_power.toml --record``, patched copy)
     - 11:58:22
     - 1,743 s
     - 0 (SIGNOFF OPEN)
     - ``02679b6``
   * - ``make flat-timing``, then ``make views``
     - 11:58:22
     - 874 s, 190 s
     - 0, 0
     - ``02679b6``
   * - ``make scan-sim``
     - 11:58:22
     - 1,827 s
     - 0
     - ``02679b6``
   * - ``make measures``, ``make ir-maps``, ``make power-breakdown``
     - 12:27:25
     - 414 s, 6 s, 65 s
     - 0, 0, 0
     - ``02679b6``

The top's recovery
------------------

Run top-25 ``power`` resized 94 of the top's 233 BUFx24 LVT leaves, all to BUFx12f RVT. From its log::

    power_clock: before setup 7.16 ps, hold 4.47 ps
    power_clock: 229 cells tried, 4 left as they are for paths near the guard band or the floor
    power_clock: clk registers lean +0.68 ps against the tiles' clock pins at SS
    power_clock: tx_clk registers lean +1.40 ps against the tiles' clock pins at SS
    power_clock: setup path from tx_rst_n to tx_valid[0]$_SDFF_PN0_/D at 5.57 ps, 7.16 before
    power_clock: round 1, 1 paths under the guard band or the floor made worse, 21 cells undone
    power_clock: routed, clock pins within 4.00 ps of where they were, setup 7.16 ps, hold 4.04 ps
    power_clock: clk registers lean +0.47 ps against the tiles' clock pins at SS
    power_clock: tx_clk registers lean +0.76 ps against the tiles' clock pins at SS
    power_clock: 94 cells resized, clock pins within 4.00 ps of where they were, setup 7.16 ps, hold 4.04 ps

Results
-------

* ``fec_tile_power`` (run tile-15): SIGNOFF OPEN, 27 checks pass, only the control mutants open (the
  ``tool:`` row; the command's pdr runs stopped at frame 2 to 4 as before). Power 15.61 mW, setup +13.5 ps
  at SS, hold +18.4 ps at SS and +7.6 ps at FF, frozen passes (185 resized, 0 moved, 0 added, 585 nets
  rerouted), IR drop 0.268%. Excerpt: ``fec_tile_power_signoff.txt``.
* ``fec_decoder_power`` (run top-25): SIGNOFF OPEN, 28 checks pass, only ``levels`` open. Power 146.0 mW,
  setup +6.05 ps at SS, hold +26.8 ps at SS and +4.0 ps at FF, frozen passes (94 resized, 0 moved, 0 added,
  165 nets rerouted), IR drop 1.09%, throughput 544.0 Gb/s. Excerpt: ``fec_decoder_power_signoff.txt``.
* The top's setup misses release 1.2's target of +6.2 ps by 0.15 ps. Sign-off's worst path runs from
  ``tx_rst_n`` into the pass-through ingress valid register ``tx_valid[0]``, in the ``tx_clk`` domain,
  with its budget counted from the ``tx_clk`` reference register. Release 1.1's sign-off read the same
  path at +7.19 ps, so it lost 1.15 ps, more than the stage's port allowance of 1 ps. The stage's timer
  keeps the port budgets of release 1.1's sign-off constraints and read +7.16 ps on it after routing;
  sign-off counts the budgets again on the new tree. The row ``power_recovery_top_setup`` in
  ``signoff/pending`` holds it.
* Flat timing passes both modes: func setup +10.3 ps at SS, hold +15.4 ps at SS and +3.1 ps at FF; shift
  setup +729.5 ps, ``scan_en`` setup +86.9 ps at SS and hold +35.2 ps at FF.
* ``make measures`` passes: SLVT share 25.7% and 16.3%; clock agreement ``clk`` +0.4 to +26.9 ps and
  ``tx_clk`` -29.3 to -8.4 ps; ``scan_en`` at 5 ns hold +22.2 ps (tile) and +25.9 ps (top) at FF; every gate
  open, IR drop 0.270% and 0.248% (tile), 1.051% and 1.171% (top), 1.463% and 1.529% for both levels at
  1.25x. The top's every-gate-open analysis now reads the tile as the sign-off power run does
  (``power/macro0.lib``): its workload power is 147.95 mW against sign-off's 146.03 mW, since it reads the
  mode's constraints, whose port loads differ from sign-off's power check.
* ``make scan-sim`` passes on all 5 chains of the tile and all 20 chains of the top; ``make xsim`` passes;
  ``make views`` wrote both levels' views; ``make ir-maps`` redrew the maps in ``runs/``.
