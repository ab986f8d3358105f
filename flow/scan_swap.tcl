# ============================================================================
# scan_swap.tcl
# Swap flops for scan flops and free the clock gates
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flops
# ============================================================================

# Yosys maps every register to DFFHQN or DFFLQN, whose scan twins SDFH and
# SDFL have the same QN output. The reset synchronizers (DFFASRHQN) stay
# out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # A net kept free of buffers still takes the new flop's pin
  set held [lmap net [dict values $nets] {expr {$net ne "NULL" && [$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held {
    $net setDoNotTouch 0
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  foreach net $held {
    $net setDoNotTouch 1
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis ties the test enable of its own clock gates low. Join it to
# scan_en, so that shift clocks every flop behind them.
set freed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr freed
}
puts "scan_swap: $freed clock gates joined to scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}
