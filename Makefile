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

# Cycle comparison of the config unit's RTL and netlist, which must also
# fail on a copy of the RTL whose clk_cfg registers read core values unheld
.PHONY: cfg-compare
cfg-compare:
	$(PYTHON) scripts/cfg_compare.py --out $(CI_OUT)/cfg_compare
	status=0; $(PYTHON) scripts/cfg_compare.py --patch tests/cases/cfg_compare_probe/held_values_removed.patch \
	  --out $(CI_OUT)/cfg_compare_probe || status=$$?; test $$status -eq 1

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT := build/ci

.PHONY: ci ci-function ci-layout ci-flow ci-early
# The function checks and the layout run side by side
ci: model-test xcheck cfg-compare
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

# Each level to GDS, the partition first, whose routed views the top reads;
# then the sign-off command and the project's own checks. Every step runs,
# and the target fails if any of them failed. The partition's sign-off runs
# beside the top's flow, whose synthesis holds one core for a quarter hour.
SIGNOFF_OUT       := build/signoff
PORT_SIGNOFF_JOBS ?= 4

.PHONY: signoff checks
signoff:
	$(MAKE) port-views
	status=0; \
	signoff run signoff/fhc_port.toml -j $(PORT_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/fhc_port & port_run=$$!; \
	$(MAKE) top-final || { wait $$port_run; exit 1; }; \
	wait $$port_run || status=1; \
	signoff run signoff/fhc_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/fhc_top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Own checks on the final databases, each seen to fail on its probe
checks:
	status=0; \
	$(MAKE) scripts-check || status=1; \
	scripts/scan_shift.sh fhc_port $(FLOW_RESULTS)/fhc_port/base/6_final.odb || status=1; \
	scripts/scan_shift.sh fhc_top $(FLOW_RESULTS)/fhc_top/base/6_final.odb $(FLOW_RESULTS)/fhc_port/base/6_final.odb || status=1; \
	openroad -python scripts/check_floorplan.py fhc_port $(FLOW_RESULTS)/fhc_port/base/6_final.odb || status=1; \
	openroad -python scripts/check_floorplan.py fhc_top $(FLOW_RESULTS)/fhc_top/base/6_final.odb || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) cfg-compare || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# Views of both levels from their final databases and sign-off runs as they
# stand. Nothing is built again, since a new final stage merges a new GDS
# that the sign-off has not seen. The top's timing views and LEF are written
# again when they are older than its database; the partition's come from
# port-views, which make signoff runs.
HANDOFF_OUT := build/handoff
TOP_BASE    := $(FLOW_RESULTS)/fhc_top/base
TOP_VIEWS   := $(addprefix $(TOP_BASE)/fhc_top_,slow.lib typical.lib fast.lib)

$(TOP_VIEWS): $(TOP_BASE)/fhc_top_%.lib: $(TOP_BASE)/6_final.odb
	$(call flow_orfs,fhc_top,$(TOP_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=$* VIEW_STAGE=6_final)

# Netlists and evaluated constraints, one mode per session at SS
handoff_session = $(call flow_orfs,$(1),$(if $(filter fhc_top,$(1)),$(TOP_RTL),$(PORT_RTL)),run \
	RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl CORNERS=slow HANDOFF_MODE=$(2) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_OUT) \
	HANDOFF_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/$(1)/parasitics/SS.spef)

.PHONY: handoff
handoff: $(TOP_VIEWS)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	for level in fhc_port fhc_top; do \
	  base=$(FLOW_RESULTS)/$$level/base; \
	  cp $$base/6_final.gds $(HANDOFF_OUT)/$$level.gds && \
	  cp $$base/$$level.lef $(HANDOFF_OUT)/$$level.lef && \
	  cp $$base/$${level}_slow.lib $(HANDOFF_OUT)/$${level}_SS.lib && \
	  cp $$base/$${level}_typical.lib $(HANDOFF_OUT)/$${level}_TT.lib && \
	  cp $$base/$${level}_fast.lib $(HANDOFF_OUT)/$${level}_FF.lib && \
	  for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF_OUT)/$${level}_$$corner.spef || exit 1; \
	  done || exit 1; \
	done
	$(call handoff_session,fhc_port,func)
	$(call handoff_session,fhc_port,shift)
	$(call handoff_session,fhc_top,func)
	$(call handoff_session,fhc_top,shift)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_OUT) --run "$(REPORT_RUN)"

include scripts/scripts.mk
