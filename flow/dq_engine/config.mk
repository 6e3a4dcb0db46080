# dq_engine: one trellis engine, hardened once

export DESIGN_NAME = dq_engine
export DESIGN_NICKNAME = dq_engine

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dq_engine_func.sdc

# Every module keeps its hierarchy so cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export DIE_AREA = $(DQ_ENGINE_DIE_AREA)
export CORE_AREA = $(DQ_ENGINE_CORE_AREA)
export MAX_ROUTING_LAYER = M6

# four chains on one clock, pins on the east edge
export DQ_SCAN_CHAINS = clk_core:0 clk_core:1 clk_core:2 clk_core:3
export DQ_SCAN_PIN_SIDE = east
