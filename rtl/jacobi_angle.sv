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
  logic [2:0]         step;
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] zi;
  logic signed [15:0] zq;
  logic               fold;
  logic               diff_negative;
  logic signed [21:0] spread;
  logic signed [21:0] x;
  logic signed [21:0] y;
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
  // Two vectoring micro-rotations per cycle
  // ==========================================================================
  logic [3:0]         shift_first;
  logic [3:0]         shift_second;
  logic               ccw_first;
  logic               ccw_second;
  logic signed [22:0] x_shift;
  logic signed [22:0] y_shift;
  logic signed [21:0] x_mid;
  logic signed [21:0] y_mid;
  logic signed [22:0] x_mid_shift;
  logic signed [22:0] y_mid_shift;
  logic signed [21:0] x_next;
  logic signed [21:0] y_next;
  logic signed [22:0] atan_first;
  logic signed [22:0] atan_second;
  logic signed [22:0] angle_next;

  assign shift_first = {step, 1'b0};
  assign shift_second = {step, 1'b1};

  assign ccw_first = y[21];
  assign x_shift = $signed({x, 1'b0}) >>> shift_first;
  assign y_shift = $signed({y, 1'b0}) >>> shift_first;
  assign x_mid = x + (y_shift[22:1] ^ {22{ccw_first}}) + 22'(y_shift[0] ^ ccw_first);
  assign y_mid = y + (x_shift[22:1] ^ {22{!ccw_first}}) + 22'(x_shift[0] ^ !ccw_first);

  assign ccw_second = y_mid[21];
  assign x_mid_shift = $signed({x_mid, 1'b0}) >>> shift_second;
  assign y_mid_shift = $signed({y_mid, 1'b0}) >>> shift_second;
  assign x_next = x_mid + (y_mid_shift[22:1] ^ {22{ccw_second}}) + 22'(y_mid_shift[0] ^ ccw_second);
  assign y_next = y_mid + (x_mid_shift[22:1] ^ {22{!ccw_second}}) + 22'(x_mid_shift[0] ^ !ccw_second);

  assign atan_first = atan_table(shift_first);
  assign atan_second = atan_table(shift_second);
  assign angle_next = angle + (ccw_first ? -atan_first : atan_first) + (ccw_second ? -atan_second : atan_second);

  // ==========================================================================
  // Half-angle directions, two per cycle
  // ==========================================================================
  logic               half_first;
  logic               half_second;
  logic signed [22:0] half_mid;
  logic signed [22:0] half_next;

  assign half_first = !angle[22];
  assign half_mid = half_first ? angle - (atan_first <<< 1) : angle + (atan_first <<< 1);
  assign half_second = !half_mid[22];
  assign half_next = half_second ? half_mid - (atan_second <<< 1) : half_mid + (atan_second <<< 1);

  // ==========================================================================
  // Gain of r and rho
  // ==========================================================================
  jacobi_gain #(
    .IN_WIDTH  (22),
    .OUT_WIDTH (22),
    .SHIFT     (20)
  ) u_gain (
    .clk    (clk),
    .value  (x),
    .result (magnitude)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic signed [16:0] diff;
  logic signed [16:0] total;
  logic signed [22:0] total_scaled;
  logic signed [22:0] upper;

  assign diff = 17'(b) - 17'(a);
  assign total = 17'(a) + 17'(b);
  assign total_scaled = 23'(total) <<< 2;
  assign upper = 23'(total) - lower;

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
          if (step == 3'd7) begin
            state <= GAIN;
          end
        end
        GAIN: begin
          if (step == 3'd1) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= DOUBLE;
        end
        DOUBLE: begin
          if (step == 3'd7) begin
            state <= HALF;
          end
        end
        HALF: begin
          if (step == 3'd7) begin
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

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        step <= 3'd0;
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
        x <= zi < 16'sd0 ? -(22'(zi) <<< 2) : 22'(zi) <<< 2;
        y <= zi < 16'sd0 ? -(22'(zq) <<< 2) : 22'(zq) <<< 2;
        diff_negative <= diff < 17'sd0;
        spread <= diff < 17'sd0 ? -(22'(diff) <<< 2) : 22'(diff) <<< 2;
        new_pp <= a;
        new_qq <= b;
      end
      PHASE: begin
        x <= x_next;
        y <= y_next;
        phase_dirs[2 * step] <= ccw_first;
        phase_dirs[2 * step + 1] <= ccw_second;
        step <= step + 3'd1;
      end
      GAIN: begin
        step <= step + 3'd1;
      end
      SETUP: begin
        x <= spread;
        y <= (fold ^ diff_negative) ? -(magnitude <<< 1) : magnitude <<< 1;
        angle <= 23'sd0;
        step <= 3'd0;
      end
      DOUBLE: begin
        x <= x_next;
        y <= y_next;
        angle <= angle_next;
        step <= step + 3'd1;
      end
      HALF: begin
        angle <= half_next;
        theta_dirs[2 * step] <= half_first;
        theta_dirs[2 * step + 1] <= half_second;
        step <= step + 3'd1;

        // rho leaves the gain two cycles after the vectoring ends
        if (step == 3'd2) begin
          lower <= (total_scaled - 23'(magnitude) + 23'sd4) >>> 3;
        end
        if (step == 3'd3) begin
          new_pp <= diff_negative ? sat16(upper) : sat16(lower);
          new_qq <= diff_negative ? sat16(lower) : sat16(upper);
        end
      end
      default: begin
        step <= 3'd0;
      end
    endcase
  end

endmodule
