# Power and area recovery: measures of the final revision's and the grade's layouts

# The builds of the final revision and the grade read this file too, and must not define its rules again
ifndef LEAK_REVISION

# Layouts to measure, their synthesized netlists and sign-off, and where the tables go
# Every rule here only reads these folders. To measure the record run R5 without rebuilding it, for example:
#   make recovery-measures RECOVERY_BUILD_leak=R5/leak RECOVERY_BUILD_grade=R5/grade_1100 \
#     RECOVERY_NETLISTS=R5/leak RECOVERY_OUT=build/r5
RECOVERY_GRADES := leak grade
RECOVERY_LEVELS := lodos_slice lodos_tu
RECOVERY_BUILD_leak ?= $(LEAK_BUILD)
RECOVERY_BUILD_grade ?= $(GRADE_BUILD)
RECOVERY_NETLISTS ?= $(LEAK_BUILD)
RECOVERY_OUT ?= $(BUILD)/recovery

# Titles of each grade in the tables
RECOVERY_TITLE_leak := final revision, 1.0 GHz
RECOVERY_TITLE_grade := grade, 909 ps
RECOVERY_LABEL_leak := final
RECOVERY_LABEL_grade := grade
RECOVERY_LABEL_lodos_slice := slice
RECOVERY_LABEL_lodos_tu := top

recovery_lefs = $(LAYOUT_LEFS) $(RECOVERY_BUILD_$(1))/lodos_slice/lodos_slice.lef

.PHONY: recovery-measures recovery-census
recovery-measures: recovery-census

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

endif
