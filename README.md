# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed tile (run tile-9): five slot bands, the pass-through column on the west edge](runs/fec_tile_routed.png)

![Routed top (run top-15 trim): eight tiles with their M8 and M9 power straps, the top logic in the south strip](runs/fec_decoder_routed.png)

The design is **not signed off**. Tile figures come from commit `04c3d00` (run
tile-8, rebuilt from a clean build folder; run tile-9, a clean rebuild on
another machine from commit `1e063fb`, gave the same sign-off figures) and top figures from the flow of
commit `1e063fb` (run top-15 trim, the top rebuilt from synthesis on tile-9
in a clean build folder; its clock-agreement step aims 2 ps inside the 30 ps
target). Its sign-off figures differ from the earlier run top-14 trim's by
at most 0.4 um2 of cell area. The top's chain is the routed base and three
engineering changes on it: Vt flavours (`make top-eco`), a reset spine for
the tiles and delay buffers on hold paths (`make top-boundary`), and a
second Vt pass (`make top-trim`). In run tile-9 the tile passes 25 checks of the
sign-off command (the others are N/A: no macros, antenna rules or listed faults) and is open only on its control mutants, where the command's proof
cannot serve clock-gate enables (a `tool:` row). The top's whole sign-off run
gives SIGNOFF OPEN: 28 checks pass, and the only open check is `levels`,
which carries the tile's open verdict. Flat timing across the levels passes, and so do the project's measures
(run top-15 trim). The RTL is frozen
(see below). Runs are listed in `runs/README.rst`, with records of each one
that decided something.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile setup at SS, func / shift | 0 | +13.5 ps (TNS 0) / +2,551 ps | tile-8 sign-off |
| tile hold, func, SS / TT / FF | 0 | +21.4 / +16.7 / +7.0 ps | tile-8 sign-off |
| tile IR drop per rail | 0.4% | VDD 0.273%, VSS 0.260% | tile-8 sign-off |
| tile routing, DRC, LVS, slew | clean | 0 router violations, 0 judged DRC markers, 0 slew or capacitance pins over | tile-8 sign-off |
| tile power | none | 16.69 mW at TT on the tile workload | tile-8 sign-off |
| tile cells | planned 35,000 (locked 52,000) | 34,988 synthesized, 39,802 placed | tile-8 sign-off |
| tile utilization / aspect | 52% / 1.8 | 51.2% in sign-off, 50.8% in `make measures` / 1.80 (die 75.33 x 133.92 um) | tile-8 sign-off, `make measures` |
| top power, cells | none | 155.1 mW at TT (tiles at 16.69 mW each); 13,596 cells synthesized, 24,809 placed | top-15 trim sign-off |
| tile clock tree | skew and slew limits | clk 247 ps mean insertion, port skew 36.5 ps, slew 36.6 ps at TT | tile-8 sign-off |
| SLVT share | at most 28% a level | tile 25.7%, top 16.4% | `make measures`, tile-9 and top-15 trim |
| top setup at SS, func / shift | 0 | +14.1 ps / +2,450 ps (TNS 0) | top-15 trim sign-off |
| top hold, SS / FF, both modes | 0 | +30.2 / +6.1 ps | top-15 trim sign-off |
| top clock checks | port skew 47.05 ps, slew 60 ps at TT | port skew 40.6 ps (SS), 40.6 ps (FF); slew 28.3 ps | top-15 trim sign-off |
| top IR drop per rail | 2.0% | VDD 1.24%, VSS 1.03% | top-15 trim sign-off |
| top routing, DRC, LVS, electrical | clean | 0 router violations, 0 judged DRC markers, LVS check passes (metal and vias traced to the cells' pins; the kit has no device deck), 0 slew or capacitance pins over | top-15 trim sign-off |
| flat timing across the levels | 0 | setup +13.6 ps at SS; hold +16.7 ps at SS, +2.4 ps at FF, in both modes | `make flat-timing`, top-15 trim |
| scan chains | every chain shifts | tile 5 chains, top 20 chains, 22,819 scan flops | `make scan-sim`, tile-9 and top-15 trim |
| clock balance, tile flops against top registers | within 30 ps at SS (project target) | clk +0.4 to +27.3 ps, tx_clk -27.7 to -20.3 ps | `make measures`, top-15 trim |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload` |
| mutants | 85% and 70% | top 30/30 and 20/20; tile 29/30 and 13/20 (open, `tool:`); the 7 tile survivors show no output difference to 8 cycles after reset (bounded) | sign-off, `make mutant-miter` |
| coverage | 90% lines and branches | tile 100% / 100%; top 99.1% / 98.6% | sign-off |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model and its vectors, the RTL of both levels (bit-exact to the
model on every bench run), both benches, the design review table, the
four-state reset simulation of both levels, the scan shift simulation of both
levels, the constraints of both levels by mode, the tile to GDS with every
sign-off check but the control mutants, the top to GDS with every sign-off
check of its own (run top-15 trim, a clean rebuild), flat timing across both
levels in both modes at SS and FF, the project's clock-balance measures, the hand-off views
of both levels (`make views` on tile-9 and top-15 trim: LEF, Liberty at SS, TT and FF, GDS, netlist,
SPEF and the constraints of each mode), the project's own checks each seen to
fail on a bad input (`make check-scripts`), and CI (passed on `1ce739b` in a fresh clone with an empty HOME in 21 min, with its function and layout checks as two branches side by side; the serial order took 40 min on `e85972d` on this machine; later commits change only the README).

Open, as listed in `signoff/pending`: the tile's control mutants (13 of 20
against a bar of 14), which the top's `levels` check carries. All seven
survivors are clock-gate enable mutants. The command's proof cuts each clock
gate and compares its enable net as an output, so it cannot find them
equivalent, and the row is marked `tool:`. The check was run again on
2026-12-23 with signoff 1.6d and gave the same 13 of 20. The project's bounded check
(`make mutant-miter`) stands in: it finds no output difference on any of the
seven up to 8 cycles after reset. That is not a proof, and
`doc/verification.rst` gives its limits and the arguments for each mutant.
Two attempts at an unbounded proof of the survivors (`pdr`, and `&scorr` with
up to 8 frames of induction) did not settle any of them; they are recorded
there and are not part of the repository.
On run top-14 trim, tile 1's flops on `clk` lay +30.2 ps from the top's
registers, 0.2 ps over the project's 30 ps. The top's change chain now aims
its clock agreement 2 ps inside the target, and on run top-15 trim every
measure passes (tile 1 at +23.4 ps).

## RTL freeze

The RTL is frozen from commit `b20bd07`. Every later RTL change needs a
reason from a report, a review or a failing test, and coverage runs in CI
from then on. The tile's control mutants are the one function check still
open at freeze. Their seven survivors change no output (`doc/verification.rst`),
so no RTL change answers them.

| Level | Die (um) | Run |
|---|---|---|
| `fec_tile` | 75.33 x 133.92 | tile-8 |
| `fec_decoder` | 689.63 x 162.00 | top-14 and top-15 trim |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, OpenSTA (`sta`), Verilator, Icarus
Verilog 13, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two branches side by side: lock, design, bench, coverage and mutant checks at both levels, the four-state reset simulation of both levels, the project's checks on bad inputs, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check |
| `python3 -m unittest discover model` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates every vector run in `tests/cases/` |
| `make xsim` | the four-state reset simulation of both levels |
| `make check-scripts` | each of the project's own checks on a bad input (`tests/cases/scripts/`), which it must fail |
| `make scan-sim` | the scan shift simulation through every chain of the placed tile and of the routed top |
| `make flat-timing`, `make measures` | flat timing across both levels; the targets that the sign-off command does not measure |
| `make tile-eco`, `make top-eco` | the Vt engineering changes on each routed level; the top's first runs a slack-only sign-off for the registers that its port budgets count from |
| `make top-boundary`, `make top-trim` | the top's routed change after `top-eco` (a reset spine for the tiles and delay buffers on the hold paths across the tiles' edges that flat timing lists), then a second Vt pass; the trim is the top's sign-off database |
| `make mutant-miter` | the tile's control survivors against the unmutated tile after reset, to 8 cycles (bounded) |
| `make tile-image-routed`, `make top-image-routed` | the layout pictures in `runs/` (needs `xvfb-run` and ImageMagick) |
| `make tile-place`, `make tile-grt`, `make tile-final` | the tile flow by stage, in `build/fec_tile/` |
| `make top-place`, `make top-cts`, `make top-final` | the top flow on the tile's views, in `build/fec_decoder/` |
| `make views` | the hand-off views of both levels, in `build/handoff/` |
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
