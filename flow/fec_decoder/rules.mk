FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

TOP_WORK ?= $(CURDIR)/$(BUILD)/fec_decoder
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/$(TOP_VARIANT)
TOP_VIEWS = $(TOP_WORK)/views

# The platform sets DONT_USE_CELLS after the design's configuration is read, so the list goes on make's
# command line. DFFHQx4 is added because it has no scan twin.
TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fec_decoder/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) VIEWS_DIR=$(TOP_VIEWS) NUM_CORES=8 \
  DONT_USE_CELLS='$(TOP_DONT_USE_CELLS)' ADDITIONAL_GDS='$(TILE_GDS)'

# tile views from the newest placed tile database
TILE_PLACED ?= $(firstword $(shell ls -t $(wildcard $(CURDIR)/$(BUILD)/fec_tile/results/asap7/fec_tile/base/3_place.odb \
  $(CURDIR)/$(BUILD)/fec_tile/results/asap7/fec_tile/base/3_5_place_dp.odb \
  $(CURDIR)/$(BUILD)/fec_tile/results/asap7/fec_tile/base/3_3_place_gp.odb) /dev/null 2>/dev/null))
TILE_VIEW_SDC ?= constraints/fec_tile_func.sdc
# a routed tile's extracted wires, where the flow wrote them
# the routed tile's layout, merged into the top's GDS
TILE_GDS ?= $(wildcard $(patsubst %.odb,%.gds,$(filter %/6_final.odb,$(TILE_PLACED))))
TILE_SPEF ?= $(wildcard $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(TILE_PLACED))))

.PHONY: top-views top-synth top-floorplan top-global-place top-place top-bump-map top-check top-image

TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,fec_tile.lef fec_tile_slow.lib fec_tile_typical.lib fec_tile_fast.lib)

top-views: $(TOP_VIEW_FILES)

# one corner in each session, since with several loaded every view takes the slow clock-to-output
$(TOP_VIEW_FILES) &: $(TILE_PLACED) $(TILE_SPEF) $(wildcard constraints/fec_tile_*.sdc) flow/common/views.tcl
	@test -f "$(TILE_PLACED)" || { echo "no placed tile database under $(BUILD)/fec_tile"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	for corner in typical slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DESIGN=fec_tile VIEWS_DIR=$(TOP_VIEWS) VIEW_ODB=$(TILE_PLACED) VIEW_SDC=$(TILE_VIEW_SDC) VIEW_SPEF=$(TILE_SPEF) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -threads 4 -exit flow/common/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 || \
	  { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) floorplan

top-global-place: top-views
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-views
	$(TOP_ORFS) place

# feed points of the package bumps, for signoff's power sources, at the pitch that the grid was built for
TOP_BUMP_PITCH := $(shell sed -n 's/^export BUMP_PITCH = //p' flow/fec_decoder/config.mk)

top-bump-map: top-floorplan
	BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_MAP=signoff/fec_decoder.power.toml \
	  openroad -no_splash -exit -db $(TOP_RESULTS)/2_floorplan.odb scripts/bump_map.tcl

TOP_EDGES = $(foreach edge,WEST_EDGE TILE_EDGE,$(edge)=$(shell sed -n 's/^export $(edge) = //p' flow/fec_decoder/config.mk))

top-check: top-place
	$(TOP_EDGES) openroad -no_splash -exit -db $(TOP_RESULTS)/3_place.odb flow/fec_decoder/check_floorplan.tcl

# layout pictures of the placed and the routed top, and of the routed tile; the GUI needs a display, here a
# virtual one; ImageMagick shrinks each picture to a small indexed PNG for the repository
IMAGE_RUN = xvfb-run -a openroad -no_splash -gui -no_settings

top-image: top-place
	IMAGE=runs/fec_decoder_place.png $(IMAGE_RUN) -db $(TOP_RESULTS)/3_place.odb flow/fec_decoder/image.tcl

.PHONY: top-image-routed tile-image-routed

top-image-routed:
	@test -f $(TOP_RELEASE_RESULTS)/6_final.odb || { echo "no routed top at $(TOP_RELEASE_RESULTS)/6_final.odb"; exit 1; }
	IMAGE=runs/fec_decoder_routed.png $(IMAGE_RUN) -db $(TOP_RELEASE_RESULTS)/6_final.odb flow/fec_decoder/image.tcl
	convert runs/fec_decoder_routed.png -resize 1200x400 -colors 128 PNG8:runs/fec_decoder_routed.png

tile-image-routed:
	@test -f $(TILE_RELEASE_RESULTS)/6_final.odb || { echo "no routed tile at $(TILE_RELEASE_RESULTS)/6_final.odb"; exit 1; }
	IMAGE=runs/fec_tile_routed.png $(IMAGE_RUN) -db $(TILE_RELEASE_RESULTS)/6_final.odb flow/fec_decoder/image.tcl
	convert runs/fec_tile_routed.png -resize 300x600 -colors 128 PNG8:runs/fec_tile_routed.png

.PHONY: top-cts top-grt top-route top-final

top-cts: top-views
	$(TOP_ORFS) cts

top-grt: top-views
	$(TOP_ORFS) grt

top-route: top-views
	$(TOP_ORFS) route

top-final: top-views
	$(TOP_ORFS) finish

# Engineering change on the routed top, in a variant of its own: Vt flavours of a tile's own clock-balance
# buffers and of cells on hold paths, with no wire moved (flow/fec_decoder/eco.tcl)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/eco
TOP_ECO_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=eco,$(TOP_ORFS))

.PHONY: top-eco

# The change takes the registers that sign-off's port budgets count from out of a slack-only sign-off run of
# the routed top, whose verdict may still be a miss: that is what the change is for. The run reads this
# build's own folders, so that a rebuild elsewhere (BUILD=...) judges its own database.
TOP_SIGNOFF_VARS = -D work=$(TOP_WORK) -D views=$(TOP_VIEWS) -D tile_work=$(TILE_WORK)
TOP_ECO_SIGNOFF = $(BUILD)/signoff/fec_decoder_$(TOP_VARIANT)

# The clock-agreement step of eco.tcl reads the tiles' offsets from the top's registers in a session with
# both corners loaded; scripts/measures.tcl reads them with SS alone, against the project's 30 ps. In run
# top-14 the two readings differed: the step left tile 1 at or under 30 ps on clk, and the measure read
# +30.2 ps. The step therefore aims 2 ps inside the target.
TOP_AGREEMENT_PS = 28

top-eco: top-final
	-signoff run signoff/fec_decoder.toml --only slack -D variant=$(TOP_VARIANT) $(TOP_SIGNOFF_VARS) \
	  --out $(TOP_ECO_SIGNOFF) -j 4
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(TOP_RESULTS) ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=5 ECO_AGREEMENT_PS=$(TOP_AGREEMENT_PS) \
	  ECO_SIGNOFF_SDC=$(CURDIR)/$(TOP_ECO_SIGNOFF)/timing/func/SS/effective.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds

# Routed change after the Vt change, in a variant of its own: a reset spine for the tiles, and delay
# buffers on the hold paths across the tiles' edges that flat timing of the Vt-changed top lists under
# FLAT_BOUNDARY_MARGIN (flow/fec_decoder/eco_boundary.tcl). The flat runs fail on those paths, which is
# what the change is for; each must still write its list.
TOP_BOUNDARY_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/boundary
TOP_BOUNDARY_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=boundary,$(TOP_ORFS))
BOUNDARY_LISTS = $(CURDIR)/$(BUILD)/flat_timing/boundary

.PHONY: top-boundary

top-boundary: top-eco
	rm -rf $(BOUNDARY_LISTS)
	-$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  FLAT_TIMING_LOGS=$(BUILD)/flat_timing/eco FLAT_BOUNDARY_DIR=$(BOUNDARY_LISTS)
	for list in func_SS func_FF shift_SS shift_FF; do \
	  test -f $(BOUNDARY_LISTS)/$$list.txt || { echo "no flat timing list $(BOUNDARY_LISTS)/$$list.txt"; exit 1; }; \
	done
	$(TOP_BOUNDARY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/eco_boundary.tcl RUN_LOG_NAME_STEM=5_5_boundary \
	  ECO_SOURCE=$(TOP_ECO_RESULTS) ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=6 ECO_FLAT_ALLOWANCE=25 \
	  ECO_SPINE_CELL=BUFx16f_ASAP7_75t_SL ECO_SPINE_HOLD=20 ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
	  ECO_FLAT_LISTS='$(BOUNDARY_LISTS)/*.txt' \
	  ECO_SIGNOFF_SDC=$(CURDIR)/$(TOP_ECO_SIGNOFF)/timing/func/SS/effective.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_BOUNDARY_RESULTS)/6_final.sdc
	$(TOP_BOUNDARY_ORFS) do-6_report do-gds

# Vt trim on the routed change, in the variant whose 6_final files are the top's sign-off database: the
# steps of eco.tcl once more, since the change's detailed routing moves the clock wires too (the transmit
# registers' mean insertion rose 5.7 ps in run top-12 boundary-2)
TOP_TRIM_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/trim
TOP_TRIM_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=trim,$(TOP_ORFS))
TOP_TRIM_SIGNOFF = $(BUILD)/signoff/fec_decoder_boundary

.PHONY: top-trim

top-trim: top-boundary
	-signoff run signoff/fec_decoder.toml --only slack -D variant=boundary $(TOP_SIGNOFF_VARS) \
	  --out $(TOP_TRIM_SIGNOFF) -j 4
	$(TOP_TRIM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/eco.tcl RUN_LOG_NAME_STEM=5_6_trim \
	  ECO_SOURCE=$(TOP_BOUNDARY_RESULTS) ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=5 ECO_AGREEMENT_PS=$(TOP_AGREEMENT_PS) \
	  ECO_SIGNOFF_SDC=$(CURDIR)/$(TOP_TRIM_SIGNOFF)/timing/func/SS/effective.sdc
	cp $(TOP_BOUNDARY_RESULTS)/6_final.sdc $(TOP_TRIM_RESULTS)/6_final.sdc
	$(TOP_TRIM_ORFS) do-6_report do-gds
