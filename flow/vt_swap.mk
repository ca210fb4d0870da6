# hold repair on a routed block by threshold voltage alone (flow/vt_swap.tcl): VT_DB, the routed
# database, default the block's 6_final.odb of VARIANT; results in the variant vt_VARIANT
VT_TARGET ?= 8
VT_SETUP_MARGIN ?= 15
VT_INPUT = $(or $(VT_DB),$(RESULTS)/6_final.odb)
VT_RESULTS = build/flow/$*/results/asap7/$*/vt_$(VARIANT)
VT_BUILD = build/vt/$*_vt_$(VARIANT)

vt-swap-%: platform
	mkdir -p $(VT_BUILD)
	VT_DB=$(VT_INPUT) VT_SPEF=$(basename $(VT_INPUT)).spef VT_OUT=$(VT_RESULTS) VT_WORK=$(VT_BUILD) \
	VT_TARGET=$(VT_TARGET) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) ECO_SETUP=flow/$*/setup.tcl SFM_SDC=constraints/$*.sdc \
	PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/vt_swap.tcl > $(VT_BUILD)/vt_swap.log 2>&1 \
	  || { grep "^vt swap: " $(VT_BUILD)/vt_swap.log; tail -n 30 $(VT_BUILD)/vt_swap.log; exit 1; }
	grep "^vt swap: " $(VT_BUILD)/vt_swap.log
	# the regular-Vt cells' LEF and GDS join the merge
	$(ORFS) do-klayout_tech do-klayout do-gds-merged ASAP7_USE_VT="LVT SLVT RVT" RESULTS_DIR=$(abspath $(VT_RESULTS)) \
	  OBJECTS_DIR=$(abspath $(VT_BUILD)) LOG_DIR=$(abspath $(VT_BUILD))
	mv $(VT_RESULTS)/6_1_merged.gds $(VT_RESULTS)/6_final.gds
	# the swap changes no function, so the variant's synthesized netlist is its source's
	cp $(dir $(VT_INPUT))1_2_yosys.v $(VT_RESULTS)/1_2_yosys.v
