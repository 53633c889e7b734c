# Lodos-TU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all ci synth-slice synth-top place-slice equiv-slice early-slice early-top function-slice function-top \
        checks-slice checks-fail floorplan-check signoff signoff-slice signoff-top model FORCE

all: synth-slice synth-top

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

BUILD := build
SLICE_DIR := $(BUILD)/lodos_slice
TOP_DIR := $(BUILD)/lodos_tu

# Read a list from a design description
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

SLICE_RTL := $(call json_list,designs/lodos_slice.json,files)
TOP_RTL := $(call json_list,design.json,files)

SLICE_SDC := constraints/lodos_slice_func.sdc
SLICE_SDC_FILES := $(wildcard constraints/lodos_slice_*.sdc)
TOP_SDC := constraints/lodos_tu_func.sdc
TOP_SDC_FILES := $(wildcard constraints/lodos_tu_*.sdc)

# Rewrite a hash file only when the content of its inputs changes
# A stage depends on the hash file, so it runs again on changed content and never on a new date alone.
define hashed
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Copy a result only when its content changed, so that later stages keep their dates
define publish
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

# Slice synthesis
SLICE_NETLIST := $(SLICE_DIR)/synth.v
$(eval $(call hashed,$(SLICE_DIR)/synth.sha,$(SLICE_RTL) $(SLICE_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk))

$(SLICE_DIR)/synth/lodos_slice.v: $(SLICE_DIR)/synth.sha
	@echo "synthesis: lodos_slice"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_CMD) top=lodos_slice out=$(@D) sdc=$(SLICE_SDC) threads=$(THREADS) "files=$(SLICE_RTL)" \
	  > $(SLICE_DIR)/synth.log 2>&1 || { tail -30 $(SLICE_DIR)/synth.log; exit 1; }
	@grep -h -E "^(cells|registers|area|worst slack)" $(@D)/results.txt
	@grep -h slvt_share $(@D)/flavours.txt

$(SLICE_NETLIST): $(SLICE_DIR)/synth/lodos_slice.v
	$(call publish,$<,$@)

synth-slice: $(SLICE_NETLIST)

# Top synthesis, with the slice as a hardened block
TOP_NETLIST := $(TOP_DIR)/synth.v
$(eval $(call hashed,$(TOP_DIR)/synth.sha,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk))

$(TOP_DIR)/synth/lodos_tu.v: $(TOP_DIR)/synth.sha
	@echo "synthesis: lodos_tu"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_CMD) top=lodos_tu out=$(@D) sdc=$(TOP_SDC) threads=$(THREADS) blackbox=lodos_slice "files=$(TOP_RTL)" \
	  > $(TOP_DIR)/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	@grep -h -E "^(cells|registers|area|worst slack)" $(@D)/results.txt
	@grep -h slvt_share $(@D)/flavours.txt

$(TOP_NETLIST): $(TOP_DIR)/synth/lodos_tu.v
	$(call publish,$<,$@)

synth-top: $(TOP_NETLIST)

# Layout stages, from the floorplan to detailed placement
LAYOUT_BUILD := $(BUILD)
NETLIST_lodos_slice := $(SLICE_NETLIST)
NETLIST_lodos_tu := $(TOP_NETLIST)
SDC_lodos_slice := $(SLICE_SDC)
SDC_lodos_tu := $(TOP_SDC)
-include flow/layout.mk

SLICE_PLACED := $(SLICE_DIR)/9_detail_place.odb
SLICE_PLACED_DEF := $(SLICE_DIR)/9_detail_place.def
SLICE_PLACED_NETLIST := $(SLICE_DIR)/9_detail_place.v

place-slice: $(SLICE_PLACED)

# Write the placed netlist for the equivalence check
$(SLICE_PLACED_NETLIST): $(SLICE_PLACED)
	echo 'write_verilog $@' | $(PNR) -db $< -exit /dev/stdin > $(SLICE_DIR)/placed_netlist.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/placed_netlist.log; exit 1; }

# Equivalence of the slice's placed netlist with its RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
SLICE_EQUIV := $(SLICE_DIR)/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
$(eval $(call hashed,$(SLICE_DIR)/equiv.sha,$(SLICE_RTL) $(SLICE_PLACED_NETLIST) tools/tools.mk tools/strip_ports.py))

$(SLICE_EQUIV)/report.json: export EQUIV_JOB = $(call equiv_job,in/ref.v,in/net.v,lodos_slice,in/stages,report.json.new)
$(SLICE_EQUIV)/report.json: $(SLICE_DIR)/equiv.sha
	@echo "equivalence: lodos_slice placed netlist against its RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTH_REF) --top lodos_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(SLICE_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	python3 tools/strip_ports.py --top lodos_slice --port scan_out $(SLICE_PLACED_NETLIST) $(@D)/in/net.v
	cp -r $(SLICE_DIR)/synth/stages $(@D)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -3 equiv.log; if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	mv $(@D)/report.json.new $@

equiv-slice: $(SLICE_EQUIV)/report.json

# Early sign-off: constraints and taps before routing
early-slice: $(SLICE_PLACED)
	signoff run signoff/lodos_slice.toml -j $(THREADS) --early $(SLICE_PLACED_DEF) --out $(SLICE_DIR)/signoff_early

early-top: $(TOP_NETLIST)
	signoff run signoff/lodos_tu.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(TOP_DIR)/signoff_early

# Function: lock, design and bench at each level
# The bench passes, so mutants and coverage run with it
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-slice:
	signoff run signoff/lodos_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SLICE_DIR)/signoff_function

function-top:
	signoff run signoff/lodos_tu.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(TOP_DIR)/signoff_function

# Placed slice: macros, supplies and cell legality
checks-slice: $(SLICE_PLACED)
	CHECK_DEF=$(SLICE_PLACED_DEF) $(PNR) -exit tests/checks/check_placed.tcl

# Show that the placement check fails on a damaged macro and a damaged supply
checks-fail: $(SLICE_PLACED)
	@for damage in macro supply; do \
	  if CHECK_DAMAGE=$$damage CHECK_DEF=$(SLICE_PLACED_DEF) $(PNR) -exit tests/checks/check_placed.tcl > /dev/null 2>&1; then \
	    echo "checks-fail: a damaged $$damage passed"; exit 1; \
	  else echo "checks-fail: a damaged $$damage failed, as it must"; fi; \
	done

# Placed slice against the floorplan and scan targets
floorplan-check: $(SLICE_DIR)/placed.check

# What CI runs, each step on its own so that one failure hides no other
# The final revision gets the same function checks and an early sign-off of its placed slice, and the
# 1.1 GHz grade, which has the final revision's RTL and bench, an early sign-off of its own placed slice. The
# ECO stage's patch search gets its small cases. The compact derivative's placed slice gets the floorplan
# check, with its failure on damaged copies, and an early sign-off. The readback revision's top function
# checks, CI's slowest step (305 s of 1,427 in a CI run alone), run in make checks instead, and so do the count
# revision's (about 6 minutes). CI loads the count register of the count RTL by deposit across every carry.
CI_STEPS := tools-check function-top function-slice function-top-leak function-slice-leak \
            eco-patch-cases check-count-deposit-rtl synth-slice synth-top \
            place-slice checks-slice checks-fail equiv-slice early-slice early-top early-slice-leak early-slice-grade \
            floorplan-check floorplan-check-fail-lodos_slice floorplan-check-compact floorplan-check-fail-compact \
            early-slice-compact model

ci:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; exit 1; fi

# Sign-off of each level of the base revision, slice first
signoff-slice:
	signoff run signoff/lodos_slice.toml -j $(THREADS)

signoff-top: signoff-slice
	signoff run signoff/lodos_tu.toml -j $(THREADS)

# Checks beyond the sign-off
include tests/checks/checks.mk

# Final revision
include eco/leak/leak.mk


# Speed grade 1.1 GHz of the final revision
include flow/grade_1100.mk

# Settings readback, a metal-only ECO of the final revision and of the grade
include eco/readback/readback.mk

# Update count, a second metal-only ECO on each readback top
include eco/count/count.mk
include tests/checks/count.mk

# Measures of the final revision's and the grade's layouts for the power and area recovery
include flow/recovery.mk

# Compact derivative of the final revision
include flow/compact.mk

# Static IR drop estimate of a placed level
include flow/ir_estimate.mk

# Hold repair of the ECO stage on a top that fails hold
include tests/cases/eco_hold/eco_hold.mk

# Equivalence proofs of the mutants that survive the sign-off
include tests/cases/mutants/mutants.mk

# Hand-off views and full sign-off of both revisions

# Views of the routed top: its abstract and a timing view for each corner, made as the slice's are
TOP_BUILD = $(LAYOUT_BUILD)/lodos_tu
TOP_VIEWS = $(TOP_BUILD)/lodos_tu.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/lodos_tu_$(corner).lib)
$(eval $(call hashed,$(TOP_BUILD)/views.sha,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/abstract.tcl \
  flow/setup.tcl flow/lodos_tu.tcl $(SDC_FILES_lodos_tu) $(SLICE_VIEWS)))

$(TOP_VIEWS) &: $(TOP_BUILD)/views.sha
	@mkdir -p $(TOP_BUILD)/abstract
	@for corner in slow typical fast; do \
	  echo "handoff: lodos_tu view at the $$corner corner"; \
	  $(lodos_tu_RUN) CORNERS=$$corner $(PNR) flow/abstract.tcl > $(TOP_BUILD)/abstract/$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_BUILD)/abstract/$$corner.log; exit 1; }; \
	done
	@cp $(foreach view,$(TOP_VIEWS),$(TOP_BUILD)/abstract/$(notdir $(view))) $(TOP_BUILD)/

# Constraints of each mode, written from the routed level
# The port budgets in the project's constraints count from the layout's mean clock arrival, which only the
# routed design knows, so the written file holds them as fixed numbers and needs no other file.
define handoff_sdc
$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(LAYOUT_BUILD)/$(1)/final.odb $(LAYOUT_BUILD)/$(1)/final.spef $(SDC_FILES_$(1))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) constraints"
	@printf '%s\n' 'source flow/setup.tcl' 'set ::clock_tree_built 1' 'read_db $$$$run_dir/final.odb' \
	  'read_sdc $(dir $(SDC_$(1)))$(1)_$(2).sdc' 'read_spef $$$$run_dir/final.spef' 'write_sdc -no_timestamp $$@' \
	  | $$($(1)_RUN) CORNERS="slow fast" $(PNR) -exit /dev/stdin > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,lodos_slice lodos_tu,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# Every view of one level: $(1) is the level, $(2) its abstract and timing views
handoff_views = $(addprefix $(LAYOUT_BUILD)/$(1)/,final.gds final.v final.spef) $(2) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(mode).sdc)

# Copy the views of the revision built under BUILD into HANDOFF_DIR
HANDOFF_DIR = $(BUILD)/handoff/base
.PHONY: handoff handoff-views
handoff-views: $(call handoff_views,lodos_slice,$(SLICE_VIEWS)) $(call handoff_views,lodos_tu,$(TOP_VIEWS))
	@for level in lodos_slice lodos_tu; do \
	  rm -rf $(HANDOFF_DIR)/$$level && mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(LAYOUT_BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(LAYOUT_BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(LAYOUT_BUILD)/$$level/final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp $(LAYOUT_BUILD)/$$level/$$level.lef $(LAYOUT_BUILD)/$$level/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	  cp $(LAYOUT_BUILD)/$$level/handoff/$${level}_*.sdc $(HANDOFF_DIR)/$$level/; \
	  echo "handoff: $(HANDOFF_DIR)/$$level: $$(ls $(HANDOFF_DIR)/$$level | tr '\n' ' ')"; \
	done

# Hand-off of both revisions and of the 1.1 GHz grade, the final revision and the grade only once their
# frames match the base's
handoff: layout leak-layout grade-layout readback-layout compact-layout count-layout
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(BUILD)/handoff/base
	$(LEAK_MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff/leak
	$(GRADE_MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff/grade_1100
	$(MAKE) --no-print-directory handoff-readback handoff-readback_1100 handoff-count handoff-count_1100
	$(COMPACT_MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff/compact
	$(MAKE) --no-print-directory check-views

# Views of two builds against each other: the LEF's size, pins and obstructions, and each Liberty view's
# pins and clock insertion delay. The final revision is held to the base, the grade to the final revision,
# each readback top to the top it was made from, each count top to its readback top, and the compact derivative to the final revision's pins, their
# directions and layers, on its own outline.
COMPARE_VIEWS = $(PYTHON) tests/checks/compare_views.py --first $(BUILD)/handoff/$(2)/$(1) \
  --second $(BUILD)/handoff/$(3)/$(1) --level $(1)
.PHONY: check-views check-views-damaged
check-views:
	$(call COMPARE_VIEWS,lodos_tu,base,leak)
	$(call COMPARE_VIEWS,lodos_slice,base,leak)
	$(call COMPARE_VIEWS,lodos_tu,leak,grade_1100)
	$(call COMPARE_VIEWS,lodos_slice,leak,grade_1100)
	$(call COMPARE_VIEWS,lodos_tu,leak,readback)
	$(call COMPARE_VIEWS,lodos_tu,grade_1100,readback_1100)
	$(call COMPARE_VIEWS,lodos_tu,readback,count)
	$(call COMPARE_VIEWS,lodos_tu,readback_1100,count_1100)
	$(call COMPARE_VIEWS,lodos_tu,leak,compact) --derivative
	$(call COMPARE_VIEWS,lodos_slice,leak,compact) --derivative

# Show that the comparison fails on a final revision's LEF with one pin taken out
check-views-damaged:
	@rm -rf $(BUILD)/handoff/damaged && cp -r $(BUILD)/handoff/leak $(BUILD)/handoff/damaged
	@$(PYTHON) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  open(path, "w").write(re.sub(r"\n *PIN w_valid\n.*?\n *END w_valid\n", "\n", text, count=1, flags=re.S))' \
	  $(BUILD)/handoff/damaged/lodos_tu/lodos_tu.lef
	@if $(PYTHON) tests/checks/compare_views.py --first $(BUILD)/handoff/base/lodos_tu \
	    --second $(BUILD)/handoff/damaged/lodos_tu --level lodos_tu; then \
	  echo "check-views-damaged: a LEF without w_valid passed"; exit 1; \
	else echo "check-views-damaged: a LEF without w_valid failed, as it must"; fi

# Full sign-off: every level of both revisions, the 1.1 GHz grade and the compact derivative from the RTL to GDS,
# the sign-off command on each configuration, then the project's own checks on every build
# The four builds' sign-off chains run side by side, each slice before its top, whose levels check reads the slice's
# run. The count tops close the two shorter chains, by which time the slices of their grades have long passed. Each step runs even when an earlier one failed, so that one run lists every failure. The failures
# are kept in a file rather than in the shell, because make runs every line that calls make even under -n,
# and the sign-off runs must stay out of such a line. Only SIGNOFF PASS counts, not OPEN or PARTIAL.
# SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 5
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_CHAIN_base := lodos_slice lodos_tu lodos_tu_count
SIGNOFF_CHAIN_leak := lodos_slice_leak lodos_tu_leak lodos_tu_readback
SIGNOFF_CHAIN_grade := lodos_slice_1100 lodos_tu_1100 lodos_tu_1100_readback
SIGNOFF_CHAIN_compact := lodos_slice_compact lodos_tu_compact lodos_tu_1100_count

.PHONY: signoff signoff-chain-base signoff-chain-leak signoff-chain-grade signoff-chain-compact
signoff-chain-base signoff-chain-leak signoff-chain-grade signoff-chain-compact: signoff-chain-%:
	@for config in $(SIGNOFF_CHAIN_$*); do \
	  echo "signoff: $$config started $$(date -u +%H:%M:%S)"; \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$config.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q "^SIGNOFF PASS" || echo $$config >> $(SIGNOFF_FAILED); \
	  echo "signoff: $$config ended $$(date -u +%H:%M:%S): $$(tail -n 1 $(BUILD)/signoff_$$config.log)"; \
	done

signoff: layout leak-layout grade-layout readback-layout compact-layout count-layout
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 4 signoff-chain-base signoff-chain-leak signoff-chain-grade signoff-chain-compact
	@echo "signoff: project checks"
	@$(MAKE) --no-print-directory checks FINAL_BUILD=$(LEAK_BUILD) || echo checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every configuration and the project's checks passed"

# Reference model checks
model:
	python3 model/check_model.py

FORCE:

# Bump feed points of the top: the committed list must match the routed grid
.PHONY: check-bumps
check-bumps: $(TOP_DIR)/final.def
	python3 flow/bumps.py --def $< --out $(TOP_DIR)/bumps.toml
	cmp signoff/lodos_tu_bumps.toml $(TOP_DIR)/bumps.toml || { echo "check-bumps: signoff/lodos_tu_bumps.toml is out of date"; exit 1; }
