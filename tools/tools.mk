# Tool command lines

# Threads for every tool run
THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# Reference netlist for the equivalence check
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

# Placement and routing
PNR := laypnr -threads $(THREADS) -no_splash

# Procedures that the layout scripts call where the router has a command of its own
PNR_HOOKS := tools/hooks.tcl

# Simulation
SIM := poppy sim

# Equivalence check
EQUIV := eqcheck
EQUIV_WALL_S := 900

# Equivalence job for a netlist with stitched scan
# $(1) reference, $(2) netlist, $(3) top, $(4) stages folder, $(5) report
define equiv_job
input_paths:
  - ['$(1)', '$(1).boxes']
  - ['$(2)', '$(1).boxes']
verilog_design1_top: '$(3)'
verilog_design2_top: '$(3)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$(4)']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: '$(5)'
endef

# Stop at once on a tool that is missing
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: all four tools found"

empty :=
space := $(empty) $(empty)
comma := ,

# Simulator command of the project's check scripts, which fill in {files} and {top}
SIM_CHECK = $(SIM) -f {files} --top {top}

# Synthesis restricted to the spare masters, which maps an ECO patch onto them
ECO_MAP := tools/eco_map.sh
ECO_MAP_FILES := tools/eco_map.sh tools/eco_map.tcl

# Proof that an ECO's patched netlist equals the new netlist, register by register
ECO_PROVE = tools/eco_prove.py --checker '$(EQUIV)' --threads $(THREADS) --wall-s $(EQUIV_WALL_S)
ECO_PROVE_FILES := tools/eco_prove.py

# Sequential proof of a mutant against the design, from reset
MUTANT_WALL_S := 600
MUTANT_PROVE = python3 tools/mutant_prove.py --checker '$(EQUIV)' --synth '$(SYNTH)' --threads $(THREADS) \
  --wall-s $(MUTANT_WALL_S)
MUTANT_PROVE_FILES := tools/mutant_prove.py tools/mutant_synth.tcl
