PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/fec_tile
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = fec_tile
export DESIGN_NICKNAME = fec_tile

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/fec_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fec_tile_flow.sdc
export TILE_SDC = $(SDC_FILE)
export COMMON_SCAN_TCL = $(COMMON_FLOW)/scan.tcl

export NUM_CORES = 8
export OR_SEED = 1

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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export TILE_UTILIZATION = 0.52
export TILE_GROWTH = 1.16
export TILE_ASPECT = 1.8
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62

# Sign-off held 15 pins over the 320 ps slew limit after routing, so repair leaves a margin below it.
export SLEW_MARGIN = 20

# The placer's timing-driven mode inserts buffers that join no region, and global placement then puts them
# outside every band, far from their nets. Placement follows wirelength, and repair waits for resizing,
# once the regions are released.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/release_regions.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl

# Flat timing across both levels reads hold inside a tile a few ps worse than the tile alone, so hold is
# repaired with 10 ps to spare.
export HOLD_SLACK_MARGIN = 10

# engineering change on the routed tile
# The routed loop read 46 ps worse than at global route (run tile-5), so setup is repaired again on the
# extracted wires, with a margin for the wires that the change itself reroutes.
export ECO_SETUP_MARGIN = 20
# Repair swapped Vt freely and left 32.6% SLVT (run tile-5). Cells with this much slack go back to LVT
# until the share is under the target, which leaves a margin below the limit of 28%.
export ECO_VT_SLACK = 60
export ECO_VT_TARGET = 0.26
