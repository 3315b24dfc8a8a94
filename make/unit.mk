# ============================================================================
# Unit benches
# ============================================================================

UNIT_DIR     := $(BUILD)/unit
UNIT_THREADS ?= 4

# Lint and every unit bench, each run passing only on its BENCH PASS line
.PHONY: unit-benches test-enable-mutants prove-mutants
unit-benches:
	@UNIT_BUILD=$(UNIT_DIR) UNIT_THREADS=$(UNIT_THREADS) $(TOOLS_DIR)/unit_benches.sh

# Gate, macro enable and snapshot mutants on scratch copies of the RTL: each
# must fail its unit bench, and the real RTL must pass
test-enable-mutants:
	@UNIT_THREADS=$(UNIT_THREADS) tests/unit/enable_mutants.sh $(UNIT_DIR)/enable_mutants

# Survivors of the sign-off draws that change no output, each proved equal to
# the real RTL, and a control mutant that must fail the same proof
prove-mutants:
	@tests/formal/equivalent_mutants.sh $(BUILD)/formal/equivalent_mutants
