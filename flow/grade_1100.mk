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

# Early sign-off of the grade's placed slice
early-slice-grade: leak-synth
	$(GRADE_MAKE) place-slice
	signoff run signoff/lodos_slice_1100.toml -j $(THREADS) --early $(GRADE_BUILD)/lodos_slice/9_detail_place.def \
	  --out $(GRADE_BUILD)/lodos_slice/signoff_early

signoff-slice-grade:
	signoff run signoff/lodos_slice_1100.toml -j $(THREADS)

signoff-top-grade: signoff-slice-grade
	signoff run signoff/lodos_tu_1100.toml -j $(THREADS)

endif
