PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
CPU_LIST ?= 0-5

export PROJECT_DIR FLOW_HOME

BLOCKS = sfm_lane balaka_sfm
PLATFORM_COPY = build/platform/asap7
PIN = taskset -c $(CPU_LIST)

# The kit's config.mk overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin: synthesis maps to DFFHQN, which is swapped to SDFH after the
# floorplan.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/flow/$* \
	NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/$*/results/asap7/$*/base
OPENROAD = $(PIN) openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: platform ci-flow clean-flow

-include model/model.mk

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/platform_rules.tcl
	mkdir -p build/platform
	RULES_PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/platform_rules.tcl

synth-%: platform
	$(ORFS) synth DONT_USE_CELLS="$(DONT_USE)"

floorplan-%: synth-%
	$(ORFS) floorplan DONT_USE_CELLS="$(DONT_USE)"

place-%: floorplan-%
	$(ORFS) place DONT_USE_CELLS="$(DONT_USE)"

cts-%: place-%
	$(ORFS) cts DONT_USE_CELLS="$(DONT_USE)"

grt-%: cts-%
	$(ORFS) grt DONT_USE_CELLS="$(DONT_USE)"

# the rule report and the floorplan check read the newest database of a block
rules-%:
	RULE_DB=$(or $(DB),$(lastword $(sort $(wildcard $(RESULTS)/[2-6]_*.odb)))) RULE_LEVEL=$(if $(filter sfm_lane,$*),partition,top) \
	PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/rule_report.tcl

check-floorplan-%:
	CHECK_DB=$(or $(DB),$(RESULTS)/3_place.odb) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/check_floorplan.tcl

# an ECO round on a saved database, with the edits in ECO_EDITS (a Tcl file) if given
eco-%:
	ECO_DB=$(or $(DB),$(RESULTS)/3_place.odb) ECO_OUT=$(or $(OUT),build/flow/$*/eco.odb) SFM_SDC=constraints/$*.sdc \
	DONT_USE_CELLS="$(DONT_USE)" PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/$*/eco.tcl

timing-%:
	TIMING_DB=$(or $(DB),$(RESULTS)/3_place.odb) TIMING_SDC=$(or $(SDC),constraints/$*.sdc) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/timing_report.tcl

ir-%:
	IR_DB=$(or $(DB),$(RESULTS)/3_place.odb) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/$*/ir_drop.tcl

# CI: the partition through global placement, then its checks
CI_DB = build/flow/sfm_lane/results/asap7/sfm_lane/base/3_3_place_gp.odb

ci-flow: ci-place-sfm_lane
	CI_DB=$(CI_DB) CI_SDC=constraints/sfm_lane.sdc PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/ci_check.tcl
	$(MAKE) --no-print-directory check-floorplan-sfm_lane DB=$(CI_DB)
	$(MAKE) --no-print-directory rules-sfm_lane DB=$(CI_DB)

ci-place-%: synth-%
	$(ORFS) 3_3_place_gp DONT_USE_CELLS="$(DONT_USE)"

clean-flow:
	rm -rf build/flow build/platform

# the partition's abstract for the top: LEF and one timing view a corner, each in its own
# session, from the newest placed or clock-tree database of sfm_lane
LANE_RESULTS = build/flow/sfm_lane/results/asap7/sfm_lane/base
LANE_ABSTRACT = build/flow/lane_abstract
LANE_DB = $(firstword $(wildcard $(LANE_RESULTS)/4_cts.odb) $(LANE_RESULTS)/3_place.odb)

.PHONY: lane-abstract

lane-abstract: platform
	mkdir -p $(LANE_ABSTRACT)
	for corner in slow typical fast; do \
	  ABSTRACT_DB=$(or $(DB),$(LANE_DB)) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  ABSTRACT_SDC=constraints/sfm_lane.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(OPENROAD) flow/balaka_sfm/abstract.tcl || exit 1; \
	done
