# ============================================================================
# Verification and sign-off
# ============================================================================

PYTHON    ?= python3
SIGNOFF   ?= signoff
CHECK_DIR := $(BUILD)/signoff

# ---------------------------------------------------------------- Reference model

# Self-test of the model, and the committed vectors against the generator
.PHONY: model-test model-cases
model-test:
	@$(PYTHON) model/test_model.py

model-cases:
	@$(PYTHON) model/make_cases.py

# ---------------------------------------------------------------- Sign-off groups

# One sign-off run on some checks, into its own folder. It passes when the
# command exits 0, which --only gives as PARTIAL with nothing failed.
signoff_only = ( echo "sign-off: $(1), $(2)"; mkdir -p $(CHECK_DIR); status=0; \
	$(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(CHECK_DIR)/$(1).$(3) -j $(THREADS) \
		> $(CHECK_DIR)/$(1).$(3).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error) |^SIGNOFF " $(CHECK_DIR)/$(1).$(3).log || true; \
	[ $$status -eq 0 ] || { echo "CHECK FAILED: sign-off of $(1) on $(2) (exit $$status), see $(CHECK_DIR)/$(1).$(3).log"; false; } )

# Bench checks at both levels
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench-selenge_idx bench-score_partition ci-bench
bench-selenge_idx:
	@$(call signoff_only,selenge_idx,$(BENCH_CHECKS),bench)

bench-score_partition:
	@$(call signoff_only,score_partition,$(BENCH_CHECKS),bench)

# Both levels run, whichever fails first
ci-bench:
	@failed=""; \
	$(call signoff_only,selenge_idx,$(BENCH_CHECKS),bench) || failed="$$failed selenge_idx"; \
	$(call signoff_only,score_partition,$(BENCH_CHECKS),bench) || failed="$$failed score_partition"; \
	if [ -n "$$failed" ]; then echo "ci-bench: failed for$$failed"; exit 1; fi

# ---------------------------------------------------------------- The test command

# What CI runs on every landing: the model, the bench at both levels, the
# partition's flow to global placement with its checks and equivalence,
# early sign-off of both levels, and the checks' own tests.
.PHONY: test
test: model-test ci-bench ci test-flow unit-benches test-enable-mutants prove-mutants
	@echo "test: every check passed"

include make/own_checks.mk
