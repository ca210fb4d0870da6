# keep the including makefile's default goal
CLOCK_REPORT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PROJECT_DIR ?= $(CURDIR)
BUILD ?= build
PLATFORM_COPY ?= $(BUILD)/platform/asap7
CORNER ?= slow
STA_BUILD ?= $(BUILD)/sta
STA ?= $(PIN) sta -no_init -no_splash -threads 1 -exit

# skew targets in ps, inside the partition and across the top
CLOCK_SKEW_sfm_lane = 80
CLOCK_SKEW_balaka_sfm = 100

# the top is measured flat, with every lane copy from the partition's final results
CLOCK_BLOCK_balaka_sfm = sfm_lane

# VARIANT_<block> names a block's flow variant where it differs from VARIANT
clock_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(or $(VARIANT_$(1)),$(VARIANT))

# skew and insertion of a block's final netlist at one corner (CORNER=slow or fast), from the
# flow's results unless NETLIST and SPEF name others
clock-report-%:
	mkdir -p $(STA_BUILD)
	CLOCK_CORNER=$(CORNER) CLOCK_DESIGN=$* CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_$*) CLOCK_SDC=$(PROJECT_DIR)/constraints/$*_func.sdc \
	CLOCK_NETLIST=$(or $(NETLIST),$(call clock_results,$*)/6_final.v) \
	CLOCK_SPEF=$(or $(SPEF),$(call clock_results,$*)/6_final.spef) \
	CLOCK_BLOCK=$(CLOCK_BLOCK_$*) \
	CLOCK_BLOCK_NETLIST=$(call clock_results,$(CLOCK_BLOCK_$*))/6_final.v \
	CLOCK_BLOCK_SPEF=$(call clock_results,$(CLOCK_BLOCK_$*))/6_final.spef \
	PLATFORM_DIR=$(PLATFORM_COPY) $(STA) $(PROJECT_DIR)/flow/clock_report.tcl > $(STA_BUILD)/clock_$*_$(CORNER).log 2>&1; \
	status=$$?; cat $(STA_BUILD)/clock_$*_$(CORNER).log; exit $$status

# both corners, each in its own session, failing at the end if either failed
clock-reports-%:
	status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-report-$* CORNER=$$corner || status=1; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(CLOCK_REPORT_DEFAULT_GOAL)
