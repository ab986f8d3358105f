// ============================================================================
// jacobi_cordic_step.sv
// Two fixed-shift CORDIC micro-rotations
// ============================================================================

module jacobi_cordic_step #(
  parameter int WIDTH = 20,
  parameter int SHIFT = 0
) (
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic                    ccw_first,
  input  logic                    ccw_second,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out
);

  logic signed [WIDTH:0]   x_ext;
  logic signed [WIDTH:0]   y_ext;
  logic signed [WIDTH:0]   x_shift;
  logic signed [WIDTH:0]   y_shift;
  logic signed [WIDTH-1:0] x_mid;
  logic signed [WIDTH-1:0] y_mid;
  logic signed [WIDTH:0]   x_mid_ext;
  logic signed [WIDTH:0]   y_mid_ext;
  logic signed [WIDTH:0]   x_mid_shift;
  logic signed [WIDTH:0]   y_mid_shift;

  // The bit below each shifted term rounds it, entering as carry-in
  assign x_ext = {x_in, 1'b0};
  assign y_ext = {y_in, 1'b0};
  assign x_shift = x_ext >>> SHIFT;
  assign y_shift = y_ext >>> SHIFT;

  assign x_mid = x_in + (y_shift[WIDTH:1] ^ {WIDTH{ccw_first}}) + WIDTH'(y_shift[0] ^ ccw_first);
  assign y_mid = y_in + (x_shift[WIDTH:1] ^ {WIDTH{!ccw_first}}) + WIDTH'(x_shift[0] ^ !ccw_first);

  assign x_mid_ext = {x_mid, 1'b0};
  assign y_mid_ext = {y_mid, 1'b0};
  assign x_mid_shift = x_mid_ext >>> (SHIFT + 1);
  assign y_mid_shift = y_mid_ext >>> (SHIFT + 1);

  assign x_out = x_mid + (y_mid_shift[WIDTH:1] ^ {WIDTH{ccw_second}}) + WIDTH'(y_mid_shift[0] ^ ccw_second);
  assign y_out = y_mid + (x_mid_shift[WIDTH:1] ^ {WIDTH{!ccw_second}}) + WIDTH'(x_mid_shift[0] ^ !ccw_second);

endmodule
