# ============================================================================
# The partition's input model against flat timing
# ============================================================================

# The partition alone, on its own constraints and extracted wires, must read
# no more setup slack at its worst inputs than flat timing of the slice does
# with the top's data at the input budget (INPUT_MODEL_INPUT_SHARE, % of the
# period after the reference register), within INPUT_MODEL_BOUND ps. The
# routed levels are named by their folders, so that a later release's
# layouts are checked as they are:
#   make input-model-check INPUT_MODEL_PARTITION=build/flow/score_partition_r14 \
#       INPUT_MODEL_TOP=build/flow/selenge_idx_r14
INPUT_MODEL_PARTITION   ?= $(BUILD)/flow/score_partition_1100mhz
INPUT_MODEL_TOP         ?= $(BUILD)/flow/selenge_idx_1100mhz
INPUT_MODEL_TOP_STAGE   ?= 9_threshold
INPUT_MODEL_SDC         ?= constraints/score_partition_r14.sdc
INPUT_MODEL_TOP_SDC     ?= constraints/selenge_idx_1100mhz.sdc
INPUT_MODEL_BOUND       ?= 5
INPUT_MODEL_INPUT_SHARE ?= 72
INPUT_MODEL_PIN         ?= u_partition_7/refill_data[56]
INPUT_MODEL_DIR         ?= $(BUILD)/input_model/$(notdir $(INPUT_MODEL_PARTITION))_$(notdir $(INPUT_MODEL_TOP))
INPUT_MODEL_INPUT_MIN   ?= 10

im_block_v    := $(INPUT_MODEL_PARTITION)/9_route.v
im_block_spef := $(INPUT_MODEL_PARTITION)/9_route.spef
im_top_v      := $(INPUT_MODEL_TOP)/$(INPUT_MODEL_TOP_STAGE).v
im_top_spef   := $(INPUT_MODEL_TOP)/$(INPUT_MODEL_TOP_STAGE).spef
im_libs        = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

# One session of scripts/input_model.tcl: step, corner, constraints, output
# file, then further environment
im_session = ( mkdir -p $(dir $(4)); status=0; \
	INPUT_MODEL_STEP=$(1) INPUT_MODEL_CORNER=$(2) SIGNOFF_MODE=func PARTITION_INPUT_MIN=$(INPUT_MODEL_INPUT_MIN) SDC=$(3) \
	INPUT_MODEL_OUT=$(4).tmp BLOCK_NETLIST=$(im_block_v) BLOCK_SPEF=$(im_block_spef) \
	TOP_NETLIST=$(im_top_v) TOP_SPEF=$(im_top_spef) $(5) \
	$(PNR_CMD) scripts/input_model.tcl > $(basename $(4)).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -3 $(basename $(4)).log; \
		echo "FAIL input_model/$(1)_$(2): exit $$status (see $(basename $(4)).log)"; rm -f $(4).tmp; exit 1; fi; \
	mv $(4).tmp $(4) )

# The top on the partition's views, at SS and FF
$(INPUT_MODEL_DIR)/top_func_ss.txt $(INPUT_MODEL_DIR)/top_func_ff.txt: $(INPUT_MODEL_DIR)/top_func_%.txt: \
		$(im_top_v) $(im_top_spef) $(INPUT_MODEL_PARTITION)/views/score_partition_%.lib \
		scripts/input_model.tcl $(INPUT_MODEL_TOP_SDC)
	@$(call im_session,top,$*,$(INPUT_MODEL_TOP_SDC),$@,\
		LIB_FILES="$(call im_libs,$*) $(INPUT_MODEL_PARTITION)/views/score_partition_$*.lib")

# The flat slice, the partition's netlist and wires under each instance
$(INPUT_MODEL_DIR)/flat_func_ss.txt: $(im_top_v) $(im_top_spef) $(im_block_v) $(im_block_spef) \
		scripts/input_model.tcl $(INPUT_MODEL_TOP_SDC)
	@$(call im_session,flat,ss,$(INPUT_MODEL_TOP_SDC),$@,LIB_FILES="$(SLOW_LIBS)")

# The partition alone on the constraints under test
$(INPUT_MODEL_DIR)/alone_func_ss.txt: $(im_block_v) $(im_block_spef) scripts/input_model.tcl $(INPUT_MODEL_SDC)
	@$(call im_session,alone,ss,$(INPUT_MODEL_SDC),$@,LIB_FILES="$(SLOW_LIBS)")

# The slowest edge of each input group at SS and the fastest at FF, at the
# pins of the eight partitions in the top, from which the partition's input
# transitions are taken
.PHONY: input-model-slews
input-model-slews: $(INPUT_MODEL_DIR)/top_func_ss.txt $(INPUT_MODEL_DIR)/top_func_ff.txt scripts/input_model.py
	@$(PYTHON) scripts/input_model.py slews --slow $(INPUT_MODEL_DIR)/top_func_ss.txt \
		--fast $(INPUT_MODEL_DIR)/top_func_ff.txt

im_check_inputs := $(INPUT_MODEL_DIR)/flat_func_ss.txt $(INPUT_MODEL_DIR)/top_func_ss.txt scripts/input_model.py
im_check = $(PYTHON) scripts/input_model.py check --flat $(INPUT_MODEL_DIR)/flat_func_ss.txt \
	--top $(INPUT_MODEL_DIR)/top_func_ss.txt --bound $(INPUT_MODEL_BOUND) --pin '$(INPUT_MODEL_PIN)' \
	--input-share $(INPUT_MODEL_INPUT_SHARE)

.PHONY: input-model-check
input-model-check: $(im_check_inputs) $(INPUT_MODEL_DIR)/alone_func_ss.txt
	@$(im_check) --alone $(INPUT_MODEL_DIR)/alone_func_ss.txt | tee $(INPUT_MODEL_DIR)/check.rpt

# The check must fail on release 1.3's constraints, whose BUFx4 on every
# input gives the first cells inside a sharp edge, and on a session that
# lacks its pins
INPUT_MODEL_TEST_DIR := $(INPUT_MODEL_DIR)/tests
INPUT_MODEL_BAD_SDC  ?= constraints/score_partition_1100mhz.sdc

$(INPUT_MODEL_TEST_DIR)/alone_bufx4_func_ss.txt: $(im_block_v) $(im_block_spef) scripts/input_model.tcl \
		$(INPUT_MODEL_BAD_SDC)
	@$(call im_session,alone,ss,$(INPUT_MODEL_BAD_SDC),$@,LIB_FILES="$(SLOW_LIBS)")

.PHONY: test-input-model-check
test-input-model-check: $(im_check_inputs) $(INPUT_MODEL_DIR)/alone_func_ss.txt \
		$(INPUT_MODEL_TEST_DIR)/alone_bufx4_func_ss.txt
	@! $(im_check) --alone $(INPUT_MODEL_TEST_DIR)/alone_bufx4_func_ss.txt > $(INPUT_MODEL_TEST_DIR)/bufx4.rpt 2>&1 || \
		{ echo "FAIL test-input-model-check: the BUFx4 driving cell passed"; exit 1; }
	@grep -E "^FAIL input_model/worst_pin:" $(INPUT_MODEL_TEST_DIR)/bufx4.rpt || \
		{ echo "FAIL test-input-model-check: no worst-pin failure (see $(INPUT_MODEL_TEST_DIR)/bufx4.rpt)"; exit 1; }
	@grep -v "^pin " $(INPUT_MODEL_DIR)/top_func_ss.txt > $(INPUT_MODEL_TEST_DIR)/no_pins.txt
	@! $(PYTHON) scripts/input_model.py check --flat $(INPUT_MODEL_DIR)/flat_func_ss.txt \
		--top $(INPUT_MODEL_TEST_DIR)/no_pins.txt --alone $(INPUT_MODEL_DIR)/alone_func_ss.txt \
		> $(INPUT_MODEL_TEST_DIR)/no_pins.rpt 2>&1 || \
		{ echo "FAIL test-input-model-check: a top session without pins passed"; exit 1; }
	@grep -E "^FAIL input_model: " $(INPUT_MODEL_TEST_DIR)/no_pins.rpt || \
		{ echo "FAIL test-input-model-check: no failure named (see $(INPUT_MODEL_TEST_DIR)/no_pins.rpt)"; exit 1; }
	@echo "PASS test-input-model-check: release 1.3's BUFx4 model and a top session without pins fail"
