# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed tile (run tile-3): five slot bands, the pass-through column on the west edge](runs/fec_tile_routed.png)

The design is **not signed off**. The tile has been routed and run through
the sign-off command; the top has been placed, and its clock tree is open.

## Targets and results

The tile figures come from run tile-5 (commit `3cf60d6`) where a row says so,
and otherwise from run tile-3 (commit `6ff91a3`, the tile before its timing
changes). The top figures come from run top-4. Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile setup at SS, placed, before repair | WNS no worse than -47 ps | -22.1 ps (TNS -22.1 ps, the reset port) | tile-5 |
| tile setup at SS, sign-off | 0 | -34.9 ps (85 endpoints) | tile-3 |
| tile hold at SS / FF, sign-off | 0 | +26.0 / +5.9 ps | tile-3 |
| tile IR drop per rail | 0.4% | VDD 0.441%, VSS 0.409% | tile-3 |
| tile DRC, LVS, routing | clean | clean (0 router violations, 0 judged DRC markers) | tile-3 |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload` |
| tile cells | planned 35,000 (locked 52,000, at most 1.5 times) | 34,988 synthesized | tile-5 |
| tile utilization | 52% | 52.2% | tile-3 sign-off |
| tile outline | aspect 1.8 | die 75.33 x 133.92 um | tile-5 |
| SLVT share | at most 28% a level | tile 20.4% placed (tile-3), 32.6% at global route (tile-5, open); top 26.7% | `scripts/vt_share.tcl` |
| middle-cut congestion | no overflow | 42% of vertical tracks (tile-3), no overflow (tile-5) | `scripts/cut_congestion.tcl` |
| top setup at SS, placed | 0 | +3.4 ps | top-4 |
| top clock tree | built, hold met | stopped on hold repair | top-5 |
| mutants | 85% and 70% | top 30/30 and 20/20; tile 29/30 and 13/20 (open) | `doc/verification.rst` |
| coverage | 90% lines and branches | tile 100% and 100% | tile-3 sign-off |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model and its vectors, the RTL of both levels (bit-exact to the
model on every bench run), both benches, the design review table, the four-
state reset simulation, the scan shift simulation of the tile, the
constraints of both levels by mode, the tile flow to GDS, the top flow
through placement, the bump map, and CI.

Open, as listed in `signoff/pending`: the tile's setup, slew, IR drop and
SLVT share after routing, the tile's control mutants, the top's clock tree
(it must lead each tile by the tile's insertion delay), the top's routing and
sign-off, flat timing across the levels, the top's scan chains, and the
hand-off views. RTL freeze is not declared.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog 13, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check (16 minutes) |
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
