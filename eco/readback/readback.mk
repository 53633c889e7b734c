# Settings readback: a metal-only ECO on the final revision's top and on the grade's top

# The readback's builds and the final revision's read this file too, and must not define its rules again
ifndef LEAK_REVISION

READBACK_BUILD := $(BUILD)/readback
READBACK_RTL_DIR := $(READBACK_BUILD)/rtl
READBACK_SLICE_RTL := $(patsubst rtl/%,$(READBACK_RTL_DIR)/%,$(SLICE_RTL))
READBACK_TOP_RTL := $(patsubst rtl/%,$(READBACK_RTL_DIR)/%,$(TOP_RTL))

.PHONY: readback-rtl readback-synth function-top-readback

# Patch a copy of the final revision's RTL
$(eval $(call hashed,$(READBACK_BUILD)/rtl.sha,$(wildcard rtl/*.sv) eco/leak/leak.patch eco/readback/readback.patch \
  eco/leak/apply.py))

$(READBACK_BUILD)/rtl.done: $(READBACK_BUILD)/rtl.sha $(LEAK_BUILD)/rtl.done
	python3 eco/leak/apply.py --rtl $(LEAK_RTL_DIR) --patch $(CURDIR)/eco/readback/readback.patch --out $(READBACK_RTL_DIR)
	@touch $@

$(sort $(READBACK_SLICE_RTL) $(READBACK_TOP_RTL)): $(READBACK_BUILD)/rtl.done ;

readback-rtl: $(READBACK_BUILD)/rtl.done

# Synthesize the readback RTL by the base's own rules: the reference of the ECO and of its equivalence checks
READBACK_MAKE = $(MAKE) --no-print-directory BUILD=$(READBACK_BUILD) LEAK_REVISION=1 READBACK_REVISION=1 FINAL_NETLIST=1 \
  "SLICE_RTL=$(READBACK_SLICE_RTL)" "TOP_RTL=$(READBACK_TOP_RTL)"

readback-synth: $(READBACK_BUILD)/rtl.done
	$(READBACK_MAKE) synth-top

# Function of the readback revision: lock, design, bench, coverage and mutants
function-top-readback: $(READBACK_BUILD)/rtl.done
	signoff run signoff/lodos_tu_readback.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(READBACK_BUILD)/lodos_tu/signoff_function

endif
