# Clock tree, routing and finishing settings

# Clock tree
# The stage reads the SDC before the hooks run and drops SDC_FILE, so the
# functional constraints are passed again under a name of their own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export TIMING_SDC_FILE = $(PROJECT_DIR)/constraints/tarvos_itp_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Build the ungated trees with SLVT buffers
# Only the nets of the clock ports get a tree. The clock gates, copied for
# each leaf cluster before the builder runs, are among their sinks and drive
# their flops directly. The tree's default non-default rule made the global
# router count about 200 tracks in a tile on M6 and M7 (GRT-0273), so it is
# left off.
export CTS_ARGS ?= -clk_nets {clk cfg_clk} -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers 60 -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Leaf clusters of the clock gates, in flops and in um of width plus height
# With 20 flops and 40 um, an ICGx5 left 16 flops of a region entry at 57 ps
# of slew at SS (trial gc_b), where the leaf limit is 50 ps.
export CLOCK_GATE_CLUSTER_SIZE ?= 16
export CLOCK_GATE_CLUSTER_SPAN ?= 30

# Root, macro and trim buffers
# A macro's two clock pins load 50 fF, on which a BUFx6f gave 96 ps of slew at SS.
export CLOCK_ROOT_CELL ?= BUFx16f_ASAP7_75t_SL
export CLOCK_MACRO_CELL ?= BUFx12f_ASAP7_75t_SL
export CLOCK_TRIM_CELL ?= BUFx4_ASAP7_75t_SL
export CLOCK_MACRO_DELAY_CELLS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Slower flavours of the macro buffer, tried before a delay buffer for a
# macro that lands too early
export CLOCK_MACRO_SLOW_CELLS ?= BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R

# Early leaf nets get a trim buffer only in the own H-tree's comparison build
# (make htree-trial)
export CLOCK_TRIM_WINDOW ?= 70

# Nets above the last level whose pins span less than this many um get their
# buffers moved this many um apart
export CLOCK_TRUNK_MIN_SPAN ?= 15
export CLOCK_TRUNK_SPACING ?= 20

# Loads of a net above the last level whose clock pins stand closer than this
# many um (width plus height) are moved apart at the end of the clock tree
# stage; 0 leaves them.
export CLOCK_LOAD_GAP ?= 4

# Latest flop aimed at on placement estimates, in ps at SS
# Routing added 5 ps in run base-5 (347 ps at the tree, 352 routed).
export CLOCK_INSERTION_TARGET ?= 335

# Latest flop aimed at on the trial global route, in ps at SS
# The tree routed 13 to 18 ps under the trial route's figure in base-6 and
# base-7, so 356 ps leaves about 10 ps under the 350 ps limit.
export CLOCK_ROUTE_INSERTION_TARGET ?= 356

# Latest port register aimed at on the trial global route, in ps after the
# flop mean at SS, and the earliest that an upsize for it may leave
# Sign-off's check allows 40 ps either side. In base-9 the latest port flops
# sat 16 ps after the mean on the trial route and 41 ps after it routed, on
# leaf copies below one BUFx8 of the ungated tree, so the window leaves
# 25 ps for the route, and the ECO finishes the rest on extracted
# parasitics.
export CLOCK_PORT_WINDOW ?= 15
export CLOCK_PORT_EARLY_LIMIT ?= 37

# Macro clock advance aimed at, in ps ahead of the flop mean at SS
# The window is 0 to 40 ps at both corners. An advance within the guard of
# either end counts as a miss, and the guard scales with the flop mean at FF.
export CLOCK_MACRO_ADVANCE ?= 25
export CLOCK_MACRO_GUARD ?= 8

# Slowest clock gate output at SS, with leaf wires on M2 and M3, and the
# slowest sink of a tap that feeds a macro buffer
export CLOCK_GATE_SLEW ?= 40
export CLOCK_LEAF_SLEW ?= 50

# Timing repair
# Hold is repaired with 10 ps in hand, and the core port inputs with 10 ps
# more in the flow constraints. Their budgets count from the mean clock
# arrival, which moved up to 18 ps between global route and sign-off, while
# register to register paths move with their own clocks.
export SETUP_SLACK_MARGIN ?= 0
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN ?= 10
export TNS_END_PERCENT ?= 50

# Global routing
# With signals allowed on M6 and M7, the router put 181 um of clock trunk on
# M4 and M5 (trial2), and 20 um with signals kept to M2 to M5 (trial3).
export SIGNAL_ROUTING_LAYERS = M2-M5
export CLOCK_ROUTING_LAYERS = M6-M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl
# The kit has no antenna rules, so the repair after global routing finds
# nothing and the second one after detailed routing is skipped.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
