# Tarvos-ITP physical flow

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_MK_DIR)/..)
FLOW_VARIANT ?= base
SIGNOFF_CORES ?= 8
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tarvos_itp/$(FLOW_VARIANT)

ORFS := $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place place-report check-placement

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk place-report

place-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report

check-placement:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_placement.tcl RUN_LOG_NAME_STEM=3_8_check_placement \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

.PHONY: cts route final signoff project-checks htree-trial

cts: place
	$(ORFS) cts

# Build the own trunk and H-tree on the base placement for comparison
# The flow keeps the tree builder's tree (doc/specification.rst, Clock tree).
htree-trial: place
	mkdir -p $(FLOW_WORK)/results/asap7/tarvos_itp/htree
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/results/asap7/tarvos_itp/htree/
	$(ORFS) FLOW_VARIANT=htree run RUN_SCRIPT=$(FLOW_MK_DIR)/htree.tcl RUN_LOG_NAME_STEM=4_1_htree

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Rebuild the block and judge it
# Two timing ECO rounds on the routed base run write the eco variant, which
# the views, sign-off and the project's checks read. The second round times
# the first one's routed changes on extracted parasitics, since in base-7 the
# first round's estimate of its resized clock buffers was 0.7 ps short on
# insertion and 2.7 ps long on FF hold. It aims 1 ps further inside the
# insertion limit and 2 ps further inside hold. Sign-off compares the
# committed views with the ones just built. Every step runs even when an
# earlier one fails, and any failure fails the target.
signoff: final
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk eco ECO_FROM=base FLOW_VARIANT=eco_1
	$(MAKE) --no-print-directory -f $(FLOW_MK_DIR)/flow.mk eco ECO_FROM=eco_1 FLOW_VARIANT=eco \
	  ECO_INSERTION=348 ECO_HOLD_MARGIN=3
	cd $(FLOW_ROOT) && status=0; \
	  $(MAKE) --no-print-directory -j 3 views || status=1; \
	  signoff run signoff/tarvos_itp.toml --record -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) --no-print-directory -f $(FLOW_ROOT)/scripts/checks.mk project-checks || status=1; \
	  exit $$status
include $(FLOW_MK_DIR)/eco.mk
