# Clock tree, routing and finishing settings

# Clock tree
# The stage reads the SDC before the hooks run and drops SDC_FILE, so the
# functional constraints are passed again under a name of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/tarvos_itp_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Build the tree with SLVT buffers and level balancing
# The tree's default non-default rule made the global router count about 200
# tracks in a tile on M6 and M7 (GRT-0273), so it is left off.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none \
  -distance_between_buffers 60 -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Root, macro and trim buffers
export CLOCK_ROOT_CELL ?= BUFx16f_ASAP7_75t_SL
export CLOCK_MACRO_CELL ?= BUFx6f_ASAP7_75t_SL
export CLOCK_TRIM_CELL ?= BUFx4_ASAP7_75t_SL
export CLOCK_TRIM_WINDOW ?= 70

# Timing repair
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 15
export TNS_END_PERCENT ?= 50

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export SCAN_ENABLE_CELL ?= BUFx4_ASAP7_75t_L
export SCAN_ROOT_CELL ?= BUFx16f_ASAP7_75t_L

# Detailed routing
# The kit has no antenna rules, so the repair after global routing finds
# nothing and the second one after detailed routing is skipped.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
