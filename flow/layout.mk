# Layout stages

PYTHON ?= python3
OPENROAD ?= openroad
LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

NETLIST_lodos_slice ?= $(LAYOUT_BUILD)/lodos_slice/synth.v
NETLIST_lodos_tu ?= $(LAYOUT_BUILD)/lodos_tu/synth.v
SDC_lodos_slice ?= constraints/lodos_slice.sdc
SDC_lodos_tu ?= constraints/lodos_tu.sdc

# Set FINAL_NETLIST=1 when the netlist is the final revision's
FLOORPLAN_FLAGS = $(if $(FINAL_NETLIST),--final)

SLICE_ABSTRACT = $(LAYOUT_BUILD)/lodos_slice/lodos_slice.lef $(LAYOUT_BUILD)/lodos_slice/lodos_slice_placed.lib

# Stage rules of one level: $(1) is the level
define layout_level
$(1)_DIR = $(LAYOUT_BUILD)/$(1)
$(1)_RUN = LEVEL=$(1) RUN_DIR=$$($(1)_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
           NETLIST=$$(NETLIST_$(1)) SDC=$$(SDC_$(1))
$(1)_SCRIPTS = flow/setup.tcl flow/$(1).tcl

$$($(1)_DIR)/outline.tcl: $$(NETLIST_$(1)) flow/floorplan.py flow/layout_files.py flow/$(1).tcl $(if $(filter lodos_tu,$(1)),$(LAYOUT_BUILD)/lodos_slice/floorplan.json)
	@mkdir -p $$(@D)
	$(PYTHON) flow/floorplan.py --settings flow/$(1).tcl --netlist $$(NETLIST_$(1)) --lef $(LAYOUT_LEFS) \
	  $(FLOORPLAN_FLAGS) $(if $(filter lodos_tu,$(1)),--slice-plan $(LAYOUT_BUILD)/lodos_slice/floorplan.json) --out $$(@D)

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/outline.tcl $$(NETLIST_$(1)) flow/1_floorplan.tcl flow/tracks.tcl $$($(1)_SCRIPTS) $(if $(filter lodos_tu,$(1)),$(SLICE_ABSTRACT))
	$$(call layout_stage,$(1),1_floorplan)

$$($(1)_DIR)/2_macros.odb: $$($(1)_DIR)/1_floorplan.odb flow/2_macros.tcl flow/macros_$(1).tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),2_macros)

$$($(1)_DIR)/pins.tcl: $$($(1)_DIR)/2_macros.odb flow/pins.py flow/layout_files.py flow/$(1).tcl $(if $(filter lodos_tu,$(1)),$(LAYOUT_BUILD)/lodos_slice/pins.json)
	$(PYTHON) flow/pins.py --settings flow/$(1).tcl --def $$($(1)_DIR)/2_macros.def \
	  $(if $(filter lodos_tu,$(1)),--slice-dir $(LAYOUT_BUILD)/lodos_slice) --out $$(@D)

$$($(1)_DIR)/3_pins.odb: $$($(1)_DIR)/2_macros.odb $$($(1)_DIR)/pins.tcl flow/3_pins.tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),3_pins)

$$($(1)_DIR)/4_grid.odb: $$($(1)_DIR)/3_pins.odb flow/4_grid.tcl flow/grid_$(1).tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),4_grid)

$$($(1)_DIR)/5_taps.odb: $$($(1)_DIR)/4_grid.odb flow/5_taps.tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),5_taps)

$$($(1)_DIR)/6_scan_swap.odb: $$($(1)_DIR)/5_taps.odb flow/6_scan_swap.tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),6_scan_swap)

$$($(1)_DIR)/7_global_place.odb: $$($(1)_DIR)/6_scan_swap.odb flow/7_global_place.tcl $$(SDC_$(1)) $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),7_global_place)

$$($(1)_DIR)/8_scan_stitch.odb: $$($(1)_DIR)/7_global_place.odb flow/8_scan_stitch.tcl $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),8_scan_stitch)

$$($(1)_DIR)/9_detail_place.odb: $$($(1)_DIR)/8_scan_stitch.odb flow/9_detail_place.tcl $$(SDC_$(1)) $$($(1)_SCRIPTS)
	$$(call layout_stage,$(1),9_detail_place)

$(1)_CHECK = $(PYTHON) flow/check_floorplan.py --settings flow/$(1).tcl --limits signoff/$(1).limits.toml \
  --lef $(LAYOUT_LEFS) $(if $(filter lodos_tu,$(1)),$(LAYOUT_BUILD)/lodos_slice/lodos_slice.lef)

$$($(1)_DIR)/placed.check: $$($(1)_DIR)/9_detail_place.odb flow/check_floorplan.py flow/layout_files.py
	$$($(1)_CHECK) --def $$($(1)_DIR)/9_detail_place.def --chains $$($(1)_DIR)/scan_chains.txt > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	@cat $$@.tmp
	@mv $$@.tmp $$@

# Show that the check rejects a turned memory, a pin on the wrong edge and a broken chain
.PHONY: floorplan-check-fail-$(1)
floorplan-check-fail-$(1): $$($(1)_DIR)/placed.check
	@for damage in memory pin chain; do \
	  $(PYTHON) tests/layout/damage_layout.py $$$$damage --def $$($(1)_DIR)/9_detail_place.def \
	    --chains $$($(1)_DIR)/scan_chains.txt --out $$($(1)_DIR)/damaged > /dev/null || exit 1; \
	  if $$($(1)_CHECK) --def $$($(1)_DIR)/damaged/damaged.def --chains $$($(1)_DIR)/damaged/damaged_chains.txt \
	    > $$($(1)_DIR)/damaged/$$$$damage.check; then \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage passed"; exit 1; \
	  else \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage failed, as it must:"; \
	    grep MISS $$($(1)_DIR)/damaged/$$$$damage.check; \
	  fi; \
	done

$$($(1)_DIR)/layout.png: $$($(1)_DIR)/9_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$$($(1)_DIR)/9_detail_place.def PICTURE=$$@ \
	  PICTURE_WIDTH=600 BLOCK_LEFS="$(if $(filter lodos_tu,$(1)),$(LAYOUT_BUILD)/lodos_slice/lodos_slice.lef)" \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1

.PHONY: place-$(1)
place-$(1): $$($(1)_DIR)/placed.check $$($(1)_DIR)/layout.png
endef

# Run one stage: $(1) is the level, $(2) the stage
define layout_stage
	@echo "layout: $(1) $(2)"
	@$($(1)_RUN) $(PNR) flow/$(2).tcl > $($(1)_DIR)/$(2).log 2>&1 || { tail -n 30 $($(1)_DIR)/$(2).log; exit 1; }
endef

$(eval $(call layout_level,lodos_slice))
$(eval $(call layout_level,lodos_tu))

# Abstract and timing view of the placed slice, for the top
# A view is copied only when it changed, so that a slice run that leaves the views as they were does not rerun the top.
$(SLICE_ABSTRACT) &: $(LAYOUT_BUILD)/lodos_slice/9_detail_place.odb flow/abstract.tcl flow/setup.tcl flow/lodos_slice.tcl
	$(call layout_stage,lodos_slice,abstract)
	@for view in $(SLICE_ABSTRACT); do \
	  cmp -s $(LAYOUT_BUILD)/lodos_slice/abstract/$$(basename $$view) $$view || cp $(LAYOUT_BUILD)/lodos_slice/abstract/$$(basename $$view) $$view; \
	done

.PHONY: place
place: place-lodos_slice place-lodos_tu
