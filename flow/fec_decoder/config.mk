PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/fec_decoder

export PLATFORM = asap7
export DESIGN_NAME = fec_decoder
export DESIGN_NICKNAME = fec_decoder

# The tile's own files are left out, so that its instances resolve to the Liberty view. Read as a black box
# from its RTL, the tile would carry its local parameters, which the Liberty cell lacks.
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(1).json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(shell $(call DESIGN_FILES,fec_tile)),$(shell $(call DESIGN_FILES,fec_decoder))))
# The flow leaves scan_en free, with no case analysis and no input delay, so that the shift paths get hold
# repair and the enable's net gets buffered for its load. Sign-off holds it low in mission mode and times it
# in shift mode.
export SDC_FILE = $(PROJECT_ROOT)/constraints/fec_decoder_flow.sdc
export COMMON_SCAN_TCL = $(PROJECT_ROOT)/flow/common/scan.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

export NUM_CORES = 8
export OR_SEED = 1

# tile views, written from the tile's placed database
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/fec_decoder/views
export ADDITIONAL_LEFS = $(VIEWS_DIR)/fec_tile.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/fec_tile_slow.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS_DIR)/fec_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/fec_tile_fast.lib

# The south strip, three steps of the tile grid, holds about 1,900 um2 of top cells in under a tenth of its
# area, which leaves room for repair, hold buffers and the clock tree.
export TILE_CHANNEL = 10
export TILE_EDGE = 5
# The pass-through ingress register, 513 flops at the heights of tile 0's west pins, fills the west margin.
export WEST_EDGE = 10
export STRIP_HEIGHT = 25.92
export NORTH_MARGIN = 2
export CORE_MARGIN = 1.08

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TILE_HALO = 1.08
export MACRO_ROWS_HALO_X = $(TILE_HALO)
export MACRO_ROWS_HALO_Y = $(TILE_HALO)
# the power grid's halo under each tile (flow/fec_decoder/pdn.tcl)
export TILE_PDN_HALO_SOUTH = 0.27
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export BUMP_PITCH = 45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
# the scan enable's tree (flow/fec_decoder/scan_enable_tree.tcl): about 160 leaf buffers, each at most 24 SE
# pins, and a spine of about 20 strong buffers, at most 10 in series from the port to the far end
export SCAN_EN_LEAF_CELL = BUFx4f_ASAP7_75t_R
export SCAN_EN_LEAF_SINKS = 24
export SCAN_EN_SPINE_CELL = BUFx12f_ASAP7_75t_R
export SCAN_EN_SPINE_LEAVES = 8
export SCAN_MAX_LENGTH = 1400
export PLACE_DENSITY = 0.55

# M8 and M9 have no resistance in the platform, and the final report's drop analysis stops without it
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# clock tree and repair
export TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_legalize.tcl
# the layer whose values estimate the clock wires in the balance of flow/fec_decoder/cts.tcl; empty keeps
# the platform's estimate
export CTS_CLOCK_WIRE_LAYER = M5
export HOLD_SLACK_MARGIN = 10
# Explicit sink clusters for the register tree: the tree builder's own choice (30 sinks, 50 um) left leaf
# nets of 33 to 42 flops strung up to 140 um along the thin south strip, and 61 clock pins over the 60 ps
# slew limit at TT in sign-off (run top-10).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
# As in the tile: repair_design keeps 20% below the slew limit, since one pin of run top-10 ended 12 ps over
# it at SS after extraction.
export SLEW_MARGIN = 20
