# Compact derivative: the final revision laid out again on a smaller outline

# The compact's own build reads this file too, and must not define its rules again
ifndef COMPACT_REVISION

COMPACT_BUILD := $(BUILD)/compact
COMPACT_SDC_DIR := constraints/compact
COMPACT_SLICE_SDC_FILES := $(wildcard $(COMPACT_SDC_DIR)/lodos_slice_*.sdc)
COMPACT_TOP_SDC_FILES := $(wildcard $(COMPACT_SDC_DIR)/lodos_tu_*.sdc)
COMPACT_BUMPS := signoff/lodos_tu_compact_bumps.toml

.PHONY: compact-layout compact-place compact-route compact-bumps check-bumps-compact early-slice-compact \
        floorplan-check-compact floorplan-check-fail-compact signoff-slice-compact signoff-top-compact

# Build the compact by the base's own rules, from the final revision's synthesized netlists, spare plans
# and settings
# Its own settings come last and hold its outline, grid and closure. The slice's limits file of the same
# name holds its routing layers. The floorplan check holds each edge's pins to the order of the base's
# placed level, whose pins the final revision keeps.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) LEAK_REVISION=1 COMPACT_REVISION=1 FINAL_NETLIST=1 \
  SPARE_PLAN_lodos_slice=flow/spares_lodos_slice.tcl SPARE_PLAN_lodos_tu=flow/spares_lodos_tu.tcl \
  REVISION_SETTINGS_lodos_slice=flow/final_lodos_slice.tcl REVISION_SETTINGS_lodos_tu=flow/final_lodos_tu.tcl \
  DERIVATIVE_SETTINGS_lodos_slice=flow/compact_lodos_slice.tcl DERIVATIVE_SETTINGS_lodos_tu=flow/compact_lodos_tu.tcl \
  SCAN_ORDER_lodos_slice=1 SCAN_ORDER_lodos_tu=1 LIMITS_SUFFIX=_compact \
  ORDER_FROM_lodos_slice=$(SLICE_PLACED_DEF) ORDER_FROM_lodos_tu=$(TOP_DIR)/9_detail_place.def \
  NETLIST_lodos_slice=$(LEAK_BUILD)/lodos_slice/synth.v NETLIST_lodos_tu=$(LEAK_BUILD)/lodos_tu/synth.v \
  SDC_lodos_slice=$(COMPACT_SDC_DIR)/lodos_slice_func.sdc SDC_lodos_tu=$(COMPACT_SDC_DIR)/lodos_tu_func.sdc \
  "SDC_FILES_lodos_slice=$(COMPACT_SLICE_SDC_FILES)" "SDC_FILES_lodos_tu=$(COMPACT_TOP_SDC_FILES)"

compact-layout: leak-synth
	$(COMPACT_MAKE) layout slice-views
	$(MAKE) --no-print-directory check-bumps-compact

compact-place: leak-synth
	$(COMPACT_MAKE) place-lodos_slice
	$(COMPACT_MAKE) slice-views
	$(COMPACT_MAKE) place-lodos_tu

compact-route: leak-synth
	$(COMPACT_MAKE) route

# Feed points of the compact top under the chip's bumps, in its own file
COMPACT_BUMP_SETTINGS := --settings flow/lodos_tu.tcl flow/compact_lodos_tu.tcl

compact-bumps: $(COMPACT_BUILD)/lodos_tu/final.def
	python3 flow/bumps.py --def $< $(COMPACT_BUMP_SETTINGS) --out $(COMPACT_BUMPS)

check-bumps-compact: $(COMPACT_BUILD)/lodos_tu/final.def
	python3 flow/bumps.py --def $< $(COMPACT_BUMP_SETTINGS) --out $(COMPACT_BUILD)/lodos_tu/bumps.toml
	cmp $(COMPACT_BUMPS) $(COMPACT_BUILD)/lodos_tu/bumps.toml \
	  || { echo "check-bumps-compact: $(COMPACT_BUMPS) is out of date"; exit 1; }

# Floorplan check of the placed compact slice, and its failure on a damaged layout
floorplan-check-compact: leak-synth
	$(COMPACT_MAKE) $(COMPACT_BUILD)/lodos_slice/placed.check

floorplan-check-fail-compact: leak-synth
	$(COMPACT_MAKE) floorplan-check-fail-lodos_slice

# Floorplan check of both placed compact levels, for the project's checks
.PHONY: check-floorplan-compact check-floorplan-compact-damaged
check-floorplan-compact:
	@echo "check-floorplan-compact: pin sides and order, keep-outs, macros, chains and layers of both levels, in $(COMPACT_BUILD)"
	$(COMPACT_MAKE) $(COMPACT_BUILD)/lodos_slice/placed.check $(COMPACT_BUILD)/lodos_tu/placed.check

check-floorplan-compact-damaged:
	$(COMPACT_MAKE) floorplan-check-fail-lodos_slice floorplan-check-fail-lodos_tu

# Early sign-off of the placed compact slice
early-slice-compact: leak-synth
	$(COMPACT_MAKE) place-lodos_slice
	signoff run signoff/lodos_slice_compact.toml -j $(THREADS) --early $(COMPACT_BUILD)/lodos_slice/9_detail_place.def \
	  --out $(COMPACT_BUILD)/lodos_slice/signoff_early

# Cell census and worst sign-off paths of the compact's routed levels
.PHONY: compact-census compact-paths
compact-census:
	$(COMPACT_MAKE) census

compact-paths:
	$(COMPACT_MAKE) paths

# Picture of the compact's routed top, for runs/
.PHONY: pictures-compact
pictures-compact: compact-layout
	$(COMPACT_MAKE) $(COMPACT_BUILD)/lodos_tu/routed.png
	cp $(COMPACT_BUILD)/lodos_tu/routed.png runs/lodos_tu_compact.png

signoff-slice-compact:
	signoff run signoff/lodos_slice_compact.toml -j $(THREADS)

signoff-top-compact: signoff-slice-compact
	signoff run signoff/lodos_tu_compact.toml -j $(THREADS)

endif
