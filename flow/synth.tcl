# ============================================================================
# synth.tcl
# Yosys synthesis with clock gating and scan-ready flops
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays are mapped to flops before synth can merge their write
# ports into wider words, so that every element keeps its own name
memory_map

# ============================================================================
# Generic synthesis
# ============================================================================

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -booth -extra-map $kogge_stone -run :fine
synth -top $::env(DESIGN_NAME) -booth -extra-map $kogge_stone -noabc -run fine:

chformal -remove
delete t:\$print
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# The test enable is tied low here and joined to scan_en when the flops are
# swapped for scan flops
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# ============================================================================
# Flip-flops
# ============================================================================

# Flops keep the name of their register, for equivalence and the scan script
splitnets
yosys rename -wire t:*DFF*

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ============================================================================
# Logic mapping
# ============================================================================

log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
