# ============================================================================
# scan_shift.tcl
# Netlist of a placed or routed database for scan simulation
# ============================================================================

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
