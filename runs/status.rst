Status
======

The design is not signed off. Both levels have a routed database with every sign-off check but one passing,
and the open items stand in ``signoff/pending``. The run table is in ``README.rst`` beside this file.

Closed
------

* The specification (``doc/plan.rst``, ``doc/interface.rst``), the reference model and its vectors, and the
  RTL of both levels, bit-exact to the model on every bench run.
* Both benches, the design review table, and the four-state reset simulation of both levels.
* The constraints of both levels by mode. Since commit ``ad235f8`` the shift mode times ``scan_en`` with a
  budget of 40% of the period from ``clk``, and bounds its crossing to the transmit flops by one shift
  period (``runs/fec_tile_scan_enable.rst``).
* Release 1.0, commit ``920e5a3`` (tag ``v1.0``): one ``make signoff`` in a fresh clone into an empty build
  folder, 4 h 29 min, every step exit 0 (``release-1.0.rst``). The tile (run tile-11) gives SIGNOFF OPEN
  with 27 checks passing and only the control mutants open; the top (run top-20 trim) gives SIGNOFF OPEN
  with 29 checks passing and only ``levels`` open. Flat timing, the measures (``scan_en`` at the shift
  period and the every-gate-open bound among them), the scan shift and reset simulations, the bounded
  mutant check, the IR maps and the hand-off views all pass or were written.
* The top's ``scan_en`` has a built tree (``flow/fec_decoder/scan_enable_tree.tcl``) and meets the 5 ns
  shift cycle: setup +1,377.6 ps and hold +139.5 ps at SS, hold +47.9 ps at FF
  (``fec_decoder_scan_enable.rst``).
* Release 1.1's read-back change (``eco-1.1.rst``): the interface text and its design review, the RTL,
  model and bench patches in ``eco/``, the change scripts in four stages on release 1.0's routed top, and
  the sign-off configuration ``signoff/fec_decoder_eco.toml`` with its ``[frozen]`` table and goals.
* Release 1.1, commit ``38e8358`` (tag ``v1.1``): one ``make signoff`` in a fresh clone into an empty build
  folder (``release-1.1.rst``), begun at ``af142f8`` and restarted twice from the stage that a fix changed,
  at ``bacbb35`` (the change script's net order) and at ``38e8358`` (the change's last stage,
  ``readback_setup``, after flat func setup at SS had missed by 1.4 ps). The tile (run tile-12) gives
  SIGNOFF OPEN with 27 checks passing and only the control mutants open. The changed top (run top-22
  readback_setup) gives SIGNOFF OPEN with 29 checks passing and only ``levels`` open, with frozen, goals,
  equiv, DRC and LVS among the passes. Flat timing (func setup +10.8 ps at SS), the measures, the scan shift
  and reset simulations, the IR maps and the views all pass or were written.
* The tile's eight control survivors are proved equivalent to the unmutated tile by ``make mutant-miter``
  (induction over one clock edge on an invariant proved inductive in its own check).
* The project's own checks, each seen to fail on a bad input (``make check-scripts``), and CI.
* The integration notes (``doc/integration.rst``) and the IR maps of both rails (``make ir-maps``).

Open
----

* ``fec_tile:mutants:control``: 13 of 20 control mutants caught against a bar of 14. All seven survivors are
  clock-gate enable mutants that the sign-off command cannot decide within its own limits, so the row is
  marked ``tool:``. Its first proof compares each enable as an output. Its second analysis, with the gates
  taken as enables, was stopped by the command's fixed CPU limit of 13 s at frame 2 to 4 on all eight survivors
  in each run from 2026-12-23 to 2026-12-25 (signoff 1.6d). ``make mutant-miter`` stands in and proves all
  eight equivalent (``doc/verification.rst``).
* ``fec_tile_power:mutants:control``: the same row for release 1.2's tile, whose RTL and draw are release
  1.1's.
* ``fec_decoder:levels``, ``fec_decoder_eco:levels`` and ``fec_decoder_power:levels``: the top's level
  check carries the tile's open verdict.
* Release 1.2 (``power-1.2.rst``, ``release-1.2.rst``) is built but not released. Its build ran in a fresh
  clone into an empty build folder, but began before the recovery existed and went on across five fixes;
  its last steps ran on ``02679b6`` and all exited 0. The decoder draws 146.0 mW against 155.3 mW and the
  tile 15.61 mW against 16.69 mW. The tile (run tile-15) gives SIGNOFF OPEN with only its control mutants
  open, the top (run top-25) SIGNOFF OPEN with only ``levels`` open. One target is missed:
  ``power_recovery_top_setup``, the top's setup at SS of +6.05 ps against +6.2 ps.
* Margins that pass but are slim (run top-25 power, release 1.2's build; release 1.1's in parentheses):
  flat ``scan_en`` setup into the tiles +86.9 ps at SS (+87.8; the tile's own chain of 1.4 ns and the top's
  tree share the budget), FF hold +4.0 ps at the top (+4.5) and +3.1 ps in flat timing (+3.2), flat func
  setup at SS +10.3 ps (+10.8), and the clock agreement of ``tx_clk`` at -29.3 ps against 30 (-27.7).
* The top's every-gate-open VDD figure is not a bound: the project's analysis reads the workload's VDD drop
  lower than the sign-off command (1.069% against 1.12%).

RTL freeze
----------

The RTL is frozen from commit ``b20bd07``. A later RTL change needs a reason from a report, a review or a
failing test. The tile's control mutants are the one function check still open at freeze. Their survivors
change no output, as ``make mutant-miter`` proves (``doc/verification.rst``), so no RTL change answers them.
Release 1.1 changes the RTL only through the patches in ``eco/``, so the frozen RTL still builds release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Sign-off goal ``die_area_um2``
   * - ``fec_tile``
     - 75.33 x 133.92
     - at most 10,090, measured 10,088 (tile-11)
   * - ``fec_decoder``
     - 689.63 x 162.00
     - at most 111,725, measured 111,721 (top-20 trim, top-21 readback_trim and top-22 readback_setup)

CI
--

CI passed on ``dff7250`` (release 1.2's stages, with the lock and design checks of its two
configurations) in a fresh clone with an empty HOME in 21 min 1 s, at low priority beside the release
build; the later commits change the recovery stage, its settings and documents. The new case of
``make check-scripts``, the power breakdown without its activity, fails as expected.

CI (``.ci/run``, which calls ``make ci``) passed on ``38e8358`` (release 1.1) in a fresh clone with an
empty HOME in 16 min 36 s, at low priority beside the release build's second restart, with release 1.1's
lock, design, bench, coverage and mutant checks on the patched copy and every case of ``make check-scripts``.
The later commits change only documents, records and pictures. Before, it passed on ``bacbb35`` in
15 min 56 s and on ``778a930`` in 16 min 45 s.
Earlier, it passed on ``2fdce99`` (the release's documents on top of ``920e5a3``) in 596 s.
