# Layout stages

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
MAGICK ?= magick
LAYOUT_BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

SIGNOFF_DIR ?= build/signoff

# Pin the thread count of every layout run, so that results do not follow the machine's load. The
# detailed router's result depends on it, and every recorded run used 8.
LAYOUT_THREADS := 8

NETLIST_lodos_slice ?= $(LAYOUT_BUILD)/lodos_slice/synth.v
NETLIST_lodos_tu ?= $(LAYOUT_BUILD)/lodos_tu/synth.v
SDC_lodos_slice ?= constraints/lodos_slice_func.sdc
SDC_lodos_tu ?= constraints/lodos_tu_func.sdc
SDC_FILES_lodos_slice ?= $(wildcard constraints/lodos_slice_*.sdc)
SDC_FILES_lodos_tu ?= $(wildcard constraints/lodos_tu_*.sdc)

# Set FINAL_NETLIST=1 when the netlist is the final revision's
FLOORPLAN_FLAGS = $(if $(FINAL_NETLIST),--final)

SLICE_BUILD = $(LAYOUT_BUILD)/lodos_slice
SLICE_LIBS = $(foreach corner,slow typical fast,$(SLICE_BUILD)/lodos_slice_$(corner).lib)
SLICE_CLOCKS = $(foreach corner,slow typical fast,$(SLICE_BUILD)/lodos_slice_$(corner).clock)
SLICE_VIEWS = $(SLICE_BUILD)/lodos_slice.lef $(SLICE_LIBS) $(SLICE_CLOCKS)
SLICE_GDS = $(SLICE_BUILD)/final.gds
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Views of the hardened slice that the top reads: $(1) is the level
block_views = $(if $(filter lodos_tu,$(1)),$(SLICE_VIEWS))
block_lef = $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/lodos_slice.lef)

# Run one stage: $(1) is the level, $(2) the stage
# The tool returns 0 after an error in a script that it runs without -exit, and an earlier run's database
# then passed for the stage's result, so every stage runs with -exit.
define layout_stage
	@echo "layout: $(1) $(2)"
	@start=$$(date +%s); \
	$($(1)_RUN) $(PNR) -exit flow/$(2).tcl > $($(1)_DIR)/$(2).log 2>&1 || { tail -n 30 $($(1)_DIR)/$(2).log; exit 1; }; \
	echo "layout: $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

# Rule of one stage: $(1) is the level, $(2) the stage, $(3) its inputs besides the level's scripts
# The stage runs again when the content of an input changes, never on a new date alone. The top's
# stages read the slice's views, so those count as inputs of each.
define stage_rule
$(call hashed,$(LAYOUT_BUILD)/$(1)/$(2).sha,$(3) flow/$(2).tcl flow/setup.tcl flow/$(1).tcl $(REVISION_SETTINGS_$(1)) $(GRADE_SETTINGS_$(1)) \
  $(DERIVATIVE_SETTINGS_$(1)) $(PNR_HOOKS) $(call block_views,$(1)))
$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2).sha
	$$(call layout_stage,$(1),$(2))
endef

# Stage rules of one level: $(1) is the level
define layout_level
$(1)_DIR = $(LAYOUT_BUILD)/$(1)
$(1)_RUN = LEVEL=$(1) RUN_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
           NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) REVISION_SETTINGS=$(REVISION_SETTINGS_$(1)) GRADE_SETTINGS=$(GRADE_SETTINGS_$(1)) PNR_HOOKS=$(PNR_HOOKS) \
           SPARE_PLAN=$(SPARE_PLAN_$(1)) SCAN_ORDER=$(SCAN_ORDER_$(1)) DERIVATIVE_SETTINGS=$(DERIVATIVE_SETTINGS_$(1))

# Settings files that the floorplan, pin and check scripts read, a derivative's after the level's own
$(1)_SETTINGS = flow/$(1).tcl $(DERIVATIVE_SETTINGS_$(1))

$(call hashed,$(LAYOUT_BUILD)/$(1)/outline.sha,$(NETLIST_$(1)) flow/floorplan.py flow/layout_files.py $$($(1)_SETTINGS) \
  $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/floorplan.json))
$(LAYOUT_BUILD)/$(1)/outline.tcl: $(LAYOUT_BUILD)/$(1)/outline.sha
	$(PYTHON) flow/floorplan.py --settings $$($(1)_SETTINGS) --netlist $(NETLIST_$(1)) --lef $(LAYOUT_LEFS) \
	  $(FLOORPLAN_FLAGS) $(if $(filter lodos_tu,$(1)),--slice-plan $(SLICE_BUILD)/floorplan.json) --out $$(@D)

$(call stage_rule,$(1),1_floorplan,$(LAYOUT_BUILD)/$(1)/outline.tcl $(NETLIST_$(1)) flow/tracks.tcl $(call block_views,$(1)))
$(call stage_rule,$(1),2_macros,$(LAYOUT_BUILD)/$(1)/1_floorplan.odb flow/macros_$(1).tcl)

$(call hashed,$(LAYOUT_BUILD)/$(1)/pins.sha,$(LAYOUT_BUILD)/$(1)/2_macros.odb flow/pins.py flow/layout_files.py $$($(1)_SETTINGS) \
  $(if $(filter lodos_tu,$(1)),$(SLICE_BUILD)/pins.json))
$(LAYOUT_BUILD)/$(1)/pins.tcl: $(LAYOUT_BUILD)/$(1)/pins.sha
	$(PYTHON) flow/pins.py --settings $$($(1)_SETTINGS) --def $(LAYOUT_BUILD)/$(1)/2_macros.def \
	  $(if $(filter lodos_tu,$(1)),--slice-dir $(SLICE_BUILD)) --out $$(@D)

$(call stage_rule,$(1),3_pins,$(LAYOUT_BUILD)/$(1)/2_macros.odb $(LAYOUT_BUILD)/$(1)/pins.tcl)
$(call stage_rule,$(1),4_grid,$(LAYOUT_BUILD)/$(1)/3_pins.odb flow/grid_$(1).tcl)
$(call stage_rule,$(1),5_taps,$(LAYOUT_BUILD)/$(1)/4_grid.odb)
$(call stage_rule,$(1),6_scan_swap,$(LAYOUT_BUILD)/$(1)/5_taps.odb)
$(call stage_rule,$(1),7_global_place,$(LAYOUT_BUILD)/$(1)/6_scan_swap.odb $(SDC_FILES_$(1)))
$(if $(SPARE_PLAN_$(1)),$(call stage_rule,$(1),7_spares,$(LAYOUT_BUILD)/$(1)/7_global_place.odb $(SPARE_PLAN_$(1))))
$(call stage_rule,$(1),8_scan_stitch,$(LAYOUT_BUILD)/$(1)/$(if $(SPARE_PLAN_$(1)),7_spares,7_global_place).odb)
$(call stage_rule,$(1),9_detail_place,$(LAYOUT_BUILD)/$(1)/8_scan_stitch.odb $(SDC_FILES_$(1)))
$(call stage_rule,$(1),10_cts,$(LAYOUT_BUILD)/$(1)/9_detail_place.odb $(SDC_FILES_$(1)))

# Set SCAN_ORDER_<level>=1 to order each chain by clock-tree leaf once the tree is built. The order stage
# rewrites scan_chains.txt, so the stitch's own list is kept for the placed check, which reads the stitched
# layout.
$(if $(SCAN_ORDER_$(1)),$(call stage_rule,$(1),10_scan_order,$(LAYOUT_BUILD)/$(1)/10_cts.odb \
  $(LAYOUT_BUILD)/$(1)/scan_chains_stitched.txt $(SDC_FILES_$(1))))
$(LAYOUT_BUILD)/$(1)/scan_chains_stitched.txt: $(LAYOUT_BUILD)/$(1)/8_scan_stitch.odb
	cp $(LAYOUT_BUILD)/$(1)/scan_chains.txt $$@
$(1)_PLACED_CHAINS = $(LAYOUT_BUILD)/$(1)/scan_chains$(if $(SCAN_ORDER_$(1)),_stitched).txt

$(call stage_rule,$(1),11_global_route,$(LAYOUT_BUILD)/$(1)/$(if $(SCAN_ORDER_$(1)),10_scan_order,10_cts).odb \
  $(SDC_FILES_$(1)))
$(call stage_rule,$(1),12_detail_route,$(LAYOUT_BUILD)/$(1)/11_global_route.odb $(SDC_FILES_$(1)))
$(call stage_rule,$(1),13_fill,$(LAYOUT_BUILD)/$(1)/12_detail_route.odb)

# Repair what the route left over slew, capacitance or hold, on its extracted parasitics
$(call hashed,$(LAYOUT_BUILD)/$(1)/14_eco.sha,$(LAYOUT_BUILD)/$(1)/13_fill.odb flow/eco_parasitics.tcl flow/14_eco.tcl \
  flow/setup.tcl flow/$(1).tcl $(REVISION_SETTINGS_$(1)) $(GRADE_SETTINGS_$(1)) $(DERIVATIVE_SETTINGS_$(1)) $(PNR_HOOKS) $(SDC_FILES_$(1)) $(call block_views,$(1)))
$(LAYOUT_BUILD)/$(1)/14_eco.odb: $(LAYOUT_BUILD)/$(1)/14_eco.sha
	$$(call layout_stage,$(1),eco_parasitics)
	$$(call layout_stage,$(1),14_eco)
	@cat $(LAYOUT_BUILD)/$(1)/14_eco.rpt

$(call stage_rule,$(1),final,$(LAYOUT_BUILD)/$(1)/14_eco.odb $(SDC_FILES_$(1)))

$(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final.v $(LAYOUT_BUILD)/$(1)/final.spef: $(LAYOUT_BUILD)/$(1)/final.odb

# Merge the cells' layout into the routed design
$(call hashed,$(LAYOUT_BUILD)/$(1)/gds.sha,$(LAYOUT_BUILD)/$(1)/final.def flow/merge_gds.py $(call block_views,$(1)) \
  $(if $(filter lodos_tu,$(1)),$(SLICE_GDS)))
$(LAYOUT_BUILD)/$(1)/final.gds: $(LAYOUT_BUILD)/$(1)/gds.sha
	@echo "layout: $(1) GDS"
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(LAYOUT_BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd "lefs=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS) $(call block_lef,$(1))" \
	  -rd "gds=$(GDS_CELLS)" -rd "blocks=$(if $(filter lodos_tu,$(1)),$(SLICE_GDS))" -rd empty=fakeregfile_128x64 \
	  -rd out=$$(@D)/merging.gds -r flow/merge_gds.py > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/$(1)/gds.log; exit 1; }
	@tail -n 3 $(LAYOUT_BUILD)/$(1)/gds.log
	@mv $$(@D)/merging.gds $$@

$(1)_CHECK = $(PYTHON) flow/check_floorplan.py --settings $$($(1)_SETTINGS) --limits signoff/$(1)$(LIMITS_SUFFIX).limits.toml \
  --lef $(LAYOUT_LEFS) $(call block_lef,$(1)) $(if $(ORDER_FROM_$(1)),--order-from $(ORDER_FROM_$(1)))

$(LAYOUT_BUILD)/$(1)/placed.check: $(LAYOUT_BUILD)/$(1)/9_detail_place.odb flow/check_floorplan.py flow/layout_files.py \
  $(if $(SCAN_ORDER_$(1)),$$($(1)_PLACED_CHAINS))
	$$($(1)_CHECK) --def $(LAYOUT_BUILD)/$(1)/9_detail_place.def --chains $$($(1)_PLACED_CHAINS) > $$@.tmp \
	  || { cat $$@.tmp; exit 1; }
	@cat $$@.tmp
	@mv $$@.tmp $$@

# Show that the check rejects a turned memory, a pin on the wrong edge, two pins out of order where the order
# is held, and a broken chain
.PHONY: floorplan-check-fail-$(1)
floorplan-check-fail-$(1): $(LAYOUT_BUILD)/$(1)/placed.check
	@for damage in memory pin $(if $(ORDER_FROM_$(1)),order) chain; do \
	  $(PYTHON) tests/layout/damage_layout.py $$$$damage --def $(LAYOUT_BUILD)/$(1)/9_detail_place.def \
	    --chains $$($(1)_PLACED_CHAINS) --out $(LAYOUT_BUILD)/$(1)/damaged > /dev/null || exit 1; \
	  if $$($(1)_CHECK) --def $(LAYOUT_BUILD)/$(1)/damaged/damaged.def --chains $(LAYOUT_BUILD)/$(1)/damaged/damaged_chains.txt \
	    > $(LAYOUT_BUILD)/$(1)/damaged/$$$$damage.check; then \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage passed"; exit 1; \
	  else \
	    echo "floorplan-check-fail: $(1) with a damaged $$$$damage failed, as it must:"; \
	    grep MISS $(LAYOUT_BUILD)/$(1)/damaged/$$$$damage.check; \
	  fi; \
	done

# Pictures of the placed and the routed level, before their colours are cut
$(LAYOUT_BUILD)/$(1)/layout_drawn.png: $(LAYOUT_BUILD)/$(1)/9_detail_place.odb flow/picture.tcl $(call block_lef,$(1))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/9_detail_place.def PICTURE=$$@ \
	  PICTURE_WIDTH=600 BLOCK_LEFS="$(call block_lef,$(1))" \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/picture.log 2>&1

$(LAYOUT_BUILD)/$(1)/routed_drawn.png: $(LAYOUT_BUILD)/$(1)/final.def flow/picture.tcl $(call block_lef,$(1))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/final.def PICTURE=$$@ \
	  PICTURE_WIDTH=600 BLOCK_LEFS="$(call block_lef,$(1))" \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/routed_picture.log 2>&1

# Clock arrival by group at each corner, a corner a session, on the routed parasitics
$(LAYOUT_BUILD)/$(1)/clock_arrival.rpt: $(LAYOUT_BUILD)/$(1)/final.odb flow/clock_arrival.tcl $(call block_views,$(1))
	@for corner in slow fast; do \
	  $$($(1)_RUN) CORNERS=$$$$corner $(PNR) flow/clock_arrival.tcl > $(LAYOUT_BUILD)/$(1)/clock_arrival_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/$(1)/clock_arrival_$$$$corner.log; exit 1; }; \
	done
	@cat $(LAYOUT_BUILD)/$(1)/clock_arrival_final_slow.rpt $(LAYOUT_BUILD)/$(1)/clock_arrival_final_fast.rpt > $$@
	@echo "layout: $(1) clock arrival in $$@"

# Sort the routed level's cells into classes
$(1)_CENSUS = $(PYTHON) flow/cell_census.py --lef $(LAYOUT_LEFS) $(call block_lef,$(1)) --netlist $(NETLIST_$(1))

.PHONY: census-$(1) census-fail-$(1)
census-$(1):
	$$($(1)_CENSUS) --def $(LAYOUT_BUILD)/$(1)/final.def --report $(LAYOUT_BUILD)/$(1)/final.rpt --name "$(1), $(LAYOUT_BUILD)"

# Show that the census rejects a cell that no class claims
census-fail-$(1):
	@faults=$$$$($$($(1)_CENSUS) --def <(sed '/^COMPONENTS /a - census_invented_1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;' \
	    $(LAYOUT_BUILD)/$(1)/final.def) 2>&1 >/dev/null) && { echo "census-fail: $(1) with an invented cell passed"; exit 1; }; \
	echo "$$$$faults" | grep "census_invented_1" || { echo "$$$$faults"; echo "census-fail: $(1) failed for another reason"; exit 1; }; \
	echo "census-fail: $(1) with an invented cell failed, as it must"

# List the worst setup paths at SS and hold paths at FF, from the sign-off's reports where they exist
$(1)_TIMING = $(SIGNOFF_DIR)/$(1)$(if $(COMPACT_REVISION),_compact,$(if $(GRADE_REVISION),_$(GRADE_REVISION),$(if $(LEAK_REVISION),_leak)))/timing

.PHONY: paths-$(1)
paths-$(1):
	@reports=$$$$(ls $$($(1)_TIMING)/*/SS/setup.rpt $$($(1)_TIMING)/*/FF/hold.rpt 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$$$reports" ]; then source="sign-off $$($(1)_TIMING)"; \
	else reports=$(LAYOUT_BUILD)/$(1)/final_paths.rpt; source=$$$$reports; fi; \
	$(PYTHON) flow/worst_paths.py --name "$(1), $$$$source" --layout $(LAYOUT_BUILD)/$(1)/final.def $$$$reports

.PHONY: place-$(1) route-$(1) layout-$(1)
place-$(1): $(LAYOUT_BUILD)/$(1)/placed.check $(LAYOUT_BUILD)/$(1)/layout.png
route-$(1): $(LAYOUT_BUILD)/$(1)/11_global_route.odb
layout-$(1): $(LAYOUT_BUILD)/$(1)/final.gds $(LAYOUT_BUILD)/$(1)/routed.png $(LAYOUT_BUILD)/$(1)/clock_arrival.rpt
endef

# Merge the cells' layout into a routed design: $(1) is its folder, $(2) the level, $(3) the blocks' LEFs and $(4)
# their GDS
define merge_gds
	@echo "layout: $(2) GDS in $(1)"
	@$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(1)/final.def -rd top=$(2) \
	  -rd "lefs=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS) $(3)" -rd "gds=$(GDS_CELLS)" -rd "blocks=$(4)" \
	  -rd empty=fakeregfile_128x64 -rd out=$(1)/merging.gds -r flow/merge_gds.py > $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	@tail -n 3 $(1)/gds.log
	@mv $(1)/merging.gds $(1)/final.gds
endef

$(eval $(call layout_level,lodos_slice))
$(eval $(call layout_level,lodos_tu))

# Views of the routed slice for the top: its abstract and a timing view for each corner
$(eval $(call hashed,$(SLICE_BUILD)/views.sha,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef flow/abstract.tcl \
  flow/setup.tcl flow/lodos_slice.tcl $(SDC_FILES_lodos_slice)))

$(SLICE_VIEWS) &: $(SLICE_BUILD)/views.sha
	@mkdir -p $(SLICE_BUILD)/abstract
	@for corner in slow typical fast; do \
	  echo "layout: lodos_slice view at the $$corner corner"; \
	  $(lodos_slice_RUN) CORNERS=$$corner $(PNR) flow/abstract.tcl > $(SLICE_BUILD)/abstract/$$corner.log 2>&1 \
	    || { tail -n 30 $(SLICE_BUILD)/abstract/$$corner.log; exit 1; }; \
	done
	@cp $(foreach view,$(SLICE_VIEWS),$(SLICE_BUILD)/abstract/$(notdir $(view))) $(SLICE_BUILD)/

.PHONY: place route layout slice-views pictures census census-fail paths
place: place-lodos_slice place-lodos_tu
route: route-lodos_slice route-lodos_tu
layout: layout-lodos_slice layout-lodos_tu
slice-views: $(SLICE_VIEWS) $(SLICE_GDS)

# Cut a picture to a palette of 128 colours. The drawing holds tens of thousands of blended colours, and the
# palette takes the slice's picture from about 280 KB to about 65 KB.
$(LAYOUT_BUILD)/%.png: $(LAYOUT_BUILD)/%_drawn.png
	$(MAGICK) $< -dither None -colors 128 PNG8:$@

# Copy the pictures of both routed levels into runs/
pictures: $(LAYOUT_BUILD)/lodos_slice/routed.png $(LAYOUT_BUILD)/lodos_tu/routed.png
	cp $(LAYOUT_BUILD)/lodos_slice/routed.png runs/lodos_slice.png
	cp $(LAYOUT_BUILD)/lodos_tu/routed.png runs/lodos_tu.png

census: census-lodos_slice census-lodos_tu
census-fail: census-fail-lodos_slice census-fail-lodos_tu
paths: paths-lodos_slice paths-lodos_tu
