# ============================================================================
# idle_ratio.tcl
# Power of a level under each recorded activity
# ============================================================================

source $::env(CHECK_SCRIPTS)/load_design.tcl

set table [open $::env(CHECK_TABLE) w]

# ============================================================================
# Names from the RTL
# ============================================================================

# A register bit keeps its RTL name up to the suffix that synthesis adds
# ($_DFF_P_ and the like), and the kit cells of the RTL keep their paths.
# Bits of unpacked arrays are renumbered, and are found by the array's name.
set registers {}
set members {}
set cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set pattern [string map {[ \\[ ] \\]} $name]
  dict set cells $name $pattern
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    set output [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
    dict set registers $base [list [get_pins $pattern/$output] [expr {$output eq "QN"}]]
    if {[regexp {^(.*?)(\[\d+\])+$} $base -> array]} {
      dict lappend members $array $base
    }
  }
}
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] $port
}

# ============================================================================
# Power per activity set
# ============================================================================

# Every set of a level names the same pins, so each replaces the one before.
# The rest of the logic takes its activity by propagation. Inputs that no
# set names (AXI4-Lite, strobe, ready and scan data at the top) are taken as
# quiet, because the default activity would toggle every scan enable pin.
set_power_activity -input -activity 0 -duty 0
foreach {label activity} $::env(CHECK_ACTIVITY) {
  source $activity
  set counts {register 0 array 0 port 0 pin 0}
  set matched {}
  foreach record $::activity_records {
    lassign $record path net density duty
    set path [expr {$path eq "-" ? "" : $path}]
    set key [expr {$path eq "" ? $net : "$path.$net"}]
    if {[regexp {\]\[} $net]} {
      continue
    } elseif {[dict exists $registers $key]} {
      lassign [dict get $registers $key] pin inverted
      set_power_activity -pins $pin -activity $density -duty [expr {$inverted ? 1.0 - $duty : $duty}]
      dict set matched $key 1
      dict incr counts register
    } elseif {$path eq "" && [dict exists $inputs $net]} {
      set_power_activity -input_ports [dict get $inputs $net] -activity $density -duty $duty
      dict incr counts port
    } elseif {[dict exists $cells $path]} {
      set pin [get_pins -quiet "[dict get $cells $path]/$net"]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
        set_power_activity -pins $pin -activity $density -duty $duty
        dict incr counts pin
      }
    }
  }
  foreach record $::activity_arrays {
    lassign $record path name density duty
    set prefix [expr {$path eq "-" ? $name : "$path.$name"}]
    if {![dict exists $members $prefix]} {
      continue
    }
    foreach base [dict get $members $prefix] {
      if {![dict exists $matched $base]} {
        lassign [dict get $registers $base] pin inverted
        set_power_activity -pins $pin -activity $density -duty [expr {$inverted ? 1.0 - $duty : $duty}]
        dict set matched $base 1
        dict incr counts array
      }
    }
  }
  report_power
  puts $table [join [list power $label [dict size $registers] {*}$counts {*}[sta::design_power [sta::cmd_scene]]] \t]
}

puts $table end
close $table
