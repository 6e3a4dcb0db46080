# ORFS settings shared by dq_engine and dq_quant on ASAP7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export PLATFORM = asap7

DQ_FLOORPLAN ?= $(FLOW_ROOT)/floorplan.mk
-include $(DQ_FLOORPLAN)

# RTL, development folders ahead of rtl/ when given
DQ_RTL_FOLDERS ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES := $(shell python3 $(FLOW_ROOT)/rtl_files.py $(DESIGN_NAME) $(DQ_RTL_FOLDERS))

# The flow drops SDC_FILE after synthesis, so the checks get their own copy of the path.
export DQ_SDC_FILE = $(SDC_FILE)

# synthesis
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and
# Yosys's own ABC pass are left out, since both map arithmetic slowly on this kit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners for every OpenROAD stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DQ_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DQ_FAST_LIBS)
# for the engine's typical view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# scan flops go in as the netlist is linked, ahead of the constraints
export POST_SYNTH_TCL = $(FLOW_ROOT)/scan_swap.tcl

# floorplan
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = $(DQ_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(DQ_MACRO_HALO)
export MACRO_PLACE_HALO = $(DQ_MACRO_HALO) $(DQ_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/$(DESIGN_NAME)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/check_place.tcl
# A small addon spreads the cells over the whole core: at 0.2 the engine's placer
# left the west fifth empty and packed the rest (run R05), and detailed routing
# then took 2 h 14 min.
export PLACE_DENSITY_LB_ADDON = 0.05

export GDS_ALLOW_EMPTY = fake.*

# clock tree
# The tree is built with the platform's clock wire estimate moved to M5, and the
# timing repair of this stage runs in POST_CTS_TCL, after the SDC is read again
# on the built tree (port budgets follow the registers' mean arrival).
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ECO on the routed database: leaf clock nets wider than this (um) are split,
# and so are leaves whose driver and sinks span more than ECO_LEAF_WIRE in x and
# y together (run R29: two such leaves read 73 and 85 ps of clock slew at TT)
export ECO_LEAF_SPAN = 50
export ECO_LEAF_WIRE = 60

# Timing ECO after it, on the routed parasitics (ps). Hold keeps 5 ps for the 4
# to 6 ps that flat timing loses against a level timed alone.
export ECO_HOLD_MARGIN = 5
# one buffer ahead of each hold miss that no slower twin lifts (run R29)
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SETUP_MARGIN = 5
# Drivers over this slew get a faster twin: Liberty's 320 ps less 10% for the
# difference between this extraction and sign-off's.
export ECO_MAX_SLEW = 288
# A driver still over that slew with no faster twin gets a repeater of this
# master half way to its loads, in the hold-buffer step (run R35)
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_SL

# Power recovery after the timing ECO: rounds of slower twins for the data cells
# with more setup slack than each guard (ps), and no path left under the margin.
# The margin keeps 10 ps over the timing ECO's for the difference between this
# extraction and sign-off's.
export ECO_POWER_GUARDS = 150 100 70 50 35
export ECO_POWER_MARGIN = 15

# global route: M2 derated harder than the platform does (reasons in the script)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_pre.tcl
