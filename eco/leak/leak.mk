# Final revision: tap leakage

# The final revision's own build reads this file too, and must not patch again
ifndef LEAK_REVISION

LEAK_BUILD := $(BUILD)/leak
LEAK_RTL_DIR := $(LEAK_BUILD)/rtl
LEAK_SLICE_RTL := $(patsubst rtl/%,$(LEAK_RTL_DIR)/%,$(SLICE_RTL))
LEAK_TOP_RTL := $(patsubst rtl/%,$(LEAK_RTL_DIR)/%,$(TOP_RTL))

.PHONY: leak-rtl leak-synth leak-layout leak-frame leak-frame-damaged function-slice-leak function-top-leak \
        early-slice-leak signoff-slice-leak signoff-top-leak

# Patch a copy of the RTL
$(eval $(call hashed,$(LEAK_BUILD)/rtl.sha,$(wildcard rtl/*.sv) eco/leak/leak.patch eco/leak/apply.py))

$(LEAK_BUILD)/rtl.done: $(LEAK_BUILD)/rtl.sha
	python3 eco/leak/apply.py --out $(LEAK_RTL_DIR)
	@touch $@

$(sort $(LEAK_SLICE_RTL) $(LEAK_TOP_RTL)): $(LEAK_BUILD)/rtl.done ;

leak-rtl: $(LEAK_BUILD)/rtl.done

# Build the final revision by the base's own rules, with the patched copy as RTL
# The slice outline is frozen in its settings and the pins follow from the ports,
# so both revisions come out on the same frame. The top reads the leak slice's views.
# The slice's layout reads the final revision's constraints, whose input minimums come from the top's
# earliest arrivals. Its synthesis keeps the base's, which differ only in those minimums.
FINAL_SDC_DIR := constraints/final
FINAL_SLICE_SDC_FILES := $(wildcard $(FINAL_SDC_DIR)/lodos_slice_*.sdc)
LEAK_MAKE = $(MAKE) --no-print-directory BUILD=$(LEAK_BUILD) LEAK_REVISION=1 FINAL_NETLIST=1 \
  SPARE_PLAN_lodos_slice=flow/spares_lodos_slice.tcl SPARE_PLAN_lodos_tu=flow/spares_lodos_tu.tcl \
  REVISION_SETTINGS_lodos_slice=flow/final_lodos_slice.tcl REVISION_SETTINGS_lodos_tu=flow/final_lodos_tu.tcl \
  SCAN_ORDER_lodos_slice=1 SCAN_ORDER_lodos_tu=1 \
  SDC_lodos_slice=$(FINAL_SDC_DIR)/lodos_slice_func.sdc "SDC_FILES_lodos_slice=$(FINAL_SLICE_SDC_FILES)" \
  "SLICE_RTL=$(LEAK_SLICE_RTL)" "TOP_RTL=$(LEAK_TOP_RTL)"

leak-synth: $(LEAK_BUILD)/rtl.done
	$(LEAK_MAKE) synth-slice synth-top

# Compare the final revision's frame with the base's
LEAK_FRAME = python3 eco/leak/check_frame.py --base $(BUILD) --final $(LEAK_BUILD)
FRAME_DEFS := $(foreach level,lodos_slice lodos_tu,$(BUILD)/$(level)/final.def)

leak-layout: $(LEAK_BUILD)/rtl.done $(FRAME_DEFS)
	$(LEAK_MAKE) layout slice-views
	$(LEAK_FRAME)

leak-frame: $(FRAME_DEFS)
	$(LEAK_FRAME)

# Show that the frame check fails on a moved pin, a changed layer, a grown outline and a moved macro
leak-frame-damaged: $(FRAME_DEFS)
	@mkdir -p $(LEAK_BUILD)
	@for damage in pin layer outline macro; do \
	  log=$(LEAK_BUILD)/frame_$$damage.log; \
	  if $(LEAK_FRAME) --damage $$damage > $$log 2>&1; then \
	    echo "leak-frame-damaged: a damaged $$damage passed"; exit 1; \
	  fi; \
	  grep -q DIFFER $$log || { tail -3 $$log; echo "leak-frame-damaged: the $$damage run failed without finding the damage"; exit 1; }; \
	  grep -h -E "damage:|DIFFER" $$log; \
	  echo "leak-frame-damaged: a damaged $$damage failed, as it must"; \
	done

# Function of the final revision at each level, with the base's checks
# The frozen check needs both revisions routed, so it is left to the whole sign-off run.
function-slice-leak: $(LEAK_BUILD)/rtl.done
	signoff run signoff/lodos_slice_leak.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(LEAK_BUILD)/lodos_slice/signoff_function

function-top-leak: $(LEAK_BUILD)/rtl.done
	signoff run signoff/lodos_tu_leak.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(LEAK_BUILD)/lodos_tu/signoff_function

# Early sign-off of the placed final slice
early-slice-leak: $(LEAK_BUILD)/rtl.done
	$(LEAK_MAKE) place-slice
	signoff run signoff/lodos_slice_leak.toml -j $(THREADS) --early $(LEAK_BUILD)/lodos_slice/9_detail_place.def \
	  --out $(LEAK_BUILD)/lodos_slice/signoff_early

# Pictures of the final revision's routed levels, with their spares, for runs/
.PHONY: pictures-final
pictures-final: leak-layout
	$(LEAK_MAKE) pictures

signoff-slice-leak:
	signoff run signoff/lodos_slice_leak.toml -j $(THREADS)

signoff-top-leak: signoff-slice-leak
	signoff run signoff/lodos_tu_leak.toml -j $(THREADS)

endif
