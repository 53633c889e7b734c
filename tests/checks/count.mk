# Update count checks: deposits on the RTL and the netlists, and the wrap through the pins

# The count's builds read this file too, and must not define its rules again
ifndef LEAK_REVISION

COUNT_CHECKS = $(CHECKS_BUILD)/count
COUNT_CHECK_VIEWS = $(CHECK_VIEWS)

# The count's register in the synthesized netlist, named after the RTL register
COUNT_SYNTH_PATTERN := u_east_merge\.update_count\[(\d+)\]\$$_[A-Z0-9_]+

# Netlist runs: the top's netlist, the ECO record of its count flops, and the slice's netlist
# The synthesized top takes the slice's RTL, and each routed top the routed slice of its grade.
COUNT_NETLIST_1000 ?= $(COUNT_BUILD)/lodos_tu/final.v
COUNT_FLOPS_1000 ?= $(COUNT_BUILD)/lodos_tu/count_flops.txt
COUNT_SLICE_1000 ?= $(LEAK_BUILD)/lodos_slice/final.v
COUNT_NETLIST_1100 ?= $(COUNT_1100_BUILD)/lodos_tu/final.v
COUNT_FLOPS_1100 ?= $(COUNT_1100_BUILD)/lodos_tu/count_flops.txt
COUNT_SLICE_1100 ?= $(GRADE_BUILD)/lodos_slice/final.v

COUNT_DEPOSIT = $(CHECK_PYTHON) tests/checks/count_deposit.py --views $(COUNT_CHECK_VIEWS) --sim '$(SIM_CHECK)'
count_deposit_rtl = $(COUNT_DEPOSIT) --rtl $(COUNT_TOP_RTL)
count_deposit_synth = $(COUNT_DEPOSIT) --netlist $(COUNT_BUILD)/lodos_tu/synth.v --flops $(COUNT_CHECKS)/synth_flops.txt \
  --slice $(COUNT_SLICE_RTL) --package $(COUNT_RTL_DIR)/lodos_pkg.sv --liberty $(CHECK_LIBS)
count_deposit_routed = $(COUNT_DEPOSIT) --netlist $(COUNT_NETLIST_$(1)) --flops $(COUNT_FLOPS_$(1)) \
  --slice $(COUNT_SLICE_$(1)) --package $(COUNT_RTL_DIR)/lodos_pkg.sv --liberty $(CHECK_LIBS)
COUNT_WRAP = $(CHECK_PYTHON) tests/checks/count_wrap.py --rtl $(COUNT_TOP_RTL) --views $(COUNT_CHECK_VIEWS) --sim '$(SIM_CHECK)'

.PHONY: check-count-deposit check-count-deposit-rtl check-count-deposit-synth check-count-deposit-1000 \
        check-count-deposit-1100 check-count-deposit-damaged check-count-wrap check-count-wrap-damaged

# Deposit 2^i - 1 for bits 1 to 16 and run a slot across each, on the RTL register, the synthesized flops and
# the flops of both routed count tops
check-count-deposit: check-count-deposit-rtl check-count-deposit-synth check-count-deposit-1000 check-count-deposit-1100

check-count-deposit-rtl: $(COUNT_BUILD)/rtl.done
	@echo "check-count-deposit-rtl: the count register of $(COUNT_RTL_DIR)"
	@$(count_deposit_rtl) --out $(COUNT_CHECKS)/deposit_rtl

# The synthesized netlist has no ECO record, so its flops are found by name, and the run stops on other than 16
check-count-deposit-synth: count-synth
	@echo "check-count-deposit-synth: the count flops of $(COUNT_BUILD)/lodos_tu/synth.v"
	@mkdir -p $(COUNT_CHECKS)
	@$(count_deposit_synth) --write-flops '$(COUNT_SYNTH_PATTERN)' --out $(COUNT_CHECKS)/deposit_synth

# The flops that the ECO record names in each routed count top
check-count-deposit-1000 check-count-deposit-1100: check-count-deposit-%: $(COUNT_BUILD)/rtl.done
	@echo "$@: the count flops of $(COUNT_NETLIST_$*) named in $(COUNT_FLOPS_$*)"
	@$(call count_deposit_routed,$*) --out $(COUNT_CHECKS)/deposit_$*

# A flops file that names a missing instance, and deposits that trade bits 3 and 4, on the synthesized netlist
# and on the RTL; each must fail for its damage
check-count-deposit-damaged: count-synth
	@mkdir -p $(COUNT_CHECKS)
	@$(count_deposit_synth) --write-flops '$(COUNT_SYNTH_PATTERN)' --out $(COUNT_CHECKS)/deposit_synth > /dev/null 2>&1 \
	  || { echo "$@: the undamaged synthesized netlist failed first"; exit 1; }
	$(call damaged,$(count_deposit_synth),missing --out $(COUNT_CHECKS)/damaged_missing,$(COUNT_CHECKS)/damaged_missing,\
	  FAIL the bench did not start .*_missing)
	$(call damaged,$(count_deposit_synth),swap --out $(COUNT_CHECKS)/damaged_swap,$(COUNT_CHECKS)/damaged_swap,\
	  FAIL bit 4$(comma) deposit of 000f: count 0017)
	$(call damaged,$(count_deposit_rtl),swap --out $(COUNT_CHECKS)/damaged_rtl_swap,$(COUNT_CHECKS)/damaged_rtl_swap,\
	  FAIL bit 4$(comma) deposit of 000f: count 0017)

# 65,537 update slots through the pins alone, about 6.3 million cycles, read at 2^i - 1 and 2^i for every bit
check-count-wrap: $(COUNT_BUILD)/rtl.done
	@echo "check-count-wrap: the count RTL across the wrap, through the pins"
	@$(COUNT_WRAP) --out $(COUNT_CHECKS)/wrap

# A copy whose responses never show count bit 3, over 20 slots
check-count-wrap-damaged: $(COUNT_BUILD)/rtl.done
	@mkdir -p $(COUNT_CHECKS)
	$(call damaged,$(COUNT_WRAP) --slots 20,--out $(COUNT_CHECKS)/wrap_damaged,$(COUNT_CHECKS)/wrap_damaged,\
	  FAIL slot 8: count 0000 after 8 slots)

endif
