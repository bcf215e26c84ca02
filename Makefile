SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
COLUMN := $(BUILD)/column
ARRAY := $(BUILD)/array
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
PERIOD_NS := 8.70

export BUILD_ROOT := $(BUILD)

.PHONY: all ci ci-signoff ci-early synth-column floorplan-column place-column abstract-column \
	synth-array floorplan-array place-array ci-flow check-floorplan check-floorplan-bad clean FORCE

all: place-column place-array

# A stamp holds the sha256 sums of a stage's inputs and is rewritten only when
# one of them changes, so that a stage reruns on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad with its log kept, and the end of the log shown when it fails
define openroad
	@mkdir -p $(dir $(2))
	$(3) openroad -exit -no_init -log $(2) $(1) > /dev/null || { tail -40 $(2); exit 1; }
endef

# column synthesis
$(COLUMN)/1_synth.inputs: $(RTL) flow/synth.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(COLUMN)/1_synth.v: $(COLUMN)/1_synth.inputs
	@mkdir -p $(COLUMN)/logs
	TOP=cgra_column OUTPUT=$@ PERIOD_NS=$(PERIOD_NS) RTL_FILES="$(RTL)" \
		yosys -q -l $(COLUMN)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(COLUMN)/1_synth.stat.rpt

synth-column: $(COLUMN)/1_synth.v

# column floorplan, scan flops and grid
COLUMN_SETUP := flow/column/setup.tcl $(FLOW_LIB) constraints/column_func.sdc

$(COLUMN)/2_floorplan.inputs: $(COLUMN)/1_synth.v flow/column/floorplan.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/2_floorplan.odb: $(COLUMN)/2_floorplan.inputs
	$(call openroad,flow/column/floorplan.tcl,$(COLUMN)/logs/2_floorplan.log)

floorplan-column: $(COLUMN)/2_floorplan.odb

# placement steps, each from the database of the one before
$(COLUMN)/3_1_global.inputs: $(COLUMN)/2_floorplan.odb flow/place.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/3_2_resize.inputs: $(COLUMN)/3_1_global.odb flow/place.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/3_3_timing.inputs: $(COLUMN)/3_2_resize.odb flow/place.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/3_place.inputs: $(COLUMN)/3_3_timing.odb flow/place.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/3_1_global.odb: $(COLUMN)/3_1_global.inputs
	$(call openroad,flow/place.tcl,$(COLUMN)/logs/3_1_global.log,LEVEL=column STEP=global)
$(COLUMN)/3_2_resize.odb: $(COLUMN)/3_2_resize.inputs
	$(call openroad,flow/place.tcl,$(COLUMN)/logs/3_2_resize.log,LEVEL=column STEP=resize)
$(COLUMN)/3_3_timing.odb: $(COLUMN)/3_3_timing.inputs
	$(call openroad,flow/place.tcl,$(COLUMN)/logs/3_3_timing.log,LEVEL=column STEP=timing)
$(COLUMN)/3_place.odb: $(COLUMN)/3_place.inputs
	$(call openroad,flow/place.tcl,$(COLUMN)/logs/3_place.log,LEVEL=column STEP=detail)

place-column: $(COLUMN)/3_place.odb

# column abstract, each timing view in a session of its own
COLUMN_VIEWS := $(COLUMN)/cgra_column.lef $(foreach corner,slow typ fast,$(COLUMN)/cgra_column_$(corner).lib)

$(COLUMN)/abstract.inputs: $(COLUMN)/3_place.odb flow/abstract.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/cgra_column.lef: $(COLUMN)/abstract.inputs
	$(call openroad,flow/abstract.tcl,$(COLUMN)/logs/abstract_lef.log,LEVEL=column VIEW=lef)
$(COLUMN)/cgra_column_%.lib: $(COLUMN)/abstract.inputs
	$(call openroad,flow/abstract.tcl,$(COLUMN)/logs/abstract_$*.log,LEVEL=column VIEW=$*)

abstract-column: $(COLUMN_VIEWS)

# array synthesis, with the column as a black box
$(ARRAY)/1_synth.inputs: $(RTL) flow/synth.tcl $(FLOW_LIB) FORCE
	$(stamp)

$(ARRAY)/1_synth.v: $(ARRAY)/1_synth.inputs
	@mkdir -p $(ARRAY)/logs
	TOP=cgra_array BLACKBOXES=cgra_column OUTPUT=$@ PERIOD_NS=$(PERIOD_NS) RTL_FILES="$(RTL)" \
		yosys -q -l $(ARRAY)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +\S+ +cells$$" $(ARRAY)/1_synth.stat.rpt

synth-array: $(ARRAY)/1_synth.v

# array floorplan and placement on the column abstract
ARRAY_SETUP := flow/array/setup.tcl $(FLOW_LIB) constraints/array_func.sdc $(COLUMN_VIEWS)

$(ARRAY)/2_floorplan.inputs: $(ARRAY)/1_synth.v flow/array/floorplan.tcl $(ARRAY_SETUP) FORCE
	$(stamp)

$(ARRAY)/2_floorplan.odb: $(ARRAY)/2_floorplan.inputs
	$(call openroad,flow/array/floorplan.tcl,$(ARRAY)/logs/2_floorplan.log)

floorplan-array: $(ARRAY)/2_floorplan.odb

$(ARRAY)/3_1_global.inputs: $(ARRAY)/2_floorplan.odb flow/place.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/3_2_resize.inputs: $(ARRAY)/3_1_global.odb flow/place.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/3_3_timing.inputs: $(ARRAY)/3_2_resize.odb flow/place.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/3_place.inputs: $(ARRAY)/3_3_timing.odb flow/place.tcl $(ARRAY_SETUP) FORCE
	$(stamp)

$(ARRAY)/3_1_global.odb: $(ARRAY)/3_1_global.inputs
	$(call openroad,flow/place.tcl,$(ARRAY)/logs/3_1_global.log,LEVEL=array STEP=global)
$(ARRAY)/3_2_resize.odb: $(ARRAY)/3_2_resize.inputs
	$(call openroad,flow/place.tcl,$(ARRAY)/logs/3_2_resize.log,LEVEL=array STEP=resize)
$(ARRAY)/3_3_timing.odb: $(ARRAY)/3_3_timing.inputs
	$(call openroad,flow/place.tcl,$(ARRAY)/logs/3_3_timing.log,LEVEL=array STEP=timing)
$(ARRAY)/3_place.odb: $(ARRAY)/3_place.inputs
	$(call openroad,flow/place.tcl,$(ARRAY)/logs/3_place.log,LEVEL=array STEP=detail)

place-array: $(ARRAY)/3_place.odb

# CI: the column through global placement, its constraint and layout checks, and the floorplan targets
ci-flow: $(COLUMN)/3_1_global.odb
	$(call openroad,flow/check.tcl,$(COLUMN)/logs/check_3_1_global.log,LEVEL=column DATABASE=$< LEGAL=0)
	@grep "^check" $(COLUMN)/logs/check_3_1_global.log
	$(call openroad,scripts/check_floorplan.tcl,$(COLUMN)/logs/check_floorplan.log,LEVEL=column DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(COLUMN)/logs/check_floorplan.log

check-floorplan: $(COLUMN)/3_1_global.odb
	$(call openroad,scripts/check_floorplan.tcl,$(COLUMN)/logs/check_floorplan.log,LEVEL=column DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(COLUMN)/logs/check_floorplan.log

# The check must refuse a floorplan held to a wrong target: bank 0 expected in R0 instead of MX.
check-floorplan-bad: $(COLUMN)/3_1_global.odb
	@if LEVEL=column DATABASE=$< CHECK_SETTINGS='set bank_orientations {R0 R0}' \
		openroad -exit -no_init -log $(COLUMN)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check_floorplan passed a wrong bank orientation"; exit 1; \
	fi
	@grep -E "^FAIL" $(COLUMN)/logs/check_floorplan_bad.log

# signoff runs of CI, each in a folder of its own since a run empties its folder
SIGNOFF_CORES ?= 8

ci-signoff:
	signoff run signoff/column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_column
	signoff run signoff/array.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_array

ci-early: $(COLUMN)/3_1_global.odb $(ARRAY)/1_synth.v
	signoff run signoff/column.toml -j $(SIGNOFF_CORES) --early $(COLUMN)/3_1_global.odb --out $(BUILD)/signoff/ci_column_early
	signoff run signoff/array.toml -j $(SIGNOFF_CORES) --early $(ARRAY)/1_synth.v --out $(BUILD)/signoff/ci_array_early

# the test command
ci: ci-signoff ci-flow check-floorplan-bad ci-early

clean:
	rm -rf $(COLUMN) $(ARRAY)
