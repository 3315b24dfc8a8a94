# ============================================================================
# ECO 2 on the routed base top of release 1.4
# ============================================================================

# The grade's sources (release 1.3's RTL and bench with their patches) take
# ECO 2's patches (eco/eco2_*.patch, in the order of their names). The
# level descriptions at the grade's period and at 1.0 ns are made as the
# grade makes its own.
X_DIR         := $(BUILD)/flow/selenge_idx_eco2
X_SRC         := $(X_DIR)/src
X_PATCHES     := $(E_PATCHES) $(G_BENCH_PATCH) $(sort $(wildcard eco/eco2_*.patch))
X_RTL         := $(addprefix $(X_SRC)/,$(T_RTL_FROZEN))

$(X_SRC)/.patched: $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH) $(X_PATCHES) \
		designs/selenge_idx.json designs/score_partition.json scripts/grade_design.py
	@rm -rf $(X_SRC) && mkdir -p $(X_SRC)
	@cp --parents $(sort $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(X_SRC)/
	@for patch in $(X_PATCHES); do \
		echo "eco2: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(X_SRC) < $$patch; done
	@for run in $(G_BENCH_RUNS); do \
		level=$${run%_*}; period=$${run##*_}; \
		$(PYTHON) scripts/grade_design.py --top $(X_SRC)/designs/selenge_idx.json --level designs/$$level.json \
			--sources $(X_SRC) --period-ps $${period%ps} --output $(X_SRC)/$$run.json; done
	@touch $@

.PHONY: eco2-sources
eco2-sources: $(X_SRC)/.patched

# The rest needs release 1.4's folders (RELEASE=1.4)
ifeq ($(BASE),r14)

# The patched RTL, synthesized as the base's top was; equivalence reads it
$(X_DIR)/1_synth.v: $(X_SRC)/.patched $(T_SDC) $(TOOLS_DIR)/synth.tcl $(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition.lef
	@mkdir -p $(@D)
	@echo "1_synth: selenge_idx, ECO 2"
	@$(synth_env) SYNTH_LIBS="$(T_LIBS)" SYNTH_LEFS="$(T_LEFS)" DESIGN=selenge_idx \
		RTL_FILES="$(X_RTL)" SDC=$(T_SDC) NETLIST=$@ CELL_COUNT=$(X_DIR)/1_synth.count \
		$(SYNTH_CMD) > $(X_DIR)/1_synth.log 2>&1 || (tail -20 $(X_DIR)/1_synth.log; exit 1)
	@head -2 $(X_DIR)/1_synth.count

# ---------------------------------------------------------------- The ECO stage

# The routed base top takes the new enable on two spare cells in place. The
# first session makes the edits and hands over a DEF in which the touched
# nets have no wires; the second routes them with every other wire held; the
# routed nets are then spliced into the base's DEF, so that no other net's
# wires can differ, and that DEF becomes the stage's database.
eco2_env = $(top_closing_env) STAGE_DIR=$(X_DIR) ECO_START=$(T_DIR)/9_threshold.odb

$(X_DIR)/11_eco_edit.def $(X_DIR)/11_eco.nets &: $(T_DIR)/9_threshold.odb flow/selenge_idx/eco2.tcl
	$(call run_stage,11_eco_edit,flow/selenge_idx/eco2.tcl,$(eco2_env))
	@grep -h "^eco2: " $(X_DIR)/11_eco_edit.log

$(X_DIR)/11_eco_routed.def: $(X_DIR)/11_eco_edit.def $(X_DIR)/11_eco.nets flow/selenge_idx/eco2_route.tcl
	$(call run_stage,11_eco_route,flow/selenge_idx/eco2_route.tcl,$(eco2_env))
	@grep -h "^eco2_route: " $(X_DIR)/11_eco_route.log

$(X_DIR)/11_eco.def: $(T_DIR)/9_threshold.def $(X_DIR)/11_eco_routed.def $(X_DIR)/11_eco.nets scripts/def_splice.py
	@$(PYTHON) scripts/def_splice.py --base $(T_DIR)/9_threshold.def --routed $(X_DIR)/11_eco_routed.def \
		--nets $(X_DIR)/11_eco.nets --output $@

$(X_DIR)/11_eco.odb $(X_DIR)/11_eco.v &: $(X_DIR)/11_eco.def flow/selenge_idx/eco2_database.tcl
	$(call run_stage,11_eco,flow/selenge_idx/eco2_database.tcl,$(eco2_env))

$(X_DIR)/11_eco.spef: $(X_DIR)/11_eco.def flow/extract.tcl
	$(call run_extract,11_extract,$(top_env) STAGE_DIR=$(X_DIR) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(X_DIR)/reports/11_eco.%.endpoints.rpt: $(X_DIR)/11_eco.odb $(X_DIR)/11_eco.spef flow/route_timing.tcl
	$(call run_stage,11_timing_$*,flow/route_timing.tcl,$(eco2_env) TIMING_STAGE=11_eco TIMING_CORNER=$*)

X_TIMING := $(X_DIR)/reports/11_eco.ss.endpoints.rpt $(X_DIR)/reports/11_eco.ff.endpoints.rpt

$(X_DIR)/12_final.gds: $(X_DIR)/11_eco.def $(P_GDS) scripts/def_to_gds.py
	@echo "12_final: GDS, ECO 2"
	@$(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(T_LEFS) --cells $(GDS_CELLS) --blocks $(P_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(X_DIR)/12_final.log 2>&1 || (tail -20 $(X_DIR)/12_final.log; exit 1)
	@tail -2 $(X_DIR)/12_final.log

.PHONY: eco-selenge_idx_eco2 gds-selenge_idx_eco2 signoff-selenge_idx_eco2
eco-selenge_idx_eco2: $(X_DIR)/11_eco.odb $(X_TIMING)
gds-selenge_idx_eco2: $(X_DIR)/12_final.gds $(X_TIMING)

# The ECO's whole run needs the partition's verdict, not the base top's, so
# the two top runs may go side by side
signoff-selenge_idx_eco2: signoff-score_partition $(X_DIR)/1_synth.v $(X_DIR)/12_final.gds $(X_TIMING) $(X_SRC)/.patched
	@mkdir -p $(CHECK_DIR)
	@$(call signoff_whole,selenge_idx_eco2)

endif

include make/eco2_bench.mk
