# ============================================================================
# final_eco.tcl
# Hold ECO on the routed database, ahead of the final report
# ============================================================================

# POST_DENSITY_FILL hook of the final stage. The routed database is loaded
# and, with density fill off, copied to 6_1_fill.odb. Its parasitics are
# extracted as the final report extracts them. Where some endpoint misses
# hold in the functional or the shift mode, every endpoint of that mode
# whose hold slack lies below ECO_HOLD_MARGIN gets delay buffers at its
# pin, as long as its setup slack stays above ECO_SETUP_GUARD. Only the new cells move; the nets whose
# pins changed are routed again, the fillers put back, and 6_1_fill.odb is
# written anew. With no such endpoint the copy stands as it is.
#
# The flow's repair met these endpoints with placement wires, and the
# extracted wires took some picoseconds of the margin away (run record
# "Port partition, clean route and sign-off", section 6).

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set eco_cell $::env(ECO_HOLD_CELL)
set eco_limit 16
set setup_guard $::env(ECO_SETUP_GUARD)
set spef $::env(OBJECTS_DIR)/eco_extracted.spef

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The shift mode laid over the functional constraints that the flow
# carries: scan_clk on every root, scan_mode held at 1 and scan_enable left
# free (OpenSTA passes no edge through a clock gate whose SE is held at 1),
# and the inputs that shift mode times counted from the scan clock's mean
# register arrival by a reference pin, as in the shift mode's own
# constraints. A delay with a reference pin cannot be unset, so the
# overlay stays until the session ends.
proc eco_shift_mode {} {
  # At the top, clk_cfg stays defined on the config selector's output and
  # would clock the config registers a second time against the scan clock.
  # That phantom pair read -641 ps of hold on the routed top, so clk_cfg is
  # set apart from every other clock, as in the flow's shift repair.
  if {[llength [get_clocks -quiet clk_cfg]]} {
    set_clock_groups -name eco_cfg_apart -physically_exclusive -group [get_clocks clk_cfg]
  }
  set_case_analysis 1 [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  create_clock -name clk_scan_eco -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks clk_scan_eco]
  set_propagated_clock [get_clocks clk_scan_eco]
  set inputs [get_ports $::env(FLOW_SHIFT_INPUTS) -filter "direction == input"]
  set_input_delay {*}[at_mean_arrival clk_scan_eco] -min 0 -add_delay $inputs
}

# Endpoints below the margin, worst first, as {pin slack}
proc eco_hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $endpoints
}

proc eco_report {label} {
  utl::info FLW 91 "$label:"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
eco_extract $spef

# Each endpoint below the margin gets one buffer at a time, right at its
# pin, until it meets the margin or has the limit of buffers
set added {}
set touched {}
global_route -start_incremental
foreach mode {func shift} {
  set missed 0
  if {$mode eq "shift"} {
    eco_shift_mode
  }
  eco_report "$mode mode before the ECO"
  set endpoints [eco_hold_endpoints $margin]
  foreach item $endpoints {
    if {[lindex $item 1] < 0} {
      set missed 1
    }
  }
  if {!$missed} {
    utl::info FLW 98 "$mode: [llength $endpoints] endpoints below the $margin ps hold margin, none below 0 ps"
    continue
  }
  foreach item $endpoints {
    lassign $item pin slack
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      utl::warn FLW 92 "$mode: output $name misses hold by [format %.1f $slack] ps, left to the flow"
      continue
    }
    set count 0
    while {$slack < $margin && $count < $eco_limit} {
      # A buffer that would eat the endpoint's setup slack is not placed
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : ""}]
      if {$setup ne "" && $setup < $setup_guard} {
        utl::warn FLW 97 [format "%s: %s keeps hold slack %.1f ps, since its setup slack is %.1f ps" \
          $mode $name $slack $setup]
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      lappend touched [$net getName]
      lassign [[$iterm getInst] getLocation] x y
      set index [llength $added]
      insert_buffer -buffer_cell $eco_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
      lappend added eco_hold_$index
      incr count
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    }
    utl::info FLW 93 [format "%s: %s, %d buffers, hold slack now %.1f ps" $mode $name $count $slack]
  }
}

if {![llength $added]} {
  utl::info FLW 94 "no hold buffer added; the routed database stands"
  file delete $spef
  return
}

# Only the new buffers are placed; every other cell holds its site
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The nets that were split lose their old wires and are routed again with
# the new ones
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set eco_args ""
append_env_var eco_args dbProcessNode -db_process_node 1
append_env_var eco_args OR_SEED -or_seed 1
append_env_var eco_args OR_K -or_k 1
append_env_var eco_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var eco_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var eco_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var eco_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$eco_args
if {[env_var_exists_and_non_empty ECO_FILL_CELLS]} {
  filler_placement $::env(ECO_FILL_CELLS)
}
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 95 "nets left unrouted after the ECO"
}

# The result is judged again with its own extraction, in the shift mode
# that is still laid over; the final report times the functional mode
eco_extract $spef
eco_report "shift mode after the ECO"
file delete $spef
utl::info FLW 96 "[llength $added] hold buffers on [llength [lsort -unique $touched]] nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
