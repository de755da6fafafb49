Tile engineering change on the routed tile-5
============================================

Run tile-6 is the engineering-change stage (``make tile-eco``, ``flow/fec_tile/eco.tcl``) on the routed
database of run tile-5, whose flow it leaves as it was. It reads the flow's extracted SPEF at both corners,
repairs setup with a 20 ps margin, moves SLVT cells with at least 60 ps of setup slack back to LVT in
groups of 200 (a group that takes the worst slack below the margin is undone), repairs hold, places only
new and resized cells, and routes again. The final report and GDS of the ``eco`` variant follow.

Tile-5 had missed setup by 46.3 ps on the row loop, with INVx1 and NOR3x1 cells driving the long flip and
erased wires, and held 32.6% SLVT after repair had swapped Vt freely.

.. code-block:: text

   repair_timing on the extracted wires
   final |       0 |     108 |        0 |      0 |     4 |    +0.0% |   20.005 |        0.0 |        0.0 |      0 | g_slot\[0\].u_row/syndrome\[10\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 108 instances: 22 up, 0 up match, 0 down, 86 VT
   eco: SLVT share 32.72%, 10885 cells with 60 ps of slack
   eco: 2800 cells to LVT, SLVT share 25.68%
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 118 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Although only 118 nets lost their wires, the detailed router took every net through its iterations again
(24,235 violations after the first pass, 0 after the last), in about 20 minutes of the stage's 30. The
route moved the loop by 6.5 ps, so 13.5 ps of the 20 ps margin remained.

.. list-table:: Sign-off figures, run tile-5 against run tile-6 (``signoff run``, whole run)
   :header-rows: 1

   * - Figure
     - tile-5
     - tile-6
   * - setup slack, func SS
     - -46.3 ps (54 endpoints)
     - +13.5 ps
   * - hold slack, func SS / FF
     - +6.0 / +6.2 ps
     - +21.4 / +7.0 ps
   * - setup slack, shift SS
     - +2,525 ps
     - +2,551 ps
   * - SLVT share (``scripts/vt_share.tcl``)
     - 32.6%
     - 25.7%
   * - power at the workload
     - 16.81 mW
     - 16.69 mW
   * - IR drop, worst rail
     - 0.272%
     - 0.273%
   * - placed cells, cell area, utilization
     - 39,768, 4,893 um2, 51.2%
     - 39,802, 4,897 um2, 51.2%
   * - clock latency / skew (clk, SS)
     - 247 / 54 ps
     - 247 / 53 ps
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0

Sign-off passed 24 checks. The two left open are the control mutants (13 of 20, listed in
``signoff/pending`` with their arguments) and the record, which is written only once no check fails. The
failure of the slack check was the stale pending row of run tile-5, now removed. Hold at FF has 7.0 ps
left, against the 4 to 6 ps by which flat timing has read hold inside a block worse than the block alone.
