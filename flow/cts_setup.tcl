# ============================================================================
# cts_setup.tcl
# Clock wire parasitics for the tree builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the trunks are
# routed on M5 at about 19, so the tree builder uses M5 to size them
set_wire_rc -clock -layer M5
