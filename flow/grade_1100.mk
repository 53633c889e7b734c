# Speed grade 1.1 GHz: the final revision laid out again at 909 ps

# The grade's own build reads this file too, and must not define its rules again
ifndef GRADE_REVISION

GRADE_BUILD := $(BUILD)/grade_1100
GRADE_SDC_DIR := constraints/grade_1100
GRADE_SLICE_SDC_FILES := $(wildcard $(GRADE_SDC_DIR)/lodos_slice_*.sdc)
GRADE_TOP_SDC_FILES := $(wildcard $(GRADE_SDC_DIR)/lodos_tu_*.sdc)

.PHONY: grade-layout grade-frame function-slice-grade function-top-grade early-slice-grade signoff-slice-grade \
        signoff-top-grade

# Build the grade by the base's own rules, from the final revision's synthesized netlists
# Its frame follows from the frozen outline and the ports, as the final revision's does. The top reads the
# grade's own slice views.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) LEAK_REVISION=1 GRADE_REVISION=1100 FINAL_NETLIST=1 \
  SPARE_PLAN_lodos_slice=flow/spares_lodos_slice.tcl SPARE_PLAN_lodos_tu=flow/spares_lodos_tu.tcl \
  REVISION_SETTINGS_lodos_slice=flow/final_lodos_slice.tcl REVISION_SETTINGS_lodos_tu=flow/final_lodos_tu.tcl \
  SCAN_ORDER_lodos_slice=1 SCAN_ORDER_lodos_tu=1 \
  NETLIST_lodos_slice=$(LEAK_BUILD)/lodos_slice/synth.v NETLIST_lodos_tu=$(LEAK_BUILD)/lodos_tu/synth.v \
  SDC_lodos_slice=$(GRADE_SDC_DIR)/lodos_slice_func.sdc SDC_lodos_tu=$(GRADE_SDC_DIR)/lodos_tu_func.sdc \
  "SDC_FILES_lodos_slice=$(GRADE_SLICE_SDC_FILES)" "SDC_FILES_lodos_tu=$(GRADE_TOP_SDC_FILES)" \
  GRADE_SETTINGS_lodos_slice=flow/grade_1100_lodos_slice.tcl GRADE_SETTINGS_lodos_tu=flow/grade_1100_lodos_tu.tcl

GRADE_FRAME = python3 eco/leak/check_frame.py --base $(BUILD) --final $(GRADE_BUILD)

grade-layout: leak-synth $(FRAME_DEFS)
	$(GRADE_MAKE) layout slice-views
	$(GRADE_FRAME)

grade-frame: $(FRAME_DEFS)
	$(GRADE_FRAME)

# Cell census and worst sign-off paths of the grade's routed levels
.PHONY: grade-census grade-paths
grade-census:
	$(GRADE_MAKE) census

grade-paths:
	$(GRADE_MAKE) paths

# Early sign-off of the grade's placed slice
early-slice-grade: leak-synth
	$(GRADE_MAKE) place-slice
	signoff run signoff/lodos_slice_1100.toml -j $(THREADS) --early $(GRADE_BUILD)/lodos_slice/9_detail_place.def \
	  --out $(GRADE_BUILD)/lodos_slice/signoff_early

# Hold slack of the grade slice's repair estimate at global route against its sign-off, endpoint by endpoint
GRADE_SLICE_RUN = LEVEL=lodos_slice RUN_DIR=$(GRADE_BUILD)/lodos_slice PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC=$(GRADE_SDC_DIR)/lodos_slice_func.sdc GRADE_SETTINGS=flow/grade_1100_lodos_slice.tcl PNR_HOOKS=$(PNR_HOOKS)
GRADE_HOLD = $(GRADE_BUILD)/lodos_slice/hold
.PHONY: grade-hold-correlation
grade-hold-correlation:
	@mkdir -p $(GRADE_HOLD)
	$(GRADE_SLICE_RUN) HOLD_STAGE=11_global_route HOLD_OUT=$(GRADE_HOLD)/repair.txt $(PNR) -exit flow/endpoint_hold.tcl \
	  > $(GRADE_HOLD)/repair.log 2>&1 || { tail -n 20 $(GRADE_HOLD)/repair.log; exit 1; }
	$(GRADE_SLICE_RUN) HOLD_DATABASE=$(GRADE_BUILD)/lodos_slice/final.odb \
	  HOLD_SPEF=$(SIGNOFF_DIR)/lodos_slice_1100/parasitics/FF.spef HOLD_OUT=$(GRADE_HOLD)/signoff.txt \
	  $(PNR) -exit flow/endpoint_hold.tcl > $(GRADE_HOLD)/signoff.log 2>&1 || { tail -n 20 $(GRADE_HOLD)/signoff.log; exit 1; }
	python3 flow/hold_correlation.py --repair $(GRADE_HOLD)/repair.txt --signoff $(GRADE_HOLD)/signoff.txt

# Worst setup and hold path from tap_q7 to tap_q8 in the grade slice, on the sign-off's parasitics
.PHONY: grade-tap-paths
grade-tap-paths:
	@mkdir -p $(GRADE_HOLD)
	@for check in "slow max SS" "fast min FF"; do set -- $$check; \
	  $(GRADE_SLICE_RUN) CORNERS=$$1 PATH_SIDE=$$2 PATH_DATABASE=$(GRADE_BUILD)/lodos_slice/final.odb \
	    PATH_SPEF=$(SIGNOFF_DIR)/lodos_slice_1100/parasitics/$$3.spef PATH_FROM='*tap_q7*/CLK' PATH_TO='*tap_q8*/D' \
	    $(PNR) -exit flow/path_between.tcl > $(GRADE_HOLD)/tap_$$3.log 2>&1 || { tail -n 5 $(GRADE_HOLD)/tap_$$3.log; exit 1; }; \
	  grep "^path:" $(GRADE_HOLD)/tap_$$3.log; \
	done

signoff-slice-grade:
	signoff run signoff/lodos_slice_1100.toml -j $(THREADS)

signoff-top-grade: signoff-slice-grade
	signoff run signoff/lodos_tu_1100.toml -j $(THREADS)

endif
