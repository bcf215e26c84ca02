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

.PHONY: all signoff signoff-levels ci ci-signoff ci-early synth-column floorplan-column place-column cts-column route-column final-column \
	views-column abstract-column cts-array route-array final-array layout \
	synth-array floorplan-array place-array ci-flow check-floorplan check-floorplan-array check-floorplan-bad \
	ci-floorplan-array check-floorplan-array-bad clean FORCE

all: layout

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

# GDS from the final DEF with the kit's layer map, the cells' and macros' GDS merged in
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(KIT_SRAMS)/gds/$(master).gds)
STREAM_LEFS := $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(KIT_SRAMS)/lef/$(master).lef)

# The SRAMs' bit cells that have no layers of their own are allowed to stay empty.
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
		--output $(1)/klayout.lyt --reference-dir $(1) --map-files $(KIT_MAP) --lef-files $(STREAM_LEFS) $(4) > /dev/null
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd "in_files=$(KIT_CELLS)/gds/sg13g2_stdcell.gds $(3)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(KIT_MAP) \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/stream.log 2>&1 || { tail -20 $(1)/logs/stream.log; exit 1; }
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
COLUMN_SETUP := flow/column/setup.tcl $(FLOW_LIB) flow/boundary.tcl constraints/column_func.sdc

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

# column clock tree, with timing repaired on it
$(COLUMN)/4_cts.inputs: $(COLUMN)/3_place.odb flow/column/clock.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/4_cts.odb: $(COLUMN)/4_cts.inputs
	$(call openroad,flow/column/clock.tcl,$(COLUMN)/logs/4_cts.log)

cts-column: $(COLUMN)/4_cts.odb

# column routing, global (with the leaf balance and repair on the routed estimate) then detailed,
# repair on the extracted wires, and the final database, netlist and GDS
$(COLUMN)/5_1_grt.inputs: $(COLUMN)/4_cts.odb flow/route.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_2_route.inputs: $(COLUMN)/5_1_grt.odb flow/route.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_3_post.inputs: $(COLUMN)/5_2_route.odb flow/post_route.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_4_eco.inputs: $(COLUMN)/5_3_post.odb flow/column/eco.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_5_eco.inputs: $(COLUMN)/5_4_eco.odb flow/column/eco.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_6_last.inputs: $(COLUMN)/5_5_eco.odb flow/column/last_round.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_7_last.inputs: $(COLUMN)/5_6_last.odb flow/column/last_round.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/5_8_fix.inputs: $(COLUMN)/5_7_last.odb flow/column/eco_fix.tcl $(COLUMN_SETUP) FORCE
	$(stamp)
$(COLUMN)/final.inputs: $(COLUMN)/5_8_fix.odb flow/final.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/5_1_grt.odb: $(COLUMN)/5_1_grt.inputs
	$(call openroad,flow/route.tcl,$(COLUMN)/logs/5_1_grt.log,LEVEL=column STEP=global)
$(COLUMN)/5_2_route.odb: $(COLUMN)/5_2_route.inputs
	$(call openroad,flow/route.tcl,$(COLUMN)/logs/5_2_route.log,LEVEL=column STEP=detail)
$(COLUMN)/5_3_post.odb: $(COLUMN)/5_3_post.inputs
	$(call openroad,flow/post_route.tcl,$(COLUMN)/logs/5_3_extract.log,LEVEL=column STEP=extract)
	$(call openroad,flow/post_route.tcl,$(COLUMN)/logs/5_3_post.log,LEVEL=column STEP=repair)
# ECO on the routed column: a buffer on each leaf that extraction left early, and the last repair
$(COLUMN)/5_4_eco.odb: $(COLUMN)/5_4_eco.inputs
	$(call openroad,flow/column/eco.tcl,$(COLUMN)/logs/5_4_extract.log,STEP=extract)
	$(call openroad,flow/column/eco.tcl,$(COLUMN)/logs/5_4_eco.log,STEP=repair)
# a second round, on the wires of the first: a buffer that the first round's repair added
# was routed long and drove a cell over a nanosecond of slew
$(COLUMN)/5_5_eco.odb: $(COLUMN)/5_5_eco.inputs
	$(call openroad,flow/column/eco.tcl,$(COLUMN)/logs/5_5_extract.log,STEP=extract INPUT=5_4_eco OUTPUT=5_5_eco)
	$(call openroad,flow/column/eco.tcl,$(COLUMN)/logs/5_5_eco.log,STEP=repair INPUT=5_4_eco OUTPUT=5_5_eco)
# a last round on the extracted wires of the second, which sizes cells without adding any, and
# splits a clock driver that the tree builder left over the fanout limit
$(COLUMN)/5_6_last.odb: $(COLUMN)/5_6_last.inputs
	$(call openroad,flow/column/last_round.tcl,$(COLUMN)/logs/5_6_extract.log,STEP=extract)
	$(call openroad,flow/column/last_round.tcl,$(COLUMN)/logs/5_6_last.log,STEP=repair)
# the last round again, on the extracted wires of the first, whose routing can move clock and
# SRAM input wires
$(COLUMN)/5_7_last.odb: $(COLUMN)/5_7_last.inputs
	$(call openroad,flow/column/last_round.tcl,$(COLUMN)/logs/5_7_extract.log,STEP=extract INPUT=5_6_last OUTPUT=5_7_last)
	$(call openroad,flow/column/last_round.tcl,$(COLUMN)/logs/5_7_last.log,STEP=repair INPUT=5_6_last OUTPUT=5_7_last)
# the last ECO: the cells that sign-off found driving a pin over a transition limit, sized up by name
$(COLUMN)/5_8_fix.odb: $(COLUMN)/5_8_fix.inputs
	$(call openroad,flow/column/eco_fix.tcl,$(COLUMN)/logs/5_8_fix.log)
$(COLUMN)/final.odb: $(COLUMN)/final.inputs
	$(call openroad,flow/final.tcl,$(COLUMN)/logs/6_final.log,LEVEL=column SOURCE=5_8_fix)
$(COLUMN)/final.gds: $(COLUMN)/final.odb
	$(call stream,$(COLUMN),cgra_column,$(SRAM_GDS))

route-column: $(COLUMN)/5_8_fix.odb
final-column: $(COLUMN)/final.gds

# column views from the routed column, each timing view in a session of its own
COLUMN_VIEWS := $(COLUMN)/cgra_column.lef $(foreach corner,slow typ fast,$(COLUMN)/cgra_column_$(corner).lib) \
	$(COLUMN)/cgra_column_slow.latency

$(COLUMN)/abstract.inputs: $(COLUMN)/final.odb flow/abstract.tcl $(COLUMN_SETUP) FORCE
	$(stamp)

$(COLUMN)/cgra_column.lef: $(COLUMN)/abstract.inputs
	$(call openroad,flow/abstract.tcl,$(COLUMN)/logs/abstract_lef.log,LEVEL=column VIEW=lef)
$(COLUMN)/cgra_column_%.lib: $(COLUMN)/abstract.inputs
	$(call openroad,flow/abstract.tcl,$(COLUMN)/logs/abstract_$*.log,LEVEL=column VIEW=$*)
$(COLUMN)/cgra_column_slow.latency: $(COLUMN)/cgra_column_slow.lib

views-column: $(COLUMN_VIEWS)
abstract-column: views-column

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
ARRAY_SETUP := flow/array/setup.tcl $(FLOW_LIB) flow/boundary.tcl constraints/array_func.sdc flow/array/budgets.sdc $(COLUMN_VIEWS)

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

# array clock trees, routing and the final database, netlist and GDS with the column merged in
$(ARRAY)/4_cts.inputs: $(ARRAY)/3_place.odb flow/array/clock.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_1_grt.inputs: $(ARRAY)/4_cts.odb flow/route.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_2_route.inputs: $(ARRAY)/5_1_grt.odb flow/route.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_3_post.inputs: $(ARRAY)/5_2_route.odb flow/post_route.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_4_eco.inputs: $(ARRAY)/5_3_post.odb flow/array/eco.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_5_eco.inputs: $(ARRAY)/5_4_eco.odb flow/array/eco.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/5_6_last.inputs: $(ARRAY)/5_5_eco.odb flow/array/last_round.tcl $(ARRAY_SETUP) FORCE
	$(stamp)
$(ARRAY)/final.inputs: $(ARRAY)/5_6_last.odb flow/final.tcl $(ARRAY_SETUP) FORCE
	$(stamp)

$(ARRAY)/4_cts.odb: $(ARRAY)/4_cts.inputs
	$(call openroad,flow/array/clock.tcl,$(ARRAY)/logs/4_cts.log)
$(ARRAY)/5_1_grt.odb: $(ARRAY)/5_1_grt.inputs
	$(call openroad,flow/route.tcl,$(ARRAY)/logs/5_1_grt.log,LEVEL=array STEP=global)
$(ARRAY)/5_2_route.odb: $(ARRAY)/5_2_route.inputs
	$(call openroad,flow/route.tcl,$(ARRAY)/logs/5_2_route.log,LEVEL=array STEP=detail)
$(ARRAY)/5_3_post.odb: $(ARRAY)/5_3_post.inputs
	$(call openroad,flow/post_route.tcl,$(ARRAY)/logs/5_3_extract.log,LEVEL=array STEP=extract)
	$(call openroad,flow/post_route.tcl,$(ARRAY)/logs/5_3_post.log,LEVEL=array STEP=repair)
# ECO on the routed array: drivers strengthened where extraction shows slew or capacitance misses
$(ARRAY)/5_4_eco.odb: $(ARRAY)/5_4_eco.inputs
	$(call openroad,flow/array/eco.tcl,$(ARRAY)/logs/5_4_extract.log,STEP=extract)
	$(call openroad,flow/array/eco.tcl,$(ARRAY)/logs/5_4_eco.log,STEP=repair)
# a second round, on the wires of the first
$(ARRAY)/5_5_eco.odb: $(ARRAY)/5_5_eco.inputs
	$(call openroad,flow/array/eco.tcl,$(ARRAY)/logs/5_5_extract.log,STEP=extract INPUT=5_4_eco OUTPUT=5_5_eco)
	$(call openroad,flow/array/eco.tcl,$(ARRAY)/logs/5_5_eco.log,STEP=repair INPUT=5_4_eco OUTPUT=5_5_eco)
# a last round that names the boundary stubs apart from their buffers and splits a clock driver
# that the tree builder left over the fanout limit
$(ARRAY)/5_6_last.odb: $(ARRAY)/5_6_last.inputs
	$(call openroad,flow/array/last_round.tcl,$(ARRAY)/logs/5_6_last.log)
$(ARRAY)/final.odb: $(ARRAY)/final.inputs
	$(call openroad,flow/final.tcl,$(ARRAY)/logs/6_final.log,LEVEL=array SOURCE=5_6_last)
$(ARRAY)/final.gds: $(ARRAY)/final.odb $(COLUMN)/final.gds
	$(call stream,$(ARRAY),cgra_array,$(SRAM_GDS) $(COLUMN)/final.gds,$(COLUMN)/cgra_column.lef)

cts-array: $(ARRAY)/4_cts.odb
route-array: $(ARRAY)/5_6_last.odb
final-array: $(ARRAY)/final.gds

# both levels to GDS
layout: final-column final-array

# CI: the column through global placement, its constraint and layout checks, and the floorplan targets
ci-flow: $(COLUMN)/3_1_global.odb
	$(call openroad,flow/check.tcl,$(COLUMN)/logs/check_3_1_global.log,LEVEL=column DATABASE=$< LEGAL=0)
	@grep "^check" $(COLUMN)/logs/check_3_1_global.log
	$(call openroad,scripts/check_floorplan.tcl,$(COLUMN)/logs/check_floorplan.log,LEVEL=column DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(COLUMN)/logs/check_floorplan.log

check-floorplan: $(COLUMN)/3_1_global.odb
	$(call openroad,scripts/check_floorplan.tcl,$(COLUMN)/logs/check_floorplan.log,LEVEL=column DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(COLUMN)/logs/check_floorplan.log

check-floorplan-array: $(ARRAY)/3_place.odb
	$(call openroad,scripts/check_floorplan.tcl,$(ARRAY)/logs/check_floorplan.log,LEVEL=array DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(ARRAY)/logs/check_floorplan.log

# CI has no routed column, so it floorplans and places the array in a folder of its own on an
# abstract of the globally placed column, without the column's timing views. The check reads the
# legalized placement, because global placement leaves a few cells over the keep-out edge.
ARRAY_CI := $(BUILD)/array_ci
COLUMN_PLACED_LEF := $(COLUMN)/cgra_column_3_1_global.lef
ARRAY_CI_ENV := LEVEL=array ARRAY_BUILD=$(ARRAY_CI) COLUMN_LEF=$(COLUMN_PLACED_LEF)

$(COLUMN_PLACED_LEF): $(COLUMN)/3_1_global.odb flow/abstract.tcl $(COLUMN_SETUP)
	$(call openroad,flow/abstract.tcl,$(COLUMN)/logs/abstract_3_1_global.log,LEVEL=column VIEW=lef SOURCE=3_1_global)

$(ARRAY_CI)/3_place.odb: $(ARRAY)/1_synth.v $(COLUMN_PLACED_LEF) flow/array/floorplan.tcl flow/place.tcl flow/scan.tcl \
		flow/array/setup.tcl $(FLOW_LIB) flow/boundary.tcl constraints/array_func.sdc flow/array/budgets.sdc
	@mkdir -p $(ARRAY_CI)
	cp $(ARRAY)/1_synth.v $(ARRAY)/1_synth.stat.rpt $(ARRAY_CI)/
	$(call openroad,flow/array/floorplan.tcl,$(ARRAY_CI)/logs/2_floorplan.log,$(ARRAY_CI_ENV))
	$(call openroad,flow/place.tcl,$(ARRAY_CI)/logs/3_1_global.log,$(ARRAY_CI_ENV) STEP=global)
	$(call openroad,flow/place.tcl,$(ARRAY_CI)/logs/3_2_resize.log,$(ARRAY_CI_ENV) STEP=resize)
	$(call openroad,flow/place.tcl,$(ARRAY_CI)/logs/3_3_timing.log,$(ARRAY_CI_ENV) STEP=timing)
	$(call openroad,flow/place.tcl,$(ARRAY_CI)/logs/3_place.log,$(ARRAY_CI_ENV) STEP=detail)

ci-floorplan-array: $(ARRAY_CI)/3_place.odb
	$(call openroad,scripts/check_floorplan.tcl,$(ARRAY_CI)/logs/check_floorplan.log,$(ARRAY_CI_ENV) DATABASE=$<)
	@grep -E "^(PASS|FAIL|OPEN|N/A)" $(ARRAY_CI)/logs/check_floorplan.log

# The array check must refuse a column turned from its planned orientation.
check-floorplan-array-bad: $(ARRAY_CI)/3_place.odb
	@if $(ARRAY_CI_ENV) DATABASE=$< CHECK_SETTINGS='set column_orientation MX' \
		openroad -exit -no_init -log $(ARRAY_CI)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
		echo "check_floorplan passed a wrong column orientation"; exit 1; \
	fi
	@grep -E "^FAIL" $(ARRAY_CI)/logs/check_floorplan_bad.log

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
	signoff run signoff/column.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_column
	signoff run signoff/array.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_array

ci-early: $(COLUMN)/3_1_global.odb $(ARRAY)/1_synth.v
	signoff run signoff/column.toml -j $(SIGNOFF_CORES) --early $(COLUMN)/3_1_global.odb --out $(BUILD)/signoff/ci_column_early
	signoff run signoff/array.toml -j $(SIGNOFF_CORES) --early $(ARRAY)/1_synth.v --out $(BUILD)/signoff/ci_array_early

# full sign-off of both levels from the layout, then the project's own checks; every part runs,
# and the target fails at the end if any part failed. The column's run goes beside the array's
# flow, and the array's run after both, since its level check reads the column's report. Each
# run writes its figures to runs/signoff.csv, which its record check then holds it to.
SIGNOFF_STATUS := $(BUILD)/signoff/status

$(SIGNOFF_STATUS)/column: final-column views-column
	@mkdir -p $(@D)
	status=0; signoff run signoff/column.toml -j $(SIGNOFF_CORES) --record || status=$$?; echo $$status > $@

$(SIGNOFF_STATUS)/array: final-array $(SIGNOFF_STATUS)/column
	@mkdir -p $(@D)
	status=0; signoff run signoff/array.toml -j $(SIGNOFF_CORES) --record || status=$$?; echo $$status > $@

signoff-levels: $(SIGNOFF_STATUS)/column $(SIGNOFF_STATUS)/array

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@status=0; \
	$(MAKE) -j2 signoff-levels || status=1; \
	for level in column array; do \
		[ "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 ] || { echo "signoff of $$level failed"; status=1; }; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# the test command
ci: ci-signoff ci-flow check-floorplan-bad ci-floorplan-array check-floorplan-array-bad ci-early mutant-proofs mutant-proofs-bad

clean:
	rm -rf $(COLUMN) $(ARRAY) $(ARRAY_CI)

# own checks of what signoff does not judge, each reading what the build has reached
OWN ?= $(BUILD)/own
export OWN_VIEWS := $(OWN)/views
PYTHON_EXE ?= python3
level_dbs = $(wildcard $(foreach stage,final 5_8_fix 5_7_last 5_6_last 5_5_eco 5_4_eco 5_3_post 5_2_route 5_1_grt 4_cts 3_place,$(BUILD)/$(1)/$(stage).odb))
newest_db = $(if $(call level_dbs,$(1)),$$(ls -t $(call level_dbs,$(1)) | head -1))

.PHONY: own-views own-views-placed flat-timing port-table clock-tree clock-slew tm2-spacing ir-sum antenna-strict scan-shift reset-x own-checks own-checks-bad \
	cell-kinds cell-kinds-bad

# Views are rewritten when the level's newest database is newer. The databases are no
# prerequisites, so that a check never starts the flow.
define views
	@db=$(call newest_db,$(1)); \
	if [ -z "$$db" ]; then echo "no database of $(1) under $(BUILD)/$(1)"; exit 1; fi; \
	if [ ! -f $(2)/$(1).stage ] || [ $$db -nt $(2)/$(1).stage ] || [ scripts/level_views.tcl -nt $(2)/$(1).stage ]; then \
		mkdir -p $(OWN)/logs; \
		LEVEL=$(1) VIEWS=$(2) DATABASE=$$db openroad -exit -no_init -log $(OWN)/logs/$(notdir $(2))_$(1).log scripts/level_views.tcl > /dev/null \
			|| { tail -20 $(OWN)/logs/$(notdir $(2))_$(1).log; exit 1; }; \
	fi
endef

own-views:
	$(call views,column,$(OWN_VIEWS))
	$(call views,array,$(OWN_VIEWS))

# flat timing of both levels in every mode and corner, each in a session of its own
flat-timing: own-views
	@mkdir -p $(OWN)/logs
	@failed=0; for mode in func shift; do for corner in slow fast; do \
		log=$(OWN)/logs/flat_$${mode}_$$corner.log; \
		CORNER=$$corner MODE=$$mode sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
		grep -E "^(note|flat|FAIL|PASS)" $$log || tail -5 $$log; \
	done; done; exit $$failed

# the per-port table of each mode, each in a session of its own
port-table: own-views
	@mkdir -p $(OWN)/logs
	@failed=0; for mode in func shift; do \
		log=$(OWN)/logs/port_table_$$mode.log; \
		CORNER=slow MODE=$$mode sta -no_init -exit scripts/port_table.tcl > $$log 2>&1 || failed=1; \
		grep -E "^(note|mean|table|FAIL|PASS)" $$log || tail -5 $$log; \
	done; exit $$failed

clock-tree: own-views
	@mkdir -p $(OWN)/logs
	@failed=0; for corner in slow fast; do \
		log=$(OWN)/logs/clock_tree_$$corner.log; \
		CORNER=$$corner MODE=func sta -no_init -exit scripts/clock_tree.tcl > $$log 2>&1 || failed=1; \
		grep -E "^(note|core_clk|FAIL|PASS|pass)" $$log || tail -5 $$log; \
	done; exit $$failed

# slew at every pin of the clock network against the SDC's clock-path limit, over both levels
# flat and in the column alone under its own constraint set, in each mode and corner, each in a
# session of its own
clock-slew: own-views
	@mkdir -p $(OWN)/logs
	@failed=0; for level in flat column; do for mode in func shift; do for corner in slow typ fast; do \
		log=$(OWN)/logs/clock_slew_$${level}_$${mode}_$$corner.log; \
		LEVEL=$$level CORNER=$$corner MODE=$$mode sta -no_init -exit scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
		grep -E "^(note|clock slew|over|FAIL|PASS)" $$log || tail -5 $$log; \
	done; done; done; exit $$failed

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(ARRAY)/final.gds

ir-sum:
	$(PYTHON_EXE) scripts/ir_sum.py $(BUILD)/signoff

# The kit's antenna deck counts a diode that only a higher metal joins, and the column's abstract
# has no antenna values, so the array's GDS is also run through a stricter copy of the deck
# made at run time. It takes about 25 minutes on four threads.
antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py $(ARRAY)/final.gds cgra_array $(OWN)/antenna

# scan shift on the final netlists once they exist, else on the newest databases
SCAN_COLUMN = $(if $(wildcard $(COLUMN)/final.v),$(COLUMN)/final.v,$(OWN_VIEWS)/column.v)
SCAN_ARRAY = $(if $(wildcard $(ARRAY)/final.v),$(ARRAY)/final.v,$(OWN_VIEWS)/array.v)

scan-shift: own-views
	@failed=0; \
	python3 tests/scan/scan_shift.py --top cgra_column --work $(OWN)/scan_column $(SCAN_COLUMN) || failed=1; \
	python3 tests/scan/scan_shift.py --top cgra_array --work $(OWN)/scan_array $(SCAN_ARRAY) $(SCAN_COLUMN) || failed=1; \
	exit $$failed

# four-state reset on the RTL, and on the synthesized netlists where they exist
RESET_RTL := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(RTL))

reset-x:
	tests/reset/run.sh $(OWN)/reset_rtl $(RESET_RTL)
	@if [ -f $(ARRAY)/1_synth.v ] && [ -f $(COLUMN)/1_synth.v ]; then \
		tests/reset/run.sh $(OWN)/reset_netlist rtl/cgra_pkg.sv $(ARRAY)/1_synth.v $(COLUMN)/1_synth.v; \
	else \
		echo "note: no synthesized netlists, so the reset ran on the RTL alone"; \
	fi

own-checks: flat-timing port-table clock-tree clock-slew tm2-spacing ir-sum scan-shift reset-x

# cells of each level at synthesis and those added after it, by kind and by the stage that added them
cell-kinds:
	@mkdir -p $(OWN)/logs
	@failed=0; for level in column array; do \
		log=$(OWN)/logs/cell_kinds_$$level.log; \
		LEVEL=$$level DIRECTORY=$(BUILD)/$$level openroad -exit -no_init -log $$log scripts/cell_kinds.tcl > /dev/null || failed=1; \
		grep -E "^(cells|stage|kind|step|path|unclassified|\[ERROR)" $$log || tail -5 $$log; \
	done; exit $$failed

# Each check must refuse a bad input: no SDC, a column without parasitics, budgets that
# no column meets, a design without a clock tree, wide TopMetal2 lines 3 um apart, drops
# over the rail budget, a chain that does not shift and an output that reset leaves unknown.
define refuse
	@if $(3) > $(OWN)/bad/$(1).log 2>&1; then \
		echo "$(1) passed a bad input"; exit 1; \
	elif line=$$(grep -E -m1 "$(2)" $(OWN)/bad/$(1).log); then \
		echo "$(1) refused its bad input: $$line"; \
	else \
		echo "$(1) failed for another reason than its bad input"; tail -5 $(OWN)/bad/$(1).log; exit 1; \
	fi
endef

# placed views, which have no clock tree
own-views-placed: newest_db = $(wildcard $(BUILD)/$(1)/3_place.odb)
own-views-placed:
	$(call views,column,$(OWN)/views_placed)
	$(call views,array,$(OWN)/views_placed)

# The cell report must refuse a column without its clock tree database, and one whose clock
# tree database is the placement's, so that the tree's cells first appear at global routing.
cell-kinds-bad:
	@mkdir -p $(OWN)/bad/cells_missing $(OWN)/bad/cells_stale
	@for file in $(BUILD)/column/1_synth.v $(BUILD)/column/1_synth.stat.rpt $(BUILD)/column/*.odb; do \
		ln -sf $$(realpath $$file) $(OWN)/bad/cells_missing/; \
		ln -sf $$(realpath $$file) $(OWN)/bad/cells_stale/; \
	done
	@rm -f $(OWN)/bad/cells_missing/4_cts.odb
	@ln -sf $$(realpath $(BUILD)/column/3_place.odb) $(OWN)/bad/cells_stale/4_cts.odb
	$(call refuse,cell-kinds-missing,no database,LEVEL=column DIRECTORY=$(OWN)/bad/cells_missing openroad -exit -no_init scripts/cell_kinds.tcl)
	$(call refuse,cell-kinds-stale,match no rule,LEVEL=column DIRECTORY=$(OWN)/bad/cells_stale openroad -exit -no_init scripts/cell_kinds.tcl)

own-checks-bad: own-views own-views-placed cell-kinds-bad
	@mkdir -p $(OWN)/bad
	$(call refuse,flat-timing-sdc,missing constraints/array_none.sdc,CORNER=slow MODE=none sta -no_init -exit scripts/flat_timing.tcl)
	$(call refuse,flat-timing-spef,loaded nets have no parasitics,CORNER=slow MODE=func COLUMN_SPEF=tests/cases/flat_empty.spef \
		REPORTS=$(OWN)/bad sta -no_init -exit scripts/flat_timing.tcl)
	$(call refuse,port-table,rows outside the budget,CORNER=slow MODE=func COLUMN_SDC=tests/cases/column_tight.sdc \
		TABLE=$(OWN)/bad/port_table.rst sta -no_init -exit scripts/port_table.tcl)
	$(call refuse,port-table-shift,rows outside the budget,CORNER=slow MODE=shift COLUMN_SDC=tests/cases/column_shift_tight.sdc \
		TABLE=$(OWN)/bad/port_table_shift.rst sta -no_init -exit scripts/port_table.tcl)
	$(call refuse,clock-tree,no clock tree to measure,CORNER=slow MODE=func VIEWS=$(OWN)/views_placed sta -no_init -exit scripts/clock_tree.tcl)
	$(call refuse,clock-slew,clock pins over the limit of 0.05,CORNER=slow MODE=func ARRAY_SDC=tests/cases/array_func_clock_tight.sdc sta -no_init -exit scripts/clock_slew.tcl)
	$(call refuse,clock-slew-column,clock pins over the limit of 0.05,LEVEL=column CORNER=slow MODE=func COLUMN_SDC=tests/cases/column_func_clock_tight.sdc sta -no_init -exit scripts/clock_slew.tcl)
	@$(PYTHON_EXE) tests/cases/tm2_close.py $(OWN)/bad/tm2_close.gds
	$(call refuse,tm2-spacing,runs closer than,$(PYTHON_EXE) scripts/tm2_spacing.py $(OWN)/bad/tm2_close.gds)
	$(call refuse,ir-sum,summed static drop over,$(PYTHON_EXE) scripts/ir_sum.py tests/cases/ir_over)
	$(call refuse,antenna-strict,above the allowed ratio,$(PYTHON_EXE) tests/cases/antenna_late_diode.py $(OWN)/bad/antenna_late_diode.gds && $(PYTHON_EXE) scripts/antenna_strict.py $(OWN)/bad/antenna_late_diode.gds antenna_case $(OWN)/bad/antenna)
	@python3 tests/scan/scan_shift.py --top scan_case --work $(OWN)/bad/scan_whole tests/cases/scan_chain.v > $(OWN)/bad/scan-whole.log 2>&1 \
		|| { echo "scan-shift refused the whole chains that its bad input breaks"; tail -5 $(OWN)/bad/scan-whole.log; exit 1; }
	$(call refuse,scan-shift,wrong bits,python3 tests/scan/scan_shift.py --top scan_case --work $(OWN)/bad/scan tests/cases/scan_broken.v)
	$(call refuse,reset-x,unknown control output,tests/reset/run.sh $(OWN)/bad/reset rtl/cgra_pkg.sv tests/cases/reset_x_array.sv)

include flow/handoff.mk

# A mutant that the testbench cannot reach is proved equivalent on a copy of the RTL made
# at run time. The proof must also fail on the entry-0 mutant, which the testbench catches.
PROOFS := $(BUILD)/proofs

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	python3 tests/mutants/queue_entry.py --entry 3 --work $(PROOFS)/queue_entry

mutant-proofs-bad:
	@mkdir -p $(PROOFS)
	@if python3 tests/mutants/queue_entry.py --entry 0 --work $(PROOFS)/queue_entry_bad > $(PROOFS)/queue_entry_bad.log 2>&1; then \
		echo "queue proof passed the entry-0 mutant"; exit 1; \
	elif line=$$(grep -m1 "FAIL, entry 0" $(PROOFS)/queue_entry_bad.log); then \
		echo "queue proof refused its bad input: $$line"; \
	else \
		echo "queue proof failed for another reason than its bad input"; tail -5 $(PROOFS)/queue_entry_bad.log; exit 1; \
	fi
