# ============================================================================
# write_netlist.tcl
# Netlist of a database without its physical cells
# ============================================================================

read_db $::env(CHECK_ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(CHECK_PHYSICAL) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
