// ============================================================================
// jacobi_angle.sv
// Rotation angles and new diagonal of one pivot
// ============================================================================

module jacobi_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] in_a,
  input  logic signed [15:0] in_b,
  input  logic signed [15:0] in_zi,
  input  logic signed [15:0] in_zq,
  output logic               done,
  output logic               skip,
  output logic [15:0]        phase_dirs,
  output logic [15:0]        theta_dirs,
  output logic signed [15:0] new_pp,
  output logic signed [15:0] new_qq
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PHASE,
    GAIN,
    SETUP,
    DOUBLE,
    HALF
  } state_t;

  state_t             state;
  logic [3:0]         step;
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] zi;
  logic signed [15:0] zq;
  logic               fold;
  logic signed [22:0] angle;
  logic signed [21:0] magnitude;
  logic signed [22:0] lower;

  // ==========================================================================
  // Arctangent table, units of pi / 2^22
  // ==========================================================================
  function automatic logic signed [22:0] atan_table(input logic [3:0] i);
    case (i)
      4'd0:    atan_table = 23'sd1048576;
      4'd1:    atan_table = 23'sd619011;
      4'd2:    atan_table = 23'sd327068;
      4'd3:    atan_table = 23'sd166025;
      4'd4:    atan_table = 23'sd83335;
      4'd5:    atan_table = 23'sd41708;
      4'd6:    atan_table = 23'sd20859;
      4'd7:    atan_table = 23'sd10430;
      4'd8:    atan_table = 23'sd5215;
      4'd9:    atan_table = 23'sd2608;
      4'd10:   atan_table = 23'sd1304;
      4'd11:   atan_table = 23'sd652;
      4'd12:   atan_table = 23'sd326;
      4'd13:   atan_table = 23'sd163;
      4'd14:   atan_table = 23'sd81;
      default: atan_table = 23'sd41;
    endcase
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      sat16 = 16'sh7FFF;
    end else if (value < -23'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = 16'(value);
    end
  endfunction

  // ==========================================================================
  // Half-angle constants, two steps per cycle
  // ==========================================================================
  // Per pair of steps: twice the first angle, and twice the sum and the
  // difference of both angles
  function automatic logic signed [22:0] half_first_table(input logic [2:0] s);
    case (s)
      3'd0:    half_first_table = 23'sd2097152;
      3'd1:    half_first_table = 23'sd654136;
      3'd2:    half_first_table = 23'sd166670;
      3'd3:    half_first_table = 23'sd41718;
      3'd4:    half_first_table = 23'sd10430;
      3'd5:    half_first_table = 23'sd2608;
      3'd6:    half_first_table = 23'sd652;
      default: half_first_table = 23'sd162;
    endcase
  endfunction

  function automatic logic signed [22:0] half_sum_table(input logic [2:0] s);
    case (s)
      3'd0:    half_sum_table = 23'sd3335174;
      3'd1:    half_sum_table = 23'sd986186;
      3'd2:    half_sum_table = 23'sd250086;
      3'd3:    half_sum_table = 23'sd62578;
      3'd4:    half_sum_table = 23'sd15646;
      3'd5:    half_sum_table = 23'sd3912;
      3'd6:    half_sum_table = 23'sd978;
      default: half_sum_table = 23'sd244;
    endcase
  endfunction

  function automatic logic signed [22:0] half_difference_table(input logic [2:0] s);
    case (s)
      3'd0:    half_difference_table = 23'sd859130;
      3'd1:    half_difference_table = 23'sd322086;
      3'd2:    half_difference_table = 23'sd83254;
      3'd3:    half_difference_table = 23'sd20858;
      3'd4:    half_difference_table = 23'sd5214;
      3'd5:    half_difference_table = 23'sd1304;
      3'd6:    half_difference_table = 23'sd326;
      default: half_difference_table = 23'sd80;
    endcase
  endfunction

  // ==========================================================================
  // Vectoring pipeline, one micro-rotation per stage
  // ==========================================================================
  // Fixed shifts keep a barrel shifter out of the adder path
  logic               vector_start;
  logic               vector_phase;
  logic signed [21:0] vector_x;
  logic signed [21:0] vector_y;
  logic               stage_valid [17];
  logic               stage_phase [17];
  logic signed [21:0] stage_x     [17];
  logic signed [21:0] stage_y     [17];
  logic signed [22:0] stage_angle [16];
  logic signed [22:0] psi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 17; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= vector_start;
      for (int s = 1; s < 17; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_phase[0] <= vector_phase;
    stage_x[0] <= vector_x;
    stage_y[0] <= vector_y;
    stage_angle[0] <= 23'sd0;
  end

  for (genvar s = 0; s < 16; s++) begin : g_stage
    logic               ccw;
    logic signed [21:0] next_x;
    logic signed [21:0] next_y;

    assign ccw = stage_y[s][21];

    jacobi_cordic_step #(
      .WIDTH (22),
      .SHIFT (s)
    ) u_step (
      .x_in  (stage_x[s]),
      .y_in  (stage_y[s]),
      .ccw   (ccw),
      .x_out (next_x),
      .y_out (next_y)
    );

    if (s < 15) begin : g_angle
      always_ff @(posedge clk) begin
        stage_angle[s+1] <= ccw ? stage_angle[s] - atan_table(4'(s)) : stage_angle[s] + atan_table(4'(s));
      end
    end else begin : g_psi
      assign psi = ccw ? stage_angle[s] - atan_table(4'(s)) : stage_angle[s] + atan_table(4'(s));
    end

    always_ff @(posedge clk) begin
      stage_phase[s+1] <= stage_phase[s];
      stage_x[s+1] <= next_x;
      stage_y[s+1] <= next_y;
      if (stage_valid[s] && stage_phase[s]) begin
        phase_dirs[s] <= ccw;
      end
    end
  end

  // ==========================================================================
  // Half-angle directions, two per cycle
  // ==========================================================================
  // Both outcomes of the second step are formed beside the first, so that
  // no adder waits for another
  logic               half_first;
  logic               half_second;
  logic signed [22:0] half_mid;
  logic signed [22:0] half_same;
  logic signed [22:0] half_other;
  logic signed [22:0] half_next;
  logic signed [22:0] first_term;
  logic signed [22:0] sum_term;
  logic signed [22:0] difference_term;

  logic [2:0] half_step_next;

  // Constants of the next step are looked up a cycle early
  assign half_step_next = state == HALF ? step[2:0] + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    first_term <= half_first_table(half_step_next);
    sum_term <= half_sum_table(half_step_next);
    difference_term <= half_difference_table(half_step_next);
  end

  assign half_first = !angle[22];
  assign half_mid = half_first ? angle - first_term : angle + first_term;
  assign half_same = half_first ? angle - sum_term : angle + sum_term;
  assign half_other = half_first ? angle - difference_term : angle + difference_term;
  assign half_second = !half_mid[22];
  assign half_next = half_first == half_second ? half_same : half_other;

  // ==========================================================================
  // Gain of r and rho
  // ==========================================================================
  jacobi_gain #(
    .IN_WIDTH  (22),
    .OUT_WIDTH (22),
    .SHIFT     (20)
  ) u_gain (
    .clk    (clk),
    .value  (stage_x[16]),
    .result (magnitude)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic signed [16:0] diff;
  logic signed [16:0] total;
  logic signed [22:0] upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (zi == 16'sd0 && zq == 16'sd0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= PHASE;
          end
        end
        PHASE: begin
          if (step == 4'd15) begin
            state <= GAIN;
          end
        end
        GAIN: begin
          if (step == 4'd2) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= DOUBLE;
        end
        DOUBLE: begin
          if (step == 4'd15) begin
            state <= HALF;
          end
        end
        HALF: begin
          if (step == 4'd7) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    vector_start = 1'b0;
    vector_phase = 1'b0;
    vector_x = zi < 16'sd0 ? -(22'(zi) <<< 2) : 22'(zi) <<< 2;
    vector_y = zi < 16'sd0 ? -(22'(zq) <<< 2) : 22'(zq) <<< 2;
    if (state == LOAD) begin
      vector_start = !(zi == 16'sd0 && zq == 16'sd0);
      vector_phase = 1'b1;
    end
    if (state == SETUP) begin
      vector_start = 1'b1;
      vector_x = diff < 17'sd0 ? -(22'(diff) <<< 2) : 22'(diff) <<< 2;
      vector_y = (fold ^ (diff < 17'sd0)) ? -(magnitude <<< 1) : magnitude <<< 1;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step <= 4'd0;
        if (start) begin
          a <= in_a;
          b <= in_b;
          zi <= in_zi;
          zq <= in_zq;
        end
      end
      LOAD: begin
        skip <= zi == 16'sd0 && zq == 16'sd0;
        fold <= zi < 16'sd0;
        diff <= 17'(b) - 17'(a);
        total <= 17'(a) + 17'(b);
        new_pp <= a;
        new_qq <= b;
      end
      PHASE: begin
        step <= step == 4'd15 ? 4'd0 : step + 4'd1;
      end
      DOUBLE: begin
        angle <= psi;
        step <= step == 4'd15 ? 4'd0 : step + 4'd1;
      end
      GAIN: begin
        step <= step + 4'd1;
      end
      SETUP: begin
        step <= 4'd0;
      end
      HALF: begin
        angle <= half_next;
        theta_dirs[2 * step[2:0]] <= half_first;
        theta_dirs[2 * step[2:0] + 1] <= half_second;
        step <= step + 4'd1;

        // rho leaves the gain three cycles after the vectoring ends
        if (step == 4'd3) begin
          lower <= ((23'(total) <<< 2) - 23'(magnitude) + 23'sd4) >>> 3;
        end
        if (step == 4'd4) begin
          upper <= 23'(total) - lower;
        end
        if (step == 4'd5) begin
          new_pp <= diff < 17'sd0 ? sat16(upper) : sat16(lower);
          new_qq <= diff < 17'sd0 ? sat16(lower) : sat16(upper);
        end
      end
      default: begin
        step <= 4'd0;
      end
    endcase
  end

endmodule
