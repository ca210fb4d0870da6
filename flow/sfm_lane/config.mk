export DESIGN_NAME = sfm_lane
export DESIGN_NICKNAME = sfm_lane
export PLATFORM = asap7
export PLATFORM_HOME = $(PROJECT_DIR)/build/platform
export RULE_LEVEL = partition

BLOCK_DIR = $(PROJECT_DIR)/flow/sfm_lane
export SFM_SDC = $(PROJECT_DIR)/constraints/sfm_lane.sdc

# synthesis
export VERILOG_FILES ?= $(filter-out $(PROJECT_DIR)/rtl/balaka_sfm.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SFM_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export GDS_ALLOW_EMPTY = fake.*

# corners: the flow repairs setup at SS and hold at both SS and FF, as sign-off judges them
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: floorplan.tcl replaces this outline by one sized from the netlist
export DIE_AREA = 0 0 91.8 114.48
export CORE_AREA = 1.08 1.08 90.72 113.4
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
# east: request pins on the east edge; south: every pin on the south edge (setup.tcl)
export LANE_PIN_PLAN ?= east
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
# the rows stop 1.08 um beside a macro for the escapes from its M4 pins and the padding of the
# flops that drive them
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export TNS_END_PERCENT = 100

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/setup.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/setup.tcl

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# flat timing at the top reads hold inside a partition 4 to 6 ps worse than the partition alone
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
