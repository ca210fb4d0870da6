# hold repair on a routed block by delay cells, then incremental routing and the final files
# (ECO_DB: the routed database, default the block's 6_final.odb of VARIANT; ECO_OUT: the
# folder for the results; ECO_ROUNDS: rounds of delay cells)
ECO_ROUNDS ?= 8
# 0: no clock load moves and no lifted clock guides
ECO_CLOCK_LIFT ?= 1
# the routed partition holds +5.8 ps at FF, so the ECO repairs to a small margin only
ECO_HOLD_MARGIN ?= 5
ECO_INPUT = $(or $(ECO_DB),$(RESULTS)/6_final.odb)
ECO_RESULTS = $(or $(ECO_OUT),build/flow/$*/results/asap7/$*/eco_$(VARIANT))
ECO_BUILD = build/eco/$*_$(notdir $(ECO_RESULTS))

eco-route-%: platform
	mkdir -p $(ECO_BUILD)
	ECO_DB=$(ECO_INPUT) ECO_SPEF=$(dir $(ECO_INPUT))6_final.spef ECO_OUT=$(ECO_RESULTS) ECO_WORK=$(ECO_BUILD) \
	ECO_ROUNDS=$(ECO_ROUNDS) ECO_CLOCK_LIFT=$(ECO_CLOCK_LIFT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_THREADS=$(NUM_CORES) ECO_SETUP=flow/$*/setup.tcl SFM_SDC=constraints/$*.sdc \
	DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	FASTROUTE_TCL=$(PLATFORM_COPY)/rules/fastroute_$(if $(filter sfm_lane,$*),partition,top).tcl \
	PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD) flow/eco_route.tcl > $(ECO_BUILD)/eco_route.log 2>&1 \
	  || { grep "^eco: " $(ECO_BUILD)/eco_route.log; tail -n 30 $(ECO_BUILD)/eco_route.log; exit 1; }
	grep "^eco: \|^before \|^repaired \|^buffered \|^after " $(ECO_BUILD)/eco_route.log
	$(ORFS) do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	  OBJECTS_DIR=$(abspath $(ECO_BUILD)) LOG_DIR=$(abspath $(ECO_BUILD))
	mv $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	# the ECO changes no function, so the variant's synthesized netlist is its source's
	cp $(dir $(ECO_INPUT))1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
