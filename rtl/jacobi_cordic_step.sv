// ============================================================================
// jacobi_cordic_step.sv
// One fixed-shift CORDIC micro-rotation
// ============================================================================

module jacobi_cordic_step #(
  parameter int WIDTH = 20,
  parameter int SHIFT = 0
) (
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic                    ccw,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out
);

  logic signed [WIDTH:0] x_ext;
  logic signed [WIDTH:0] y_ext;
  logic signed [WIDTH:0] x_shift;
  logic signed [WIDTH:0] y_shift;

  // The bit below each shifted term rounds it, entering as carry-in
  assign x_ext = {x_in, 1'b0};
  assign y_ext = {y_in, 1'b0};
  assign x_shift = x_ext >>> SHIFT;
  assign y_shift = y_ext >>> SHIFT;

  assign x_out = x_in + (y_shift[WIDTH:1] ^ {WIDTH{ccw}}) + WIDTH'(y_shift[0] ^ ccw);
  assign y_out = y_in + (x_shift[WIDTH:1] ^ {WIDTH{!ccw}}) + WIDTH'(x_shift[0] ^ !ccw);

endmodule
