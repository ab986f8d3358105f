# ============================================================================
# route_setup.tcl
# Global-route capacity of each layer
# ============================================================================

# The platform takes 25% off every routing layer alike, so global routing
# fills M2 and M3, leaves M4 and M5 almost empty, and the detailed router
# then meets end-of-line rules on M2 beside the pins. Each layer's share
# comes from GRT_LAYER_ADJUSTMENTS, pairs of a layer and the fraction of
# its capacity held back (run record "Port partition from placement to
# GDS", section 2).
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 90 "global-route layer adjustments: $::env(GRT_LAYER_ADJUSTMENTS)"
