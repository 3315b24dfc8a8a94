# ============================================================================
# Hand-off views of both levels for chip integration
# ============================================================================

# Every file comes from the signed-off databases of the flow: the routed
# partition (9_route) and the recovered top (9_threshold). The top's stage
# and its folder can be named, so that a top after an ECO (a database with
# the same files under another stage's name) is handed off the same way.
# Release 1.4 hands off the top after ECO 2
ifeq ($(BASE),r14)
HANDOFF_TOP_DIR   ?= $(BUILD)/flow/selenge_idx_eco2
HANDOFF_TOP_STAGE ?= 11_eco
HANDOFF_TOP_GDS   ?= $(HANDOFF_TOP_DIR)/12_final.gds
endif
HANDOFF_TOP_DIR   ?= $(T_DIR)
HANDOFF_TOP_STAGE ?= 9_threshold
HANDOFF_TOP_GDS   ?= $(HANDOFF_TOP_DIR)/10_final.gds

# The 1.1 GHz grade is handed off as release 1.3, in a folder of its own,
# and release 1.4 (the partition of its base with the top after ECO 2) in
# another. Release 1.2 (and 1.1 with RELEASE=1.0) stays in build/handoff,
# which the sign-off configurations' faults name.
ifeq ($(BASE),r14)
HANDOFF_RELEASE   := 1.4
HANDOFF_SUFFIX    := $(LAYOUT_SUFFIX)
else ifeq ($(GRADE),1100mhz)
HANDOFF_RELEASE := 1.3
HANDOFF_SUFFIX  := $(LAYOUT_SUFFIX)
else
HANDOFF_RELEASE := $(RELEASE)
HANDOFF_SUFFIX  :=
endif

HANDOFF   := $(BUILD)/handoff$(HANDOFF_SUFFIX)
H_P       := $(HANDOFF)/score_partition
H_T       := $(HANDOFF)/selenge_idx
T_VIEWS   := $(HANDOFF_TOP_DIR)/views
P_HANDOFF := $(P_DIR)/handoff
T_HANDOFF := $(HANDOFF_TOP_DIR)/handoff
T_SOURCE  := $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# ---------------------------------------------------------------- Views of the top

# One corner a session, each with its own cell libraries and the partition's
# view of the same corner
handoff_top_env = $(top_env) STAGE_DIR=$(HANDOFF_TOP_DIR) VIEW_STAGE=$(HANDOFF_TOP_STAGE)

$(T_VIEWS)/selenge_idx_ss.lib $(T_VIEWS)/selenge_idx.lef &: $(T_SOURCE).odb $(T_SOURCE).spef \
		flow/top_views.tcl $(T_SDC) $(P_VIEWS)/score_partition_ss.lib
	$(call run_stage,views_ss,flow/top_views.tcl,$(handoff_top_env) VIEW_CORNER=ss VIEW_LEF_CORNER=ss)

$(T_VIEWS)/selenge_idx_tt.lib: $(T_SOURCE).odb $(T_SOURCE).spef flow/top_views.tcl $(T_SDC) \
		$(P_VIEWS)/score_partition_tt.lib
	$(call run_stage,views_tt,flow/top_views.tcl,$(handoff_top_env) \
		LIB_FILES="$(TYPICAL_LIBS) $(P_VIEWS)/score_partition_tt.lib" VIEW_CORNER=tt VIEW_LEF_CORNER=ss)

$(T_VIEWS)/selenge_idx_ff.lib: $(T_SOURCE).odb $(T_SOURCE).spef flow/top_views.tcl $(T_SDC) \
		$(P_VIEWS)/score_partition_ff.lib
	$(call run_stage,views_ff,flow/top_views.tcl,$(handoff_top_env) \
		LIB_FILES="$(FAST_LIBS) $(P_VIEWS)/score_partition_ff.lib" VIEW_CORNER=ff VIEW_LEF_CORNER=ss)

.PHONY: views-selenge_idx
views-selenge_idx: $(addprefix $(T_VIEWS)/selenge_idx_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(T_VIEWS)/selenge_idx.lef

# ---------------------------------------------------------------- Netlists with supplies, SDC by mode

$(P_HANDOFF)/score_partition.pg.v: $(P_DIR)/9_route.odb flow/handoff_netlist.tcl
	$(call run_stage,handoff_netlist,flow/handoff_netlist.tcl,$(partition_env) HANDOFF_STAGE=9_route HANDOFF_NETLIST=$@)

$(T_HANDOFF)/selenge_idx.pg.v: $(T_SOURCE).odb flow/handoff_netlist.tcl
	$(call run_stage,handoff_netlist,flow/handoff_netlist.tcl,$(handoff_top_env) HANDOFF_STAGE=$(HANDOFF_TOP_STAGE) HANDOFF_NETLIST=$@)

# The project's SDC read in the mode, on the routed layout at SS, so that
# the helper's port budgets are written with their reference pins
$(addprefix $(P_HANDOFF)/score_partition.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(P_HANDOFF)/score_partition.%.sdc: \
		$(P_DIR)/9_route.odb $(P_DIR)/9_route.spef $(P_SDC) flow/handoff_sdc.tcl
	$(call run_stage,sdc_$*,flow/handoff_sdc.tcl,$(partition_env) SIGNOFF_MODE=$* HANDOFF_STAGE=9_route HANDOFF_SDC=$@)

$(addprefix $(T_HANDOFF)/selenge_idx.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(T_HANDOFF)/selenge_idx.%.sdc: \
		$(T_SOURCE).odb $(T_SOURCE).spef $(T_SDC) flow/handoff_sdc.tcl
	$(call run_stage,sdc_$*,flow/handoff_sdc.tcl,$(handoff_top_env) SIGNOFF_MODE=$* HANDOFF_STAGE=$(HANDOFF_TOP_STAGE) HANDOFF_SDC=$@)

# ---------------------------------------------------------------- The folder

define handoff_copy
	@mkdir -p $(@D)
	@cp -p $< $@
endef

# Level, its flow folder, its view folder, its handoff stage folder, its
# signed-off stage, its SDC and its GDS
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(7)
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(2)/$(5).v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).spef: $(2)/$(5).spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).pg.v: $(4)/$(1).pg.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).%.sdc: $(4)/$(1).%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib scripts/handoff.py
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/handoff.py liberty --level $(1) --corner $$* --source $$< --spef $(2)/$(5).spef \
		--sdc $(6) --mode func --stage $(5) --out $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v .spef \
	$(addprefix .,$(addsuffix .sdc,$(HANDOFF_MODES))) $(addprefix _,$(addsuffix .lib,$(HANDOFF_CORNERS))))
endef

$(eval $(call handoff_level,score_partition,$(P_DIR),$(P_VIEWS),$(P_HANDOFF),9_route,$(P_SDC),$(P_DIR)/10_final.gds))
$(eval $(call handoff_level,selenge_idx,$(HANDOFF_TOP_DIR),$(T_VIEWS),$(T_HANDOFF),$(HANDOFF_TOP_STAGE),$(T_SDC),$(HANDOFF_TOP_GDS)))

# The top's copies are removed whenever its database is named anew: they
# keep the time of the files they copy, so make would take copies of a
# newer database as up to date
HANDOFF_TOP_SOURCE := $(BUILD)/flow/handoff_top_source$(HANDOFF_SUFFIX).txt
handoff_top_source := $(HANDOFF_TOP_DIR) $(HANDOFF_TOP_STAGE) $(HANDOFF_TOP_GDS)
$(shell if [ "$$(cat $(HANDOFF_TOP_SOURCE) 2>/dev/null)" != "$(handoff_top_source)" ]; then \
	rm -rf $(H_T); mkdir -p $(dir $(HANDOFF_TOP_SOURCE)); echo "$(handoff_top_source)" > $(HANDOFF_TOP_SOURCE); fi)

$(HANDOFF)/strip_platform.sh: scripts/strip_platform.sh
	$(handoff_copy)

$(HANDOFF)/README.txt: scripts/handoff.py $(HANDOFF_TOP_SOURCE)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff.py readme --release $(HANDOFF_RELEASE) --top-stage $(HANDOFF_TOP_STAGE) --out $@

HANDOFF_FILES += $(HANDOFF)/strip_platform.sh $(HANDOFF)/README.txt

# The manifest is written again at every call, so that it names the commit
# that the folder was last brought up to date at
.PHONY: handoff handoff-manifest
handoff: handoff-manifest

handoff-manifest: $(HANDOFF_FILES)
	@$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --release $(HANDOFF_RELEASE) \
		--top-stage $(HANDOFF_TOP_STAGE) --top-dir $(HANDOFF_TOP_DIR) --partition-dir $(P_DIR) --out $(HANDOFF)/manifest.csv

# ============================================================================
# Checks of the hand-off
# ============================================================================

# ---------------------------------------------------------------- No 256x128 macro anywhere

# The RTL of both levels, every netlist, LEF, Liberty, SDC and SPEF of the
# hand-off with the GDS's cell names, the routed DEFs and the platform copy.
# It reads what is there and builds nothing, so that it also serves on a
# copy whose sources were changed; make handoff-check builds first.
WITHDRAWN_DIR      ?= $(OWN_DIR)/handoff
WITHDRAWN_SOURCES  ?= $(sort $(call design_files,designs/score_partition.json) $(call design_files,designs/selenge_idx.json))
WITHDRAWN_HANDOFF  ?= $(H_P) $(H_T)
WITHDRAWN_DEFS     ?= $(P_DIR)/9_route.def $(T_SOURCE).def
WITHDRAWN_PLATFORM ?= $(PLATFORM_DIR)

.PHONY: withdrawn-check handoff-withdrawn test-withdrawn-check
withdrawn-check: scripts/check_withdrawn.py
	@mkdir -p $(WITHDRAWN_DIR)
	@echo "check: no 256x128 macro in the sources, the hand-off, the routed DEFs and the platform copy"
	@status=0; $(PYTHON_EXE) scripts/check_withdrawn.py --sources $(WITHDRAWN_SOURCES) --handoff $(WITHDRAWN_HANDOFF) \
		--defs $(WITHDRAWN_DEFS) --platform $(WITHDRAWN_PLATFORM) > $(WITHDRAWN_DIR)/withdrawn.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) |^    " $(WITHDRAWN_DIR)/withdrawn.log || true; \
	if [ $$status -ne 0 ] || ! grep -qE "^PASS check_withdrawn:" $(WITHDRAWN_DIR)/withdrawn.log; then \
		tail -2 $(WITHDRAWN_DIR)/withdrawn.log; echo "FAIL withdrawn_check: exit $$status (see $(WITHDRAWN_DIR)/withdrawn.log)"; exit 1; fi

handoff-withdrawn: handoff
	@$(MAKE) --no-print-directory withdrawn-check BUILD=$(BUILD)

# A scratch copy of the hand-off, linked file by file, whose partition GDS
# names the key macro's cell fakeram_256x128 and whose top supply netlist
# makes one partition that macro, must fail both levels
WITHDRAWN_TEST_DIR := $(OWN_DIR)/tests/withdrawn

test-withdrawn-check: handoff scripts/check_withdrawn.py tests/flow/plant_withdrawn.py
	@rm -rf $(WITHDRAWN_TEST_DIR) && mkdir -p $(WITHDRAWN_TEST_DIR)/handoff
	@cp -al $(H_P) $(H_T) $(WITHDRAWN_TEST_DIR)/handoff/
	@$(PYTHON_EXE) tests/flow/plant_withdrawn.py $(WITHDRAWN_TEST_DIR)/handoff
	@! cmp -s $(H_P)/score_partition.gds $(WITHDRAWN_TEST_DIR)/handoff/score_partition/score_partition.gds
	@! cmp -s $(H_T)/selenge_idx.pg.v $(WITHDRAWN_TEST_DIR)/handoff/selenge_idx/selenge_idx.pg.v
	@! $(MAKE) --no-print-directory withdrawn-check BUILD=$(BUILD) WITHDRAWN_DIR=$(WITHDRAWN_TEST_DIR) \
		WITHDRAWN_HANDOFF="$(addprefix $(WITHDRAWN_TEST_DIR)/handoff/,score_partition selenge_idx)" \
		> $(WITHDRAWN_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-withdrawn-check: the check passed with fakeram_256x128 planted"; exit 1; }
	@for item in handoff/score_partition handoff/selenge_idx; do \
		grep -E "^FAIL withdrawn/$$item:" $(WITHDRAWN_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-withdrawn-check: $$item did not fail (see $(WITHDRAWN_TEST_DIR)/spoiled.log)"; exit 1; }; done
	@echo "PASS test-withdrawn-check: fakeram_256x128 in a GDS cell and in a netlist fails both levels"

# ---------------------------------------------------------------- The README's release

# The README must name the release that this make hands off (1.2, 1.3 for
# the grade, 1.1 with RELEASE=1.0) and that release's core_clk period, and
# no release that the hand-off does not come from. It reads what is there
# and builds nothing.
README_CHECK_FILE ?= $(HANDOFF)/README.txt
readme_check = $(PYTHON) scripts/handoff.py check-readme --release $(HANDOFF_RELEASE) \
	--top-stage $(HANDOFF_TOP_STAGE) --readme $(1)

.PHONY: readme-check test-readme-check
readme-check: scripts/handoff.py
	@echo "check: the README names release $(HANDOFF_RELEASE) and its core_clk period"
	@$(call readme_check,$(README_CHECK_FILE)) || { echo "FAIL readme_check: exit $$? on $(README_CHECK_FILE)"; exit 1; }

# Another release's README (1.2's for the grade, 1.3's otherwise) must fail
# every item, and the real README with only its release line changed must
# fail that line
README_TEST_DIR   := $(OWN_DIR)/tests/readme
README_TEST_OTHER := $(if $(filter 1.4,$(HANDOFF_RELEASE)),1.3,$(if $(filter 1.3,$(HANDOFF_RELEASE)),1.2,1.3))

test-readme-check: $(HANDOFF)/README.txt scripts/handoff.py
	@rm -rf $(README_TEST_DIR) && mkdir -p $(README_TEST_DIR)
	@$(PYTHON) scripts/handoff.py readme --release $(README_TEST_OTHER) --out $(README_TEST_DIR)/other.txt
	@sed 's/^Release: .*/Release: $(README_TEST_OTHER)/' $< > $(README_TEST_DIR)/relabelled.txt
	@! cmp -s $< $(README_TEST_DIR)/relabelled.txt
	@$(call readme_check,$<) > $(README_TEST_DIR)/real.log 2>&1 || \
		{ cat $(README_TEST_DIR)/real.log; echo "FAIL test-readme-check: the real README failed"; exit 1; }
	@grep -E "^PASS check_readme:" $(README_TEST_DIR)/real.log
	@for copy in other relabelled; do \
		! $(call readme_check,$(README_TEST_DIR)/$$copy.txt) > $(README_TEST_DIR)/$$copy.log 2>&1 || \
		{ echo "FAIL test-readme-check: the $$copy README passed"; exit 1; }; done
	@for item in release period other_periods grade other_releases; do \
		grep -E "^FAIL readme/$$item:" $(README_TEST_DIR)/other.log || \
		{ echo "FAIL test-readme-check: $$item passed on release $(README_TEST_OTHER)'s README"; exit 1; }; done
	@grep -E "^FAIL readme/release:" $(README_TEST_DIR)/relabelled.log || \
		{ echo "FAIL test-readme-check: the README relabelled $(README_TEST_OTHER) passed its release line"; exit 1; }
	@echo "PASS test-readme-check: release $(README_TEST_OTHER)'s README and the README relabelled $(README_TEST_OTHER) fail, the real one passes"

# ---------------------------------------------------------------- Views read back

# Each level's view in a wrapper that puts a register on every port, its
# clock edge at the level's port budget, timed once with the view and once
# with the routed netlist and SPEF in its place. The SPEF is written again at
# the wrapper's level, so that every port net reaches the wrapper's register
# with its resistance and capacitance. Every port's setup and hold
# arc, or clock to output, must agree within the bound that
# scripts/view_readback.py states and the integration notes derive. Each
# corner is read back in a session of its own, with its own cell libraries
# and the functional SDC, and the shift mode at SS with the shift SDC and
# scan_en held 1.
READBACK_DIR     ?= $(OWN_DIR)/readback
READBACK_CASES   := $(HANDOFF_CORNERS) shift
READBACK_P_VIEW  ?= $(H_P)/score_partition_ss.lib
READBACK_T_VIEW  ?= $(H_T)/selenge_idx_ss.lib
READBACK_LIBS_ss := $(SLOW_LIBS)
READBACK_LIBS_tt := $(TYPICAL_LIBS)
READBACK_LIBS_ff := $(FAST_LIBS)
# Both sessions run in the router's timer. READBACK_CMD="sta -no_splash -exit"
# reads the same files back in OpenSTA.
READBACK_CMD     ?= $(PNR_CMD)

# Level, case, view, its SDC, netlist, SPEF, the layout's libraries, the
# value scan_en is held at
define readback_run
	@mkdir -p $(READBACK_DIR)/$(1)/$(2)
	@echo "check: the $(1) view read back against its layout ($(2))"
	@$(PYTHON_EXE) scripts/view_readback.py wrapper --level $(1) --view $(3) --sdc $(4) --held scan_en \
		--held-value $(8) --verilog $(READBACK_DIR)/$(1)/$(2)/wrapper.v --ports $(READBACK_DIR)/$(1)/$(2)/ports.txt \
		--constraints $(READBACK_DIR)/$(1)/$(2)/wrapper.sdc --spef $(6) --layout-spef $(READBACK_DIR)/$(1)/$(2)/wrapper.spef
	@for side in view layout; do \
		READBACK_SIDE=$$side LIB_FILES="$(7)" VIEW_LIB=$(3) BLOCK_NETLIST=$(5) \
		WRAPPER=$(READBACK_DIR)/$(1)/$(2)/wrapper.v WRAPPER_SDC=$(READBACK_DIR)/$(1)/$(2)/wrapper.sdc \
		WRAPPER_SPEF=$(READBACK_DIR)/$(1)/$(2)/wrapper.spef \
		PORT_TABLE=$(READBACK_DIR)/$(1)/$(2)/ports.txt READBACK_REPORT=$(READBACK_DIR)/$(1)/$(2)/$$side.txt \
		$(READBACK_CMD) scripts/view_readback.tcl > $(READBACK_DIR)/$(1)/$(2)/$$side.log 2>&1 \
		|| { tail -3 $(READBACK_DIR)/$(1)/$(2)/$$side.log; echo "FAIL readback/$(1)/$(2): the $$side session stopped"; exit 1; }; done
	@$(PYTHON_EXE) scripts/view_readback.py compare --level $(1) --case $(2) --ports $(READBACK_DIR)/$(1)/$(2)/ports.txt \
		--view-timing $(READBACK_DIR)/$(1)/$(2)/view.txt --layout-timing $(READBACK_DIR)/$(1)/$(2)/layout.txt \
		| tee $(READBACK_DIR)/$(1)/$(2)/compare.log
endef

# Level, hand-off folder, case, view, SDC mode, scan_en, the layout's libraries
define readback_case
.PHONY: readback-$(1)-$(3)
readback-$(1)-$(3): $(4) $(2)/$(1).$(5).sdc $(2)/$(1).v $(2)/$(1).spef $(filter $(P_VIEWS)/%,$(7)) \
		scripts/view_readback.py scripts/view_readback.tcl
	$$(call readback_run,$(1),$(3),$(4),$(2)/$(1).$(5).sdc,$(2)/$(1).v,$(2)/$(1).spef,$(7),$(6))
endef

# The top's layout reads the partition's view of the same corner, as its
# own view was written
readback_p_view = $(if $(filter ss,$(1)),$(READBACK_P_VIEW),$(H_P)/score_partition_$(1).lib)
readback_t_view = $(if $(filter ss,$(1)),$(READBACK_T_VIEW),$(H_T)/selenge_idx_$(1).lib)
readback_t_libs = $(READBACK_LIBS_$(1)) $(P_VIEWS)/score_partition_$(1).lib
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_case,score_partition,$(H_P),$(corner),$(call readback_p_view,$(corner)),func,0,$(READBACK_LIBS_$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_case,selenge_idx,$(H_T),$(corner),$(call readback_t_view,$(corner)),func,0,$(call readback_t_libs,$(corner)))))
$(eval $(call readback_case,score_partition,$(H_P),shift,$(READBACK_P_VIEW),shift,1,$(SLOW_LIBS)))
$(eval $(call readback_case,selenge_idx,$(H_T),shift,$(READBACK_T_VIEW),shift,1,$(call readback_t_libs,ss)))

.PHONY: readback-score_partition readback-selenge_idx test-readback
readback-score_partition: $(addprefix readback-score_partition-,$(READBACK_CASES))
readback-selenge_idx: $(addprefix readback-selenge_idx-,$(READBACK_CASES))

# A copy of each SS view whose clock-to-output delays of one output are 10%
# late must fail that output's read-back at SS, and at the top a setup arc of
# ahb_hsel 5% short (about 21 ps, the size of the earlier misses) that input's.
# A partition SPEF whose net of query_chunk[57] names a port that the view
# does not have must stop the wrapper.
READBACK_TEST_DIR := $(OWN_DIR)/tests/readback

test-readback: $(READBACK_P_VIEW) $(READBACK_T_VIEW) $(H_P)/score_partition.spef $(H_P)/score_partition.func.sdc \
		tests/flow/spoil_arc.py
	@mkdir -p $(READBACK_TEST_DIR)/foreign
	@sed 's/^\*P query_chunk\[57\] I/*P query_spare I/' $(H_P)/score_partition.spef > $(READBACK_TEST_DIR)/foreign/score_partition.spef
	@! cmp -s $(H_P)/score_partition.spef $(READBACK_TEST_DIR)/foreign/score_partition.spef
	@! $(PYTHON_EXE) scripts/view_readback.py wrapper --level score_partition --view $(READBACK_P_VIEW) \
		--sdc $(H_P)/score_partition.func.sdc --held scan_en --verilog $(READBACK_TEST_DIR)/foreign/wrapper.v \
		--ports $(READBACK_TEST_DIR)/foreign/ports.txt --constraints $(READBACK_TEST_DIR)/foreign/wrapper.sdc \
		--spef $(READBACK_TEST_DIR)/foreign/score_partition.spef --layout-spef $(READBACK_TEST_DIR)/foreign/wrapper.spef \
		> $(READBACK_TEST_DIR)/foreign/wrapper.log 2>&1 || \
		{ echo "FAIL test-readback: the wrapper took a SPEF with a port that the view lacks"; exit 1; }
	@grep -q "port query_spare is not a port of the view" $(READBACK_TEST_DIR)/foreign/wrapper.log || \
		{ echo "FAIL test-readback: the wrapper stopped for another reason (see $(READBACK_TEST_DIR)/foreign/wrapper.log)"; exit 1; }
	@$(PYTHON) tests/flow/spoil_arc.py $(READBACK_P_VIEW) $(READBACK_TEST_DIR)/score_partition_ss.lib score_valid 1.1
	@$(PYTHON) tests/flow/spoil_arc.py $(READBACK_T_VIEW) $(READBACK_TEST_DIR)/selenge_idx_late.lib east_valid 1.1
	@$(PYTHON) tests/flow/spoil_arc.py $(READBACK_TEST_DIR)/selenge_idx_late.lib $(READBACK_TEST_DIR)/selenge_idx_ss.lib \
		ahb_hsel 0.95 setup
	@! $(MAKE) --no-print-directory -k readback-score_partition-ss readback-selenge_idx-ss BUILD=$(BUILD) \
		READBACK_P_VIEW=$(READBACK_TEST_DIR)/score_partition_ss.lib READBACK_T_VIEW=$(READBACK_TEST_DIR)/selenge_idx_ss.lib \
		READBACK_DIR=$(READBACK_TEST_DIR) > $(READBACK_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-readback: the read-back passed on views 10% late"; exit 1; }
	@for item in score_partition/ss/setup_output/score_valid selenge_idx/ss/setup_output/east_valid \
			selenge_idx/ss/setup_input/ahb_hsel; do \
		grep -E "^FAIL readback/$$item:" $(READBACK_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-readback: $$item did not fail (see $(READBACK_TEST_DIR)/spoiled.log)"; exit 1; }; done
	@echo "PASS test-readback: an output 10% late in either view, an input's setup 5% short at the top and a SPEF port that the view lacks fail their read-back"

# ---------------------------------------------------------------- Both

# Everything of the hand-off, built first
.PHONY: handoff-check test-handoff-checks
handoff-check: handoff
	@failed=""; \
	for check in readme-check withdrawn-check readback-score_partition readback-selenge_idx; do \
		$(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check of the hand-off passed"

test-handoff-checks: test-readme-check test-withdrawn-check test-readback

own-checks: handoff-withdrawn readback-score_partition readback-selenge_idx
test-own-checks: test-handoff-checks
