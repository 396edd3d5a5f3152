# HAND-OFF VIEWS
BUILD         ?= build/flow
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
CHIP_TEMPLATE ?= constraints/dpd_top_chip.sdc
CHIP_SDC      ?= $(VIEWS_DIR)/dpd_top_chip.sdc
STA           ?= sta
VIEW_CORNERS  := slow typ fast

FINAL          = $(BUILD)/final
FLOW_OUTPUTS  := final.odb final.gds final.spef final_slow.spef final_fast.spef
FLOW_STAMP     = $(VIEWS_DIR)/flow_outputs.txt

STDCELL_PVT.slow := slow_1p08V_125C
STDCELL_PVT.typ  := typ_1p20V_25C
STDCELL_PVT.fast := fast_1p32V_m40C
SRAM_PVT.slow    := slow_1p08V_125C
SRAM_PVT.typ     := typ_1p20V_25C
SRAM_PVT.fast    := fast_1p32V_m55C

corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(STDCELL_PVT.$(1)).lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_PVT.$(1)).lib)

PHYSICAL_VIEWS := $(addprefix $(VIEWS_DIR)/,dpd_top.lef dpd_top.v dpd_top_pg.v dpd_top_pins.txt)
TIMING_VIEWS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dpd_top_$(corner)_max.lib $(VIEWS_DIR)/dpd_top_$(corner)_min.lib)
SPEF_VIEWS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dpd_top_$(corner).spef)
CLOCK_REPORTS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dpd_top_$(corner)_clocks.txt)

.PHONY: views check-views-lef check-views-timing FORCE

views: $(VIEWS_DIR)/dpd_top.gds $(PHYSICAL_VIEWS) $(SPEF_VIEWS) $(VIEWS_DIR)/dpd_top_chip.sdc $(TIMING_VIEWS)

# The views see the flow's outputs only through this list of their sizes and dates, so that no view names a
# target of the flow and make views can never start it. The list is rewritten only when an output changes.
$(FLOW_STAMP): FORCE
	@mkdir -p $(VIEWS_DIR)
	@cd $(BUILD) && stat -c "%n %s %Y" $(FLOW_OUTPUTS) > $(abspath $@).new \
	    || (rm -f $(abspath $@).new; echo "$(BUILD) lacks the flow's final outputs: run make finish"; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/dpd_top.gds: $(FLOW_STAMP)
	cp $(FINAL).gds $@

# One session writes the LEF, both netlists and the pin order.
$(PHYSICAL_VIEWS) &: $(FLOW_STAMP) scripts/views/physical.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) \
	    /usr/bin/time -f "physical views: %e s, %M kB" -o $(VIEWS_DIR)/logs/physical.time \
	    $(OPENROAD) -no_init -no_splash -exit scripts/views/physical.tcl > $(VIEWS_DIR)/logs/physical.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/logs/physical.log; exit 1)
	@cat $(VIEWS_DIR)/logs/physical.time

# The typical SPEF is the flow's extraction as written, and the slow and fast ones are its scaled copies.
$(VIEWS_DIR)/dpd_top_slow.spef: $(FLOW_STAMP)
	cp $(FINAL)_slow.spef $@

$(VIEWS_DIR)/dpd_top_typ.spef: $(FLOW_STAMP)
	cp $(FINAL).spef $@

$(VIEWS_DIR)/dpd_top_fast.spef: $(FLOW_STAMP)
	cp $(FINAL)_fast.spef $@

# CHIP SDC
# The clock arrivals are measured in a session of their own at each corner, because the timing model must be
# written before anything is timed in its session.
$(VIEWS_DIR)/dpd_top_%_clocks.txt: $(VIEWS_DIR)/dpd_top.v $(VIEWS_DIR)/dpd_top_%.spef $(CHIP_TEMPLATE) \
    scripts/views/clock_arrival.tcl scripts/views/clock_sinks.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	env CORNER=$* LIBERTY="$(call corner_libs,$*)" TEMPLATE=$(CHIP_TEMPLATE) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
	    OUT=$@ /usr/bin/time -f "clock arrival $*: %e s, %M kB" -o $(VIEWS_DIR)/logs/clock_arrival_$*.time \
	    $(STA) -no_init -no_splash -exit scripts/views/clock_arrival.tcl > $(VIEWS_DIR)/logs/clock_arrival_$*.log 2>&1 \
	    || (rm -f $@; tail -20 $(VIEWS_DIR)/logs/clock_arrival_$*.log; exit 1)
	@cat $@
	@cat $(VIEWS_DIR)/logs/clock_arrival_$*.time

$(VIEWS_DIR)/dpd_top_chip.sdc: $(CHIP_TEMPLATE) $(CLOCK_REPORTS) scripts/views/chip_sdc.py
	python3 scripts/views/chip_sdc.py $(CHIP_TEMPLATE) $@ $(CLOCK_REPORTS)

# TIMING MODELS
# Each corner is modelled in a session of its own. With several corners loaded, the fast model would get the
# slow clock-to-output and hide hold misses at the chip. write_timing_model ignores the derates and writes only the
# latest clock-to-output, so the session also times the flat block with and without the derates, and
# model_ocv.py turns the written model into a max and a min library with derated arcs. One Liberty file cannot
# hold both clock-to-output arcs, because OpenSTA keeps only the first of two arcs between the same pins.
MODEL_WORK = $(VIEWS_DIR)/timing_model

$(VIEWS_DIR)/dpd_top_%_max.lib $(VIEWS_DIR)/dpd_top_%_min.lib: $(VIEWS_DIR)/dpd_top.v $(VIEWS_DIR)/dpd_top_%.spef $(CHIP_SDC) \
    scripts/views/timing_model.tcl scripts/views/clock_sinks.tcl scripts/views/model_ocv.py
	@mkdir -p $(VIEWS_DIR)/logs $(MODEL_WORK)
	env CORNER=$* LIBERTY="$(call corner_libs,$*)" CHIP_SDC=$(CHIP_SDC) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
	    NOMINAL_MODEL=$(MODEL_WORK)/dpd_top_$*_nominal.lib ARC_FIGURES=$(MODEL_WORK)/dpd_top_$*_arcs.txt \
	    /usr/bin/time -f "timing model $*: %e s, %M kB" -o $(VIEWS_DIR)/logs/timing_model_$*.time \
	    $(STA) -no_init -no_splash -exit scripts/views/timing_model.tcl > $(VIEWS_DIR)/logs/timing_model_$*.log 2>&1 \
	    || (rm -f $(VIEWS_DIR)/dpd_top_$*_max.lib $(VIEWS_DIR)/dpd_top_$*_min.lib; \
	        tail -20 $(VIEWS_DIR)/logs/timing_model_$*.log; exit 1)
	@grep "^VIEWS PASS" $(VIEWS_DIR)/logs/timing_model_$*.log
	python3 scripts/views/model_ocv.py $* $(MODEL_WORK)/dpd_top_$*_nominal.lib $(MODEL_WORK)/dpd_top_$*_arcs.txt \
	    $(VIEWS_DIR)/dpd_top_$*_max.lib $(VIEWS_DIR)/dpd_top_$*_min.lib \
	    || (rm -f $(VIEWS_DIR)/dpd_top_$*_max.lib $(VIEWS_DIR)/dpd_top_$*_min.lib; exit 1)
	@cat $(VIEWS_DIR)/logs/timing_model_$*.time

# CHECKS ON THE VIEWS
PIN_TABLE ?= doc/integration.rst
PIN_TABLE_TITLE ?= South-edge pin order

check-views-lef: $(VIEWS_DIR)/dpd_top.lef
	env LEF=$(VIEWS_DIR)/dpd_top.lef DB=$(FINAL).odb PIN_TABLE=$(PIN_TABLE) PIN_TABLE_TITLE="$(PIN_TABLE_TITLE)" THREADS=$(VIEWS_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/views/check_lef.tcl

VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check_timing

define port_timing
	env CORNER=$(1) MODE=$(2) LIBERTY="$(call corner_libs,$(1))" CHIP_SDC=$(CHIP_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	    OUT=$(VIEWS_CHECK_DIR) THREADS=$(VIEWS_THREADS) \
	    $(STA) -no_init -no_splash -exit scripts/views/port_timing.tcl > $(VIEWS_CHECK_DIR)/$(2)_$(1).log 2>&1 \
	    || (tail -20 $(VIEWS_CHECK_DIR)/$(2)_$(1).log; exit 1)
endef

check-views-timing: $(foreach corner,slow fast,$(VIEWS_DIR)/dpd_top_$(corner)_max.lib $(VIEWS_DIR)/dpd_top_$(corner)_min.lib \
    $(VIEWS_DIR)/dpd_top_$(corner).spef)
	@mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/*.txt
	$(call port_timing,slow,flat)
	$(call port_timing,slow,model)
	$(call port_timing,fast,flat)
	$(call port_timing,fast,model)
	python3 scripts/views/compare_timing.py $(VIEWS_CHECK_DIR)
