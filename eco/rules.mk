# Release 1.1: configuration read-back, a functional change on the released top's routed database. The
# frozen design's files stay as they are; the change's RTL, model and bench are the patches in eco/, applied
# to a copy of the repository in $(ECO_SRC), from whose root the change is synthesised and signed off.
ECO_SRC = $(CURDIR)/$(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# the top's runs, whose expected egress words follow the patched model
ECO_TOP_CASES = workload gating termination reset tx_reset idle align packets counters thresholds lengths readback

.PHONY: eco-source

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | grep -z -v '^tests/cases/' | xargs -0 cp --parents -t $(ECO_SRC)
	cp -r --parents tests/cases -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_TOP_CASES) > $(CURDIR)/$(BUILD)/eco/gen_cases.log
	ln -sfn $(abspath $(BUILD)) $(ECO_SRC)/build

# the change's own synthesis, of the patched RTL against the released tile views
ECO_WORK = $(CURDIR)/$(BUILD)/eco/fec_decoder
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_SRC)/flow/fec_decoder/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=base VIEWS_DIR=$(TOP_VIEWS) NUM_CORES=8 DONT_USE_CELLS='$(TOP_DONT_USE_CELLS)'

.PHONY: eco-synth

eco-synth:
	$(ECO_ORFS) synth

# The change on the routed top, in a variant of its own whose 6_final files are release 1.1's sign-off
# database: the changed registers' cones from the synthesis above (flow/fec_decoder/readback_cones.tcl), then
# their copy into the released top, placement, repair and routing (flow/fec_decoder/readback_eco.tcl).
TOP_READBACK_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/readback
TOP_READBACK_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=readback,$(TOP_ORFS))
ECO_NETLIST = $(ECO_WORK)/results/asap7/fec_decoder/base/1_2_yosys.v
ECO_CONES = $(TOP_READBACK_RESULTS)/cones.tcl
# bits 63 .. 48 of lanes 2 and 3
ECO_REGISTERS = g_lane\[[23]\]\.u_egress/egr_data\[(4[89]|5[0-9]|6[0-3])\][^/]*

.PHONY: top-readback-cones top-readback

top-readback-cones:
	rm -f $(ECO_CONES)
	$(TOP_READBACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/readback_cones.tcl RUN_LOG_NAME_STEM=5_7_cones \
	  ECO_NETLIST=$(ECO_NETLIST) ECO_CONES=$(ECO_CONES) ECO_REGISTERS='$(ECO_REGISTERS)' ECO_REGISTER_COUNT=32
	test -s $(ECO_CONES)

top-readback: top-readback-cones
	rm -f $(TOP_READBACK_RESULTS)/6_1_fill.odb $(TOP_READBACK_RESULTS)/6_final.odb
	$(TOP_READBACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/readback_eco.tcl RUN_LOG_NAME_STEM=5_8_readback \
	  ECO_SOURCE=$(TOP_TRIM_RESULTS) ECO_CONES=$(ECO_CONES) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	  ECO_ISOLATE_UM=20 ECO_ISOLATE_CELL=BUFx2_ASAP7_75t_R ECO_SWEPT=$(TOP_READBACK_RESULTS)/swept.toml
	test -f $(TOP_READBACK_RESULTS)/6_1_fill.odb
	cp $(TOP_TRIM_RESULTS)/6_final.sdc $(TOP_READBACK_RESULTS)/6_final.sdc
	$(TOP_READBACK_ORFS) do-6_report do-gds

# the cells that the change sweeps, for the frozen placement's exceptions of signoff/fec_decoder_eco.toml
.PHONY: top-readback-swept

top-readback-swept:
	cp $(TOP_READBACK_RESULTS)/swept.toml signoff/fec_decoder_eco.swept.toml

# Hold across the tiles' edges after the change, in a variant of its own whose 6_final files are release
# 1.1's sign-off database: flat timing of the changed top lists the hold paths under its margin, and
# flow/fec_decoder/readback_hold.tcl puts delay buffers in front of them. The flat runs fail on those paths,
# which is what the stage is for; each must still write its list.
TOP_READBACK_HOLD_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/readback_hold
TOP_READBACK_HOLD_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=readback_hold,$(TOP_ORFS))
READBACK_HOLD_LISTS = $(CURDIR)/$(BUILD)/flat_timing/readback_lists

.PHONY: top-readback-hold

top-readback-hold:
	rm -rf $(READBACK_HOLD_LISTS) $(TOP_READBACK_HOLD_RESULTS)/6_1_fill.odb $(TOP_READBACK_HOLD_RESULTS)/6_final.odb
	-$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_READBACK_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_READBACK_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  FLAT_TIMING_LOGS=$(BUILD)/flat_timing/readback FLAT_BOUNDARY_DIR=$(READBACK_HOLD_LISTS)
	for list in func_SS func_FF shift_SS shift_FF; do \
	  test -f $(READBACK_HOLD_LISTS)/$$list.txt || { echo "no flat timing list $(READBACK_HOLD_LISTS)/$$list.txt"; exit 1; }; \
	done
	$(TOP_READBACK_HOLD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/readback_hold.tcl RUN_LOG_NAME_STEM=5_9_readback_hold \
	  ECO_SOURCE=$(TOP_READBACK_RESULTS) ECO_HOLD_MARGIN=6 ECO_SETUP_FLOOR=27 ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
	  ECO_FLAT_LISTS='$(READBACK_HOLD_LISTS)/*.txt'
	test -f $(TOP_READBACK_HOLD_RESULTS)/6_1_fill.odb
	cp $(TOP_READBACK_RESULTS)/6_final.sdc $(TOP_READBACK_HOLD_RESULTS)/6_final.sdc
	$(TOP_READBACK_HOLD_ORFS) do-6_report do-gds

# Vt trim after the change, in the variant whose 6_final files are release 1.1's sign-off database: the
# steps of flow/fec_decoder/eco.tcl once more, since the change's detailed routing moves clock wires too
# (tile 0's clk pin arrived 5.3 ps later on run top-21, and its flops 33.0 ps after the top's registers
# against the project's 30 ps). Port budgets count from the registers of a slack-only sign-off run of the
# hold stage, as for release 1.0's trim.
TOP_READBACK_TRIM_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/readback_trim
TOP_READBACK_TRIM_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=readback_trim,$(TOP_ORFS))
TOP_READBACK_TRIM_SIGNOFF = build/signoff/fec_decoder_eco_hold

.PHONY: top-readback-trim

top-readback-trim:
	rm -f $(TOP_READBACK_TRIM_RESULTS)/6_1_fill.odb $(TOP_READBACK_TRIM_RESULTS)/6_final.odb
	-cd $(ECO_SRC) && signoff run signoff/fec_decoder_eco.toml --only slack -D variant=readback_hold \
	  --out $(TOP_READBACK_TRIM_SIGNOFF) -j 4
	$(TOP_READBACK_TRIM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/eco.tcl RUN_LOG_NAME_STEM=5_10_readback_trim \
	  ECO_SOURCE=$(TOP_READBACK_HOLD_RESULTS) ECO_SETUP_MARGIN=2 ECO_HOLD_MARGIN=5 ECO_AGREEMENT_PS=$(TOP_AGREEMENT_PS) \
	  ECO_SIGNOFF_SDC=$(ECO_SRC)/$(TOP_READBACK_TRIM_SIGNOFF)/timing/func/SS/effective.sdc
	test -f $(TOP_READBACK_TRIM_RESULTS)/6_1_fill.odb
	cp $(TOP_READBACK_HOLD_RESULTS)/6_final.sdc $(TOP_READBACK_TRIM_RESULTS)/6_final.sdc
	$(TOP_READBACK_TRIM_ORFS) do-6_report do-gds

# Setup across the tiles' edges after the trim, in the variant whose 6_final files are release 1.1's sign-off
# database: flat timing of the trimmed top lists the tile pins under 10 ps of setup, and
# flow/fec_decoder/readback_setup.tcl gives the top's cells of their paths faster Vt flavours. The trim moved
# tile 0's clock 6.6 ps earlier in the release build, and flat setup from rst_n into tile 0 then missed by
# 1.4 ps (run top-22). The flat runs may fail on those paths, which is what the stage is for; each must still
# write its list.
TOP_READBACK_SETUP_RESULTS = $(TOP_WORK)/results/asap7/fec_decoder/readback_setup
TOP_READBACK_SETUP_ORFS = $(subst FLOW_VARIANT=$(TOP_VARIANT),FLOW_VARIANT=readback_setup,$(TOP_ORFS))
READBACK_SETUP_LISTS = $(CURDIR)/$(BUILD)/flat_timing/readback_setup_lists

.PHONY: top-readback-setup

top-readback-setup:
	rm -rf $(READBACK_SETUP_LISTS) $(TOP_READBACK_SETUP_RESULTS)/6_1_fill.odb $(TOP_READBACK_SETUP_RESULTS)/6_final.odb
	-$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_READBACK_TRIM_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_READBACK_TRIM_RESULTS)/6_final.spef \
	  FLAT_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  FLAT_TIMING_LOGS=$(BUILD)/flat_timing/readback_trim FLAT_SETUP_DIR=$(READBACK_SETUP_LISTS) FLAT_SETUP_MARGIN=10
	for list in func_SS func_FF shift_SS shift_FF; do \
	  test -f $(READBACK_SETUP_LISTS)/$$list.setup || { echo "no flat setup list $(READBACK_SETUP_LISTS)/$$list.setup"; exit 1; }; \
	done
	$(TOP_READBACK_SETUP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fec_decoder/readback_setup.tcl RUN_LOG_NAME_STEM=5_11_readback_setup \
	  ECO_SOURCE=$(TOP_READBACK_TRIM_RESULTS) ECO_FLAT_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_PIN_HOLD=20 \
	  ECO_FLAT_SETUP_LISTS='$(READBACK_SETUP_LISTS)/*.setup' \
	  ECO_SIGNOFF_SDC=$(ECO_SRC)/$(TOP_READBACK_TRIM_SIGNOFF)/timing/func/SS/effective.sdc
	test -f $(TOP_READBACK_SETUP_RESULTS)/6_1_fill.odb
	cp $(TOP_READBACK_TRIM_RESULTS)/6_final.sdc $(TOP_READBACK_SETUP_RESULTS)/6_final.sdc
	$(TOP_READBACK_SETUP_ORFS) do-6_report do-gds
