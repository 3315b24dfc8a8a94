# ============================================================================
# Power, placed cells and hold buffers of both routed levels, by unit and kind
# ============================================================================

# Each level is named by its stage folder, its routed stage there and the
# sign-off run that judged that stage: by default the release's (RELEASE),
# release 1.1's with RELEASE=1.0 and release 1.4's top after ECO 2 with
# RELEASE=1.4. Other folders can be named, for example
#   make breakdown BREAKDOWN_TOP_DIR=build/flow/selenge_idx_r12
# The stage's files are inputs here and never built, so a stage folder
# without make rules serves as well.
BREAKDOWN_OUT ?= $(BUILD)/breakdown$(LAYOUT_SUFFIX)

BREAKDOWN_PARTITION_DIR     ?= $(P_DIR)
BREAKDOWN_PARTITION_STAGE   ?= 9_route
BREAKDOWN_PARTITION_SIGNOFF ?= $(CHECK_DIR)/$(P_CONFIG)
BREAKDOWN_PARTITION_CONFIG  ?= signoff/$(P_CONFIG).toml

ifeq ($(BASE),r14)
BREAKDOWN_TOP_DIR     ?= $(BUILD)/flow/selenge_idx_eco2
BREAKDOWN_TOP_STAGE   ?= 11_eco
BREAKDOWN_TOP_SIGNOFF ?= $(CHECK_DIR)/selenge_idx_eco2
BREAKDOWN_TOP_CONFIG  ?= signoff/selenge_idx_eco2.toml
else ifeq ($(RELEASE),1.2)
BREAKDOWN_TOP_DIR     ?= $(T_DIR)
BREAKDOWN_TOP_STAGE   ?= 9_threshold
BREAKDOWN_TOP_SIGNOFF ?= $(CHECK_DIR)/$(T_CONFIG)
BREAKDOWN_TOP_CONFIG  ?= signoff/$(T_CONFIG).toml
else
BREAKDOWN_TOP_DIR     ?= $(E_DIR)
BREAKDOWN_TOP_STAGE   ?= 11_eco
BREAKDOWN_TOP_SIGNOFF ?= $(CHECK_DIR)/selenge_idx_eco1
BREAKDOWN_TOP_CONFIG  ?= signoff/selenge_idx_eco1.toml
endif

# Rebuffer cells already present after global placement are its repeaters;
# later ones come from setup repair. The ECO's folder holds no placement, so
# the top's is that of the layout it started from.
BREAKDOWN_PARTITION_PLACEMENT ?= $(BREAKDOWN_PARTITION_DIR)/5_stitch.def
BREAKDOWN_TOP_PLACEMENT       ?= $(T_DIR)/5_stitch.def

# Hold slack bins in ps, and the modes whose worst slack an endpoint takes
BREAKDOWN_HOLD_BINS ?= 0,5,10,20,30,40
BREAKDOWN_MODES := func shift

# One level: name, stage folder, stage, sign-off run, placement DEF, sign-off
# configuration, timing settings at FF, more options of the power breakdown.
# Every part runs, and the level fails if any did.
define breakdown_level
	@out=$(BREAKDOWN_OUT)/$(1); mkdir -p $$out; status=0; \
	echo "breakdown: $(1) at $(2)/$(3), sign-off run $(4)"; \
	for file in $(2)/$(3).odb $(2)/$(3).spef $(5) $(4)/report.json $(4)/power/instances.tsv \
			$(4)/power/power.tcl $(4)/power/power.log $(6); do \
		[ -f $$file ] || { echo "FAIL breakdown/inputs: no $$file"; exit 1; }; done; \
	BREAKDOWN_DB=$(2)/$(3).odb BREAKDOWN_CELLS=$$out/cells.tsv BREAKDOWN_NETS=$$out/nets.tsv \
		$(PNR_CMD) scripts/breakdown_cells.tcl > $$out/cells.log 2>&1 \
		|| { tail -3 $$out/cells.log; echo "FAIL breakdown/cells: see $$out/cells.log"; exit 1; }; \
	$(PYTHON) scripts/breakdown.py kinds --level $(1) --cells $$out/cells.tsv --nets $$out/nets.tsv \
		--placement-def $(5) --out $$out/kinds.tsv || exit 1; \
	$(PYTHON) scripts/breakdown.py power --level $(1) --kinds $$out/kinds.tsv --power-dir $(4)/power \
		--report $(4)/report.json --config $(6) $(8) --out $$out/power.rst || status=1; \
	$(PYTHON) scripts/breakdown.py placed --level $(1) --kinds $$out/kinds.tsv --report $(4)/report.json \
		--out $$out/placed.rst || status=1; \
	endpoints=""; \
	for mode in $(BREAKDOWN_MODES); do \
		$(7) STAGE_DIR=$(2) SIGNOFF_MODE=$$mode HOLD_STAGE=$(3) HOLD_CORNER=ff \
			HOLD_REPORT=$$out/hold_classes_$$mode.rpt HOLD_ENDPOINTS=$$out/hold_$$mode.tsv \
			$(PNR_CMD) scripts/hold_classes.tcl > $$out/hold_$$mode.log 2>&1 \
			|| { tail -3 $$out/hold_$$mode.log; echo "FAIL breakdown/hold: $$mode, see $$out/hold_$$mode.log"; exit 1; }; \
		endpoints="$$endpoints --endpoints $$mode=$$out/hold_$$mode.tsv"; done; \
	$(PYTHON) scripts/breakdown.py hold --level $(1) --kinds $$out/kinds.tsv $$endpoints \
		--bins $(BREAKDOWN_HOLD_BINS) --out $$out/hold.rst || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL breakdown/$(1): see the FAIL lines above"; exit 1; fi; \
	echo "breakdown: $(1) reports in $$out"
endef

.PHONY: breakdown breakdown-score_partition breakdown-selenge_idx
breakdown: breakdown-score_partition breakdown-selenge_idx

breakdown-score_partition:
	$(call breakdown_level,score_partition,$(BREAKDOWN_PARTITION_DIR),$(BREAKDOWN_PARTITION_STAGE),$(BREAKDOWN_PARTITION_SIGNOFF),$(BREAKDOWN_PARTITION_PLACEMENT),$(BREAKDOWN_PARTITION_CONFIG),$(partition_closing_env),)

# The top is timed on the partition's FF view from the partition's stage
# folder, and each partition counts with the power of its own sign-off run
breakdown-selenge_idx:
	$(call breakdown_level,selenge_idx,$(BREAKDOWN_TOP_DIR),$(BREAKDOWN_TOP_STAGE),$(BREAKDOWN_TOP_SIGNOFF),$(BREAKDOWN_TOP_PLACEMENT),$(BREAKDOWN_TOP_CONFIG),$(top_closing_env) FAST_LIB_FILES="$(FAST_LIBS) $(BREAKDOWN_PARTITION_DIR)/views/score_partition_ff.lib",--block score_partition=$(BREAKDOWN_PARTITION_SIGNOFF)/report.json)

# ---------------------------------------------------------------- Check tests

# On the partition: sign-off's power table cut mid-row and cut by whole rows,
# a row whose power is no number, a power_mw and a placed_cells that the kinds
# do not reach, a cell of unknown name, and hold tables that lack rows, miss a
# buffer or carry a slack that is no number. Each must fail its own item.
BREAKDOWN_TEST_DIR ?= $(BREAKDOWN_OUT)/tests

.PHONY: test-breakdown
test-breakdown: tests/flow/breakdown_bad.sh
	@mkdir -p $(BREAKDOWN_TEST_DIR)
	@PYTHON=$(PYTHON) BREAKDOWN_PLACEMENT=$(BREAKDOWN_PARTITION_PLACEMENT) BREAKDOWN_MAKE="$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) \
		BREAKDOWN_PARTITION_DIR=$(BREAKDOWN_PARTITION_DIR) BREAKDOWN_PARTITION_STAGE=$(BREAKDOWN_PARTITION_STAGE) \
		BREAKDOWN_PARTITION_PLACEMENT=$(BREAKDOWN_PARTITION_PLACEMENT)" \
		tests/flow/breakdown_bad.sh $(BREAKDOWN_PARTITION_SIGNOFF) $(BREAKDOWN_TEST_DIR)

test-own-checks: test-breakdown
