# Clock tree, routing and finishing settings

# Clock tree
# The stage reads the SDC before the hooks run and drops SDC_FILE, so the
# functional constraints are passed again under a name of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/tarvos_itp_func.sdc
export CLOCK_ROOT_CELL ?= BUFx16f_ASAP7_75t_SL
export CLOCK_MACRO_CELL ?= BUFx6f_ASAP7_75t_SL
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40
export CTS_BUF_DISTANCE ?= 60
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 15
export TNS_END_PERCENT ?= 50

# Global routing
export MIN_CLK_ROUTING_LAYER = M6
