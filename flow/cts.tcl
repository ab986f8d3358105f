# ============================================================================
# cts.tcl
# Port budgets against the built tree, then timing repair
# ============================================================================

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Every scan hop is a flop-to-flop wire, so hold repair may need a buffer
# for each flop, more than the resizer's default allowance
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
