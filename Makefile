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
