# Tools of the flow and how make calls them

SYNTH := gatesyn
PNR   := laypnr

# Synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_CMD = $(SYNTH) $(TOOLS_DIR)/synth.tcl

# One layout stage: a fresh session that runs one script of flow/ and exits
PNR_CMD = $(PNR) -no_splash -exit -threads $(THREADS)

# Versions for the run records
TOOL_VERSIONS = $(SYNTH) --version && $(PNR) --version
