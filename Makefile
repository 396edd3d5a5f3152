DESIGN    := dpd_top
BUILD     ?= build/flow
THREADS   ?= 8
OPENROAD  ?= openroad
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC  ?= constraints/dpd_top_func.sdc

ORFS_WORK := $(BUILD)/synth
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
HASH      := $(BUILD)/hash

.DELETE_ON_ERROR:
.PHONY: help synth floorplan pdn place check-floorplan cts route finish clean-flow ci model-test cases-check FORCE

help:
	@echo "make synth            ORFS synthesis of rtl/*.sv       -> $(BUILD)/synth.v"
	@echo "make floorplan        scan replacement, core, macros, pins -> $(BUILD)/floorplan.odb"
	@echo "make pdn              power grid                       -> $(BUILD)/pdn.odb"
	@echo "make place            global placement, scan chains, repair -> $(BUILD)/repair.odb"
	@echo "make check-floorplan  floorplan targets on $(BUILD)/place.odb"
	@echo "make cts, route, finish are not built yet and stop with an error."
	@echo "make model-test       tests of the reference model"
	@echo "make cases-check      regenerates tests/cases and fails if they differ from the committed ones"
	@echo "make ci               model tests, cases, bench, coverage and mutants, flow to placement, early sign-off"
	@echo "Each stage saves a database in $(BUILD) and rebuilds when the content of its inputs changes."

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

hashes = $(foreach file,$(1),$(HASH)/$(file).sha1)

# SYNTHESIS
$(BUILD)/synth.v: $(HASH)/rtl_files.list $(call hashes,$(RTL_FILES) flow/config.mk $(FUNC_SDC))
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_WORK)
	env TMPDIR=/tmp /usr/bin/time -f "synth: %e s, %M kB" -o $(BUILD)/synth.time \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) \
	    VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    SDC_FILE=$(abspath $(FUNC_SDC)) \
	    synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@cat $(BUILD)/synth.time

synth: $(BUILD)/synth.v

# OPENROAD STAGES
stage_inputs = $(call hashes,flow/$(1).tcl flow/settings.tcl $(FUNC_SDC))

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

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/repair.odb

check-floorplan: $(BUILD)/place.odb
	env FLOW_BUILD=$(BUILD) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

cts route finish:
	@echo "The $@ stage is not built yet."
	@exit 1

clean-flow:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
CI_THREADS ?= 4

model-test:
	python3 -m pytest -q model/test_model.py

cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci: model-test cases-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci_function
	$(MAKE) place check-floorplan
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/repair.odb -j $(CI_THREADS)
