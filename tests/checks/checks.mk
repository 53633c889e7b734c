# Project checks beyond the sign-off

CHECKS_BUILD ?= $(BUILD)/checks
FINAL_BUILD ?= $(BUILD)/leak
SIGNOFF_BUILD ?= $(BUILD)/signoff
CHECK_PYTHON ?= python3

CHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
CHECK_VIEWS := views/ICGx1_ASAP7_75t_L.v views/fakeregfile_128x64.v
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD)/lodos_slice/lodos_slice.lef
CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Each level's final netlist where the sign-off has written one, else its placed netlist
check_netlist = $(or $(wildcard $(SIGNOFF_BUILD)/$(1)/layout/final.v),$(CHECKS_BUILD)/$(1)_placed.v)

$(CHECKS_BUILD)/%_placed.v: $(BUILD)/%/9_detail_place.odb
	@mkdir -p $(@D)
	echo 'write_verilog $@' | $(PNR) -db $< -exit /dev/stdin > $(@D)/$*_placed.log 2>&1 \
	  || { tail -20 $(@D)/$*_placed.log; exit 1; }

SCAN_SLICE = $(CHECK_PYTHON) tests/checks/scan_shift.py --top lodos_slice \
  --netlist $(call check_netlist,lodos_slice) --chains $(BUILD)/lodos_slice/scan_chains.txt \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
SCAN_TOP = $(CHECK_PYTHON) tests/checks/scan_shift.py --top lodos_tu \
  --netlist $(call check_netlist,lodos_tu) --chains $(BUILD)/lodos_tu/scan_chains.txt \
  --block $(call check_netlist,lodos_slice) $(BUILD)/lodos_slice/scan_chains.txt 0,4,8,12 \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
RESET_RTL = $(CHECK_PYTHON) tests/checks/reset_x.py --rtl $(TOP_RTL) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
RESET_NETLIST = $(CHECK_PYTHON) tests/checks/reset_x.py \
  --netlist $(call check_netlist,lodos_tu) $(call check_netlist,lodos_slice) \
  --liberty $(CHECK_LIBS) --views $(CHECK_VIEWS) --sim '$(SIM_CHECK)'
FLAT = $(CHECK_PYTHON) tests/checks/flat_timing.py --pnr '$(PNR)' --platform $(PLATFORM_DIR) \
  --build $(BUILD) --signoff-dir $(SIGNOFF_BUILD)
TARGETS = $(CHECK_PYTHON) tests/checks/targets.py --build $(BUILD) --final-build $(FINAL_BUILD) --lef $(CHECK_LEFS)
LATENCY = $(CHECK_PYTHON) tests/checks/latency_revisions.py --rtl $(TOP_RTL) --views $(CHECK_VIEWS) \
  --bench $(CHECK_BENCH) --sim '$(SIM_CHECK)'

CHECK_NETLISTS = $(call check_netlist,lodos_slice) $(call check_netlist,lodos_tu)

.PHONY: checks checks-damaged check-scan check-reset check-flat check-clocks check-targets check-latency \
        check-scan-damaged check-reset-damaged check-flat-damaged check-clocks-damaged check-targets-damaged \
        check-latency-damaged

# Scan shift through every chain of the slice, then of the top with its slices
check-scan: $(CHECK_NETLISTS)
	@$(SCAN_SLICE) --out $(CHECKS_BUILD)/scan/lodos_slice
	@$(SCAN_TOP) --out $(CHECKS_BUILD)/scan/lodos_tu

# Reset from X on the RTL and on the netlists
check-reset: $(CHECK_NETLISTS)
	@$(RESET_RTL) --out $(CHECKS_BUILD)/reset/rtl
	@$(RESET_NETLIST) --out $(CHECKS_BUILD)/reset/netlist

# Flat setup and hold, and flat clock arrival at the port registers
check-flat:
	@$(FLAT) --check slack --out $(CHECKS_BUILD)/flat/slack

check-clocks:
	@$(FLAT) --check clocks --out $(CHECKS_BUILD)/flat/clocks

# SLVT share, slice utilization and channels
check-targets:
	@$(TARGETS)

# Latency of the base and final revisions
check-latency:
	@$(LATENCY) --out $(CHECKS_BUILD)/latency/run

# Run every check, each on its own so that one failure hides no other
CHECK_STEPS := check-scan check-reset check-flat check-clocks check-targets check-latency

checks:
	@failed=0; \
	for step in $(CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "checks: $$step FAILED"; }; \
	done; \
	echo "checks: $$failed of $(words $(CHECK_STEPS)) failed"; \
	test $$failed -eq 0

# Show that each check fails on a damaged input
# Each damaged run must exit non-zero, and a damaged run that passes is the error.
define damaged
	@if $(1) --damage $(2) > $(3).log 2>&1; then \
	  tail -5 $(3).log; echo "$@: the damaged input passed"; exit 1; \
	else \
	  grep -h -E "damage:|FAIL" $(3).log | head -8; echo "$@: failed on the damaged input, as it must"; \
	fi
endef

check-scan-damaged: $(CHECK_NETLISTS)
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(SCAN_SLICE),--out $(CHECKS_BUILD)/damaged/scan,$(CHECKS_BUILD)/damaged/scan)

check-reset-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(RESET_RTL),--out $(CHECKS_BUILD)/damaged/reset,$(CHECKS_BUILD)/damaged/reset)

check-flat-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(FLAT) --check slack --modes func,--out $(CHECKS_BUILD)/damaged/flat,$(CHECKS_BUILD)/damaged/flat)

check-clocks-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(FLAT) --check clocks --modes func,--out $(CHECKS_BUILD)/damaged/clocks,$(CHECKS_BUILD)/damaged/clocks)

check-targets-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(TARGETS),,$(CHECKS_BUILD)/damaged/targets)

check-latency-damaged:
	@mkdir -p $(CHECKS_BUILD)/damaged
	$(call damaged,$(LATENCY),--out $(CHECKS_BUILD)/damaged/latency,$(CHECKS_BUILD)/damaged/latency)

checks-damaged: $(addsuffix -damaged,$(CHECK_STEPS))
