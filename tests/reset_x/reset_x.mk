RESET_X_DEFAULT_GOAL := $(.DEFAULT_GOAL)

RESET_X_BUILD := build/reset_x
RESET_X_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_MODELS := rtl/models/fakeregfile_128x64.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv
RESET_X_FAULT := rtl/sfm_verdict_buffer.sv

.PHONY: reset-x reset-x-bad

# Icarus cannot read the packages, so Yosys flattens the RTL into plain Verilog with the macro and
# the clock gate cell kept as instances of their models. Memories are mapped to flops without init
# values, so they start unknown like every other flop.
# $(1) output directory, $(2) RTL files
define reset_x_run
	mkdir -p $(1)
	$(PIN) yosys -q -l $(1)/yosys.log -p "read_slang --threads 2 --top balaka_sfm -I rtl $(2) $(RESET_X_MODELS) \
	  --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_L; hierarchy -top balaka_sfm; \
	  proc; flatten; memory; opt_clean; setparam -unset COLLISION_PATTERN t:fakeregfile_128x64; \
	  write_verilog -noattr $(1)/balaka_sfm.v; write_json $(1)/balaka_sfm.json"
	python3 tests/reset_x/flop_checks.py $(1)/balaka_sfm.json tests/reset_x/no_reset.txt $(1)/flop_checks.vh
	$(PIN) iverilog -g2012 -o $(1)/reset_x.vvp -I $(1) -s reset_x_tb tests/reset_x/reset_x_tb.sv $(1)/balaka_sfm.v \
	  $(RESET_X_MODELS) > $(1)/iverilog.log 2>&1 || { tail -n 20 $(1)/iverilog.log; exit 1; }
	$(PIN) vvp -n $(1)/reset_x.vvp > $(1)/reset_x.log 2>&1 || { tail -n 20 $(1)/reset_x.log; exit 1; }
	grep -v "^FAIL unknown flop" $(1)/reset_x.log
endef

reset-x:
	$(call reset_x_run,$(RESET_X_BUILD)/rtl,$(RESET_X_RTL))
	! grep -q "^FAIL" $(RESET_X_BUILD)/rtl/reset_x.log
	grep -qx "RESET-X PASS" $(RESET_X_BUILD)/rtl/reset_x.log

# the check must fail on a copy of the verdict buffer whose valid register has lost its reset
reset-x-bad:
	mkdir -p $(RESET_X_BUILD)/bad
	sed "/vrd_valid <= 1'b0;/d" $(RESET_X_FAULT) > $(RESET_X_BUILD)/bad/$(notdir $(RESET_X_FAULT))
	! cmp -s $(RESET_X_FAULT) $(RESET_X_BUILD)/bad/$(notdir $(RESET_X_FAULT))
	$(call reset_x_run,$(RESET_X_BUILD)/bad,$(filter-out $(RESET_X_FAULT),$(RESET_X_RTL)) $(RESET_X_BUILD)/bad/$(notdir $(RESET_X_FAULT)))
	grep -qx "RESET-X FAIL" $(RESET_X_BUILD)/bad/reset_x.log
	grep -q "^FAIL unknown output vrd<p>_valid" $(RESET_X_BUILD)/bad/reset_x.log

.DEFAULT_GOAL := $(RESET_X_DEFAULT_GOAL)
