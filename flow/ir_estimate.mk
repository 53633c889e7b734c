# Static IR drop estimate of a placed or routed level

# The level's folder, the stage to analyze and where the results go. To estimate the placed top of another
# build with its own bump file, for example:
#   make ir-estimate IR_LEVEL_DIR=build/compact/lodos_tu IR_BUMPS=build/compact/lodos_tu/bumps.toml
IR_LEVEL_DIR ?= $(LAYOUT_BUILD)/lodos_tu
IR_STAGE ?= 9_detail_place
IR_OUT ?= $(IR_LEVEL_DIR)
IR_LEVEL = $(notdir $(abspath $(IR_LEVEL_DIR)))

# Power of the final revision's sign-off at TT on the sustained workload, the top's slices from the slice's table
IR_POWER ?= $(SIGNOFF_DIR)/$(IR_LEVEL)_leak/power/instances.tsv
IR_SLICE_POWER ?= $(SIGNOFF_DIR)/lodos_slice_leak/power/instances.tsv
IR_SUPPLY_V ?= 0.7

# The top is fed at the bump feed points that the bump script finds on the analyzed stage's own mesh, unless
# IR_BUMPS names a bump file. A slice is fed at its own supply pins.
IR_BUMP_FLAGS ?=
IR_OWN_BUMPS = $(IR_OUT)/$(IR_STAGE)_ir_bumps.toml
IR_BUMPS ?= $(if $(filter lodos_tu,$(IR_LEVEL)),$(IR_OWN_BUMPS))

IR_RUN = LEVEL=$(IR_LEVEL) RUN_DIR=$(IR_LEVEL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNERS=typical \
  IR_DB=$(IR_LEVEL_DIR)/$(IR_STAGE).odb IR_POWER=$(IR_POWER) IR_SUPPLY_V=$(IR_SUPPLY_V) \
  IR_BLOCK_POWER=$(if $(filter lodos_tu,$(IR_LEVEL)),$(IR_SLICE_POWER)) IR_BUMPS=$(IR_BUMPS) IR_OUT=$(IR_OUT)

.PHONY: ir-estimate ir-estimate-fail
ir-estimate: $(IR_LEVEL_DIR)/$(IR_STAGE).odb $(filter $(IR_OWN_BUMPS),$(IR_BUMPS))
	@mkdir -p $(IR_OUT)
	@echo "ir: $(IR_LEVEL) $(IR_STAGE) in $(IR_LEVEL_DIR)"
	@start=$$(date +%s); \
	$(IR_RUN) $(PNR) -exit flow/ir_estimate.tcl > $(IR_OUT)/$(IR_STAGE)_ir.log 2>&1 \
	  || { tail -n 20 $(IR_OUT)/$(IR_STAGE)_ir.log; echo "ir: the estimate failed"; exit 1; }; \
	echo "ir: took $$(( $$(date +%s) - start )) s"
	@cat $(IR_OUT)/$(IR_STAGE)_ir.rpt

$(IR_OWN_BUMPS): $(IR_LEVEL_DIR)/$(IR_STAGE).def flow/bumps.py
	@mkdir -p $(@D)
	$(PYTHON) flow/bumps.py --def $< --out $@ $(IR_BUMP_FLAGS)

# Show that the estimate stops on a bump file without sources of VSS
ir-estimate-fail: $(IR_OWN_BUMPS)
	@mkdir -p $(IR_OUT)/damaged
	@sed '/^sources\.VSS/d' $(IR_OWN_BUMPS) > $(IR_OUT)/damaged/no_vss.toml
	@if $(MAKE) --no-print-directory ir-estimate IR_OUT=$(IR_OUT)/damaged IR_BUMPS=$(IR_OUT)/damaged/no_vss.toml \
	    > $(IR_OUT)/damaged/ir_estimate.log 2>&1; then \
	  echo "ir-estimate-fail: a bump file without VSS sources passed"; exit 1; \
	fi
	@grep "no sources of VSS" $(IR_OUT)/damaged/ir_estimate.log || { tail -n 5 $(IR_OUT)/damaged/ir_estimate.log; \
	  echo "ir-estimate-fail: the estimate failed for another reason"; exit 1; }
	@echo "ir-estimate-fail: a bump file without VSS sources failed, as it must"
