# ============================================================================
# scripts.mk
# Layout checks that the sign-off command does not measure
# ============================================================================

SHELL           := /bin/bash
CHECK_PYTHON    ?= python3
CHECK_OUT       ?= build/scripts
PROBE_OUT       := $(CHECK_OUT)/probes

# Final databases and the sign-off runs' own views of them
PORT_DB         ?= build/flow/results/asap7/fhc_port/base/6_final.odb
TOP_DB          ?= build/flow/results/asap7/fhc_top/base/6_final.odb
PORT_SIGNOFF    ?= build/signoff/fhc_port
TOP_SIGNOFF     ?= build/signoff/fhc_top
PORT_VIEW_DIR   ?= build/flow/results/asap7/fhc_port/base

# Parasitics from the sign-off runs; give --port-estimate or --top-estimate
# here to use placement estimates on an earlier database
PORT_PARASITICS ?= --port-parasitics $(PORT_SIGNOFF)/parasitics
TOP_PARASITICS  ?= --top-parasitics $(TOP_SIGNOFF)/parasitics

# The final netlists and SPEF files; --port-db, --top-db and
# --no-parasitics time an earlier database
FLAT_INPUTS     ?= --port-netlist $(PORT_SIGNOFF)/layout/final.v --top-netlist $(TOP_SIGNOFF)/layout/final.v \
                   --port-spef $(PORT_SIGNOFF)/parasitics --top-spef $(TOP_SIGNOFF)/parasitics

LEVEL_INPUTS    := --port-db $(PORT_DB) $(PORT_PARASITICS) --top-db $(TOP_DB) $(TOP_PARASITICS) \
                   --port-results $(PORT_VIEW_DIR)

# The bench runs on the netlists of the sign-off runs for the idle ratio
IDLE_NETLISTS   ?= --port-netlist $(PORT_SIGNOFF)/layout/final.v --top-netlist $(TOP_SIGNOFF)/layout/final.v
IDLE_INPUTS     := $(LEVEL_INPUTS) $(IDLE_NETLISTS)

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-lanes check-clocks check-util check-vt check-idle check-flat scripts-check
check-lanes:
	$(CHECK_PYTHON) scripts/lane_report.py $(LEVEL_INPUTS) --out $(CHECK_OUT)/lanes

check-clocks:
	$(CHECK_PYTHON) scripts/clock_report.py $(LEVEL_INPUTS) --out $(CHECK_OUT)/clocks

check-util:
	openroad -python -no_splash -threads 1 scripts/utilization.py --port-db $(PORT_DB) --top-db $(TOP_DB) \
	  --out $(CHECK_OUT)/utilization

check-vt:
	openroad -python -no_splash -threads 1 scripts/vt_share.py --port-db $(PORT_DB) --top-db $(TOP_DB) \
	  --out $(CHECK_OUT)/vt_share

check-idle:
	$(CHECK_PYTHON) scripts/idle_ratio.py $(IDLE_INPUTS) --out $(CHECK_OUT)/idle

check-flat:
	$(CHECK_PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --out $(CHECK_OUT)/flat

# ============================================================================
# Reports
# ============================================================================

# Copies of the lane and idle results for runs/, each marked as generated and
# naming its run (REPORT_RUN, for example "flow of commit caefaa6"). Each
# target fails as its check does, after writing the copy.
REPORT_RUN      ?= databases in build/
LANE_REPORT     ?= runs/lane_report.txt
IDLE_REPORT     ?= runs/idle_ratio.txt

.PHONY: lane-report idle-report reports
lane-report:
	$(CHECK_PYTHON) scripts/lane_report.py $(LEVEL_INPUTS) --out $(CHECK_OUT)/lanes \
	  --report $(LANE_REPORT) --run "$(REPORT_RUN)"

idle-report:
	$(CHECK_PYTHON) scripts/idle_ratio.py $(IDLE_INPUTS) --out $(CHECK_OUT)/idle \
	  --report $(IDLE_REPORT) --run "$(REPORT_RUN)"

reports:
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lane-report || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory idle-report || status=1; \
	exit $$status

# Layout pictures of the final databases, the small one for the README
KIT_LEF         := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS    := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach sram,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(KIT_LEF)/$(sram).lef) \
                   $(PORT_VIEW_DIR)/fhc_port.lef
PORT_DEF        ?= $(PORT_VIEW_DIR)/6_final.def
TOP_DEF         ?= build/flow/results/asap7/fhc_top/base/6_final.def

.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_DEF) runs/fhc_top_final.png 1600 $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_DEF) runs/fhc_top_small.png 600 $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py $(PORT_DEF) runs/fhc_port_final.png 900 $(PICTURE_LEFS)

# Every check, each to its own verdict
scripts-check:
	status=0; \
	for target in check-lanes check-clocks check-util check-vt check-idle check-flat; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Probes
# ============================================================================

# Each probe makes a bad copy of a database from tests/cases and passes only
# when its check fails with the expected status: 1 for a miss, 2 for an input
# that is missing
expect_status = set -o pipefail; status=0; $(2) || status=$$?; \
	echo "probe status $$status, expected $(1)"; test $$status -eq $(1)

.PHONY: probe-lanes probe-clocks probe-util probe-vt probe-idle probe-flat probe-flat-shift probe-handoff scripts-probe
probe-lanes:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/lane_report_probe/slow_lane.py $(PORT_DB) $(PROBE_OUT)/slow_lane.odb
	$(call expect_status,1,$(CHECK_PYTHON) scripts/lane_report.py --port-db $(PROBE_OUT)/slow_lane.odb \
	  --port-estimate --top-db $(TOP_DB) $(TOP_PARASITICS) --port-results $(PORT_VIEW_DIR) --out $(PROBE_OUT)/lanes)
	grep -q "^MISS fe0 .*clock-minus-data spread" $(PROBE_OUT)/lanes/lane_report.txt

probe-clocks:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/clock_report_probe/late_register.py $(PORT_DB) $(PROBE_OUT)/late_register.odb
	$(call expect_status,1,$(CHECK_PYTHON) scripts/clock_report.py --port-db $(PROBE_OUT)/late_register.odb \
	  --port-estimate --top-db $(TOP_DB) $(TOP_PARASITICS) --port-results $(PORT_VIEW_DIR) --out $(PROBE_OUT)/clocks)
	grep -q "^MISS fhc_port clk_core .*skew" $(PROBE_OUT)/clocks/clock_report.txt

probe-util:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/utilization_probe/move_partition.py $(TOP_DB) $(PROBE_OUT)/move_partition.odb
	$(call expect_status,1,openroad -python -no_splash -threads 1 scripts/utilization.py --port-db $(PORT_DB) \
	  --top-db $(PROBE_OUT)/move_partition.odb --out $(PROBE_OUT)/utilization)
	grep -q "^MISS channel 3 to 4" $(PROBE_OUT)/utilization/utilization.txt

probe-vt:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/vt_share_probe/swap_slvt.py $(PORT_DB) $(PROBE_OUT)/swap_slvt.odb
	$(call expect_status,1,openroad -python -no_splash -threads 1 scripts/vt_share.py \
	  --port-db $(PROBE_OUT)/swap_slvt.odb --top-db $(TOP_DB) --out $(PROBE_OUT)/vt_share)
	grep -q "^MISS fhc_port: SLVT" $(PROBE_OUT)/vt_share/vt_share.txt

# The bench runs on a netlist written from the bad copy. The good block
# can miss the limit too, so the partitions' own ratio must pass 15% as well.
probe-idle:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/idle_ratio_probe/open_root_gate.py $(PORT_DB) $(PROBE_OUT)/open_root_gate.odb
	CHECK_ODB=$(PROBE_OUT)/open_root_gate.odb CHECK_NETLIST=$(PROBE_OUT)/open_root_gate.v CHECK_PHYSICAL="TAPCELL* FILLER* DECAP*" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl > $(PROBE_OUT)/open_root_gate.log
	$(call expect_status,1,$(CHECK_PYTHON) scripts/idle_ratio.py --port-db $(PROBE_OUT)/open_root_gate.odb \
	  --port-estimate --port-netlist $(PROBE_OUT)/open_root_gate.v --top-db $(TOP_DB) $(TOP_PARASITICS) \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --port-results $(PORT_VIEW_DIR) --out $(PROBE_OUT)/idle)
	grep -q "^MISS block: idle power" $(PROBE_OUT)/idle/idle_ratio.txt
	awk '/^fhc_port, eight copies/ { found = 1; ratio = $$(NF - 2) } END { exit !(found && ratio > 15) }' \
	  $(PROBE_OUT)/idle/idle_ratio.txt

# The hand-off folder lacks the top's fast timing view
HANDOFF_OUT     ?= build/handoff
probe-handoff:
	rm -rf $(PROBE_OUT)/handoff
	mkdir -p $(PROBE_OUT)
	cp -rl $(HANDOFF_OUT) $(PROBE_OUT)/handoff
	rm -f $(PROBE_OUT)/handoff/fhc_top_FF.lib $(PROBE_OUT)/handoff/MANIFEST
	$(call expect_status,2,$(CHECK_PYTHON) scripts/handoff_manifest.py $(PROBE_OUT)/handoff | tee $(PROBE_OUT)/handoff.log)
	grep -q "fhc_top_FF.lib is missing" $(PROBE_OUT)/handoff.log
	test ! -f $(PROBE_OUT)/handoff/MANIFEST

# The partition's SPEF folder lacks its fast corner
probe-flat:
	mkdir -p $(PROBE_OUT)
	$(CHECK_PYTHON) tests/cases/flat_timing_probe/corner_missing.py $(PORT_SIGNOFF)/parasitics $(PROBE_OUT)/corner_missing
	$(call expect_status,2,$(CHECK_PYTHON) scripts/flat_timing.py --port-db $(PORT_DB) --top-db $(TOP_DB) \
	  --port-spef $(PROBE_OUT)/corner_missing --top-spef $(TOP_SIGNOFF)/parasitics --out $(PROBE_OUT)/flat \
	  | tee $(PROBE_OUT)/flat.log)
	grep -q "SPEF .* is missing" $(PROBE_OUT)/flat.log

# One partition's scan clock pin on the tree's root, hundreds of ps early
probe-flat-shift:
	mkdir -p $(PROBE_OUT)
	openroad -python -no_splash -threads 1 tests/cases/flat_timing_probe/early_scan_clock.py $(TOP_DB) $(PROBE_OUT)/early_scan_clock.odb
	$(call expect_status,1,$(CHECK_PYTHON) scripts/flat_timing.py --port-db $(PORT_DB) \
	  --top-db $(PROBE_OUT)/early_scan_clock.odb --port-spef $(PORT_SIGNOFF)/parasitics \
	  --top-spef $(TOP_SIGNOFF)/parasitics --out $(PROBE_OUT)/flat_shift)
	grep -q "^MISS shift .* hold clk_scan" $(PROBE_OUT)/flat_shift/flat_timing.txt

scripts-probe:
	status=0; \
	for target in probe-lanes probe-clocks probe-util probe-vt probe-idle probe-flat probe-flat-shift probe-handoff; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
