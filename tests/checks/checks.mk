# Project checks beyond the sign-off

CHECKS_BUILD ?= $(BUILD)/checks
FINAL_BUILD ?= $(BUILD)/leak
GRADE_CHECK_BUILD ?= $(BUILD)/grade_1100
SIGNOFF_BUILD ?= $(BUILD)/signoff
CHECK_PYTHON ?= python3

CHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
CHECK_VIEWS := views/ICGx1_ASAP7_75t_L.v views/fakeregfile_128x64.v
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Layout folder, sign-off suffix, RTL and top constraints of each revision
# The 1.1 GHz grade is checked as a third revision, with the final revision's RTL and its own layout.
# The readback tops are checked with the slices of their grade, which their builds link to. The compact
# derivative is checked as a sixth build, with the final revision's RTL and its own layout and constraints. The
# count tops are metal-only ECOs of the readback tops, checked as those are, with the count RTL.
CHECK_REVISIONS ?= base leak grade readback readback_1100 compact count count_1100
READBACK_CHECK_BUILD ?= $(BUILD)/readback
COMPACT_CHECK_BUILD ?= $(BUILD)/compact
READBACK_1100_CHECK_BUILD ?= $(BUILD)/readback_1100
COUNT_CHECK_BUILD ?= $(BUILD)/count
COUNT_1100_CHECK_BUILD ?= $(BUILD)/count_1100
REVISION_BUILD_base = $(BUILD)
REVISION_BUILD_leak = $(FINAL_BUILD)
REVISION_BUILD_grade = $(GRADE_CHECK_BUILD)
REVISION_BUILD_readback = $(READBACK_CHECK_BUILD)
REVISION_BUILD_readback_1100 = $(READBACK_1100_CHECK_BUILD)
REVISION_BUILD_compact = $(COMPACT_CHECK_BUILD)
REVISION_BUILD_count = $(COUNT_CHECK_BUILD)
REVISION_BUILD_count_1100 = $(COUNT_1100_CHECK_BUILD)
REVISION_SUFFIX_base :=
REVISION_SUFFIX_leak := _leak
REVISION_SUFFIX_grade := _1100
REVISION_SUFFIX_readback := _readback
REVISION_SUFFIX_readback_1100 := _1100_readback
REVISION_SUFFIX_compact := _compact
REVISION_SUFFIX_count := _count
REVISION_SUFFIX_count_1100 := _1100_count
REVISION_SLICE_SUFFIX_base :=
REVISION_SLICE_SUFFIX_leak := _leak
REVISION_SLICE_SUFFIX_grade := _1100
REVISION_SLICE_SUFFIX_readback := _leak
REVISION_SLICE_SUFFIX_readback_1100 := _1100
REVISION_SLICE_SUFFIX_compact := _compact
REVISION_SLICE_SUFFIX_count := _leak
REVISION_SLICE_SUFFIX_count_1100 := _1100
REVISION_RTL_base = $(TOP_RTL)
REVISION_RTL_leak = $(patsubst rtl/%,$(FINAL_BUILD)/rtl/%,$(TOP_RTL))
REVISION_RTL_grade = $(REVISION_RTL_leak)
REVISION_RTL_readback = $(patsubst rtl/%,$(READBACK_CHECK_BUILD)/rtl/%,$(TOP_RTL))
REVISION_RTL_readback_1100 = $(REVISION_RTL_readback)
REVISION_RTL_compact = $(REVISION_RTL_leak)
REVISION_RTL_count = $(patsubst rtl/%,$(COUNT_CHECK_BUILD)/rtl/%,$(TOP_RTL))
REVISION_RTL_count_1100 = $(REVISION_RTL_count)
REVISION_SDC_base := constraints
REVISION_SDC_leak := constraints
REVISION_SDC_grade := constraints/grade_1100
REVISION_SDC_readback := constraints
REVISION_SDC_readback_1100 := constraints/grade_1100
REVISION_SDC_compact := constraints/compact
REVISION_SDC_count := constraints
REVISION_SDC_count_1100 := constraints/grade_1100

# Minimum input delays that each revision's slices were built with
# The base revision's slices take 0 ps on every input, as released, and have no fragment.
REVISION_INPUT_MIN_leak := constraints/final/lodos_slice_input_min.sdc
REVISION_INPUT_MIN_grade := constraints/grade_1100/lodos_slice_input_min.sdc
REVISION_INPUT_MIN_readback := $(REVISION_INPUT_MIN_leak)
REVISION_INPUT_MIN_readback_1100 := $(REVISION_INPUT_MIN_grade)
REVISION_INPUT_MIN_compact := constraints/compact/lodos_slice_input_min.sdc
REVISION_INPUT_MIN_count := $(REVISION_INPUT_MIN_readback)
REVISION_INPUT_MIN_count_1100 := $(REVISION_INPUT_MIN_readback_1100)

# Update count of the count tops: its register in the RTL, and the flop of each bit that the ECO stage lists in
# the routed top's folder
COUNT_REGISTER := u_east_merge.update_count
count_flops = $(REVISION_BUILD_$(1))/lodos_tu/count_flops.txt

# Slice 0's tap pins that carry the readback's bits, e_data 64 to 20, which the count tops carry too
READBACK_TAPS := $(foreach bit,$(shell seq 20 64),u_slice0/tap_data[$(bit)])

# The routed netlist of a level, $(1) the revision and $(2) the level
# A missing netlist stops the check script, and is never built from here.
routed = $(REVISION_BUILD_$(1))/$(2)/final.v
chains = $(REVISION_BUILD_$(1))/$(2)/scan_chains.txt

scan_slice = $(CHECK_PYTHON) tests/checks/scan_shift.py --top lodos_slice \
  --netlist $(call routed,$(1),lodos_slice) --chains $(call chains,$(1),lodos_slice) \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
scan_top = $(CHECK_PYTHON) tests/checks/scan_shift.py --top lodos_tu \
  --netlist $(call routed,$(1),lodos_tu) --chains $(call chains,$(1),lodos_tu) \
  --block $(call routed,$(1),lodos_slice) $(call chains,$(1),lodos_slice) 0,4,8,12 \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
reset_rtl = $(CHECK_PYTHON) tests/checks/reset_x.py --rtl $(REVISION_RTL_$(1)) --views $(CHECK_VIEWS) \
  --sim '$(SIM_CHECK)'
reset_netlist = $(CHECK_PYTHON) tests/checks/reset_x.py \
  --netlist $(call routed,$(1),lodos_tu) $(call routed,$(1),lodos_slice) \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
flat = $(CHECK_PYTHON) tests/checks/flat_timing.py --pnr '$(PNR)' --platform $(PLATFORM_DIR) \
  --build $(REVISION_BUILD_$(1)) --signoff-dir $(SIGNOFF_BUILD) --suffix '$(REVISION_SUFFIX_$(1))' \
  --slice-suffix '$(REVISION_SLICE_SUFFIX_$(1))' \
  --revision $(1) --constraints $(REVISION_SDC_$(1))
TARGETS = $(CHECK_PYTHON) tests/checks/targets.py --build $(BUILD) --final-build $(FINAL_BUILD) \
  $(if $(filter grade,$(CHECK_REVISIONS)),--grade-build $(GRADE_CHECK_BUILD)) \
  $(if $(filter compact,$(CHECK_REVISIONS)),--compact-build $(COMPACT_CHECK_BUILD)) \
  $(foreach revision,$(filter readback% count%,$(CHECK_REVISIONS)),--eco-build $(REVISION_BUILD_$(revision))) \
  --lef $(CHECK_LEFS)
LATENCY = $(CHECK_PYTHON) tests/checks/latency_revisions.py --rtl $(TOP_RTL) --views $(CHECK_VIEWS) \
  --bench $(CHECK_BENCH) --count-rtl $(COUNT_RTL_DIR) --sim '$(SIM_CHECK)'

# Stop with the missing files' names when an ECO stage has not written its routed top or the link to its slices
# $(1) is the revision, $(2) the check and $(3) any other file that the check reads, such as the count flops
require_eco_top = missing=; for file in $(REVISION_BUILD_$(1))/lodos_tu/final.v $(REVISION_BUILD_$(1))/lodos_tu/final.def \
  $(REVISION_BUILD_$(1))/lodos_tu/scan_chains.txt $(REVISION_BUILD_$(1))/lodos_slice/final.v $(3); do \
  test -f $$file || { echo "$(2): FAIL $$file is missing; the $(1) top's ECO stage writes it"; missing=1; }; \
  done; test -z "$$missing"

# Run each step in turn and count the failures, so that one failure hides no other
# $(1) is the name printed, $(2) the steps
define each_step
	@failed=0; \
	for step in $(2); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "$(1): $$step FAILED"; }; \
	done; \
	echo "$(1): $$failed of $(words $(2)) failed"; \
	test $$failed -eq 0
endef

# Per-revision checks
# The final revision's RTL copy is made by its own rule, which does nothing while it is current. A count top's
# checks stop first when the ECO stage has not written its routed top, so that a missing build fails by name.
define revision_checks
.PHONY: check-scan-$(1) check-reset-$(1) check-flat-$(1) check-clocks-$(1) check-scan-inputs-$(1)

check-scan-$(1):
	@echo "check-scan-$(1): slice, then the top with its slices, in $$(REVISION_BUILD_$(1))"
	$(if $(filter count%,$(1)),@$$(call require_eco_top,$(1),$$@,$$(call count_flops,$(1))))
	@$$(call scan_slice,$(1)) --out $$(CHECKS_BUILD)/scan/$(1)/lodos_slice
	@$$(call scan_top,$(1)) $(if $(filter count%,$(1)),--on-chains $$(call count_flops,$(1))) \
	  --out $$(CHECKS_BUILD)/scan/$(1)/lodos_tu

check-reset-$(1): $(if $(filter leak grade compact,$(1)),leak-rtl) $(if $(filter readback%,$(1)),readback-rtl) \
  $(if $(filter count%,$(1)),count-rtl)
	@echo "check-reset-$(1): RTL, then the routed netlists in $$(REVISION_BUILD_$(1))"
	@$$(call reset_rtl,$(1)) $(if $(filter count%,$(1)),--count-register $$(COUNT_REGISTER)) \
	  --out $$(CHECKS_BUILD)/reset/$(1)/rtl
	$(if $(filter count%,$(1)),@$$(call require_eco_top,$(1),$$@,$$(call count_flops,$(1))))
	@$$(call reset_netlist,$(1)) $(if $(filter count%,$(1)),--count-flops $$(call count_flops,$(1))) \
	  --out $$(CHECKS_BUILD)/reset/$(1)/netlist

check-flat-$(1):
	@echo "check-flat-$(1): setup and hold of the top with its slices, in $$(REVISION_BUILD_$(1))"
	$(if $(filter count%,$(1)),@$$(call require_eco_top,$(1),$$@))
	@$$(call flat,$(1)) --check slack $(if $(filter readback% count%,$(1)),--taps '$$(READBACK_TAPS)') \
	  $(if $(REVISION_INPUT_MIN_$(1)),--input-min $(REVISION_INPUT_MIN_$(1))) --out $$(CHECKS_BUILD)/flat/$(1)/slack

check-clocks-$(1):
	@echo "check-clocks-$(1): clock arrival at the port registers, in $$(REVISION_BUILD_$(1))"
	$(if $(filter count%,$(1)),@$$(call require_eco_top,$(1),$$@))
	@$$(call flat,$(1)) --check clocks --out $$(CHECKS_BUILD)/flat/$(1)/clocks

check-scan-inputs-$(1):
	@echo "check-scan-inputs-$(1): endpoints of the slices' scan_in pins in mode func, in $$(REVISION_BUILD_$(1))"
	$(if $(filter count%,$(1)),@$$(call require_eco_top,$(1),$$@))
	@$$(call flat,$(1)) --check scan_inputs --out $$(CHECKS_BUILD)/flat/$(1)/scan_inputs
endef
$(foreach revision,$(CHECK_REVISIONS),$(eval $(call revision_checks,$(revision))))

.PHONY: checks checks-damaged check-scan check-reset check-flat check-clocks check-scan-inputs check-targets \
        check-latency check-scan-damaged check-reset-damaged check-flat-damaged check-clocks-damaged \
        check-scan-inputs-damaged check-targets-damaged check-latency-damaged

# Scan shift through every chain, reset from X, flat setup and hold, clock arrival and the scan inputs'
# endpoints, on every revision
check-scan:
	$(call each_step,$@,$(addprefix check-scan-,$(CHECK_REVISIONS)))

check-reset:
	$(call each_step,$@,$(addprefix check-reset-,$(CHECK_REVISIONS)))

check-flat:
	$(call each_step,$@,$(addprefix check-flat-,$(CHECK_REVISIONS)))

check-clocks:
	$(call each_step,$@,$(addprefix check-clocks-,$(CHECK_REVISIONS)))

check-scan-inputs:
	$(call each_step,$@,$(addprefix check-scan-inputs-,$(CHECK_REVISIONS)))

# SLVT share, slice utilization and channels
check-targets:
	@$(TARGETS)

# Latency of the base, final, readback and count revisions
# The grade has the final revision's RTL and bench, so the final revision's figures are its own.
check-latency: count-rtl
	@$(LATENCY) --out $(CHECKS_BUILD)/latency/run

# Base revision's routed DEF and GDS against release 1.0's digests
# The base revision went to first samples, so a measure of a later release that leaks into a shared stage
# must fail here, even where the bench, the equivalence checks and the sign-off still pass. Release 1.6 laid the
# top out again, so only the slice is compared with release 1.0 and the top with release 1.6.
BASE_RELEASE = $(CHECK_PYTHON) tests/checks/base_release.py --build $(REVISION_BUILD_base) \
  --reference tests/cases/base_release.txt

.PHONY: check-release-base check-release-base-damaged
check-release-base:
	@echo "check-release-base: routed DEF and GDS of the slice against release 1.0, in $(REVISION_BUILD_base)"
	@$(BASE_RELEASE)

# Release 1.3's builds and the sign-off inputs that shared scripts write for them, against release 1.3's digests
# A later derivative that changes a shared script must fail here, even where every released layout stays the same.
# The files of the tops, which releases 1.6 and 1.7 replaced, are left out and compared with those releases.
# FINAL_RELEASE_BUILD can name another build folder, which is only read.
FINAL_RELEASE_BUILD ?= $(BUILD)
FINAL_RELEASE_REVISIONS := leak grade readback readback_1100
FINAL_RELEASE = $(CHECK_PYTHON) tests/checks/final_release.py --build $(FINAL_RELEASE_BUILD) \
  --reference tests/cases/release_1_3.txt

.PHONY: check-release-final check-release-final-damaged
check-release-final:
	@echo "check-release-final: slices, views, sign-off inputs and bump points against release 1.3, in $(FINAL_RELEASE_BUILD)"
	@$(FINAL_RELEASE) --work $(CHECKS_BUILD)/release_1_3

# Release 1.4's compact derivative and the sign-off inputs that shared scripts write for it, against release 1.4's
# digests
# The compact places the final revision's netlists, which release 1.3's digests hold, so only its own files are listed.
COMPACT_RELEASE_BUILD ?= $(FINAL_RELEASE_BUILD)
COMPACT_RELEASE = $(CHECK_PYTHON) tests/checks/final_release.py --release 1.4 --build $(COMPACT_RELEASE_BUILD) \
  --reference tests/cases/release_1_4.txt

.PHONY: check-release-compact check-release-compact-damaged
check-release-compact:
	@echo "check-release-compact: the compact's slice, views, sign-off inputs and bump points against release 1.4, in $(COMPACT_RELEASE_BUILD)"
	@$(COMPACT_RELEASE) --work $(CHECKS_BUILD)/release_1_4

# Release 1.6's tops: every top's layout, routed netlist and chains, the synthesized top netlists and the patched RTL
TOPS_RELEASE_REVISIONS := base leak grade readback readback_1100 compact count count_1100
TOPS_RELEASE = $(CHECK_PYTHON) tests/checks/final_release.py --release 1.6 --build $(FINAL_RELEASE_BUILD) \
  --reference tests/cases/release_1_6.txt

.PHONY: check-release-tops check-release-tops-damaged
check-release-tops:
	@echo "check-release-tops: every top's layout, netlists and RTL against release 1.6, in $(FINAL_RELEASE_BUILD)"
	@$(TOPS_RELEASE) --work $(CHECKS_BUILD)/release_1_6

# Release 1.7's final top and the readback and count tops made on it, whose files release 1.6's check leaves out
# The digests come from run R12.
FINAL_TOP_RELEASE_REVISIONS := leak readback count
FINAL_TOP_RELEASE = $(CHECK_PYTHON) tests/checks/final_release.py --release 1.7 --build $(FINAL_RELEASE_BUILD) \
  --reference tests/cases/release_1_7.txt

.PHONY: check-release-final-top check-release-final-top-damaged
check-release-final-top:
	@echo "check-release-final-top: the final, readback and count tops against release 1.7, in $(FINAL_RELEASE_BUILD)"
	@$(FINAL_TOP_RELEASE) --work $(CHECKS_BUILD)/release_1_7

# Layers on which each count top's GDS differs from the readback top that it was made from: metal and vias only
# $(1) lists the comparisons as name:first:second, which run in parallel, each into its own log in $(2), and $(3)
# is the name printed.
MASKS_FROM_count = $(READBACK_CHECK_BUILD)
MASKS_FROM_count_1100 = $(READBACK_1100_CHECK_BUILD)
COUNT_MASKS = $(foreach revision,$(filter count%,$(CHECK_REVISIONS)),\
  $(revision):$(MASKS_FROM_$(revision))/lodos_tu/final.gds:$(REVISION_BUILD_$(revision))/lodos_tu/final.gds)

metal_only_masks = ( mkdir -p $(2); pids=; \
  for comparison in $(1); do \
    name=$${comparison%%:*}; files=$${comparison\#*:}; first=$${files%%:*}; second=$${files\#*:}; \
    { for gds in $$first $$second; do test -f $$gds || { echo "mask_diff: FAILED: $$gds is missing"; exit 1; }; done; \
      $(MASK_DIFF) --first $$first --second $$second --top lodos_tu; } > $(2)/$$name.log 2>&1 & pids="$$pids $$!"; \
  done; \
  failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
  for comparison in $(1); do name=$${comparison%%:*}; echo "$(3): $$name"; cat $(2)/$$name.log; done; \
  test $$failed -eq 0 )

.PHONY: check-masks-count check-masks-count-damaged
check-masks-count:
	@echo "check-masks-count: the count tops against the readback tops they were made from, in parallel"
	@test -n "$(strip $(COUNT_MASKS))" || { echo "check-masks-count: no count revision among CHECK_REVISIONS"; exit 1; }
	@$(call metal_only_masks,$(COUNT_MASKS),$(CHECKS_BUILD)/masks,$@)

# Show that the comparison fails on a readback top with one cell moved, beside the unchanged top, which passes
DAMAGED_MASKS = unchanged:$(READBACK_CHECK_BUILD)/lodos_tu/final.gds:$(READBACK_CHECK_BUILD)/lodos_tu/final.gds \
  moved:$(READBACK_CHECK_BUILD)/lodos_tu/final.gds:$(CHECKS_BUILD)/damaged/masks/lodos_tu_moved.gds

check-masks-count-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged/masks
	@$(CHECK_PYTHON) tests/checks/mask_damage.py --gds $(READBACK_CHECK_BUILD)/lodos_tu/final.gds --top lodos_tu \
	  --out $(CHECKS_BUILD)/damaged/masks/lodos_tu_moved.gds
	@if $(call metal_only_masks,$(DAMAGED_MASKS),$(CHECKS_BUILD)/damaged/masks,$@) > $(CHECKS_BUILD)/damaged/masks.log 2>&1; then \
	  tail -n 5 $(CHECKS_BUILD)/damaged/masks.log; echo "$@: a moved cell passed"; exit 1; \
	fi
	@grep -q "only metal and via layers differ" $(CHECKS_BUILD)/damaged/masks/unchanged.log && \
	  grep -q "FAILED: [0-9]* layers outside the metal stack differ" $(CHECKS_BUILD)/damaged/masks/moved.log || \
	  { tail -n 5 $(CHECKS_BUILD)/damaged/masks.log; echo "$@: the comparison failed for another reason"; exit 1; }
	@grep -h -E "not a metal|FAILED" $(CHECKS_BUILD)/damaged/masks/moved.log | tail -n 4
	@echo "$@: a moved cell failed, as it must"

# Run every check, the readback and count tops' mask comparisons among them
# Each release check runs only when every revision that it compares is checked.
CHECK_STEPS := $(if $(filter base,$(CHECK_REVISIONS)),check-release-base) \
  $(if $(filter-out $(CHECK_REVISIONS),$(FINAL_RELEASE_REVISIONS)),,check-release-final) \
  $(if $(filter compact,$(CHECK_REVISIONS)),check-release-compact) \
  $(if $(filter-out $(CHECK_REVISIONS),$(TOPS_RELEASE_REVISIONS)),,check-release-tops) \
  $(if $(filter-out $(CHECK_REVISIONS),$(FINAL_TOP_RELEASE_REVISIONS)),,check-release-final-top) check-scan check-reset \
  check-flat check-clocks check-scan-inputs check-targets check-latency check-masks \
  $(if $(filter count%,$(CHECK_REVISIONS)),check-masks-count check-count-deposit check-count-wrap) \
  $(if $(filter compact,$(CHECK_REVISIONS)),check-floorplan-compact)

# The readback and count tops' function sign-offs (lock, design, bench, coverage and mutants) run here rather
# than in CI, whose time they would exceed. They are the sign-off command's own checks, so they have no damaged
# run below.
checks:
	$(call each_step,$@,$(CHECK_STEPS) function-top-readback $(if $(filter count%,$(CHECK_REVISIONS)),function-top-count))

# Show that each check fails on a damaged input of the base revision, and the scan input check on the grade's
# Each damaged run must exit non-zero after it has applied its damage. A run that passes, or that stops
# before the damage, shows nothing and is the error. $(4), where given, is a line that the failure must print.
define damaged
	@if $(1) --damage $(2) > $(3).log 2>&1; then \
	  tail -5 $(3).log; echo "$@: the damaged input passed"; exit 1; \
	elif ! grep -q "damage:" $(3).log; then \
	  tail -5 $(3).log; echo "$@: the run stopped before its damage was applied"; exit 1; \
	elif [ -n '$(4)' ] && ! grep -q -E '$(4)' $(3).log; then \
	  tail -5 $(3).log; echo "$@: the run failed without finding the damage"; exit 1; \
	else \
	  grep -h -E "damage:|FAIL" $(3).log | head -8; echo "$@: failed on the damaged input, as it must"; \
	fi
endef

# Where a count top is checked, its scan check also runs with a count flop taken off the chain list, and its RTL
# with the count's clear turned into a hold, which only the count bits show
DAMAGED_COUNT := $(firstword $(filter count%,$(CHECK_REVISIONS)))

check-scan-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(call scan_slice,base),--out $(CHECKS_BUILD)/damaged/scan,$(CHECKS_BUILD)/damaged/scan)
	$(if $(DAMAGED_COUNT),$(call damaged,$(call scan_top,$(DAMAGED_COUNT)) --on-chains $(call count_flops,$(DAMAGED_COUNT)),\
	  off-chain --out $(CHECKS_BUILD)/damaged/scan_count,$(CHECKS_BUILD)/damaged/scan_count,FAIL .* is on no chain))

check-reset-damaged: $(if $(DAMAGED_COUNT),count-rtl)
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(call reset_rtl,base),--out $(CHECKS_BUILD)/damaged/reset,$(CHECKS_BUILD)/damaged/reset)
	$(if $(DAMAGED_COUNT),$(call damaged,$(call reset_rtl,$(DAMAGED_COUNT)) --count-register $(COUNT_REGISTER),count \
	  --out $(CHECKS_BUILD)/damaged/reset_count,$(CHECKS_BUILD)/damaged/reset_count,FAIL count bit [0-9]+ is))

check-flat-damaged: check-input-min-damaged
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(call flat,base) --check slack --modes func,--out $(CHECKS_BUILD)/damaged/flat,$(CHECKS_BUILD)/damaged/flat)

# Raise the input minimum of the final revision's closest passing slice pin above the top's arrival there
# The run must fail on that pin, not on a run that broke down or on another pin alone.
.PHONY: check-input-min-damaged
check-input-min-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(call flat,leak) --check inputs --input-min $(REVISION_INPUT_MIN_leak),--out \
	  $(CHECKS_BUILD)/damaged/input_min,$(CHECKS_BUILD)/damaged/input_min,FAIL [a-z_]+(\[[0-9]+\])? +u_slice[0-9] .* damaged$$)

check-clocks-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(call flat,base) --check clocks --modes func,--out $(CHECKS_BUILD)/damaged/clocks,$(CHECKS_BUILD)/damaged/clocks)

# Take the case analysis off scan_en, then feed a D pin from a slice's scan input
# Each run must fail on an endpoint that it names, not on a run that broke down.
DAMAGED_SCAN_INPUTS ?= grade
scan_inputs_damaged = $(call damaged,$(call flat,$(DAMAGED_SCAN_INPUTS)) --check scan_inputs,$(1) \
  --out $(CHECKS_BUILD)/damaged/scan_inputs_$(1),$(CHECKS_BUILD)/damaged/scan_inputs_$(1),FAIL u_slice[0-9]/scan_in\[[0-9]+\] to .*$(2))

check-scan-inputs-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call scan_inputs_damaged,case,/SI: an SI pin whose SE is at X)
	$(call scan_inputs_damaged,netlist,/D: pin D of)

check-targets-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(TARGETS),,$(CHECKS_BUILD)/damaged/targets)

check-latency-damaged: count-rtl
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(LATENCY),--out $(CHECKS_BUILD)/damaged/latency,$(CHECKS_BUILD)/damaged/latency)

# A slice DEF with one cell moved, a slice GDS with one shape moved, and a slice GDS that is missing, each in a
# copy of the base build's file
release_damaged = $(call damaged,$(BASE_RELEASE) --work $(CHECKS_BUILD)/damaged/release,$(1),\
  $(CHECKS_BUILD)/damaged/release_$(1),$(2))

check-release-base-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call release_damaged,def,FAIL lodos_slice final.def [0-9a-f]{64}$(comma) release 1.0 has)
	$(call release_damaged,gds,FAIL lodos_slice final.gds [0-9a-f]{64}$(comma) release 1.0 has)
	$(call release_damaged,missing,FAIL lodos_slice final.gds: .* is missing)

# A changed released bump file, the bump script run as if its pitch default had changed, a final slice DEF with
# one cell moved, and a grade slice clock file that is missing
final_release_damaged = $(call damaged,$(FINAL_RELEASE) --work $(CHECKS_BUILD)/damaged/release_1_3,$(1),\
  $(CHECKS_BUILD)/damaged/release_1_3_$(1),$(2))

check-release-final-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call final_release_damaged,bumps,FAIL committed signoff/lodos_tu_bumps.toml [0-9a-f]{64}$(comma) release 1.3 has)
	$(call final_release_damaged,bump-pitch,FAIL written leak/lodos_tu/bumps.toml [0-9a-f]{64}$(comma) release 1.3 has)
	$(call final_release_damaged,def,FAIL build leak/lodos_slice/final.def [0-9a-f]{64}$(comma) release 1.3 has)
	$(call final_release_damaged,missing,FAIL build grade_1100/lodos_slice/lodos_slice_fast.clock: .* is missing)

# A changed compact bump file, the compact's bump settings with a 45 um pitch, a compact slice DEF with one cell
# moved, and a compact slice clock file that is missing
compact_release_damaged = $(call damaged,$(COMPACT_RELEASE) --work $(CHECKS_BUILD)/damaged/release_1_4,$(1),\
  $(CHECKS_BUILD)/damaged/release_1_4_$(1),$(2))

check-release-compact-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call compact_release_damaged,bumps,FAIL committed signoff/lodos_tu_compact_bumps.toml [0-9a-f]{64}$(comma) release 1.4 has)
	$(call compact_release_damaged,bump-settings,FAIL written compact/lodos_tu/bumps.toml [0-9a-f]{64}$(comma) release 1.4 has)
	$(call compact_release_damaged,def,FAIL build compact/lodos_slice/final.def [0-9a-f]{64}$(comma) release 1.4 has)
	$(call compact_release_damaged,missing,FAIL build compact/lodos_slice/lodos_slice_slow.clock: .* is missing)

# A grade top DEF with one cell moved, and a grade count top's chain list that is missing
tops_release_damaged = $(call damaged,$(TOPS_RELEASE) --work $(CHECKS_BUILD)/damaged/release_1_6,$(1),\
  $(CHECKS_BUILD)/damaged/release_1_6_$(1),$(2))

check-release-tops-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call tops_release_damaged,def,FAIL build grade_1100/lodos_tu/final.def [0-9a-f]{64}$(comma) release 1.6 has)
	$(call tops_release_damaged,missing,FAIL build count_1100/lodos_tu/scan_chains.txt: .* is missing)

# A final top DEF with one cell moved, and a count top's chain list that is missing
final_top_release_damaged = $(call damaged,$(FINAL_TOP_RELEASE) --work $(CHECKS_BUILD)/damaged/release_1_7,$(1),\
  $(CHECKS_BUILD)/damaged/release_1_7_$(1),$(2))

check-release-final-top-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call final_top_release_damaged,def,FAIL build leak/lodos_tu/final.def [0-9a-f]{64}$(comma) release 1.7 has)
	$(call final_top_release_damaged,missing,FAIL build count/lodos_tu/scan_chains.txt: .* is missing)

checks-damaged:
	$(call each_step,$@,$(addsuffix -damaged,$(CHECK_STEPS)))

# Show that the readback taps' listing fails when the top's share is cut to 100 ps, below what the tap paths take
.PHONY: check-taps-damaged
check-taps-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	@if $(call flat,readback) --check slack --modes func --taps '$(READBACK_TAPS)' --tap-share-ps 100 \
	    --out $(CHECKS_BUILD)/damaged/taps > $(CHECKS_BUILD)/damaged/taps.log 2>&1; then \
	  echo "check-taps-damaged: a 100 ps share passed"; exit 1; \
	fi
	@grep -q "FAIL func  slow setup u_slice0/tap_data" $(CHECKS_BUILD)/damaged/taps.log || { tail -n 5 \
	  $(CHECKS_BUILD)/damaged/taps.log; echo "check-taps-damaged: the run failed for another reason"; exit 1; }
	@grep -c "FAIL func  slow setup u_slice0/tap_data" $(CHECKS_BUILD)/damaged/taps.log | sed 's/^/check-taps-damaged: tap pins over the share: /'
	@echo "check-taps-damaged: a 100 ps share failed, as it must"

# Slice input minimums from the top's earliest arrival at each slice pin
# INPUT_MIN_FROM is a whole build, with leak/, grade_1100/ and signoff/, which is only read. INPUT_MIN_RUN names
# it in the written file, as the run records do, and INPUT_MIN_MARGIN_PS is the least margin of a bus.
# INPUT_MIN_PREVIOUS_<revision> can name other tops' tables (copies of build/checks/input_min/<revision>.tsv),
# whose spread from this one then widens the margins.
INPUT_MIN_FROM ?= $(BUILD)
INPUT_MIN_FOLDER_leak := leak
INPUT_MIN_FOLDER_grade := grade_1100
INPUT_MIN_FOLDER_compact := compact

.PHONY: input-min-leak input-min-grade input-min-compact
input-min-leak input-min-grade input-min-compact: input-min-%:
	@test -n "$(INPUT_MIN_RUN)" -a -n "$(INPUT_MIN_MARGIN_PS)" || \
	  { echo "$@: set INPUT_MIN_RUN and INPUT_MIN_MARGIN_PS"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/input_min
	@echo "$@: earliest arrival at each slice pin in $(INPUT_MIN_FROM)/$(INPUT_MIN_FOLDER_$*)"
	@$(CHECK_PYTHON) tests/checks/flat_timing.py --pnr '$(PNR)' --platform $(PLATFORM_DIR) \
	  --build $(INPUT_MIN_FROM)/$(INPUT_MIN_FOLDER_$*) --signoff-dir $(INPUT_MIN_FROM)/signoff \
	  --suffix '$(REVISION_SUFFIX_$*)' --slice-suffix '$(REVISION_SLICE_SUFFIX_$*)' --revision $* \
	  --constraints $(REVISION_SDC_$*) --check inputs --table $(CHECKS_BUILD)/input_min/$*.tsv \
	  --out $(CHECKS_BUILD)/input_min/$*
	@$(CHECK_PYTHON) flow/input_min.py --table $(CHECKS_BUILD)/input_min/$*.tsv \
	  $(foreach table,$(INPUT_MIN_PREVIOUS_$*),--table $(table)) --margin-ps $(INPUT_MIN_MARGIN_PS) \
	  --run '$(INPUT_MIN_RUN)' --out $(REVISION_INPUT_MIN_$*)
