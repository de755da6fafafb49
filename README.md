# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Placed tile, slots in folded bands, pass-through column on the west edge](runs/fec_tile_placed.png)

The design is **not signed off**. Both levels have been taken through
placement; routing, extraction and the full sign-off run are open.

## Targets and results

Figures are from commit `STATUS_COMMIT` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| decoder clock | 941 ps | setup +0.4 ps, hold +29.3 ps (SS) and +10.0 ps (FF) after the tree, tile at global route | runs/fec_tile_regions.rst |
| placed tile timing (SS, func, before repair) | WNS no worse than -47 ps | -236 ps, TNS -27,137 ps | runs/fec_tile_regions.rst |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload` |
| tile cells | about 26,000 (locked planned size 52,000) | 29,115 synthesized, 33,964 at global route | runs/fec_tile_regions.rst |
| tile utilization | 52% | 51.7% at global route | runs/fec_tile_regions.rst |
| tile outline | aspect 1.8 | core 66.15 x 119.07 um | runs/fec_tile_regions.rst |
| SLVT share | at most 28% a level | tile 20.4% placed | scripts/vt_share.tcl |
| middle-cut congestion | no overflow | 42% of vertical tracks, no overflow | runs/fec_tile_regions.rst |
| mutants | 85% and 70% | top 30/30 and 20/20; tile 29/30 and 13/20 (open) | doc/verification.rst |
| IR drop | 0.4% tile, 2.0% top | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model and vectors, the RTL of both levels (bit-exact to the model on
every bench run), both benches, the design review table, the tile's
constraints by mode, and the tile flow through global route.

Open: the tile's control mutants (`signoff/pending`), routing, extraction and
sign-off at both levels, the hand-off views, flat timing across the levels and
the scan shift simulation of the top's chains.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check |
| `python3 -m unittest discover model` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates every vector run in `tests/cases/` |
| `make tile-place`, `make tile-grt`, `make tile-route` | the tile flow by stage, in `build/fec_tile/` |
| `make top-synth`, `make top-place` | the top flow on the tile's views, in `build/fec_decoder/` |
| `make signoff` | every level to GDS, then the sign-off command at each |

`build/` holds every product of the flow and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, its tests and the vector generator |
| `tb/`, `tests/` | benches and their vector runs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
