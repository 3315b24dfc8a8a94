# ============================================================================
# ECO 1 bench on the release 1.0 RTL
# ============================================================================

# The patched bench runs on the unpatched RTL from a scratch description and
# configuration. The runs of the list cut at a core reset and of the report
# repeated after a fabric reset must fail with their own messages, and the
# run of report order, clears and first accesses after a reset must pass.
EB_DIR   := $(BUILD)/flow/selenge_idx_eco1_bench
EB_SRC   := $(EB_DIR)/src
EB_OUT   := $(CHECK_DIR)/eco1_bench_release_rtl
EB_LOGS  := $(EB_OUT)/bench

$(EB_SRC)/.patched: $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH) eco/eco1_bench.patch designs/selenge_idx.json
	@rm -rf $(EB_SRC) && mkdir -p $(EB_SRC)
	@cp --parents $(sort $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(EB_SRC)/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(EB_SRC) < eco/eco1_bench.patch
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		p = lambda f: sys.argv[2] + "/" + f if not f.startswith("tests/") else f; \
		d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[2] + "/selenge_idx.json", "w"), indent=2)' $(EB_SRC)/designs/selenge_idx.json $(EB_SRC)
	@sed -e 's|^design = .*|design = "$(EB_SRC)/selenge_idx.json"|' signoff/selenge_idx_eco1.toml > $(EB_DIR)/selenge_idx_eco1_bench.toml
	@touch $@

# bench_run_is RUN PASS|FAIL: the run's last verdict line
bench_run_is = grep -q "^BENCH $(2)" "$(EB_LOGS)/run.$(1).log" || \
	{ echo "CHECK FAILED: run $(1) did not end in BENCH $(2)"; grep -m3 MISMATCH "$(EB_LOGS)/run.$(1).log"; false; }

# bench_fails_only RUN PATTERN: the run has mismatches, all of them matching PATTERN
bench_fails_only = grep -q "^MISMATCH" "$(EB_LOGS)/run.$(1).log" && \
	! grep "^MISMATCH" "$(EB_LOGS)/run.$(1).log" | grep -v -E "$(2)" | grep -q . || \
	{ echo "CHECK FAILED: run $(1) does not fail with its own messages only"; grep -m5 MISMATCH "$(EB_LOGS)/run.$(1).log"; false; }

EB_LIST_CUT      := test=list_cut,seed=8
EB_FABRIC_REPORT := test=fabric_report,seed=9
EB_REPORT_ORDER  := test=report_order,seed=10

.PHONY: test-eco1-bench
test-eco1-bench: $(EB_SRC)/.patched
	@mkdir -p $(CHECK_DIR)
	@echo "eco1 bench on the release 1.0 RTL"
	@$(SIGNOFF) run $(EB_DIR)/selenge_idx_eco1_bench.toml --only bench --out $(EB_OUT) -j $(THREADS) \
		> $(EB_OUT).log 2>&1 || true
	@grep -E "^(PASS|FAIL|ERROR) |^ +(fail|error) " $(EB_OUT).log || true
	@test -f "$(EB_LOGS)/run.$(EB_LIST_CUT).log" || { echo "CHECK FAILED: no bench runs, see $(EB_OUT).log"; false; }
	@$(call bench_run_is,$(EB_LIST_CUT),FAIL)
	@$(call bench_fails_only,$(EB_LIST_CUT),east list cut|east_valid 1 where no list beat is due|east list with beat 0 due in cycle P\+3 )
	@grep -q "east list with beat 0 due in cycle P+3 of a core reset: 1 beats sent, expected 0" "$(EB_LOGS)/run.$(EB_LIST_CUT).log" || \
		{ echo "CHECK FAILED: the list cut at P+3 was not reported"; false; }
	@$(call bench_run_is,$(EB_FABRIC_REPORT),FAIL)
	@$(call bench_fails_only,$(EB_FABRIC_REPORT),after the fabric reset at .* by an event reported before it|ERROR after a fabric reset that followed a report)
	@$(call bench_run_is,$(EB_REPORT_ORDER),PASS)
	@echo "test-eco1-bench: the list cut and the repeated report fail on release 1.0, the rest passes"

test: test-eco1-bench
