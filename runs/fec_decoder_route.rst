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
