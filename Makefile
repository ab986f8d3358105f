# ============================================================================
# Makefile
# Build, check and sign-off targets of the compressor
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
PYTEST       ?= /usr/bin/python3 -m pytest
SIGNOFF_JOBS ?= 8

include flow/flow.mk

# ============================================================================
# Model and cases
# ============================================================================

.PHONY: model-test cases
model-test:
	$(PYTEST) -q model/test_model.py

# The cases are committed; this regenerates them from the model
cases:
	$(PYTHON) model/make_cases.py

# Four-state check of the control outputs after reset, which must also fail
# on a copy of the RTL with one reset removed
.PHONY: xcheck
xcheck:
	$(PYTHON) scripts/xcheck.py --level all --out $(CI_OUT)/xcheck
	status=0; $(PYTHON) scripts/xcheck.py --level port --patch tests/cases/xcheck_probe/port_tap_no_reset.patch \
	  --out $(CI_OUT)/xcheck_probe || status=$$?; test $$status -eq 1

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT := build/ci

.PHONY: ci ci-function ci-layout ci-flow ci-early
# The function checks and the layout run side by side
ci: model-test xcheck
	$(MAKE) -j 2 ci-function ci-layout
	@echo "CI complete"

# The flow's own make needs a serial run: its SDC copies have no rules of
# their own and are made as a side effect of the stage before
ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 ci-early

ci-function:
	signoff run signoff/fhc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fhc_top
	signoff run signoff/fhc_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(CI_OUT)/fhc_port

# The floorplan check must pass on the placed partition and fail on a copy
# with a lane pin moved to the wrong edge
ci-flow: port-place
	$(MAKE) port-report
	openroad -python scripts/check_floorplan.py fhc_port $(FLOW_RESULTS)/fhc_port/base/3_place.odb
	mkdir -p $(CI_OUT)
	openroad -python tests/cases/floorplan_probe/move_pin.py $(FLOW_RESULTS)/fhc_port/base/3_place.odb $(CI_OUT)/bad_pin.odb
	! openroad -python scripts/check_floorplan.py fhc_port $(CI_OUT)/bad_pin.odb

ci-early: port-abstract top-synth
	signoff run signoff/fhc_port.toml -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/fhc_port/base/3_place.odb --out $(CI_OUT)/fhc_port.early
	signoff run signoff/fhc_top.toml -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/fhc_top/base/1_2_yosys.v --out $(CI_OUT)/fhc_top.early

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff
signoff: port-final top-final
	signoff run signoff/fhc_port.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/fhc_top.toml -j $(SIGNOFF_JOBS)
