DESIGN    := dpd_top

# CONFIGURATIONS
# One RTL, testbench and flow, built in two configurations, each in a build folder of its own:
#   CONFIG=dpd_top        two lanes, core_clk at 8.0 ns (125 MHz), build/flow (the default)
#   CONFIG=dpd_top_4lane  four lanes, core_clk at 8.695 ns (115 MHz), build/flow_4lane
# The lane count reaches the RTL as the define DPD_LANES, and the core period reaches the constraints as
# DPD_CORE_PERIOD. Each has a sign-off configuration signoff/CONFIG.toml.
CONFIG ?= dpd_top
ifeq ($(CONFIG),dpd_top)
LANES          := 2
CORE_PERIOD    := 8.0
CORE_PERIOD_PS := 8000
BUILD          ?= build/flow
VIEWS_DIR      ?= build/views
CHECKS_DIR     := build/checks
CONFIG_TCL     :=
SIGNOFF_DEFINES :=
else ifeq ($(CONFIG),dpd_top_4lane)
LANES          := 4
CORE_PERIOD    := 8.695
CORE_PERIOD_PS := 8695
BUILD          ?= build/flow_4lane
VIEWS_DIR      ?= build/views_4lane
CHECKS_DIR     := build/checks_4lane
CONFIG_TCL     := flow/dpd_top_4lane.tcl
SIGNOFF_DEFINES := -D flow=$(BUILD)
PIN_TABLE_TITLE := South-edge pin order of dpd_top_4lane
# TRIAL=a to j builds a trial of the derivative's closure (flow/dpd_top_4lane.tcl), in a build folder of its
# own (BUILD=...). ROUTE_END_ITERATION=N caps the detailed route at N router iterations with no antenna repair and
# ECO round 0 only, as in its first full pass (runs/four_lane.rst).
TRIAL ?=
export DPD_TRIAL := $(TRIAL)
export ROUTE_END_ITERATION
CONFIG_NOTE    := $(if $(TRIAL),TRIAL=$(TRIAL)) $(if $(ROUTE_END_ITERATION),ROUTE_END_ITERATION=$(ROUTE_END_ITERATION))
else
$(error CONFIG is $(CONFIG), where dpd_top or dpd_top_4lane is built)
endif
CONFIGS := dpd_top dpd_top_4lane
export DPD_CONFIG := $(CONFIG)
export DPD_CORE_PERIOD := $(CORE_PERIOD)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
THREADS   ?= 8
OPENROAD  ?= openroad
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  ?= constraints/dpd_top_func.sdc

ORFS_WORK := $(BUILD)/synth
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
HASH      := $(BUILD)/hash

.DELETE_ON_ERROR:
.PHONY: unit-tests interface-figures
.PHONY: power-sources help synth floorplan pdn place check-floorplan cts groute route eco clock-eco finish all signoff clean-flow ci model-test cases-check FORCE

help:
	@echo "make synth            ORFS synthesis of rtl/*.sv       -> $(BUILD)/synth.v"
	@echo "make floorplan        scan replacement, core, macros, pins -> $(BUILD)/floorplan.odb"
	@echo "make pdn              power grid                       -> $(BUILD)/pdn.odb"
	@echo "make place            global placement, scan chains, repair -> $(BUILD)/repair.odb"
	@echo "make check-floorplan  floorplan targets on $(BUILD)/place.odb"
	@echo "make cts              clock tree and timing repair     -> $(BUILD)/cts.odb"
	@echo "make groute           SRAM diodes, global route, antennas -> $(BUILD)/groute.odb"
	@echo "make route            detailed route                   -> $(BUILD)/route.odb"
	@echo "make eco              detailed route, then rounds of repair on extracted parasitics and incremental route -> $(BUILD)/eco.odb"
	@echo "make clock-eco        last ECO on the routed database (clock leaves, slew violators, port buffers) -> $(BUILD)/clock_eco.odb"
	@echo "make finish           fill, netlist, DEF and GDS       -> $(BUILD)/final.gds"
	@echo "make all              the whole flow to GDS"
	@echo "make signoff          full sign-off of the routed block (about an hour, outside CI)"
	@echo "make model-test       tests of the reference model"
	@echo "make cases-check      regenerates tests/cases and fails if they differ from the committed ones"
	@echo "make ci               model tests, cases, bench, coverage and mutants, flow to placement, early sign-off;"
	@echo "                      the derivative's lock, design and bench, flow to placement and early sign-off"
	@echo "make views            hand-off views of the final database -> build/views"
	@echo "Each stage saves a database in $(BUILD) and rebuilds when the content of its inputs changes."
	@echo "CONFIG=dpd_top_4lane builds the four-lane derivative in build/flow_4lane; make signoff signs off both."

include views.mk

# CONTENT HASHES
# A hash file is rewritten only when its source changes, so stages depend on
# content rather than on dates.
$(HASH)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH)/rtl_files.list: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH)/config.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(CONFIG) LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD) $(CONFIG_NOTE)" | sed 's/ *$$//' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

hashes = $(foreach file,$(1),$(HASH)/$(file).sha1)

# SYNTHESIS
$(BUILD)/synth.v: $(HASH)/rtl_files.list $(HASH)/config.txt $(call hashes,$(RTL_FILES) flow/config.mk $(FUNC_SDC))
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_WORK)
	env TMPDIR=/tmp /usr/bin/time -f "synth: %e s, %M kB" -o $(BUILD)/synth.time \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    SDC_FILE=$(abspath $(FUNC_SDC)) \
	    VERILOG_DEFINES="-DDPD_LANES=$(LANES)" \
	    ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS) \
	    synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@cat $(BUILD)/synth.time

synth: $(BUILD)/synth.v

# OPENROAD STAGES
stage_inputs = $(HASH)/config.txt $(call hashes,flow/$(1).tcl flow/settings.tcl $(CONFIG_TCL) $(FUNC_SDC))

define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) NETLIST=$(BUILD)/synth.v THREADS=$(THREADS) \
	    /usr/bin/time -f "$(1): %e s, %M kB" -o $(BUILD)/logs/$(1).time \
	    $(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
	@cat $(BUILD)/logs/$(1).time
endef

$(BUILD)/scan_replace.odb: $(BUILD)/synth.v $(call stage_inputs,scan_replace)
	$(call run_stage,scan_replace)

$(BUILD)/floorplan.odb: $(BUILD)/scan_replace.odb $(call stage_inputs,floorplan)
	$(call run_stage,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(call stage_inputs,pdn)
	$(call run_stage,pdn)

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(call stage_inputs,place)
	$(call run_stage,place)

$(BUILD)/scan_stitch.odb: $(BUILD)/place.odb $(call stage_inputs,scan_stitch)
	$(call run_stage,scan_stitch)

$(BUILD)/repair.odb: $(BUILD)/scan_stitch.odb $(call stage_inputs,repair)
	$(call run_stage,repair)

$(BUILD)/cts.odb: $(BUILD)/repair.odb $(call stage_inputs,cts)
	$(call run_stage,cts)

$(BUILD)/groute.odb: $(BUILD)/cts.odb $(call stage_inputs,groute)
	$(call run_stage,groute)

# The ECO runs in the router's session, so that stage writes both databases. A route still above
# ROUTE_STOP_VIOLATIONS violations after the router's fourth iteration (its "3rd", counting from 0th) is stopped
# by scripts/route_watch.py: release 1.2's route had 1,085 there and was clean after nine.
ROUTE_STOP_ITERATION  ?= 3
ROUTE_STOP_VIOLATIONS ?= 2000
$(BUILD)/route.odb: $(BUILD)/groute.odb $(call stage_inputs,droute) $(call hashes,flow/eco.tcl flow/extract.tcl scripts/scale_spef.py)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $(BUILD)/logs/droute.log.stopped
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) NETLIST=$(BUILD)/synth.v THREADS=$(THREADS) \
	    /usr/bin/time -f "droute: %e s, %M kB" -o $(BUILD)/logs/droute.time \
	    $(OPENROAD) -no_init -no_splash -exit flow/droute.tcl > $(BUILD)/logs/droute.log 2>&1 & stage=$$!; \
	    python3 scripts/route_watch.py $(BUILD)/logs/droute.log $$stage $(ROUTE_STOP_ITERATION) \
	        $(ROUTE_STOP_VIOLATIONS) > $(BUILD)/logs/droute_watch.log 2>&1 & watch=$$!; \
	    wait $$stage; status=$$?; wait $$watch; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/logs/droute.log; cat $(BUILD)/logs/droute_watch.log; exit 1; fi
	@cat $(BUILD)/logs/droute.time

$(BUILD)/eco.odb: $(BUILD)/route.odb
	@test -s $@ || (echo "$@ is missing: the detailed-route stage writes it"; exit 1)

# A scripted ECO on the routed database: clock leaves across the table row or over the clock-pin slew limit,
# drivers of pins over their slew limit, and inputs without a buffer at their pin (flow/clock_eco.tcl)
$(BUILD)/clock_eco.odb: $(BUILD)/eco.odb $(call stage_inputs,clock_eco)
	$(call run_stage,clock_eco)

$(BUILD)/final.odb: $(BUILD)/clock_eco.odb $(call stage_inputs,finish) $(call hashes,scripts/scale_spef.py)
	$(call run_stage,finish)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS
# KLayout reads the DEF with the LEFs named in a technology file written for
# this build folder, then merges the cells' and SRAMs' layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_INPUTS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    --reference-dir $(abspath $(BUILD)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

# final.def has no recipe of its own, so the GDS also names the database that writes it.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/klayout.lyt $(call hashes,flow/pins_gds.py)
	env GDS_ALLOW_EMPTY='RM_IHPSG13_.*BITKIT.*' /usr/bin/time -f "gds: %e s, %M kB" -o $(BUILD)/logs/gds.time \
	    klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(GDS_INPUTS)" \
	    -rd seal_file="" \
	    -rd out_file=$(BUILD)/merged.gds \
	    -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 \
	    || (tail -30 $(BUILD)/logs/gds.log; exit 1)
	klayout -zz -rd input=$(BUILD)/merged.gds -rd output=$@ -r flow/pins_gds.py >> $(BUILD)/logs/gds.log 2>&1
	rm $(BUILD)/merged.gds
	@cat $(BUILD)/logs/gds.time

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/repair.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
clock-eco: $(BUILD)/clock_eco.odb
finish: $(BUILD)/final.gds
all: finish

# SIGN-OFF
# The whole sign-off of the routed block. It takes about an hour, so it is
# not part of CI.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

# make signoff builds and signs off both configurations, one after the other,
# each in its own build folder; with CONFIG on the command line, only that one.
# For each, the command's verdict and the project's own checks are both run,
# and either failing fails the target.
ifeq ($(origin CONFIG),command line)
SIGNOFF_CONFIGS := $(CONFIG)
else
SIGNOFF_CONFIGS := $(CONFIGS)
endif
.PHONY: signoff-config
signoff:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(MAKE) --no-print-directory CONFIG=$$config signoff-config || status=1; \
	done; \
	exit $$status

signoff-config: $(BUILD)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure: scan shift through every chain,
# four-state reset, the whole clock tree, the regfile path group, TopMetal2,
# the floorplan targets on the final layout, and the bench's reach into the
# tap delay line (changed copies of the RTL, random start).
CHECK_DB   ?= $(BUILD)/final.odb
CHECK_GDS  ?= $(BUILD)/final.gds
CHECK_SPEF ?= $(BUILD)/final.spef
CHECK_SPEF_SLOW ?= $(BUILD)/final_slow.spef
.PHONY: checks check-bench-variants check-table-trace check-scan check-four-state check-clocks check-regfile check-topmetal2 check-floorplan-final check-split-wires

# The layout checks run in each configuration. The RTL and bench checks (four-state reset, bench variants, table
# trace) run at two lanes and the views' checks on dpd_top's views, so they belong to dpd_top's sign-off; the
# derivative's views come with its release.
ifeq ($(CONFIG),dpd_top)
checks: check-scan check-four-state check-clocks check-regfile check-topmetal2 check-floorplan-final check-split-wires \
    check-views-lef check-views-timing check-bench-variants check-table-trace
else
checks: check-scan check-clocks check-regfile check-topmetal2 check-floorplan-final check-split-wires
endif

# both_resets on the RTL from random register and SRAM contents, three seeds
check-table-trace:
	rm -rf build/checks/table_trace/obj
	for seed in 1 2 3; do scripts/table_trace.sh 8.0 $$seed both_resets || exit 1; done

# The bench on the RTL and on two changed copies of its transmit path, at the core period and at 115 MHz
check-bench-variants:
	BENCH_VARIANTS_THREADS=$(THREADS) scripts/bench_variants.sh 8.0 8.695

check-scan:
	SCAN_WORK=$(CHECKS_DIR)/scan_shift THREADS=$(THREADS) scripts/scan_shift_sim.sh $(CHECK_DB)

check-four-state:
	scripts/four_state_sim.sh

check-clocks:
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl

# The group is reported at the slow corner, so it reads that corner's scaled parasitics
check-regfile:
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF_SLOW) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/regfile_report.tcl

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_GDS)

# Nets whose extracted network misses a piece of wire, and a check that the
# layout joins that piece to the rest of the net
check-split-wires:
	@mkdir -p $(BUILD)/checks
	python3 scripts/spef_open_nets.py $(CHECK_SPEF) > $(BUILD)/checks/spef_open_nets.txt || true
	@cat $(BUILD)/checks/spef_open_nets.txt
	@nets=$$(sed -n 's/^\([^ ]*\): .* not reached$$/\1/p' $(BUILD)/checks/spef_open_nets.txt); \
	grep -q "nets with unreached pins" $(BUILD)/checks/spef_open_nets.txt || { echo "SPLIT WIRES FAIL: $(CHECK_SPEF) was not read"; exit 1; }; \
	if [ -z "$$nets" ]; then echo "SPLIT WIRES PASS: every extracted net reaches all its pins"; \
	else env DB=$(CHECK_DB) NETS="$$nets" $(OPENROAD) -no_init -no_splash -exit scripts/check_split_wires.tcl; fi

check-floorplan-final: check-floorplan
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) CHECK_DB=$(CHECK_DB) AFTER_PLACEMENT=1 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# PICTURE
$(BUILD)/reports/final.png: $(BUILD)/final.def
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$< -rd png=$@

check-floorplan: $(BUILD)/place.odb
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# TRIAL REPORTS
# Path classes at placement (repair.odb) and at global route (groute.odb) at the slow corner, the regfile report at
# placement, and the global route's congestion map on Metal2 to Metal4 (routed again from cts.odb) with its picture,
# in $(CHECKS_DIR)/trial.
TRIAL_DIR := $(CHECKS_DIR)/trial
.PHONY: trial-reports
trial-reports: $(BUILD)/groute.odb
	@mkdir -p $(TRIAL_DIR)
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/repair.odb CHECK_ESTIMATE=placement \
	    CHECK_OUTPUT=$(TRIAL_DIR)/path_classes_placement \
	    $(OPENROAD) -no_init -no_splash -exit scripts/path_classes.tcl > $(TRIAL_DIR)/path_classes_placement.log 2>&1
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/groute.odb CHECK_ESTIMATE=global_routing \
	    CHECK_OUTPUT=$(TRIAL_DIR)/path_classes_groute \
	    $(OPENROAD) -no_init -no_splash -exit scripts/path_classes.tcl > $(TRIAL_DIR)/path_classes_groute.log 2>&1
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/repair.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/regfile_report.tcl > $(TRIAL_DIR)/regfile_placement.log 2>&1
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/cts.odb OUT=$(TRIAL_DIR)/congestion \
	    $(OPENROAD) -no_init -no_splash -exit scripts/congestion_map.tcl > $(TRIAL_DIR)/congestion.log 2>&1
	python3 scripts/congestion_map.py $(TRIAL_DIR)/congestion
	klayout -zz -r scripts/congestion_picture.py -rd maps=$(TRIAL_DIR)/congestion -rd png=$(TRIAL_DIR)/congestion.png
	env DB=$(BUILD)/repair.odb OUT=$(TRIAL_DIR)/repair.def $(OPENROAD) -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(TRIAL_DIR)/repair.def -rd png=$(TRIAL_DIR)/placement.png
	@tail -4 $(TRIAL_DIR)/path_classes_placement.log $(TRIAL_DIR)/path_classes_groute.log
	@grep "REGFILE REPORT" $(TRIAL_DIR)/regfile_placement.log

# ROUTE CORRELATION
# The ten worst setup endpoints of the detailed route (route.odb, extracted and scaled to each corner as the ECO's
# round 0 does) against the global route's estimate of them (groute.odb), in $(CHECKS_DIR)/route_correlation.
CORRELATION_DIR := $(CHECKS_DIR)/route_correlation
.PHONY: route-correlation
route-correlation: $(BUILD)/route.odb
	@mkdir -p $(CORRELATION_DIR)
	env THREADS=4 EXTRACT_DB=$(BUILD)/route.odb EXTRACT_SPEF=$(CORRELATION_DIR)/route_nominal.spef \
	    EXTRACT_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	    $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(CORRELATION_DIR)/extract.log 2>&1
	python3 scripts/scale_spef.py $(CORRELATION_DIR)/route_nominal.spef $(CORRELATION_DIR)/route_slow.spef 1.12
	python3 scripts/scale_spef.py $(CORRELATION_DIR)/route_nominal.spef $(CORRELATION_DIR)/route_typ.spef 1.0
	python3 scripts/scale_spef.py $(CORRELATION_DIR)/route_nominal.spef $(CORRELATION_DIR)/route_fast.spef 0.88
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/route.odb \
	    CHECK_SPEF_SLOW=$(CORRELATION_DIR)/route_slow.spef CHECK_SPEF_TYP=$(CORRELATION_DIR)/route_typ.spef \
	    CHECK_SPEF_FAST=$(CORRELATION_DIR)/route_fast.spef CHECK_OUTPUT=$(CORRELATION_DIR)/routed \
	    $(OPENROAD) -no_init -no_splash -exit scripts/path_classes.tcl > $(CORRELATION_DIR)/routed.log 2>&1
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=4 CHECK_DB=$(BUILD)/groute.odb CHECK_ESTIMATE=global_routing \
	    CHECK_MARGIN=3.0 CHECK_OUTPUT=$(CORRELATION_DIR)/global \
	    $(OPENROAD) -no_init -no_splash -exit scripts/path_classes.tcl > $(CORRELATION_DIR)/global.log 2>&1
	python3 scripts/route_correlation.py $(CORRELATION_DIR)/routed/setup_endpoints.txt \
	    $(CORRELATION_DIR)/global/setup_endpoints.txt | tee $(CORRELATION_DIR)/correlation.txt

# POWER
# The derivative's feed points for sign-off's IR drop: the chip's TopMetal2 rows, taken at y = 200, 600 and 1000 um,
# across the TopMetal1 straps of its grid. dpd_top's stand in its configuration.
power-sources: $(BUILD)/pdn.odb
	@test "$(CONFIG)" = dpd_top_4lane || { echo "power-sources: only CONFIG=dpd_top_4lane has generated feed points"; exit 1; }
	env DB=$(BUILD)/pdn.odb ROWS="200 600 1000" OUT=signoff/$(CONFIG)_power.toml \
	    $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

clean-flow:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
CI_THREADS ?= 4

model-test:
	python3 -m pytest -q model/test_model.py

cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Unit benches: the clock-domain handshake under skewed source and destination resets, and the adaptation engine
# at LANES 2 to 6
unit-tests:
	tests/unit/run_cdc.sh
	tests/unit/run_engine.sh

# The interface's cycle figures measured on the RTL (update durations, first pair, table window); about 20 minutes
interface-figures:
	tests/unit/run_interface.sh

ci: model-test cases-check unit-tests
	signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci_function
	signoff run signoff/dpd_top_4lane.toml --only lock,design,bench -j $(CI_THREADS) --out build/signoff/ci_function_4lane
	$(MAKE) CONFIG=dpd_top place check-floorplan
	signoff run signoff/dpd_top.toml --early build/flow/repair.odb -j $(CI_THREADS)
	$(MAKE) CONFIG=dpd_top_4lane place check-floorplan
	signoff run signoff/dpd_top_4lane.toml --early build/flow_4lane/repair.odb -j $(CI_THREADS)
