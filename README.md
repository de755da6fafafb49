# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed top (run top-22 readback_setup, release 1.1): eight tiles with their M8 and M9 power straps, the top logic in the south strip](runs/fec_decoder_routed.png)

The routed tile (run tile-12) is pictured in `runs/fec_tile_routed.png`, and
the IR maps of both rails at both levels are in `runs/` as `*_ir_VDD.png` and
`*_ir_VSS.png`. The pictures and maps come from the release build of 1.1.

## Targets and results

Version 1.2 takes power back from the layout of version 1.1, at both levels,
with the function unchanged (`runs/power-1.2.rst`, and `doc/plan.rst`, section
Release 1.2). The figures below come from its build (`runs/release-1.2.rst`,
runs tile-15 and top-25 on `02679b6`). The decoder draws 146.0 mW against
155.3 mW, 6.0% less, and every target is met but one: the top's setup WNS at
SS is +6.05 ps against the target of +6.2 ps, so version 1.2 is not released.

| Figure | Release 1.1 | Release 1.2 target | Release 1.2 | Run |
|---|---|---|---|---|
| decoder power at TT, workload | 155.3 mW | at most 147.5 mW | 146.0 mW (tiles 124.9, top's own cells 21.13) | top-25 power sign-off |
| tile power at TT, tile workload | 16.69 mW | at most 15.85 mW | 15.61 mW (clock network 3.70 mW against 4.78) | tile-15 power sign-off |
| setup WNS at SS, tile / top / flat func | +13.0 / +7.2 / +10.8 ps | at least +12.0 / +6.2 / +9.8 ps | +13.5 / **+6.05** / +10.3 ps | sign-off of both; `make flat-timing` |
| hold at FF, tile / top / flat | +8.1 / +4.5 / +3.2 ps | at least +7.1 / +3.5 / +2.2 ps | +7.6 / +4.0 / +3.1 ps | sign-off of both; `make flat-timing` |
| hold at SS, tile / top / flat | +19.9 / +29.4 / +16.0 ps | positive | +18.4 / +26.8 / +15.4 ps | sign-off of both; `make flat-timing` |
| SLVT share, tile / top | 25.7% / 16.3% | no higher | 25.7% / 16.3% (no cell to SLVT) | `make measures` |
| clock agreement, tile flops against top registers at SS | clk +1.2 to +27.6, tx_clk -27.7 to -6.8 ps | within 30 ps | clk +0.4 to +26.9, tx_clk -29.3 to -8.4 ps | `make measures` |
| port skew, tile / top | 37.4 / 36.9 ps | 47.05 ps | 37.6 / 37.5 ps | sign-off of both |
| `scan_en` at 5 ns: tile / top hold at FF; flat setup at SS | +24.1 / +48.5 ps; +87.8 ps | positive | +22.2 / +25.9 ps; +86.9 ps | `make measures`, `make flat-timing` |
| IR drop, sign-off workload, tile / top | 0.272% / 1.12% | 0.4% / 2.0% | 0.268% / 1.09% | sign-off of both |
| IR drop, every gate open, tile / top; both at 1.25x | 0.274% / 1.083%, 1.224%; 1.552%, 1.589% | 0.4% / 2.0%; 3% | 0.270% / 1.051%, 1.171%; 1.463%, 1.529% | `make measures` |
| changes, tile / top | none | grid, ports, pins, pin order, outline, placement and logic kept | all kept; 185 / 94 cells resized, 0 moved, 0 added, 585 / 165 nets rerouted | sign-off `frozen` and figures |
| tile insertion delay, `clk` / `tx_clk` at SS | 211.6 / 105.2 ps | as released | 211.1 / 104.1 ps | tile-15 views |

The tile gives SIGNOFF OPEN with 27 checks passing and only its control
mutants open (the `tool:` row); the top gives SIGNOFF OPEN with 28 checks
passing and only `levels` open. The throughput bench gives 544.0 Gb/s, the
scan shift passes on all 25 chains, the four-state reset simulation passes,
and `make mutant-miter` proves the tile's eight survivors again.

The rest of this section gives release 1.1's figures.

Version 1.1 adds configuration read-back to the responses (`doc/interface.rst`,
section Read-back) as an engineering change on version 1.0's routed top. The
figures below come from the release build of 1.1 (`runs/release-1.1.rst`): one
`make signoff` in a fresh clone into an empty build folder, begun at `af142f8`
(the tile, run tile-12, and release 1.0's top, run top-22 trim), restarted
from the change's stages at `bacbb35` (run top-22 `readback`, `readback_hold`
and `readback_trim`) and again from the change's last stage at `38e8358` (run
top-22 `readback_setup`, and every check after it). The tile's figures equal
release 1.0's (run tile-11).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| tile setup at SS, func / shift | 0 | +13.0 ps (TNS 0) / +1,183.6 ps | 1.1 build, tile-12 sign-off, `af142f8` |
| tile hold, SS / FF, both modes | 0 | +19.9 / +8.1 ps | 1.1 build, tile-12 sign-off, `af142f8` |
| tile `scan_en` at 5 ns, SS / FF | 0 | setup +1,187.7 / +1,817.4 ps, hold +78.6 / +24.1 ps, 2,413 endpoints | 1.1 build, tile-12, `make measures`, `38e8358` |
| tile IR drop per rail, sign-off workload | 0.4% | VDD 0.272%, VSS 0.259% | 1.1 build, tile-12 sign-off, `af142f8` |
| tile IR drop per rail, every clock gate open | 0.4% | VDD 0.274%, VSS 0.268% (17.5 mW) | 1.1 build, tile-12, `make measures`, `38e8358` |
| tile power | none | 16.69 mW at TT on the tile workload | 1.1 build, tile-12 sign-off, `af142f8` |
| tile routing, DRC, LVS, slew | clean | 0 router violations, 0 judged DRC markers, LVS check passes, 0 slew or capacitance pins over | 1.1 build, tile-12 sign-off, `af142f8` |
| tile cells, utilization, die | planned 35,000; 52%; die-area goal 10,090 um2 | 34,988 synthesized; 51.2%; 10,088 um2 (75.33 x 133.92 um) | 1.1 build, tile-12 sign-off, `af142f8` |
| tile clock ports | port skew 47.05 ps | clk 37.4 ps, tx_clk 5.2 ps at SS | 1.1 build, tile-12 sign-off, `af142f8` |
| top setup at SS, func / shift | 0 | +7.2 ps (TNS 0) / +1,376.3 ps (`scan_en` to `tx_data[409]` SE) | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| top hold, SS / FF, both modes | 0 | +29.4 / +4.5 ps | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| top `scan_en` at 5 ns, SS / FF | 0 | setup +1,375.1 / +2,001.7 ps, hold +140.0 / +48.5 ps, 3,715 endpoints | top-22 readback_setup, 1.1 build, `make measures`, `38e8358` |
| top clock checks | port skew 47.05 ps | 36.9 ps at SS (worst clock) | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| top IR drop per rail, sign-off workload | 2.0% | VDD 1.12% (7.85 mV), VSS 0.95% (6.66 mV) | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| top IR drop per rail, every clock gate open | 2.0% | VDD 1.083%, VSS 1.224% (161.1 mW); see the note below | top-22 readback_setup, 1.1 build, `make measures`, `38e8358` |
| both levels at 1.25x, every clock gate open | 3% per rail | VDD 1.552%, VSS 1.589% | 1.1 build, top-22 readback_setup and tile-12, `make measures`, `38e8358` |
| top power, cells, die | none; die-area goal 111,725 um2 | 155.3 mW at TT; 13,596 cells synthesized, 25,453 placed; 111,721 um2 (689.63 x 162.00 um) | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| top routing, DRC, LVS, electrical | clean | 0 router violations, 0 judged DRC markers, LVS check passes, 0 slew or capacitance pins over | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| release 1.1 change, frozen layout | ports, pins, pin order, outline, placement, M8, M9, V7, V8 kept; at most 320 cells added (the cones' 159 and a repair budget of 161; 290 until `bacbb35`) | all kept; 284 added, 166 swept, 5 resized (Vt), 0 moved, 647 nets rerouted; netlist equivalent to the patched RTL's synthesis | top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| flat timing across the levels | 0 | func: setup +10.8 ps at SS (`rst_n` into tile 0), hold +16.0 ps at SS, +3.2 ps at FF; shift: setup +731.0 ps at SS, `scan_en` setup +87.8 ps at SS and hold +35.6 ps at FF | `make flat-timing`, top-22 readback_setup, 1.1 build, `38e8358` |
| SLVT share | at most 28% a level | tile 25.7%, top 16.3% | `make measures`, 1.1 build, tile-12 and top-22 readback_setup, `38e8358` |
| clock balance, tile flops against top registers | within 30 ps at SS | clk +1.2 to +27.6 ps, tx_clk -27.7 to -6.8 ps | `make measures`, top-22 readback_setup, 1.1 build, `38e8358` |
| scan chains | every chain shifts | tile 5 chains, top 20 chains (22,819 flops) | `make scan-sim`, tile-12 and top-22 readback_setup, 1.1 build, `38e8358` |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload`, top-22 readback_setup sign-off, 1.1 build, `38e8358` |
| mutants | 85% and 70% | top 30/30 and 20/20 (patched RTL); tile 29/30 and 13/20 (open, `tool:`) | 1.1 build: top-22 readback_setup (`38e8358`) and tile-12 (`af142f8`) sign-off |
| coverage | 90% lines and branches | tile 100% / 100%; top 99.1% / 98.6% (patched RTL) | 1.1 build: top-22 readback_setup (`38e8358`) and tile-12 (`af142f8`) sign-off |

The sign-off figure of IR drop is the command's, on the activity of the
workload bench at the worst specified error rate, where about a tenth of the
banks still hold. The every-gate-open figure is the project's bound
(`scripts/gate_open_ir.tcl`): the same activity with every gated clock network
toggling as its ungated clock does. At the tile the project's analysis
reproduces the command's figures on the workload. At the top it does not: on
the workload it reads VDD 1.069% and VSS 1.195% against the command's 1.12%
and 0.95%, so the top's every-gate-open VDD figure lies under the command's
workload figure and is not a bound. Scaled by its own ratio of open to
workload drop, the command's top figures would be VDD 1.14% and VSS 0.98%.
These figures are the same in the release build of 1.1 as in release 1.0.

## Status

The design is **not signed off**, and it will not be while a row stands in
`signoff/pending`. Closed: the specification, model, RTL (version 1.0 frozen
from `b20bd07`, version 1.1 as the patches in `eco/`), benches, constraints by
mode, the tile to GDS with every sign-off check but its control mutants, the
top to GDS with every sign-off check of its own in both versions, flat timing
in both versions, the measures, scan shift and reset simulations, the
integration notes (`doc/integration.rst`), releases 1.0 and 1.1, and CI.
Open:

- `fec_tile:mutants:control`: 13 of 20 against a bar of 14. The seven
  survivors are clock-gate enables that the sign-off command cannot decide
  within its own limits (a `tool:` row). `make mutant-miter` proves all eight survivors of the tile's draws (29, 91,
  92, 101, 104, 105, 106, 108) equivalent to the unmutated tile by induction over
  one clock edge, on an invariant proved inductive in its own check (381 s),
  beside its bounded check to frame 10 (`doc/verification.rst`). The row was
  tried again on 2026-12-25 and the command stopped as before.
- `fec_tile_power:mutants:control`: the same row for release 1.2's tile,
  whose RTL and draw are release 1.1's.
- `fec_decoder:levels`, `fec_decoder_eco:levels` and `fec_decoder_power:levels`:
  carry the tile's open verdict.
- `power_recovery_top_setup`: release 1.2's top keeps +6.05 ps of setup at SS
  against the target of +6.2 ps. The path runs from `tx_rst_n` into the
  pass-through ingress valid register `tx_valid[0]`, in the `tx_clk` domain,
  with its budget counted from the `tx_clk` reference register. It lost
  1.15 ps, more than the stage's port allowance of 1 ps. The stage's timer
  read +7.16 ps on it, because it keeps the port budgets of release 1.1's
  sign-off constraints, while sign-off counts them again on the new tree
  (`runs/release-1.2.rst`).

Weaknesses that pass (release 1.2's build; release 1.1's in parentheses): the
flat `scan_en` setup into the tiles keeps +86.9 ps (+87.8) of the shift budget
at SS. FF hold is +4.0 ps (+4.5) at the top and +3.1 ps (+3.2) in flat timing.
Flat func setup at SS is +10.3 ps (+10.8). The `tx_clk` clock agreement reaches
-29.3 ps (-27.7) against 30. The top's every-gate-open VDD figure is not a
bound (above).

`runs/status.rst` gives the status in full, `runs/README.rst` the run table
and the records.

## Use

The project needs these tools: the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog 13, KLayout, Python 3 with matplotlib, and for the
pictures `xvfb-run` and ImageMagick.

The test command is `make ci` (run by `.ci/run`).

| Command | What it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutant checks at both levels and on release 1.1's patched copy, lock and design of release 1.2's configurations, the four-state reset simulation, the project's checks on bad inputs, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check |
| `make signoff` | every level to GDS, ECOs included, then release 1.1's change on the top and release 1.2's power recovery on both levels, the sign-off command at each level and every project script; it first checks that every tool it calls is installed, matplotlib too |
| `make signoff RELEASE=1.1`, `make signoff RELEASE=1.0` | the same for version 1.1 (without the recovery) or 1.0 (without the change either); the checks after the flow then read that version's databases |
| `make tile-eco`, `make top-trim` | each level's flow to its version 1.0 sign-off database |
| `make tile-power`, `make top-power-views`, `make top-power` | release 1.2's clock-tree power recovery on the tile, the tile's 1.2 views, and the recovery on the top (`runs/power-1.2.rst`) |
| `make power-breakdown` | where each level's power goes, from its sign-off database and run (`scripts/power_breakdown.tcl`) |
| `make eco-source`, `make eco-synth` | the repository copy with the patches of `eco/` applied and the top's cases regenerated; its synthesis |
| `make top-readback`, `make top-readback-hold`, `make top-readback-trim`, `make top-readback-setup` | release 1.1's change on 1.0's routed top, in four stages (`runs/eco-1.1.rst`) |
| `make flat-timing`, `make measures` | flat timing across both levels; the targets that the sign-off command does not measure, `scan_en` at the shift period and the every-gate-open bound |
| `make scan-sim`, `make xsim` | the scan shift simulation through every chain; the four-state reset simulation |
| `make mutant-miter` | the tile's survivors against the unmutated tile, to frame 10 after reset (bounded) and by induction (proof) |
| `make ir-maps` | the IR maps in `runs/` |
| `make views` | the hand-off views of both levels, in `build/handoff/` |
| `make check-scripts` | each of the project's own checks on a bad input |

`build/` holds every product of the flow and is never committed.

## Hand-off views

`make views` writes these views for each level into `build/handoff/LEVEL/`.
The current ones were written by the release build of 1.1 (run top-22
readback_setup and run tile-12, commit `38e8358`). The
views are build products and are not committed.

| View | File | Made from |
|---|---|---|
| layout | `LEVEL.gds` | the level's `6_final.gds` (the top's holds the tile's) |
| abstract | `LEVEL.lef` | `write_abstract_lef`, obstructions widened to the outline |
| timing at SS, TT, FF | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `write_timing_model` on extracted wires, propagated clocks |
| clock insertion at SS, TT, FF | `LEVEL_CORNER.latency` | mean arrival over the level's registers (SS / TT / FF; tile: clk 211.6 / 164.5 / 137.5 ps, tx_clk 105.2 / 84.4 / 72.6 ps; top: clk 594.4 / 459.5 / 382.5 ps, tx_clk 462.8 / 374.8 / 323.4 ps) |
| netlist | `LEVEL.v` | the level's `6_final.v` |
| parasitics | `LEVEL.spef` | the level's `6_final.spef` |
| constraints, mission mode | `LEVEL_CORNER.sdc` | `write_sdc` of `constraints/LEVEL_func.sdc` |
| constraints, scan shift | `shift/LEVEL_slow.sdc` | `write_sdc` of `constraints/LEVEL_shift.sdc` |

## Release

**Version 1.0 is commit `920e5a3`, tag `v1.0`.** Its build is one
`make signoff` in a fresh clone into an empty build folder: 4 h 29 min of
wall time, every step exit 0 (`runs/release-1.0.rst`). The clone began at
`9fc1291` and was fast-forwarded to `e0d0554` and then `920e5a3` before the
top's flow and the top's checks began; the steps change only the top's flow
constraints, `runs/signoff.csv` and records, and no file that the tile's flow
reads. Verdicts: `fec_tile` SIGNOFF OPEN (open: control mutants, `tool:`),
`fec_decoder` SIGNOFF OPEN (open: `levels`). Version 1.0 is therefore not
signed off. Its figures are in `runs/release-1.0.rst`; this README's figures are the
release build of 1.1's.

**Version 1.1 is commit `38e8358`, tag `v1.1`.** It adds configuration
read-back as an engineering change on version 1.0's routed top. Its build is
one `make signoff` in a fresh clone into an empty build folder
(`runs/release-1.1.rst`), begun at `af142f8`. The first try of the change's
stages was stopped on a fault of the change script (nets taken in the order of
their handles' memory addresses, so that each run routed differently), and the
run restarted from `make eco-source` on `bacbb35`. That restart missed flat
func setup at SS by 1.4 ps, and the run restarted again on `38e8358`, which
adds the change's last stage (`make top-readback-setup`), from that stage on.
Every step of that restart exited 0. From the clone to the last step the
build took 8 h 54 min, of which 1 h 24 min passed between the restarts with
nothing running in it. Verdicts: `fec_tile` SIGNOFF OPEN (open: control
mutants, `tool:`), `fec_decoder_eco` SIGNOFF OPEN (open: `levels`). Version
1.1 is therefore not signed off. `make signoff RELEASE=1.0` still builds and signs off
version 1.0 from the same Makefile, since the frozen RTL and scripts are
unchanged and the change lives in `eco/`.

**Version 1.2 is not released.** It takes power back from version 1.1's
layout at both levels as engineering changes (`runs/power-1.2.rst`), and
`make signoff` now builds it by default. Its build (`runs/release-1.2.rst`)
ran in a fresh clone into an empty build folder, but not as one `make signoff`
at one commit: the tile's flow, release 1.0's top and release 1.1's change
began at `1f9a3f0`, before the recovery existed, and the recovery (`95ebe09`)
and five fixes (`3640e31` to `02679b6`) landed during the run, after each of
which the run went on from the stage that the change touched. The tile's recovery ran five times and the top's
twice. The last steps ran on `02679b6`, and every one of them exited 0. Both
levels give SIGNOFF OPEN with only the known rows open; the top misses the
release's setup target by 0.15 ps (above). A clean build at one commit, with
that miss mended, is the next work.
