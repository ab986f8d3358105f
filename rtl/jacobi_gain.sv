// ============================================================================
// jacobi_gain.sv
// Pipelined CORDIC gain correction by 636,751 / 2^SHIFT
// ============================================================================

module jacobi_gain #(
  parameter int IN_WIDTH  = 20,
  parameter int OUT_WIDTH = 20,
  parameter int SHIFT     = 20,
  parameter bit SATURATE  = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int HIGH_WIDTH = IN_WIDTH + 9;
  localparam int LOW_WIDTH  = IN_WIDTH + 8;
  localparam int SUM_WIDTH  = IN_WIDTH + 21;

  logic signed [HIGH_WIDTH-1:0] value_high;
  logic signed [LOW_WIDTH-1:0]  value_low;
  logic signed [HIGH_WIDTH-1:0] high_plus;
  logic signed [HIGH_WIDTH-1:0] high_minus;
  logic signed [LOW_WIDTH-1:0]  low_first;
  logic signed [LOW_WIDTH-1:0]  low_second;
  logic signed [HIGH_WIDTH-1:0] high;
  logic signed [LOW_WIDTH-1:0]  low;
  logic signed [SUM_WIDTH-1:0]  sum;
  logic signed [SUM_WIDTH-1:0]  scaled;

  // 636,751 = 311 * 2^11 - 177, one adder per term pair and stage
  assign value_high = HIGH_WIDTH'(value);
  assign value_low = LOW_WIDTH'(value);

  always_ff @(posedge clk) begin
    high_plus <= (value_high <<< 8) + (value_high <<< 6);
    high_minus <= (value_high <<< 3) + value_high;
    low_first <= (value_low <<< 7) + (value_low <<< 5);
    low_second <= (value_low <<< 4) + value_low;
  end

  always_ff @(posedge clk) begin
    high <= high_plus - high_minus;
    low <= low_first + low_second;
  end

  assign sum = (SUM_WIDTH'(high) <<< 11) - SUM_WIDTH'(low) + (SUM_WIDTH'(1) <<< (SHIFT - 1));

  always_ff @(posedge clk) begin
    scaled <= sum >>> SHIFT;
  end

  if (SATURATE) begin : g_saturate
    always_ff @(posedge clk) begin
      if (scaled > SUM_WIDTH'((1 <<< (OUT_WIDTH - 1)) - 1)) begin
        result <= {1'b0, {(OUT_WIDTH - 1){1'b1}}};
      end else if (scaled < -SUM_WIDTH'(1 <<< (OUT_WIDTH - 1))) begin
        result <= {1'b1, {(OUT_WIDTH - 1){1'b0}}};
      end else begin
        result <= OUT_WIDTH'(scaled);
      end
    end
  end else begin : g_wrap
    // The range analysis of the arithmetic keeps the result within OUT_WIDTH
    assign result = OUT_WIDTH'(scaled);
  end

endmodule
