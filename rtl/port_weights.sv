// ============================================================================
// port_weights.sv
// Active and shadow weight sets of the port
// ============================================================================

module port_weights
  import fhc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          reset,
  input  logic                                          write_valid,
  input  logic [3:0]                                    write_address,
  input  logic [47:0]                                   write_data,
  input  logic                                          swap,
  input  logic [2:0]                                    read_stream,
  input  logic                                          read_shadow,
  output logic [PORT_ANTENNAS-1:0][2*WEIGHT_BITS-1:0]   read_weight
);

  localparam int unsigned BEATS = 16;

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  // Reset writes zero to every beat and copies the shadow set into the
  // active one, which clears both sets without a reset on their flip-flops.
  logic [47:0]      shadow [BEATS];
  logic [BEATS-1:0] shadow_clk;
  logic [47:0]      shadow_data;

  assign shadow_data = reset ? 48'd0 : write_data;

  for (genvar beat = 0; beat < BEATS; beat++) begin : shadow_gen
    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write_valid && write_address == 4'(beat))),
      .test_enable (scan_en),
      .gclk        (shadow_clk[beat])
    );

    logic [47:0] weights;

    always_ff @(posedge shadow_clk[beat]) begin
      weights <= shadow_data;
    end

    assign shadow[beat] = weights;
  end

  // ==========================================================================
  // Active set
  // ==========================================================================

  logic [47:0] active [BEATS];
  logic        active_clk;

  cell_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset || swap),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int beat = 0; beat < BEATS; beat++) begin
      active[beat] <= shadow[beat];
    end
  end

  // ==========================================================================
  // Stream select
  // ==========================================================================

  // The shadow set is read only for stream 0 of an RE that swaps, in the
  // cycle in which the active set is loaded.
  for (genvar antenna = 0; antenna < PORT_ANTENNAS; antenna++) begin : read_gen
    logic [47:0] active_beat;
    logic [23:0] active_weight;

    assign active_beat   = active[4 * antenna + int'(read_stream[2:1])];
    assign active_weight = read_stream[0] ? active_beat[47:24] : active_beat[23:0];

    assign read_weight[antenna] = read_shadow ? shadow[4 * antenna][23:0] : active_weight;
  end

endmodule
