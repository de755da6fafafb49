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

# Repair after synthesis may not add SLVT cells. Left free, its Vt swaps took the tile from 21% to 32.6%
# SLVT at global route (run tile-5), against the limit of 28%.
TILE_PNR_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fec_tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) DONT_USE_CELLS='$(TILE_DONT_USE_CELLS) *_SL'

.PHONY: synth floorplan place cts route final signoff ci views
.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-grt tile-route tile-final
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

# continuous integration
CI_WORK = $(CURDIR)/$(BUILD)/ci
CI_TILE_PLACED = $(CI_WORK)/fec_tile/results/asap7/fec_tile/base/3_3_place_gp.odb
CI_TOP_NETLIST = $(CI_WORK)/fec_decoder/results/asap7/fec_decoder/base/1_2_yosys.v

ci:
	rm -rf $(CI_WORK)
	signoff run signoff/fec_tile.toml --only lock,design,bench,mutants -j 8
	signoff run signoff/fec_decoder.toml --only lock,design,bench,mutants -j 8
	$(MAKE) tile-global-place tile-flow-check TILE_WORK=$(CI_WORK)/fec_tile
	signoff run signoff/fec_tile.toml --early $(CI_TILE_PLACED) --out $(BUILD)/early_tile -j 8
	$(MAKE) top-synth TOP_WORK=$(CI_WORK)/fec_decoder TILE_PLACED=$(CI_TILE_PLACED)
	signoff run signoff/fec_decoder.toml --early $(CI_TOP_NETLIST) --out $(BUILD)/early_top -j 8 \
	  -D views=$(BUILD)/ci/fec_decoder/views
	$(MAKE) tile-floorplan-check TILE_WORK=$(CI_WORK)/fec_tile

signoff: tile-final
	$(MAKE) top-final TILE_PLACED=$(TILE_RESULTS)/6_final.odb
	signoff run signoff/fec_tile.toml -j 8
	signoff run signoff/fec_decoder.toml -j 8
	$(MAKE) xsim
	$(MAKE) scan-sim

views:
	@echo "views: the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built yet"; exit 1

# four-state reset and scan shift simulations
.PHONY: xsim scan-sim

xsim:
	scripts/reset_xsim.sh

SCAN_SIM_ODB ?= $(TILE_RESULTS)/3_place.odb

scan-sim:
	python3 scripts/scan_sim.py $(SCAN_SIM_ODB) fec_tile --work $(CURDIR)/$(BUILD)/scan_sim/fec_tile --threads 2
