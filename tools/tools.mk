# Tools of the flow and how make calls them

SYNTH := gatesyn
PNR   := laypnr

# Synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_CMD = $(SYNTH) $(TOOLS_DIR)/synth.tcl

# One layout stage: a fresh session that runs one script of flow/ and exits
PNR_CMD = $(PNR) -no_splash -exit -threads $(THREADS)

# laypnr's own options for the stages' shared procedures (flow/common.tcl)
export FLOW_HOOKS := $(abspath $(TOOLS_DIR)/flow_hooks.tcl)

# Extraction of a routed DEF by OpenROAD's extractor, which sign-off uses:
# laypnr's own extract_parasitics has its own engine, and on the routed top
# it gave long upper-layer nets 10 to 16% less capacitance than sign-off's
# (log excerpt in README.rst)
EXTRACT_CMD = openroad -no_splash -exit -threads $(THREADS)

# Equivalence of a layout netlist with the RTL: reference by the synthesis
# tool, proof by eqcheck, settings from the environment (tools/equiv.sh)
EQUIV     := eqcheck
EQUIV_CMD = $(TOOLS_DIR)/equiv.sh

# CI asks for the equivalence check (ci-equivalence) by the checker's name
CI_EQUIV_TARGET := ci-eqcheck

# Versions for the run records
TOOL_VERSIONS = $(SYNTH) --version && $(PNR) --version && $(EQUIV) --version

# Every tool that the flow and the unit benches call must be on the path
SIM := poppy
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
SCAN_SIM = $(TOOLS_DIR)/scan_shift_sim.sh
RESET_X_SIM = $(TOOLS_DIR)/reset_x_sim.sh
