# Power and area recovery: measures of the final revision's and the grade's layouts

# The builds of the final revision and the grade read this file too, and must not define its rules again
ifndef LEAK_REVISION

# Layouts to measure, their synthesized netlists and sign-off, and where the tables go
# Every rule here only reads these folders. To measure the record run R5 without rebuilding it, for example:
#   make recovery-measures RECOVERY_BUILD_leak=R5/leak RECOVERY_BUILD_grade=R5/grade_1100 \
#     RECOVERY_NETLISTS=R5/leak RECOVERY_SIGNOFF=R5/signoff RECOVERY_OUT=build/r5 RECOVERY_RUN=R5
# RECOVERY_GRADES="leak compact" measures the compact derivative beside the final revision.
RECOVERY_GRADES ?= leak grade
RECOVERY_LEVELS := lodos_slice lodos_tu
RECOVERY_BUILD_leak ?= $(LEAK_BUILD)
RECOVERY_BUILD_grade ?= $(GRADE_BUILD)
RECOVERY_BUILD_compact ?= $(BUILD)/compact
RECOVERY_NETLISTS ?= $(LEAK_BUILD)
RECOVERY_SIGNOFF ?= $(SIGNOFF_DIR)
RECOVERY_OUT ?= $(BUILD)/recovery
RECOVERY_RUN ?= $(BUILD)

# Sign-off configuration suffix, constraints and settings of each grade
RECOVERY_SUFFIX_leak := _leak
RECOVERY_SUFFIX_grade := _1100
RECOVERY_SUFFIX_compact := _compact
RECOVERY_SDC_leak := constraints
RECOVERY_SDC_grade := constraints/grade_1100
RECOVERY_SDC_compact := constraints/compact
RECOVERY_SDC_leak_lodos_slice := constraints/final
RECOVERY_GRADE_SETTINGS_leak :=
RECOVERY_GRADE_SETTINGS_grade := flow/grade_1100_@LEVEL@.tcl
RECOVERY_GRADE_SETTINGS_compact :=
RECOVERY_DERIVATIVE_SETTINGS_compact := flow/compact_@LEVEL@.tcl

# Titles of the tables, which name the run measured
RECOVERY_TITLE_leak := final revision, 1.0 GHz
RECOVERY_TITLE_grade := grade, 909 ps
RECOVERY_TITLE_compact := compact derivative, 1.0 GHz
RECOVERY_LABEL_leak := final
RECOVERY_LABEL_grade := grade
RECOVERY_LABEL_compact := compact
RECOVERY_LABEL_lodos_slice := slice
RECOVERY_LABEL_lodos_tu := top

define newline


endef

recovery_lefs = $(LAYOUT_LEFS) $(RECOVERY_BUILD_$(1))/lodos_slice/lodos_slice.lef

.PHONY: recovery-measures recovery-census recovery-power power-classes-damaged recovery-hold hold-correlation-damaged \
        recovery-repair-nets repair-nets-damaged
recovery-measures: recovery-census recovery-power recovery-hold recovery-repair-nets recovery-memory

# Census of every level, with spares apart, and the four side by side
# $(1) is the grade, $(2) the level
define recovery_census
	$(PYTHON) flow/cell_census.py --lef $(call recovery_lefs,$(1)) --netlist $(RECOVERY_NETLISTS)/$(2)/synth.v \
	  --def $(RECOVERY_BUILD_$(1))/$(2)/final.def --report $(RECOVERY_BUILD_$(1))/$(2)/final.rpt \
	  --name "$(RECOVERY_RUN), $(2), $(RECOVERY_TITLE_$(1))" --json $(RECOVERY_OUT)/census_$(1)_$(2).json \
	  > $(RECOVERY_OUT)/census_$(1)_$(2).txt
	@cat $(RECOVERY_OUT)/census_$(1)_$(2).txt

endef

recovery-census:
	@mkdir -p $(RECOVERY_OUT)
	@rm -f $(RECOVERY_OUT)/census_*.json
	$(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),$(call recovery_census,$(grade),$(level))))
	$(PYTHON) flow/census_columns.py --name "$(RECOVERY_RUN), census by class, make recovery-census" \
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
	  --name "$(RECOVERY_RUN), power by class, $(RECOVERY_TITLE_$(grade)), make recovery-power" \
	  > $(RECOVERY_OUT)/power_$(grade).txt \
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

# Hold slack of every endpoint in mode func at FF: the flow's estimate at global route, where hold is repaired,
# the flow's own routed extraction, and the sign-off's, each against the sign-off's
# $(1) is the grade, $(2) the level
define recovery_hold
$(2)_$(1)_HOLD_RUN = LEVEL=$(2) RUN_DIR=$(RECOVERY_BUILD_$(1))/$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC=$(or $(RECOVERY_SDC_$(1)_$(2)),$(RECOVERY_SDC_$(1)))/$(2)_func.sdc REVISION_SETTINGS=flow/final_$(2).tcl \
  GRADE_SETTINGS=$(subst @LEVEL@,$(2),$(RECOVERY_GRADE_SETTINGS_$(1))) PNR_HOOKS=$(PNR_HOOKS) \
  DERIVATIVE_SETTINGS=$(subst @LEVEL@,$(2),$(RECOVERY_DERIVATIVE_SETTINGS_$(1)))
$(2)_$(1)_HOLD = $(RECOVERY_OUT)/hold/$(1)_$(2)

.PHONY: recovery-hold-$(1)-$(2)
recovery-hold-$(1)-$(2):
	@mkdir -p $$($(2)_$(1)_HOLD)
	@echo "recovery-hold: $(2), $(RECOVERY_TITLE_$(1))"
	$$($(2)_$(1)_HOLD_RUN) HOLD_STAGE=11_global_route HOLD_OUT=$$($(2)_$(1)_HOLD)/global_route.txt \
	  $(PNR) -exit flow/endpoint_hold.tcl > $$($(2)_$(1)_HOLD)/global_route.log 2>&1 \
	  || { tail -n 20 $$($(2)_$(1)_HOLD)/global_route.log; exit 1; }
	$$($(2)_$(1)_HOLD_RUN) HOLD_DATABASE=$(RECOVERY_BUILD_$(1))/$(2)/final.odb HOLD_SPEF=$(RECOVERY_BUILD_$(1))/$(2)/final.spef \
	  HOLD_OUT=$$($(2)_$(1)_HOLD)/routed.txt $(PNR) -exit flow/endpoint_hold.tcl > $$($(2)_$(1)_HOLD)/routed.log 2>&1 \
	  || { tail -n 20 $$($(2)_$(1)_HOLD)/routed.log; exit 1; }
	$$($(2)_$(1)_HOLD_RUN) HOLD_DATABASE=$(RECOVERY_BUILD_$(1))/$(2)/final.odb \
	  HOLD_SPEF=$(RECOVERY_SIGNOFF)/$(2)$(RECOVERY_SUFFIX_$(1))/parasitics/FF.spef HOLD_OUT=$$($(2)_$(1)_HOLD)/signoff.txt \
	  $(PNR) -exit flow/endpoint_hold.tcl > $$($(2)_$(1)_HOLD)/signoff.log 2>&1 \
	  || { tail -n 20 $$($(2)_$(1)_HOLD)/signoff.log; exit 1; }
	$(PYTHON) flow/hold_correlation.py --flow $$($(2)_$(1)_HOLD)/global_route.txt --signoff $$($(2)_$(1)_HOLD)/signoff.txt \
	  --label "global route" \
	  --name "$(RECOVERY_RUN), hold gap of $(2), $(RECOVERY_TITLE_$(1)), global route against sign-off, make recovery-hold" \
	  | tee $$($(2)_$(1)_HOLD)/global_route_gap.txt
	$(PYTHON) flow/hold_correlation.py --flow $$($(2)_$(1)_HOLD)/routed.txt --signoff $$($(2)_$(1)_HOLD)/signoff.txt \
	  --label "routed" \
	  --name "$(RECOVERY_RUN), hold gap of $(2), $(RECOVERY_TITLE_$(1)), routed extraction against sign-off, make recovery-hold" \
	  | tee $$($(2)_$(1)_HOLD)/routed_gap.txt

recovery-hold: recovery-hold-$(1)-$(2)
endef

$(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),$(eval $(call recovery_hold,$(grade),$(level)))))

# Show that the comparison fails on the endpoints of two different levels
hold-correlation-damaged:
	@if $(PYTHON) flow/hold_correlation.py --flow $(RECOVERY_OUT)/hold/leak_lodos_slice/global_route.txt \
	    --signoff $(RECOVERY_OUT)/hold/leak_lodos_tu/signoff.txt > $(RECOVERY_OUT)/hold/damaged.log 2>&1; then \
	  echo "hold-correlation-damaged: the slice's endpoints against the top's passed"; exit 1; \
	fi
	@grep "FAIL fewer than 90% of the endpoints" $(RECOVERY_OUT)/hold/damaged.log || { tail -n 5 $(RECOVERY_OUT)/hold/damaged.log; \
	  echo "hold-correlation-damaged: the comparison failed for another reason"; exit 1; }
	@echo "hold-correlation-damaged: the slice's endpoints against the top's failed, as they must"

# Setup and hold slack into and out of each memory, at SS and FF on the sign-off's parasitics
recovery-memory:
	@mkdir -p $(RECOVERY_OUT)
	@rm -f $(RECOVERY_OUT)/memory.txt
	@$(foreach grade,$(RECOVERY_GRADES),$(foreach level,$(RECOVERY_LEVELS),$(foreach corner,slow fast,\
	  $($(level)_$(grade)_HOLD_RUN) CORNERS=$(corner) SLACK_DATABASE=$(RECOVERY_BUILD_$(grade))/$(level)/final.odb \
	    SLACK_SPEF=$(RECOVERY_SIGNOFF)/$(level)$(RECOVERY_SUFFIX_$(grade))/parasitics/$(if $(filter slow,$(corner)),SS,FF).spef \
	    $(PNR) -exit flow/memory_slack.tcl > $(RECOVERY_OUT)/memory_$(grade)_$(level)_$(corner).log 2>&1 \
	    || { tail -n 5 $(RECOVERY_OUT)/memory_$(grade)_$(level)_$(corner).log; exit 1; }; \
	  sed -n 's/^memory: /$(grade) $(level) /p' $(RECOVERY_OUT)/memory_$(grade)_$(level)_$(corner).log \
	    >> $(RECOVERY_OUT)/memory.txt;$(newline))))
	@echo "recovery-memory: $(RECOVERY_RUN), slack into and out of each memory in ps, make recovery-memory"
	@cat $(RECOVERY_OUT)/memory.txt

# The top's repair buffers by the class of the nets they drive
recovery-repair-nets:
	@mkdir -p $(RECOVERY_OUT)
	$(foreach grade,$(RECOVERY_GRADES),$(PYTHON) flow/repair_nets.py --lef $(call recovery_lefs,$(grade)) \
	  --netlist $(RECOVERY_NETLISTS)/lodos_tu/synth.v --def $(RECOVERY_BUILD_$(grade))/lodos_tu/final.def \
	  --name "$(RECOVERY_RUN), repair buffers of the top by net class, $(RECOVERY_TITLE_$(grade)), make recovery-repair-nets" \
	  > $(RECOVERY_OUT)/repair_nets_$(grade).txt && cat $(RECOVERY_OUT)/repair_nets_$(grade).txt$(newline))

# Show that the table fails on a repair buffer that drives no net
repair-nets-damaged:
	@mkdir -p $(RECOVERY_OUT)/damaged
	@sed '/^COMPONENTS /a - rebuffer999999 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;' $(RECOVERY_BUILD_leak)/lodos_tu/final.def \
	  > $(RECOVERY_OUT)/damaged/lodos_tu.def
	@if $(PYTHON) flow/repair_nets.py --lef $(call recovery_lefs,leak) --netlist $(RECOVERY_NETLISTS)/lodos_tu/synth.v \
	    --def $(RECOVERY_OUT)/damaged/lodos_tu.def > $(RECOVERY_OUT)/damaged/repair_nets.log 2>&1; then \
	  echo "repair-nets-damaged: a buffer without nets passed"; exit 1; \
	fi
	@grep "FAIL.*rebuffer999999" $(RECOVERY_OUT)/damaged/repair_nets.log || { tail -n 5 $(RECOVERY_OUT)/damaged/repair_nets.log; \
	  echo "repair-nets-damaged: the table failed for another reason"; exit 1; }
	@echo "repair-nets-damaged: a buffer without nets failed, as it must"

endif
