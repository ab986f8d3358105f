# ============================================================================
# flow.mk
# Layout flow targets of the partition and the top
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7
FLOW_THREADS ?= 4
PYTHON_EXE   ?= python3

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given on the command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ============================================================================
# Sources
# ============================================================================

# File list of a level from its design description, else every RTL file
flow_files = $(shell test -f $(1) && $(PYTHON_EXE) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1) || ls rtl/*.sv)

PORT_RTL := $(call flow_files,designs/fhc_port.json)
# The top reads the partition as a hardened macro, from its views only
TOP_RTL  := $(filter-out rtl/fhc_port.sv rtl/port_%.sv,$(call flow_files,design.json))

# Sources are copied only when their content changes, so that a touched but
# unchanged file does not start synthesis again
flow_stage_sources = mkdir -p $(FLOW_BUILD)/src/$(1) && \
	for file in $(2); do \
	  cmp -s $$file $(FLOW_BUILD)/src/$(1)/$$(basename $$file) || cp $$file $(FLOW_BUILD)/src/$(1)/; \
	done && \
	$(call flow_input_dates,$(1))

# ORFS compares the dates of the constraints and of the floorplan and grid
# scripts with its results, so a new checkout would start synthesis and the
# floorplan again. A file whose content the build has already read gets back
# the date that it had then.
flow_input_dates = mkdir -p $(FLOW_BUILD)/inputs/$(1) && \
	for file in constraints/$(1)/*.sdc flow/$(1)/*.tcl flow/*.tcl; do \
	  saved=$(FLOW_BUILD)/inputs/$(1)/$$(echo $$file | tr / _); \
	  if cmp -s $$file $$saved; then touch -r $$saved $$file; else cp -p $$file $$saved; fi; \
	done

# ============================================================================
# Stage stamps
# ============================================================================

# A stage's results are removed when the content of its inputs changes, and
# ORFS then runs that stage and every later one again. The inputs are the
# stage's scripts and its own section of the level's config.mk.
flow_section = awk -v title='\# $(2)' '$$0 == title {on = 1; next} on && ruler && /^\# [A-Z]/ {on = 0} {ruler = /^\# =+$$/} on' flow/$(1)/config.mk

flow_check_stage = mkdir -p $(FLOW_BUILD)/stamps/$(1) && \
	{ cat $(wildcard $(4)); $(call flow_section,$(1),$(3)); } | sha256sum > $(FLOW_BUILD)/stamps/$(1)/$(2).new && \
	if ! cmp -s $(FLOW_BUILD)/stamps/$(1)/$(2).new $(FLOW_BUILD)/stamps/$(1)/$(2); then \
	  rm -f $(addprefix $(FLOW_RESULTS)/$(1)/base/,$(5)); \
	  mv $(FLOW_BUILD)/stamps/$(1)/$(2).new $(FLOW_BUILD)/stamps/$(1)/$(2); \
	fi

# flow_stages LEVEL: every stage of a level, earliest first
flow_stages = \
	$(call flow_check_stage,$(1),synth,Synthesis,flow/synth.tcl,1_1_* 1_2_*) && \
	$(call flow_check_stage,$(1),constraints,Corners,constraints/$(1)/func.sdc,1_synth.*) && \
	$(call flow_check_stage,$(1),floorplan,Floorplan,$(wildcard flow/$(1)/*.tcl) flow/scan_swap.tcl,2_*) && \
	$(call flow_check_stage,$(1),place,Placement,flow/scan_stitch.tcl flow/resize_setup.tcl,3_3_* 3_4_* 3_5_* 3_place.*) && \
	$(call flow_check_stage,$(1),cts,Clock tree and repair,flow/cts_setup.tcl flow/cts.tcl flow/cts_scan.tcl,4_*) && \
	$(call flow_check_stage,$(1),route,Routing,$(wildcard flow/route*.tcl),5_* 6_*) && \
	$(call flow_check_stage,$(1),final,Final,$(wildcard flow/final*.tcl),6_*)

# ============================================================================
# ORFS
# ============================================================================

flow_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	VERILOG_FILES="$(addprefix $(FLOW_BUILD)/src/$(1)/,$(notdir $(2)))" \
	$(3)

.PHONY: port-synth port-place port-cts port-route port-final port-clocks port-report port-abstract port-views
port-synth:
	@$(call flow_stage_sources,fhc_port,$(PORT_RTL))
	@$(call flow_stages,fhc_port)
	$(call flow_orfs,fhc_port,$(PORT_RTL),synth)

port-place:
	@$(call flow_stage_sources,fhc_port,$(PORT_RTL))
	@$(call flow_stages,fhc_port)
	$(call flow_orfs,fhc_port,$(PORT_RTL),place)

port-cts:
	@$(call flow_stage_sources,fhc_port,$(PORT_RTL))
	@$(call flow_stages,fhc_port)
	$(call flow_orfs,fhc_port,$(PORT_RTL),cts)

port-route:
	@$(call flow_stage_sources,fhc_port,$(PORT_RTL))
	@$(call flow_stages,fhc_port)
	$(call flow_orfs,fhc_port,$(PORT_RTL),route)

# ============================================================================
# Final stage and GDS
# ============================================================================

# ORFS merges the GDS on every call of its finish target, because the merge
# has the phony check-klayout among its prerequisites, and a new partition
# GDS then makes the top's old. The final stages stop at the final report,
# and each GDS is merged by a rule of its own, once its DEF or a macro's
# GDS is newer than it.
flow_final = $(FLOW_BUILD)/logs/asap7/$(1)/base/6_report.log \
	$(addprefix $(FLOW_RESULTS)/$(1)/base/,6_final.v 6_final.sdc)
PORT_GDS := $(FLOW_RESULTS)/fhc_port/base/6_final.gds
TOP_GDS  := $(FLOW_RESULTS)/fhc_top/base/6_final.gds

$(PORT_GDS): $(FLOW_RESULTS)/fhc_port/base/6_final.def
	$(call flow_orfs,fhc_port,$(PORT_RTL),do-gds)

$(TOP_GDS): $(FLOW_RESULTS)/fhc_top/base/6_final.def $(PORT_GDS)
	$(call flow_orfs,fhc_top,$(TOP_RTL),do-gds)

# GDS, netlist and extracted parasitics of the routed partition
port-final:
	@$(call flow_stage_sources,fhc_port,$(PORT_RTL))
	@$(call flow_stages,fhc_port)
	$(call flow_orfs,fhc_port,$(PORT_RTL),$(call flow_final,fhc_port))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(PORT_GDS)

# Clock insertion, skew and lane capture of the routed partition, one
# corner per session. It fails on a clock target that is missed.
port-clocks: port-final
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl CORNERS=slow)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl CORNERS=fast)

port-report: port-place
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl)

# Views whose content is unchanged keep their old dates, since the top
# depends on them by date and would start over from synthesis
VIEW_SAVE       := $(FLOW_BUILD)/views_saved
views_save       = rm -rf $(VIEW_SAVE) && mkdir -p $(VIEW_SAVE) && \
	for file in $(PORT_VIEWS); do test ! -f $$file || cp -p $$file $(VIEW_SAVE)/; done
views_keep_dates = for file in $(PORT_VIEWS); do \
	  saved=$(VIEW_SAVE)/$$(basename $$file); \
	  if cmp -s $$file $$saved; then touch -r $$saved $$file; fi; \
	done

# Timing views are written one corner per session, since with both corners
# loaded the fast view takes the slow clock-to-output. The shift views time
# the partition on scan_clk, for the top's shift mode and its scan tree.
port-abstract: port-cts
	@$(views_save)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=fast VIEW_STAGE=4_cts)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=slow VIEW_STAGE=4_cts)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=typical VIEW_STAGE=4_cts)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=fast VIEW_STAGE=4_cts VIEW_MODE=shift)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=slow VIEW_STAGE=4_cts VIEW_MODE=shift)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=typical VIEW_STAGE=4_cts VIEW_MODE=shift)
	@$(views_keep_dates)

# The same views from the routed partition, with its extracted parasitics,
# beside its GDS, netlist and SPEF
port-views: port-final
	@$(views_save)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=fast VIEW_STAGE=6_final)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=typical VIEW_STAGE=6_final)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=fast VIEW_STAGE=6_final VIEW_MODE=shift)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=slow VIEW_STAGE=6_final VIEW_MODE=shift)
	$(call flow_orfs,fhc_port,$(PORT_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=typical VIEW_STAGE=6_final VIEW_MODE=shift)
	@$(views_keep_dates)

# The top reads the partition through its views, which port-abstract writes
# from the built tree and port-views from the routed partition
PORT_VIEWS := $(addprefix $(FLOW_RESULTS)/fhc_port/base/,fhc_port.lef fhc_port_slow.lib fhc_port_fast.lib fhc_port_typical.lib \
	fhc_port_shift_slow.lib fhc_port_shift_fast.lib fhc_port_shift_typical.lib)

# The top's later hooks sit beside its floorplan scripts, so each of its
# stages names its own files
top_stages = \
	$(call flow_check_stage,fhc_top,synth,Synthesis,flow/synth.tcl,1_1_* 1_2_*) && \
	$(call flow_check_stage,fhc_top,constraints,Corners,constraints/fhc_top/func.sdc,1_synth.*) && \
	$(call flow_check_stage,fhc_top,floorplan,Floorplan,flow/fhc_top/floorplan.tcl flow/fhc_top/strip.tcl flow/fhc_top/pdn.tcl flow/fhc_top/lanes.tcl flow/scan_swap.tcl,2_*) && \
	$(call flow_check_stage,fhc_top,place,Placement,flow/fhc_top/scan_stitch.tcl flow/resize_setup.tcl,3_3_* 3_4_* 3_5_* 3_place.*) && \
	$(call flow_check_stage,fhc_top,cts,Clock tree and repair,flow/fhc_top/cts_setup.tcl flow/fhc_top/cts.tcl flow/fhc_top/clock_tree.tcl flow/fhc_top/scan_clock.tcl flow/cts_scan.tcl flow/fhc_top/hold_sessions.tcl flow/fhc_top/shift_hold.tcl flow/fhc_top/hold_trim.tcl flow/fhc_top/eco_session.tcl constraints/fhc_top/shift.sdc,4_*) && \
	$(call flow_check_stage,fhc_top,route,Routing,flow/route_setup.tcl flow/fhc_top/route_repair.tcl flow/fhc_top/hold_sessions.tcl flow/fhc_top/shift_hold.tcl flow/fhc_top/hold_trim.tcl flow/fhc_top/eco_session.tcl constraints/fhc_top/shift.sdc flow/fhc_top/clock_window.tcl flow/fhc_top/clock_arrivals.tcl flow/fhc_top/clock_window.py flow/fhc_top/clock_tree.tcl,5_* 6_*) && \
	$(call flow_check_stage,fhc_top,final,Final,flow/fhc_top/final_setup.tcl flow/fhc_top/final_eco.tcl flow/fhc_top/eco_vt.tcl flow/fhc_top/eco_buffer.tcl flow/fhc_top/eco_trim.tcl flow/fhc_top/eco_clock.tcl flow/fhc_top/eco_session.tcl flow/fhc_top/eco_route.py,6_*)

top_flow = \
	$(call flow_stage_sources,fhc_top,$(TOP_RTL)) && \
	$(top_stages) && \
	$(call flow_orfs,fhc_top,$(TOP_RTL),$(1))

.PHONY: top-synth top-place top-report top-cts top-grt top-route top-final top-bumps flow-place
top-synth: $(PORT_VIEWS)
	@$(call top_flow,synth)

top-place: $(PORT_VIEWS)
	@$(call top_flow,place)

top-report: top-place
	$(call flow_orfs,fhc_top,$(TOP_RTL),run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl)

top-cts: $(PORT_VIEWS)
	@$(call top_flow,cts)

# Global route and its repair, to judge a change before detailed routing
top-grt: $(PORT_VIEWS)
	@$(call top_flow,grt)

top-route: $(PORT_VIEWS)
	@$(call top_flow,route)

# GDS and the final report of the routed top
top-final: $(PORT_VIEWS)
	@$(call top_flow,$(call flow_final,fhc_top))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_GDS)

# The top's own views, one corner per session, from the routed top
.PHONY: top-views
top-views: top-final
	$(call flow_orfs,fhc_top,$(TOP_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=fast VIEW_STAGE=6_final)
	$(call flow_orfs,fhc_top,$(TOP_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=slow VIEW_STAGE=6_final)
	$(call flow_orfs,fhc_top,$(TOP_RTL),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl CORNERS=typical VIEW_STAGE=6_final)

# Bump feed points for the sign-off drop analysis, read from the top's M9
# straps, which the floorplan lays and later stages leave alone
top-bumps: top-place
	openroad -python flow/fhc_top/bumps.py $(FLOW_RESULTS)/fhc_top/base/3_place.odb signoff/fhc_top.bumps.toml

$(PORT_VIEWS):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) port-abstract

# Both levels to placement, the partition first
flow-place:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) port-abstract
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-report
