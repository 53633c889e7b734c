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

# Readback tops: the ECO stage on each grade's routed top with spares
# $(1) is the readback build, $(2) the build it starts from, $(3) the top's constraints, $(4) the grade's settings
READBACK_NETLIST := $(READBACK_BUILD)/lodos_tu/synth.v
READBACK_1100_BUILD := $(BUILD)/readback_1100
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# The patch between a layout's netlist and the readback netlist, mapped onto the spare masters
SPARE_MASTERS := $(foreach cell,INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AO21x1 OA21x2 XOR2x2,$(cell)_ASAP7_75t_L)
ECO_PATCH_FILES := $(ECO_MAP_FILES) $(ECO_PROVE_FILES)
define eco_patch_cmd
	@rm -rf $(3)/eco_patch && mkdir -p $(3)/eco_patch
	$(PYTHON) flow/eco_patch.py --layout $(1) --new $(2) --masters $(subst $(space),$(comma),$(SPARE_MASTERS)) \
	  --liberty $(4) --mapper $(ECO_MAP) --prover "$(ECO_PROVE)" --out $(3)/eco_patch > $(3)/eco_patch.log 2>&1 || { tail -n 20 $(3)/eco_patch.log; exit 1; }
	@grep -E "differing|patch:|cells" $(3)/eco_patch.log | tail -n 5
	@cp $(3)/eco_patch/patch.json $(3)/patch.json
endef

# Wire that a spare may add to its patch cell's shortest connection. The settings' nets have most of a cycle to
# spare even at 909 ps, and 120 um of M4 adds about 40 ps at the slow corner.
ECO_REACH_UM := 120

define readback_top
$(1)/lodos_slice:
	@mkdir -p $(1)
	ln -sfn ../$(notdir $(2))/lodos_slice $$@

$(call hashed,$(1)/lodos_tu/patch.sha,$(READBACK_NETLIST) $(2)/lodos_tu/final.v $(2)/lodos_slice/lodos_slice_slow.lib \
  flow/eco_patch.py $(ECO_PATCH_FILES))
$(1)/lodos_tu/patch.json: $(1)/lodos_tu/patch.sha
	@echo "eco: patch of $(1)/lodos_tu from $(READBACK_NETLIST)"
	$(call eco_patch_cmd,$(2)/lodos_tu/final.v,$(READBACK_NETLIST),$(1)/lodos_tu,$(2)/lodos_slice/lodos_slice_slow.lib)

$(call hashed,$(1)/lodos_tu/edits.sha,$(1)/lodos_tu/patch.json $(2)/lodos_tu/final.def flow/eco_assign.py eco/readback/readback.mk)
$(1)/lodos_tu/eco_edits.tcl: $(1)/lodos_tu/edits.sha
	$(PYTHON) flow/eco_assign.py --patch $(1)/lodos_tu/patch.json --def $(2)/lodos_tu/final.def --lef $(LAYOUT_LEFS) \
	  $(2)/lodos_slice/lodos_slice.lef --reach-um $(ECO_REACH_UM) --tcl $$@.new --report $(1)/lodos_tu/spares_used.rpt
	@mv $$@.new $$@

$(1)_ECO_RUN = LEVEL=lodos_tu RUN_DIR=$(1)/lodos_tu PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(READBACK_NETLIST) SDC=$(3) REVISION_SETTINGS=flow/final_lodos_tu.tcl GRADE_SETTINGS=$(4) PNR_HOOKS=$(PNR_HOOKS) ECO_START=$(2)/lodos_tu/final.odb

$(call hashed,$(1)/lodos_tu/14_eco.sha,$(1)/lodos_tu/eco_edits.tcl $(2)/lodos_tu/final.odb $(2)/lodos_tu/scan_chains.txt \
  flow/eco_spares.tcl flow/setup.tcl \
  flow/lodos_tu.tcl flow/final_lodos_tu.tcl $(4) $(PNR_HOOKS) $(dir $(3))lodos_tu_*.sdc $(2)/lodos_slice/lodos_slice.lef)
# The ECO keeps the chains, so their list is the start's
$(1)/lodos_tu/14_eco.odb: $(1)/lodos_tu/14_eco.sha | $(1)/lodos_slice
	@echo "eco: spares of $(2)/lodos_tu rewired into $(1)/lodos_tu"
	@$$($(1)_ECO_RUN) $(PNR) flow/eco_spares.tcl > $(1)/lodos_tu/eco_spares.log 2>&1 \
	  || { tail -n 30 $(1)/lodos_tu/eco_spares.log; exit 1; }
	@grep "^eco:" $(1)/lodos_tu/eco_spares.log
	@cp $(2)/lodos_tu/scan_chains.txt $(1)/lodos_tu/scan_chains.txt

$(call hashed,$(1)/lodos_tu/final.sha,$(1)/lodos_tu/14_eco.odb flow/final.tcl flow/setup.tcl flow/lodos_tu.tcl flow/final_lodos_tu.tcl $(4) \
  $(dir $(3))lodos_tu_*.sdc)
$(1)/lodos_tu/final.odb: $(1)/lodos_tu/final.sha
	@$$($(1)_ECO_RUN) $(PNR) flow/final.tcl > $(1)/lodos_tu/final.log 2>&1 || { tail -n 30 $(1)/lodos_tu/final.log; exit 1; }
$(1)/lodos_tu/final.def $(1)/lodos_tu/final.v $(1)/lodos_tu/final.spef: $(1)/lodos_tu/final.odb

$(call hashed,$(1)/lodos_tu/gds.sha,$(1)/lodos_tu/final.def flow/merge_gds.py $(2)/lodos_slice/lodos_slice.lef \
  $(2)/lodos_slice/final.gds)
$(1)/lodos_tu/final.gds: $(1)/lodos_tu/gds.sha
	$(call merge_gds,$(1)/lodos_tu,lodos_tu,$(2)/lodos_slice/lodos_slice.lef,$(2)/lodos_slice/final.gds)
endef

$(eval $(call readback_top,$(READBACK_BUILD),$(LEAK_BUILD),constraints/lodos_tu_func.sdc,))
$(eval $(call readback_top,$(READBACK_1100_BUILD),$(GRADE_BUILD),constraints/grade_1100/lodos_tu_func.sdc,flow/grade_1100_lodos_tu.tcl))

.PHONY: readback-layout readback-layout-1000 readback-layout-1100
readback-layout-1000: $(READBACK_BUILD)/lodos_tu/final.gds
readback-layout-1100: $(READBACK_1100_BUILD)/lodos_tu/final.gds

# The readback netlist comes first, made by its own build's rules
readback-layout: readback-synth
	$(MAKE) --no-print-directory readback-layout-1000 readback-layout-1100

# Show that the ECO stage fails on a patch that can't fit: the readback patch held to 40 um of added wire, within
# which the final top has too few free inverters along the settings' nets
.PHONY: eco-fit-damaged eco-patch-cases
eco-fit-damaged: $(READBACK_BUILD)/lodos_tu/patch.json
	@if $(PYTHON) flow/eco_assign.py --patch $< --def $(LEAK_BUILD)/lodos_tu/final.def --lef $(LAYOUT_LEFS) \
	    $(LEAK_BUILD)/lodos_slice/lodos_slice.lef --reach-um 40 --tcl $(READBACK_BUILD)/unfit_edits.tcl \
	    --report $(READBACK_BUILD)/unfit.rpt > $(READBACK_BUILD)/unfit.log 2>&1; then \
	  echo "eco-fit-damaged: a patch held to 40 um fitted"; exit 1; \
	fi
	@grep "FAILED: no free spare" $(READBACK_BUILD)/unfit.log || { tail -n 5 $(READBACK_BUILD)/unfit.log; \
	  echo "eco-fit-damaged: the stage failed for another reason"; exit 1; }
	@echo "eco-fit-damaged: the patch did not fit within 40 um, and the stage stopped, as it must"

# Small cases of the patch search: a patch found, a moved output, a missing register, a damaged patch, a
# difference that only the proof finds and a proof with no answer
eco-patch-cases:
	$(PYTHON) flow/eco_patch.py --self-test --mapper $(ECO_MAP) --prover "$(ECO_PROVE)"

# Hand-off views of each readback top, made as the final revision's are, and its slices' views, which are those
# of its grade
define readback_handoff
$(1)/lodos_tu/lodos_tu.lef $(foreach corner,slow typical fast,$(1)/lodos_tu/lodos_tu_$(corner).lib) &: $(1)/lodos_tu/final.odb
	@mkdir -p $(1)/lodos_tu/abstract
	@for corner in slow typical fast; do \
	  echo "handoff: $(1)/lodos_tu view at the $$$$corner corner"; \
	  $$($(1)_ECO_RUN) CORNERS=$$$$corner $(PNR) flow/abstract.tcl > $(1)/lodos_tu/abstract/$$$$corner.log 2>&1 \
	    || { tail -n 30 $(1)/lodos_tu/abstract/$$$$corner.log; exit 1; }; \
	done
	@cp $(1)/lodos_tu/abstract/lodos_tu.lef $(1)/lodos_tu/abstract/lodos_tu_*.lib $(1)/lodos_tu/

$(1)/lodos_tu/handoff/lodos_tu_%.sdc: $(1)/lodos_tu/final.odb
	@mkdir -p $$(@D)
	@echo "handoff: $(1)/lodos_tu $$* constraints"
	@printf '%s\n' 'source flow/setup.tcl' 'set ::clock_tree_built 1' 'read_db $$$$run_dir/final.odb' \
	  'read_sdc $(dir $(3))lodos_tu_$$*.sdc' 'read_spef $$$$run_dir/final.spef' 'write_sdc -no_timestamp $$@' \
	  | $$($(1)_ECO_RUN) CORNERS="slow fast" $(PNR) -exit /dev/stdin > $$(@D)/lodos_tu_$$*.log 2>&1 \
	  || { tail -n 20 $$(@D)/lodos_tu_$$*.log; exit 1; }

.PHONY: handoff-$(notdir $(1))
handoff-$(notdir $(1)): $(1)/lodos_tu/final.gds $(1)/lodos_tu/lodos_tu.lef $(foreach mode,func shift,$(1)/lodos_tu/handoff/lodos_tu_$(mode).sdc)
	@rm -rf $(BUILD)/handoff/$(notdir $(1)) && mkdir -p $(BUILD)/handoff/$(notdir $(1))/lodos_tu
	@cp $(1)/lodos_tu/final.gds $(BUILD)/handoff/$(notdir $(1))/lodos_tu/lodos_tu.gds
	@cp $(1)/lodos_tu/final.v $(BUILD)/handoff/$(notdir $(1))/lodos_tu/lodos_tu.v
	@cp $(1)/lodos_tu/final.spef $(BUILD)/handoff/$(notdir $(1))/lodos_tu/lodos_tu.spef
	@cp $(1)/lodos_tu/lodos_tu.lef $(1)/lodos_tu/lodos_tu_*.lib $(1)/lodos_tu/handoff/lodos_tu_*.sdc \
	  $(BUILD)/handoff/$(notdir $(1))/lodos_tu/
	@cp -r $(BUILD)/handoff/$(4)/lodos_slice $(BUILD)/handoff/$(notdir $(1))/lodos_slice
	@for level in lodos_tu lodos_slice; do \
	  echo "handoff: $(BUILD)/handoff/$(notdir $(1))/$$$$level: $$$$(ls $(BUILD)/handoff/$(notdir $(1))/$$$$level | tr '\n' ' ')"; \
	done
endef

$(eval $(call readback_handoff,$(READBACK_BUILD),$(LEAK_BUILD),constraints/lodos_tu_func.sdc,leak))
$(eval $(call readback_handoff,$(READBACK_1100_BUILD),$(GRADE_BUILD),constraints/grade_1100/lodos_tu_func.sdc,grade_1100))

# Nets that each ECO changed and the wire it added, and a run with the layouts swapped, whose missing nets must
# stop it
.PHONY: eco-wires eco-wires-damaged
eco-wires:
	$(PYTHON) flow/eco_wires.py --before $(LEAK_BUILD)/lodos_tu/final.def --after $(READBACK_BUILD)/lodos_tu/final.def
	$(PYTHON) flow/eco_wires.py --before $(GRADE_BUILD)/lodos_tu/final.def --after $(READBACK_1100_BUILD)/lodos_tu/final.def

eco-wires-damaged:
	@if $(PYTHON) flow/eco_wires.py --before $(READBACK_BUILD)/lodos_tu/final.def --after $(LEAK_BUILD)/lodos_tu/final.def; then \
	  echo "eco-wires-damaged: a layout that lost nets passed"; exit 1; \
	else echo "eco-wires-damaged: a layout that lost nets failed, as it must"; fi

# Cell census and worst sign-off paths of both readback tops
.PHONY: readback-census readback-paths
readback-census:
	@for build in $(READBACK_BUILD) $(READBACK_1100_BUILD); do \
	  $(PYTHON) flow/cell_census.py --lef $(LAYOUT_LEFS) $$build/lodos_slice/lodos_slice.lef --netlist $(LEAK_BUILD)/lodos_tu/synth.v \
	    --def $$build/lodos_tu/final.def --report $$build/lodos_tu/final.rpt --name "lodos_tu, $$build" || exit 1; \
	done

readback-paths:
	@for config in readback 1100_readback; do \
	  build=$(BUILD)/$$(echo $$config | sed 's/1100_readback/readback_1100/'); \
	  $(PYTHON) flow/worst_paths.py --name "lodos_tu_$$config, sign-off $(SIGNOFF_DIR)/lodos_tu_$$config/timing" \
	    --layout $$build/lodos_tu/final.def $(SIGNOFF_DIR)/lodos_tu_$$config/timing/*/SS/setup.rpt \
	    $(SIGNOFF_DIR)/lodos_tu_$$config/timing/*/FF/hold.rpt || exit 1; \
	done

# Layers on which each readback top's GDS differs from the top it was made from: metal and vias only
.PHONY: check-masks check-masks-damaged
MASK_DIFF = $(PYTHON) flow/mask_diff.py --metal-only

check-masks:
	@echo "check-masks: the readback tops against the tops they were made from, in parallel"
	@$(MASK_DIFF) --first $(LEAK_BUILD)/lodos_tu/final.gds --second $(READBACK_BUILD)/lodos_tu/final.gds --top lodos_tu \
	  > $(READBACK_BUILD)/masks.log 2>&1 & first=$$!; \
	$(MASK_DIFF) --first $(GRADE_BUILD)/lodos_tu/final.gds --second $(READBACK_1100_BUILD)/lodos_tu/final.gds \
	  --top lodos_tu > $(READBACK_1100_BUILD)/masks.log 2>&1; second=$$?; wait $$first; status=$$?; \
	cat $(READBACK_BUILD)/masks.log $(READBACK_1100_BUILD)/masks.log; test $$status -eq 0 -a $$second -eq 0

# Show that the comparison fails on a change of cells: the base slice against the final revision's, with spares
check-masks-damaged:
	@if $(MASK_DIFF) --first $(BUILD)/lodos_slice/final.gds --second $(LEAK_BUILD)/lodos_slice/final.gds --top lodos_slice \
	    > $(READBACK_BUILD)/masks_damaged.log 2>&1; then \
	  tail -n 3 $(READBACK_BUILD)/masks_damaged.log; echo "check-masks-damaged: a change of cells passed"; exit 1; \
	fi
	@grep -E "not a metal|FAILED" $(READBACK_BUILD)/masks_damaged.log | tail -n 4
	@echo "check-masks-damaged: a change of cells failed, as it must"

# Worst setup path of the settings into the capture registers in each readback top, on the sign-off's parasitics
# at SS
.PHONY: readback-settings-paths
readback-settings-paths:
	@for config in readback 1100_readback; do \
	  build=$(BUILD)/$$(echo $$config | sed 's/1100_readback/readback_1100/'); \
	  sdc=$$(if [ $$config = readback ]; then echo constraints; else echo constraints/grade_1100; fi)/lodos_tu_func.sdc; \
	  LEVEL=lodos_tu RUN_DIR=$$build/lodos_tu PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$$sdc PNR_HOOKS=$(PNR_HOOKS) \
	    CORNERS=slow PATH_SIDE=max PATH_DATABASE=$$build/lodos_tu/final.odb \
	    PATH_SPEF=$(SIGNOFF_DIR)/lodos_tu_$$config/parasitics/SS.spef PATH_FROM='u_config.*/CLK' \
	    PATH_TO='u_east_merge.capture_data*/D' $(PNR) -exit flow/path_between.tcl > $$build/settings_paths.log 2>&1 \
	    || { tail -n 5 $$build/settings_paths.log; exit 1; }; \
	  echo "lodos_tu_$$config: $$(grep '^path:' $$build/settings_paths.log)"; \
	done
