# keep the including makefile's default goal
FLAT_TIMING_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PROJECT_DIR ?= $(CURDIR)
BUILD ?= build
PLATFORM_COPY ?= $(BUILD)/platform/asap7
CORNER ?= slow
STA_BUILD ?= $(BUILD)/sta
STA ?= $(PIN) sta -no_init -no_splash -threads 1 -exit

FLAT_TOP_RESULTS = $(BUILD)/flow/balaka_sfm/results/asap7/balaka_sfm/$(or $(VARIANT_balaka_sfm),$(VARIANT))
FLAT_LANE_RESULTS = $(BUILD)/flow/sfm_lane/results/asap7/sfm_lane/$(or $(VARIANT_sfm_lane),$(VARIANT))

# ESTIMATE=1 times the placed top on wires estimated from its placement, and never passes
ifeq ($(ESTIMATE),1)
FLAT_TOP_NETLIST = $(STA_BUILD)/top_place.v
FLAT_TOP_SPEF = $(STA_BUILD)/top_place.spef
FLAT_TOP_FILES = $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST = $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF = $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_FILES =
endif

.PHONY: flat-timing

# setup and hold of the top with every lane copy flat, at one corner (CORNER=slow or fast)
flat-timing: $(FLAT_TOP_FILES)
	mkdir -p $(STA_BUILD)
	FLAT_CORNER=$(CORNER) FLAT_ESTIMATE=$(ESTIMATE) FLAT_SDC=$(PROJECT_DIR)/constraints/balaka_sfm_func.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BLOCK_NETLIST=$(FLAT_LANE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(FLAT_LANE_RESULTS)/6_final.spef \
	PLATFORM_DIR=$(PLATFORM_COPY) $(STA) $(PROJECT_DIR)/flow/flat_timing.tcl > $(STA_BUILD)/flat_$(CORNER).log 2>&1; \
	status=$$?; cat $(STA_BUILD)/flat_$(CORNER).log; exit $$status

# the placed top's netlist and its wires as estimated from the placement
define FLAT_TOP_ESTIMATE
foreach library [glob $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $$library
}
read_db $(FLAT_TOP_RESULTS)/3_place.odb
write_verilog $(STA_BUILD)/top_place.v
source $(PLATFORM_COPY)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $(STA_BUILD)/top_place.spef
endef
export FLAT_TOP_ESTIMATE

$(STA_BUILD)/top_place.v $(STA_BUILD)/top_place.spef &: $(FLAT_TOP_RESULTS)/3_place.odb
	mkdir -p $(STA_BUILD)
	printf '%s\n' "$$FLAT_TOP_ESTIMATE" | $(PIN) openroad -no_init -no_splash -threads 1 -exit /dev/stdin > $(STA_BUILD)/top_place.log 2>&1 \
	  || { tail -n 20 $(STA_BUILD)/top_place.log; rm -f $(STA_BUILD)/top_place.v $(STA_BUILD)/top_place.spef; exit 1; }

.DEFAULT_GOAL := $(FLAT_TIMING_DEFAULT_GOAL)
