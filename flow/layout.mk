# Layout stages

PYTHON ?= python3
OPENROAD ?= openroad
LAYOUT_BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

LAYOUT_THREADS ?= 4

NETLIST_lodos_slice ?= $(LAYOUT_BUILD)/lodos_slice/synth.v
NETLIST_lodos_tu ?= $(LAYOUT_BUILD)/lodos_tu/synth.v
SDC_lodos_slice ?= constraints/lodos_slice_func.sdc
SDC_lodos_tu ?= constraints/lodos_tu_func.sdc
SDC_FILES_lodos_slice ?= $(wildcard constraints/lodos_slice_*.sdc)
SDC_FILES_lodos_tu ?= $(wildcard constraints/lodos_tu_*.sdc)

# Set FINAL_NETLIST=1 when the netlist is the final revision's
FLOORPLAN_FLAGS = $(if $(FINAL_NETLIST),--final)

SLICE_BUILD = $(LAYOUT_BUILD)/lodos_slice
SLICE_VIEWS = $(SLICE_BUILD)/lodos_slice.lef $(SLICE_BUILD)/lodos_slice_placed.lib

# Views of the hardened slice that the top reads: $(1) is the level
block_views = $(if $(filter lodos_tu,$(1)),$(SLICE_VIEWS))
block_lef = $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/lodos_slice.lef)

# Run one stage: $(1) is the level, $(2) the stage
define layout_stage
	@echo "layout: $(1) $(2)"
	@$($(1)_RUN) $(PNR) flow/$(2).tcl > $($(1)_DIR)/$(2).log 2>&1 || { tail -n 30 $($(1)_DIR)/$(2).log; exit 1; }
endef

# Rule of one stage: $(1) is the level, $(2) the stage, $(3) its inputs besides the level's scripts
# The stage runs again when the content of an input changes, never on a new date alone.
define stage_rule
$(call hashed,$(LAYOUT_BUILD)/$(1)/$(2).sha,$(3) flow/$(2).tcl flow/setup.tcl flow/$(1).tcl)
$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2).sha
	$$(call layout_stage,$(1),$(2))
endef

# Stage rules of one level: $(1) is the level
define layout_level
$(1)_DIR = $(LAYOUT_BUILD)/$(1)
$(1)_RUN = LEVEL=$(1) RUN_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
           NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1))

$(call hashed,$(LAYOUT_BUILD)/$(1)/outline.sha,$(NETLIST_$(1)) flow/floorplan.py flow/layout_files.py flow/$(1).tcl \
  $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/floorplan.json))
$(LAYOUT_BUILD)/$(1)/outline.tcl: $(LAYOUT_BUILD)/$(1)/outline.sha
	$(PYTHON) flow/floorplan.py --settings flow/$(1).tcl --netlist $(NETLIST_$(1)) --lef $(LAYOUT_LEFS) \
	  $(FLOORPLAN_FLAGS) $(if $(filter lodos_tu,$(1)),--slice-plan $(SLICE_BUILD)/floorplan.json) --out $$(@D)

$(call stage_rule,$(1),1_floorplan,$(LAYOUT_BUILD)/$(1)/outline.tcl $(NETLIST_$(1)) flow/tracks.tcl $(call block_views,$(1)))
$(call stage_rule,$(1),2_macros,$(LAYOUT_BUILD)/$(1)/1_floorplan.odb flow/macros_$(1).tcl)

$(call hashed,$(LAYOUT_BUILD)/$(1)/pins.sha,$(LAYOUT_BUILD)/$(1)/2_macros.odb flow/pins.py flow/layout_files.py flow/$(1).tcl \
  $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/pins.json))
$(LAYOUT_BUILD)/$(1)/pins.tcl: $(LAYOUT_BUILD)/$(1)/pins.sha
	$(PYTHON) flow/pins.py --settings flow/$(1).tcl --def $(LAYOUT_BUILD)/$(1)/2_macros.def \
	  $(if $(filter lodos_tu,$(1)),--slice-dir $(SLICE_BUILD)) --out $$(@D)

$(call stage_rule,$(1),3_pins,$(LAYOUT_BUILD)/$(1)/2_macros.odb $(LAYOUT_BUILD)/$(1)/pins.tcl)
$(call stage_rule,$(1),4_grid,$(LAYOUT_BUILD)/$(1)/3_pins.odb flow/grid_$(1).tcl)
$(call stage_rule,$(1),5_taps,$(LAYOUT_BUILD)/$(1)/4_grid.odb)
$(call stage_rule,$(1),6_scan_swap,$(LAYOUT_BUILD)/$(1)/5_taps.odb)
$(call stage_rule,$(1),7_global_place,$(LAYOUT_BUILD)/$(1)/6_scan_swap.odb $(SDC_FILES_$(1)))
$(call stage_rule,$(1),8_scan_stitch,$(LAYOUT_BUILD)/$(1)/7_global_place.odb)
$(call stage_rule,$(1),9_detail_place,$(LAYOUT_BUILD)/$(1)/8_scan_stitch.odb $(SDC_FILES_$(1)))

$(1)_CHECK = $(PYTHON) flow/check_floorplan.py --settings flow/$(1).tcl --limits signoff/$(1).limits.toml \
  --lef $(LAYOUT_LEFS) $(call block_lef,$(1))

$(LAYOUT_BUILD)/$(1)/placed.check: $(LAYOUT_BUILD)/$(1)/9_detail_place.odb flow/check_floorplan.py flow/layout_files.py
	$$($(1)_CHECK) --def $(LAYOUT_BUILD)/$(1)/9_detail_place.def --chains $(LAYOUT_BUILD)/$(1)/scan_chains.txt > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	@cat $$@.tmp
	@mv $$@.tmp $$@

# Show that the check rejects a turned memory, a pin on the wrong edge and a broken chain
.PHONY: floorplan-check-fail-$(1)
floorplan-check-fail-$(1): $(LAYOUT_BUILD)/$(1)/placed.check
	@for damage in memory pin chain; do \
	  $(PYTHON) tests/layout/damage_layout.py $$$$damage --def $(LAYOUT_BUILD)/$(1)/9_detail_place.def \
	    --chains $(LAYOUT_BUILD)/$(1)/scan_chains.txt --out $(LAYOUT_BUILD)/$(1)/damaged > /dev/null || exit 1; \
	  if $$($(1)_CHECK) --def $(LAYOUT_BUILD)/$(1)/damaged/damaged.def --chains $(LAYOUT_BUILD)/$(1)/damaged/damaged_chains.txt \
	    > $(LAYOUT_BUILD)/$(1)/damaged/$$$$damage.check; then \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage passed"; exit 1; \
	  else \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage failed, as it must:"; \
	    grep MISS $(LAYOUT_BUILD)/$(1)/damaged/$$$$damage.check; \
	  fi; \
	done

# Picture of the placed level
$(LAYOUT_BUILD)/$(1)/layout.png: $(LAYOUT_BUILD)/$(1)/9_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/9_detail_place.def PICTURE=$$@ \
	  PICTURE_WIDTH=600 BLOCK_LEFS="$(call block_lef,$(1))" \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/picture.log 2>&1

.PHONY: place-$(1)
place-$(1): $(LAYOUT_BUILD)/$(1)/placed.check $(LAYOUT_BUILD)/$(1)/layout.png
endef

$(eval $(call layout_level,lodos_slice))
$(eval $(call layout_level,lodos_tu))

# Abstract and timing view of the placed slice, for the top
# A view is copied only when it changed, so that a slice run that leaves the views as they were does not rerun the top.
$(eval $(call hashed,$(SLICE_BUILD)/views.sha,$(SLICE_BUILD)/9_detail_place.odb flow/abstract.tcl flow/setup.tcl \
  flow/lodos_slice.tcl))

$(SLICE_VIEWS) &: $(SLICE_BUILD)/views.sha
	$(call layout_stage,lodos_slice,abstract)
	@for view in $(SLICE_VIEWS); do \
	  cmp -s $(SLICE_BUILD)/abstract/$$(basename $$view) $$view || cp $(SLICE_BUILD)/abstract/$$(basename $$view) $$view; \
	done

.PHONY: place
place: place-lodos_slice place-lodos_tu
