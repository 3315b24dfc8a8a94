# ============================================================================
# Timing across the hierarchy before routing
# ============================================================================

# Each level's netlist and placement-estimated wires at a stage before
# routing (6_place or 7_cts), timed across the hierarchy as the routed slice
# is timed by the own checks: flat timing, the measured boundary and the
# port registers' clocks. The grade's study reads them at 7_cts.
STUDY_STAGE ?= 7_cts
STUDY_DIR   := $(OWN_DIR)/study_$(STUDY_STAGE)
P_STUDY_V    := $(P_DIR)/$(STUDY_STAGE).v
P_STUDY_SPEF := $(P_DIR)/$(STUDY_STAGE).estimate.spef
T_STUDY_V    := $(T_DIR)/$(STUDY_STAGE).v
T_STUDY_SPEF := $(T_DIR)/$(STUDY_STAGE).estimate.spef

# Behind the tree the stage's DEF is written too, for its picture
$(P_STUDY_V) $(P_STUDY_SPEF) &: $(P_DIR)/$(STUDY_STAGE).odb flow/stage_parasitics.tcl
	$(call run_stage,$(STUDY_STAGE)_estimate,flow/stage_parasitics.tcl,$(partition_env) ESTIMATE_STAGE=$(STUDY_STAGE))

$(T_STUDY_V) $(T_STUDY_SPEF) &: $(T_DIR)/$(STUDY_STAGE).odb flow/stage_parasitics.tcl
	$(call run_stage,$(STUDY_STAGE)_estimate,flow/stage_parasitics.tcl,$(top_env) ESTIMATE_STAGE=$(STUDY_STAGE))

# One session of a timing script across the hierarchy: mode, corner (ss or
# ff, shell words), the script
study_run = ( mkdir -p $(STUDY_DIR); status=0; log=$(STUDY_DIR)/$(notdir $(basename $(3))).$(1)_$(2).log; \
	if [ $(2) = ss ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) SDC=$(T_SDC) LIB_FILES="$$libs" TOP_NETLIST=$(T_STUDY_V) \
	BLOCK_NETLIST=$(P_STUDY_V) TOP_SPEF=$(T_STUDY_SPEF) BLOCK_SPEF=$(P_STUDY_SPEF) \
	$(PNR_CMD) $(3) > $$log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|lowest|latest) " $$log || true; \
	[ $$status -eq 0 ] || { tail -3 $$log; echo "FAIL study/$(1)_$(2): exit $$status (see $$log)"; false; } )

STUDY_INPUTS := $(P_STUDY_V) $(P_STUDY_SPEF) $(T_STUDY_V) $(T_STUDY_SPEF) $(T_SDC)

# Flat timing at SS and FF in both modes, and the boundary at SS and FF. A
# failed slack is reported, not stopped on: before routing it is a finding.
.PHONY: study-flat-timing study-boundary study-port-clocks
study-flat-timing: $(STUDY_INPUTS) scripts/flat_timing.tcl
	@for mode in func shift; do for corner in ss ff; do \
		$(call study_run,$${mode},$${corner},scripts/flat_timing.tcl) || true; done; done

study-boundary: $(STUDY_INPUTS) scripts/boundary_budgets.tcl
	@$(call study_run,func,ss,scripts/boundary_budgets.tcl)
	@$(call study_run,func,ff,scripts/boundary_budgets.tcl)

# The top's port registers against the partitions' view, at SS in both modes
study-port-clocks: $(T_STUDY_V) $(T_STUDY_SPEF)
	@$(MAKE) --no-print-directory -k BUILD=$(BUILD) GRADE=$(GRADE) PORT_CLOCKS_DIR=$(STUDY_DIR)/port_clocks \
		PORT_CLOCKS_TOP_NETLIST=$(T_STUDY_V) PORT_CLOCKS_TOP_SPEF=$(T_STUDY_SPEF) \
		port-clocks-selenge_idx-func port-clocks-selenge_idx-shift || true

# Pictures of the grade's levels at the clock tree stage, for its run record;
# the renderer leaves out standard cells drawn smaller than a few pixels
ifeq ($(GRADE),1100mhz)
.PHONY: grade-pictures
grade-pictures: $(P_STUDY_V) $(T_STUDY_V) flow/picture.tcl
	@mkdir -p doc/images
	@$(partition_env) PICTURE_DEF=$(P_DIR)/$(STUDY_STAGE).def PICTURE=doc/images/grade_1100mhz_score_partition.png \
		PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(P_DIR)/picture_grade.log 2>&1
	@$(top_env) PICTURE_DEF=$(T_DIR)/$(STUDY_STAGE).def PICTURE=doc/images/grade_1100mhz_selenge_idx.png \
		PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(T_DIR)/picture_grade.log 2>&1
endif
