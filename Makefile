SHELL := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
export FLOW_HOME

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# tile flow
TILE_WORK ?= $(CURDIR)/$(BUILD)/fec_tile
TILE_VARIANT ?= base
TILE_RESULTS = $(TILE_WORK)/results/asap7/fec_tile/$(TILE_VARIANT)
TILE_LOGS = $(TILE_WORK)/logs/asap7/fec_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/fec_tile/$(TILE_VARIANT)
TILE_GLOBAL_PLACED = $(TILE_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS after the design's configuration is read, so the list goes on make's
# command line. DFFHQx4 is added because it has no scan twin.
TILE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fec_tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) DONT_USE_CELLS='$(TILE_DONT_USE_CELLS)'

TILE_PNR_ORFS = $(TILE_ORFS)

# The engineering change works on the routed tile in a variant of its own, whose 6_final files are the
# tile's sign-off database.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/fec_tile/eco
TILE_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fec_tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=eco DONT_USE_CELLS='$(TILE_DONT_USE_CELLS)'

.PHONY: synth floorplan place cts route final signoff ci views
.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-grt tile-route tile-final tile-eco
.PHONY: tile-flow-check tile-floorplan-check

synth: tile-synth
floorplan: tile-floorplan
place: tile-place
cts: tile-cts
route: tile-route
final: tile-final

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(TILE_PNR_ORFS) floorplan

tile-global-place: tile-synth
	$(TILE_PNR_ORFS) $(TILE_GLOBAL_PLACED)

tile-place: tile-synth
	$(TILE_PNR_ORFS) place

tile-cts: tile-synth
	$(TILE_PNR_ORFS) cts

tile-grt: tile-synth
	$(TILE_PNR_ORFS) grt

tile-route: tile-synth
	$(TILE_PNR_ORFS) route

tile-final: tile-synth
	$(TILE_PNR_ORFS) finish

# setup on extracted wires, Vt recovery and hold, then the final report and GDS of the eco variant
tile-eco: tile-final
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(TILE_RESULTS)
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_ORFS) do-6_report do-gds

# The placed tile fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or a supply pin left open, in each mode.
tile-flow-check:
	for mode in func shift; do \
	  MODE=$$mode ODB=$(TILE_GLOBAL_PLACED) SDC=constraints/fec_tile_$$mode.sdc REPORT=$(TILE_REPORTS)/check_setup_$$mode.rpt \
	    openroad -no_splash -threads 8 -exit scripts/check_placed.tcl 2>&1 | tee $(TILE_LOGS)/check_placed_$$mode.log; \
	done
	if grep -H -E "WARNING STA-[0-9]+\] [a-z_ ]+ '[^']*' not found" $(TILE_LOGS)/*.log; then \
	  echo "FAIL constraints:names: a constraint names an object that does not exist"; exit 1; \
	fi

tile-floorplan-check:
	ODB=$(TILE_GLOBAL_PLACED) CONFIG=flow/fec_tile/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

-include flow/fec_decoder/rules.mk
-include eco/rules.mk
-include power/rules.mk

# continuous integration
CI_WORK = $(CURDIR)/$(BUILD)/ci
CI_TILE_PLACED = $(CI_WORK)/fec_tile/results/asap7/fec_tile/base/3_3_place_gp.odb
CI_TOP_NETLIST = $(CI_WORK)/fec_decoder/results/asap7/fec_decoder/base/1_2_yosys.v

# Two independent branches side by side, each log printed whole when its branch ends: the function checks
# (6 threads), release 1.1's among them from the patched copy with the lock and design of release 1.2's, and
# the layout checks (the flow's 8 threads, then 6). check-scripts reads the tile's CI mutants, so it follows
# the function checks. Inside each branch every make runs serially (-j1), as in a plain make.
.PHONY: ci ci-function ci-layout

ci:
	rm -rf $(CI_WORK)
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	signoff run signoff/fec_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_tile -j 6
	signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_top -j 6
	$(MAKE) -j1 eco-source
	cd $(ECO_SRC) && signoff run signoff/fec_decoder_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/ci_eco -j 6
	signoff run signoff/fec_tile_power.toml --only lock,design --out $(BUILD)/ci_tile_power
	cd $(ECO_SRC) && signoff run signoff/fec_decoder_power.toml --only lock,design --out build/ci_power
	$(MAKE) -j1 xsim
	$(MAKE) -j1 check-scripts

ci-layout:
	$(MAKE) -j1 tile-global-place tile-flow-check TILE_WORK=$(CI_WORK)/fec_tile
	signoff run signoff/fec_tile.toml --early $(CI_TILE_PLACED) --out $(BUILD)/early_tile -j 6
	$(MAKE) -j1 top-synth TOP_WORK=$(CI_WORK)/fec_decoder TILE_PLACED=$(CI_TILE_PLACED)
	signoff run signoff/fec_decoder.toml --early $(CI_TOP_NETLIST) --out $(BUILD)/early_top -j 6 \
	  -D views=$(BUILD)/ci/fec_decoder/views
	$(MAKE) -j1 tile-floorplan-check TILE_WORK=$(CI_WORK)/fec_tile

# Every check runs, whatever the one before it gave, and the target fails at the end if any failed. After the
# tile's flow, scripts/signoff.sh runs the top's flow beside the tile's checks, and then the top's checks in
# three branches side by side; it records each step's wall time and exit status in $(BUILD)/signoff_steps.
signoff: tile-eco
	bash scripts/signoff.sh $(BUILD) $(TILE_ECO_RESULTS)/6_final.odb $(RELEASE)

# The release that 'make signoff' builds and that the checks after it read: 1.2 is release 1.1 with the power
# recovery of power/ on both levels; 1.1 is release 1.0's top with the read-back change of eco/, signed off
# from the patched copy; RELEASE=1.0 builds and signs off 1.0 alone.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.0)
TOP_RELEASE_RESULTS = $(TOP_TRIM_RESULTS)
TOP_RELEASE_SIGNOFF = $(BUILD)/signoff/fec_decoder
else ifeq ($(RELEASE),1.1)
TOP_RELEASE_RESULTS = $(TOP_READBACK_SETUP_RESULTS)
TOP_RELEASE_SIGNOFF = $(BUILD)/signoff/fec_decoder_eco
else
TOP_RELEASE_RESULTS = $(TOP_POWER_RESULTS)
TOP_RELEASE_SIGNOFF = $(BUILD)/signoff/fec_decoder_power
TILE_RELEASE_RESULTS = $(TILE_POWER_RESULTS)
TILE_RELEASE_SIGNOFF = $(BUILD)/signoff/fec_tile_power
RELEASE_VIEWS = $(TOP_POWER_VIEWS)
endif
TILE_RELEASE_RESULTS ?= $(TILE_ECO_RESULTS)
TILE_RELEASE_SIGNOFF ?= $(BUILD)/signoff/fec_tile
RELEASE_VIEWS ?= $(TOP_VIEWS)

# hand-off views of both levels: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and the constraints of
# each mode as written by the timer; the top's Liberty is timed on the tile's own views
HANDOFF = $(CURDIR)/$(BUILD)/handoff
VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -threads 4 -exit flow/common/views.tcl

views:
	for level in fec_tile fec_decoder; do \
	  results=$$([ $$level = fec_tile ] && echo $(TILE_RELEASE_RESULTS) || echo $(TOP_RELEASE_RESULTS)); \
	  out=$(HANDOFF)/$$level; \
	  mkdir -p $$out; \
	  for corner in typical slow fast; do \
	    VIEW_CORNER=$$corner VIEW_DESIGN=$$level VIEWS_DIR=$$out VIEW_ODB=$$results/6_final.odb \
	      VIEW_SDC=constraints/$${level}_func.sdc VIEW_SPEF=$$results/6_final.spef \
	      VIEW_MACRO_LIBS="$$([ $$level = fec_decoder ] && echo $(HANDOFF)/fec_tile/fec_tile_@CORNER@.lib)" \
	      $(VIEW_RUN) > $$out/$$corner.log 2>&1 || { tail -20 $$out/$$corner.log; exit 1; }; \
	  done; \
	  mkdir -p $$out/shift; \
	  VIEW_CORNER=slow VIEW_DESIGN=$$level VIEWS_DIR=$$out/shift VIEW_ODB=$$results/6_final.odb \
	    VIEW_SDC=constraints/$${level}_shift.sdc VIEW_SDC_ONLY=1 \
	    VIEW_MACRO_LIBS="$$([ $$level = fec_decoder ] && echo $(HANDOFF)/fec_tile/fec_tile_@CORNER@.lib)" \
	    $(VIEW_RUN) > $$out/shift.log 2>&1 || { tail -20 $$out/shift.log; exit 1; }; \
	  cp $$results/6_final.gds $$out/$$level.gds; \
	  cp $$results/6_final.v $$out/$$level.v; \
	  cp $$results/6_final.spef $$out/$$level.spef; \
	done

# each of the project's own checks on a bad input, which it must fail
.PHONY: check-scripts

check-scripts:
	CI_TILE_MUTANTS=$(CURDIR)/$(BUILD)/ci_tile/mutants bash scripts/check_scripts.sh

# The sign-off command cannot decide the tile's clock-gate enable survivors: its first proof compares each
# enable as an output, and its second, with the gates taken as enables, stops at its own CPU limit. The
# survivors are compared with the unmutated tile after reset to a fixed depth (bounded), and proved
# equivalent by induction over one clock edge. Both checks run, and the target fails if either fails.
MUTANT_MITER_WORK ?= $(BUILD)/mutant_miter

.PHONY: mutant-miter

mutant-miter:
	mkdir -p $(MUTANT_MITER_WORK)/proof
	status=0; \
	scripts/mutant_miter/run.sh $(TILE_RELEASE_SIGNOFF)/mutants $(MUTANT_MITER_WORK) 10 900 \
	  | tee $(MUTANT_MITER_WORK)/run.log || status=1; \
	scripts/mutant_miter/prove.sh $(TILE_RELEASE_SIGNOFF)/mutants $(MUTANT_MITER_WORK)/proof 600 \
	  | tee $(MUTANT_MITER_WORK)/proof/run.log || status=1; \
	exit $$status

# Static IR maps of both rails at both levels, from the per-pin voltages of each level's sign-off run, with
# the every-gate-open bound of make measures beside each. The PNGs in runs/ are generated by this target.
IR_MAP_TILE_RUN ?= tile
IR_MAP_TOP_RUN ?= top

.PHONY: ir-maps

ir-maps:
	python3 scripts/ir_maps.py fec_tile --ir $(TILE_RELEASE_SIGNOFF)/ir --bound $(MEASURE_LOGS)/gate_open/fec_tile/result.txt \
	  --lef $(RELEASE_VIEWS)/fec_tile.lef --run "$(IR_MAP_TILE_RUN)" --out runs/fec_tile_ir
	python3 scripts/ir_maps.py fec_decoder --ir $(TOP_RELEASE_SIGNOFF)/ir \
	  --bound $(MEASURE_LOGS)/gate_open/fec_decoder/result.txt --bumps signoff/fec_decoder.power.toml \
	  --run "$(IR_MAP_TOP_RUN)" --out runs/fec_decoder_ir
	for png in runs/fec_tile_ir_VDD.png runs/fec_tile_ir_VSS.png runs/fec_decoder_ir_VDD.png runs/fec_decoder_ir_VSS.png; do \
	  convert $$png -colors 64 PNG8:$$png; \
	done

# four-state reset and scan shift simulations
.PHONY: xsim scan-sim

xsim:
	scripts/reset_xsim.sh

SCAN_SIM_ODB ?= $(TILE_RESULTS)/3_place.odb

SCAN_SIM_TOP_ODB ?= $(TOP_RELEASE_RESULTS)/6_final.odb
SCAN_SIM_TILE_NETLIST ?= $(TILE_RELEASE_RESULTS)/6_final.v

scan-sim:
	python3 scripts/scan_sim.py $(SCAN_SIM_ODB) fec_tile --work $(CURDIR)/$(BUILD)/scan_sim/fec_tile --threads 2
	python3 scripts/scan_sim.py $(SCAN_SIM_TOP_ODB) fec_decoder --block $(SCAN_SIM_TILE_NETLIST) \
	  --work $(CURDIR)/$(BUILD)/scan_sim/fec_decoder --threads 2

# flat timing across both levels, every mode at SS and FF
.PHONY: flat-timing measures

FLAT_TOP_NETLIST ?= $(TOP_RELEASE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RELEASE_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RELEASE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RELEASE_RESULTS)/6_final.spef
FLAT_TIMING_LOGS = $(BUILD)/flat_timing

flat-timing:
	mkdir -p $(FLAT_TIMING_LOGS) $(FLAT_BOUNDARY_DIR) $(FLAT_SETUP_DIR)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_TIMING_LOGS)/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	      TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	      $(if $(FLAT_BOUNDARY_DIR),FLAT_BOUNDARY_LIST=$(FLAT_BOUNDARY_DIR)/$${mode}_$${corner}.txt FLAT_BOUNDARY_MARGIN=3) \
	      $(if $(FLAT_SETUP_DIR),FLAT_SETUP_LIST=$(FLAT_SETUP_DIR)/$${mode}_$${corner}.setup FLAT_SETUP_MARGIN=$(FLAT_SETUP_MARGIN)) \
	      sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -q "^PASS flat_timing $$mode $$corner" $$log || failed=1; \
	    grep -E "^(PASS|FAIL) flat_timing|^clock |^boundary |^reference |^scan_en " $$log || echo "FAIL flat_timing $$mode $$corner: no verdict in $$log"; \
	  done; \
	done; \
	exit $$failed

# targets that the sign-off command does not measure; the top compares its tiles' flops against the tile's
# insertion delay at SS as its views give it, from an ideal clock pin: the tile's own measure counts the clock
# port's driving cell as well (247.0 against 211.8 ps in run tile-8), which the tile does not see inside the
# top, where a buffer beside the pin drives it; flat timing reports the same agreement from both netlists
MEASURE_TILE_ODB ?= $(TILE_RELEASE_RESULTS)/6_final.odb
MEASURE_TILE_SPEF ?= $(TILE_RELEASE_RESULTS)/6_final.spef
MEASURE_TOP_ODB ?= $(TOP_RELEASE_RESULTS)/6_final.odb
MEASURE_TOP_SPEF ?= $(TOP_RELEASE_RESULTS)/6_final.spef
MEASURE_LOGS = $(BUILD)/measures

# Power and static IR drop of each level with every clock gate open, a bound above the peak workload that
# sign-off measures: the workload's activity from each level's sign-off run, with each gated clock network
# toggling as its ungated clock does (scripts/gate_open_ir.tcl). The top reads the tile as its sign-off power
# run does (power/macro0.lib): the timing views' arcs stop the activity at the tiles' outputs, which left the
# top's cells behind them, 0.66 mW, out of release 1.1's figure.
MEASURE_TILE_ACTIVITY ?= $(TILE_RELEASE_SIGNOFF)/activity/activity.tcl
MEASURE_TOP_ACTIVITY ?= $(TOP_RELEASE_SIGNOFF)/activity/activity.tcl

measures:
	mkdir -p $(MEASURE_LOGS)
	failed=0; \
	LEVEL=fec_tile ODB=$(MEASURE_TILE_ODB) SPEF=$(MEASURE_TILE_SPEF) SDC=constraints/fec_tile_func.sdc \
	  openroad -no_splash -threads 4 -exit scripts/measures.tcl > $(MEASURE_LOGS)/fec_tile.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL) measure" $(MEASURE_LOGS)/fec_tile.log || true; \
	grep -q "^PASS measures fec_tile" $(MEASURE_LOGS)/fec_tile.log || failed=1; \
	clk=$$(sed -n 's/^clk \([0-9.]*\)$$/\1/p' $(RELEASE_VIEWS)/fec_tile_slow.latency); \
	tx_clk=$$(sed -n 's/^tx_clk \([0-9.]*\)$$/\1/p' $(RELEASE_VIEWS)/fec_tile_slow.latency); \
	[ -n "$$clk" ] && [ -n "$$tx_clk" ] || { echo "FAIL measures: no tile insertion in $(RELEASE_VIEWS)/fec_tile_slow.latency"; failed=1; }; \
	LEVEL=fec_decoder ODB=$(MEASURE_TOP_ODB) SPEF=$(MEASURE_TOP_SPEF) TILE_LIB=$(RELEASE_VIEWS)/fec_tile_slow.lib \
	  TILE_CLK_INSERTION_PS=$$clk TILE_TX_CLK_INSERTION_PS=$$tx_clk \
	  openroad -no_splash -threads 4 -exit scripts/measures.tcl > $(MEASURE_LOGS)/fec_decoder.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL) measure" $(MEASURE_LOGS)/fec_decoder.log || true; \
	grep -q "^PASS measures fec_decoder" $(MEASURE_LOGS)/fec_decoder.log || failed=1; \
	for corner in SS FF; do \
	  LEVEL=fec_tile CORNER=$$corner ODB=$(MEASURE_TILE_ODB) SPEF=$(MEASURE_TILE_SPEF) SDC=constraints/fec_tile_shift.sdc \
	    openroad -no_splash -threads 4 -exit scripts/scan_enable.tcl > $(MEASURE_LOGS)/scan_enable_fec_tile_$$corner.log 2>&1 || failed=1; \
	  LEVEL=fec_decoder CORNER=$$corner ODB=$(MEASURE_TOP_ODB) SPEF=$(MEASURE_TOP_SPEF) SDC=constraints/fec_decoder_shift.sdc \
	    TILE_LIB=$(RELEASE_VIEWS)/fec_tile_@CORNER@.lib \
	    openroad -no_splash -threads 4 -exit scripts/scan_enable.tcl > $(MEASURE_LOGS)/scan_enable_fec_decoder_$$corner.log 2>&1 || failed=1; \
	  for level in fec_tile fec_decoder; do \
	    grep -E "^(PASS|FAIL) scan_enable" $(MEASURE_LOGS)/scan_enable_$${level}_$$corner.log || \
	      { echo "FAIL scan_enable $$level $$corner: no verdict"; failed=1; }; \
	    grep -q "^PASS scan_enable" $(MEASURE_LOGS)/scan_enable_$${level}_$$corner.log || failed=1; \
	  done; \
	done; \
	LEVEL=fec_tile ODB=$(MEASURE_TILE_ODB) SPEF=$(MEASURE_TILE_SPEF) SDC=constraints/fec_tile_func.sdc \
	  ACTIVITY=$(MEASURE_TILE_ACTIVITY) OUT=$(MEASURE_LOGS)/gate_open/fec_tile \
	  openroad -no_splash -threads 4 -exit scripts/gate_open_ir.tcl > $(MEASURE_LOGS)/gate_open_fec_tile.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL) measure|^power |^ir " $(MEASURE_LOGS)/gate_open_fec_tile.log || true; \
	grep -q "^PASS gate_open_ir fec_tile" $(MEASURE_LOGS)/gate_open_fec_tile.log || failed=1; \
	LEVEL=fec_decoder ODB=$(MEASURE_TOP_ODB) SPEF=$(MEASURE_TOP_SPEF) SDC=constraints/fec_decoder_func.sdc \
	  ACTIVITY=$(MEASURE_TOP_ACTIVITY) TILE_LIB=$(TOP_RELEASE_SIGNOFF)/power/macro0.lib \
	  TILE_RESULT=$(MEASURE_LOGS)/gate_open/fec_tile/result.txt OUT=$(MEASURE_LOGS)/gate_open/fec_decoder \
	  openroad -no_splash -threads 4 -exit scripts/gate_open_ir.tcl > $(MEASURE_LOGS)/gate_open_fec_decoder.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL) measure|^power |^ir |^sources " $(MEASURE_LOGS)/gate_open_fec_decoder.log || true; \
	grep -q "^PASS gate_open_ir fec_decoder" $(MEASURE_LOGS)/gate_open_fec_decoder.log || failed=1; \
	exit $$failed
