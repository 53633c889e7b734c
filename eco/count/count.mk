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

# Count tops: the ECO stage on each grade's routed readback top
# $(1) is the count build, $(2) the readback build it starts from, $(3) the grade's build with the slices,
# $(4) the top's constraints, $(5) the grade's settings
COUNT_NETLIST := $(COUNT_BUILD)/lodos_tu/synth.v
COUNT_FLOPS := eco/count/flops.txt

# Wire that a spare may add to its patch cell's shortest connection. The decode's cells find free spares only
# outside the groups that the readback filled beside the capture registers, about 36 um away.
COUNT_REACH_UM := 180

# Wire that a layout driver may drive with the patch's branch added. The capture registers' outputs in the
# grade's layout already run 40 to 50 um, so 80 um left no free gate for the decode there. Slew on these nets
# is for the sign-off to judge.
COUNT_SOURCE_UM := 120

# Wire that a spare of drive x1 may drive, loads included. Liberty's INVx1 and AO21x1 reach the sign-off's 320 ps
# of slew at SS at about 27 fF, which the strip's wire and a few loads fill in about 130 um. At the stage's 160 um an
# AO21x1 drove six loads over 156 um, at 32 fF and 404 ps in the estimate before routing.
COUNT_DRIVE_UM := 130

# Areas that the mapper minimizes, ranked by how many of each function the east strip has free after the
# readback: 147 AND-OR gates, 45 inverters, 24 exclusive-OR and OR-AND gates, 21 NOR and 19 NAND gates. At the
# cells' own areas the mapper built the count from 36 NOR gates and 4 exclusive-OR gates, which the strip can't
# give. An AND-OR gate with B tied low serves as a two-input AND, and keeps B on its group's tie cell.
COUNT_MAPPING_AREAS := AO21x1=2 AND2x1=1.2 XOR2x2=1 OA21x2=3 INVx1=3 INVx3=3 BUFx2=1 BUFx4=1 NAND2x1=5 NOR2x1=5
COUNT_MAPPING_LIBS = $(foreach family,AO INVBUF SIMPLE OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_LVT_SS_nldm_2*.lib*))
COUNT_TIED := AND2x1_ASAP7_75t_L=AO21x1_ASAP7_75t_L:B=0

# Map the patch for depth as well: for the fewest cells the mapper rippled the carry, 21 stages to bit 15,
# which the estimate before routing put 503 ps short at 1,000 ps. 450 ps holds the logic to about 270 ps
# between the flops' outputs and inputs, by the mapper's own wire estimate, and leaves the rest of the cycle to
# the strip's longer wires and their buffers.
COUNT_MAP_PERIOD_PS := 450

# The clear comes from the top's reset register through its long tree, and the estimate before routing found
# the count's flops short by up to 24 ps on that path alone when the mapper took it as early as the others.
# Mapped as arriving 280 ps late, it enters each flop's D through the last gate.
COUNT_LATE := u_reset\.reset_n=280

$(eval $(call hashed,$(COUNT_BUILD)/mapping.sha,flow/spare_liberty.py eco/count/count.mk))
$(COUNT_BUILD)/mapping/done: $(COUNT_BUILD)/mapping.sha
	@rm -rf $(@D)
	python3 flow/spare_liberty.py --lib $(COUNT_MAPPING_LIBS) --out $(@D) \
	  $(foreach item,$(filter-out AND2x1=%,$(COUNT_MAPPING_AREAS)),--cell $(subst =,_ASAP7_75t_L=,$(item))) \
	  --tied $(COUNT_TIED):$(patsubst AND2x1=%,%,$(filter AND2x1=%,$(COUNT_MAPPING_AREAS)))
	@touch $@

define count_top
$(1)/lodos_slice:
	@mkdir -p $(1)
	ln -sfn ../$(notdir $(3))/lodos_slice $$@

$(call hashed,$(1)/lodos_tu/patch.sha,$(COUNT_NETLIST) $(2)/lodos_tu/final.v $(2)/lodos_tu/final.def $(3)/lodos_slice/lodos_slice_slow.lib \
  $(COUNT_FLOPS) flow/eco_patch.py $(ECO_PATCH_FILES) flow/spare_liberty.py eco/count/count.mk)
$(1)/lodos_tu/patch.json: $(1)/lodos_tu/patch.sha $(COUNT_BUILD)/mapping/done
	@echo "eco: patch of $(1)/lodos_tu from $(COUNT_NETLIST), on the readback top $(2)/lodos_tu"
	@rm -rf $(1)/lodos_tu/eco_patch && mkdir -p $(1)/lodos_tu/eco_patch
	$(PYTHON) flow/eco_patch.py --layout $(2)/lodos_tu/final.v --new $(COUNT_NETLIST) --bind $(COUNT_FLOPS) \
	  --def $(2)/lodos_tu/final.def --mapping-liberty $(COUNT_BUILD)/mapping/spares_*.lib --tied $(COUNT_TIED) \
	  --map-period-ps $(COUNT_MAP_PERIOD_PS) --late '$(COUNT_LATE)' \
	  --masters $(subst $(space),$(comma),$(SPARE_MASTERS)) --liberty $(3)/lodos_slice/lodos_slice_slow.lib \
	  --mapper $(ECO_MAP) --prover "$(ECO_PROVE)" --out $(1)/lodos_tu/eco_patch > $(1)/lodos_tu/eco_patch.log 2>&1 \
	  || { tail -n 20 $(1)/lodos_tu/eco_patch.log; exit 1; }
	@grep -E "bind:|differing|patch:|cells" $(1)/lodos_tu/eco_patch.log | tail -n 6
	@cp $(1)/lodos_tu/eco_patch/patch.json $$@

# The count's flops as the ECO record names them, one line a bit
$(1)/lodos_tu/count_flops.txt: $(1)/lodos_tu/patch.json $(COUNT_FLOPS)
	@python3 -c 'import json, sys; bound = {item["flop"] for item in json.load(open(sys.argv[1]))["bindings"]}; \
	  rows = [line.split() for line in open(sys.argv[2]) if line.split() and not line.startswith("#")]; \
	  missing = [row[2] for row in rows if row[2] not in bound]; \
	  missing and sys.exit("count: the ECO record lacks %s" % ", ".join(missing)); \
	  open(sys.argv[3], "w").write("".join("%s %s\n" % (row[0], row[2]) for row in rows))' $$< $(COUNT_FLOPS) $$@

$(call hashed,$(1)/lodos_tu/edits.sha,$(1)/lodos_tu/patch.json $(2)/lodos_tu/final.def flow/eco_assign.py eco/count/count.mk)
$(1)/lodos_tu/eco_edits.tcl: $(1)/lodos_tu/edits.sha
	$(PYTHON) flow/eco_assign.py --patch $(1)/lodos_tu/patch.json --def $(2)/lodos_tu/final.def --lef $(LAYOUT_LEFS) \
	  $(3)/lodos_slice/lodos_slice.lef --reach-um $(COUNT_REACH_UM) --source-um $(COUNT_SOURCE_UM) --drive-um $(COUNT_DRIVE_UM) --gather --tcl $$@.new --report $(1)/lodos_tu/spares_used.rpt
	@mv $$@.new $$@

$(1)_ECO_RUN = LEVEL=lodos_tu RUN_DIR=$(1)/lodos_tu PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(COUNT_NETLIST) SDC=$(4) REVISION_SETTINGS=flow/final_lodos_tu.tcl GRADE_SETTINGS=$(5) PNR_HOOKS=$(PNR_HOOKS) \
  ECO_START=$(2)/lodos_tu/final.odb

# Setup of the patch's paths from the mapped places; the patch is routed only when it passes
$(1)/lodos_tu/estimate.rpt: $(1)/lodos_tu/eco_edits.tcl flow/eco_estimate.tcl | $(1)/lodos_slice
	@echo "eco: setup of $(1)/lodos_tu's patch before routing"
	@$$($(1)_ECO_RUN) $(PNR) -exit flow/eco_estimate.tcl > $$@.log 2>&1 || { grep "estimate:" $$@.log | tail -n 5; \
	  tail -n 5 $$@.log; exit 1; }
	@grep "^estimate: .* endpoints" $$@.log
	@mv $$@.log $$@

$(call hashed,$(1)/lodos_tu/14_eco.sha,$(1)/lodos_tu/eco_edits.tcl $(2)/lodos_tu/final.odb $(2)/lodos_tu/scan_chains.txt \
  flow/eco_spares.tcl flow/setup.tcl \
  flow/lodos_tu.tcl flow/final_lodos_tu.tcl $(5) $(PNR_HOOKS) $(dir $(4))lodos_tu_*.sdc $(3)/lodos_slice/lodos_slice.lef)
# The ECO keeps the chains, so their list is the start's
# Neither top is routed until the estimates of both grades pass
$(1)/lodos_tu/14_eco.odb: $(1)/lodos_tu/14_eco.sha $(COUNT_BUILD)/lodos_tu/estimate.rpt \
  $(COUNT_1100_BUILD)/lodos_tu/estimate.rpt | $(1)/lodos_slice
	@echo "eco: spares of $(2)/lodos_tu rewired into $(1)/lodos_tu"
	@$$($(1)_ECO_RUN) $(PNR) flow/eco_spares.tcl > $(1)/lodos_tu/eco_spares.log 2>&1 \
	  || { tail -n 30 $(1)/lodos_tu/eco_spares.log; exit 1; }
	@grep "^eco:" $(1)/lodos_tu/eco_spares.log
	@cp $(2)/lodos_tu/scan_chains.txt $(1)/lodos_tu/scan_chains.txt

$(call hashed,$(1)/lodos_tu/final.sha,$(1)/lodos_tu/14_eco.odb flow/final.tcl flow/setup.tcl flow/lodos_tu.tcl flow/final_lodos_tu.tcl $(5) \
  $(dir $(4))lodos_tu_*.sdc)
$(1)/lodos_tu/final.odb: $(1)/lodos_tu/final.sha
	@$$($(1)_ECO_RUN) $(PNR) flow/final.tcl > $(1)/lodos_tu/final.log 2>&1 || { tail -n 30 $(1)/lodos_tu/final.log; exit 1; }
$(1)/lodos_tu/final.def $(1)/lodos_tu/final.v $(1)/lodos_tu/final.spef: $(1)/lodos_tu/final.odb

$(call hashed,$(1)/lodos_tu/gds.sha,$(1)/lodos_tu/final.def flow/merge_gds.py $(3)/lodos_slice/lodos_slice.lef \
  $(3)/lodos_slice/final.gds)
$(1)/lodos_tu/final.gds: $(1)/lodos_tu/gds.sha
	$(call merge_gds,$(1)/lodos_tu,lodos_tu,$(3)/lodos_slice/lodos_slice.lef,$(3)/lodos_slice/final.gds)
endef

$(eval $(call count_top,$(COUNT_BUILD),$(READBACK_BUILD),$(LEAK_BUILD),constraints/lodos_tu_func.sdc,))
$(eval $(call count_top,$(COUNT_1100_BUILD),$(READBACK_1100_BUILD),$(GRADE_BUILD),constraints/grade_1100/lodos_tu_func.sdc,flow/grade_1100_lodos_tu.tcl))

# Driver, length and slow-corner slew of every net that each count ECO touched, on the sign-off's parasitics,
# and the worst setup and hold paths into the count's flops
.PHONY: count-nets count-paths
count-nets:
	@for config in count 1100_count; do \
	  build=$(BUILD)/$$(echo $$config | sed 's/1100_count/count_1100/'); \
	  sdc=$$(if [ $$config = count ]; then echo constraints; else echo constraints/grade_1100; fi)/lodos_tu_func.sdc; \
	  LEVEL=lodos_tu RUN_DIR=$$build/lodos_tu PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$$sdc PNR_HOOKS=$(PNR_HOOKS) \
	    NETS_SPEF=$(SIGNOFF_DIR)/lodos_tu_$$config/parasitics/SS.spef $(PNR) -exit flow/eco_nets.tcl \
	    > $$build/lodos_tu/nets.log 2>&1 || { tail -n 5 $$build/lodos_tu/nets.log; exit 1; }; \
	  echo "lodos_tu_$$config:"; grep "^nets:" $$build/lodos_tu/nets.log; \
	done

count-paths:
	@for config in count 1100_count; do \
	  build=$(BUILD)/$$(echo $$config | sed 's/1100_count/count_1100/'); \
	  sdc=$$(if [ $$config = count ]; then echo constraints; else echo constraints/grade_1100; fi)/lodos_tu_func.sdc; \
	  for side in max:slow:SS min:fast:FF; do \
	    LEVEL=lodos_tu RUN_DIR=$$build/lodos_tu PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC=$$sdc PNR_HOOKS=$(PNR_HOOKS) \
	      CORNERS=$$(echo $$side | cut -d: -f2) PATH_SIDE=$$(echo $$side | cut -d: -f1) PATH_DATABASE=$$build/lodos_tu/final.odb \
	      PATH_SPEF=$(SIGNOFF_DIR)/lodos_tu_$$config/parasitics/$$(echo $$side | cut -d: -f3).spef PATH_FROM='*/CLK' \
	      PATH_TO='spare_east*_0_SDFHx1/D' $(PNR) -exit flow/path_between.tcl > $$build/count_paths.log 2>&1 \
	      || { tail -n 5 $$build/count_paths.log; exit 1; }; \
	    echo "lodos_tu_$$config $$(echo $$side | cut -d: -f3): $$(grep '^path:' $$build/count_paths.log)"; \
	  done; \
	done

# Hand-off views of each count top, made as the readback tops' are
$(eval $(call readback_handoff,$(COUNT_BUILD),$(LEAK_BUILD),constraints/lodos_tu_func.sdc,leak))
$(eval $(call readback_handoff,$(COUNT_1100_BUILD),$(GRADE_BUILD),constraints/grade_1100/lodos_tu_func.sdc,grade_1100))

.PHONY: count-layout count-layout-1000 count-layout-1100
count-layout-1000: $(COUNT_BUILD)/lodos_tu/final.gds $(COUNT_BUILD)/lodos_tu/count_flops.txt
count-layout-1100: $(COUNT_1100_BUILD)/lodos_tu/final.gds $(COUNT_1100_BUILD)/lodos_tu/count_flops.txt

# The count netlist and the readback tops come first, each made by its own rules
count-layout: count-synth readback-layout
	$(MAKE) --no-print-directory count-layout-1000 count-layout-1100

endif
