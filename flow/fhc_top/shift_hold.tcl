# ============================================================================
# shift_hold.tcl
# Shift-mode hold repair on the shift constraints
# ============================================================================

# The shift mode's own constraints budget its ports from a register's clock
# arrival at each corner (-reference_pin), and a session cannot drop such a
# budget again. OpenSTA keeps the reference pin's list of delays after
# unset_input_delay or delete_clock, and the next timing update crashed in
# enqueueRefPinInputDelays. The repair therefore runs in a session of its
# own, with both corners, and writes its edits for the stage's session to
# apply (ECO_OUT). An ODB ECO journal could not carry them, because the
# resizer opens journals of its own inside one and the stage's session
# could not read back what was written (ODB-0419).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Scan enable is left free, since OpenSTA passes no edge through a clock
# gate whose SE is held at 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fhc_top/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ECO_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -$::env(ECO_PARASITICS)
set_dont_use $::env(DONT_USE_CELLS)

utl::info FLW 174 "shift-mode hold before repair:"
report_worst_slack -min -digits 1

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets {}
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40

# ============================================================================
# Edits
# ============================================================================

# The repair only adds buffers and nets and resizes cells. Each line is a
# Tcl list: a new cell, a resized cell, a new net with every pin on it, or
# a new cell's pin on a net that was there before.
set cells {}
set lines {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lassign [$inst getLocation] x y
    lappend lines [list cell $name $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
    lappend cells $inst
    continue
  }
  incr kept
  if {[dict get $masters $name] ne $master} {
    lappend lines [list resize $name $master]
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]]} {
    incr kept
  } else {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend lines [list net [$net getName] [$net getSigType] $pins]
  }
}
if {$kept != [dict size $masters] + [dict size $nets]} {
  utl::error FLW 178 "the shift-mode hold repair removed cells or nets"
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      lappend lines [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
set out [open $::env(ECO_OUT) w]
puts $out [join $lines "\n"]
close $out

utl::info FLW 175 "shift-mode hold after repair:"
report_worst_slack -min -digits 1
