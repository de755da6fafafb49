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
* The top's recovery and every check after it run on ``02679b6``, with the patched copy written again on
  that commit first.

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
