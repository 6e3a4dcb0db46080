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

# The chains are stitched after the final global placement, where the placer no
# longer sees them, and not after the first one as at the top (run R26).
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/place_stitch.tcl

# Clock tree: no dummy loads, and leaf clusters of up to 24 sinks within 50 um
# (run R26: the tree's power at TT 16% under the stock clustering's, judged
# after the tree with the same placement). CTS_ARGS replaces every CTS_*
# variable, so the buffer list is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list "$(CTS_BUF_LIST)" -dont_use_dummy_load \
	-sink_clustering_buffer BUFx8_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 50
