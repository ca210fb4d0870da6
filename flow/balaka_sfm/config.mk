export DESIGN_NAME = balaka_sfm
export DESIGN_NICKNAME = balaka_sfm
export PLATFORM = asap7
export PLATFORM_HOME = $(PROJECT_DIR)/build/platform
export RULE_LEVEL = top

BLOCK_DIR = $(PROJECT_DIR)/flow/balaka_sfm
LANE_RESULTS = $(PROJECT_DIR)/build/flow/sfm_lane/results/asap7/sfm_lane/base
export SFM_SDC = $(PROJECT_DIR)/constraints/balaka_sfm.sdc

# synthesis: the lanes are hardened, so the top reads their abstracts
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sfm_lane
export SDC_FILE = $(SFM_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(LANE_RESULTS)/sfm_lane.lef
export ADDITIONAL_LIBS = $(LANE_RESULTS)/sfm_lane_slow.lib
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export GDS_ALLOW_EMPTY = fake.*

# floorplan: floorplan.tcl sizes the box from the lane's outline
export DIE_AREA = 0 0 571.2 284.4
export CORE_AREA = 1.08 1.08 570.12 283.32
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/setup.tcl

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
