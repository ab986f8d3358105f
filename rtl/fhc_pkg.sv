// ============================================================================
// fhc_pkg.sv
// Constants shared by the compressor levels
// ============================================================================

package fhc_pkg;

  // ==========================================================================
  // Sample path
  // ==========================================================================
  localparam int unsigned PORT_ANTENNAS = 4;
  localparam int unsigned STREAMS       = 8;
  localparam int unsigned SAMPLE_BITS   = 16;
  localparam int unsigned WEIGHT_BITS   = 12;
  localparam int unsigned PARTIAL_BITS  = 24;
  localparam int unsigned PARTIAL_SHIFT = 7;

  // ==========================================================================
  // Projection schedule
  // ==========================================================================
  localparam int unsigned COMPLEX_MULTS = 4;
  localparam int unsigned RE_CYCLES     = (PORT_ANTENNAS * STREAMS + COMPLEX_MULTS - 1) / COMPLEX_MULTS;

endpackage
