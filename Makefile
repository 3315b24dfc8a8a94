# Selenge-IDX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     ?= build
TOOLS_DIR := tools
THREADS   ?= 8

# The release whose layouts make builds. Release 1.2 re-implements both
# levels in folders of their own (suffix _r12). RELEASE=1.0 builds the
# layouts of release 1.0, on whose routed top ECO 1 makes release 1.1.
RELEASE ?= 1.2

# Release 1.4's base (RELEASE=1.4) is the 1.1 GHz grade laid out again with
# spare cells at both levels and the partition's inputs driven as in place,
# in folders of its own (suffix _r14); ECO 2 then changes its routed top
# (make/eco2.mk). Its flow is the grade's, so it runs with the grade's
# settings and BASE=r14.
BASE :=
ifeq ($(RELEASE),1.4)
override RELEASE := 1.2
override GRADE := 1100mhz
BASE := r14
endif

ifeq ($(RELEASE),1.2)
LAYOUT_SUFFIX := _r12
else ifeq ($(RELEASE),1.0)
LAYOUT_SUFFIX :=
else
$(error RELEASE must be 1.4, 1.2 or 1.0, not '$(RELEASE)')
endif

# The 1.1 GHz grade (GRADE=1100mhz) lays out release 1.2's RTL with its flow
# at a core period of 909 ps, in folders of its own (suffix _1100mhz), on
# constraints made from the release's (make/grade.mk)
GRADE ?=
ifeq ($(GRADE),1100mhz)
ifneq ($(RELEASE),1.2)
$(error GRADE=1100mhz lays out release 1.2, not '$(RELEASE)')
endif
LAYOUT_SUFFIX := _1100mhz
else ifneq ($(GRADE),)
$(error GRADE must be 1100mhz or unset, not '$(GRADE)')
endif

ifeq ($(BASE),r14)
LAYOUT_SUFFIX := _r14
endif

# Sign-off configurations of the release's levels
P_CONFIG := score_partition$(LAYOUT_SUFFIX)
T_CONFIG := selenge_idx$(LAYOUT_SUFFIX)

# Constraints of the levels, each serving both modes; the grade has its own,
# and release 1.4's partition its own input model
SDC_SUFFIX := $(if $(GRADE),_$(GRADE))
P_SDC_SUFFIX := $(if $(BASE),_$(BASE),$(SDC_SUFFIX))

# Release 1.4's base places its spare cells after the scan chains are
# stitched, so that no chain takes a spare flop
PLACE_START := $(if $(BASE),5_spare,5_stitch)

include $(TOOLS_DIR)/tools.mk

.PHONY: all
all: place-score_partition

# ============================================================================
# Physical design
# ============================================================================

# ---------------------------------------------------------------- Platform

# Every step reads this copy, from which the withdrawn 256x128 macro is gone
PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR    := $(BUILD)/platform/asap7
PLATFORM_STAMP  := $(PLATFORM_DIR)/MACROS

$(PLATFORM_STAMP): scripts/strip_platform.sh
	scripts/strip_platform.sh $(PLATFORM_SOURCE) $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_STAMP)

# ---------------------------------------------------------------- Libraries

# SS for setup and synthesis, FF for hold; the macro's one typical view in both
LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR     := $(PLATFORM_DIR)/lef
VT_FLAVOURS ?= RVT LVT SLVT
MACRO       := fakeram_256x64

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(LIB_DIR)/$(MACRO).lib
SLOW_LIBS := $(strip $(call corner_libs,SS))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))
FAST_LIBS := $(strip $(call corner_libs,FF))

LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(LEF_DIR)/$(MACRO).lef

# The platform's bars on small and crowded cells, then what the scan flow
# needs: no DFFHQx4 (no scan twin), scan flops only from the swap, no
# latches, falling-edge or asynchronous set and reset flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Fillers and decap cells of every threshold, as the platform lists them
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# Layout may size the scan flops but never bring a plain flop back
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFH* DFFL* DFFASR* DHL* DLL*

# Settings that synthesis reads from the environment
synth_env = THREADS=$(THREADS) SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEF_FILES)" DONT_USE="$(DONT_USE)"

# ---------------------------------------------------------------- Flow tests

.PHONY: test-flow test-withdrawn-macro
test-flow: test-withdrawn-macro

# A design on the withdrawn 256x128 macro must fail synthesis
test-withdrawn-macro: $(PLATFORM_STAMP)
	@$(synth_env) SYNTH_CMD="$(SYNTH_CMD)" tests/flow/withdrawn_macro.sh $(BUILD)/flow/tests/withdrawn_macro

# ---------------------------------------------------------------- Layout stages

# Each stage is a fresh session that opens the database of the stage before
# it and saves its own, so a change reruns only the stages from there on.
#   1_synth      netlist and cell count
#   2_floorplan  die, key macros, taps, power grid, pins
#   3_scan       flops swapped to scan flops
#   4_gplace     global placement
#   5_stitch     scan chains by location
#   6_place      repair, detailed placement, DEF
#   7_cts        clock tree, port budgets on the tree, hold and setup repair
#   8_groute     global routes, repair on them, antenna check
#   9_route      fillers, detailed routes, DEF, netlist and SPEF
#   10_final     GDS with the cells' layouts

# Run a stage script with the level's settings, keeping its log
define run_stage
	@mkdir -p $(@D)
	@echo "$(1): $(2)"
	@$(3) $(PNR_CMD) $(2) > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; exit 1)
	@grep -h "worst setup slack" $(@D)/$(1).log || true
endef

# Extraction of a routed DEF. The router's own extraction read long top-level
# wires up to 16% lighter than sign-off's, so the routed layout is extracted
# as sign-off extracts it, and every later stage times on that.
define run_extract
	@mkdir -p $(@D)
	@echo "$(1): flow/extract.tcl"
	@$(2) $(EXTRACT_CMD) flow/extract.tcl > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; exit 1)
endef

# ---------------------------------------------------------------- score_partition

P_DIR := $(BUILD)/flow/score_partition$(LAYOUT_SUFFIX)
P_SDC := constraints/score_partition$(P_SDC_SUFFIX).sdc
P_RTL := rtl/selenge_pkg.sv rtl/clock_gate.sv rtl/key_ram.sv rtl/key_store.sv \
	rtl/partition_control.sv rtl/dot_product.sv rtl/score_unit.sv rtl/score_partition.sv

partition_env = DESIGN=score_partition STAGE_DIR=$(P_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(P_SDC) PARTITION_INPUT_MIN=$(P_INPUT_MIN) CROSSTALK_REPAIR=$(CROSSTALK_REPAIR) SIGNOFF_MODE=func LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(LEF_FILES)" \
	PARTITION_CORE="$(P_CORE)" \
	DONT_USE="$(LAYOUT_DONT_USE)" ROUTING_LAYERS=M2-M6 PLACE_DENSITY=0.55 SETUP_MARGIN=0 \
	SCAN_CHAINS="0 core_clk 1 core_clk"

$(P_DIR)/1_synth.v: $(P_RTL) $(P_SDC) $(TOOLS_DIR)/synth.tcl $(PLATFORM_STAMP)
	@mkdir -p $(@D)
	@echo "1_synth: score_partition"
	@$(synth_env) DESIGN=score_partition RTL_FILES="$(P_RTL)" SDC=$(P_SDC) NETLIST=$@ \
		CELL_COUNT=$(P_DIR)/1_synth.count SYNTH_STAGES=$(P_DIR)/1_synth.stages \
		$(SYNTH_CMD) > $(P_DIR)/1_synth.log 2>&1 \
		|| (tail -20 $(P_DIR)/1_synth.log; exit 1)
	@head -2 $(P_DIR)/1_synth.count

$(P_DIR)/2_floorplan.odb: $(P_DIR)/1_synth.v flow/score_partition/floorplan.tcl flow/common.tcl $(PLATFORM_STAMP)
	$(call run_stage,2_floorplan,flow/score_partition/floorplan.tcl,$(partition_env) NETLIST=$<)

$(P_DIR)/3_scan.odb: $(P_DIR)/2_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,3_scan,flow/scan_swap.tcl,$(partition_env))

$(P_DIR)/4_gplace.odb: $(P_DIR)/3_scan.odb flow/global_place.tcl
	$(call run_stage,4_gplace,flow/global_place.tcl,$(partition_env))

$(P_DIR)/5_stitch.odb $(P_DIR)/5_stitch.def $(P_DIR)/5_stitch.v &: $(P_DIR)/4_gplace.odb flow/scan_stitch.tcl
	$(call run_stage,5_stitch,flow/scan_stitch.tcl,$(partition_env))

$(P_DIR)/5_spare.odb: $(P_DIR)/5_stitch.odb flow/spare_cells.tcl
	$(call run_stage,5_spare,flow/spare_cells.tcl,$(partition_env))
	@grep -h "^spare_cells: " $(P_DIR)/5_spare.log

$(P_DIR)/6_place.odb: $(P_DIR)/$(PLACE_START).odb flow/detail_place.tcl
	$(call run_stage,6_place,flow/detail_place.tcl,$(partition_env) PLACE_START=$(PLACE_START))

$(P_DIR)/6_place.png: $(P_DIR)/6_place.odb flow/picture.tcl
	@$(partition_env) PICTURE_DEF=$(P_DIR)/6_place.def PICTURE=$@ PICTURE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(P_DIR)/picture.log 2>&1

$(P_DIR)/9_route.png: $(P_DIR)/9_route.def flow/picture.tcl
	@$(partition_env) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(P_DIR)/picture_route.log 2>&1

# From the clock tree on, setup is repaired at SS and hold at SS and FF in
# one session; the clock's trunks keep to M4 and up. The hold margin covers
# the step from estimated to extracted wires and what flat timing at the top
# adds; the slew and load margin, the step for the scan_en tree, which only
# this repair sees. The setup margin (2% of the period) keeps paths that the
# tree's skew has cut short from being left to chance.
partition_closing_env = $(partition_env) FAST_LIB_FILES="$(FAST_LIBS)" CLOCK_ROUTING_LAYERS=M4-M6 \
	SETUP_MARGIN=20 HOLD_MARGIN=$(P_HOLD_MARGIN) SLEW_MARGIN=15 SCAN_ENABLE=scan_en FILL_CELLS="$(FILL_CELLS)" \
	ROUTE_STAGE=$(ROUTE_STAGE) HOLD_PADDING=$(HOLD_PADDING) POWER_RECOVERY=$(P_POWER_RECOVERY) \
	HOLD_BUFFER_CELLS="$(HOLD_BUFFER_CELLS)" CLOCK_TREE_OPTIONS="$(P_CLOCK_TREE_OPTIONS)"

# Release 1.2 repairs hold on the extracted wires after detailed routing
# (flow/hold_recovery.tcl), so the estimate stages keep only a small margin
# for the step to the extracted wires, and no repair pads endpoints beyond
# the margins. The last repair keeps 8 ps for what flat timing at the top
# adds inside the partition (4 to 6 ps) and 2 ps more. The inputs' hold
# budget of 10 ps comes from the top's measured boundary: data reaches a
# partition's inputs at least 33.8 ps after its launching register's clock
# at FF, and that register may be 20 ps ahead of the partition's pin plus
# view latency (see the integration notes). Release 1.0 repaired hold only
# on estimates, with 15 ps and padding, and gave the inputs no hold budget.
# The repair of release 1.2 also keeps to the libraries' limits of slew and
# load alone, with no buffers against switching neighbours, which sign-off
# does not time (at the top these were 6,520 buffers at global routing).
# Hold repair inserts the platform's hold buffers, HB1xp67 to HB4xp67 in
# RVT, which the platform bars from every other step: HB4xp67 gives about
# 35 ps at FF where BUFx2 gives 13, so a west input that took four BUFx2
# takes one or two (runs top-hold-2 and top-hold-3).
ifeq ($(RELEASE),1.2)
CROSSTALK_REPAIR    := off
HOLD_PADDING        := off
HOLD_BUFFER_CELLS   ?= $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
P_HOLD_MARGIN       := 5
P_FINAL_HOLD_MARGIN := 8
P_INPUT_MIN         := 10
P_POWER_RECOVERY    ?= 0
ROUTE_STAGE         := 9_droute
else
CROSSTALK_REPAIR    := on
HOLD_PADDING        := on
HOLD_BUFFER_CELLS   :=
P_HOLD_MARGIN       := 15
P_INPUT_MIN         := 0
P_POWER_RECOVERY    := 0
ROUTE_STAGE         := 9_route
endif

$(P_DIR)/7_cts.odb: $(P_DIR)/6_place.odb flow/clock_tree.tcl
	$(call run_stage,7_cts,flow/clock_tree.tcl,$(partition_closing_env))

$(P_DIR)/8_groute.odb: $(P_DIR)/7_cts.odb flow/global_route.tcl
	$(call run_stage,8_groute,flow/global_route.tcl,$(partition_closing_env))

$(P_DIR)/$(ROUTE_STAGE).odb $(P_DIR)/$(ROUTE_STAGE).def $(P_DIR)/$(ROUTE_STAGE).v &: $(P_DIR)/8_groute.odb flow/detail_route.tcl
	$(call run_stage,$(ROUTE_STAGE),flow/detail_route.tcl,$(partition_closing_env))

# Release 1.2: hold buffers that the extracted wires show unneeded are
# removed, what remains is repaired, and only the changed nets are routed
# again; the result is the routed partition, 9_route
ifeq ($(RELEASE),1.2)
$(P_DIR)/9_droute.spef: $(P_DIR)/9_droute.def flow/extract.tcl
	$(call run_extract,9_droute_extract,$(partition_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

HOLD_ANALYSES := ss_func ss_shift ff_func ff_shift

$(P_DIR)/reports/9_droute.holds.%.tsv: $(P_DIR)/9_droute.odb $(P_DIR)/9_droute.spef flow/hold_budgets.tcl
	$(call run_stage,9_holds_$*,flow/hold_budgets.tcl,$(partition_closing_env) HOLD_START=9_droute \
		HOLD_CORNER=$(word 1,$(subst _, ,$*)) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)))

$(P_DIR)/9_hold.odb $(P_DIR)/9_hold.def $(P_DIR)/9_hold.v &: $(P_DIR)/9_droute.odb \
		$(foreach analysis,$(HOLD_ANALYSES),$(P_DIR)/reports/9_droute.holds.$(analysis).tsv) flow/hold_recovery.tcl
	$(call run_stage,9_hold,flow/hold_recovery.tcl,$(partition_closing_env) HOLD_START=9_droute \
		HOLD_STAGE=9_hold HOLD_STEP=remove FINAL_HOLD_MARGIN=$(P_FINAL_HOLD_MARGIN) HOLD_GUARD=2)
	@grep -h "^hold_recovery: " $(P_DIR)/9_hold.log

$(P_DIR)/9_hold.spef: $(P_DIR)/9_hold.def flow/extract.tcl
	$(call run_extract,9_hold_extract,$(partition_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(P_DIR)/9_route.odb $(P_DIR)/9_route.def $(P_DIR)/9_route.v &: $(P_DIR)/9_hold.odb $(P_DIR)/9_hold.spef \
		flow/hold_recovery.tcl
	$(call run_stage,9_route,flow/hold_recovery.tcl,$(partition_closing_env) HOLD_START=9_hold \
		HOLD_STAGE=9_route HOLD_STEP=repair FINAL_HOLD_MARGIN=$(P_FINAL_HOLD_MARGIN))
	@grep -h "^hold_recovery: " $(P_DIR)/9_route.log
endif

$(P_DIR)/9_route.spef: $(P_DIR)/9_route.def flow/extract.tcl
	$(call run_extract,9_extract,$(partition_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

# Timing of the routed partition, one corner a session as sign-off times it
$(P_DIR)/reports/9_route.%.endpoints.rpt: $(P_DIR)/9_route.odb $(P_DIR)/9_route.spef flow/route_timing.tcl
	$(call run_stage,9_timing_$*,flow/route_timing.tcl,$(partition_closing_env) TIMING_STAGE=9_route TIMING_CORNER=$*)

P_TIMING := $(P_DIR)/reports/9_route.ss.endpoints.rpt $(P_DIR)/reports/9_route.ff.endpoints.rpt

# GDS: the routed DEF with the platform's cell layouts merged in. The key
# macro has no layout in the platform and stays an empty cell, as there.
PYTHON_EXE ?= python3
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_*

$(P_DIR)/10_final.gds: $(P_DIR)/9_route.def scripts/def_to_gds.py
	@echo "10_final: GDS"
	@$(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) --cells $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(P_DIR)/10_final.log 2>&1 || (tail -20 $(P_DIR)/10_final.log; exit 1)
	@tail -2 $(P_DIR)/10_final.log

# The merge must refuse a cell without a layout that it was not told to
# allow, a DEF whose cells or vias the LEFs lack, and a block that the DEF
# does not place
GDS_TEST_DIR := $(BUILD)/flow/tests/gds_merge

.PHONY: test-gds-merge
test-gds-merge: $(P_DIR)/9_route.def $(P_DIR)/10_final.gds scripts/def_to_gds.py
	@mkdir -p $(GDS_TEST_DIR)
	@! $(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) --cells $(GDS_CELLS) --output $(GDS_TEST_DIR)/no_allowance.gds \
		> $(GDS_TEST_DIR)/no_allowance.log 2>&1
	@grep -q "no layout for $(MACRO)" $(GDS_TEST_DIR)/no_allowance.log
	@! $(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(firstword $(LEF_FILES)) --cells $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $(GDS_TEST_DIR)/technology_lef_only.gds > $(GDS_TEST_DIR)/technology_lef_only.log 2>&1
	@grep -q "no LEF has" $(GDS_TEST_DIR)/technology_lef_only.log
	@! $(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) --cells $(GDS_CELLS) --blocks $(P_DIR)/10_final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $(GDS_TEST_DIR)/block_not_placed.gds > $(GDS_TEST_DIR)/block_not_placed.log 2>&1
	@grep -q "has no instance of block score_partition" $(GDS_TEST_DIR)/block_not_placed.log
	@echo "test-gds-merge: all three spoiled merges refused"

test-flow: test-gds-merge

.PHONY: synth-score_partition floorplan-score_partition scan-score_partition \
	gplace-score_partition stitch-score_partition place-score_partition picture-score_partition \
	cts-score_partition groute-score_partition route-score_partition gds-score_partition \
	picture-route-score_partition
synth-score_partition: $(P_DIR)/1_synth.v
floorplan-score_partition: $(P_DIR)/2_floorplan.odb
scan-score_partition: $(P_DIR)/3_scan.odb
gplace-score_partition: $(P_DIR)/4_gplace.odb
stitch-score_partition: $(P_DIR)/5_stitch.odb
place-score_partition: $(P_DIR)/6_place.odb
picture-score_partition: $(P_DIR)/6_place.png
cts-score_partition: $(P_DIR)/7_cts.odb
groute-score_partition: $(P_DIR)/8_groute.odb
route-score_partition: $(P_DIR)/9_route.odb $(P_TIMING)
gds-score_partition: $(P_DIR)/10_final.gds $(P_TIMING)
picture-route-score_partition: $(P_DIR)/9_route.png

# Abstract views of the routed partition for the top, one corner a session,
# timed on its extracted wires. A study before routing can take them from
# the clock tree stage on wires estimated from placement (P_VIEW_STAGE=7_cts).
P_VIEWS := $(P_DIR)/views
P_VIEW_STAGE ?= 9_route
P_VIEW_INPUTS := $(P_DIR)/$(P_VIEW_STAGE).odb $(if $(filter 9_route,$(P_VIEW_STAGE)),$(P_DIR)/9_route.spef) \
	flow/partition_views.tcl
views_env = $(partition_env) VIEW_STAGE=$(P_VIEW_STAGE)

$(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition.lef &: $(P_VIEW_INPUTS)
	$(call run_stage,views_ss,flow/partition_views.tcl,$(views_env) VIEW_CORNER=ss VIEW_LEF_CORNER=ss)

$(P_VIEWS)/score_partition_tt.lib: $(P_VIEW_INPUTS)
	$(call run_stage,views_tt,flow/partition_views.tcl,$(views_env) LIB_FILES="$(TYPICAL_LIBS)" VIEW_CORNER=tt VIEW_LEF_CORNER=ss)

$(P_VIEWS)/score_partition_ff.lib: $(P_VIEW_INPUTS)
	$(call run_stage,views_ff,flow/partition_views.tcl,$(views_env) LIB_FILES="$(FAST_LIBS)" VIEW_CORNER=ff VIEW_LEF_CORNER=ss)

.PHONY: views-score_partition
views-score_partition: $(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition_tt.lib \
	$(P_VIEWS)/score_partition_ff.lib $(P_VIEWS)/score_partition.lef

# ---------------------------------------------------------------- selenge_idx

# The top on the partition's abstract views
T_DIR := $(BUILD)/flow/selenge_idx$(LAYOUT_SUFFIX)
T_SDC := constraints/selenge_idx$(SDC_SUFFIX).sdc
T_RTL_FROZEN := rtl/selenge_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv \
	rtl/register_sync.sv rtl/ahb_regs.sv rtl/west_port.sv rtl/query_buffer.sv \
	rtl/query_broadcast.sv rtl/refill_router.sv rtl/pass_control.sv rtl/score_collect.sv \
	rtl/batch_sorter.sv rtl/topk_merger.sv rtl/east_port.sv rtl/selenge_idx.sv

# Release 1.2 keeps the function of release 1.1: the RTL with ECO 1's
# patches, applied to a copy of the sources (make/eco.mk)
E_DIR := $(BUILD)/flow/selenge_idx_eco1
E_SRC := $(E_DIR)/src
ifeq ($(RELEASE),1.2)
T_RTL := $(addprefix $(E_SRC)/,$(T_RTL_FROZEN))
T_RTL_STAMP := $(E_SRC)/.patched
else
T_RTL := $(T_RTL_FROZEN)
T_RTL_STAMP :=
endif
T_LIBS := $(SLOW_LIBS) $(P_VIEWS)/score_partition_ss.lib
T_LEFS := $(LEF_FILES) $(P_VIEWS)/score_partition.lef

# The top's own chains: five of core flops (16 and 18 to 21) and one of
# fabric flops (17). Synthesis adds a suffix to each register's name
# (first_stage$_DFF_P_), so the synchronizers' patterns end in a *.
top_env = DESIGN=selenge_idx STAGE_DIR=$(T_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(T_SDC) CROSSTALK_REPAIR=$(CROSSTALK_REPAIR) SIGNOFF_MODE=func LIB_FILES="$(T_LIBS)" LEF_FILES="$(T_LEFS)" \
	DONT_USE="$(LAYOUT_DONT_USE)" ROUTING_LAYERS=M2-M7 PLACE_DENSITY=0.55 SETUP_MARGIN=0 \
	SCAN_CHAINS="16 core_clk 17 fabric_clk 18 core_clk 19 core_clk 20 core_clk 21 core_clk" \
	SCAN_SYNC_FIRST="*.first_stage* *u_reset_sync.stage_1_n*"

$(T_DIR)/1_synth.v: $(T_RTL_FROZEN) $(T_RTL_STAMP) $(T_SDC) $(TOOLS_DIR)/synth.tcl $(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition.lef
	@mkdir -p $(@D)
	@echo "1_synth: selenge_idx"
	@$(synth_env) SYNTH_LIBS="$(T_LIBS)" SYNTH_LEFS="$(T_LEFS)" DESIGN=selenge_idx \
		RTL_FILES="$(T_RTL)" SDC=$(T_SDC) NETLIST=$@ CELL_COUNT=$(T_DIR)/1_synth.count \
		$(SYNTH_CMD) > $(T_DIR)/1_synth.log 2>&1 || (tail -20 $(T_DIR)/1_synth.log; exit 1)
	@head -2 $(T_DIR)/1_synth.count

$(T_DIR)/2_floorplan.odb: $(T_DIR)/1_synth.v flow/selenge_idx/floorplan.tcl flow/common.tcl $(PLATFORM_STAMP)
	$(call run_stage,2_floorplan,flow/selenge_idx/floorplan.tcl,$(top_env) NETLIST=$<)

$(T_DIR)/3_scan.odb: $(T_DIR)/2_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,3_scan,flow/scan_swap.tcl,$(top_env))

$(T_DIR)/4_gplace.odb: $(T_DIR)/3_scan.odb flow/global_place.tcl
	$(call run_stage,4_gplace,flow/global_place.tcl,$(top_env))

$(T_DIR)/5_stitch.odb $(T_DIR)/5_stitch.def $(T_DIR)/5_stitch.v &: $(T_DIR)/4_gplace.odb flow/selenge_idx/scan_stitch.tcl
	$(call run_stage,5_stitch,flow/selenge_idx/scan_stitch.tcl,$(top_env))

$(T_DIR)/5_spare.odb: $(T_DIR)/5_stitch.odb flow/spare_cells.tcl
	$(call run_stage,5_spare,flow/spare_cells.tcl,$(top_env))
	@grep -h "^spare_cells: " $(T_DIR)/5_spare.log

$(T_DIR)/6_place.odb: $(T_DIR)/$(PLACE_START).odb flow/detail_place.tcl
	$(call run_stage,6_place,flow/detail_place.tcl,$(top_env) PLACE_START=$(PLACE_START))

$(T_DIR)/6_place.png: $(T_DIR)/6_place.odb flow/picture.tcl
	@$(top_env) PICTURE_DEF=$(T_DIR)/6_place.def PICTURE=$@ PICTURE_RESOLUTION=0.3 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(T_DIR)/picture.log 2>&1

.PHONY: synth-selenge_idx floorplan-selenge_idx scan-selenge_idx gplace-selenge_idx \
	stitch-selenge_idx place-selenge_idx picture-selenge_idx
synth-selenge_idx: $(T_DIR)/1_synth.v
floorplan-selenge_idx: $(T_DIR)/2_floorplan.odb
scan-selenge_idx: $(T_DIR)/3_scan.odb
gplace-selenge_idx: $(T_DIR)/4_gplace.odb
stitch-selenge_idx: $(T_DIR)/5_stitch.odb
place-selenge_idx: $(T_DIR)/6_place.odb
picture-selenge_idx: $(T_DIR)/6_place.png

# From the clock tree on, as in the partition: setup at SS, hold at SS and
# FF, with each corner's view of the partition, and the same margins. The
# tree's trunks keep to M4 and up, and its skew is held to 40 ps, since the
# tree builder otherwise spends skew on timing. The spine's taps are BUFx16f
# in RVT, which the tree does not use, 6 um from the array in the west and
# east regions. The tree is built of LVT buffers from BUFx4f up: a spine
# stage drives a column step (118 um) of upper metal, about 20 fF, and the
# tree builder's BUFx2 and BUFx3 there left a column's tap 50 ps late.
# The hold margin is 10 ps, not the partition's 15: on this tree the step
# from the global route's estimate to the extracted wires took at most
# 9.9 ps of hold slack from any endpoint (run record of the top's hold
# buffers), and hold repair after global routing has the last word.
T_FAST_LIBS := $(FAST_LIBS) $(P_VIEWS)/score_partition_ff.lib

top_closing_env = $(top_env) FAST_LIB_FILES="$(T_FAST_LIBS)" CLOCK_ROUTING_LAYERS=M4-M7 \
	CLOCK_MAX_SKEW=$(T_CLOCK_MAX_SKEW) CLOCK_TAP_CELL=BUFx16f_ASAP7_75t_R CLOCK_TAP_INSET=6 \
	CLOCK_BUFFERS="$(T_CLOCK_BUFFERS)" SETUP_MARGIN=20 HOLD_MARGIN=$(T_HOLD_MARGIN) SLEW_MARGIN=$(T_SLEW_MARGIN) SCAN_ENABLE=scan_en \
	FILL_CELLS="$(FILL_CELLS)" ROUTE_STAGE=$(ROUTE_STAGE) HOLD_PADDING=$(HOLD_PADDING) POWER_RECOVERY=$(T_POWER_RECOVERY) \
	HOLD_BUFFER_CELLS="$(HOLD_BUFFER_CELLS)" \
	CLOCK_ALIGN_BAND=2 CLOCK_ALIGN_CELLS="$(CLOCK_ALIGN_CELLS)"

T_CLOCK_BUFFERS = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_$(T_CLOCK_VT))
T_CLOCK_VT ?= L

# Buffers that may stand before a partition's clock pin, from slow to fast
CLOCK_ALIGN_CELLS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L \
	BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Release 1.2 as in the partition: small margins on estimates and the last
# word to the repair on extracted wires after detailed routing. The last
# repair keeps 12 ps: flat timing reads the west inputs up to 8.7 ps nearer
# their hold need at FF than the top alone does, since its port budgets
# count from a mean arrival that takes in the partitions' registers, and
# 3 ps more cover the step to sign-off's extraction (run top-hold-3).
# The tree's skew is held to 15 ps: at 40 ps the query broadcast's
# registers spread over 38 ps and the refill router's over 40, more than
# the boundary budget leaves once the partitions' pins are set to their
# middle (runs top-clock-1 to top-clock-3).
ifeq ($(RELEASE),1.2)
T_HOLD_MARGIN       := 5
T_FINAL_HOLD_MARGIN ?= 12
T_CLOCK_MAX_SKEW    ?= 15
T_SLEW_MARGIN       ?= 15
T_POWER_RECOVERY    ?= 0
else
T_HOLD_MARGIN       := 10
T_CLOCK_MAX_SKEW    := 40
T_SLEW_MARGIN       := 15
T_POWER_RECOVERY    := 0
endif

# The 1.1 GHz grade: both levels' clock trees of SLVT buffers, which the
# top's threshold recovery leaves as built, bring core_clk's latency at the
# top within half the period (integration notes).
# The partition keeps release 1.2's outline, whose core was sized from
# release 1.2's netlist (53.97% starting utilization), and the port clock
# check's skews scale with the period.
ifeq ($(GRADE),1100mhz)
P_CORE := 106.110 137.970
PORT_PERIOD_SCALE := 0.909
P_CLOCK_TREE_OPTIONS := -buf_list {$(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)}
T_CLOCK_VT := SL
T_RECOVERY_KEEP_CLOCK := 1
endif

$(T_DIR)/7_cts.odb: $(T_DIR)/6_place.odb flow/selenge_idx/clock_tree.tcl $(P_VIEWS)/score_partition_ff.lib
	$(call run_stage,7_cts,flow/selenge_idx/clock_tree.tcl,$(top_closing_env))

$(T_DIR)/8_groute.odb: $(T_DIR)/7_cts.odb flow/global_route.tcl
	$(call run_stage,8_groute,flow/global_route.tcl,$(top_closing_env))

$(T_DIR)/$(ROUTE_STAGE).odb $(T_DIR)/$(ROUTE_STAGE).def $(T_DIR)/$(ROUTE_STAGE).v &: $(T_DIR)/8_groute.odb flow/detail_route.tcl
	$(call run_stage,$(ROUTE_STAGE),flow/detail_route.tcl,$(top_closing_env))

# Release 1.2: hold recovery on the extracted wires, as in the partition
ifeq ($(RELEASE),1.2)
$(T_DIR)/9_droute.spef: $(T_DIR)/9_droute.def flow/extract.tcl
	$(call run_extract,9_droute_extract,$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(T_DIR)/reports/9_droute.holds.%.tsv: $(T_DIR)/9_droute.odb $(T_DIR)/9_droute.spef flow/hold_budgets.tcl
	$(call run_stage,9_holds_$*,flow/hold_budgets.tcl,$(top_closing_env) HOLD_START=9_droute \
		HOLD_CORNER=$(word 1,$(subst _, ,$*)) SIGNOFF_MODE=$(word 2,$(subst _, ,$*)))

$(T_DIR)/9_hold.odb $(T_DIR)/9_hold.def $(T_DIR)/9_hold.v &: $(T_DIR)/9_droute.odb \
		$(foreach analysis,$(HOLD_ANALYSES),$(T_DIR)/reports/9_droute.holds.$(analysis).tsv) flow/hold_recovery.tcl
	$(call run_stage,9_hold,flow/hold_recovery.tcl,$(top_closing_env) HOLD_START=9_droute \
		HOLD_STAGE=9_hold HOLD_STEP=remove FINAL_HOLD_MARGIN=$(T_FINAL_HOLD_MARGIN) HOLD_GUARD=2)
	@grep -h "^hold_recovery: " $(T_DIR)/9_hold.log

$(T_DIR)/9_hold.spef: $(T_DIR)/9_hold.def flow/extract.tcl
	$(call run_extract,9_hold_extract,$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(T_DIR)/9_route.odb $(T_DIR)/9_route.def $(T_DIR)/9_route.v &: $(T_DIR)/9_hold.odb $(T_DIR)/9_hold.spef \
		flow/hold_recovery.tcl
	$(call run_stage,9_route,flow/hold_recovery.tcl,$(top_closing_env) HOLD_START=9_hold \
		HOLD_STAGE=9_route HOLD_STEP=repair FINAL_HOLD_MARGIN=$(T_FINAL_HOLD_MARGIN))
	@grep -h "^hold_recovery: " $(T_DIR)/9_route.log
endif

$(T_DIR)/9_route.spef: $(T_DIR)/9_route.def flow/extract.tcl
	$(call run_extract,9_extract,$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

# SLVT cells with slack to spare go back to LVT on the routed top. The swaps
# keep the setup margin and a 1 ps guard above it: on the SPEF of
# flow/extract.tcl the flow read at most 0.8 ps more setup slack than
# sign-off at the top's 20 worst endpoints (run top-timing-1).
ifeq ($(RELEASE),1.0)
$(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.def $(T_DIR)/9_threshold.v $(T_DIR)/9_threshold.spef &: \
		$(T_DIR)/9_route.odb $(T_DIR)/9_route.spef flow/threshold_recovery.tcl
	$(call run_stage,9_threshold,flow/threshold_recovery.tcl,$(top_closing_env) RECOVERY_GUARD=1 \
		RECOVERY_START=9_route RECOVERY_STAGE=9_threshold)
else
# Release 1.2: recovery first, then the partitions' clock pins set against
# the registers that their boundary wires meet, last, since every routing
# step before moves the clock wires a little; the result keeps the name
# 9_threshold, which the views, checks and hand-off read
$(T_DIR)/9_recover.odb $(T_DIR)/9_recover.def $(T_DIR)/9_recover.v $(T_DIR)/9_recover.spef &: \
		$(T_DIR)/9_route.odb $(T_DIR)/9_route.spef flow/threshold_recovery.tcl
	$(call run_stage,9_recover,flow/threshold_recovery.tcl,$(top_closing_env) RECOVERY_GUARD=1 \
		RECOVERY_START=9_route RECOVERY_STAGE=9_recover RECOVERY_KEEP_CLOCK=$(T_RECOVERY_KEEP_CLOCK))

# Two passes: the second sizes the first pass's buffers on their own
# extracted wires, which the first could only estimate
$(T_DIR)/9_align.odb $(T_DIR)/9_align.def $(T_DIR)/9_align.v &: $(T_DIR)/9_recover.odb \
		$(T_DIR)/9_recover.spef flow/selenge_idx/clock_align.tcl
	$(call run_stage,9_align,flow/selenge_idx/clock_align.tcl,$(top_closing_env) ALIGN_START=9_recover \
		ALIGN_STAGE=9_align)
	@grep -h "^clock_align: " $(T_DIR)/9_align.log

$(T_DIR)/9_align.spef: $(T_DIR)/9_align.def flow/extract.tcl
	$(call run_extract,9_align_extract,$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.def $(T_DIR)/9_threshold.v &: $(T_DIR)/9_align.odb \
		$(T_DIR)/9_align.spef flow/selenge_idx/clock_align.tcl
	$(call run_stage,9_threshold,flow/selenge_idx/clock_align.tcl,$(top_closing_env) ALIGN_START=9_align \
		ALIGN_STAGE=9_threshold)
	@grep -h "^clock_align: " $(T_DIR)/9_threshold.log

$(T_DIR)/9_threshold.spef: $(T_DIR)/9_threshold.def flow/extract.tcl
	$(call run_extract,9_threshold_extract,$(top_env) EXTRACT_DEF=$< EXTRACT_SPEF=$@)
endif

# Timing of the recovered top, one corner a session as sign-off times it
$(T_DIR)/reports/9_threshold.%.endpoints.rpt: $(T_DIR)/9_threshold.odb $(T_DIR)/9_threshold.spef flow/route_timing.tcl
	$(call run_stage,9_timing_$*,flow/route_timing.tcl,$(top_closing_env) TIMING_STAGE=9_threshold TIMING_CORNER=$*)

T_TIMING := $(T_DIR)/reports/9_threshold.ss.endpoints.rpt $(T_DIR)/reports/9_threshold.ff.endpoints.rpt

# GDS: the routed DEF with the cells' layouts and the routed partition's GDS
# merged in; the partition brings its own cells, which are not doubled.
P_GDS := $(P_DIR)/10_final.gds

$(T_DIR)/10_final.gds: $(T_DIR)/9_threshold.def $(P_GDS) scripts/def_to_gds.py
	@echo "10_final: GDS"
	@$(PYTHON_EXE) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(T_LEFS) --cells $(GDS_CELLS) --blocks $(P_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(T_DIR)/10_final.log 2>&1 || (tail -20 $(T_DIR)/10_final.log; exit 1)
	@tail -2 $(T_DIR)/10_final.log

# core_clk's latency by part of the floorplan, at each corner and in each
# mode, one session each with that corner's libraries and partition view
CLOCK_BREAKDOWN_STAGE ?= 9_threshold
clock_breakdown_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS))) \
	$(P_VIEWS)/score_partition_$(1).lib

.PHONY: clock-breakdown-selenge_idx
clock-breakdown-selenge_idx: $(T_DIR)/$(CLOCK_BREAKDOWN_STAGE).odb scripts/clock_breakdown.tcl \
		$(P_VIEWS)/score_partition_ss.lib $(P_VIEWS)/score_partition_tt.lib $(P_VIEWS)/score_partition_ff.lib
	@$(foreach corner,ss tt ff,$(foreach mode,func shift,\
		$(top_env) LIB_FILES="$(call clock_breakdown_libs,$(corner))" VIEW_LIB=$(P_VIEWS)/score_partition_$(corner).lib \
		BREAKDOWN_STAGE=$(CLOCK_BREAKDOWN_STAGE) BREAKDOWN_CORNER=$(corner) SIGNOFF_MODE=$(mode) \
		BREAKDOWN_REPORT=$(T_DIR)/reports/clock_breakdown_$(corner)_$(mode).rpt \
		$(PNR_CMD) scripts/clock_breakdown.tcl > $(T_DIR)/clock_breakdown_$(corner)_$(mode).log 2>&1 \
		|| (tail -20 $(T_DIR)/clock_breakdown_$(corner)_$(mode).log; exit 1); \
		echo "$(corner) $(mode): $$(grep -E '^(top registers, all|skew over)' $(T_DIR)/reports/clock_breakdown_$(corner)_$(mode).rpt | tr -s ' ' | paste -sd ';')";))

$(T_DIR)/9_route.png: $(T_DIR)/9_route.def flow/picture.tcl
	@$(top_env) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.3 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(T_DIR)/picture_route.log 2>&1

# Hold buffers of the routed top by the class of the endpoints they serve
$(T_DIR)/reports/hold_classes.rpt: $(T_DIR)/9_threshold.odb scripts/hold_classes.tcl
	$(call run_stage,hold_classes,scripts/hold_classes.tcl,$(top_env) HOLD_DB=$< HOLD_REPORT=$@)
	@cat $@

.PHONY: hold-classes-selenge_idx
hold-classes-selenge_idx: $(T_DIR)/reports/hold_classes.rpt

# Early static drop on the tree's database at the typical corner. Each
# partition draws 46.08 mW, the power of its own sign-off run (route-4),
# which is what sign-off's drop check counts for it. The plan's 65 mW, for
# which the grid was first sized, was the default until the partition was
# signed off (DROP_PARTITION_POWER=0.065). Each net is fed where its M9 and
# M8 straps cross, at every second strap of both (see the integration notes).
DROP_STAGE ?= 7_cts
DROP_PARTITION_POWER ?= 0.04608
top_drop_env = $(top_env) LIB_FILES="$(TYPICAL_LIBS) $(P_VIEWS)/score_partition_tt.lib" \
	DROP_STAGE=$(DROP_STAGE) DROP_SUPPLY=0.7 DROP_PARTITION_POWER=$(DROP_PARTITION_POWER) \
	DROP_FEED_STRIDE_X=2 DROP_FEED_STRIDE_Y=2

$(T_DIR)/reports/drop.rpt: $(T_DIR)/$(DROP_STAGE).odb flow/selenge_idx/power_drop.tcl $(P_VIEWS)/score_partition_tt.lib
	$(call run_stage,drop,flow/selenge_idx/power_drop.tcl,$(top_drop_env))
	@cat $@

.PHONY: cts-selenge_idx groute-selenge_idx route-selenge_idx threshold-selenge_idx gds-selenge_idx drop-selenge_idx \
	picture-route-selenge_idx
cts-selenge_idx: $(T_DIR)/7_cts.odb
groute-selenge_idx: $(T_DIR)/8_groute.odb
route-selenge_idx: $(T_DIR)/9_route.odb
threshold-selenge_idx: $(T_DIR)/9_threshold.odb $(T_TIMING)
gds-selenge_idx: $(T_DIR)/10_final.gds $(T_TIMING)
picture-route-selenge_idx: $(T_DIR)/9_route.png
drop-selenge_idx: $(T_DIR)/reports/drop.rpt

# ---------------------------------------------------------------- Column count

# Partition cell count at each COLUMNS value, synthesized from a scratch copy
# of the RTL whose package takes the value; rtl/ itself is not touched.
COLUMN_DIR := $(BUILD)/flow/columns

$(COLUMN_DIR)/%/1_synth.count: $(P_RTL) $(P_SDC) $(TOOLS_DIR)/synth.tcl $(PLATFORM_STAMP)
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(P_RTL) $(@D)/rtl/
	@sed -i -E 's/(localparam int COLUMNS = )[0-9]+;/\1$*;/' $(@D)/rtl/selenge_pkg.sv
	@grep -q "localparam int COLUMNS = $*;" $(@D)/rtl/selenge_pkg.sv
	@echo "1_synth: score_partition at COLUMNS = $*"
	@$(synth_env) DESIGN=score_partition RTL_FILES="$(addprefix $(@D)/rtl/,$(notdir $(P_RTL)))" \
		SDC=$(P_SDC) NETLIST=$(@D)/1_synth.v CELL_COUNT=$@.partial $(SYNTH_CMD) > $(@D)/1_synth.log 2>&1 \
		|| (tail -20 $(@D)/1_synth.log; exit 1)
	@mv $@.partial $@

.PHONY: column-counts
column-counts: $(COLUMN_DIR)/32/1_synth.count $(COLUMN_DIR)/16/1_synth.count
	@for columns in 32 16; do \
		echo "COLUMNS=$$columns $$(grep -m1 '^cells' $(COLUMN_DIR)/$$columns/1_synth.count)"; \
	done

# ---------------------------------------------------------------- Floorplan check

check_floorplan_env = $(partition_env) LIMITS=signoff/score_partition.limits.toml \
	CHECK_CMD="openroad -no_splash -exit scripts/check_floorplan.tcl"

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(P_DIR)/6_place.odb scripts/check_floorplan.tcl
	@$(check_floorplan_env) CHECK_DEF=$(P_DIR)/6_place.def \
		openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check_floorplan)"

# The check must fail on spoiled copies of the placed partition
test-check-floorplan: $(P_DIR)/6_place.odb scripts/check_floorplan.tcl
	@$(check_floorplan_env) tests/flow/check_floorplan_bad.sh $(P_DIR)/6_place.def $(BUILD)/flow/tests/check_floorplan

test-flow: test-check-floorplan

# ============================================================================
# CI
# ============================================================================

# CI runs these from a clean build folder at every landing:
#   ci-flow     the partition through global placement and scan stitching,
#               held to its constraint, floorplan and supply checks
#   ci-equivalence  the stitched netlist proved equal to the partition's RTL
#               (also by the name that tools.mk gives it, CI_EQUIV_TARGET)
#   ci-early    the sign-off command's early run on both levels
#   gate-floorplan-selenge_idx  the top through scan stitching, held to its
#               pin sides and chains (make/own_checks.mk)
# test-flow-gates spoils the input of each check and expects the failure.

.PHONY: ci ci-flow ci-equivalence $(CI_EQUIV_TARGET) ci-early test-flow-gates
ci: ci-flow ci-equivalence ci-early gate-floorplan-selenge_idx

# ---------------------------------------------------------------- Layout checks

# The partition is checked at the end of its CI flow: scan flops swapped,
# globally placed, chains stitched. The inputs of each check can be set on
# the command line, which the check tests use to hand them spoiled copies.
P_GATE         := 5_stitch
P_GATE_DIR     ?= $(P_DIR)/gates
GATE_STAGE_DIR ?= $(P_DIR)
GATE_SDC       ?= $(P_SDC)
GATE_DEF       ?= $(P_DIR)/$(P_GATE).def
GATE_NETLIST   ?= $(P_DIR)/$(P_GATE).v

# Run one check, keep its log, print its items, and stop on a failure
define run_gate
	@mkdir -p $(P_GATE_DIR)
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|SKIP) |^    " $(2) || true; \
	if [ $$status -ne 0 ]; then echo "CHECK FAILED: $(1) (exit $$status), see $(2)"; exit 1; fi
endef

gate_env = $(partition_env) CHECK_STAGE=$(P_GATE) STAGE_DIR=$(GATE_STAGE_DIR)

.PHONY: gate-constraints-func gate-constraints-shift gate-floorplan gate-supply

# Strict SDC reading and no unconstrained endpoint, one mode a session
gate-constraints-func gate-constraints-shift: gate-constraints-%: $(P_DIR)/$(P_GATE).odb \
		scripts/check_constraints.tcl $(GATE_SDC)
	@echo "check: constraints in the $* mode"
	$(call run_gate,constraints in the $* mode,$(P_GATE_DIR)/constraints_$*.log,$(gate_env) SIGNOFF_MODE=$* SDC=$(GATE_SDC) $(PNR_CMD) scripts/check_constraints.tcl)

# Macros, pins and scan chains. The keep-out around the macros is judged on
# the legalized layout only (check-floorplan): global placement leaves cells
# in the halo, and legalization moves them out.
gate-floorplan: $(P_DIR)/$(P_GATE).def scripts/check_floorplan.tcl
	@echo "check: floorplan and macros"
	$(call run_gate,floorplan and macros,$(P_GATE_DIR)/floorplan.log,$(check_floorplan_env) CHECK_DEF=$(GATE_DEF) CHECK_SKIP=keepout openroad -no_splash -exit scripts/check_floorplan.tcl)

# Supply pins on their nets and both grids in one piece
gate-supply: $(P_DIR)/$(P_GATE).odb scripts/check_supply.tcl
	@echo "check: supply connections"
	$(call run_gate,supply connections,$(P_GATE_DIR)/supply.log,$(gate_env) $(PNR_CMD) scripts/check_supply.tcl)

ci-flow: gate-constraints-func gate-constraints-shift gate-floorplan gate-supply
	@echo "ci-flow: score_partition passes every check at $(P_GATE)"

# ---------------------------------------------------------------- Equivalence

# The netlist at the end of the CI flow against the partition's RTL, in the
# file order of its design description. scan_en is held 0, and the scan
# outputs, which the RTL ties off and the layout stitches, are compared on
# neither side.
P_DESIGN := designs/score_partition.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

equiv_env = TOP=score_partition RTL_FILES="$(call design_files,$(P_DESIGN))" LIB_FILES="$(SLOW_LIBS)" \
	NETLIST=$(GATE_NETLIST) STAGES=$(P_DIR)/1_synth.stages CLOCKS=core_clk \
	HOLD="scan_en=0" REMOVED_PORTS=scan_out WORK=$(P_GATE_DIR)/equiv THREADS=$(THREADS)

ci-equivalence: $(P_DIR)/$(P_GATE).v $(P_DIR)/1_synth.v $(P_DESIGN) $(TOOLS_DIR)/equiv.sh
	@echo "check: equivalence of score_partition at $(P_GATE) with its RTL"
	@$(equiv_env) $(EQUIV_CMD) || (echo "CHECK FAILED: equivalence of score_partition"; exit 1)

$(CI_EQUIV_TARGET): ci-equivalence

# ---------------------------------------------------------------- Early sign-off

# The sign-off command's constraint and tap checks before routing: the
# partition on its placed DEF, the top on its netlist. An early run passes
# at best as PARTIAL; a run empties its own output folder first.
SIGNOFF   ?= signoff
EARLY_DIR := $(BUILD)/signoff

# One early run: its log, its items, and a status that only PARTIAL passes
early_run = ( echo "early sign-off: $(1) on $(2)"; mkdir -p $(EARLY_DIR); status=0; \
	$(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(EARLY_DIR)/$(1).early -j $(THREADS) \
		> $(EARLY_DIR)/$(1).early.log 2>&1 || status=$$?; \
	grep -E "^[A-Z/]+ +[a-z]+ |^ +(fail|error) |^SIGNOFF " $(EARLY_DIR)/$(1).early.log || true; \
	[ $$status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $(EARLY_DIR)/$(1).early.log \
		|| { echo "CHECK FAILED: early sign-off of $(1) (exit $$status), see $(EARLY_DIR)/$(1).early.log"; false; } )

P_EARLY_INPUTS := $(P_DIR)/6_place.odb $(P_SDC)
T_EARLY_INPUTS := $(T_DIR)/1_synth.v $(P_VIEWS)/score_partition_tt.lib $(P_VIEWS)/score_partition_ff.lib $(T_SDC)

.PHONY: ci-early-score_partition ci-early-selenge_idx
ci-early-score_partition: $(P_EARLY_INPUTS)
	@$(call early_run,$(P_CONFIG),$(P_DIR)/6_place.def)

ci-early-selenge_idx: $(T_EARLY_INPUTS)
	@$(call early_run,$(T_CONFIG),$(T_DIR)/1_synth.v)

# Both levels run, whichever fails first
ci-early: $(P_EARLY_INPUTS) $(T_EARLY_INPUTS)
	@failed=""; \
	$(call early_run,$(P_CONFIG),$(P_DIR)/6_place.def) || failed="$$failed $(P_CONFIG)"; \
	$(call early_run,$(T_CONFIG),$(T_DIR)/1_synth.v) || failed="$$failed $(T_CONFIG)"; \
	if [ -n "$$failed" ]; then echo "ci-early: failed for$$failed"; exit 1; fi; \
	echo "ci-early: both levels PARTIAL, nothing failed"

# ---------------------------------------------------------------- Check tests

# Every check above must fail through its make target on a spoiled copy of
# its input, and pass on the input itself
test-flow-gates: $(P_DIR)/$(P_GATE).odb $(P_DIR)/$(P_GATE).def $(P_DIR)/$(P_GATE).v $(P_DIR)/1_synth.v \
		scripts/check_constraints.tcl scripts/check_floorplan.tcl scripts/check_supply.tcl $(TOOLS_DIR)/equiv.sh
	@$(gate_env) PNR_CMD="$(PNR_CMD)" SDC=$(P_SDC) \
		GATE_MAKE="$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS)" \
		tests/flow/flow_gates_bad.sh $(P_DIR) $(BUILD)/flow/tests/gates

test-flow: test-flow-gates

include make/verification.mk

# ============================================================================
# Sign-off of both levels
# ============================================================================

# From a clean checkout: each level to GDS, a whole sign-off run of the
# partition and then of the top (which needs the partition's verdict), and
# the project's own checks. A run that ends OPEN or FAIL stops here. The
# hand-off is built first, both levels of it, since the faults of both runs
# check that no withdrawn macro is named there.
# SIGNOFF_ARGS passes more options to the whole runs, such as --record after
# a change that moves the main figures, or --release
SIGNOFF_ARGS ?=
signoff_whole = ( echo "sign-off: $(1), whole run"; status=0; \
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) > $(CHECK_DIR)/$(1).whole.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error) |^SIGNOFF " $(CHECK_DIR)/$(1).whole.log || true; \
	grep -q "^SIGNOFF PASS" $(CHECK_DIR)/$(1).whole.log || \
		{ echo "CHECK FAILED: $(1) is not signed off (exit $$status), see $(CHECK_DIR)/$(1).whole.log"; false; } )

.PHONY: signoff signoff-score_partition signoff-selenge_idx
signoff-score_partition: $(P_DIR)/10_final.gds views-score_partition handoff
	@mkdir -p $(CHECK_DIR)
	@$(call signoff_whole,$(P_CONFIG))

signoff-selenge_idx: signoff-score_partition $(T_DIR)/10_final.gds $(T_TIMING)
	@mkdir -p $(CHECK_DIR)
	@$(call signoff_whole,$(T_CONFIG))

# Release 1.2: both levels, then every own check, with releases 1.0, 1.1 and
# 1.2 rebuilt from the same checkout against their checksums; the own checks run
# whatever the whole runs ended in, and make fails if either part did.
# RELEASE=1.0 gives the sign-off of release 1.1.
ifeq ($(BASE),r14)
signoff:
	@status=0; $(MAKE) --no-print-directory -j 2 BUILD=$(BUILD) THREADS=$(THREADS) \
		signoff-selenge_idx signoff-selenge_idx_eco2 || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) -k own-checks-release || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.2)
signoff:
	@status=0; $(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) signoff-selenge_idx || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) -k own-checks-release || status=1; \
	exit $$status
else
signoff: signoff-selenge_idx_eco1
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.0 -k own-checks-release
endif

# The own checks of release 1.2 on its routed levels and the patched RTL, the
# hand-off's, the breakdown of both levels from the sign-off runs, and the
# files of releases 1.0, 1.1 and 1.2 rebuilt from this checkout
# Release 1.4: the own checks run on the partition of the base and on the
# top after ECO 2, with the patched RTL, and releases 1.0 to 1.3 are rebuilt
ifeq ($(BASE),r14)
.PHONY: own-checks-release check-releases
X_OWN_VARS = T_ROUTED_V=$(BUILD)/flow/selenge_idx_eco2/11_eco.v T_ROUTED_DEF=$(BUILD)/flow/selenge_idx_eco2/11_eco.def \
	T_ROUTED_SPEF=$(BUILD)/flow/selenge_idx_eco2/11_eco.spef \
	TARGETS_STAGE_DIRS="$(P_DIR) $(T_DIR) $(BUILD)/flow/selenge_idx_eco2"

own-checks-release: $(BUILD)/flow/selenge_idx_eco2/src/.patched
	@$(MAKE) --no-print-directory -k BUILD=$(BUILD) THREADS=$(THREADS) $(X_OWN_VARS) \
		RESET_X_RTL="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/flow/selenge_idx_eco2/src/selenge_idx_909ps.json)" \
		own-checks breakdown check-releases

check-releases:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.0 GRADE= check-release-1.0 check-release-1.1
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.2 GRADE= check-release-1.2
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.2 GRADE=1100mhz check-release-1.3
else ifeq ($(RELEASE),1.2)
.PHONY: own-checks-release check-releases
own-checks-release: $(E_SRC)/.patched
	@$(MAKE) --no-print-directory -k BUILD=$(BUILD) THREADS=$(THREADS) \
		RESET_X_RTL="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(E_SRC)/selenge_idx.json)" \
		own-checks breakdown check-releases

# GRADE is set empty in both sub-makes because a GRADE on the command line
# reaches them through MAKEFLAGS, and release 1.0 fails with it while release
# 1.2 would be built in the grade's folders
check-releases:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.0 GRADE= check-release-1.0 check-release-1.1
	@$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) RELEASE=1.2 GRADE= check-release-1.2
endif

include make/unit.mk

include make/eco.mk

include make/eco_bench.mk

include make/handoff.mk

include make/breakdown.mk

include make/grade.mk

include make/grade_study.mk

include make/eco2.mk

include make/input_model.mk
