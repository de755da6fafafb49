Release 1.2: power recovery
===========================

Release 1.2 takes power back from the layout of release 1.1 at both levels,
with the function unchanged. Release 1.1 draws 155.3 mW at TT on the
workload's activity: eight tiles of 16.69 mW each (run tile-12) and 21.84 mW
in the top's own cells (run top-22 ``readback_setup``). The target is at most
147.5 mW for the decoder and 15.85 mW for the tile, 5% under release 1.1,
with setup WNS and FF hold each at most 1 ps lower than released.

Where the power goes
--------------------

``scripts/power_breakdown.tcl`` reads a level's sign-off database and
parasitics at TT, the port drivers and loads of the sign-off power check, and
the same workload activity that the sign-off power check annotates
(``activity/activity.tcl`` of the level's sign-off run). At the top it reads
the tile's view as that run rewrote it for power (``power/macro0.lib``), whose
arcs carry the activity on past the tile's outputs. Its totals equal the
sign-off figures of release 1.1 to 0.1 uW: 16.6882 mW at the tile and
21.8387 mW at the top (155.3441 mW less eight tiles of 16.6882 mW).

Each cell is put in one group. A clock cell is a buffer, inverter or clock
gate reached from ``clk`` or ``tx_clk`` through clock cells alone. A
register's clock-pin power is its internal power with every other pin of the
register held still, and the rest of its power is counted as the register's.
Data cells are counted by the clock of the registers and input ports that
reach them.

Release 1.1, in mW (``build/power_breakdown/*_1.1.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Tile
     - Top's own cells
   * - clock tree buffers, ``clk`` / ``tx_clk``
     - 4.247 / 0.437
     - 5.932 / 1.289
   * - clock gates
     - 0.057
     - none
   * - register clock pins, ``clk`` / ``tx_clk``
     - 1.800 / 0.554
     - 3.455 / 0.554
   * - registers, the rest
     - 1.519
     - 3.795
   * - data buffers (hold buffers among them)
     - 4.330 (0.700)
     - 5.911 (3.201)
   * - data logic
     - 3.744
     - 0.903
   * - internal / switching / leakage
     - 9.749 / 6.780 / 0.158
     - 15.424 / 6.347 / 0.068
   * - leakage of SLVT / LVT / RVT cells
     - 0.139 / 0.017 / 0.002
     - 0.053 / 0.014 / 0.001
   * - ``clk`` / ``tx_clk`` domain
     - 12.910 / 3.741
     - 17.199 / 4.058, and 0.582 fed only by the tiles' outputs
   * - total
     - 16.688
     - 21.839

The clock network is 7.10 mW of the tile (43%) and 11.23 mW of the top's own
cells (51%). One cell type stands out: the tree builder put a BUFx24 LVT
buffer at every node of both trees, 263 cells and 4.55 mW in the tile (27% of
its power) and 306 cells and 6.40 mW at the top. A leaf drives 10 to 17
registers, for which the buffer's own internal power and its input load on
the driver above it are several times what is needed. Leakage is under 1% of
either level, so a Vt change gains mainly through the internal power of the
slower flavours. The pass-through (``tx_clk``) is 22% of the tile, most of it
in its 513 registers' clock pins and in the buffers of its 512 wires across
the tile. The cells with the most power are the tree's BUFx24 cells in both
levels (up to 0.049 mW each in the tile and 0.042 mW at the top), and the nets
with the most switching power are the tree's leaf nets.

Methods
-------

.. list-table::
   :header-rows: 1

   * - Method
     - Share it works on
     - Taken
   * - clock-tree recovery: smaller and slower leaf buffers
     - BUFx24 tree buffers, 27% of the tile
     - yes, at both levels
   * - Vt recovery of data cells and registers
     - upper bound 0.74 mW of the tile (every data cell to RVT, a what-if)
     - tried and dropped (below)
   * - downsizing of cells on light loads
     - data logic and buffers, 8.1 mW of the tile
     - not tried
   * - removal of hold and repair buffers
     - hold buffers, 0.70 mW of the tile and 3.20 mW at the top
     - not tried

Clock-tree recovery
-------------------

``flow/common/power_clock.tcl`` (``make tile-power``, ``make top-power``)
works on every BUFx24 LVT buffer that drives clock pins, the trees' leaves;
the trunk above them stays as built. Each leaf takes the first cell of
BUFx12f RVT, BUFx12f LVT, BUFx16f RVT, BUFx16f LVT and BUFx24 RVT that keeps
the mean arrival of the clock pins below it within 3 ps of where it was, late
at SS and early at FF, with the slew at those pins under 55 ps; else the one
that comes nearest, which may be its own cell. All leaves take BUFx12f RVT
first, which lightens the trunk's load, and two passes follow. What-ifs on
the tile showed why a leaf alone is the unit: BUFx12f RVT at every leaf keeps
the ``clk`` registers at +0.8 ps on the mean at SS and -2.0 ps at FF, while
the same cell in the trunk as well moved them by +24 ps.

Each clock's registers then keep their mean arrival at SS within 0.5 ps of
where it was, against the tiles' clock pins at the top, because the tiles'
flops and the top's registers must agree within 30 ps and release 1.1 left
+27.6 ps on ``clk`` and -27.7 ps on ``tx_clk``. Where the mean leans further,
the changed leaves that lean furthest the same way take the other one of
their footprint's LVT and RVT flavours. The step was added after flat
timing of a first form of the top's stage (run top-24) read tile 6's ``clk``
flops +34.2 ps after the top's registers. That reading was wrong as a sign of
a shift: flat timing's agreement lines read release 1.1 itself at +34.5 ps
there, since they count differently from ``make measures``, which judges the
30 ps on the views. The step is kept, because it holds each clock's mean
where it was in either count.

A leaf is tried only if no register below it has a path within 2 ps of the
guard band or the floor. After the choice, every path that ends under the
guard band (setup at SS) or the floor (hold at SS and FF) and is worse than
before sends back every changed cell on its launch and capture clocks, or
driven by a cell on them. A port's path counts from the registers that its
budget counts from in sign-off's constraints.

A smaller cell keeps its origin inside the old footprint, so no cell is
legalized or moved, and filler takes the sites that it frees. Only the nets
of resized cells are routed again, incrementally. The routed wires are then
extracted in the stage, each tried cell may take the other one of its own
footprint's LVT and RVT flavours where that brings its pins nearer to where
they were, and the paths are judged once more; a cell on the clocks of a path
that still breaks the guard band or the floor goes back to BUFx24 LVT and its
nets are routed again. Wires routed again do not come back where they were,
so a path may stay a little under the band after that; the stage reports it
and goes on only if the level still meets release 1.2's targets (setup of
+12.0 ps and FF hold of +7.1 ps in the tile, +6.2 and +3.5 ps at the top),
and stops otherwise. The extraction runs in an OpenROAD session of its own on
a copy of the routed database.

Before and after
----------------

The release build's breakdown (``make power-breakdown`` on runs tile-15 and
top-25, with their own sign-off runs' activity), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Tile, 1.1 / 1.2
     - Top's own cells, 1.1 / 1.2
   * - clock tree buffers, ``clk``
     - 4.247 / 3.195
     - 5.932 / 5.324
   * - clock tree buffers, ``tx_clk``
     - 0.437 / 0.413
     - 1.289 / 1.188
   * - register clock pins and clock gates
     - 2.411 / 2.411
     - 4.008 / 4.008
   * - registers, data buffers, data logic
     - 9.594 / 9.595
     - 10.610 / 10.610
   * - internal / switching / leakage
     - 9.749 / 6.780 / 0.158 against 8.684 / 6.772 / 0.157
     - 15.424 / 6.347 / 0.068 against 14.723 / 6.339 / 0.067
   * - total
     - 16.688 / 15.613
     - 21.839 / 21.130

The decoder's power at TT on the workload is therefore 146.03 mW against
155.34 mW (sign-off, run top-25 ``power``): 8.60 mW from the eight tiles and
0.71 mW from the top. All of it comes from the internal power of the resized
leaf buffers; switching power fell by 8 uW in the tile, from the smaller input
pins of the new cells. No cell went to SLVT, so the SLVT shares stay 25.7% and
16.3%.

.. list-table:: Gain and cost of the method
   :header-rows: 1

   * - Level
     - Leaves resized
     - Gain
     - Setup WNS at SS (sign-off)
     - Hold at FF (sign-off)
   * - tile
     - 185 of 219 (179 to BUFx12f RVT, 6 to BUFx16f LVT)
     - 1.075 mW (6.4%)
     - +13.0 to +13.5 ps
     - +8.1 to +7.6 ps
   * - top
     - 94 of 233 (BUFx12f RVT)
     - 0.709 mW of its own (3.2%)
     - +7.2 to +6.05 ps (a miss of 0.15 ps against +6.2)
     - +4.5 to +4.0 ps

At the top, 139 leaves stayed: 4 for paths near the guard band, 21 sent back
for the path from ``tx_rst_n`` (at 5.57 ps against 7.16 ps before), and the
rest because no cell kept their pins within the tolerance.

Guard band and floor
--------------------

The stage's timer reads sign-off's own constraints of the start database at
SS (``timing/func/SS/effective.sdc`` of a slack-only sign-off run, with
``scan_en`` left free so that the scan paths' hold is judged too) and both
corners' parasitics. On the start databases it read +12.99 ps of setup and
+8.08 ps of FF hold in the tile, and +7.18 and +4.47 ps at the top, which are
sign-off's figures to 0.01 ps.

Release 1.2 may lose at most 1 ps of setup WNS and of FF hold. The guard band
and the floor are therefore the released figure less 1 ps, with 0.5 ps of
setup and 0.2 ps of hold to spare for the timer, and never less than 10 ps of
setup: 12.5 ps and 7.3 ps in the tile, 10 ps and 3.7 ps at the top. A path
from or to a port keeps 1 ps more of each. Sign-off counts a port's budget
from the register nearest the mean clock arrival and picks that register
again on the new tree; each clock's mean stays within 0.5 ps of where it was,
or 1.0 ps on ``tx_clk`` in the tile, where no leaf could move it further, so
the new pick lies within about 1 ps of the register that the stage reads. At
the top a path across a tile's edge keeps the same 1 ps more, because the
tile's side of it is the view's model. Flat hold across the tiles' edges
(+3.2 ps at FF in release 1.1) is judged by flat timing after the stages.

The allowance was 3 ps at first. The tile's stage (run tile-15a) then stopped
on 15 input ports of the pass-through, whose hold fell by 0.3 ps, to 8.7 to
10.1 ps, under a floor of 10.3 ps; sending their nine leaves back and
routing them again did not restore the 0.3 ps, which came from the
reference register's own shift with ``tx_clk``'s mean::

    power_clock: tx_clk registers lean -0.97 ps against the tiles' clock pins at SS
    power_clock: hold path from tx_in_data[350] to u_pass_stage/tx_out_data[350]$_DFF_P_/D at 8.66 ps, 8.99 before
    power_clock: 11 paths under the guard band or the floor on the routed wires, 9 cells go back
    power_clock: 15 paths still under the guard band or the floor

What failed on the way
----------------------

The stage's first form (run tile-13 ``power_clock``, on tile-12's database)
chose its cells on release 1.1's parasitics and routed them, with no check
after routing. It resized 184 leaves, and its own timer read +13.01 ps of
setup and +7.90 ps of FF hold before routing. Sign-off of the routed tile
then read +9.6 ps of setup and -27.1 ps of hold at FF::

    fail hold/func/FF: -0.027074 ns (at least 0), g_slot[1].u_slot/g_group[2].threshold[2]$_DFF_P_/QN to g_slot[1].u_slot/g_group[2].reliability_high[11]$_SDFF_PP1_/SI; 8 of 4801 endpoints miss

The tree's skew rose from 53 to 79 ps. Of the 259 clock nets, most changed
by less than 0.8 fF, but the root net of that clock group,
``clknet_0_g_slot[1].u_slot/g_group[2].group_clk``, came back from the
incremental global route with a detour, 8.9 fF against 14.5 fF. Since then
the stage extracts its own routed wires and judges them before it writes the
database.

The second form (run tile-14 ``power``) had a guard band of 15 ps, 3 ps of it
for the port budgets on every path. On its routed wires one path inside the
tile, not at a port, read +13.52 ps against 14.42 ps before. Its six leaves
went back to BUFx24 LVT and were routed again, after which the path read
+13.54 ps and a scan hold path +7.44 ps, under the floor of 7.5 ps, and the
stage stopped. The band now keeps the port part for paths at ports alone,
and a path that stays under it after its cells went back stops the stage only
if the level misses the release's targets.

The release build's first complete tile (run tile-15b, on ``2bf4bf5``)
then failed sign-off's routing check with 12,254 minimum-area markers on M2
alone, thousands of corner-spacing markers on M2 to M5, and one wire missing
from the GDS in the LVS check::

    fail rules/Min_Area/M2: 12254 in .../signoff/fec_tile_power/routing/violations.txt
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 60.363 um

The markers lay on nets that the stage had not touched. ``extract_parasitics``
rewrites the wires of the database that it reads (tile-12's database, written
as DEF before and after an extraction in one session, went from 56.6 to
29.8 MB), and the stage had written its database after extracting. Since
``d89e83b`` the stage writes a copy of the routed database, extracts it in
another session and reads back only the parasitics.

Vt recovery, tried and dropped
------------------------------

A stage that took data cells and registers one flavour slower where every
path through them kept the guard band was run once on release 1.1's tile
(run tile-13 vt; its script is not kept). Of 10,050 SLVT cells with room,
8,880 went to LVT and took the SLVT share from 25.7% to 3.4%, but the tile's
WNS fell from +12.99 to +11.37 ps: a slower cell's input pin changes the load
and slew of its driver, whose other paths do not pass through the cell and
were not judged. Its second round, LVT to RVT on 13,475 cells, ended at
-762 ps, and the cause was not found. It took 28 minutes. With the clock-tree
recovery alone above both targets, the method was dropped from this release.

Not tried
---------

Downsizing of data cells and the removal of hold and repair buffers move pins
and need every changed net routed again, and the hold buffers guard FF hold
of +8.1 ps in the tile and +4.5 ps at the top. Neither was tried in this
release.

Proposals that need the RTL
---------------------------

A clock gate on the pass-through's 513 registers in each tile, enabled by
``tx_in_valid``, would stop their clock pins in the cycles without data. On
the workload ``tx_in_valid`` is high 73% of the time, so about 27% of their
clock-pin power (0.55 mW in each tile) and of the registers' own power
(0.67 mW) would go, about 0.33 mW a tile or 2.6 mW for the decoder, before the
gate's own power. The same at the top's 513 ingress and egress pass-through
registers would save about 0.33 mW more. Neither is made here.
