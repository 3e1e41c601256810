# Hand-off views

VIEWS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT := $(abspath $(VIEWS_MK_DIR)/..)

# Inputs and outputs
FINAL_ODB ?= $(VIEWS_ROOT)/build/flow/results/asap7/tarvos_itp/eco/6_final.odb
LAYER_REPORT ?= $(subst /results/,/reports/,$(dir $(FINAL_ODB)))layer_report.txt
VIEWS_ODB := $(abspath $(FINAL_ODB))
VIEWS_GDS := $(basename $(VIEWS_ODB)).gds
VIEWS_LAYER_REPORT := $(abspath $(LAYER_REPORT))
VIEWS_DIR ?= $(VIEWS_ROOT)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 3
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_OPENROAD = FINAL_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  openroad -no_init -threads $(VIEWS_THREADS) -exit

VIEWS_CORNERS := slow typical fast
VIEWS_NAME := $(VIEWS_DIR)/tarvos_itp
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib)
VIEWS_FILES := $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v $(VIEWS_MODELS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef) $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc \
  $(VIEWS_NAME)_layers.txt $(VIEWS_NAME)_arcs.txt $(VIEWS_NAME)_models.txt
VIEWS_CHECKS := $(VIEWS_WORK)/check_abstract.log $(VIEWS_WORK)/check_tracks.log $(VIEWS_WORK)/check_abstract_blocked.log

.PHONY: views views-models-selftest

# Build every view, then fail on any missing or empty file
views: $(VIEWS_FILES) $(VIEWS_CHECKS)
	@missing=""; \
	for file in $(VIEWS_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR) from $(VIEWS_ODB)"

# Stop on a missing input
$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "views: $@ is missing"; exit 1

# Run a step, show its own lines, and remove its outputs if it fails
define views_step
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(3)"
	@$(1) > $(VIEWS_WORK)/$(2).log 2>&1; status=$$?; \
	grep -E '^(views_[a-z_]+( [a-z]+)?|layer_report): ' $(VIEWS_WORK)/$(2).log; \
	for file in $(4); do [ $$status -ne 0 ] || [ -s $$file ] || { echo "views: $$file is missing or empty"; status=1; }; done; \
	if [ $$status -ne 0 ]; then rm -f $(4); echo "views: $(2) failed, log in $(VIEWS_WORK)/$(2).log"; fi; \
	exit $$status
endef

# Abstract and netlists
VIEWS_LAYOUT := $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) $(VIEWS_MK_DIR)/views_abstract.tcl
	$(call views_step,$(VIEWS_OPENROAD) $(VIEWS_MK_DIR)/views_abstract.tcl,abstract,writing the abstract and netlists,$(VIEWS_LAYOUT))

# Timing model and parasitics of each corner
$(VIEWS_NAME)_%.lib $(VIEWS_NAME)_%.spef: $(VIEWS_ODB) $(VIEWS_MK_DIR)/views_timing.tcl $(VIEWS_MK_DIR)/views_libs.tcl \
    $(VIEWS_ROOT)/constraints/tarvos_itp_views.sdc $(VIEWS_ROOT)/constraints/tarvos_itp_func.sdc
	$(call views_step,CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_MK_DIR)/views_timing.tcl,timing_$*,writing the $* model and SPEF,$(VIEWS_NAME)_$*.lib $(VIEWS_NAME)_$*.spef)

$(VIEWS_NAME)_arcs.txt: $(VIEWS_MODELS) $(VIEWS_MK_DIR)/views_arcs.py
	$(call views_step,$(VIEWS_PYTHON) $(VIEWS_MK_DIR)/views_arcs.py $@ $(VIEWS_MODELS),arcs,comparing the corners,$@)

# Models against the block at its ports
VIEWS_FIGURES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/block_$(corner).txt)

$(VIEWS_WORK)/block_%.txt: $(VIEWS_NAME)_%.spef $(VIEWS_ODB) $(VIEWS_MK_DIR)/views_models.tcl $(VIEWS_MK_DIR)/views_libs.tcl \
    $(VIEWS_ROOT)/constraints/tarvos_itp_views.sdc $(VIEWS_ROOT)/constraints/tarvos_itp_func.sdc
	$(call views_step,CORNER=$* VIEWS_FIGURES=$@ $(VIEWS_OPENROAD) $(VIEWS_MK_DIR)/views_models.tcl,block_$*,timing the $* block at its ports,$@)

$(VIEWS_NAME)_models.txt: $(VIEWS_MODELS) $(VIEWS_FIGURES) $(VIEWS_MK_DIR)/views_models.py
	$(call views_step,$(VIEWS_PYTHON) $(VIEWS_MK_DIR)/views_models.py --report $@ --models $(VIEWS_MODELS) \
	  --figures $(VIEWS_FIGURES),check_models,comparing the models with the block,$@)

# Run the comparison on a saved case that must pass and on one moved arc that must fail
VIEWS_MODELS_CASES := $(VIEWS_ROOT)/tests/cases/views_models

views-models-selftest:
	@echo "views-models-selftest: saved model, expecting a pass"
	@$(VIEWS_PYTHON) $(VIEWS_MK_DIR)/views_models.py --report /dev/null --models $(VIEWS_MODELS_CASES)/good_slow.lib \
	  --figures $(VIEWS_MODELS_CASES)/block_slow.txt || { echo "views-models-selftest: FAIL on the saved model"; exit 1; }
	@echo "views-models-selftest: model with a moved arc, expecting a failure"
	@output=$$($(VIEWS_PYTHON) $(VIEWS_MK_DIR)/views_models.py --report /dev/null \
	  --models $(VIEWS_MODELS_CASES)/moved_slow.lib --figures $(VIEWS_MODELS_CASES)/block_slow.txt); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "views-models-selftest: FAIL, the moved arc passed"; exit 1; fi; \
	if [ "$$(echo "$$output" | grep -c ': FAIL ')" != 1 ] || \
	  ! echo "$$output" | grep -q ': FAIL slow history setup: hist_valid rise against clk'; then \
	  echo "views-models-selftest: FAIL, the moved arc is not the only one reported"; exit 1; fi; \
	echo "views-models-selftest: PASS"

# Layout, constraints and layer report
$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_NAME)_%.sdc: $(VIEWS_ROOT)/constraints/tarvos_itp_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the layer report when it is newer than the database, and write it
# otherwise. Its own clock checks are left to project-checks, so only a
# missing report stops the views here.
$(VIEWS_NAME)_layers.txt: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_WORK)
	@if [ -s $(VIEWS_LAYER_REPORT) ] && [ $(VIEWS_LAYER_REPORT) -nt $(VIEWS_ODB) ]; then \
	  echo "views: copying $(VIEWS_LAYER_REPORT)"; cp $(VIEWS_LAYER_REPORT) $@; \
	else \
	  echo "views: writing the layer report"; rm -f $@; \
	  FINAL_ODB=$(VIEWS_ODB) LAYER_REPORT=$@ openroad -no_init -threads $(VIEWS_THREADS) -exit \
	    $(VIEWS_MK_DIR)/layer_report.tcl > $(VIEWS_WORK)/layer_report.log 2>&1; \
	  grep -E '^layer_report: (PASS|FAIL)' $(VIEWS_WORK)/layer_report.log; \
	  [ -s $@ ] || { echo "views: no layer report, log in $(VIEWS_WORK)/layer_report.log"; exit 1; }; \
	fi

# Checks of the abstract
# A check's log keeps its final name only when the check passed.
VIEWS_CHECK_ABSTRACT = VIEWS_LEF=$(VIEWS_NAME).lef $(VIEWS_OPENROAD) $(VIEWS_MK_DIR)/views_check_abstract.tcl
VIEWS_CHECK_TRACKS = $(VIEWS_PYTHON) $(VIEWS_MK_DIR)/views_check_tracks.py --lef $(VIEWS_NAME).lef \
  --gds $(VIEWS_NAME).gds --odb $(VIEWS_ODB) --layer-report $(VIEWS_NAME)_layers.txt

$(VIEWS_WORK)/check_abstract.log: $(VIEWS_NAME).lef $(VIEWS_ODB) $(VIEWS_MK_DIR)/views_check_abstract.tcl
	$(call views_step,$(VIEWS_CHECK_ABSTRACT),check_abstract.run,reading the abstract back,)
	@mv $(VIEWS_WORK)/check_abstract.run.log $@

# Block one reserved M6 track in a copy of the abstract, which the check must refuse
$(VIEWS_WORK)/check_abstract_blocked.log: $(VIEWS_NAME).lef $(VIEWS_ODB) $(VIEWS_MK_DIR)/views_check_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: reading back an abstract with one reserved M6 track blocked"
	@awk '/^    LAYER M6 /{print; getline; print; split($$0, field, " "); \
	  printf "     RECT  %s 0.200 %s 0.340 ;\n", field[2], field[4]; next} {print}' $< > $(VIEWS_WORK)/blocked.lef
	@if VIEWS_LEF=$(VIEWS_WORK)/blocked.lef $(VIEWS_OPENROAD) $(VIEWS_MK_DIR)/views_check_abstract.tcl \
	    > $(VIEWS_WORK)/check_abstract_blocked.run.log 2>&1; then \
	  echo "views: FAIL, the abstract with a blocked track passed"; exit 1; fi
	@grep -E '^views_check_abstract: FAIL open_M6: .*, 1 not open' $(VIEWS_WORK)/check_abstract_blocked.run.log || \
	  { echo "views: FAIL, the blocked track was not the reported failure"; exit 1; }
	@mv $(VIEWS_WORK)/check_abstract_blocked.run.log $@

$(VIEWS_WORK)/check_tracks.log: $(VIEWS_NAME).lef $(VIEWS_NAME).gds $(VIEWS_NAME)_layers.txt \
    $(VIEWS_MK_DIR)/views_check_tracks.py
	$(call views_step,$(VIEWS_CHECK_TRACKS),check_tracks.run,checking the layout against the openings,)
	@mv $(VIEWS_WORK)/check_tracks.run.log $@
