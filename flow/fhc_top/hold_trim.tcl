# ============================================================================
# hold_trim.tcl
# Hold buffers that one corner and mode let go
# ============================================================================

# Run by cts.tcl once for each corner and mode, with one corner loaded and
# placement wires. A hold buffer comes off while every path through it
# keeps the hold margin. The list read (ECO_APPLY) is the one that the
# session before wrote, or every hold buffer in the first session.

set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_session.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set margin $::env(HOLD_SLACK_MARGIN)

# Hold slack through a buffer less its own early delay, the worse edge.
# A pin that no timed path reaches reads 1e6.
proc spare_hold {name} {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    return 1e6
  }
  set delay 0.0
  foreach edge {rise fall} {
    set late [get_property $output arrival_min_$edge]
    set early [get_property $input arrival_min_$edge]
    if {abs($late) < 1e6 && abs($early) < 1e6} {
      set delay [expr {max($delay, $late - $early)}]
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

# The joined net gets its placement estimate again, since the timer's own
# edits leave it with the parasitics of the net before
set removed {}
foreach item [lsort -real -decreasing -index 1 $ranked] {
  set name [lindex $item 0]
  if {[spare_hold $name] < $margin} {
    continue
  }
  est::estimate_parasitic_net [remove_buffer_cell $name]
  lappend removed $name
}

set out [open $::env(ECO_OUT) w]
puts $out [join $removed "\n"]
close $out
utl::info FLW 170 [format "%s mode, %s corner: %d of %d hold buffers can come off, worst hold %.1f ps" \
  $mode $corner [llength $removed] [llength $names] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
