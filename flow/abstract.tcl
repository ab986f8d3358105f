# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The platform names no typical corner for the flow, so the typical view
# reads the kit's TT libraries itself. The macros' libraries follow, with
# the partition's typical view in place of its slow one: without them the
# top's typical view lost every arc through a partition or an SRAM.
if {$::env(CORNERS) eq "typical"} {
  define_corners typical
  foreach lib $::env(TC_NLDM_LIB_FILES) {
    read_liberty -corner typical $lib
  }
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner typical [regsub {_slow\.lib$} $lib _typical.lib]
    }
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The views leave out the ports' driving cells, since write_timing_model
# would add the clock driver to every arc of the view
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# The shift view times every register on scan_clk, which has no arcs in
# the functional view
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/$mode.sdc
# OpenROAD's timer passes no clock edge through an ICG whose SE is held at
# 1, and the shift view lost every register behind the root gate with its
# scan pins. Scan enable is left free, so scan and data inputs are both timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $::env(SET_RC_TCL)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {$mode eq "func"} {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${mode}_$corner.lib
  write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_${mode}_$corner $view
}

# ============================================================================
# Derates in the shift views' check arcs
# ============================================================================

# write_timing_model leaves the derates out of its setup and hold arcs. At
# FF the shift view's hold arcs on bc_* read 17 ps under the partition's own
# timing of the same paths, the 5% of the clock and data delays inside the
# partition. Each input's arcs are raised by the derates' share of its
# worst path, timed from the pin with no outside delay.
proc input_slacks {inputs check} {
  set slacks {}
  foreach port $inputs {
    set paths [find_timing_paths -path_delay $check -from $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set slack [[lindex $paths 0] slack]
    if {[string is double -strict $slack] && abs($slack) < 1e-6} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

if {$mode eq "shift"} {
  set inputs [all_inputs -no_clocks]
  unset_input_delay $inputs
  set_input_delay -clock clk_scan -min 0 $inputs
  set_input_delay -clock clk_scan -max 0 $inputs
  set derated [dict create hold [input_slacks $inputs min] setup [input_slacks $inputs max]]
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }
  set shares {}
  foreach check {hold setup} path {min max} {
    dict for {port slack} [input_slacks $inputs $path] {
      if {[dict exists $derated $check $port]} {
        set share [expr {($slack - [dict get $derated $check $port]) * 1e12}]
        if {$share > 0} {
          dict set shares $check $port $share
        }
      }
    }
  }

  set in [open $view]
  set lines [split [read $in] "\n"]
  close $in
  set pin ""
  set check ""
  set raised 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type\s*:\s*"?(\w+)} $line -> type]} {
      set check [lindex [split $type _] 0]
      if {$check ni {hold setup}} {
        set check ""
      }
    } elseif {$check ne "" && [dict exists $shares $check $pin]
              && [regexp {^(\s*values\s*\(\s*")([^"]*)(".*)$} $line -> head numbers tail]} {
      set share [dict get $shares $check $pin]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $share}]}] ", "]
      set line $head$numbers$tail
      incr raised
    }
    lappend edited $line
  }
  set out [open $view w]
  puts -nonewline $out [join $edited "\n"]
  close $out
  set worst 0
  if {[dict exists $shares hold]} {
    set worst [tcl::mathfunc::max 0 {*}[dict values [dict get $shares hold]]]
  }
  utl::info FLW 205 [format "%d check values of %s raised by the derates, hold by up to %.1f ps" \
    $raised [file tail $view] $worst]
}
