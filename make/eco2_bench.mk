# ============================================================================
# ECO 2 bench: the count reset test and the snapshot assertion
# ============================================================================

# The whole bench, with its lock, descriptions and coverage, on ECO 2's
# patched sources at each period
XB_PERIODS := 909ps 1000ps

eco2_bench = ( echo "sign-off: selenge_idx_eco2 bench at $(1)"; mkdir -p $(CHECK_DIR); status=0; \
	$(SIGNOFF) run signoff/selenge_idx_1100mhz.toml -D src=$(X_SRC) -D period=$(1) --only lock,design,bench,coverage \
		--out $(CHECK_DIR)/selenge_idx_eco2_bench.$(1) -j $(THREADS) > $(CHECK_DIR)/selenge_idx_eco2_bench.$(1).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error) |^SIGNOFF " $(CHECK_DIR)/selenge_idx_eco2_bench.$(1).log || true; \
	[ $$status -eq 0 ] || { echo "CHECK FAILED: selenge_idx_eco2 bench at $(1) (exit $$status), see $(CHECK_DIR)/selenge_idx_eco2_bench.$(1).log"; false; } )

.PHONY: $(addprefix eco2-bench-,$(XB_PERIODS)) eco2-bench
$(addprefix eco2-bench-,$(XB_PERIODS)): eco2-bench-%: $(X_SRC)/.patched
	@$(call eco2_bench,$*)

eco2-bench: $(addprefix eco2-bench-,$(XB_PERIODS))

# The bench on release 1.3's RTL with the snapshot assertion in it: every
# ECO patch, then the release's enable line put back. The line comes from
# the fault itself, which is applied to a scratch folder to give the patch
# that sign-off's fault check adds. The count reset run must fail with the
# assertion alone. Release 1.3's fault also shows in other runs whose core
# resets happen to meet a request in flight, so each of those must pass or
# fail with the same assertion alone.
XB_DIR     := $(BUILD)/flow/selenge_idx_eco2_bench
XB_SRC     := $(XB_DIR)/src
XB_FAULT   := tests/faults/eco2_release_1.3_snapshot.patch
XB_PATCHES  = $(X_PATCHES) $(XB_DIR)/fault/eco/eco2_zz_release_1.3_snapshot.patch
XB_OUT     := $(CHECK_DIR)/selenge_idx_eco2_bench_release_1.3
XB_LOGS     = $(XB_OUT)/bench
XB_RUN     := test=errors,seed=6,then=count_reset
XB_ASSERT  := Assertion failed in selenge_idx_tb.dut.u_register_sync.count_snapshot_held: count snapshot not held

$(XB_SRC)/.patched: $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH) $(X_PATCHES) $(XB_FAULT) \
		designs/selenge_idx.json designs/score_partition.json scripts/grade_design.py
	@rm -rf $(XB_DIR) && mkdir -p $(XB_SRC) $(XB_DIR)/fault
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(XB_DIR)/fault < $(XB_FAULT)
	@cp --parents $(sort $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(XB_SRC)/
	@for patch in $(XB_PATCHES); do \
		echo "eco2 bench on release 1.3: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(XB_SRC) < $$patch; done
	@$(PYTHON) scripts/grade_design.py --top $(XB_SRC)/designs/selenge_idx.json --level designs/selenge_idx.json \
		--sources $(XB_SRC) --period-ps 909 --output $(XB_SRC)/selenge_idx_909ps.json
	@touch $@

# bench_assertion_only RUN: the run failed on the snapshot assertion, with
# no other error, mismatch or verdict
bench_assertion_only = log="$(XB_LOGS)/run.$(1).log"; grep -q "$(XB_ASSERT)" "$$log" && \
	! grep -q -E "^MISMATCH|^BENCH " "$$log" && \
	! grep "%Error" "$$log" | grep -v -F -e "$(XB_ASSERT)" -e "Verilog \$$stop" | grep -q .

.PHONY: test-eco2-bench
test-eco2-bench: $(XB_SRC)/.patched
	@mkdir -p $(CHECK_DIR)
	@echo "eco2 bench on release 1.3's RTL"
	@rm -rf $(XB_OUT)
	@$(SIGNOFF) run signoff/selenge_idx_1100mhz.toml -D src=$(XB_SRC) -D period=909ps --only bench \
		--out $(XB_OUT) -j $(THREADS) > $(XB_OUT).log 2>&1 || true
	@grep -E "^(PASS|FAIL|ERROR) |^ +(fail|error) " $(XB_OUT).log || true
	@test -f "$(XB_LOGS)/run.$(XB_RUN).log" || { echo "CHECK FAILED: no bench runs, see $(XB_OUT).log"; false; }
	@$(call bench_assertion_only,$(XB_RUN)) || \
		{ echo "CHECK FAILED: run $(XB_RUN) does not fail with the snapshot assertion alone"; \
		  grep -m5 -E "%Error|^MISMATCH|^BENCH " "$(XB_LOGS)/run.$(XB_RUN).log"; false; }
	@grep -m1 -A1 "$(XB_ASSERT)" "$(XB_LOGS)/run.$(XB_RUN).log"
	@for log in $(XB_LOGS)/run.*.log; do \
		run=$${log#$(XB_LOGS)/run.}; run=$${run%.log}; [ "$$run" = "$(XB_RUN)" ] && continue; \
		if tail -n 20 "$$log" | grep -q "^BENCH PASS" && ! grep -q -E "%Error|^MISMATCH|^BENCH FAIL" "$$log"; then \
			echo "run $$run: BENCH PASS"; \
		elif $(call bench_assertion_only,$$run); then \
			echo "run $$run: the snapshot assertion"; \
		else \
			echo "CHECK FAILED: run $$run neither passes nor fails with the snapshot assertion alone"; \
			grep -m5 -E "%Error|^MISMATCH|^BENCH " "$$log"; exit 1; \
		fi; done
	@echo "test-eco2-bench: release 1.3's RTL fails the count reset test on the snapshot assertion alone"

# The bench itself is left to the ECO's sign-off
test: test-eco2-bench
