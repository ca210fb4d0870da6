SCAN_SHIFT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SCAN_BUILD := build/scan_shift
SCAN_LANE_NETLIST := build/flow/sfm_lane/results/asap7/sfm_lane/$(VARIANT)/6_final.v
SCAN_NETLIST = $(or $(NETLIST),$(SCAN_LANE_NETLIST))
SCAN_TOP ?= sfm_lane
SCAN_CLOCKS ?= clk
SCAN_IN ?= scan_in
SCAN_OUT ?= scan_out
SCAN_ENABLE ?= scan_en
SCAN_TEST_MODE ?= test_mode
SCAN_JOBS ?= 2
SCAN_LIBRARY = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := rtl/models/fakeregfile_128x64.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv

.PHONY: scan-shift scan-shift-bad

# The netlist builds in about a minute at -O0 against six at the default -Os, and a shift through
# the lane runs in well under a second either way.
# $(1) output directory, $(2) netlists, $(3) top
define scan_shift_chains
python3 tests/scan_shift/scan_chains.py $(foreach file,$(2),--netlist $(file)) --top $(3) \
	  $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) \
	  --scan-enable $(SCAN_ENABLE) --test-mode $(SCAN_TEST_MODE) --library $(SCAN_LIBRARY) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(1)
endef

define scan_shift_run
	$(PIN) verilator --binary --timing -j $(SCAN_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb \
	  -I$(1) --Mdir $(1)/obj $(1)/cells.v $(SCAN_MODELS) $(2) $(1)/scan_shift_dut.sv tests/scan_shift/scan_shift_tb.sv \
	  > $(1)/verilator.log 2>&1 || { tail -n 20 $(1)/verilator.log; exit 1; }
	$(PIN) $(1)/obj/Vscan_shift_tb > $(1)/scan_shift.log 2>&1 || { tail -n 20 $(1)/scan_shift.log; exit 1; }
	grep -v "^- " $(1)/scan_shift.log
endef

scan-shift:
	$(call scan_shift_chains,$(SCAN_BUILD)/$(SCAN_TOP),$(SCAN_NETLIST),$(SCAN_TOP))
	$(call scan_shift_run,$(SCAN_BUILD)/$(SCAN_TOP),$(SCAN_NETLIST))
	! grep -q "^FAIL" $(SCAN_BUILD)/$(SCAN_TOP)/scan_shift.log
	grep -qx "SCAN-SHIFT PASS" $(SCAN_BUILD)/$(SCAN_TOP)/scan_shift.log

# Two copies of the lane's netlist must fail. With the scan inputs of two flops swapped the chain
# trace must reject the netlist, and with one flop's scan enable tied low the shift must fail.
scan-shift-bad:
	mkdir -p $(SCAN_BUILD)/swap_si $(SCAN_BUILD)/tie_se
	python3 tests/scan_shift/break_netlist.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/swap_si/sfm_lane.v swap-si
	! $(call scan_shift_chains,$(SCAN_BUILD)/swap_si,$(SCAN_BUILD)/swap_si/sfm_lane.v,sfm_lane) \
	  > $(SCAN_BUILD)/swap_si/scan_chains.log 2>&1
	cat $(SCAN_BUILD)/swap_si/scan_chains.log
	grep -q "^scan_chains: " $(SCAN_BUILD)/swap_si/scan_chains.log
	python3 tests/scan_shift/break_netlist.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/tie_se/sfm_lane.v tie-se
	$(call scan_shift_chains,$(SCAN_BUILD)/tie_se,$(SCAN_BUILD)/tie_se/sfm_lane.v,sfm_lane)
	$(call scan_shift_run,$(SCAN_BUILD)/tie_se,$(SCAN_BUILD)/tie_se/sfm_lane.v)
	grep -qx "SCAN-SHIFT FAIL" $(SCAN_BUILD)/tie_se/scan_shift.log
	grep -q "^FAIL chain" $(SCAN_BUILD)/tie_se/scan_shift.log

.DEFAULT_GOAL := $(SCAN_SHIFT_DEFAULT_GOAL)
