# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed tile (run tile-5): five slot bands, the pass-through column on the west edge](runs/fec_tile_routed.png)

The design is **not signed off**. The tile passes 26 checks of the sign-off
command and is open only on its control mutants (run tile-7, a clean rebuild
at commit `a569189` of the engineering-change run tile-6). The top is routed
to GDS on the tile's views (run top-9: 0 router violations, setup +3.61 ps at
SS in the flow's final report), and the sign-off command, flat timing, the
measures and the top's scan simulation have not yet been run on it.

## Targets and results

The tile figures come from run tile-5 (commit `3cf60d6`), the top figures
from runs top-4 and top-5 (commit `6ff91a3` with the tile of run tile-3). Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile setup at SS, placed, before repair | WNS no worse than -47 ps | -22.1 ps (TNS -22.1 ps, the reset port) | tile-5 |
| tile setup at SS, sign-off | 0 | -46.3 ps (54 endpoints, 769 ps in all) | tile-5 |
| tile hold at SS / FF, sign-off | 0 | +6.0 / +6.2 ps | tile-5 |
| tile IR drop per rail | 0.4% | 0.272% (1.91 mV) | tile-5 |
| tile DRC, LVS, routing, slew | clean | clean (0 router violations, 0 judged DRC markers, 0 slew pins) | tile-5 |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload` |
| tile cells | planned 35,000 (locked 52,000, at most 1.5 times) | 34,988 synthesized, 39,768 placed | tile-5 |
| tile utilization | 52% | 51.2% | tile-5 sign-off |
| tile outline | aspect 1.8 | die 75.33 x 133.92 um | tile-5 |
| SLVT share | at most 28% a level | tile 32.6% routed (tile-5, open); top 26.7% placed (top-4) | `scripts/vt_share.tcl` |
| middle-cut congestion | no overflow | 42% of vertical tracks (tile-3), no overflow (tile-5) | `scripts/cut_congestion.tcl` |
| top setup at SS, placed | 0 | +3.4 ps | top-4 |
| top clock tree | built, hold met | stopped on hold repair | top-5 |
| mutants | 85% and 70% | top 30/30 and 20/20; tile 29/30 and 13/20 (open) | `doc/verification.rst` |
| coverage | 90% lines and branches | tile 100% and 100% (tile-5); top passes (cov_top) | sign-off |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model and its vectors, the RTL of both levels (bit-exact to the
model on every bench run), both benches, the design review table, the four-
state reset simulation, the scan shift simulation of the tile, the
constraints of both levels by mode, the tile flow to GDS, the top flow
through placement, the bump map, and CI.

Open, as listed in `signoff/pending`: the tile's control mutants (13 of
20), the top's whole sign-off run, flat timing across the levels, the
measures script, the top's scan shift simulation and RTL freeze. The target
table below still gives the tile figures of run tile-5; run tile-6
(`runs/fec_tile_eco.rst`) has setup +13.5 ps, hold +21.4 / +7.0 ps at SS /
FF and 25.7% SLVT at sign-off.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog 13, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, the four-state reset simulation of both levels, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check (16 minutes) |
| `python3 -m unittest discover model` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates every vector run in `tests/cases/` |
| `make xsim` | the four-state reset simulation of both levels |
| `make scan-sim` | the scan shift simulation through every chain of the placed tile |
| `make tile-place`, `make tile-grt`, `make tile-final` | the tile flow by stage, in `build/fec_tile/` |
| `make top-place`, `make top-cts`, `make top-final` | the top flow on the tile's views, in `build/fec_decoder/` |
| `make signoff` | every level to GDS, then the sign-off command at each |

`build/` holds every product of the flow and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, its tests and the vector generator |
| `tb/`, `tests/` | benches, vector runs and the reset simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks and the bump map |
| `signoff/` | sign-off configurations, locked limits, bump feed points and open items |
| `runs/` | run table, run records and layout pictures |
