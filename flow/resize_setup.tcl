# ============================================================================
# resize_setup.tcl
# Scan controls released for buffering at placement
# ============================================================================

# The functional constraints hold scan_en and scan_mode at 0, and the
# resizer buffers no net under case analysis, which left scan_en driving
# all 14,000 scan flops from its pin. The case is lifted for this stage
# only, so that both nets get a buffer tree for shift mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
