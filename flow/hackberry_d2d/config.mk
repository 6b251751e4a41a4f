TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_VIEWS := $(or $(WORK_HOME),$(TOP_ROOT)/build/hackberry_d2d)/slice_views

export PLATFORM = asap7
export DESIGN_NAME = hackberry_d2d
export DESIGN_NICKNAME = hackberry_d2d
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/hackberry_d2d.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# hardened slice and retry-buffer SRAM
export SLICE_LEF = $(TOP_VIEWS)/d2d_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
# the slice's GDS once its hand-off stands beside the views; the cells without
# GDS (the fakeram, and the slice before its hand-off) form one regular expression
export ADDITIONAL_GDS = $(wildcard $(TOP_VIEWS)/d2d_slice.gds)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|d2d_slice)

# libraries and corners; the SRAM has a typical view only, used at both corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/d2d_slice_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/d2d_slice_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan: core and die are one, so that the port-buffer strip starts at the south edge
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(SLICE_LEF))
export CORE_AREA = $(DIE_AREA)
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_pre.tcl
export TOOL_HOOK_TCL ?=
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/ports.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/grid_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# placement; port buffers are placed by script
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/read_decision.tcl
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# clock tree: core_clk alone gets one; the PHY clocks pass their strip buffers
export CTS_ARGS = -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
