# Selenge-IDX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     := build
TOOLS_DIR := tools
THREADS   ?= 8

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
FAST_LIBS := $(strip $(call corner_libs,FF))

LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(LEF_DIR)/$(MACRO).lef

# The platform's bars on small and crowded cells, then what the scan flow
# needs: no DFFHQx4 (no scan twin), scan flops only from the swap, no
# latches, falling-edge or asynchronous set and reset flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Settings that synthesis reads from the environment
synth_env = THREADS=$(THREADS) SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEF_FILES)" DONT_USE="$(DONT_USE)"

# ---------------------------------------------------------------- Flow tests

.PHONY: test-flow test-withdrawn-macro
test-flow: test-withdrawn-macro

# A design on the withdrawn 256x128 macro must fail synthesis
test-withdrawn-macro: $(PLATFORM_STAMP)
	@$(synth_env) SYNTH_CMD="$(SYNTH_CMD)" tests/flow/withdrawn_macro.sh $(BUILD)/flow/tests/withdrawn_macro
