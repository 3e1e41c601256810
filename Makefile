# Tarvos-ITP build

SIGNOFF_CONFIG := signoff/tarvos_itp.toml
SIGNOFF_CORES ?= 8

.PHONY: all test model-check cases four-state function ci-flow early

all: test place

# Function: model, cases, four-state run, bench and mutants
test: model-check four-state function views-models-selftest

model-check:
	python3 model/itp_model.py --selftest
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

four-state:
	sh tb/four_state.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

# Flow through placement, with the floorplan and constraint checks
ci-flow: place check-placement early

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
