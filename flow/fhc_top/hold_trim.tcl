# ============================================================================
# hold_trim.tcl
# Hold buffers that one corner and mode let go
# ============================================================================

# Run once for each corner and mode, with one corner loaded and the
# stage's wires (ECO_PARASITICS). A hold buffer comes off while every path
# through it keeps the hold margin. The list read (ECO_APPLY) is the one
# that the session before wrote, or every hold buffer in the first session.

set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_session.tcl]
if {$::env(ECO_PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -$::env(ECO_PARASITICS)
set margin $::env(HOLD_SLACK_MARGIN)

# Hold slack through a buffer less the delay that its removal can take
# off, the worse edge. With placement wires that is its own delay, and the
# joined net is checked once the buffer is gone. After global route the
# joined net has no route to the moved loads until the stage routes it
# again, and its estimate can read more wire than that route will have
# (hold36739 read 27.4 ps to its load, and the route gave 12.9 ps), so the
# whole delay from the driver's pin to the buffer's loads is taken off, as
# if the new wire were free. A pin that no timed path reaches reads 1e6.
proc spare_hold {name} {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    return 1e6
  }
  set from $input
  set to $output
  if {$::env(ECO_PARASITICS) eq "global_routing"} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set from $driver
    }
    set to [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  }
  set delay 0.0
  foreach edge {rise fall} {
    set early [get_property $from arrival_min_$edge]
    foreach pin $to {
      set late [get_property $pin arrival_min_$edge]
      if {abs($late) < 1e6 && abs($early) < 1e6} {
        set delay [expr {max($delay, $late - $early)}]
      }
    }
  }
  return [expr {$slack - $delay}]
}

# ============================================================================
# Candidates
# ============================================================================

if {$::env(ECO_APPLY) eq ""} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
} else {
  set in [open $::env(ECO_APPLY)]
  set names [split [string trim [read $in]] "\n"]
  close $in
}

# A buffer that drives a port stays. Each removal only takes delay off the
# paths, so a buffer without spare slack now is not tried again, and the
# others are tried from the most spare slack down.
set ranked {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    continue
  }
  set spare [spare_hold $name]
  if {$spare >= $margin} {
    lappend ranked [list $name $spare]
  }
}

# ============================================================================
# Removal
# ============================================================================

# The joined net is estimated again, since the timer's own edits leave it
# with the parasitics of the net before. After global route its moved
# loads have no route yet, and the warning for each (EST-0026) is muted.
suppress_message EST 26

# A buffer goes back when a load of the joined net loses more than 0.01 ps
# of slack and ends inside the margin. Its removal can take off more than its own delay. A
# BUFx2 that drove 24 fF over a long wire (hold26377) took 41 ps itself
# and 64 ps with its wire, and its endpoint fell from 75.1 to 11.2 ps.
proc restore_buffer_cell {name cell x y input output_name loads} {
  make_instance $name [get_lib_cells */$cell]
  set output [make_net $output_name]
  connect_pin $input [get_pins $name/A]
  connect_pin $output [get_pins $name/Y]
  foreach pin $loads {
    disconnect_pin $input $pin
    connect_pin $output $pin
  }
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  est::estimate_parasitic_net $input
  est::estimate_parasitic_net $output
}

set removed {}
set restored 0
foreach item [lsort -real -decreasing -index 1 $ranked] {
  set name [lindex $item 0]
  if {[spare_hold $name] < $margin} {
    continue
  }
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set output [get_nets -of_objects [get_pins $name/Y]]
  set output_name [get_full_name $output]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  set input_loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == input"]
  set others [lsearch -all -inline -not -exact $input_loads [get_pins $name/A]]
  set before {}
  foreach pin [concat $loads $others] {
    lappend before $pin [get_property $pin slack_min]
  }
  set input [remove_buffer_cell $name]
  est::estimate_parasitic_net $input
  set lost 0
  foreach {pin slack} $before {
    set now [get_property $pin slack_min]
    if {[string is double -strict $now] && [string is double -strict $slack]
        && $now < $margin && $now < $slack - 0.01} {
      set lost 1
      break
    }
  }
  if {$lost} {
    restore_buffer_cell $name $cell $x $y $input $output_name $loads
    incr restored
    continue
  }
  lappend removed $name
}

set out [open $::env(ECO_OUT) w]
puts $out [join $removed "\n"]
close $out
utl::info FLW 170 [format "%s mode, %s corner: %d of %d hold buffers can come off, %d put back, worst hold %.1f ps" \
  $mode $corner [llength $removed] [llength $names] $restored [sta::time_sta_ui [sta::worst_slack_cmd min]]]
