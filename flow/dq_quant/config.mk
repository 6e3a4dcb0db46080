# dq_quant: the quantizer top, with four dq_engine partitions

export DESIGN_NAME = dq_quant
export DESIGN_NICKNAME = dq_quant

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dq_quant_func.sdc

# The engines are black boxes here and come in as views: the Liberty of the
# placed engine up to placement and of the final engine from the clock tree on,
# and the abstract that mk/flow.mk names (the final engine's, but in CI).
DQ_ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/dq_engine/views
DQ_ENGINE_LEF ?= $(DQ_ENGINE_VIEWS)/dq_engine.lef
export SYNTH_BLACKBOXES = dq_engine
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(DQ_ENGINE_LEF)
# The engine's RTL is read for the black box's ports, so its macro must be known too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export DQ_SLOW_LIBS = $(DQ_ENGINE_VIEWS)/dq_engine_slow.lib
export DQ_FAST_LIBS = $(DQ_ENGINE_VIEWS)/dq_engine_fast.lib
export TYPICAL_LIB_FILES += $(DQ_ENGINE_VIEWS)/dq_engine_typical.lib

export DIE_AREA = $(DQ_TOP_DIE_AREA)
export CORE_AREA = $(DQ_TOP_CORE_AREA)
export MAX_ROUTING_LAYER = M7

# two chains of clk_core flops and one of clk_cfg flops, pins on the south edge
export DQ_SCAN_CHAINS = clk_core:16 clk_core:17 clk_cfg:18
export DQ_SCAN_PIN_SIDE = south
# clock of each input port, first match, for telling crossings
export DQ_PORT_CLOCKS = cfg_*:clk_cfg *:clk_core

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/place_pre.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/resize_pre.tcl

# clock tree
# The engines get a branch of their own after the tree is built, and the top's
# tree is delayed until its registers are no earlier than the engines' at SS
# and FF (cts_post.tcl).
export PRE_CTS_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/cts_post.tcl
# mean clock latency from the engine's clock pin to its registers at SS and FF
# (ps), measured on the final engine as its views are written, timed from the
# pin with the 18 and 11 ps of slew that the top's branch gives
# (flow/write_views.tcl). Only the clock-tree stage reads it.
export DQ_ENGINE_CLOCK_MEAN = $(strip $(foreach corner,slow fast,$(shell cat $(DQ_ENGINE_VIEWS)/dq_engine_$(corner).mean 2>/dev/null)))

# repair
# The rate-table write bus runs 130 um down the engines' east edges from one
# INVx2 a bit, which the flow's estimate kept under 320 ps but sign-off read at
# up to 388 ps at SS (run R08). Repair aims 20% under the limit.
export SLEW_MARGIN = 20

# The clock ECO's cut of leaves with a long driver wire (ECO_LEAF_WIRE) came
# from the engine's 24-sink clusters (run R29). At the top it would take the
# 7-sink row leaves of the lambda table, which R25's sign-off read under the
# 60 ps bar with the same tree (55.9 ps at TT at worst), and each cut costs a
# detailed route of the whole top. The span split (ECO_LEAF_SPAN) stays on.
export ECO_LEAF_WIRE = 100000
