# ============================================================================
# config.mk
# ORFS settings of the port partition
# ============================================================================

FLOW_DIR                       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR             := $(abspath $(FLOW_DIR)/..)

export PLATFORM                = asap7
export DESIGN_NAME             = fhc_port
export DESIGN_NICKNAME         = fhc_port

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

export SDC_FILE                = $(PROJECT_DIR)/constraints/fhc_port/func.sdc

# ============================================================================
# Corners
# ============================================================================

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# The 84.24 x 107.46 um core ended at 59.2% in the final database of the
# flow of commit caefaa6: the clock tree and hold buffers add 1.2 points
# over placement, and naming every register element in synthesis adds
# about 1% of cells. Twelve rows more (84.24 x 110.70 um) take the final
# figure to about 57.6%, under the 58% target; the die is 9,751 um2
# against its 9,800 um2 goal.
export DIE_AREA                = 0 0 86.4 112.86
export CORE_AREA               = 1.08 1.08 85.32 111.78
export FOOTPRINT_TCL           = $(FLOW_DIR)/fhc_port/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL        = $(FLOW_DIR)/fhc_port/capture_row.tcl
export PDN_TCL                 = $(FLOW_DIR)/fhc_port/pdn.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.66
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL          = $(FLOW_DIR)/resize_setup.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/fhc_port/lane_buffers.tcl
export SCAN_CHAINS             = 4

# ============================================================================
# Clock tree and repair
# ============================================================================

export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_SL
export CTS_ROOTS_AT_PINS       = 1
export CTS_CAPTURE_PORTS       = rx_data* rx_frame
# The capture branch is delayed toward the rx registers' mean arrival, at
# most to 170 ps at SS: the top's strip buffer and wires add about 30 ps up
# to the 200 ps bound (124.4 ps at the top against 94.0 ps in the partition)
export CTS_CAPTURE_CLOCK       = clk_rx
export CTS_CAPTURE_INSERTION   = 170
export CTS_CAPTURE_DELAY_CELL  = BUFx2_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export FLOW_SDC                = $(SDC_FILE)
# Clock ports feed their root muxes and get no port buffer
export FLOW_CLOCK_PORTS        = core_clk rx_clk scan_clk
# Inputs that shift mode times on scan_clk
export FLOW_SHIFT_INPUTS       = rx_data* rx_frame core_rst_n bc_* scan_in*

# ============================================================================
# Final
# ============================================================================

# Hold ECO on the routed database, in the final stage: endpoints that
# extraction leaves below the margin, in the functional or the shift mode,
# get buffers at their pins where setup has the guard to spare. The platform's filler list is erased from the
# final stage's environment, so the hook gets its own name for it.
export POST_DENSITY_FILL_TCL   = $(FLOW_DIR)/final_eco.tcl
export ECO_HOLD_MARGIN         = 10
export ECO_HOLD_CELL           = BUFx2_ASAP7_75t_R
export ECO_SETUP_GUARD         = 30
export ECO_FILL_CELLS          = $(FILL_CELLS)

# ============================================================================
# Routing
# ============================================================================

# M2 halved, M3 cut by 30%, M4 and M5 by 15%: a fifth of the M2 demand
# moves to M4 with no overflow (run record "Port partition from placement
# to GDS", section 2)
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_setup.tcl
export GRT_LAYER_ADJUSTMENTS   = M2 0.5 M3 0.3 M4 0.15 M5 0.15
# The kit's technology LEF has no antenna rules, so antenna repair has
# nothing to do and takes minutes at each stage
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
