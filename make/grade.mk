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
