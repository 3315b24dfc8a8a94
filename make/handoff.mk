# ============================================================================
# Hand-off views of both levels for chip integration
# ============================================================================

# Every file comes from the signed-off databases of the flow: the routed
# partition (9_route) and the recovered top (9_threshold).
HANDOFF   := $(BUILD)/handoff
H_P       := $(HANDOFF)/score_partition
H_T       := $(HANDOFF)/selenge_idx
T_VIEWS   := $(T_DIR)/views
P_HANDOFF := $(P_DIR)/handoff
T_HANDOFF := $(T_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# ---------------------------------------------------------------- Views of the top

# One corner a session, each with its own cell libraries and the partition's
# view of the same corner
$(T_VIEWS)/selenge_idx_ss.lib $(T_VIEWS)/selenge_idx.lef &: $(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.spef \
		flow/top_views.tcl $(T_SDC) $(P_VIEWS)/score_partition_ss.lib
	$(call run_stage,views_ss,flow/top_views.tcl,$(top_env) VIEW_CORNER=ss VIEW_LEF_CORNER=ss)

$(T_VIEWS)/selenge_idx_tt.lib: $(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.spef flow/top_views.tcl $(T_SDC) \
		$(P_VIEWS)/score_partition_tt.lib
	$(call run_stage,views_tt,flow/top_views.tcl,$(top_env) \
		LIB_FILES="$(TYPICAL_LIBS) $(P_VIEWS)/score_partition_tt.lib" VIEW_CORNER=tt VIEW_LEF_CORNER=ss)

$(T_VIEWS)/selenge_idx_ff.lib: $(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.spef flow/top_views.tcl $(T_SDC) \
		$(P_VIEWS)/score_partition_ff.lib
	$(call run_stage,views_ff,flow/top_views.tcl,$(top_env) \
		LIB_FILES="$(FAST_LIBS) $(P_VIEWS)/score_partition_ff.lib" VIEW_CORNER=ff VIEW_LEF_CORNER=ss)

.PHONY: views-selenge_idx
views-selenge_idx: $(addprefix $(T_VIEWS)/selenge_idx_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(T_VIEWS)/selenge_idx.lef

# ---------------------------------------------------------------- Netlists with supplies, SDC by mode

$(P_HANDOFF)/score_partition.pg.v: $(P_DIR)/9_route.odb flow/handoff_netlist.tcl
	$(call run_stage,handoff_netlist,flow/handoff_netlist.tcl,$(partition_env) HANDOFF_STAGE=9_route HANDOFF_NETLIST=$@)

$(T_HANDOFF)/selenge_idx.pg.v: $(T_DIR)/9_threshold.odb flow/handoff_netlist.tcl
	$(call run_stage,handoff_netlist,flow/handoff_netlist.tcl,$(top_env) HANDOFF_STAGE=9_threshold HANDOFF_NETLIST=$@)

# The project's SDC read in the mode, on the routed layout at SS, so that
# the helper's port budgets are written with their reference pins
$(addprefix $(P_HANDOFF)/score_partition.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(P_HANDOFF)/score_partition.%.sdc: \
		$(P_DIR)/9_route.odb $(P_DIR)/9_route.spef $(P_SDC) flow/handoff_sdc.tcl
	$(call run_stage,sdc_$*,flow/handoff_sdc.tcl,$(partition_env) SIGNOFF_MODE=$* HANDOFF_STAGE=9_route HANDOFF_SDC=$@)

$(addprefix $(T_HANDOFF)/selenge_idx.,$(addsuffix .sdc,$(HANDOFF_MODES))): $(T_HANDOFF)/selenge_idx.%.sdc: \
		$(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.spef $(T_SDC) flow/handoff_sdc.tcl
	$(call run_stage,sdc_$*,flow/handoff_sdc.tcl,$(top_env) SIGNOFF_MODE=$* HANDOFF_STAGE=9_threshold HANDOFF_SDC=$@)

# ---------------------------------------------------------------- The folder

define handoff_copy
	@mkdir -p $(@D)
	@cp -p $< $@
endef

# Level, its flow folder, its view folder, its handoff stage folder, its
# signed-off stage and its SDC
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/10_final.gds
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
		--sdc $(6) --mode func --out $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v .spef \
	$(addprefix .,$(addsuffix .sdc,$(HANDOFF_MODES))) $(addprefix _,$(addsuffix .lib,$(HANDOFF_CORNERS))))
endef

$(eval $(call handoff_level,score_partition,$(P_DIR),$(P_VIEWS),$(P_HANDOFF),9_route,$(P_SDC)))
$(eval $(call handoff_level,selenge_idx,$(T_DIR),$(T_VIEWS),$(T_HANDOFF),9_threshold,$(T_SDC)))

$(HANDOFF)/strip_platform.sh: scripts/strip_platform.sh
	$(handoff_copy)

$(HANDOFF)/README.txt: scripts/handoff.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff.py readme --out $@

HANDOFF_FILES += $(HANDOFF)/strip_platform.sh $(HANDOFF)/README.txt

# The manifest is written again at every call, so that it names the commit
# that the folder was last brought up to date at
.PHONY: handoff handoff-manifest
handoff: handoff-manifest

handoff-manifest: $(HANDOFF_FILES)
	@$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --out $(HANDOFF)/manifest.csv
