Top routing and the first whole sign-off run
============================================

Runs top-9 and top-10 routed the top to GDS on the views of the tile's engineering-change database (runs
tile-7 and tile-8, identical figures). Run top-10 is a clean rebuild of top-9 on a new machine, from
commit ``38f37c2``. Both reached the same flow figures:

.. code-block:: text

   cts: clk balanced, tiles 465.0 439.1 442.3 465.2 443.0 440.3 470.6 460.5 ps, registers 655.9 ps
   cts: tx_clk balanced, tiles 415.9 410.4 394.1 392.5 391.8 388.1 404.1 394.4 ps, registers 511.9 ps
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 3.61
   tns max 0.00

The whole top flow took 2,318 s at 8 threads (detailed route 1,084 s, 13.0 GB peak).

Sign-off of run top-10
----------------------

``signoff run signoff/fec_decoder.toml -j 8`` (all checks, drc included) gave SIGNOFF FAIL. Most of the
failures were pending rows with nothing left failing under them. The real misses:

.. code-block:: text

   fail hold/func/FF: -0.000848 ns (at least 0), scan_in[9] to g_lane[4].u_tile/scan_in[2]; 1 of 12142 endpoints miss
   fail slew/func/TT: 108.15 ps (at most 60), u_control/clear_line[2]$_SDFF_PN0_/CLK; 61 of 3715 pins over
   fail slew/func/SS: 1 pins over; worst u_packet/_0638_/A2 0.3322 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   fail drop/VSS: 4.4407 % (at most 2), 31.1 mV at wire3874 (286.686, 24.84)
   fail macros: 40 of 4752 macro inputs differ from the synthesised netlist: g_lane[7].u_tile/scan_in[0], ...
   error registers: 12 of 3715 registers' next states are undecided, with differences elsewhere: u_packet.check_clear, ...

Everything else passed: setup at every corner (+5.3 ps at SS, ``rst_n`` into tile 0), the other hold
items, routing (0 violations, 0 shorts, 0 opens), drc (258 rules, 1,592 s), lvs, grid, placement, power
(153.9 mW at TT on the workload, each tile counted with its own 16.69 mW), VDD drop 1.07%, coverage (99.1%
lines, 98.6% branches), mutants (30/30, 20/20) and gatesim on both netlists.

Causes, as read from the database and the reports:

- VSS drop. Every node above 14 mV lies on one row, y = 24.84 um. The strip's rows stop one tile halo
  (1.08 um) below the tiles, so the strip's last ground rail lies on the halo's edge. The power grid's macro
  halo was the same 1.08 um on every side, and the M5 straps ended at 24.32 um, 0.5 um short of that rail.
  The rail had M1 and M2 followpins over the whole die width and not one via up to M5 (55 ``VIA23`` stacks
  in the probed 60 um against 66 on the other rails).
- Clock slew at TT. The register tree's leaf nets came from the tree builder's own clustering (30 sinks,
  50 um): ``clknet_leaf_8_clk_regs`` drives 33 flops spread from x = 192 to 334 um along the 26 um strip,
  and 61 clock pins read over 60 ps.
- Port buffers. ``buffer_ports`` ran while the scan outputs were still tied low, and buffered none of
  them; the stitch then joined 14 of the 16 ``scan_out`` ports straight to a chain's last flop or tile pin
  (the other six outputs had taken hold buffers).
- Hold. The one endpoint is a scan input that enters tile 4's chain through the top's buffers alone. Flat
  timing read the same path 4.5 ps short at FF in shift mode (below).
- equiv and rtl. The RTL ties each tile's scan inputs low; the layout links them into the top's chains.
  With ``scan_en`` low the tile reads them nowhere. ``[[inserted]]`` now holds them low for both checks;
  the undecided registers of ``u_packet`` rest on random runs that had found the macro inputs differing.

Flat timing of run top-10
-------------------------

``make flat-timing`` (both netlists, each tile's SPEF by ``read_spef -path``):

.. code-block:: text

   FAIL flat_timing func SS setup -33.7 hold 10.1
   FAIL flat_timing func FF setup 182.4 hold -0.3
   PASS flat_timing shift SS setup 2419.6 hold 10.1
   FAIL flat_timing shift FF setup 2625.9 hold -4.5

The setup miss is ``rst_n`` into the tiles' reset flops (67 endpoints, -625.5 ps in all). The port budget
is 0.40 of the period after the mean clock arrival (``at_mean_arrival`` in the constraints). Flat, that
mean covers the tiles' 19,000 flops and lands on a tile flop at 619.7 ps; on the tile's views the
sign-off command measures +5.3 ps on the same ports. The two analyses read the budget from different
references, and the flat one is the later. The hold misses are ``scan_in[8]`` and ``scan_in[9]`` into
tile 4's first scan flop.

Scan shift simulation of run top-10: 20 chains pass (1,683 s in Icarus), 22,819 of 22,819 scan flops on
chains.

Fixes for run top-11
--------------------

- ``flow/fec_decoder/pdn.tcl``: the power grid's halo under each tile is 0.27 um (``TILE_PDN_HALO_SOUTH``),
  so the M5 straps reach the last rail (probed on the new floorplan: M5 now ends at 24.86 um, 66 via stacks
  on the rail).
- ``flow/fec_decoder/config.mk``: ``CTS_CLUSTER_SIZE = 16``, ``CTS_CLUSTER_DIAMETER = 25``, and
  ``SLEW_MARGIN = 20`` as in the tile.
- ``flow/fec_decoder/scan_stitch.tcl``: each scan output that has no buffer of its own gets a ``BUFx4``.
- ``constraints/fec_decoder_flow.sdc`` (flow only): scan inputs are repaired against 15 ps more hold.
- ``signoff/fec_decoder.toml``: ``[[inserted]]`` holds the tiles' scan inputs low.

Run top-11
----------

The whole top flow ran again from synthesis with these fixes (commit ``155365b``). The stitch buffered
all 20 scan outputs (``scan: 20 scan outputs buffered``); the tree builder took the fixed clusters (201
register sinks after clustering, against 99). The register tree came out 17 ps later than in top-10:

.. code-block:: text

   cts: clk balanced, tiles 464.9 439.2 441.7 465.2 443.0 440.3 470.4 460.5 ps, registers 672.5 ps
   [INFO RSZ-0032] Inserted 7646 hold buffers.
   final |  7 |  83 | 14 |  2 |  3 | +0.0% | -54.423 | -86.6 | -209.6 | 6 | g_lane\[0\].u_tile/rst_n   (global route)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -6.10
   tns max -6.90

Whole sign-off (``signoff run ... --record``, drc included, 1,737 s for drc): every check that had failed
in top-10 on its own now passes (VDD 1.10%, VSS 0.95%; 0 slew and 0 capacitance pins over; port
buffers; equiv and rtl with the tiles' scan inputs held). Hold is met in both modes at every corner
(+19.0 ps SS, +1.2 ps FF). Left open:

.. code-block:: text

   fail setup/func/SS: -0.001179 ns (at least 0), rst_n to g_lane[1].u_tile/rst_n; 1 of 12142 endpoints miss
   fail port_skew/func/SS/clk: 0.047069 ns (at most 0.04705), g_lane[0].u_counters/count[4]$_SDFF_PN0_/CLK at 0.6301, mean 0.5831
   fail port_skew/func/FF/clk: 0.047371 ns (at most 0.04705), ... 3 of 1599 port registers over
   fail slew/func/TT: 84.757 ps (at most 60), g_lane[2].u_pipeline/ingress_data[40]$_DFF_P_/CLK; 4 of 3715 pins over

Figures: 27,871 placed cells (13,596 synthesized), 3,400 um2 of top cells, 156.0 mW at TT on the workload
with each tile at its own 16.69 mW, 0 router violations, 0 judged DRC markers, SLVT 14.2% of the top's
cells (``make measures``).

Flat timing (``make flat-timing``): func SS setup -31.8 ps (``rst_n`` into the tiles' reset flops, the
budget reference above); func FF, shift SS and shift FF pass, hold +3.8, +5.0 and +2.8 ps. The scan-input
hold misses of top-10 are gone. Scan shift simulation: 20 chains pass, 22,819 scan flops.

``make measures`` fails 13 of the project's own balance targets: the tiles' flops against the top's
registers, within 30 ps, read +30.1 to +65.8 ps on ``clk`` for tiles 2 to 6, and +54.5 to +90.7 ps on
``tx_clk`` for all eight tiles. The balance step in ``flow/fec_decoder/cts.tcl`` measures at placement; the
measures read the extracted top, where the ``tx_clk`` registers' mean is 415.0 ps against the step's
515.5 ps. Sign-off's hold and setup on those hops pass.

Engineering change on top-11
----------------------------

``make top-eco`` runs ``flow/fec_decoder/eco.tcl`` on the routed top: for each tile whose input pins miss
setup in the flow's timing, the buffers that serve that tile's clock pin alone move to a slower Vt flavour
of the same footprint, one at a time, each kept only if hold stays where it was. No wire moves; the final
report and the GDS are written again.

.. code-block:: text

   eco: before setup -6.10 ps, hold 0.86 ps
   eco: g_lane[0].u_tile inputs at -0.80 ps
   eco: tile_balance_clk_265243955 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
   eco: g_lane[1].u_tile inputs at -6.10 ps
   eco: tile_balance_clk_265253956 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
   eco: tile_balance_clk_265133944 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
   eco: 3 buffers swapped; after setup 6.97 ps, hold 0.86 ps

Whole sign-off of the changed database (``signoff run signoff/fec_decoder.toml -j 8 --record``, commit
``04c3d00``), excerpt in ``fec_decoder_signoff.txt``:

.. code-block:: text

   pass  setup/func/SS: 0.011893 ns (at least 0), rst_n to g_lane[1].u_tile/rst_n
   pass  hold/func/FF: 0.001207 ns (at least 0), ing_data[205] to g_lane[3].u_pipeline/ingress_data[13]$_DFF_P_/D
   SIGNOFF OPEN fec_decoder (not signed off): 27 passed; open: clocks, levels

The clock checks are as in top-11: port skew 47.07 ps at SS (1 register) and 47.37 ps at FF (3 registers)
against 47.05 ps, and clock slew 84.8 ps at TT on 4 pins of one leaf net. Flat timing on the changed
database: func SS setup -30.6 ps (``rst_n``, the budget reference), hold +3.8 / +7.6 / +2.3 ps (func FF,
shift SS, shift FF). ``make measures``: 14 balance targets missed, tile 0 on ``clk`` now +39.5 ps (from
+27.7 ps), since the change makes its clock pin later. Scan shift simulation: 20 chains pass.
