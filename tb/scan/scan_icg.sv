// ============================================================================
// scan_icg.sv
// Latch-based clock gate model for the kit's ICG cells
// ============================================================================

module scan_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gclk = clk & open;

endmodule
