# ============================================================================
# The project's own checks of the routed levels
# ============================================================================

OWN_DIR  := $(BUILD)/own_checks$(LAYOUT_SUFFIX)
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODEL := tests/scan/key_macro_stub.sv

# The routed top that the checks read: release 1.0's by default, the ECO's
# when make/eco.mk names its files
P_ROUTED_V    := $(P_DIR)/9_route.v
T_ROUTED_V    ?= $(T_DIR)/9_threshold.v
T_ROUTED_DEF  ?= $(T_DIR)/9_threshold.def
T_ROUTED_SPEF ?= $(T_DIR)/9_threshold.spef

.PHONY: own-checks test-own-checks
own-checks: scan-shift

# ---------------------------------------------------------------- Scan shift

# Chains traced on the routed DEFs give each chain's length and inversions;
# the netlists then shift a random pattern with scan_en held 1, and every
# chain must give it back after exactly its length, at its polarity.
SCAN_DIR := $(OWN_DIR)/scan

$(SCAN_DIR)/models/models.f: scripts/scan_shift.py $(P_ROUTED_V) $(T_ROUTED_V)
	@rm -rf $(@D)
	@$(PYTHON) scripts/scan_shift.py models --kit $(KIT_MODELS) --out $(@D) --netlist $(P_ROUTED_V) $(T_ROUTED_V)

# Trace of one level: DEF, its chains file, the block's chains (or nothing)
define scan_trace
	@mkdir -p $(dir $(2))
	@LEF_FILES="$(T_LEFS)" CHAIN_DEF=$(1) CHAIN_REPORT=$(2) BLOCK_CHAINS=$(3) \
		openroad -no_splash -exit scripts/scan_chains.tcl > $(2).log 2>&1 \
		|| { grep -E "^FAIL" $(2).log; echo "FAIL scan_trace: $(1) (see $(2).log)"; exit 1; }
endef

# Shift run of one level: chains, netlists, chain count, slice (0 or 1), name
define scan_run
	@cycles=$$($(PYTHON) scripts/scan_shift.py stimulus --chains $(1) --out $(SCAN_DIR)/$(5).stimulus) \
		&& rm -f $(SCAN_DIR)/$(5).seen \
		&& THREADS=$(THREADS) $(SCAN_SIM) $(SCAN_DIR)/$(5) $(3) $$cycles $(SCAN_DIR)/$(5).stimulus \
			$(SCAN_DIR)/$(5).seen $(SCAN_DIR)/models/models.f $(4) $(2) $(MACRO_MODEL) > $(SCAN_DIR)/$(5).sim.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/$(5).sim.log; echo "FAIL scan_shift: the simulation of $(5) stopped (see $(SCAN_DIR)/$(5).sim.log)"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py judge --chains $(1) --stimulus $(SCAN_DIR)/$(5).stimulus --seen $(SCAN_DIR)/$(5).seen
endef

.PHONY: scan-shift scan-shift-score_partition scan-shift-selenge_idx
scan-shift: scan-shift-score_partition scan-shift-selenge_idx

$(SCAN_DIR)/score_partition.chains: $(P_DIR)/9_route.def scripts/scan_chains.tcl
	$(call scan_trace,$<,$@,)

$(SCAN_DIR)/selenge_idx.chains: $(T_ROUTED_DEF) $(SCAN_DIR)/score_partition.chains scripts/scan_chains.tcl
	$(call scan_trace,$<,$@,$(SCAN_DIR)/score_partition.chains)

scan-shift-score_partition: $(SCAN_DIR)/score_partition.chains $(SCAN_DIR)/models/models.f tests/scan/scan_shift_tb.sv
	@echo "check: scan shift through score_partition"
	$(call scan_run,$<,$(P_ROUTED_V),2,0,score_partition)

scan-shift-selenge_idx: $(SCAN_DIR)/selenge_idx.chains $(SCAN_DIR)/models/models.f tests/scan/scan_shift_tb.sv
	@echo "check: scan shift through selenge_idx and its eight partitions"
	$(call scan_run,$<,$(T_ROUTED_V) $(P_ROUTED_V),22,1,selenge_idx)

# A partition netlist with one flop's scan enable tied low must fail the
# shift at the top, in the chain that holds that flop
SCAN_TEST_DIR := $(OWN_DIR)/tests/scan

.PHONY: test-scan-shift
test-scan-shift: $(SCAN_DIR)/selenge_idx.chains $(SCAN_DIR)/models/models.f tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_TEST_DIR)
	@awk '!done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1} {print}' $(P_ROUTED_V) > $(SCAN_TEST_DIR)/score_partition.v
	@! cmp -s $(P_ROUTED_V) $(SCAN_TEST_DIR)/score_partition.v
	@! $(MAKE) --no-print-directory scan-shift-selenge_idx BUILD=$(BUILD) P_ROUTED_V=$(SCAN_TEST_DIR)/score_partition.v \
		SCAN_DIR=$(SCAN_TEST_DIR) > $(SCAN_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-scan-shift: the shift passed with a scan enable tied low"; exit 1; }
	@grep -E "^FAIL chain_" $(SCAN_TEST_DIR)/spoiled.log | head -3
	@grep -qE "^FAIL chain_" $(SCAN_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-scan-shift: no chain failed (see $(SCAN_TEST_DIR)/spoiled.log)"; exit 1; }
	@echo "PASS test-scan-shift: a scan enable tied low fails the shift"

test-own-checks: test-scan-shift

# ---------------------------------------------------------------- Floorplan and chains of the top

# The floorplan check at the top: pin sides and layers, every chain from its
# scan_in to its scan_out, the chains of one clock within one flop of each
# other and none longer than the partitions' longest by more than 0.5%. The
# partitions' chains count with the lengths that the trace of the routed
# partition gives. CI runs it on the stitched top; the own checks run it on
# the routed top, after the reorder on the clock tree.
TOP_FLOORPLAN_DIR := $(OWN_DIR)/floorplan
top_floorplan_env = $(top_env) LIMITS=signoff/selenge_idx.limits.toml \
	BLOCK_CHAINS=$(SCAN_DIR)/score_partition.chains CHECK_CMD="openroad -no_splash -exit scripts/check_floorplan.tcl"

# One run of the check: its name and DEF
define top_floorplan_run
	@mkdir -p $(TOP_FLOORPLAN_DIR)
	@status=0; $(top_floorplan_env) CHECK_DEF=$(2) openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(TOP_FLOORPLAN_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|SKIP) " $(TOP_FLOORPLAN_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^check_floorplan: all PASS$$" $(TOP_FLOORPLAN_DIR)/$(1).log; then \
		tail -2 $(TOP_FLOORPLAN_DIR)/$(1).log; \
		echo "FAIL check_floorplan/selenge_idx: $(1) layout, exit $$status (see $(TOP_FLOORPLAN_DIR)/$(1).log)"; exit 1; fi
endef

.PHONY: gate-floorplan-selenge_idx check-floorplan-selenge_idx test-check-floorplan-selenge_idx
gate-floorplan-selenge_idx: $(T_DIR)/5_stitch.def $(SCAN_DIR)/score_partition.chains scripts/check_floorplan.tcl
	@echo "check: floorplan and chains of the stitched selenge_idx"
	$(call top_floorplan_run,stitched,$(T_DIR)/5_stitch.def)

check-floorplan-selenge_idx: $(T_ROUTED_DEF) $(SCAN_DIR)/score_partition.chains scripts/check_floorplan.tcl
	@echo "check: floorplan and chains of the routed selenge_idx"
	$(call top_floorplan_run,routed,$(T_ROUTED_DEF))

own-checks: check-floorplan-selenge_idx

# Spoiled copies of the stitched top must fail: two core chains run into one,
# the fabric chain ending on a synchronizer's first stage, a flop cut out of
# its chain and a scan pin on the east edge
test-check-floorplan-selenge_idx: $(T_DIR)/5_stitch.def $(SCAN_DIR)/score_partition.chains scripts/check_floorplan.tcl \
		tests/flow/check_floorplan_top_bad.sh tests/flow/spoil_chains.tcl
	@$(top_floorplan_env) tests/flow/check_floorplan_top_bad.sh $(T_DIR)/5_stitch.def $(OWN_DIR)/tests/floorplan

test-flow: test-check-floorplan-selenge_idx

# ---------------------------------------------------------------- Flat timing

# The routed top with the routed partition's netlist and SPEF under each of
# its eight instances, at SS and FF in both modes, one corner a session.
# Setup and hold are judged on the paths from register and key macro clock
# pins to every endpoint but a top-level port, within and across the
# partitions. The top's port paths are reported and not judged, because
# their budgets count from the mean clock arrival at the top's own
# registers, and here the mean takes in the partitions' registers too.
FLAT_DIR := $(OWN_DIR)/flat
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
flat_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
own-checks: flat-timing

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(T_ROUTED_V) $(P_ROUTED_V) $(T_ROUTED_SPEF) \
		$(P_DIR)/9_route.spef scripts/flat_timing.tcl $(T_SDC)
	@mkdir -p $(FLAT_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	status=0; SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner SDC=$(T_SDC) LIB_FILES="$(call flat_libs,$(word 2,$(subst _, ,$*)))" \
		TOP_NETLIST=$(T_ROUTED_V) BLOCK_NETLIST=$(P_ROUTED_V) TOP_SPEF=$(FLAT_TOP_SPEF) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
		$(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|SKIP|judged) " $(FLAT_DIR)/$*.log || true; \
	if [ $$status -ne 0 ] || [ $$(grep -cE "^PASS flat_(setup|hold)/" $(FLAT_DIR)/$*.log) -ne 2 ]; then \
		tail -3 $(FLAT_DIR)/$*.log; echo "FAIL flat_timing/$*: exit $$status (see $(FLAT_DIR)/$*.log)"; exit 1; fi

FLAT_TOP_SPEF ?= $(T_ROUTED_SPEF)
FLAT_BLOCK_SPEF ?= $(P_DIR)/9_route.spef

# The measured boundary from which the partition's input hold budget is
# derived (integration notes): in flat timing at SS and FF, how soon after
# each partition's mean clock arrival the top's data reaches its inputs, and
# the shortest way from a launching register's clock to a partition's pin.
# A report, not a check; flat timing is the check that the budget holds.
BOUNDARY_DIR := $(OWN_DIR)/boundary

.PHONY: boundary-budgets boundary-budgets-ss boundary-budgets-ff
boundary-budgets: boundary-budgets-ss boundary-budgets-ff

boundary-budgets-ss boundary-budgets-ff: boundary-budgets-%: $(T_ROUTED_V) $(P_ROUTED_V) $(T_ROUTED_SPEF) \
		$(P_DIR)/9_route.spef scripts/boundary_budgets.tcl
	@mkdir -p $(BOUNDARY_DIR)
	@FLAT_CORNER=$* SIGNOFF_MODE=func SDC=$(T_SDC) LIB_FILES="$(call flat_libs,$*)" \
		TOP_NETLIST=$(T_ROUTED_V) BLOCK_NETLIST=$(P_ROUTED_V) TOP_SPEF=$(FLAT_TOP_SPEF) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
		$(PNR_CMD) scripts/boundary_budgets.tcl > $(BOUNDARY_DIR)/$*.log 2>&1 \
		|| { tail -3 $(BOUNDARY_DIR)/$*.log; echo "FAIL boundary_budgets/$* (see $(BOUNDARY_DIR)/$*.log)"; exit 1; }
	@grep "^lowest " $(BOUNDARY_DIR)/$*.log

# Two spoiled copies of the SDC must fail: a core clock of 600 ps fails
# flat setup at SS, and a minimum delay of 100 ps through the partitions'
# refill inputs fails hold at FF on the paths from the top's refill router
FLAT_TEST_DIR := $(OWN_DIR)/tests/flat

.PHONY: test-flat-timing
test-flat-timing: $(T_ROUTED_V) $(P_ROUTED_V) scripts/flat_timing.tcl $(T_SDC)
	@mkdir -p $(FLAT_TEST_DIR)
	@awk '!done && /set core_period [0-9]+$$/ {sub(/[0-9]+$$/, "600"); done = 1} {print}' $(T_SDC) > $(FLAT_TEST_DIR)/fast_clock.sdc
	@{ cat $(T_SDC); echo 'set_min_delay 100 -through [get_pins {u_partition_*/refill_data[*]}]'; } > $(FLAT_TEST_DIR)/boundary_hold.sdc
	@! cmp -s $(T_SDC) $(FLAT_TEST_DIR)/fast_clock.sdc
	@! $(MAKE) --no-print-directory flat-timing-func_ss BUILD=$(BUILD) T_SDC=$(FLAT_TEST_DIR)/fast_clock.sdc \
		FLAT_DIR=$(FLAT_TEST_DIR) > $(FLAT_TEST_DIR)/fast_clock.log 2>&1 || \
		{ echo "FAIL test-flat-timing: flat timing passed at a 600 ps core clock"; exit 1; }
	@grep -E "^FAIL flat_setup/func/ss" $(FLAT_TEST_DIR)/fast_clock.log || \
		{ echo "FAIL test-flat-timing: no setup failure (see $(FLAT_TEST_DIR)/fast_clock.log)"; exit 1; }
	@! $(MAKE) --no-print-directory flat-timing-func_ff BUILD=$(BUILD) T_SDC=$(FLAT_TEST_DIR)/boundary_hold.sdc \
		FLAT_DIR=$(FLAT_TEST_DIR) > $(FLAT_TEST_DIR)/boundary_hold.log 2>&1 || \
		{ echo "FAIL test-flat-timing: flat timing passed with 100 ps of hold through the refill inputs"; exit 1; }
	@grep -E "^FAIL flat_hold/func/ff: worst slack -.* at u_partition_[0-7]/.* from u_refill_router\." $(FLAT_TEST_DIR)/boundary_hold.log || \
		{ echo "FAIL test-flat-timing: no hold failure into a partition (see $(FLAT_TEST_DIR)/boundary_hold.log)"; exit 1; }
	@echo "PASS test-flat-timing: a 600 ps core clock fails flat setup, and a minimum delay through the refill inputs fails hold into the partitions"

test-own-checks: test-flat-timing

# ---------------------------------------------------------------- Control outputs after reset

# The slice RTL in four states from an unknown start: both resets, a refill
# and swap query, a core reset near row 60 of the pass, then a refill and
# query again. Every control output must be 0 or 1 from a few cycles into
# reset on, and exactly the second pass's list must come out.
RESET_X_DIR := $(OWN_DIR)/reset_x
RESET_X_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/selenge_idx.json'))['files']))")
RESET_X_MODELS := -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(PLATFORM_DIR)/verilog/$(MACRO).v
RESET_X_SEED ?= 1

.PHONY: reset-x-check
reset-x-check: tests/reset_x/reset_x_tb.sv $(PLATFORM_STAMP)
	@mkdir -p $(RESET_X_DIR)
	@echo "check: control outputs known after reset, seed $(RESET_X_SEED), RTL of $(dir $(lastword $(RESET_X_RTL)))"
	@status=0; THREADS=4 $(RESET_X_SIM) $(RESET_X_SEED) $(RESET_X_MODELS) $(RESET_X_RTL) \
		> $(RESET_X_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) |^checked " $(RESET_X_DIR)/sim.log || true; \
	if [ $$status -ne 0 ] || ! grep -qE "^PASS reset_x:" $(RESET_X_DIR)/sim.log; then \
		tail -3 $(RESET_X_DIR)/sim.log; echo "FAIL reset_x_check: exit $$status (see $(RESET_X_DIR)/sim.log)"; exit 1; fi

own-checks: reset-x-check

# A copy of the east port whose valid and last registers have lost their
# reset must leave east_valid unknown
RESET_X_TEST_DIR := $(OWN_DIR)/tests/reset_x

.PHONY: test-reset-x-check
test-reset-x-check: tests/reset_x/reset_x_tb.sv
	@mkdir -p $(RESET_X_TEST_DIR)
	@awk '!done && /if \(core_reset\) begin/ {sub(/core_reset/, "1'"'"'b0"); done = 1} {print}' rtl/east_port.sv \
		> $(RESET_X_TEST_DIR)/east_port.sv
	@! cmp -s rtl/east_port.sv $(RESET_X_TEST_DIR)/east_port.sv
	@! $(MAKE) --no-print-directory reset-x-check BUILD=$(BUILD) RESET_X_DIR=$(RESET_X_TEST_DIR) \
		RESET_X_RTL="$(subst rtl/east_port.sv,$(RESET_X_TEST_DIR)/east_port.sv,$(RESET_X_RTL))" \
		> $(RESET_X_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-reset-x-check: the check passed with east_valid out of reset"; exit 1; }
	@grep -E "^FAIL reset_x: east_valid" $(RESET_X_TEST_DIR)/spoiled.log | head -2
	@grep -qE "^FAIL reset_x: east_valid" $(RESET_X_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-reset-x-check: east_valid was not seen unknown (see $(RESET_X_TEST_DIR)/spoiled.log)"; exit 1; }
	@echo "PASS test-reset-x-check: an east port without reset leaves east_valid unknown"

test-own-checks: test-reset-x-check

# ---------------------------------------------------------------- Targets

# Threshold share of both levels, the partition's outline and its starting
# utilization from the floorplan's report, the top's channels and pin sides,
# routing layers, and no withdrawn macro anywhere. The placed partition's
# floorplan items stay with check-floorplan.
TARGETS_DIR := $(OWN_DIR)/targets
TARGETS_TOP_DEF ?= $(T_ROUTED_DEF)
TARGETS_PARTITION_DEF ?= $(P_DIR)/9_route.def
TARGETS_FLOORPLAN_REPORT ?= $(P_DIR)/reports/2_floorplan.utilization.rpt
TARGETS_STAGE_DIRS ?= $(P_DIR) $(T_DIR)

# Release 1.2's goal of at most 1,000 hold buffers in each level, from the
# breakdown of release 1.1 (1,540 a partition, 1,705 at the top)
ifeq ($(RELEASE),1.2)
TARGETS_GOALS := --hold-buffers-most 1000
endif

.PHONY: targets-check
targets-check: scripts/check_targets.py $(P_DIR)/2_floorplan.odb $(P_DIR)/9_route.def $(P_ROUTED_V) \
		$(TARGETS_TOP_DEF) $(T_ROUTED_V)
	@mkdir -p $(TARGETS_DIR)
	@echo "check: targets of both routed levels"
	@status=0; $(PYTHON) scripts/check_targets.py \
		--partition-def $(TARGETS_PARTITION_DEF) --partition-netlist $(P_ROUTED_V) \
		--partition-floorplan $(TARGETS_FLOORPLAN_REPORT) \
		--top-def $(TARGETS_TOP_DEF) --top-netlist $(T_ROUTED_V) \
		--tech-lef $(firstword $(LEF_FILES)) --lefs $(wordlist 2,$(words $(LEF_FILES)),$(LEF_FILES)) \
		--stage-dirs $(TARGETS_STAGE_DIRS) $(TARGETS_GOALS) > $(TARGETS_DIR)/targets.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) " $(TARGETS_DIR)/targets.log || true; \
	if [ $$status -ne 0 ] || ! grep -qE "^PASS check_targets:" $(TARGETS_DIR)/targets.log; then \
		grep -vE "^(PASS|FAIL) " $(TARGETS_DIR)/targets.log | tail -2; echo "FAIL targets_check: exit $$status (see $(TARGETS_DIR)/targets.log)"; exit 1; fi

own-checks: targets-check

# Spoiled copies must fail four items: the routed top with west_valid moved
# to the east edge, the routed partition with one signal wire lifted from M4
# to M7, a partition netlist that names the withdrawn macro, and a floorplan
# report whose netlist has a quarter more cell area than the outline holds
TARGETS_TEST_DIR := $(OWN_DIR)/tests/targets
TARGETS_SPOILED := $(TARGETS_TEST_DIR)/score_partition

.PHONY: test-targets-check
test-targets-check: scripts/check_targets.py $(T_DIR)/9_threshold.def $(P_DIR)/9_route.def $(P_ROUTED_V) \
		$(P_DIR)/2_floorplan.odb
	@mkdir -p $(TARGETS_SPOILED)
	@awk '/^DIEAREA/ {east = $$7} /^ *- west_valid / {moving = 1} \
		moving && /\+ (PLACED|FIXED) \(/ {sub(/\( -?[0-9]+ /, "( " east " "); moving = 0} {print}' \
		$(T_DIR)/9_threshold.def > $(TARGETS_TEST_DIR)/west_pin_east.def
	@awk '/^NETS/ {nets = 1} nets && !done && /^ *NEW M4 \(/ {sub(/NEW M4/, "NEW M7"); done = 1} {print}' \
		$(P_DIR)/9_route.def > $(TARGETS_SPOILED)/9_route.def
	@awk '!done && /^ *fakeram_256x64 / {sub(/fakeram_256x64/, "fakeram_256x128"); done = 1} {print}' \
		$(P_ROUTED_V) > $(TARGETS_SPOILED)/9_route.v
	@awk '$$1 == "cell_area_um2" {$$2 = sprintf("%.3f", 1.25 * $$2)} {print}' \
		$(TARGETS_FLOORPLAN_REPORT) > $(TARGETS_SPOILED)/2_floorplan.utilization.rpt
	@! cmp -s $(T_DIR)/9_threshold.def $(TARGETS_TEST_DIR)/west_pin_east.def
	@! cmp -s $(P_DIR)/9_route.def $(TARGETS_SPOILED)/9_route.def
	@! cmp -s $(P_ROUTED_V) $(TARGETS_SPOILED)/9_route.v
	@! cmp -s $(TARGETS_FLOORPLAN_REPORT) $(TARGETS_SPOILED)/2_floorplan.utilization.rpt
	@! $(MAKE) --no-print-directory targets-check BUILD=$(BUILD) TARGETS_DIR=$(TARGETS_TEST_DIR) \
		TARGETS_TOP_DEF=$(TARGETS_TEST_DIR)/west_pin_east.def TARGETS_PARTITION_DEF=$(TARGETS_SPOILED)/9_route.def \
		TARGETS_FLOORPLAN_REPORT=$(TARGETS_SPOILED)/2_floorplan.utilization.rpt \
		TARGETS_STAGE_DIRS="$(TARGETS_SPOILED) $(T_DIR)" TARGETS_GOALS="--hold-buffers-most 10" \
		> $(TARGETS_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-targets-check: the check passed on spoiled layouts"; exit 1; }
	@for item in pin_sides signal_layers/score_partition withdrawn_macro partition_utilization \
			hold_buffers/score_partition hold_buffers/selenge_idx; do \
		grep -E "^FAIL $$item:" $(TARGETS_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-targets-check: $$item did not fail (see $(TARGETS_TEST_DIR)/spoiled.log)"; exit 1; }; done
	@echo "PASS test-targets-check: a west pin on the east edge, an M7 wire in the partition, the withdrawn macro, an overfull floorplan and a bound of 10 hold buffers fail"

test-own-checks: test-targets-check

# ---------------------------------------------------------------- Port clocks

# Clock arrival at the registers behind the ports of both routed levels, at
# SS in both modes. The partition is timed without its driving cells, as its
# view was written, so that the view's latency at an ideal edge compares
# with the layout. The top reads the view as the partitions' timing model.
PORT_CLOCKS_DIR ?= $(OWN_DIR)/port_clocks
PORT_CLOCKS_VIEW ?= $(P_VIEWS)/score_partition_ss.lib
PORT_CLOCKS_TOP_NETLIST ?= $(T_ROUTED_V)
PORT_CLOCKS_TOP_SPEF ?= $(T_ROUTED_SPEF)
PORT_CLOCKS_PARTITION := $(addprefix port-clocks-score_partition-,func shift)
PORT_CLOCKS_TOP := $(addprefix port-clocks-selenge_idx-,func shift)

# One session: name, settings, the number of PASS items it must print
define port_clocks_run
	@mkdir -p $(PORT_CLOCKS_DIR)
	@status=0; $(2) $(PNR_CMD) scripts/check_port_clocks.tcl > $(PORT_CLOCKS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL) " $(PORT_CLOCKS_DIR)/$(1).log || true; \
	passed=$$(grep -cE "^PASS port_clocks/" $(PORT_CLOCKS_DIR)/$(1).log || true); \
	if [ $$status -ne 0 ] || [ $$passed -ne $(3) ]; then \
		grep -vE "^(PASS|FAIL) " $(PORT_CLOCKS_DIR)/$(1).log | tail -2; \
		echo "FAIL port_clocks/$(1): exit $$status, $$passed of $(3) items passed (see $(PORT_CLOCKS_DIR)/$(1).log)"; exit 1; fi
endef

port_clocks_items = $(if $(filter func,$(1)),$(2),$(3))

.PHONY: port-clocks $(PORT_CLOCKS_PARTITION) $(PORT_CLOCKS_TOP)
port-clocks: $(PORT_CLOCKS_PARTITION) $(PORT_CLOCKS_TOP)
own-checks: port-clocks

$(PORT_CLOCKS_PARTITION) $(PORT_CLOCKS_TOP): THREADS := 4

$(PORT_CLOCKS_PARTITION): port-clocks-score_partition-%: $(P_ROUTED_V) $(P_DIR)/9_route.spef $(PORT_CLOCKS_VIEW) \
		scripts/check_port_clocks.tcl $(P_SDC)
	$(call port_clocks_run,score_partition_$*,PORT_LEVEL=score_partition PORT_PERIOD_SCALE=$(PORT_PERIOD_SCALE) SIGNOFF_MODE=$* SDC_NO_DRIVERS=1 \
		SDC=$(P_SDC) NETLIST=$(P_ROUTED_V) SPEF=$(P_DIR)/9_route.spef VIEW_LIB=$(PORT_CLOCKS_VIEW) \
		LIB_FILES="$(SLOW_LIBS)",$(call port_clocks_items,$*,3,1))

$(PORT_CLOCKS_TOP): port-clocks-selenge_idx-%: $(PORT_CLOCKS_TOP_NETLIST) $(PORT_CLOCKS_TOP_SPEF) $(PORT_CLOCKS_VIEW) \
		scripts/check_port_clocks.tcl $(T_SDC)
	$(call port_clocks_run,selenge_idx_$*,PORT_LEVEL=selenge_idx PORT_PERIOD_SCALE=$(PORT_PERIOD_SCALE) SIGNOFF_MODE=$* SDC=$(T_SDC) \
		NETLIST=$(PORT_CLOCKS_TOP_NETLIST) SPEF=$(PORT_CLOCKS_TOP_SPEF) VIEW_LIB=$(PORT_CLOCKS_VIEW) \
		LIB_FILES="$(SLOW_LIBS) $(PORT_CLOCKS_VIEW)",$(call port_clocks_items,$*,11,4))

# The same arrivals on the routed top at TT and FF, each corner with its own
# libraries and partition view in a session of its own: a report of the
# boundary registers' spread against each partition's pin plus view latency
# (integration notes, Latency and skew). The bounds are judged at SS above;
# here a run fails only if a corner does not give all three boundary groups.
PORT_CLOCKS_CORNERS := $(addprefix port-clocks-report-,tt ff)
port_clocks_corner_libs = $(if $(filter tt,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS))

.PHONY: port-clocks-report $(PORT_CLOCKS_CORNERS)
port-clocks-report: $(PORT_CLOCKS_CORNERS)

$(PORT_CLOCKS_CORNERS): THREADS := 4

$(PORT_CLOCKS_CORNERS): port-clocks-report-%: $(PORT_CLOCKS_TOP_NETLIST) $(PORT_CLOCKS_TOP_SPEF) \
		$(P_VIEWS)/score_partition_%.lib scripts/check_port_clocks.tcl $(T_SDC)
	@mkdir -p $(PORT_CLOCKS_DIR)
	@PORT_LEVEL=selenge_idx PORT_PERIOD_SCALE=$(PORT_PERIOD_SCALE) SIGNOFF_MODE=func SDC=$(T_SDC) NETLIST=$(PORT_CLOCKS_TOP_NETLIST) \
		SPEF=$(PORT_CLOCKS_TOP_SPEF) VIEW_LIB=$(P_VIEWS)/score_partition_$*.lib \
		LIB_FILES="$(call port_clocks_corner_libs,$*) $(P_VIEWS)/score_partition_$*.lib" \
		$(PNR_CMD) scripts/check_port_clocks.tcl > $(PORT_CLOCKS_DIR)/selenge_idx_func_$*.log 2>&1 || true
	@lines=$$(grep -cE "^(PASS|FAIL) port_clocks/selenge_idx/func/boundary_(query|refill|score):" \
		$(PORT_CLOCKS_DIR)/selenge_idx_func_$*.log || true); \
	if [ "$$lines" -ne 3 ]; then tail -3 $(PORT_CLOCKS_DIR)/selenge_idx_func_$*.log; \
		echo "FAIL port_clocks_report/$*: $$lines of 3 boundary groups reported (see $(PORT_CLOCKS_DIR)/selenge_idx_func_$*.log)"; exit 1; fi
	@grep -E "^(query|refill|score) .*partitions|boundary_|spread/core_clk" $(PORT_CLOCKS_DIR)/selenge_idx_func_$*.log | sed 's/^/$*: /'

# A copy of the view whose latency arcs are 50 ps late must fail both levels
# in the functional mode: the partition's registers against the view, and
# the top's registers against the partitions
PORT_CLOCKS_TEST_DIR ?= $(OWN_DIR)/tests/port_clocks

.PHONY: test-port-clocks
test-port-clocks: $(PORT_CLOCKS_VIEW) scripts/check_port_clocks.tcl
	@mkdir -p $(PORT_CLOCKS_TEST_DIR)
	@awk '/timing_type : (min|max)_clock_tree_path;/ {left = 2} \
		left && /values\("/ {match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
		late = ""; for (i = 1; i <= count; i++) late = late (i > 1 ? "," : "") (value[i] + 50); \
		$$0 = substr($$0, 1, RSTART) late substr($$0, RSTART + RLENGTH - 1); left--} {print}' \
		$(PORT_CLOCKS_VIEW) > $(PORT_CLOCKS_TEST_DIR)/score_partition_ss.lib
	@[ $$(diff $(PORT_CLOCKS_VIEW) $(PORT_CLOCKS_TEST_DIR)/score_partition_ss.lib | grep -c "^>") -eq 4 ]
	@! $(MAKE) --no-print-directory -k port-clocks-score_partition-func port-clocks-selenge_idx-func BUILD=$(BUILD) \
		PORT_CLOCKS_VIEW=$(PORT_CLOCKS_TEST_DIR)/score_partition_ss.lib PORT_CLOCKS_DIR=$(PORT_CLOCKS_TEST_DIR) \
		> $(PORT_CLOCKS_TEST_DIR)/spoiled.log 2>&1 || \
		{ echo "FAIL test-port-clocks: the check passed with the view's latency 50 ps late"; exit 1; }
	@for item in score_partition/func/query selenge_idx/func/boundary_query; do \
		grep -E "^FAIL port_clocks/$$item:" $(PORT_CLOCKS_TEST_DIR)/spoiled.log || \
		{ echo "FAIL test-port-clocks: $$item did not fail (see $(PORT_CLOCKS_TEST_DIR)/spoiled.log)"; exit 1; }; done
	@echo "PASS test-port-clocks: a view 50 ps late fails the partition's registers and the top's boundary"

test-own-checks: test-port-clocks
