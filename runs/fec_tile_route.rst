Tile routed and signed off once
===============================

Run tile-3, the first tile at a window of five slots, was routed and finished from its global-route
database, and the sign-off command was run on it in full. The RTL, constraints and flow are those of
commit ``6ff91a3``. Detailed routing took 33 minutes on eight threads (17 GB) and ended with no
violation:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 33:14.42[h:]min:sec. CPU time: user 14193.24 sys 342.58 (728%). Peak memory: 17449240KB.

The sign-off run passed 21 checks, among them bench, gatesim, coverage (100% of lines and branches),
equiv, rtl, structure, routing, drc, lvs, grid, power, clocks, sdc, constrained and exceptions. It failed
four:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.034883 ns (at least 0), u_window_control/use_row[9]$_SDFF_PN0_/QN to
                 g_slot[0].u_row/syndrome[9]$_DFF_P_/D; 85 of 4473 endpoints miss, by 0.8418 ns in all
   FAIL  electrical  slew/func/SS: 15 pins over; worst u_retire/_372_/A1 0.3401 ns (at most 0.32)
   FAIL  ir      drop/VDD: 0.44057 % (at most 0.4), 3.08 mV at clkbuf_0_g_slot[2].u_slot/g_group[0].group_clk
                 drop/VSS: 0.409 % (at most 0.4), 2.86 mV
   ERROR record  runs/signoff.csv has no row for fec_tile
   OPEN  mutants control: 65 % (at least 70), 13 of 20 caught

The lock check was not applicable, because the run was made from a separate checkout of that commit
without the locked files beside it.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - -34.9 / +198.3 / +258.5 ps
   * - hold slack, func SS / TT / FF
     - +26.0 / +14.3 / +5.9 ps
   * - setup slack, shift SS
     - +2,616 ps
   * - clock latency / skew (clk, SS)
     - 245 / 27 ps
   * - power at the workload
     - 13.93 mW (clock 4.57 mW)
   * - IR drop VDD / VSS
     - 0.441% / 0.409%
   * - placed cells, cell area, utilization
     - 33,964, 4,074 um2, 52.2%
   * - wire length, vias
     - 263,374 um, 380,010
   * - DRC markers judged / in stock rules
     - 0 / 16,723

The setup misses start at the registered window flags (``use_row``) and the threshold register, which
fan out to every bit of a slot, and end at the row flops, the path that the placed timing already showed
(-236 ps before repair). The tile RTL now holds a copy of the threshold levels and of the row-use flags
in each slot (run tile-4: -94.8 ps and -295 ps TNS placed, against -236 ps and -27,137 ps).

The drop is largest under the gated clock buffers of the north slots, between M5 straps 5.4 um apart,
where the current runs along the M1 and M2 rails. M5 now runs at 2.7 um. The slew misses are on nets of
the retire unit and one row, which repair left just under the limit before routing, so repair now keeps
20% of margin (``SLEW_MARGIN``). Neither change has been routed yet.
