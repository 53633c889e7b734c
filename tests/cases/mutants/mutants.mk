# Equivalence proofs of the surviving mutants

MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_MODEL := $(MUTANT_CASES)/register_file.v
MUTANT_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# Modules that a mutant leaves alone, compared at their pins in both designs
# The top keeps the reset stages, the sequencer, the slices' control and output and the east merge as logic.
# The merge stays, because it masks the sequencer's response stages, which hold unreset data after the reset.
MUTANT_SLICE_BOXES := slice_correlator slice_window slice_error_bank
MUTANT_TOP_BOXES := $(MUTANT_SLICE_BOXES) slice_tap_update tu_ingress tu_config tu_quantizer tu_snapshot_buffer \
  tu_streamer

# One proof: $(1) job, $(2) case, $(3) top, $(4) RTL files, $(5) boxes, $(6) relation or empty, $(7) expected outcome
define mutant_job
.PHONY: mutant-$(1)
mutant-$(1): $(if $(findstring $(LEAK_RTL_DIR),$(4)),$(LEAK_BUILD)/rtl.done)
	@mkdir -p $(MUTANT_DIR)
	@printf '%s\n' $(4) > $(MUTANT_DIR)/$(1).f
	$(MUTANT_PROVE) --case $(MUTANT_CASES)/$(2).json --top $(3) --files $(MUTANT_DIR)/$(1).f \
	  --model $(MUTANT_MODEL) $(addprefix --lib ,$(MUTANT_LIBS)) $(addprefix --box ,$(5)) \
	  $(if $(6),--relation $(6)) --expect $(7) --out $(MUTANT_DIR)/$(1) > $(MUTANT_DIR)/$(1).log 2>&1; \
	  status=$$$$?; grep -h "mutant_prove: " $(MUTANT_DIR)/$(1).log | tail -n 6; exit $$$$status
endef

# The two survivors in each revision, the start3 mutant on the slice alone, and two mutants that the bench
# catches, which must fail
MUTANT_JOBS := valid7-slice valid7-slice-leak start3-top start3-top-leak start3-slice last3-slice running3-top
$(eval $(call mutant_job,valid7-slice,valid7,lodos_slice,$(SLICE_RTL),$(MUTANT_SLICE_BOXES),,equivalent))
$(eval $(call mutant_job,valid7-slice-leak,valid7,lodos_slice,$(LEAK_SLICE_RTL),$(MUTANT_SLICE_BOXES),,equivalent))
$(eval $(call mutant_job,start3-top,start3,lodos_tu,$(TOP_RTL),$(MUTANT_TOP_BOXES),tools/mutants/start3_top,equivalent))
$(eval $(call mutant_job,start3-top-leak,start3,lodos_tu,$(LEAK_TOP_RTL),$(MUTANT_TOP_BOXES),tools/mutants/start3_top,equivalent))
$(eval $(call mutant_job,start3-slice,start3,lodos_slice,$(SLICE_RTL),$(MUTANT_SLICE_BOXES),,different))
$(eval $(call mutant_job,last3-slice,last3,lodos_slice,$(SLICE_RTL),$(MUTANT_SLICE_BOXES),,different))
$(eval $(call mutant_job,running3-top,running3,lodos_tu,$(TOP_RTL),$(MUTANT_TOP_BOXES),tools/mutants/start3_top,different))

# Every proof, each run even when an earlier one failed
.PHONY: prove-mutants
prove-mutants:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for job in $(MUTANT_JOBS); do \
	  echo "prove-mutants: $$job"; \
	  if $(MAKE) --no-print-directory mutant-$$job; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$job"; fi; \
	done; \
	echo "prove-mutants: $$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "prove-mutants: failed:$$failures"; exit 1; fi
