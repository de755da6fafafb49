# Release 1.2: power recovery on release 1.1's routed databases of both levels, the tile first, each in a
# variant of its own whose 6_final files are the level's 1.2 database. The clock trees' buffers take smaller
# and slower cells where their sinks' arrivals allow (flow/common/power_clock.tcl), judged against sign-off's
# own constraints at SS, from a slack-only sign-off run of the database that the stage starts from.
TILE_POWER_SIGNOFF = $(BUILD)/signoff/fec_tile_slack
TILE_POWER_RESULTS = $(TILE_WORK)/results/asap7/fec_tile/power
TILE_POWER_ORFS = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=power,$(TILE_ECO_ORFS))

# The guard band of setup at SS that every path made worse keeps, the floor of hold at SS and FF, and the
# allowance that a path from or to a port keeps above both, in ps; doc/plan.rst derives them.
TILE_POWER_GUARD = 12.5
TILE_POWER_HOLD_FLOOR = 7.3
POWER_PORT_ALLOWANCE = 1
# release 1.2's targets: release 1.1's setup WNS at SS and hold at FF, less 1 ps
TILE_POWER_TARGETS = ECO_SETUP_TARGET=12.0 ECO_HOLD_TARGET=7.1
TOP_POWER_TARGETS = ECO_SETUP_TARGET=6.2 ECO_HOLD_TARGET=3.5
POWER_CLOCK_CELLS = BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_R

.PHONY: tile-power-slack tile-power

tile-power-slack:
	-signoff run signoff/fec_tile.toml --only slack --out $(TILE_POWER_SIGNOFF) -j 4
	test -s $(TILE_POWER_SIGNOFF)/timing/func/SS/effective.sdc

tile-power: tile-power-slack
	rm -f $(TILE_POWER_RESULTS)/6_1_fill.odb $(TILE_POWER_RESULTS)/6_final.odb
	$(TILE_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/power_clock.tcl RUN_LOG_NAME_STEM=5_12_power_clock \
	  ECO_SOURCE=$(TILE_ECO_RESULTS) ECO_TIMING=$(CURDIR)/flow/fec_tile/eco_timing.tcl \
	  ECO_SIGNOFF_SDC=$(CURDIR)/$(TILE_POWER_SIGNOFF)/timing/func/SS/effective.sdc \
	  ECO_SETUP_GUARD=$(TILE_POWER_GUARD) ECO_HOLD_FLOOR=$(TILE_POWER_HOLD_FLOOR) ECO_PORT_ALLOWANCE=$(POWER_PORT_ALLOWANCE) \
	  $(TILE_POWER_TARGETS) ECO_CLOCKS='clk tx_clk' \
	  ECO_CLOCK_FROM=BUFx24_ASAP7_75t_L ECO_CLOCK_CELLS='$(POWER_CLOCK_CELLS)' ECO_CLOCK_TOLERANCE=3 ECO_CLOCK_CENTER=0.5 ECO_CLOCK_SLEW=55 \
	  ECO_REPORT=$(TILE_POWER_RESULTS)/power_clock.txt
	test -f $(TILE_POWER_RESULTS)/6_1_fill.odb
	cp $(TILE_ECO_RESULTS)/6_final.sdc $(TILE_POWER_RESULTS)/6_final.sdc
	$(TILE_POWER_ORFS) do-6_report do-gds

# The tile's 1.2 views, one corner a session as for release 1.0's, which the top's stages and checks of release
# 1.2 read in place of the views of release 1.1's tile
TOP_POWER_VIEWS = $(TOP_WORK)/views_power

.PHONY: top-power-views

top-power-views:
	$(MAKE) --no-print-directory top-views TILE_PLACED=$(TILE_POWER_RESULTS)/6_final.odb TOP_VIEWS=$(TOP_POWER_VIEWS)

# The top's recovery starts from release 1.1's database and reads the tile's 1.2 views; its slack-only
# sign-off run is release 1.1's configuration, from the patched copy, on those views.
TOP_POWER_SIGNOFF = build/signoff/fec_decoder_power_slack
TOP_POWER_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/power
TOP_POWER_ORFS = $(subst ADDITIONAL_GDS='$(TILE_GDS)',ADDITIONAL_GDS='$(TILE_POWER_RESULTS)/6_final.gds',$(subst \
  VIEWS_DIR=$(TOP_VIEWS),VIEWS_DIR=$(TOP_POWER_VIEWS),$(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=power,$(TOP_ORFS))))
TOP_POWER_GUARD = 10
TOP_POWER_HOLD_FLOOR = 3.7

.PHONY: top-power-slack top-power

top-power-slack:
	-cd $(ECO_SRC) && signoff run signoff/fec_decoder_eco.toml --only slack -D views=build/fec_decoder/views_power \
	  --out $(TOP_POWER_SIGNOFF) -j 4
	test -s $(ECO_SRC)/$(TOP_POWER_SIGNOFF)/timing/func/SS/effective.sdc

top-power: top-power-slack
	rm -f $(TOP_POWER_RESULTS)/6_1_fill.odb $(TOP_POWER_RESULTS)/6_final.odb
	$(TOP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/power_clock.tcl RUN_LOG_NAME_STEM=5_12_power_clock \
	  ECO_SOURCE=$(TOP_READBACK_SETUP_RESULTS) ECO_TIMING=$(CURDIR)/flow/fec_decoder/eco_timing.tcl \
	  ECO_SIGNOFF_SDC=$(ECO_SRC)/$(TOP_POWER_SIGNOFF)/timing/func/SS/effective.sdc \
	  ECO_SETUP_GUARD=$(TOP_POWER_GUARD) ECO_HOLD_FLOOR=$(TOP_POWER_HOLD_FLOOR) ECO_PORT_ALLOWANCE=$(POWER_PORT_ALLOWANCE) \
	  $(TOP_POWER_TARGETS) ECO_CLOCKS='clk tx_clk' \
	  ECO_CLOCK_FROM=BUFx24_ASAP7_75t_L ECO_CLOCK_CELLS='$(POWER_CLOCK_CELLS)' ECO_CLOCK_TOLERANCE=3 ECO_CLOCK_CENTER=0.5 ECO_CLOCK_SLEW=55 \
	  ECO_REPORT=$(TOP_POWER_RESULTS)/power_clock.txt
	test -f $(TOP_POWER_RESULTS)/6_1_fill.odb
	cp $(TOP_READBACK_SETUP_RESULTS)/6_final.sdc $(TOP_POWER_RESULTS)/6_final.sdc
	$(TOP_POWER_ORFS) do-6_report do-gds

# Where each level's power goes, from its sign-off database and run: by group, kind, clock domain and Vt
# flavour, and the cells and nets with the most power (scripts/power_breakdown.tcl)
POWER_BREAKDOWN = $(BUILD)/power_breakdown

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_BREAKDOWN)
	LEVEL=fec_tile ODB=$(TILE_RELEASE_RESULTS)/6_final.odb SPEF=$(TILE_RELEASE_RESULTS)/6_final.spef \
	  ACTIVITY=$(TILE_RELEASE_SIGNOFF)/activity/activity.tcl PORTS=$(TILE_RELEASE_SIGNOFF)/power/ports.sdc \
	  REPORT=$(POWER_BREAKDOWN)/fec_tile.txt openroad -no_splash -threads 4 -exit scripts/power_breakdown.tcl \
	  > $(POWER_BREAKDOWN)/fec_tile.log 2>&1
	grep -q "^PASS power_breakdown fec_tile" $(POWER_BREAKDOWN)/fec_tile.log
	LEVEL=fec_decoder ODB=$(TOP_RELEASE_RESULTS)/6_final.odb SPEF=$(TOP_RELEASE_RESULTS)/6_final.spef \
	  ACTIVITY=$(TOP_RELEASE_SIGNOFF)/activity/activity.tcl PORTS=$(TOP_RELEASE_SIGNOFF)/power/ports.sdc \
	  TILE_LIB=$(TOP_RELEASE_SIGNOFF)/power/macro0.lib REPORT=$(POWER_BREAKDOWN)/fec_decoder.txt \
	  openroad -no_splash -threads 4 -exit scripts/power_breakdown.tcl > $(POWER_BREAKDOWN)/fec_decoder.log 2>&1
	grep -q "^PASS power_breakdown fec_decoder" $(POWER_BREAKDOWN)/fec_decoder.log
