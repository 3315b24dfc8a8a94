# ============================================================================
# ECO 1 on the routed top of release 1.0
# ============================================================================

# The frozen design's RTL and bench stay as they are. The ECO's changes are
# patches in eco/, applied here to a copy of the sources, and the patched RTL
# is synthesized with the release's settings into the netlist that the ECO's
# equivalence check reads. The bench's runs come from a patched copy of the
# design description, whose paths are turned to the copies.
E_DIR     := $(BUILD)/flow/selenge_idx_eco1
E_SRC     := $(E_DIR)/src
E_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
E_BENCH   := tb/selenge_idx_score_model.sv tb/selenge_idx_tb.sv
E_RTL     := $(addprefix $(E_SRC)/,$(T_RTL))

$(E_SRC)/.patched: $(T_RTL) $(P_RTL) $(E_BENCH) $(E_PATCHES) designs/selenge_idx.json
	@rm -rf $(E_SRC) && mkdir -p $(E_SRC)
	@cp --parents $(sort $(T_RTL) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(E_SRC)/
	@for patch in $(E_PATCHES); do \
		echo "eco1: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(E_SRC) < $$patch; done
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		p = lambda f: sys.argv[2] + "/" + f if not f.startswith("tests/") else f; \
		d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[2] + "/selenge_idx.json", "w"), indent=2)' $(E_SRC)/designs/selenge_idx.json $(E_SRC)
	@touch $@

.PHONY: eco1-sources
eco1-sources: $(E_SRC)/.patched

# The patched RTL, synthesized as the release's top was
$(E_DIR)/1_synth.v: $(E_SRC)/.patched $(T_SDC) $(TOOLS_DIR)/synth.tcl $(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition.lef
	@mkdir -p $(@D)
	@echo "1_synth: selenge_idx, ECO 1"
	@$(synth_env) SYNTH_LIBS="$(T_LIBS)" SYNTH_LEFS="$(T_LEFS)" DESIGN=selenge_idx \
		RTL_FILES="$(E_RTL)" SDC=$(T_SDC) NETLIST=$@ CELL_COUNT=$(E_DIR)/1_synth.count \
		$(SYNTH_CMD) > $(E_DIR)/1_synth.log 2>&1 || (tail -20 $(E_DIR)/1_synth.log; exit 1)
	@head -2 $(E_DIR)/1_synth.count

.PHONY: synth-selenge_idx_eco1
synth-selenge_idx_eco1: $(E_DIR)/1_synth.v
