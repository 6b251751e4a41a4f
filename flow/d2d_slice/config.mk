SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = d2d_slice
export DESIGN_NICKNAME = d2d_slice
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(SLICE_ROOT)/constraints/d2d_slice.sdc
export SLICE_SDC_FILE = $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# 72% utilization of the frozen slice's cells (doc/plan.rst, Floorplan): the
# width is a whole number of 144 nm steps, the height of 270 nm rows
export DIE_AREA = 0 0 103.968 171.18
export CORE_AREA = 1.08 1.08 102.888 170.10
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan_post.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/grid_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.80
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# sign-off read setup 3 ps worse than the ECO on the same layout
export SETUP_SLACK_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_post.tcl
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/parasitics.tcl

# clock tree
# LVT buffers keep the tx_clk and rx_clk insertion near 0.25 ns
export CTS_ARGS = -max_skew 40 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
