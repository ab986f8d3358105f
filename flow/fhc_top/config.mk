# ============================================================================
# config.mk
# ORFS settings of the compressor top
# ============================================================================

FLOW_DIR                       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR             := $(abspath $(FLOW_DIR)/..)

export PLATFORM                = asap7
export DESIGN_NAME             = fhc_top
export DESIGN_NICKNAME         = fhc_top

# ============================================================================
# Macros
# ============================================================================

KIT_DIR                        = $(FLOW_HOME)/platforms/asap7
PARTITION_DIR                  = $(WORK_HOME)/results/asap7/fhc_port/base
SRAM_NAMES                     = fakeram_256x64 fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS         = $(foreach sram,$(SRAM_NAMES),$(KIT_DIR)/lef/$(sram).lef) \
                                 $(PARTITION_DIR)/fhc_port.lef
SRAM_LIBS                      = $(foreach sram,$(SRAM_NAMES),$(KIT_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS         = $(SRAM_LIBS) $(PARTITION_DIR)/fhc_port_slow.lib
export ADDITIONAL_GDS          = $(wildcard $(PARTITION_DIR)/6_final.gds)
export GDS_ALLOW_EMPTY         = fake.*

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

export SDC_FILE                = $(PROJECT_DIR)/constraints/fhc_top/func.sdc

# The first stage of the angle unit's vectoring pipeline loads zero, and the
# lowest bit of its angle register feeds only itself
export SYNTH_CONSTANT_FLOPS    = jacobi_angle*/w:stage_angle\[0\]
export SYNTH_KEEP_FLOPS        = jacobi_angle*/w:angle

# ============================================================================
# Corners
# ============================================================================

# The SRAMs have one typical view, used at both corners with its own derate
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_DIR)/fhc_port_slow.lib
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_DIR)/fhc_port_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Partitions, SRAMs and about 15,000 um2 of the top's cells after the clock
# tree and repair fill 52% of a core 265.68 um high; the width is the
# partition row's. The die grew with the partitions by 3.24 um, so the
# north band keeps its 150.66 um.
export DIE_AREA                = 0 0 777.6 270.0
export CORE_AREA               = 2.16 2.16 775.44 267.84
export FOOTPRINT_TCL           = $(FLOW_DIR)/fhc_top/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL        = $(FLOW_DIR)/fhc_top/strip.tcl
export PDN_TCL                 = $(FLOW_DIR)/fhc_top/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/fhc_top/lanes.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.62
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/fhc_top/scan_stitch.tcl
export PRE_RESIZE_TCL          = $(FLOW_DIR)/resize_setup.tcl
export SCAN_CHAINS             = 4
# Two BUFx2 of RVT, about 21 ps at FF, on each scan hop between two clock
# gates. One such hop read +58.6 ps of hold at FF after the tree and
# -12.2 ps once routed, as the two gates' branches moved 77 ps apart.
export SCAN_HOP_DELAY          = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

# ============================================================================
# Clock tree and repair
# ============================================================================

# Hold repair aims 15 ps past zero: at 10 ps, six functional endpoints
# read -2.4 ps at FF in sign-off (run record "Top second pass, grid, lanes
# and scan controls", section 6)
export HOLD_SLACK_MARGIN       = 15
export SETUP_SLACK_MARGIN      = 0
# Slew and capacitance repair aim 20% inside the limits: with the limits
# themselves, 69 pins at SS were over 0.32 ns once routed and extracted,
# up to 0.545 ns on a wire of 225 um (same run record)
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
# SLVT clock buffers keep the top's part of the 600 ps insertion small,
# since the partitions' own trees take about 350 ps of it
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_DIR)/fhc_top/cts_setup.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/fhc_top/cts.tcl
export FLOW_SDC                = $(SDC_FILE)
# Gate cloning copied a clock gate of the Jacobi engine and placed the copy
# 80 um from its enable logic (-157 ps on its enable), so it is left out
export SKIP_GATE_CLONING       = 1
# Clock ports feed their root muxes and get no port buffer. The forwarded
# clocks have theirs from the floorplan, beside their lanes' buffers.
export FLOW_CLOCK_PORTS        = clk_core scan_clk
# Shift-mode lead of the partitions' registers on the latest top register,
# in ps at SS: two padding steps. At the latest register itself the lane
# capture flops and the broadcast inputs missed hold from the top at FF in
# flat timing. Their window against the partition outputs is about 20 ps
# wide at FF, near one padding step there, so the lead is whole steps.
export SCAN_PARTITION_LEAD     = 54

# The stock metric reports take minutes a stage at this size
export SKIP_REPORT_METRICS     = 1

# ============================================================================
# Routing
# ============================================================================

# The top's signals route from M2 to M7. Pin access at the partitions and
# SRAMs crowds M2 and M3, so they give more of their capacity up than the
# upper layers do, as in the partition.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_setup.tcl
export GRT_LAYER_ADJUSTMENTS   = M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15
# The repair after global route runs in its own hook, with a bound on the
# wire of one driver and without buffer removal. RSZ-0065 puts the kit's
# shortest useful bound at 151 um, and 200 um cuts the 223 um spans that
# read 0.37 to 0.41 ns at sign-off. Extraction read 10 to 40% more slew
# than global route on the worst 21 pins, so that repair aims 30% inside
# the limit.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/fhc_top/route_repair.tcl
export ROUTE_MAX_WIRE_LENGTH   = 200
export ROUTE_SLEW_MARGIN       = 30
# The core clock padding is set again on the global route (clock_window.tcl),
# against the latest late arrival in ps at SS and FF and a window width at
# each. The SS end keeps 10 ps of the 600 ps insertion limit. The SS width
# keeps neighbouring branches close: at 80 ps the Jacobi angle registers
# were clocked 112 ps earlier and setup at SS fell from -37.6 to -59.5 ps
# before the repairs, and at 60 ps it read -39.9 ps.
export CLOCK_WINDOW_TARGETS    = 590 416
export CLOCK_WINDOW_WIDTHS     = 60 90
export CLOCK_WINDOW_ROUNDS     = 3
# The kit's technology LEF has no antenna rules
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# Final
# ============================================================================

export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/fhc_top/final_setup.tcl

# Flavour-swap ECO on the routed database, one corner a session: setup at
# the slow corner to ECO_SETUP_MARGIN ps, hold at the fast corner to
# ECO_HOLD_MARGIN ps, and a hold swap stands only while its cell keeps
# ECO_SETUP_GUARD ps of setup slack
export POST_DENSITY_FILL_TCL   = $(FLOW_DIR)/fhc_top/final_eco.tcl
export ECO_SETUP_MARGIN        = 15
export ECO_HOLD_MARGIN         = 10
export ECO_SETUP_GUARD         = 30
# Hold misses left after the swaps, up to ECO_BUFFER_MARGIN ps past zero,
# get up to ECO_BUFFER_CHAIN buffers each. They are placed among locked
# cells, and the detailed router sees only their nets, with every other
# wire held. A held net that it names in a marker is given back to it and
# the route runs again, at most ECO_ROUTE_TRIES times. Three iterations a
# run are enough, since the markers that stand after the second need a
# held net moved. A route that the router finds clean is checked again with
# every wire plain, and a held net in a marker there is given back too, so
# the tries count both kinds of round. A freed net's new wire can meet its
# own held neighbours, and a net routed again from nothing gets wider
# guides each time, so the loop may need twice the five rounds that the
# earlier builds' ECOs took (run record "Clean build of commit 6a6a6fe",
# section 8). The margin is 10 ps because flat timing read a shift-mode
# hold path at FF 0.9 ps short, where the top's own sessions, timing the
# partitions through their views, read every path at +5.2 ps or more (run
# record "Clean build of commit f9d2186", section 8).
export ECO_BUFFERS             = 1
export ECO_BUFFER_CELL         = BUFx2_ASAP7_75t_R
export ECO_BUFFER_CHAIN        = 6
export ECO_BUFFER_MARGIN       = 10
export ECO_ROUTE_ARGS          = -droute_end_iter 3
export ECO_ROUTE_TRIES         = 12
# Clock-pin edits after the swaps (eco_clock.tcl). The sign-off holds the
# registers on port paths within 50 ps (5% of the period) of their clock's
# mean arrival at every corner; one stood 50.9 ps late at SS after the
# swaps (run record "Clean build of commit 7111eff", section 7). Those
# beyond ECO_SKEW_TARGET ps are moved: a late one to a leaf net of its own
# gated branch within ECO_MOVE_DISTANCE um, an early one behind cells of
# ECO_CLOCK_CELL, the tree's padding cell. Setup misses after the swaps
# (-49.3 ps at SS on the memory window's read data, whose capture clock
# came 84.6 ps before its launch clock, same run record) get up to
# ECO_CLOCK_CHAIN such cells at their register's clock pin, those below
# ECO_CLOCK_SELECT ps, until they reach ECO_SETUP_MARGIN and while every
# path that the register launches keeps it.
# A miss that the cells leave below zero, or one at a pin that is no
# register's data input, moves the register that launches it up its own
# clock buffers, to a net within ECO_MOVE_DISTANCE um: the enable of the
# clock gate clone_1__170731_ missed by 29.6 ps at SS because the gate is
# clocked 261 ps before its launch register (run record "Clean build of
# commit 746faf2", section 7).
# A delay cell stands only while its register's inputs keep
# ECO_CLOCK_HOLD_GUARD ps of hold at FF: the flow leaves most registers
# 10 to 15 ps of hold, so a delay of one cell (about 13 ps at FF) would
# rarely stand at the hold buffers' margin.
export ECO_SKEW_TARGET         = 40
export ECO_CLOCK_SELECT        = 5
export ECO_CLOCK_HOLD_GUARD    = 3
export ECO_MOVE_DISTANCE       = 30
export ECO_CLOCK_CELL          = BUFx4_ASAP7_75t_L
export ECO_CLOCK_CHAIN         = 4
# Rounds of hold buffers: the routed buffer of one endpoint ended 0.05 ps
# short of hold at FF in shift mode where it was planned at +10 ps (same
# run record, section 6). A second round takes the endpoints below
# ECO_BUFFER_RESELECT ps on the routed extraction.
export ECO_BUFFER_ROUNDS       = 2
export ECO_BUFFER_RESELECT     = 2
