export DESIGN_NAME = balaka_sfm
export DESIGN_NICKNAME = balaka_sfm
export PLATFORM = asap7
export PLATFORM_HOME = $(PROJECT_DIR)/build/platform
export RULE_LEVEL = top

BLOCK_DIR = $(PROJECT_DIR)/flow/balaka_sfm
# views of the partition written by make lane-abstract
LANE_VIEWS = $(PROJECT_DIR)/build/flow/lane_abstract
export SFM_SDC = $(PROJECT_DIR)/constraints/balaka_sfm.sdc

# synthesis
#
# The lanes are hardened and read as their Liberty cell, so only the top's own units are
# given. slang checks every module it reads, and the lane's RTL would need the macro's view.
TOP_UNITS = sfm_lane_pkg balaka_sfm sfm_verdict_buffer sfm_threshold_ctrl \
  sfm_epoch_timer sfm_slot_timer sfm_key_store sfm_reg_port sfm_reg_core sfm_reset_pipe sfm_reset_stage sfm_sync sfm_clock_gate
export VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SFM_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# the partition without its M5 and M6 obstructions, which detail_route.tcl lays down as blockages
# and lane_master.tcl gives back before fill
export ADDITIONAL_LEFS = $(LANE_VIEWS)/sfm_lane_flow.lef
export LANE_LEF = $(LANE_VIEWS)/sfm_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sfm_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/sfm_lane.gds
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at SS, hold at SS and FF, each with the lane's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/sfm_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/sfm_lane_fast.lib

# floorplan: floorplan.tcl sizes the box from the lane's outline
export DIE_AREA = 0 0 568.512 284.04
export CORE_AREA = 1.08 1.08 567.432 282.96
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
# Timing-driven global placement buffered 1,268 crossbar nets with 5,833 buffers between its
# rounds, and the placer then diverged (GPL-0305, top-x1). Repair after placement buffers them.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
# the fences named in setup.tcl move their units after global placement
export FENCES ?= 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
# improve_placement takes no notice of the padding: after it two padded cells had lost their free
# site (DPL-0312, then DPL-0011), so the legal placement is kept as it is
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
# The west channel holds the register block, the verdict buffers and the buffer trees of their
# own nets, 39% of its rows before padding, and the legalizer's default reach of 500 sites
# left 411 cells unplaced (DPL-0034, top-g7).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
# timing repair in every stage: a cloned clock gate left its enable net unbuffered across the die
export SKIP_GATE_CLONING = 1

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# the first pass misses setup by hundreds of ps on unfenced paths, so repair after global
# routing is left out
export SKIP_INCREMENTAL_REPAIR = 1

# routing
# ALLOW_CONGESTION=1 takes a pass that still overflows on to detailed routing
export ALLOW_CONGESTION ?= 0
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/detail_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/upper_layer_rc.tcl
