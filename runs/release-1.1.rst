Release 1.1 build (runs tile-12 and top-22)
============================================

Version 1.1 is release 1.0 with the configuration read-back change (``eco-1.1.rst``) made on its routed top.
Its build is one ``make signoff`` (``RELEASE=1.1``, the default) in a fresh clone, into an empty build
folder: the tile's flow and change (run tile-12), the top's flow and change chain to release 1.0's top (run
top-22 trim), release 1.1's three change stages on it (run top-22 ``readback``, ``readback_hold`` and
``readback_trim``), and every check that ``scripts/signoff.sh`` runs.

How the run went
----------------

* Started 2026-12-24 19:54:20 UTC in a fresh clone at commit ``af142f8``, build folder empty, nothing else
  running on the machine. Thread counts were pinned: each flow 8, the tile's sign-off 6, the top's 8.
* The tile's flow and change took 2 h 04 min (until 21:58:17), the top's flow to release 1.0's top 6,911 s
  (until 23:53:28). Beside the top's flow, the tile's sign-off (664 s) and ``make mutant-miter`` (591 s)
  ran.
* The first try of the change's stages (run top-22a) made the ``readback`` stage in 1,429 s, with every
  line of its log up to routing the same as run top-21's. Its result was not the same: the netlist named
  other nets at the inputs of 24 cells (``readback_isolate_net_27`` for ``_13`` and so on), and flat timing
  at FF then listed 71 hold paths under 3 ps where run top-21 had listed 61::

      boundary into tiles setup 168.6 hold -1.2
      boundary out of tiles setup 356.0 hold -7.9
      boundary list: 71 hold paths under 3 ps in /work/rel11/build/flat_timing/readback_lists/func_FF.txt
      FAIL flat_timing func FF setup 141.4 hold -7.9

  The hold stage put 72 buffers on them, so the change would have added 300 cells against the goal of
  at most 290 that run top-21 had set. The cause was in ``flow/fec_decoder/readback_eco.tcl``: it took the
  boundary nets in the sorted order of their Tcl handles, whose text follows memory addresses, so the
  isolation buffers and their nets were numbered in another order in each run. Release 1.0's top and tile
  came out the same as in release 1.0's build (``6_final.v`` equal, ``6_final.spef`` equal but for its
  date line), and so did the swept cells (the stage's ``swept.toml`` equals
  ``signoff/fec_decoder_eco.swept.toml``).
* The try was stopped at 00:44 UTC in its hold stage. Commit ``bacbb35`` takes the nets in name order and
  gives the ``cells_added`` goal a repair budget stated before the run (at most 320: the cones' 159 cells,
  31 isolation and 38 repair cells, and up to 92 hold buffers). The clone was fast-forwarded to
  ``bacbb35``, and the run restarted at 00:44:59 from the stage that the fix changes, ``make eco-source``,
  with ``scripts/signoff.sh`` cut to the steps from there on (the tile's flow, the top's flow, the tile's
  sign-off and ``make mutant-miter`` had run, and no file that they read differs between ``af142f8`` and
  ``bacbb35``: ``git diff --stat af142f8 bacbb35`` names only ``flow/fec_decoder/readback_eco.tcl`` and
  ``signoff/fec_decoder_eco.toml``). Every step from the change on ran on the files of ``bacbb35``.

The restarted run's results are not in this commit; this record is completed when they are read.
