# ============================================================================
# ECO 1 on the routed top of release 1.0
# ============================================================================

# The frozen design's RTL and bench stay as they are. The ECO's changes are
# patches in eco/, applied here to a copy of the sources, and the patched RTL
# is synthesized with the release's settings into the netlist that the ECO's
# equivalence check reads. The bench's runs come from a patched copy of the
# design description, whose paths are turned to the copies.
E_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
E_BENCH   := tb/selenge_idx_score_model.sv tb/selenge_idx_tb.sv
E_RTL     := $(addprefix $(E_SRC)/,$(T_RTL_FROZEN))

# Release 1.1 hands off the ECO's top; release 1.2 its own top
ifeq ($(RELEASE),1.0)
HANDOFF_TOP_DIR   ?= $(E_DIR)
HANDOFF_TOP_STAGE ?= 11_eco
HANDOFF_TOP_GDS   ?= $(E_DIR)/12_final.gds
endif

$(E_SRC)/.patched: $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH) $(E_PATCHES) designs/selenge_idx.json
	@rm -rf $(E_SRC) && mkdir -p $(E_SRC)
	@cp --parents $(sort $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(E_SRC)/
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

# ---------------------------------------------------------------- The ECO stage

# Endpoints whose function changed, and their new cones as database edits
$(E_DIR)/11_eco.edits.tcl: $(T_DIR)/1_synth.v $(E_DIR)/1_synth.v scripts/eco_cones.py
	@echo "11_eco: cones of the changed endpoints"
	@$(PYTHON) scripts/eco_cones.py --old $(T_DIR)/1_synth.v --new $(E_DIR)/1_synth.v --lef $(T_LEFS) \
		--lib $(T_LIBS) --tcl $@ --report $(E_DIR)/11_eco.cones.rpt --prefix eco1

# The routed and recovered top of release 1.0 takes the edits; setup and hold
# are repaired on the touched paths with the top's margins
eco_env = $(top_closing_env) STAGE_DIR=$(E_DIR) ECO_START=$(T_DIR)/9_threshold.odb \
	ECO_EDITS=$(E_DIR)/11_eco.edits.tcl

$(E_DIR)/11_eco.odb $(E_DIR)/11_eco.def $(E_DIR)/11_eco.v &: $(T_DIR)/9_threshold.odb $(E_DIR)/11_eco.edits.tcl \
		flow/selenge_idx/eco.tcl
	$(call run_stage,11_eco,flow/selenge_idx/eco.tcl,$(eco_env))
	@grep -h "^eco: " $(E_DIR)/11_eco.log

$(E_DIR)/11_eco.spef: $(E_DIR)/11_eco.def flow/extract.tcl
	$(call run_extract,11_extract,$(top_env) STAGE_DIR=$(E_DIR) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

# Timing of the ECO's top, one corner a session as sign-off times it
$(E_DIR)/reports/11_eco.%.endpoints.rpt: $(E_DIR)/11_eco.odb $(E_DIR)/11_eco.spef flow/route_timing.tcl
	$(call run_stage,11_timing_$*,flow/route_timing.tcl,$(eco_env) TIMING_STAGE=11_eco TIMING_CORNER=$*)

E_TIMING := $(E_DIR)/reports/11_eco.ss.endpoints.rpt $(E_DIR)/reports/11_eco.ff.endpoints.rpt

$(E_DIR)/12_final.gds: $(E_DIR)/11_eco.def $(P_GDS) scripts/def_to_gds.py
	@echo "12_final: GDS, ECO 1"
	@$(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(T_LEFS) --cells $(GDS_CELLS) --blocks $(P_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(E_DIR)/12_final.log 2>&1 || (tail -20 $(E_DIR)/12_final.log; exit 1)
	@tail -2 $(E_DIR)/12_final.log

.PHONY: eco-selenge_idx_eco1 gds-selenge_idx_eco1
eco-selenge_idx_eco1: $(E_DIR)/11_eco.odb $(E_TIMING)
gds-selenge_idx_eco1: $(E_DIR)/12_final.gds $(E_TIMING)

# ---------------------------------------------------------------- The start is release 1.0

# The files of release 1.0 that the ECO starts from or keeps, rebuilt from
# the frozen sources, against the checksums of the release run's build
# (eco/release_1.0.sha256, written by sha256sum in that build's flow folder)
.PHONY: check-release-1.0
check-release-1.0: $(T_DIR)/10_final.gds $(T_DIR)/9_threshold.def $(P_DIR)/10_final.gds views-score_partition
	@echo "check: release 1.0's top and partition rebuilt byte for byte"
	@cd $(BUILD)/flow && sha256sum --check --strict $(CURDIR)/eco/release_1.0.sha256 | sed 's/^/    /'
	@echo "PASS check-release-1.0: every file equals release 1.0's"

# The files of release 1.1, the ECO's top with its views, rebuilt from the
# same sources, against the checksums of its release run's build
# (eco/release_1.1.sha256, written by sha256sum in that build's flow folder)
.PHONY: check-release-1.1
check-release-1.1: $(E_DIR)/12_final.gds $(E_DIR)/11_eco.def $(E_DIR)/11_eco.v views-selenge_idx
	@echo "check: release 1.1's top rebuilt byte for byte"
	@cd $(BUILD)/flow && sha256sum --check --strict $(CURDIR)/eco/release_1.1.sha256 | sed 's/^/    /'
	@echo "PASS check-release-1.1: every file equals release 1.1's"

# The files of release 1.2 that the chip takes, both levels' netlists, DEF,
# GDS and views, against the checksums of a build of its release commit
# (eco/release_1.2.sha256, written by sha256sum in that build's flow folder).
# The SPEF files are left out because their header carries the time of
# extraction. Only release 1.2's own settings build these files, so any
# other RELEASE or a GRADE fails here rather than check stale folders.
.PHONY: check-release-1.2
ifeq ($(RELEASE)/$(GRADE),1.2/)
check-release-1.2: $(P_DIR)/1_synth.v $(P_DIR)/9_route.def $(P_DIR)/9_route.v $(P_DIR)/10_final.gds \
		views-score_partition $(T_DIR)/1_synth.v $(T_DIR)/9_threshold.def $(T_DIR)/9_threshold.v \
		$(T_DIR)/10_final.gds views-selenge_idx
	@echo "check: release 1.2's top and partition rebuilt byte for byte"
	@cd $(BUILD)/flow && sha256sum --check --strict $(CURDIR)/eco/release_1.2.sha256 | sed 's/^/    /' \
		|| { echo "CHECK FAILED: check-release-1.2: a file differs from release 1.2's or is missing"; false; }
	@echo "PASS check-release-1.2: every file equals release 1.2's"
else
check-release-1.2:
	@echo "CHECK FAILED: check-release-1.2 runs with RELEASE=1.2 and no GRADE, not RELEASE=$(RELEASE) GRADE=$(GRADE)"
	@false
endif

# ---------------------------------------------------------------- Own checks of the ECO's top

# The project's own checks of the routed top, run on the ECO's layout and
# the patched RTL: scan shift through every chain, control outputs known
# after reset, flat timing, the floorplan and chains, the targets and port
# clocks. Their results go to a folder of their own.
E_OWN_DIR := $(BUILD)/own_checks_eco1
eco_own_vars = OWN_DIR=$(E_OWN_DIR) T_ROUTED_V=$(E_DIR)/11_eco.v T_ROUTED_DEF=$(E_DIR)/11_eco.def \
	T_ROUTED_SPEF=$(E_DIR)/11_eco.spef TARGETS_STAGE_DIRS="$(P_DIR) $(T_DIR) $(E_DIR)"

E_OWN_CHECKS := scan-shift check-floorplan-selenge_idx flat-timing reset-x-check targets-check port-clocks

.PHONY: own-checks-eco1
own-checks-eco1: $(E_DIR)/11_eco.def $(E_DIR)/11_eco.v $(E_DIR)/11_eco.spef $(E_SRC)/.patched
	@$(MAKE) --no-print-directory -k BUILD=$(BUILD) THREADS=$(THREADS) $(eco_own_vars) \
		RESET_X_RTL="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E_SRC)/selenge_idx.json)" \
		$(E_OWN_CHECKS)

# ---------------------------------------------------------------- Sign-off of release 1.1

# The partition, then the ECO's top, each in a whole run; then the own checks
# of the partition and of the ECO's top, the hand-off's, and the rebuilt
# release 1.0 files against the release run's checksums
.PHONY: signoff-selenge_idx_eco1 own-checks-release
signoff-selenge_idx_eco1: signoff-score_partition $(E_DIR)/12_final.gds $(E_TIMING)
	@mkdir -p $(CHECK_DIR)
	@$(call signoff_whole,selenge_idx_eco1)

ifeq ($(RELEASE),1.0)
own-checks-release: own-checks-eco1 handoff-withdrawn readback-score_partition readback-selenge_idx check-release-1.0
endif

# ---------------------------------------------------------------- CI

# The patched bench on the patched RTL, as the frozen bench runs on the
# frozen RTL
.PHONY: bench-selenge_idx_eco1
bench-selenge_idx_eco1: $(E_SRC)/.patched
	@$(call signoff_only,selenge_idx_eco1,$(BENCH_CHECKS),bench)

test: bench-selenge_idx_eco1

# ---------------------------------------------------------------- README picture

# The pictures that the README shows, from the routed partition and the
# top of release 1.2 (with RELEASE=1.0, the ECO's top of release 1.1; with
# RELEASE=1.4, the top after ECO 2)
.PHONY: readme-picture
README_TOP_DEF := $(if $(filter 1.2,$(RELEASE)),$(T_DIR)/9_threshold.def,$(E_DIR)/11_eco.def)
ifeq ($(BASE),r14)
README_TOP_DEF := $(BUILD)/flow/selenge_idx_eco2/11_eco.def
endif

readme-picture: $(P_DIR)/9_route.def $(README_TOP_DEF) flow/picture.tcl
	@mkdir -p doc/images
	@$(partition_env) PICTURE_DEF=$(P_DIR)/9_route.def PICTURE=doc/images/score_partition.png PICTURE_RESOLUTION=0.3 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(P_DIR)/picture_readme.log 2>&1
	@$(top_env) PICTURE_DEF=$(README_TOP_DEF) PICTURE=doc/images/selenge_idx.png PICTURE_RESOLUTION=0.5 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(dir $(README_TOP_DEF))picture_readme.log 2>&1
