# Monorail-FEC

Monorail-FEC is the hard-decision SC-LDPC window decoder of one 400G half of an
800G optical DSP. It takes 512 coded bits a cycle at 1.0625 GHz (544 Gb/s),
decodes them in eight identical tiles (`fec_tile`) under a top (`fec_decoder`)
that aligns frames, decodes in-band configuration packets and counts errors,
and hands 512 decoded bits a cycle to the host-side PCS at a constant latency
of 12 cycles. A 512-bit transmit bus crosses the decoder on its own clock. The
design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed tile (run tile-8): five slot bands, the pass-through column on the west edge](runs/fec_tile_routed.png)

![Routed top (run top-11): eight tiles with their M8 and M9 power straps, the top logic in the south strip](runs/fec_decoder_routed.png)

The design is **not signed off**. Figures below come from commit `04c3d00`
(runs tile-8 and top-11 eco, both rebuilt from a clean build folder). The
tile passes 26 checks of the sign-off command and is open only on its control
mutants. The top's whole sign-off run gives SIGNOFF OPEN: 27 checks pass,
and it is open on its clock checks (port skew 0.02 ps and 0.32 ps over the
limit at SS and FF, clock slew at TT on 4 pins) and on the tile's open
verdict. Runs are listed in `runs/README.rst`, with records of each one that
decided something.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile setup at SS, func / shift | 0 | +13.5 ps (TNS 0) / +2,551 ps | tile-8 sign-off |
| tile hold, func, SS / TT / FF | 0 | +21.4 / +16.7 / +7.0 ps | tile-8 sign-off |
| tile IR drop per rail | 0.4% | VDD 0.273%, VSS 0.260% | tile-8 sign-off |
| tile routing, DRC, LVS, slew | clean | 0 router violations, 0 judged DRC markers, 0 slew or capacitance pins over | tile-8 sign-off |
| tile power | none | 16.69 mW at TT on the tile workload | tile-8 sign-off |
| tile cells | planned 35,000 (locked 52,000) | 34,988 synthesized, 39,802 placed | tile-8 sign-off |
| tile utilization / aspect | 52% / 1.8 | 51.2% / 1.80 (die 75.33 x 133.92 um) | tile-8 sign-off, `make measures` |
| top power, cells | none | 156.0 mW at TT (tiles at 16.69 mW each); 13,596 cells synthesized, 27,871 placed | top-11 eco sign-off |
| tile clock tree | skew and slew limits | clk 247 ps mean insertion, port skew 36.5 ps, slew 36.6 ps at TT | tile-8 sign-off |
| SLVT share | at most 28% a level | tile 25.7%, top 14.2% | `make measures`, tile-8 and top-11 |
| top setup at SS, func / shift | 0 | +11.9 ps / +2,447 ps (-1.2 ps before the change) | top-11 eco sign-off |
| top hold, SS / FF, both modes | 0 | +19.0 / +1.2 ps | top-11 eco sign-off |
| top clock checks | port skew 47.05 ps, slew 60 ps at TT | port skew 47.07 ps (SS), 47.37 ps (FF); slew 84.8 ps on 4 pins (open) | top-11 eco sign-off |
| top IR drop per rail | 2.0% | VDD 1.10%, VSS 0.95% (VSS 4.44% in top-10) | top-11 eco sign-off |
| top routing, DRC, LVS, electrical | clean | 0 router violations, 0 judged DRC markers, LVS check passes (metal and vias traced to the cells' pins; the kit has no device deck), 0 slew or capacitance pins over | top-11 eco sign-off |
| flat timing across the levels | 0 | func SS setup -30.6 ps (`rst_n`, budget reference, open); hold +2.3 ps worst | `make flat-timing`, top-11 eco |
| scan chains | every chain shifts | tile 5 chains, top 20 chains, 22,819 scan flops | `make scan-sim`, tile-8 and top-11 eco |
| clock balance, tile flops against top registers | within 30 ps (project target) | 14 of 16 over: clk +30.1 to +65.8 ps, tx_clk +54.5 to +90.7 ps (open) | `make measures`, top-11 eco |
| throughput | at least 544.0 Gb/s | 544.00 Gb/s (coded rate 535.6 Gb/s) | bench `workload` |
| mutants | 85% and 70% | top 30/30 and 20/20; tile 29/30 and 13/20 (open) | sign-off |
| coverage | 90% lines and branches | tile 100% / 100%; top 99.1% / 98.6% | sign-off |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
reference model and its vectors, the RTL of both levels (bit-exact to the
model on every bench run), both benches, the design review table, the four-
state reset simulation of both levels, the scan shift simulation of both
levels, the constraints of both levels by mode, the tile to GDS with every
sign-off check but the control mutants, the top to GDS with every sign-off
check but its clock checks (run top-11 eco), the hand-off views of both
levels (`make views` on tile-8 and top-11 eco: LEF, Liberty at SS, TT and
FF, GDS, netlist, SPEF and the constraints of each mode), and CI (passed on `cbad113` in
15 min in a fresh clone with an empty HOME).

Open, as listed in `signoff/pending`: the tile's control mutants (13 of
20); at the top port skew and clock slew; flat timing's `rst_n` budget; the
project's own clock-balance measures between tiles and top registers (14 of
16 over 30 ps); and RTL freeze, which waits for the top's sign-off.

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
at `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog 13, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, the four-state reset simulation of both levels, the tile through global placement with its constraint and supply checks, the early checks of both levels and the floorplan check (18 minutes) |
| `python3 -m unittest discover model` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates every vector run in `tests/cases/` |
| `make xsim` | the four-state reset simulation of both levels |
| `make scan-sim` | the scan shift simulation through every chain of the placed tile and of the routed top |
| `make flat-timing`, `make measures` | flat timing across both levels; the targets that the sign-off command does not measure |
| `make tile-eco`, `make top-eco` | the engineering changes on each routed level |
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
