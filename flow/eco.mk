# Tarvos-ITP timing ECO

ECO_FROM ?=
ECO_SOURCE := $(FLOW_WORK)/results/asap7/tarvos_itp/$(ECO_FROM)

# Margins in ps, setup moves, and the cell that delays shift checks
# Threshold swaps keep every wire, and the ECO session then agrees with
# sign-off within 1 ps. Any added cell brings a detailed route that rebuilds
# the whole block, so cells are added only where a limit itself is missed.
export ECO_SETUP_MARGIN ?= 10
export ECO_SETUP_MOVES ?= vt_swap
export ECO_HOLD_MARGIN ?= 1
export ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
export ECO_SHIFT_SDC ?= $(FLOW_ROOT)/constraints/tarvos_itp_shift.sdc
export ECO_SIGNOFF_DIR ?= $(FLOW_ROOT)/build/signoff/tarvos_itp

# Slew limits in ps at the slow corner, and the latest flop arrival aimed at
# Clock slew is judged at TT, where 60 ps is about 62 ps at SS.
export ECO_CLOCK_SLEW ?= 62
export ECO_SLEW ?= 310
export ECO_INSERTION ?= 349

# Latest port register aimed at, in ps after the flop mean at SS
# Sign-off allows 40 ps. The ECO times the routed parasitics, and the
# window leaves 3 ps for the clock nets that its own edits reroute.
export ECO_PORT_WINDOW ?= 37

# Macro clock advance kept clear of the ends of the 0 to 40 ps window, in ps
# at SS (scaled by the flop mean at FF), and the flavours of the macro buffer
# that the ECO may swap in. A swap keeps every wire.
export ECO_MACRO_GUARD ?= 3
export ECO_MACRO_CELLS ?= BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R

# Pin the thread count
# Detailed routing repeats exactly only at a fixed count.
ECO_CORES ?= 8
ECO_ORFS := $(ORFS) NUM_CORES=$(ECO_CORES)

.PHONY: eco

# Repair the last timing misses of a routed run in a new variant
# The new variant must be named on the command line, and must be new or an
# earlier ECO, so that no run of the full flow is overwritten.
eco:
	@test -n "$(ECO_FROM)" -a -f "$(ECO_SOURCE)/6_final.odb" || \
	  { echo "eco: ECO_FROM must name a routed variant with 6_final.odb"; exit 1; }
	@test "$(origin FLOW_VARIANT)" = "command line" -a "$(FLOW_VARIANT)" != "$(ECO_FROM)" || \
	  { echo "eco: name a new variant with FLOW_VARIANT=..."; exit 1; }
	@test ! -e $(FLOW_RESULTS) -o -e $(FLOW_RESULTS)/eco_source.odb || \
	  { echo "eco: $(FLOW_RESULTS) holds a run that is not an ECO"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(FLOW_RESULTS)/eco_source.odb
	cp $(ECO_SOURCE)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v
	ECO_DATABASE=eco_source.odb $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	ECO_ROLE=shift ECO_DATABASE=6_final.odb ECO_SPEF_SLOW=$(FLOW_RESULTS)/6_final.spef \
	  ECO_SPEF_FAST=$(FLOW_RESULTS)/6_final.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_2_eco_shift
