# Update count: a second metal-only ECO, on each grade's routed readback top

# The count's builds and the final revision's read this file too, and must not define its rules again
ifndef LEAK_REVISION

COUNT_BUILD := $(BUILD)/count
COUNT_1100_BUILD := $(BUILD)/count_1100
COUNT_RTL_DIR := $(COUNT_BUILD)/rtl
COUNT_SLICE_RTL := $(patsubst rtl/%,$(COUNT_RTL_DIR)/%,$(SLICE_RTL))
COUNT_TOP_RTL := $(patsubst rtl/%,$(COUNT_RTL_DIR)/%,$(TOP_RTL))

.PHONY: count-rtl count-synth function-top-count

# Patch a copy of the readback revision's RTL
$(eval $(call hashed,$(COUNT_BUILD)/rtl.sha,$(wildcard rtl/*.sv) eco/leak/leak.patch eco/readback/readback.patch \
  eco/count/count.patch eco/leak/apply.py))

$(COUNT_BUILD)/rtl.done: $(COUNT_BUILD)/rtl.sha $(READBACK_BUILD)/rtl.done
	python3 eco/leak/apply.py --rtl $(READBACK_RTL_DIR) --patch $(CURDIR)/eco/count/count.patch --out $(COUNT_RTL_DIR)
	@touch $@

$(sort $(COUNT_SLICE_RTL) $(COUNT_TOP_RTL)): $(COUNT_BUILD)/rtl.done ;

count-rtl: $(COUNT_BUILD)/rtl.done

# Synthesize the count RTL by the base's own rules: the reference of the ECO and of its equivalence checks
COUNT_MAKE = $(MAKE) --no-print-directory BUILD=$(COUNT_BUILD) LEAK_REVISION=1 READBACK_REVISION=1 COUNT_REVISION=1 \
  FINAL_NETLIST=1 "SLICE_RTL=$(COUNT_SLICE_RTL)" "TOP_RTL=$(COUNT_TOP_RTL)"

count-synth: $(COUNT_BUILD)/rtl.done
	$(COUNT_MAKE) synth-top

# Function of the count revision: lock, design, bench, coverage and mutants
function-top-count: $(COUNT_BUILD)/rtl.done
	signoff run signoff/lodos_tu_count.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(COUNT_BUILD)/lodos_tu/signoff_function

endif
