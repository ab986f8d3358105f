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

# synth replaces a flop that loads a constant by that constant, which then
# ripples through every register that it feeds. The flops of
# SYNTH_CONSTANT_FLOPS become black boxes until synth is done, so that
# they and the registers behind them keep their function.
if {[env_var_exists_and_non_empty SYNTH_CONSTANT_FLOPS]} {
  set held_box $::env(OBJECTS_DIR)/held_flop.v
  set box_file [open $held_box w]
  puts $box_file "module held_flop #(parameter WIDTH = 1, parameter CLK_POLARITY = 1)"
  puts $box_file "  (input CLK, input \[WIDTH-1:0\] D, output \[WIDTH-1:0\] Q);"
  puts $box_file "endmodule"
  close $box_file
  read_verilog -lib $held_box

  select -set held {*}[split $::env(SYNTH_CONSTANT_FLOPS)] %ci1:+\$dff\[Q\] t:\$dff %i
  select -assert-min 1 @held
  chtype -set held_flop @held
}

# A flop that feeds only itself is removed as unused, so the flops of
# SYNTH_KEEP_FLOPS carry the keep attribute
if {[env_var_exists_and_non_empty SYNTH_KEEP_FLOPS]} {
  select -set kept {*}[split $::env(SYNTH_KEEP_FLOPS)] %ci1:+\$dff\[Q\] t:\$dff %i
  select -assert-min 1 @kept
  setattr -set keep 1 @kept
}

# ============================================================================
# Generic synthesis
# ============================================================================

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -flatten -booth -extra-map $kogge_stone -run :fine
synth -top $::env(DESIGN_NAME) -booth -extra-map $kogge_stone -noabc -run fine:

chformal -remove
delete t:\$print
opt -purge

# Held flops back to flops
if {[env_var_exists_and_non_empty SYNTH_CONSTANT_FLOPS]} {
  select -set held t:held_flop
  chtype -set \$dff @held
  simplemap @held
}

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
