// ============================================================================
// jacobi_rotate.sv
// Pipelined phase and Givens rotation of element pairs
// ============================================================================

module jacobi_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        phase_dirs [2],
  input  logic [15:0]        theta_dirs [2],
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic               in_vectors,
  input  logic [4:0]         in_index,
  input  logic               in_phase_flip,
  input  logic               in_q_flip,
  input  logic signed [15:0] in_x_i,
  input  logic signed [15:0] in_x_q,
  input  logic signed [15:0] in_y_i,
  input  logic signed [15:0] in_y_q,
  output logic               out_valid,
  output logic               out_tag,
  output logic               out_vectors,
  output logic [4:0]         out_index,
  output logic signed [15:0] out_x_i,
  output logic signed [15:0] out_x_q,
  output logic signed [15:0] out_y_i,
  output logic signed [15:0] out_y_q,
  output logic               busy,
  output logic               matrix_busy
);

  localparam int STEPS    = 16;
  localparam int PHASE_0  = 1;
  localparam int GIVENS_0 = PHASE_0 + STEPS + 3;
  localparam int DEPTH    = GIVENS_0 + STEPS + 4;

  // ==========================================================================
  // Control along the pipeline
  // ==========================================================================
  logic             valid   [DEPTH];
  logic             tag     [DEPTH];
  logic             vectors [DEPTH];
  logic [4:0]       index   [DEPTH];
  logic             phase_flip [DEPTH];
  logic             q_flip  [DEPTH];
  logic [DEPTH-1:0] matrix_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < DEPTH; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    vectors[0] <= in_vectors;
    index[0] <= in_index;
    phase_flip[0] <= in_phase_flip;
    q_flip[0] <= in_q_flip;
    for (int s = 1; s < DEPTH; s++) begin
      tag[s] <= tag[s-1];
      vectors[s] <= vectors[s-1];
      index[s] <= index[s-1];
      phase_flip[s] <= phase_flip[s-1];
      q_flip[s] <= q_flip[s-1];
    end
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      matrix_stage[s] = valid[s] && !vectors[s];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      busy = busy || valid[s];
    end
  end

  assign matrix_busy = |matrix_stage;
  assign out_valid = valid[DEPTH-1];
  assign out_tag = tag[DEPTH-1];
  assign out_vectors = vectors[DEPTH-1];
  assign out_index = index[DEPTH-1];

  // ==========================================================================
  // Input register, two guard bits
  // ==========================================================================
  logic signed [19:0] x_i [GIVENS_0];
  logic signed [19:0] x_q [GIVENS_0];
  logic signed [19:0] y_i [PHASE_0 + STEPS];
  logic signed [19:0] y_q [PHASE_0 + STEPS];

  always_ff @(posedge clk) begin
    x_i[0] <= 20'(in_x_i) <<< 2;
    x_q[0] <= 20'(in_x_q) <<< 2;
    y_i[0] <= 20'(in_y_i) <<< 2;
    y_q[0] <= 20'(in_y_q) <<< 2;
    for (int s = 1; s < GIVENS_0; s++) begin
      x_i[s] <= x_i[s-1];
      x_q[s] <= x_q[s-1];
    end
  end

  // ==========================================================================
  // Phase rotation of the q element
  // ==========================================================================
  for (genvar s = 0; s < STEPS; s++) begin : g_phase
    logic               ccw;
    logic signed [19:0] next_i;
    logic signed [19:0] next_q;

    assign ccw = phase_dirs[tag[PHASE_0 + s - 1]][s] ^ phase_flip[PHASE_0 + s - 1];

    jacobi_cordic_step #(
      .WIDTH (20),
      .SHIFT (s)
    ) u_step (
      .x_in  (y_i[PHASE_0 + s - 1]),
      .y_in  (y_q[PHASE_0 + s - 1]),
      .ccw   (ccw),
      .x_out (next_i),
      .y_out (next_q)
    );

    always_ff @(posedge clk) begin
      y_i[PHASE_0 + s] <= next_i;
      y_q[PHASE_0 + s] <= next_q;
    end
  end

  // ==========================================================================
  // Phase gain
  // ==========================================================================
  logic signed [19:0] w_i [GIVENS_0 - 1 : GIVENS_0 + STEPS - 1];
  logic signed [19:0] w_q [GIVENS_0 - 1 : GIVENS_0 + STEPS - 1];
  logic signed [19:0] v_i [GIVENS_0 - 1 : GIVENS_0 + STEPS - 1];
  logic signed [19:0] v_q [GIVENS_0 - 1 : GIVENS_0 + STEPS - 1];
  logic signed [19:0] gain_w_i;
  logic signed [19:0] gain_w_q;

  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (20),
    .SHIFT     (20)
  ) u_gain_i (
    .clk    (clk),
    .value  (y_i[PHASE_0 + STEPS - 1]),
    .result (gain_w_i)
  );

  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (20),
    .SHIFT     (20)
  ) u_gain_q (
    .clk    (clk),
    .value  (y_q[PHASE_0 + STEPS - 1]),
    .result (gain_w_q)
  );

  always_comb begin
    v_i[GIVENS_0 - 1] = x_i[GIVENS_0 - 1];
    v_q[GIVENS_0 - 1] = x_q[GIVENS_0 - 1];
    w_i[GIVENS_0 - 1] = gain_w_i;
    w_q[GIVENS_0 - 1] = gain_w_q;
  end

  // ==========================================================================
  // Givens rotation of the I and Q pairs
  // ==========================================================================
  for (genvar s = 0; s < STEPS; s++) begin : g_givens
    logic               ccw;
    logic signed [19:0] next_vi;
    logic signed [19:0] next_wi;
    logic signed [19:0] next_vq;
    logic signed [19:0] next_wq;

    // The direction bit is taken one stage early and registered, which
    // keeps its 80 loads off the adders. A bank is written before the first
    // entry of its tag enters the pipeline, so the early read is the same.
    always_ff @(posedge clk) begin
      ccw <= theta_dirs[tag[GIVENS_0 + s - 2]][s];
    end

    jacobi_cordic_step #(
      .WIDTH (20),
      .SHIFT (s)
    ) u_step_i (
      .x_in  (v_i[GIVENS_0 + s - 1]),
      .y_in  (w_i[GIVENS_0 + s - 1]),
      .ccw   (ccw),
      .x_out (next_vi),
      .y_out (next_wi)
    );

    jacobi_cordic_step #(
      .WIDTH (20),
      .SHIFT (s)
    ) u_step_q (
      .x_in  (v_q[GIVENS_0 + s - 1]),
      .y_in  (w_q[GIVENS_0 + s - 1]),
      .ccw   (ccw ^ q_flip[GIVENS_0 + s - 1]),
      .x_out (next_vq),
      .y_out (next_wq)
    );

    always_ff @(posedge clk) begin
      v_i[GIVENS_0 + s] <= next_vi;
      w_i[GIVENS_0 + s] <= next_wi;
      v_q[GIVENS_0 + s] <= next_vq;
      w_q[GIVENS_0 + s] <= next_wq;
    end
  end

  // ==========================================================================
  // Output gain and saturation
  // ==========================================================================
  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (16),
    .SHIFT     (22),
    .SATURATE  (1'b1)
  ) u_out_x_i (
    .clk    (clk),
    .value  (v_i[GIVENS_0 + STEPS - 1]),
    .result (out_x_i)
  );

  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (16),
    .SHIFT     (22),
    .SATURATE  (1'b1)
  ) u_out_x_q (
    .clk    (clk),
    .value  (v_q[GIVENS_0 + STEPS - 1]),
    .result (out_x_q)
  );

  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (16),
    .SHIFT     (22),
    .SATURATE  (1'b1)
  ) u_out_y_i (
    .clk    (clk),
    .value  (w_i[GIVENS_0 + STEPS - 1]),
    .result (out_y_i)
  );

  jacobi_gain #(
    .IN_WIDTH  (20),
    .OUT_WIDTH (16),
    .SHIFT     (22),
    .SATURATE  (1'b1)
  ) u_out_y_q (
    .clk    (clk),
    .value  (w_q[GIVENS_0 + STEPS - 1]),
    .result (out_y_q)
  );

endmodule
