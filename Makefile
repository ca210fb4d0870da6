PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
CPU_LIST ?= 0-5
VARIANT ?= base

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
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/$*/results/asap7/$*/$(VARIANT)
OPENROAD = $(PIN) openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: platform ci-flow clean-flow

-include model/model.mk
include tests/reset_x/reset_x.mk tests/scan_shift/scan_shift.mk
include flow/clock_report.mk flow/flat_timing.mk flow/eco_route.mk flow/vt_swap.mk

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

route-%: grt-%
	$(ORFS) route DONT_USE_CELLS="$(DONT_USE)"

final-%: route-% lane-master-%
	$(ORFS) finish DONT_USE_CELLS="$(DONT_USE)"

# The top routes on the partition's flow LEF and takes the hand-off master back before fill
# (flow/balaka_sfm/lane_master.tcl). 5_route.odb is rewritten once after each route, then checked
# in a session of its own, with the constraints compared on both databases.
LANE_MASTER_WORK = build/flow/$*/objects/asap7/$*/$(VARIANT)/lane_master
LANE_MASTER_LOG = build/flow/$*/logs/asap7/$*/$(VARIANT)/5_4_lane_master.log
LANE_MASTER = LANE_LEF=$(LANE_ABSTRACT)/sfm_lane.lef PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/balaka_sfm/lane_master.tcl

lane-master-%: route-%
	@$(MAKE) --no-print-directory lane-master-step-$* VARIANT=$(VARIANT)

# the swap alone, on a variant whose earlier stages ran by step-% (a variant made by relef-%)
lane-master-step-%: platform
	@if [ "$*" != balaka_sfm ]; then exit 0; fi; \
	if [ $(RESULTS)/5_route.lane_master -nt $(RESULTS)/5_route.odb ]; then \
	  echo "lane master: $(RESULTS)/5_route.odb carries the hand-off master"; exit 0; fi; \
	mkdir -p $(LANE_MASTER_WORK) $(dir $(LANE_MASTER_LOG)); rm -f $(LANE_MASTER_WORK)/*; \
	libs="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	sdc() { LANE_MASTER_STEP=sdc LANE_MASTER_DB=$$1 LANE_MASTER_LIBS="$$libs" LANE_MASTER_SDC=$(RESULTS)/5_route.sdc \
	  LANE_MASTER_SDC_OUT=$$2 $(LANE_MASTER); }; \
	{ LANE_MASTER_STEP=swap LANE_MASTER_DB=$(RESULTS)/5_route.odb LANE_MASTER_OUT=$(LANE_MASTER_WORK)/5_route.odb \
	    LANE_MASTER_INVENTORY=$(LANE_MASTER_WORK)/inventory.txt $(LANE_MASTER) \
	  && if [ -f $(LANE_MASTER_WORK)/5_route.odb ]; then \
	    LANE_MASTER_STEP=check LANE_MASTER_DB=$(LANE_MASTER_WORK)/5_route.odb LANE_MASTER_INVENTORY=$(LANE_MASTER_WORK)/inventory.txt \
	      $(LANE_MASTER) \
	    && sdc $(RESULTS)/5_route.odb $(LANE_MASTER_WORK)/routed.sdc && sdc $(LANE_MASTER_WORK)/5_route.odb $(LANE_MASTER_WORK)/handoff.sdc \
	    && { cmp $(LANE_MASTER_WORK)/routed.sdc $(LANE_MASTER_WORK)/handoff.sdc && echo "lane master: the constraints read the same on both databases"; } \
	    && mv $(LANE_MASTER_WORK)/5_route.odb $(RESULTS)/5_route.odb; \
	  fi; } > $(LANE_MASTER_LOG) 2>&1 \
	  || { grep "^lane master\|^  \|LANE MASTER\|rror" $(LANE_MASTER_LOG); echo "lane master: failed, see $(LANE_MASTER_LOG)"; exit 1; }; \
	grep "^lane master\|^  \|LANE MASTER" $(LANE_MASTER_LOG); \
	touch $(RESULTS)/5_route.lane_master

# flow steps on a variant's saved databases, with no rebuild of earlier stages (STEP, for example
# do-5_1_grt, or do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
step-%: platform
	$(ORFS) $(STEP) DONT_USE_CELLS="$(DONT_USE)"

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

# nets of the global route that cross a vertical cut (CUT_X, um), by band of y and layer, and the
# units at their ends (guides of VARIANT, or GUIDE and DB; the bands are those of the top's slots)
CUT_X ?= 170
CUT_BANDS ?= south:0:11.968 south_row:11.968:136.708 middle:136.708:147.648 north_row:147.648:272.388 north:272.388:284.04
CUT_DIR = build/route_cut/$*_$(VARIANT)

route-cut-%:
	python3 flow/route_cut.py $(or $(GUIDE),$(RESULTS)/route.guide) --x $(CUT_X) $(addprefix --band ,$(CUT_BANDS)) --nets $(CUT_DIR)
	CUT_DB=$(or $(DB),$(RESULTS)/5_1_grt.odb) CUT_NETS=$(CUT_DIR) $(OPENROAD) flow/route_cut.tcl

# overflow of a global route's congestion report (REPORT, else the variant's own) by band of y and
# column of x, with the bands of the route cut
congestion-bands-%:
	python3 flow/congestion_bands.py $(or $(REPORT),build/flow/$*/reports/asap7/$*/$(VARIANT)/congestion.rpt) $(addprefix --band ,$(CUT_BANDS))

# global routing of a saved top database (DB) with the top's router settings, no extra
# iterations unless ITERATIONS is given (LANE_LINES=master: the partition M6 lines in its master);
# DETACH and DETACH_UNITS take buses or units out of the route (flow/global_route_probe.tcl)
grt-probe: platform
	PROBE_DB=$(DB) PROBE_DETACH="$(DETACH)" PROBE_DETACH_UNITS="$(DETACH_UNITS)" PROBE_ITERATIONS=$(or $(ITERATIONS),0) PROBE_REPORT=$(or $(REPORT),build/flow/balaka_sfm/grt_probe.rpt) \
	FASTROUTE_TCL=$(PLATFORM_COPY)/rules/fastroute_top.tcl PRE_GLOBAL_ROUTE_TCL=flow/balaka_sfm/global_route.tcl \
	LANE_LEF=$(or $(LANE_LEF),$(LANE_ABSTRACT)/sfm_lane.lef) PROBE_LANE_LINES=$(LANE_LINES) LANE_M6_ADJUSTMENT=$(LANE_M6) ALLOW_CONGESTION=0 PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/global_route_probe.tcl

# a saved top database (SRC, a variant's 4_cts.odb) read again with the partition's flow LEF of
# LANE_ABSTRACT into the variant VARIANT, with the SDC beside it, for do-5_1_grt of that variant
relef-%: platform
	mkdir -p $(RESULTS) build/relef
	RELEF_STEP=def RELEF_SRC=$(SRC) RELEF_DEF=build/relef/$(VARIANT).def $(OPENROAD) flow/balaka_sfm/relef.tcl
	RELEF_STEP=db RELEF_DEF=build/relef/$(VARIANT).def RELEF_LANE_LEF=$(LANE_ABSTRACT)/sfm_lane_flow.lef \
	RELEF_DST=$(RESULTS)/4_cts.odb PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/balaka_sfm/relef.tcl
	cp $(basename $(SRC)).sdc $(RESULTS)/4_cts.sdc
	rm build/relef/$(VARIANT).def

# CI: the partition through global placement, then its checks
CI_DB = build/flow/sfm_lane/results/asap7/sfm_lane/$(VARIANT)/3_3_place_gp.odb

ci-flow: ci-place-sfm_lane
	CI_DB=$(CI_DB) CI_SDC=constraints/sfm_lane.sdc PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/ci_check.tcl
	$(MAKE) --no-print-directory check-floorplan-sfm_lane DB=$(CI_DB)

ci-place-%: synth-%
	$(ORFS) 3_3_place_gp DONT_USE_CELLS="$(DONT_USE)"

clean-flow:
	rm -rf build/flow build/platform

# the partition's abstract for the top: LEF and one timing view a corner, each in its own
# session, from the newest routed, clock-tree or placed database of sfm_lane
LANE_RESULTS = build/flow/sfm_lane/results/asap7/sfm_lane/$(VARIANT)
LANE_ABSTRACT = build/flow/lane_abstract
LANE_DB = $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/4_cts.odb) $(LANE_RESULTS)/3_place.odb)

.PHONY: lane-abstract

lane-abstract: platform
	mkdir -p $(LANE_ABSTRACT)
	for corner in slow typical fast; do \
	  ABSTRACT_DB=$(or $(DB),$(LANE_DB)) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  ABSTRACT_SDC=constraints/sfm_lane.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(OPENROAD) flow/balaka_sfm/abstract.tcl || exit 1; \
	done
	ABSTRACT_DB=$(or $(DB),$(LANE_DB)) ABSTRACT_DIR=$(LANE_ABSTRACT) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/balaka_sfm/lane_power.tcl
	gds=$(basename $(or $(DB),$(LANE_DB))).gds; if [ -f $$gds ]; then cp $$gds $(LANE_ABSTRACT)/sfm_lane.gds; fi

# the top's hand-off views: LEF and one timing view a corner, each in its own session, beside
# its netlist, SPEF, SDC and GDS, and the partition's views
TOP_VIEWS = build/handoff

.PHONY: handoff

handoff: platform
	mkdir -p $(TOP_VIEWS)/balaka_sfm $(TOP_VIEWS)/sfm_lane
	for corner in slow typical fast; do \
	  VIEWS_DB=$(or $(DB),$(TOP_RESULTS)/6_final.odb) VIEWS_CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS)/balaka_sfm \
	  VIEWS_SDC=constraints/balaka_sfm_func.sdc LANE_VIEWS=$(LANE_ABSTRACT) PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(OPENROAD) flow/balaka_sfm/views.tcl || exit 1; \
	done
	top=$(basename $(or $(DB),$(TOP_RESULTS)/6_final.odb)); for suffix in v spef sdc gds; do cp $$top.$$suffix $(TOP_VIEWS)/balaka_sfm/balaka_sfm.$$suffix; done
	cp $(LANE_ABSTRACT)/sfm_lane.lef $(LANE_ABSTRACT)/sfm_lane_*.lib $(LANE_ABSTRACT)/sfm_lane.gds $(TOP_VIEWS)/sfm_lane/
	lane=$(basename $(or $(LANE_DB_FINAL),$(LANE_ECO)/6_final.odb)); for suffix in v spef sdc; do cp $$lane.$$suffix $(TOP_VIEWS)/sfm_lane/sfm_lane.$$suffix; done

# tests: unit benches, the reference model and the documents
UNIT = build/unit
VERILATE = $(PIN) verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
UNIT_MODELS = rtl/models/fakeregfile_128x64.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv
LANE_RTL = rtl/sfm_h3_pkg.sv rtl/sfm_lane_pkg.sv $(filter-out rtl/sfm_h3_pkg.sv rtl/sfm_lane_pkg.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/sfm_lane.json'))['files']))"))
BANK_RTL = rtl/sfm_bank.sv rtl/sfm_bank_row.sv rtl/sfm_bank_sweep.sv rtl/sfm_mode_table.sv rtl/sfm_counter_ram.sv rtl/sfm_clock_gate.sv
TOP_UNIT_RTL = rtl/sfm_lane_pkg.sv rtl/sfm_request_arbiter.sv rtl/sfm_capture_buffer.sv rtl/sfm_verdict_buffer.sv rtl/sfm_reg_port.sv \
	rtl/sfm_reg_core.sv rtl/sfm_reset_pipe.sv rtl/sfm_reset_stage.sv rtl/sfm_slot_timer.sv rtl/sfm_epoch_timer.sv rtl/sfm_key_store.sv \
	rtl/sfm_threshold_ctrl.sv rtl/sfm_sync.sv rtl/sfm_clock_gate.sv
PASSED = ! grep -q "BENCH FAIL" $(UNIT)/$@.log && grep -v "^- " $(UNIT)/$@.log | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 20 $(UNIT)/$@.log; echo "$@: no BENCH PASS"; exit 1; }

.PHONY: test test-bank test-lane test-lane-four test-top-units test-model test-docs

test: test-bank test-lane test-lane-four test-top-units test-model test-docs reset-x

test-bank:
	mkdir -p $(UNIT)
	$(VERILATE) -Irtl $(BANK_RTL) $(UNIT_MODELS) tests/unit/sfm_bank_tb.sv --top-module sfm_bank_tb --Mdir $(UNIT)/bank > $(UNIT)/bank.build.log 2>&1 || { tail -n 30 $(UNIT)/bank.build.log; exit 1; }
	$(UNIT)/bank/Vsfm_bank_tb +seed=1 > $(UNIT)/$@.log 2>&1; $(PASSED)

test-lane:
	mkdir -p $(UNIT)
	$(VERILATE) +define+SFM_LANE_TB_ENGINES -Irtl $(LANE_RTL) $(UNIT_MODELS) tests/unit/sfm_lane_tb.sv --top-module sfm_lane_tb --Mdir $(UNIT)/lane > $(UNIT)/lane.build.log 2>&1 || { tail -n 30 $(UNIT)/lane.build.log; exit 1; }
	$(UNIT)/lane/Vsfm_lane_tb > $(UNIT)/$@.log 2>&1; $(PASSED)

# the lane with four SipHash engines, a record every 5 cycles
test-lane-four:
	mkdir -p $(UNIT)
	$(VERILATE) +define+SFM_LANE_TB_FOUR_ENGINES -Irtl $(LANE_RTL) $(UNIT_MODELS) tests/unit/sfm_lane_tb.sv --top-module sfm_lane_tb --Mdir $(UNIT)/lane_four > $(UNIT)/lane_four.build.log 2>&1 || { tail -n 30 $(UNIT)/lane_four.build.log; exit 1; }
	$(UNIT)/lane_four/Vsfm_lane_tb > $(UNIT)/$@.log 2>&1; $(PASSED)

test-top-units:
	mkdir -p $(UNIT)
	$(VERILATE) -Irtl $(TOP_UNIT_RTL) tests/unit/models/ICGx1_ASAP7_75t_L.sv tests/unit/sfm_top_units_tb.sv --top-module sfm_top_units_tb --Mdir $(UNIT)/top > $(UNIT)/top.build.log 2>&1 || { tail -n 30 $(UNIT)/top.build.log; exit 1; }
	$(UNIT)/top/Vsfm_top_units_tb +seed=1 > $(UNIT)/$@.log 2>&1; $(PASSED)

test-model:
	python3 model/test_model.py

test-docs:
	for doc in doc/*.rst; do python3 -m docutils --halt=warning $$doc > /dev/null || exit 1; done

# equivalence of a unit with an earlier version of it, in $(FORMAL)/NAME
# With EQUIV_BAD=1 the proof runs on a copy with a planted fault, and the target must fail.
FORMAL = build/formal
EQUIV_DIR = $(FORMAL)/$*$(if $(EQUIV_BAD),_bad)
EQUIV_MODULE = $(EQUIV_MODULE_$*)
EQUIV_REFERENCE = tests/cases/formal
EQUIV_FILES = rtl/sfm_clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv tests/formal/$(EQUIV_MODULE)_equiv.sv \
	tests/formal/$(EQUIV_MODULE)_equiv.sby

# bank arbiter against 111d910; the fault takes the picked index from the present slot contents
EQUIV_MODULE_arbiter = sfm_request_arbiter
EQUIV_BASE_arbiter = 111d910
EQUIV_FAULT_arbiter = s/request_index\[i\] & {36{take_request}}/slot_index[i] \& {36{take_request}}/

# threshold controller against c5d4a81, which compared the window count with WINDOW, where
# WINDOW is written only while it is 0; the fault ends each window a cycle early
EQUIV_MODULE_threshold = sfm_threshold_ctrl
EQUIV_BASE_threshold = c5d4a81
EQUIV_FAULT_threshold = s/window_end <= window_left == 32'd2/window_end <= window_left == 32'd3/

# slot and epoch timers against c5d4a81, where a nonzero period is written only while the period
# is 0; the faults end each period a cycle early
EQUIV_MODULE_slot = sfm_slot_timer
EQUIV_BASE_slot = c5d4a81
EQUIV_FAULT_slot = s/slot_end <= remaining == 32'd2/slot_end <= remaining == 32'd3/

EQUIV_MODULE_epoch = sfm_epoch_timer
EQUIV_BASE_epoch = c5d4a81
EQUIV_FAULT_epoch = s/epoch_end <= remaining == 32'd2/epoch_end <= remaining == 32'd3/

# every proof, then each on its planted fault, which must fail
EQUIV_UNITS = arbiter threshold slot epoch

equiv:
	for unit in $(EQUIV_UNITS); do $(MAKE) --no-print-directory equiv-$$unit || exit 1; done
	for unit in $(EQUIV_UNITS); do \
	  ! $(MAKE) --no-print-directory equiv-$$unit EQUIV_BAD=1 && grep -q "^FAIL " $(FORMAL)/$${unit}_bad/*_equiv/status || \
	    { echo "equiv: the fault in $$unit was not found"; exit 1; }; \
	done

equiv-%:
	test -n "$(EQUIV_MODULE)" || { echo "$@: no unit $*"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	grep -q "^module $(EQUIV_MODULE)_old (" $(EQUIV_REFERENCE)/$(EQUIV_MODULE)_old.sv
	cp $(EQUIV_FILES) $(EQUIV_REFERENCE)/$(EQUIV_MODULE)_old.sv $(EQUIV_DIR)/
	sed "$(if $(EQUIV_BAD),$(EQUIV_FAULT_$*))" rtl/$(EQUIV_MODULE).sv > $(EQUIV_DIR)/$(EQUIV_MODULE).sv
	$(if $(EQUIV_BAD),! cmp -s rtl/$(EQUIV_MODULE).sv $(EQUIV_DIR)/$(EQUIV_MODULE).sv)
	cd $(EQUIV_DIR) && { $(PIN) sby -f $(EQUIV_MODULE)_equiv.sby > sby.log 2>&1; grep -E "summary:|DONE" sby.log || tail -n 20 sby.log; }
	grep -q "^PASS " $(EQUIV_DIR)/$(EQUIV_MODULE)_equiv/status || { echo "$@: no PASS from sby"; exit 1; }

# The earlier versions are kept in the checkout, so that the proofs need no history. This
# target writes them again from git.
formal-references:
	mkdir -p $(EQUIV_REFERENCE)
	for pair in $(foreach unit,$(EQUIV_UNITS),$(EQUIV_MODULE_$(unit)):$(EQUIV_BASE_$(unit))); do \
	  module=$${pair%:*}; base=$${pair#*:}; \
	  { echo "// written by make formal-references from rtl/$$module.sv of $$base"; \
	    git show $$base:rtl/$$module.sv | sed "s/^module $$module (/module $${module}_old (/"; } > $(EQUIV_REFERENCE)/$${module}_old.sv || exit 1; \
	done

# layout picture of a block's newest placed database, one colour for each top-level unit
picture-%:
	mkdir -p build/picture
	PICTURE_DB=$(or $(DB),$(RESULTS)/3_place.odb) PICTURE_BOXES=build/picture/$*.boxes $(OPENROAD) flow/picture.tcl
	PICTURE_BOXES=build/picture/$*.boxes PICTURE_PNG=$(or $(PNG),doc/images/$*_place.png) $(PYTHON_EXE) flow/picture.py

# the final report's routing image of a variant, scaled down for the README (ImageMagick)
route-picture-%:
	convert build/flow/$*/reports/asap7/$*/$(VARIANT)/final_routing.webp.png -resize 800x -strip -colors 32 \
	  $(or $(PNG),doc/images/$*_route.png)

# the top's timing on the partition's views, the use of its channels and a picture of the layout
TOP_RESULTS = build/flow/balaka_sfm/results/asap7/balaka_sfm/$(VARIANT)

.PHONY: top-report

top-report:
	REPORT_DB=$(or $(DB),$(lastword $(sort $(wildcard $(TOP_RESULTS)/[2-6]_*.odb)))) SFM_SDC=constraints/balaka_sfm.sdc \
	REPORT_IMAGE=$(or $(IMAGE),build/flow/balaka_sfm/layout.png) QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_COPY) \
	$(OPENROAD) flow/balaka_sfm/report_place.tcl

# Sign-off: every level from a clean checkout to GDS with the partition's Vt swap, the sign-off
# command at both levels and the project's own checks. A failing check does not stop the
# others; the target fails at the end if any did.
SIGNOFF_JOBS ?= 8
LANE_ECO = build/flow/sfm_lane/results/asap7/sfm_lane/vt_$(VARIANT)

.PHONY: signoff

signoff:
	$(MAKE) final-sfm_lane
	$(MAKE) vt-swap-sfm_lane
	$(MAKE) lane-abstract DB=$(LANE_ECO)/6_final.odb
	$(MAKE) final-balaka_sfm
	failed=""; \
	signoff run signoff/sfm_lane.toml -D variant=vt_$(VARIANT) -j $(SIGNOFF_JOBS) || failed="$$failed sign-off:sfm_lane"; \
	signoff run signoff/balaka_sfm.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) || failed="$$failed sign-off:balaka_sfm"; \
	for check in "scan-shift NETLIST=$(LANE_ECO)/6_final.v" \
	  "scan-shift NETLIST='$(TOP_RESULTS)/6_final.v $(LANE_ECO)/6_final.v' SCAN_TOP=balaka_sfm SCAN_CLOCKS='clk reg_clk'" reset-x \
	  "clock-reports-sfm_lane VARIANT_sfm_lane=vt_$(VARIANT)" "clock-reports-balaka_sfm VARIANT_sfm_lane=vt_$(VARIANT)" \
	  "flat-timing CORNER=slow VARIANT_sfm_lane=vt_$(VARIANT)" "flat-timing CORNER=fast VARIANT_sfm_lane=vt_$(VARIANT)" \
	  "rules-sfm_lane DB=$(LANE_ECO)/6_final.odb" "rules-balaka_sfm DB=$(TOP_RESULTS)/6_final.odb" \
	  "check-floorplan-sfm_lane DB=$(LANE_ECO)/6_final.odb"; do \
	  eval $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
