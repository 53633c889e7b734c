# Power and area recovery: measures of the final revision's and the grade's layouts

# The builds of the final revision and the grade read this file too, and must not define its rules again
ifndef LEAK_REVISION

# Layouts to measure, their synthesized netlists and sign-off, and where the tables go
# Every rule here only reads these folders. To measure the record run R5 without rebuilding it, for example:
#   make recovery-measures RECOVERY_BUILD_leak=R5/leak RECOVERY_BUILD_grade=R5/grade_1100 \
#     RECOVERY_NETLISTS=R5/leak RECOVERY_SIGNOFF=R5/signoff RECOVERY_OUT=build/r5
RECOVERY_GRADES := leak grade
RECOVERY_LEVELS := lodos_slice lodos_tu
RECOVERY_BUILD_leak ?= $(LEAK_BUILD)
RECOVERY_BUILD_grade ?= $(GRADE_BUILD)
RECOVERY_NETLISTS ?= $(LEAK_BUILD)
RECOVERY_SIGNOFF ?= $(SIGNOFF_DIR)
RECOVERY_OUT ?= $(BUILD)/recovery

# Sign-off configuration suffix of each grade
RECOVERY_SUFFIX_leak := _leak
RECOVERY_SUFFIX_grade := _1100

# Titles of each grade in the tables
RECOVERY_TITLE_leak := final revision, 1.0 GHz
RECOVERY_TITLE_grade := grade, 909 ps
RECOVERY_LABEL_leak := final
RECOVERY_LABEL_grade := grade
RECOVERY_LABEL_lodos_slice := slice
RECOVERY_LABEL_lodos_tu := top

define newline


endef

recovery_lefs = $(LAYOUT_LEFS) $(RECOVERY_BUILD_$(1))/lodos_slice/lodos_slice.lef

.PHONY: recovery-measures recovery-census recovery-power power-classes-damaged
recovery-measures: recovery-census recovery-power

# Census of every level, with spares apart, and the four side by side
# $(1) is the grade, $(2) the level
define recovery_census
	$(PYTHON) flow/cell_census.py --lef $(call recovery_lefs,$(1)) --netlist $(RECOVERY_NETLISTS)/$(2)/synth.v \
	  --def $(RECOVERY_BUILD_$(1))/$(2)/final.def --report $(RECOVERY_BUILD_$(1))/$(2)/final.rpt \
	  --name "$(2), $(RECOVERY_TITLE_$(1)), $(RECOVERY_BUILD_$(1))" --json $(RECOVERY_OUT)/census_$(1)_$(2).json \
	  > $(RECOVERY_OUT)/census_$(1)_$(2).txt
	@cat $(RECOVERY_OUT)/census_$(1)_$(2).txt

endef

recovery-census:
	@mkdir -p $(RECOVERY_OUT)
	@rm -f $(RECOVERY_OUT)/census_*.json
	$(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),$(call recovery_census,$(grade),$(level))))
	$(PYTHON) flow/census_columns.py --name "Census by class, $(RECOVERY_OUT)" \
	  $(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),$(RECOVERY_OUT)/census_$(grade)_$(level).json)) \
	  --labels $(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),"$(RECOVERY_LABEL_$(grade)) $(RECOVERY_LABEL_$(level))")) \
	  | tee $(RECOVERY_OUT)/census.txt

# Power of each class at the sign-off's power corner on the sustained workload, for each level and the die
# $(1) is the grade, $(2) the top's per-instance power
recovery_power = $(PYTHON) flow/power_classes.py --lef $(call recovery_lefs,$(1)) \
  --slice-instances $(RECOVERY_SIGNOFF)/lodos_slice$(RECOVERY_SUFFIX_$(1))/power/instances.tsv \
  --slice-report $(RECOVERY_SIGNOFF)/lodos_slice$(RECOVERY_SUFFIX_$(1))/report.json \
  --slice-netlist $(RECOVERY_NETLISTS)/lodos_slice/synth.v --slice-def $(RECOVERY_BUILD_$(1))/lodos_slice/final.def \
  --top-instances $(2) --top-report $(RECOVERY_SIGNOFF)/lodos_tu$(RECOVERY_SUFFIX_$(1))/report.json \
  --top-netlist $(RECOVERY_NETLISTS)/lodos_tu/synth.v --top-def $(RECOVERY_BUILD_$(1))/lodos_tu/final.def

recovery-power:
	@mkdir -p $(RECOVERY_OUT)
	$(foreach grade,$(RECOVERY_GRADES),$(call recovery_power,$(grade),$(RECOVERY_SIGNOFF)/lodos_tu$(RECOVERY_SUFFIX_$(grade))/power/instances.tsv) \
	  --name "Power by class, $(RECOVERY_TITLE_$(grade)), $(RECOVERY_SIGNOFF)" > $(RECOVERY_OUT)/power_$(grade).txt \
	  && cat $(RECOVERY_OUT)/power_$(grade).txt$(newline))

# Show that the power table fails on a top with an instance that the layout does not hold
power-classes-damaged:
	@mkdir -p $(RECOVERY_OUT)/damaged
	@cp $(RECOVERY_SIGNOFF)/lodos_tu_leak/power/instances.tsv $(RECOVERY_OUT)/damaged/instances.tsv
	@printf 'power_invented_1\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\t2.001e-6\n' >> $(RECOVERY_OUT)/damaged/instances.tsv
	@if $(call recovery_power,leak,$(RECOVERY_OUT)/damaged/instances.tsv) > $(RECOVERY_OUT)/damaged/power.log 2>&1; then \
	  echo "power-classes-damaged: a top with an invented instance passed"; exit 1; \
	fi
	@grep "power_invented_1" $(RECOVERY_OUT)/damaged/power.log || { tail -n 5 $(RECOVERY_OUT)/damaged/power.log; \
	  echo "power-classes-damaged: the table failed for another reason"; exit 1; }
	@tail -n 1 $(RECOVERY_OUT)/damaged/power.log
	@echo "power-classes-damaged: a top with an invented instance failed, as it must"

endif
