# ============================================================================
# The 1.1 GHz grade
# ============================================================================

G_DIR       := $(BUILD)/flow/grade_1100mhz

# ---------------------------------------------------------------- Bench at any core period

# Release 1.2's RTL and bench (ECO 1's patches) with the grade's bench patch
# after them, and a description of each level at the grade's period and at
# 1.0 ns, named by the period in ps. The grade's configurations take one of
# them by their variable period.
G_SRC         := $(G_DIR)/src
G_BENCH_PATCH := eco/grade_1100mhz_bench.patch
G_BENCH_RUNS  := score_partition_909ps selenge_idx_909ps score_partition_1000ps selenge_idx_1000ps
G_BENCH_TARGETS := $(addprefix grade-bench-,$(G_BENCH_RUNS))

$(G_SRC)/.patched: $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH) $(E_PATCHES) $(G_BENCH_PATCH) \
		designs/selenge_idx.json designs/score_partition.json scripts/grade_design.py
	@rm -rf $(G_SRC) && mkdir -p $(G_SRC)
	@cp --parents $(sort $(T_RTL_FROZEN) $(P_RTL) $(E_BENCH)) designs/selenge_idx.json $(G_SRC)/
	@for patch in $(E_PATCHES) $(G_BENCH_PATCH); do \
		echo "grade: $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(G_SRC) < $$patch; done
	@for run in $(G_BENCH_RUNS); do \
		level=$${run%_*}; period=$${run##*_}; \
		$(PYTHON) scripts/grade_design.py --top $(G_SRC)/designs/selenge_idx.json --level designs/$$level.json \
			--sources $(G_SRC) --period-ps $${period%ps} --output $(G_SRC)/$$run.json; done
	@touch $@

.PHONY: grade-sources
grade-sources: $(G_SRC)/.patched

# The lock, the descriptions, the bench and coverage of one level at one
# period, in a folder of its own
grade_bench = ( echo "sign-off: $(1)_1100mhz at $(2), bench"; mkdir -p $(CHECK_DIR); status=0; \
	$(SIGNOFF) run signoff/$(1)_1100mhz.toml -D period=$(2) --only lock,design,bench,coverage \
		--out $(CHECK_DIR)/$(1)_1100mhz.$(2) -j $(THREADS) > $(CHECK_DIR)/$(1)_1100mhz.$(2).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error) |^SIGNOFF " $(CHECK_DIR)/$(1)_1100mhz.$(2).log || true; \
	[ $$status -eq 0 ] || { echo "CHECK FAILED: $(1)_1100mhz at $(2) (exit $$status), see $(CHECK_DIR)/$(1)_1100mhz.$(2).log"; false; } )

.PHONY: $(G_BENCH_TARGETS) grade-bench grade-bench-909ps

$(filter grade-bench-score_partition_%,$(G_BENCH_TARGETS)): grade-bench-score_partition_%: $(G_SRC)/.patched
	@$(call grade_bench,score_partition,$*)

$(filter grade-bench-selenge_idx_%,$(G_BENCH_TARGETS)): grade-bench-selenge_idx_%: $(G_SRC)/.patched
	@$(call grade_bench,selenge_idx,$*)

# The configurations' fault, a further ECO patch that sign-off applies to a
# copy of the project before it makes the grade's sources there, must fail
# the bench at each level and period
G_FAULT_TARGETS := $(addprefix grade-faults-,$(G_BENCH_RUNS))

grade_faults = ( echo "sign-off: $(1)_1100mhz at $(2), faults"; mkdir -p $(CHECK_DIR); status=0; \
	$(SIGNOFF) run signoff/$(1)_1100mhz.toml -D period=$(2) --only faults \
		--out $(CHECK_DIR)/$(1)_1100mhz.$(2).faults -j $(THREADS) > $(CHECK_DIR)/$(1)_1100mhz.$(2).faults.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error) |^SIGNOFF " $(CHECK_DIR)/$(1)_1100mhz.$(2).faults.log || true; \
	[ $$status -eq 0 ] || { echo "CHECK FAILED: faults of $(1)_1100mhz at $(2) (exit $$status), see $(CHECK_DIR)/$(1)_1100mhz.$(2).faults.log"; false; } )

.PHONY: $(G_FAULT_TARGETS) grade-faults
$(filter grade-faults-score_partition_%,$(G_FAULT_TARGETS)): grade-faults-score_partition_%: $(G_SRC)/.patched
	@$(call grade_faults,score_partition,$*)

$(filter grade-faults-selenge_idx_%,$(G_FAULT_TARGETS)): grade-faults-selenge_idx_%: $(G_SRC)/.patched
	@$(call grade_faults,selenge_idx,$*)

grade-faults: $(G_FAULT_TARGETS)

# Both levels at the grade's period, which the test command runs; the runs
# at 1.0 ns, which show the same bench passing at the release's period, are
# made with grade-bench
grade-bench-909ps: grade-bench-selenge_idx_909ps grade-bench-score_partition_909ps
grade-bench: $(G_BENCH_TARGETS)

test: grade-bench-909ps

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

# ---------------------------------------------------------------- Sign-off of the grade

# The grade's configurations describe their design from the patched sources
ifeq ($(GRADE),1100mhz)
signoff-score_partition signoff-selenge_idx: $(G_SRC)/.patched
endif

# ---------------------------------------------------------------- Rebuilding release 1.3

# The files of release 1.3 that the chip takes, both levels' netlists, DEF,
# GDS and views, against the checksums of the release run's build, a clean
# clone of f85ac99 built from nothing by make GRADE=1100mhz THREADS=8 signoff
# SIGNOFF_ARGS=--release. eco/release_1.3.sha256 was written in that build's
# flow folder by sha256sum with the sixteen files named as the list names
# them. The SPEF files are left out because their header carries the time of
# extraction. Only the grade's settings build these files in the folders
# that the list names, so any other setting fails here rather than check
# folders that it did not build.
G_RELEASE_SUMS := $(CURDIR)/eco/release_1.3.sha256

grade_release_check = ( cd $(2) && sha256sum --check --strict $(1) | sed 's/^/    /' ) \
	|| { echo "CHECK FAILED: check-release-1.3: a file differs from release 1.3's or is missing"; false; }

.PHONY: check-release-1.3 test-check-release-1.3
ifeq ($(RELEASE)/$(GRADE)/$(LAYOUT_SUFFIX),1.2/1100mhz/_1100mhz)
G_RELEASE_FILES := $(P_DIR)/1_synth.v $(P_DIR)/9_route.def $(P_DIR)/9_route.v $(P_DIR)/10_final.gds \
	views-score_partition $(T_DIR)/1_synth.v $(T_DIR)/9_threshold.def $(T_DIR)/9_threshold.v \
	$(T_DIR)/10_final.gds views-selenge_idx

check-release-1.3: $(G_RELEASE_FILES)
	@echo "check: release 1.3's top and partition rebuilt byte for byte"
	@$(call grade_release_check,$(G_RELEASE_SUMS),$(BUILD)/flow)
	@echo "PASS check-release-1.3: every file equals release 1.3's"

# The same comparison on scratch copies of the flow folder, each a folder of
# links to the built files: unspoiled it must pass, and it must fail with
# one byte of the partition's LEF changed, with one sum of the list changed
# and with the top's routed netlist missing. The spoiled LEF is a copy, never
# the link, so the build itself is not touched.
G_RELEASE_TEST_DIR := $(abspath $(BUILD))/flow/tests/check_release_1.3
G_RELEASE_CASES    := good byte sum missing

test-check-release-1.3: $(G_RELEASE_FILES)
	@rm -rf $(G_RELEASE_TEST_DIR)
	@for case in $(G_RELEASE_CASES); do \
		awk '{ print $$2 }' $(G_RELEASE_SUMS) | while read -r file; do \
			mkdir -p $$(dirname $(G_RELEASE_TEST_DIR)/$$case/$$file); \
			ln -s $(abspath $(BUILD))/flow/$$file $(G_RELEASE_TEST_DIR)/$$case/$$file; done; done

	@cp $(G_RELEASE_SUMS) $(G_RELEASE_TEST_DIR)/good.sha256
	@cp $(G_RELEASE_SUMS) $(G_RELEASE_TEST_DIR)/byte.sha256
	@cp $(G_RELEASE_SUMS) $(G_RELEASE_TEST_DIR)/missing.sha256
	@awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(G_RELEASE_SUMS) \
		> $(G_RELEASE_TEST_DIR)/sum.sha256
	@lef=score_partition_1100mhz/views/score_partition.lef; \
		rm $(G_RELEASE_TEST_DIR)/byte/$$lef; cp $(BUILD)/flow/$$lef $(G_RELEASE_TEST_DIR)/byte/$$lef; \
		$(PYTHON) -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); \
			data[200] ^= 1; open(path, "wb").write(data)' $(G_RELEASE_TEST_DIR)/byte/$$lef
	@rm $(G_RELEASE_TEST_DIR)/missing/selenge_idx_1100mhz/9_threshold.v

	@for case in $(G_RELEASE_CASES); do \
		status=0; { $(call grade_release_check,$(G_RELEASE_TEST_DIR)/$$case.sha256,$(G_RELEASE_TEST_DIR)/$$case); } \
			> $(G_RELEASE_TEST_DIR)/$$case.log 2>&1 || status=$$?; \
		echo "$$case: exit status $$status"; grep -E "FAILED|WARNING" $(G_RELEASE_TEST_DIR)/$$case.log | sed 's/^ */    /' || true; \
		echo $$status > $(G_RELEASE_TEST_DIR)/$$case.status; done
	@[ $$(cat $(G_RELEASE_TEST_DIR)/good.status) -eq 0 ]
	@! grep -q "CHECK FAILED" $(G_RELEASE_TEST_DIR)/good.log
	@for case in byte sum missing; do [ $$(cat $(G_RELEASE_TEST_DIR)/$$case.status) -ne 0 ]; \
		grep -q "^CHECK FAILED: check-release-1.3: " $(G_RELEASE_TEST_DIR)/$$case.log; done
	@grep -q '^ *score_partition_1100mhz/views/score_partition.lef: FAILED$$' $(G_RELEASE_TEST_DIR)/byte.log
	@grep -q '^ *score_partition_1100mhz/1_synth.v: FAILED$$' $(G_RELEASE_TEST_DIR)/sum.log
	@grep -q '^ *selenge_idx_1100mhz/9_threshold.v: FAILED open or read$$' $(G_RELEASE_TEST_DIR)/missing.log
	@echo "test-check-release-1.3: the unspoiled copy passes, a changed byte, a changed sum and a missing file each fail"
else
check-release-1.3 test-check-release-1.3:
	@echo "CHECK FAILED: $@ compares score_partition_1100mhz and selenge_idx_1100mhz, which GRADE=1100mhz RELEASE=1.2 builds, not $(notdir $(P_DIR)) and $(notdir $(T_DIR)) (GRADE=$(GRADE) RELEASE=$(RELEASE))"
	@false
endif
