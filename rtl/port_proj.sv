// ============================================================================
// port_proj.sv
// Sample register and partial-sum projection
// ============================================================================

module port_proj
  import fhc_pkg::PORT_ANTENNAS;
  import fhc_pkg::SAMPLE_BITS;
  import fhc_pkg::WEIGHT_BITS;
  import fhc_pkg::PARTIAL_BITS;
  import fhc_pkg::PARTIAL_SHIFT;
#(
  parameter int unsigned COMPLEX_MULTS = fhc_pkg::COMPLEX_MULTS
) (
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic                                        reset,
  input  logic                                        start,
  input  logic                                        swap,
  input  logic                                        head_valid,
  input  logic [127:0]                                head,
  output logic [2:0]                                  read_stream,
  output logic                                        read_shadow,
  input  logic [PORT_ANTENNAS-1:0][2*WEIGHT_BITS-1:0] read_weight,
  output logic [127:0]                                sample,
  output logic                                        busy,
  output logic                                        ps_valid,
  output logic [PARTIAL_BITS-1:0]                     ps_i,
  output logic [PARTIAL_BITS-1:0]                     ps_q
);

  localparam int unsigned HALF_BITS = WEIGHT_BITS / 2;
  localparam int unsigned PART_BITS = SAMPLE_BITS + HALF_BITS;
  localparam int unsigned TERM_BITS = SAMPLE_BITS + WEIGHT_BITS + 1;
  localparam int unsigned SUM_BITS  = TERM_BITS + $clog2(COMPLEX_MULTS);

  // ==========================================================================
  // Sample register
  // ==========================================================================

  logic sample_clk;

  cell_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= head_valid ? head : '0;
  end

  // ==========================================================================
  // Stream schedule
  // ==========================================================================

  // Stream 0 is issued in the cycle of the start and streams 1 to 7 follow,
  // until the counter wraps to 0. A new start restarts the schedule.
  logic [2:0]                                  stream;
  logic                                        operand_valid;
  logic [PORT_ANTENNAS-1:0][2*WEIGHT_BITS-1:0] operand_weight;

  assign read_stream = start ? 3'd0 : stream;
  assign read_shadow = start && swap;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream        <= 3'd0;
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= start || stream != 3'd0;
      if (start) begin
        stream <= 3'd1;
      end else if (stream != 3'd0) begin
        stream <= stream + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_weight <= read_weight;
  end

  // ==========================================================================
  // Complex multipliers
  // ==========================================================================

  // Each 16 x 12 product is split at bit 6 of the weight into two 16 x 6
  // products, added in the next stage, to fit the 1 ns cycle.
  logic signed [TERM_BITS-1:0] term_i [COMPLEX_MULTS];
  logic signed [TERM_BITS-1:0] term_q [COMPLEX_MULTS];
  logic                        product_valid;
  logic                        term_valid;

  for (genvar lane = 0; lane < COMPLEX_MULTS; lane++) begin : lane_gen
    logic signed [SAMPLE_BITS-1:0] x_i;
    logic signed [SAMPLE_BITS-1:0] x_q;
    logic signed [HALF_BITS-1:0]   w_i_high;
    logic signed [HALF_BITS-1:0]   w_q_high;
    logic signed [HALF_BITS:0]     w_i_low;
    logic signed [HALF_BITS:0]     w_q_low;
    logic signed [PART_BITS-1:0]   ii_high;
    logic signed [PART_BITS-1:0]   ii_low;
    logic signed [PART_BITS-1:0]   qq_high;
    logic signed [PART_BITS-1:0]   qq_low;
    logic signed [PART_BITS-1:0]   qi_high;
    logic signed [PART_BITS-1:0]   qi_low;
    logic signed [PART_BITS-1:0]   iq_high;
    logic signed [PART_BITS-1:0]   iq_low;

    assign x_i      = sample[32*lane +: SAMPLE_BITS];
    assign x_q      = sample[32*lane+16 +: SAMPLE_BITS];
    assign w_i_high = operand_weight[lane][WEIGHT_BITS-1:HALF_BITS];
    assign w_q_high = operand_weight[lane][2*WEIGHT_BITS-1:WEIGHT_BITS+HALF_BITS];
    assign w_i_low  = {1'b0, operand_weight[lane][HALF_BITS-1:0]};
    assign w_q_low  = {1'b0, operand_weight[lane][WEIGHT_BITS+HALF_BITS-1:WEIGHT_BITS]};

    // Half products
    always_ff @(posedge clk) begin
      ii_high <= PART_BITS'(x_i) * PART_BITS'(w_i_high);
      ii_low  <= PART_BITS'(x_i) * PART_BITS'(w_i_low);
      qq_high <= PART_BITS'(x_q) * PART_BITS'(w_q_high);
      qq_low  <= PART_BITS'(x_q) * PART_BITS'(w_q_low);
      qi_high <= PART_BITS'(x_q) * PART_BITS'(w_i_high);
      qi_low  <= PART_BITS'(x_q) * PART_BITS'(w_i_low);
      iq_high <= PART_BITS'(x_i) * PART_BITS'(w_q_high);
      iq_low  <= PART_BITS'(x_i) * PART_BITS'(w_q_low);
    end

    // Conjugate products of one antenna
    always_ff @(posedge clk) begin
      term_i[lane] <= (TERM_BITS'(ii_high) <<< HALF_BITS) + TERM_BITS'(ii_low)
                    + (TERM_BITS'(qq_high) <<< HALF_BITS) + TERM_BITS'(qq_low);
      term_q[lane] <= (TERM_BITS'(qi_high) <<< HALF_BITS) + TERM_BITS'(qi_low)
                    - (TERM_BITS'(iq_high) <<< HALF_BITS) - TERM_BITS'(iq_low);
    end
  end

  // ==========================================================================
  // Antenna sum and output
  // ==========================================================================

  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int lane = 0; lane < COMPLEX_MULTS; lane++) begin
      sum_i = sum_i + SUM_BITS'(term_i[lane]);
      sum_q = sum_q + SUM_BITS'(term_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      ps_valid      <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      term_valid    <= product_valid;
      ps_valid      <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    ps_i <= term_valid ? PARTIAL_BITS'(sum_i >>> PARTIAL_SHIFT) : '0;
    ps_q <= term_valid ? PARTIAL_BITS'(sum_q >>> PARTIAL_SHIFT) : '0;
  end

  assign busy = stream != 3'd0 || operand_valid || product_valid || term_valid || ps_valid;

endmodule
