# ============================================================================
# The 1.1 GHz grade
# ============================================================================

G_DIR       := $(BUILD)/flow/grade_1100mhz
G_PERIOD_PS := 909

# The grade's constraints are the release's with the functional core period
# at 909 ps. Every budget that the SDC derives from the period follows it;
# the port budgets given in ps and the partition's input hold budget
# (PARTITION_INPUT_MIN, in ps) stay as they are.
$(G_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed -E 's/^(    set (core_)?period) 1000$$/\1 $(G_PERIOD_PS)/' $< > $@.partial
	@test "$$(grep -cE '^    set (core_)?period 1000$$' $<)" -eq 1 && \
		test "$$(grep -cE '^    set (core_)?period $(G_PERIOD_PS)$$' $@.partial)" -eq 1 || \
		{ echo "grade: $< has no single functional core period of 1000 ps"; false; }
	@mv $@.partial $@

# ---------------------------------------------------------------- Path classes

# Setup endpoints by path class at SS, on wires estimated from placement, at
# the placed and clock-tree stages in both modes, one session a report. The
# databases are no prerequisites, so that a report never starts a layout
# stage; a missing one fails its report.
CLASS_STAGES := 6_place 7_cts
CLASS_MODES  := func shift

p_class_env = $(partition_closing_env) LIB_FILES="$(SLOW_LIBS)"
t_class_env = $(top_closing_env) LIB_FILES="$(SLOW_LIBS) $(P_VIEWS)/score_partition_ss.lib"

# Each report of a level, stopping at the first that fails
define path_classes
	@mkdir -p $(1)/reports
	@$(foreach stage,$(CLASS_STAGES),$(foreach mode,$(CLASS_MODES),\
		log=$(1)/reports/path_classes.$(stage).$(mode).log; \
		$(2) CLASS_STAGE=$(stage) SIGNOFF_MODE=$(mode) \
			CLASS_REPORT=$(1)/reports/path_classes.$(stage).$(mode).rpt \
			$(PNR_CMD) scripts/path_classes.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -h "^path_classes: " $$log;))
endef

.PHONY: path-classes-score_partition path-classes-selenge_idx test-path-classes
path-classes-score_partition: scripts/path_classes.tcl $(P_SDC)
	$(call path_classes,$(P_DIR),$(p_class_env))

path-classes-selenge_idx: scripts/path_classes.tcl $(T_SDC)
	$(call path_classes,$(T_DIR),$(t_class_env))

# The report must fail, with a FAIL line, on a class that matches nothing,
# on a missing database and on constraints that leave no path constrained,
# and pass on the placed partition itself
CLASS_TEST_DIR := $(BUILD)/flow/tests/path_classes
class_test_env = $(p_class_env) CLASS_STAGE=6_place SIGNOFF_MODE=func

test-path-classes: scripts/path_classes.tcl $(P_SDC)
	@mkdir -p $(CLASS_TEST_DIR)/empty
	@$(class_test_env) CLASS_REPORT=$(CLASS_TEST_DIR)/good.rpt $(PNR_CMD) scripts/path_classes.tcl \
		> $(CLASS_TEST_DIR)/good.log 2>&1 || { tail -5 $(CLASS_TEST_DIR)/good.log; exit 1; }
	@! grep -q "^FAIL" $(CLASS_TEST_DIR)/good.log
	@! $(class_test_env) CLASS_REPORT=$(CLASS_TEST_DIR)/no_match.rpt \
		CLASS_EXTRA="{renamed unit} {} {u_score_units.*/*}" $(PNR_CMD) scripts/path_classes.tcl \
		> $(CLASS_TEST_DIR)/no_match.log 2>&1
	@grep -q "^FAIL path_classes: class renamed unit matches no endpoint" $(CLASS_TEST_DIR)/no_match.log
	@! $(class_test_env) STAGE_DIR=$(CLASS_TEST_DIR)/empty CLASS_REPORT=$(CLASS_TEST_DIR)/no_database.rpt \
		$(PNR_CMD) scripts/path_classes.tcl > $(CLASS_TEST_DIR)/no_database.log 2>&1
	@grep -q "^FAIL path_classes: missing input .*6_place.odb" $(CLASS_TEST_DIR)/no_database.log
	@{ cat $(P_SDC); echo "set_false_path -from [all_clocks]"; } > $(CLASS_TEST_DIR)/no_paths.sdc
	@! $(class_test_env) SDC=$(CLASS_TEST_DIR)/no_paths.sdc CLASS_REPORT=$(CLASS_TEST_DIR)/no_paths.rpt \
		$(PNR_CMD) scripts/path_classes.tcl > $(CLASS_TEST_DIR)/no_paths.log 2>&1
	@grep -q "^FAIL path_classes: no constrained path" $(CLASS_TEST_DIR)/no_paths.log
	@grep -h "^FAIL" $(CLASS_TEST_DIR)/no_match.log $(CLASS_TEST_DIR)/no_database.log $(CLASS_TEST_DIR)/no_paths.log
	@echo "test-path-classes: the placed partition passes, all three spoiled inputs fail"
