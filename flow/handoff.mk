# views for chip integration, from the final layout of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_LEVELS := column array
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cgra_column_$(corner).lib)
HANDOFF_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),cgra_$(level)_$(mode)_$(corner))))
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cgra_$(level)_$(corner).spef))
HANDOFF_VIEWS := $(HANDOFF)/cgra_array.gds $(HANDOFF)/cgra_column.lef $(HANDOFF_LIBS) $(HANDOFF)/cgra_column.v $(HANDOFF)/cgra_array.v \
	$(HANDOFF_SPEF) $(foreach name,$(HANDOFF_NAMES),$(HANDOFF)/$(name).sdc)
HANDOFF_REPORTS := $(HANDOFF)/budgets/column_budgets.rst $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/budgets/port_table_$(mode).rst) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/timing/flat_$(mode)_$(corner).rpt))
HANDOFF_READBACK := $(HANDOFF_CHECKS)/gds.ok $(HANDOFF_CHECKS)/views.ok $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_CHECKS)/$(name).ok)

.PHONY: handoff handoff-bad

# sta with its log kept, the log's summary shown, and its end shown when it fails
define sta_session
	@mkdir -p $(dir $(2))
	@$(3) sta -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep -E "^(readback|PASS)" $(2)
endef

# copies of the final layout and the column views
$(HANDOFF)/cgra_array.gds: $(ARRAY)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/cgra_column.lef: $(COLUMN)/cgra_column.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/cgra_column_%.lib: $(COLUMN)/cgra_column_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/cgra_%.v: $(BUILD)/%/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/final.v $@

# parasitics of each level, one extraction written at every corner
$(HANDOFF)/cgra_%_slow.spef $(HANDOFF)/cgra_%_typ.spef $(HANDOFF)/cgra_%_fast.spef: $(BUILD)/%/final.odb scripts/handoff_spef.tcl
	$(call openroad,scripts/handoff_spef.tcl,$(HANDOFF)/logs/spef_$*.log,LEVEL=$* HANDOFF=$(HANDOFF))

# Constraints of each level, mode and corner, written from the layout with every value resolved,
# then read back on the netlist and parasitics, where every port must keep the layout's slack.
define handoff_sdc
$(HANDOFF)/$(1).sdc: $(BUILD)/$(2)/final.odb $(HANDOFF)/cgra_$(2)_$(4).spef constraints/$(2)_$(3).sdc $(COLUMN_VIEWS) scripts/handoff_sdc.tcl
	$$(call openroad,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1).log,LEVEL=$(2) MODE=$(3) CORNER=$(4) \
		SPEF=$(HANDOFF)/cgra_$(2)_$(4).spef SDC=$$@ SLACK=$(HANDOFF_CHECKS)/$(1).slack)

$(HANDOFF_CHECKS)/$(1).ok: $(HANDOFF)/$(1).sdc $(HANDOFF)/cgra_$(2).v $(HANDOFF)/cgra_$(2)_$(4).spef $(HANDOFF)/cgra_column_$(4).lib \
		constraints/$(2)_$(3).sdc scripts/handoff_check.tcl
	$$(call sta_session,scripts/handoff_check.tcl,$(HANDOFF_CHECKS)/$(1).log,LEVEL=$(2) CORNER=$(4) SDC=$$< CONSTRAINTS=constraints/$(2)_$(3).sdc \
		NETLIST=$(HANDOFF)/cgra_$(2).v SPEF=$(HANDOFF)/cgra_$(2)_$(4).spef SLACK=$(HANDOFF_CHECKS)/$(1).slack)
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,cgra_$(level)_$(mode)_$(corner),$(level),$(mode),$(corner))))))

# abstract and timing views, read by OpenROAD
$(HANDOFF_CHECKS)/views.ok: $(HANDOFF)/cgra_column.lef $(HANDOFF_LIBS) scripts/handoff_views.tcl
	$(call openroad,scripts/handoff_views.tcl,$(HANDOFF_CHECKS)/views.log,LEF=$< LIBS="$(HANDOFF_LIBS)")
	@grep -E "^(readback|PASS)" $(HANDOFF_CHECKS)/views.log
	@touch $@

$(HANDOFF_CHECKS)/gds.ok: $(HANDOFF)/cgra_array.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/handoff_gds.py $< --top cgra_array --block cgra_column --instances 4 > $(@:.ok=.log) 2>&1 \
		|| { cat $(@:.ok=.log); exit 1; }
	@cat $(@:.ok=.log)
	@touch $@

# column budgets, both sets
$(HANDOFF)/budgets/column_budgets.rst: constraints/column_func.sdc constraints/column_shift.sdc scripts/budget_table.py
	@mkdir -p $(@D)
	python3 scripts/budget_table.py constraints/column_func.sdc constraints/column_shift.sdc $@

# The per-port table and the flat timing reports are copied whether or not they meet their
# limits, which the own checks judge. A run that writes no table or no summary fails.
HANDOFF_FLAT_INPUTS = $(COLUMN)/final.odb $(ARRAY)/final.odb $(HANDOFF)/cgra_column_$(1).spef $(HANDOFF)/cgra_array_$(1).spef \
	scripts/flat_session.tcl
HANDOFF_FLAT_SPEF = COLUMN_SPEF=$(HANDOFF)/cgra_column_$(1).spef ARRAY_SPEF=$(HANDOFF)/cgra_array_$(1).spef

$(HANDOFF)/budgets/port_table_%.rst: $(call HANDOFF_FLAT_INPUTS,slow) constraints/column_%.sdc constraints/array_%.sdc scripts/port_table.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	@CORNER=slow MODE=$* $(call HANDOFF_FLAT_SPEF,slow) TABLE=$@.new \
		sta -no_init -exit scripts/port_table.tcl > $(HANDOFF)/logs/port_table_$*.log 2>&1 || true
	@grep -E "^(note|table|FAIL|PASS)" $(HANDOFF)/logs/port_table_$*.log || true
	@grep -q "^table in" $(HANDOFF)/logs/port_table_$*.log || { tail -20 $(HANDOFF)/logs/port_table_$*.log; exit 1; }
	@mv $@.new $@

define handoff_flat
$(HANDOFF)/timing/flat_$(1)_$(2).rpt: $(call HANDOFF_FLAT_INPUTS,$(2)) constraints/array_$(1).sdc scripts/flat_timing.tcl
	@mkdir -p $(HANDOFF)/logs
	@CORNER=$(2) MODE=$(1) $(call HANDOFF_FLAT_SPEF,$(2)) REPORTS=$(HANDOFF)/timing \
		sta -no_init -exit scripts/flat_timing.tcl > $(HANDOFF)/logs/flat_$(1)_$(2).log 2>&1 || true
	@grep -E "^(note|flat|FAIL|PASS)" $(HANDOFF)/logs/flat_$(1)_$(2).log || true
	@grep -q "^flat $(1) $(2):" $(HANDOFF)/logs/flat_$(1)_$(2).log || { tail -20 $(HANDOFF)/logs/flat_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call handoff_flat,$(mode),$(corner)))))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF_REPORTS)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) > SHA256SUMS
	@echo "hand-off in $(HANDOFF): $(words $(HANDOFF_VIEWS)) views and $(words $(HANDOFF_REPORTS)) tables and reports, listed in SHA256SUMS"

# Each read-back must refuse a bad input: a LEF on a layer the kit lacks, an unterminated
# Liberty file, constraints that source a helper, name a missing port, lose a clock arrival or
# give the clock pin another driving cell than sign-off reads, parasitics that leave the nets
# bare, and a GDS without the column. The refusals log under the hand-off's own folder.
handoff-bad: OWN := $(HANDOFF)
handoff-bad: $(HANDOFF)/cgra_column.lef $(HANDOFF)/cgra_column_slow.lib $(HANDOFF)/cgra_column.v $(HANDOFF)/cgra_column_slow.spef \
		$(HANDOFF)/cgra_column_func_slow.sdc
	@mkdir -p $(HANDOFF)/bad
	$(call refuse,handoff-lef,undefined layer,LEF=tests/cases/column_undefined_layer.lef LIBS=$(HANDOFF)/cgra_column_slow.lib \
		openroad -exit -no_init scripts/handoff_views.tcl)
	$(call refuse,handoff-lib,syntax error,LEF=$(HANDOFF)/cgra_column.lef LIBS=tests/cases/column_unterminated.lib \
		openroad -exit -no_init scripts/handoff_views.tcl)
	@sed 's/{ctl_busy}/{ctl_idle}/' $(HANDOFF)/cgra_column_func_slow.sdc > $(HANDOFF)/bad/unmatched.sdc
	@sed -E 's/^set_input_delay \S+ (.* -max .*\{core_rst_n\}\])$$/set_input_delay 3.200000 \1/' \
		$(HANDOFF)/cgra_column_func_slow.sdc > $(HANDOFF)/bad/unresolved.sdc
	$(call refuse,handoff-sdc-source,sources another file,LEVEL=column CORNER=slow CONSTRAINTS=constraints/column_func.sdc SDC=constraints/column_func.sdc \
		NETLIST=$(HANDOFF)/cgra_column.v SPEF=$(HANDOFF)/cgra_column_slow.spef SLACK=$(HANDOFF_CHECKS)/cgra_column_func_slow.slack \
		sta -no_init -exit scripts/handoff_check.tcl)
	$(call refuse,handoff-sdc-unmatched,not found,LEVEL=column CORNER=slow CONSTRAINTS=constraints/column_func.sdc SDC=$(HANDOFF)/bad/unmatched.sdc \
		NETLIST=$(HANDOFF)/cgra_column.v SPEF=$(HANDOFF)/cgra_column_slow.spef SLACK=$(HANDOFF_CHECKS)/cgra_column_func_slow.slack \
		sta -no_init -exit scripts/handoff_check.tcl)
	$(call refuse,handoff-sdc-arrival,slack differs,LEVEL=column CORNER=slow CONSTRAINTS=constraints/column_func.sdc SDC=$(HANDOFF)/bad/unresolved.sdc \
		NETLIST=$(HANDOFF)/cgra_column.v SPEF=$(HANDOFF)/cgra_column_slow.spef SLACK=$(HANDOFF_CHECKS)/cgra_column_func_slow.slack \
		sta -no_init -exit scripts/handoff_check.tcl)
	@sed -E '/^set_driving_cell .*\{core_clk\}/s/-lib_cell \S+/-lib_cell sg13g2_buf_16/' \
		$(HANDOFF)/cgra_column_func_slow.sdc > $(HANDOFF)/bad/driver.sdc
	$(call refuse,handoff-sdc-driver,has driving cell,LEVEL=column CORNER=slow CONSTRAINTS=constraints/column_func.sdc SDC=$(HANDOFF)/bad/driver.sdc \
		NETLIST=$(HANDOFF)/cgra_column.v SPEF=$(HANDOFF)/cgra_column_slow.spef SLACK=$(HANDOFF_CHECKS)/cgra_column_func_slow.slack \
		sta -no_init -exit scripts/handoff_check.tcl)
	$(call refuse,handoff-spef,loaded nets have no parasitics,LEVEL=column CORNER=slow CONSTRAINTS=constraints/column_func.sdc SDC=$(HANDOFF)/cgra_column_func_slow.sdc \
		NETLIST=$(HANDOFF)/cgra_column.v SPEF=tests/cases/flat_empty.spef SLACK=$(HANDOFF_CHECKS)/cgra_column_func_slow.slack \
		sta -no_init -exit scripts/handoff_check.tcl)
	@$(PYTHON_EXE) tests/cases/gds_no_column.py $(HANDOFF)/bad/no_column.gds
	$(call refuse,handoff-gds,no cell cgra_column,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/bad/no_column.gds \
		--top cgra_array --block cgra_column --instances 4)
