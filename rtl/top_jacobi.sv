// ============================================================================
// top_jacobi.sv
// Jacobi eigen-solver for the subband covariances
// ============================================================================

module top_jacobi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_subbands,
  input  logic [3:0]  cfg_sweeps,
  input  logic        cmd_start,
  output logic        busy,
  output logic        done,
  output logic [2:0]  cur_subband,
  output logic        copy_req,
  input  logic        copy_grant,
  output logic        cov_rd_en,
  output logic [11:0] cov_rd_word,
  input  logic [63:0] cov_rd_data,
  output logic        bas_wr_en,
  output logic [7:0]  bas_wr_row,
  output logic [95:0] bas_wr_a,
  output logic [95:0] bas_wr_b,
  input  logic        bas_wr_stall,
  input  logic        win_en,
  input  logic        win_we,
  input  logic [2:0]  win_bank,
  input  logic [6:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic [63:0] win_rdata
);

  // ==========================================================================
  // Clock gate and start, on the ungated clock
  // ==========================================================================
  logic clk_gated;
  logic gate_enable;
  logic run_request;
  logic engine_busy;

  assign busy = engine_busy || run_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
    end else begin
      run_request <= (run_request || (cmd_start && !busy)) && !engine_busy;
    end
  end

  // The gate stays open in reset so that the engine's registers see it
  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || cmd_start || run_request || engine_busy || done;
  end

  cell_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  // ==========================================================================
  // Window request, on the ungated clock
  // ==========================================================================
  logic        window_valid;
  logic        window_write;
  logic [2:0]  window_bank;
  logic [6:0]  window_address;
  logic [63:0] window_wdata;
  logic [2:0]  window_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_en;
    end
  end

  always_ff @(posedge clk) begin
    window_write <= win_we;
    window_bank <= win_bank;
    window_address <= win_addr;
    window_wdata <= win_wdata;
    window_read_bank <= window_bank;
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================
  // Every request names one 32-bit half, except the identity fill
  typedef struct packed {
    logic        valid;
    logic        vectors;
    logic [1:0]  bank;
    logic [6:0]  address;
    logic        half;
    logic [31:0] data;
  } request_t;

  function automatic request_t element(input logic valid, input logic vectors, input logic [4:0] row,
                                       input logic [4:0] column, input logic [31:0] data);
    element.valid = valid;
    element.vectors = vectors;
    element.bank = 2'(row + column);
    element.address = {row, column[4:3]};
    element.half = column[2];
    element.data = data;
  endfunction

  function automatic logic [31:0] half_word(input logic [63:0] word, input logic half);
    half_word = half ? word[63:32] : word[31:0];
  endfunction

  logic [63:0] rdata [8];
  request_t    read_pivot;
  request_t    read_p;
  request_t    read_q;
  request_t    read_sort;
  request_t    read_out;
  request_t    write_copy;
  request_t    write_copy_second;
  request_t    write_copy_held;
  request_t    write_diagonal;
  request_t    write_p;
  request_t    write_q;
  request_t    write_q_held;
  logic        init_valid;
  logic [6:0]  init_address;
  logic [63:0] init_data [4];

  // ==========================================================================
  // Pass and subband sequence
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    COPY_WAIT,
    COPY_DIAGONAL,
    COPY_SHIFT,
    COPY_BODY,
    COPY_END,
    SWEEP,
    SORT,
    SORT_END,
    OUT_READ,
    OUT_WAIT,
    OUT_WRITE
  } state_t;

  state_t     state;
  logic [7:0] pending;
  logic [3:0] sweeps;
  logic [2:0] subband;
  logic [2:0] first_pending;
  logic       copy_idle;
  logic       init_done;
  logic       sweeps_done;
  logic       sort_idle;
  logic [4:0] count;
  logic [1:0] wait_count;
  logic       body_last;
  logic [2:0] out_stream;

  assign cur_subband = subband;

  always_comb begin
    first_pending = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (pending[s]) begin
        first_pending = 3'(s);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      state <= IDLE;
      engine_busy <= 1'b0;
      done <= 1'b0;
      copy_req <= 1'b0;
      bas_wr_en <= 1'b0;
      subband <= 3'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (run_request) begin
            engine_busy <= 1'b1;
            pending <= cfg_subbands;
            sweeps <= cfg_sweeps;
            state <= NEXT;
          end
        end
        NEXT: begin
          if (pending == 8'd0) begin
            engine_busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            subband <= first_pending;
            pending[first_pending] <= 1'b0;
            copy_req <= 1'b1;
            state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (copy_grant) begin
            state <= COPY_DIAGONAL;
          end
        end
        COPY_DIAGONAL: begin
          if (cov_rd_en && count == 5'd31) begin
            state <= COPY_SHIFT;
          end
        end
        COPY_SHIFT: begin
          if (copy_idle) begin
            state <= COPY_BODY;
          end
        end
        COPY_BODY: begin
          if (cov_rd_en && body_last) begin
            state <= COPY_END;
          end
        end
        COPY_END: begin
          if (copy_idle && init_done) begin
            copy_req <= 1'b0;
            state <= state_t'(sweeps == 4'd0 ? SORT : SWEEP);
          end
        end
        SWEEP: begin
          if (sweeps_done) begin
            state <= SORT;
          end
        end
        SORT: begin
          if (count == 5'd31) begin
            state <= SORT_END;
          end
        end
        SORT_END: begin
          if (sort_idle) begin
            state <= OUT_READ;
          end
        end
        OUT_READ: begin
          if (out_stream == 3'd7) begin
            state <= OUT_WAIT;
          end
        end
        OUT_WAIT: begin
          if (wait_count == 2'd2) begin
            bas_wr_en <= 1'b1;
            state <= OUT_WRITE;
          end
        end
        OUT_WRITE: begin
          if (!bas_wr_stall) begin
            bas_wr_en <= 1'b0;
            state <= state_t'(count == 5'd31 ? NEXT : OUT_READ);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Shared counter: diagonal reads, sort reads and output rows
  always_ff @(posedge clk_gated) begin
    case (state)
      COPY_DIAGONAL: begin
        if (cov_rd_en) begin
          count <= count + 5'd1;
        end
      end
      SORT: begin
        count <= count + 5'd1;
      end
      OUT_WRITE: begin
        if (!bas_wr_stall) begin
          count <= count + 5'd1;
        end
      end
      SORT_END,
      OUT_READ,
      OUT_WAIT: begin
        count <= count;
      end
      default: begin
        count <= 5'd0;
      end
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (state == OUT_WAIT) begin
      wait_count <= wait_count + 2'd1;
    end else begin
      wait_count <= 2'd0;
    end
  end

  // ==========================================================================
  // Covariance copy
  // ==========================================================================
  logic signed [20:0] trace;
  logic [2:0]         shift;
  logic [9:0]         diagonal_entry;
  logic [8:0]         body_word;
  logic               body_gap;
  logic [4:0]         row_first;
  logic [4:0]         column_first;
  logic [4:0]         row_second;
  logic [4:0]         column_second;
  logic               body_conflict;
  logic [10:0]        subband_base;
  logic [3:0]         read_valid;
  logic [3:0]         read_body;
  logic [3:0]         read_half;
  logic [3:0]         read_conflict;
  logic [19:0]        read_place [4];
  logic [63:0]        copy_data;

  assign subband_base = 11'(subband) * 11'd264;
  assign body_last = body_word == 9'd263;

  // Entry 2m + 1 follows entry 2m along the row, or starts the next row
  always_comb begin
    if (column_first == 5'd31) begin
      row_second = row_first + 5'd1;
      column_second = row_first + 5'd1;
    end else begin
      row_second = row_first;
      column_second = column_first + 5'd1;
    end
  end

  assign body_conflict = 2'(row_first + column_first) == 2'(row_second + column_second);

  always_comb begin
    cov_rd_en = 1'b0;
    cov_rd_word = 12'(subband_base) + 12'(diagonal_entry[9:1]);
    if (state == COPY_DIAGONAL) begin
      cov_rd_en = copy_grant;
    end
    if (state == COPY_BODY) begin
      cov_rd_en = copy_grant && !body_gap;
      cov_rd_word = 12'(subband_base) + 12'(body_word);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (state == COPY_WAIT) begin
      diagonal_entry <= 10'd0;
      body_word <= 9'd0;
      body_gap <= 1'b0;
      row_first <= 5'd0;
      column_first <= 5'd0;
    end
    if (state == COPY_DIAGONAL && cov_rd_en) begin
      diagonal_entry <= diagonal_entry + 10'd32 - 10'(count);
    end
    if (state == COPY_BODY) begin
      body_gap <= cov_rd_en && body_conflict;
      if (cov_rd_en) begin
        body_word <= body_word + 9'd1;
        if (column_second == 5'd31) begin
          row_first <= row_second + 5'd1;
          column_first <= row_second + 5'd1;
        end else begin
          row_first <= row_second;
          column_first <= column_second + 5'd1;
        end
      end
    end
  end

  // Data returns three cycles after the read (the covariance unit registers
  // the request first) and is registered here once more, because the
  // covariance banks sit at the middle of the block and the working banks
  // at its east end.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      read_valid <= 4'b0000;
    end else begin
      read_valid <= {read_valid[2:0], cov_rd_en};
    end
  end

  always_ff @(posedge clk_gated) begin
    read_body <= {read_body[2:0], state == COPY_BODY};
    read_half <= {read_half[2:0], diagonal_entry[0]};
    read_conflict <= {read_conflict[2:0], body_conflict};
    read_place[0] <= {row_first, column_first, row_second, column_second};
    read_place[1] <= read_place[0];
    read_place[2] <= read_place[1];
    read_place[3] <= read_place[2];
    copy_data <= cov_rd_data;
  end

  logic signed [15:0] diagonal_value;

  assign diagonal_value = read_half[3] ? copy_data[47:32] : copy_data[15:0];

  always_ff @(posedge clk_gated) begin
    if (state == COPY_WAIT) begin
      trace <= 21'sd0;
    end else if (read_valid[3] && !read_body[3]) begin
      trace <= trace + 21'(diagonal_value);
    end
  end

  // Smallest shift that brings the trace below 16,384
  always_ff @(posedge clk_gated) begin
    if (state == COPY_SHIFT) begin
      shift <= 3'd7;
      for (int s = 6; s >= 0; s--) begin
        if ((trace >>> s) < 21'sd16384) begin
          shift <= 3'(s);
        end
      end
    end
  end

  function automatic logic [31:0] scaled(input logic [31:0] entry, input logic [2:0] amount);
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    part_i = entry[15:0];
    part_q = entry[31:16];
    scaled = {16'(part_q >>> amount), 16'(part_i >>> amount)};
  endfunction

  logic body_arrival;

  assign body_arrival = read_valid[3] && read_body[3];

  always_comb begin
    write_copy = element(body_arrival, 1'b0, read_place[3][19:15], read_place[3][14:10],
                         scaled(copy_data[31:0], shift));
    write_copy_second = element(body_arrival && !read_conflict[3], 1'b0, read_place[3][9:5],
                                read_place[3][4:0], scaled(copy_data[63:32], shift));
  end

  // The second entry waits a cycle when both fall into one bank
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      write_copy_held.valid <= 1'b0;
    end else begin
      write_copy_held <= element(body_arrival && read_conflict[3], 1'b0, read_place[3][9:5],
                                 read_place[3][4:0], scaled(copy_data[63:32], shift));
    end
  end

  assign copy_idle = read_valid == 4'b0000 && !write_copy_held.valid && !cov_rd_en;

  // ==========================================================================
  // Identity fill of the eigenvectors
  // ==========================================================================
  logic [7:0] init_count;

  assign init_done = init_count[7];
  assign init_valid = state != IDLE && state != NEXT && !init_done;
  assign init_address = init_count[6:0];

  always_ff @(posedge clk_gated) begin
    if (state == NEXT) begin
      init_count <= 8'd0;
    end else if (init_valid) begin
      init_count <= init_count + 8'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        logic [4:0] row;
        logic [4:0] column;
        row = init_address[6:2];
        column = {init_address[1:0], 1'(h), 2'(2'(b) - row[1:0])};
        init_data[b][32*h +: 32] = row == column ? 32'd16384 : 32'd0;
      end
    end
  end

  // ==========================================================================
  // Rotation sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    PIVOT_WAIT,
    PIVOT_READ_B,
    PIVOT_READ_Z,
    PIVOT_START,
    PIVOT_ANGLE,
    PIVOT_HOLD,
    PIVOT_END
  } pivot_state_t;

  pivot_state_t       pivot_state;
  logic [4:0]         pivot_p;
  logic [4:0]         pivot_q;
  logic [3:0]         sweep_count;
  logic               pivot_last;
  logic               after_skip;
  logic               pivot_allowed;
  logic               matrix_in_flight;
  logic signed [15:0] pivot_a;
  logic signed [15:0] pivot_b;
  logic [31:0]        pivot_z;
  logic               angle_start;
  logic               angle_done;
  logic               angle_skip;
  logic [15:0]        angle_phase_dirs;
  logic [15:0]        angle_theta_dirs;
  logic signed [15:0] angle_pp;
  logic signed [15:0] angle_qq;
  logic               apply_start;
  logic [4:0]         apply_first;
  logic               tag;
  logic [15:0]        phase_dirs [2];
  logic [15:0]        theta_dirs [2];
  logic [4:0]         tag_p [2];
  logic [4:0]         tag_q [2];
  logic               tag_skew [2];
  logic [1:0]         diagonal_count;
  logic [4:0]         diagonal_p;
  logic [4:0]         diagonal_q;
  logic signed [15:0] diagonal_pp;
  logic signed [15:0] diagonal_qq;
  logic               pairs_ready;
  logic               pairs_matrix;
  logic               pairs_skew;
  logic               pipeline_busy;
  logic               rotate_busy;
  logic               rotate_matrix_busy;

  assign pivot_last = pivot_p == 5'd30 && sweep_count == sweeps - 4'd1;

  // Next pivot's pair first, (0, 31) starts at 1 because 0 is its own row
  always_comb begin
    if (pivot_p == 5'd29 && pivot_q == 5'd31) begin
      apply_first = 5'd30;
    end else if (pivot_q == 5'd31) begin
      apply_first = pivot_p == 5'd0 ? 5'd1 : 5'd0;
    end else begin
      apply_first = pivot_q + 5'd1;
    end
  end

  // The next pivot's entry is written with the first pair, 41 cycles after its
  // read (42 for a skewed pair). It is the third pivot read, so the reads may
  // start 40 cycles into the apply. After a skip it may lie in any pair still
  // in flight.
  logic [5:0] first_pair_wait;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      first_pair_wait <= 6'd0;
    end else if (apply_start) begin
      first_pair_wait <= pivot_p[1:0] == pivot_q[1:0] ? 6'd41 : 6'd40;
    end else if (first_pair_wait != 6'd0) begin
      first_pair_wait <= first_pair_wait - 6'd1;
    end
  end

  assign pivot_allowed = after_skip ? !matrix_in_flight : first_pair_wait == 6'd0;

  assign apply_start = pairs_ready && (pivot_state == PIVOT_HOLD
                                       || (pivot_state == PIVOT_ANGLE && angle_done && !angle_skip));

  always_ff @(posedge clk_gated) begin
    if (!rst_n || state != SWEEP) begin
      pivot_state <= PIVOT_WAIT;
      pivot_p <= 5'd0;
      pivot_q <= 5'd1;
      sweep_count <= 4'd0;
      after_skip <= 1'b1;
    end else begin
      case (pivot_state)
        PIVOT_WAIT: begin
          if (pivot_allowed) begin
            pivot_state <= PIVOT_READ_B;
          end
        end
        PIVOT_READ_B: begin
          pivot_state <= PIVOT_READ_Z;
        end
        PIVOT_READ_Z: begin
          pivot_state <= PIVOT_START;
        end
        PIVOT_START: begin
          pivot_state <= PIVOT_ANGLE;
        end
        PIVOT_ANGLE,
        PIVOT_HOLD: begin
          if ((pivot_state == PIVOT_ANGLE && angle_done && angle_skip) || apply_start) begin
            after_skip <= !apply_start;
            pivot_state <= pivot_state_t'(pivot_q == 5'd31 && pivot_last ? PIVOT_END : PIVOT_WAIT);
            if (pivot_q == 5'd31) begin
              if (pivot_p == 5'd30) begin
                pivot_p <= 5'd0;
                pivot_q <= 5'd1;
                sweep_count <= sweep_count + 4'd1;
              end else begin
                pivot_p <= pivot_p + 5'd1;
                pivot_q <= pivot_p + 5'd2;
              end
            end else begin
              pivot_q <= pivot_q + 5'd1;
            end
          end else if (pivot_state == PIVOT_ANGLE && angle_done) begin
            pivot_state <= PIVOT_HOLD;
          end
        end
        default: begin
          pivot_state <= PIVOT_END;
        end
      endcase
    end
  end

  // Pivot entries a_pp, a_qq, a_pq, one read each
  always_comb begin
    read_pivot = element(1'b0, 1'b0, pivot_p, pivot_p, 32'd0);
    if (state == SWEEP && pivot_state == PIVOT_WAIT && pivot_allowed) begin
      read_pivot.valid = 1'b1;
    end
    if (pivot_state == PIVOT_READ_B) begin
      read_pivot = element(1'b1, 1'b0, pivot_q, pivot_q, 32'd0);
    end
    if (pivot_state == PIVOT_READ_Z) begin
      read_pivot = element(1'b1, 1'b0, pivot_p, pivot_q, 32'd0);
    end
  end

  logic       pivot_half_a;
  logic       pivot_half_b;
  logic       pivot_half_z;
  logic [1:0] pivot_bank_a;
  logic [1:0] pivot_bank_b;
  logic [1:0] pivot_bank_z;

  assign pivot_half_a = pivot_p[2];
  assign pivot_half_b = pivot_q[2];
  assign pivot_half_z = pivot_q[2];
  assign pivot_bank_a = 2'(pivot_p + pivot_p);
  assign pivot_bank_b = 2'(pivot_q + pivot_q);
  assign pivot_bank_z = 2'(pivot_p + pivot_q);

  always_ff @(posedge clk_gated) begin
    if (pivot_state == PIVOT_READ_B) begin
      pivot_a <= 16'(half_word(rdata[{1'b0, pivot_bank_a}], pivot_half_a));
    end
    if (pivot_state == PIVOT_READ_Z) begin
      pivot_b <= 16'(half_word(rdata[{1'b0, pivot_bank_b}], pivot_half_b));
    end
  end

  assign pivot_z = half_word(rdata[{1'b0, pivot_bank_z}], pivot_half_z);
  assign angle_start = pivot_state == PIVOT_START;

  jacobi_angle u_angle (
    .clk        (clk_gated),
    .rst_n      (rst_n),
    .start      (angle_start),
    .in_a       (pivot_a),
    .in_b       (pivot_b),
    .in_zi      (pivot_z[15:0]),
    .in_zq      (pivot_z[31:16]),
    .done       (angle_done),
    .skip       (angle_skip),
    .phase_dirs (angle_phase_dirs),
    .theta_dirs (angle_theta_dirs),
    .new_pp     (angle_pp),
    .new_qq     (angle_qq)
  );

  // Hand-over to the apply: directions and pivot by tag
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      tag <= 1'b0;
      diagonal_count <= 2'd0;
    end else begin
      if (apply_start) begin
        tag <= !tag;
        diagonal_count <= 2'd3;
      end else if (diagonal_count != 2'd0) begin
        diagonal_count <= diagonal_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (apply_start) begin
      phase_dirs[!tag] <= angle_phase_dirs;
      theta_dirs[!tag] <= angle_theta_dirs;
      tag_p[!tag] <= pivot_p;
      tag_q[!tag] <= pivot_q;
      tag_skew[!tag] <= pivot_p[1:0] == pivot_q[1:0];
      diagonal_p <= pivot_p;
      diagonal_q <= pivot_q;
      diagonal_pp <= angle_pp;
      diagonal_qq <= angle_qq;
    end
  end

  always_comb begin
    case (diagonal_count)
      2'd3:    write_diagonal = element(1'b1, 1'b0, diagonal_p, diagonal_p, {16'd0, diagonal_pp});
      2'd2:    write_diagonal = element(1'b1, 1'b0, diagonal_q, diagonal_q, {16'd0, diagonal_qq});
      2'd1:    write_diagonal = element(1'b1, 1'b0, diagonal_p, diagonal_q, 32'd0);
      default: write_diagonal = element(1'b0, 1'b0, diagonal_p, diagonal_q, 32'd0);
    endcase
  end

  // ==========================================================================
  // Pair reads
  // ==========================================================================
  logic       pairs_idle;
  logic       p_valid;
  logic       p_vectors;
  logic [1:0] p_bank;
  logic [6:0] p_address;
  logic       p_half;
  logic       q_valid;
  logic       q_vectors;
  logic [1:0] q_bank;
  logic [6:0] q_address;
  logic       q_half;
  logic [4:0] pair_index;
  logic       pair_phase_flip;
  logic       pair_q_flip;

  jacobi_pairs u_pairs (
    .clk             (clk_gated),
    .rst_n           (rst_n),
    .start           (apply_start),
    .start_p         (pivot_p),
    .start_q         (pivot_q),
    .start_first     (apply_first),
    .ready           (pairs_ready),
    .idle            (pairs_idle),
    .matrix_phase    (pairs_matrix),
    .skew            (pairs_skew),
    .p_valid         (p_valid),
    .p_vectors       (p_vectors),
    .p_bank          (p_bank),
    .p_address       (p_address),
    .p_half          (p_half),
    .q_valid         (q_valid),
    .q_vectors       (q_vectors),
    .q_bank          (q_bank),
    .q_address       (q_address),
    .q_half          (q_half),
    .pair_index      (pair_index),
    .pair_phase_flip (pair_phase_flip),
    .pair_q_flip     (pair_q_flip)
  );

  always_comb begin
    read_p = '0;
    read_p.valid = p_valid;
    read_p.vectors = p_vectors;
    read_p.bank = p_bank;
    read_p.address = p_address;
    read_p.half = p_half;
    read_q = '0;
    read_q.valid = q_valid;
    read_q.vectors = q_vectors;
    read_q.bank = q_bank;
    read_q.address = q_address;
    read_q.half = q_half;
  end

  // ==========================================================================
  // Pair data into the rotation pipeline
  // ==========================================================================
  logic        pair_valid;
  logic        pair_vectors;
  logic [1:0]  pair_p_bank;
  logic        pair_p_half;
  logic [1:0]  pair_q_bank;
  logic        pair_q_half;
  logic        pair_q_read;
  logic        pair_skew;
  logic        pair_tag;
  logic [4:0]  pair_index_data;
  logic        pair_phase_flip_data;
  logic        pair_q_flip_data;
  logic [31:0] pair_x;
  logic [31:0] pair_q_word;
  logic [31:0] pair_y;
  logic [31:0] skew_word;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_q_read <= 1'b0;
    end else begin
      pair_valid <= p_valid;
      pair_q_read <= q_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    pair_vectors <= p_vectors;
    pair_p_bank <= p_bank;
    pair_p_half <= p_half;
    pair_q_bank <= q_bank;
    pair_q_half <= q_half;
    pair_skew <= pairs_skew;
    pair_tag <= tag;
    pair_index_data <= pair_index;
    pair_phase_flip_data <= pair_phase_flip;
    pair_q_flip_data <= pair_q_flip;
  end

  assign pair_x = half_word(rdata[{pair_vectors, pair_p_bank}], pair_p_half);
  assign pair_q_word = half_word(rdata[{pair_vectors, pair_q_bank}], pair_q_half);

  // The q element read one pair ahead waits here for its p element
  always_ff @(posedge clk_gated) begin
    if (pair_q_read) begin
      skew_word <= pair_q_word;
    end
  end

  assign pair_y = pair_skew ? skew_word : pair_q_word;

  logic               out_valid;
  logic               out_tag;
  logic               out_vectors;
  logic [4:0]         out_index;
  logic signed [15:0] out_x_i;
  logic signed [15:0] out_x_q;
  logic signed [15:0] out_y_i;
  logic signed [15:0] out_y_q;

  jacobi_rotate u_rotate (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .phase_dirs    (phase_dirs),
    .theta_dirs    (theta_dirs),
    .in_valid      (pair_valid),
    .in_tag        (pair_tag),
    .in_vectors    (pair_vectors),
    .in_index      (pair_index_data),
    .in_phase_flip (pair_phase_flip_data),
    .in_q_flip     (pair_q_flip_data),
    .in_x_i        (pair_x[15:0]),
    .in_x_q        (pair_x[31:16]),
    .in_y_i        (pair_y[15:0]),
    .in_y_q        (pair_y[31:16]),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_vectors   (out_vectors),
    .out_index     (out_index),
    .out_x_i       (out_x_i),
    .out_x_q       (out_x_q),
    .out_y_i       (out_y_i),
    .out_y_q       (out_y_q),
    .busy          (rotate_busy),
    .matrix_busy   (rotate_matrix_busy)
  );

  // ==========================================================================
  // Pair write-back
  // ==========================================================================
  logic [4:0] out_p;
  logic [4:0] out_q;
  logic       out_skew;
  logic [4:0] out_p_row;
  logic [4:0] out_p_column;
  logic [4:0] out_q_row;
  logic [4:0] out_q_column;
  request_t   write_q_now;

  assign out_p = tag_p[out_tag];
  assign out_q = tag_q[out_tag];
  assign out_skew = tag_skew[out_tag];

  always_comb begin
    out_p_row = out_index;
    out_p_column = out_p;
    if (!out_vectors && out_index > out_p) begin
      out_p_row = out_p;
      out_p_column = out_index;
    end
    out_q_row = out_index;
    out_q_column = out_q;
    if (!out_vectors && out_index > out_q) begin
      out_q_row = out_q;
      out_q_column = out_index;
    end
  end

  assign write_p = element(out_valid, out_vectors, out_p_row, out_p_column, {out_x_q, out_x_i});
  assign write_q_now = element(out_valid, out_vectors, out_q_row, out_q_column, {out_y_q, out_y_i});

  always_comb begin
    write_q = write_q_now;
    write_q.valid = out_valid && !out_skew;
  end

  // The q element is written one pair behind when p and q share a bank
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      write_q_held.valid <= 1'b0;
    end else begin
      write_q_held <= write_q_now;
      write_q_held.valid <= out_valid && out_skew;
    end
  end

  assign matrix_in_flight = pairs_matrix || (pair_valid && !pair_vectors) || rotate_matrix_busy
                            || (write_q_held.valid && !write_q_held.vectors);
  assign pipeline_busy = !pairs_idle || pair_valid || rotate_busy || write_q_held.valid
                         || diagonal_count != 2'd0;
  assign sweeps_done = pivot_state == PIVOT_END && !pipeline_busy;

  // ==========================================================================
  // Sort of the diagonal
  // ==========================================================================
  logic               sort_read;
  logic               sort_insert;
  logic [4:0]         sort_index;
  logic [4:0]         sort_index_data;
  logic signed [15:0] sort_value;
  logic [4:0]         order [8];

  always_comb begin
    read_sort = element(state == SORT, 1'b0, count, count, 32'd0);
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      sort_read <= 1'b0;
      sort_insert <= 1'b0;
    end else begin
      sort_read <= state == SORT;
      sort_insert <= sort_read;
    end
  end

  always_ff @(posedge clk_gated) begin
    sort_index <= count;
    sort_index_data <= sort_index;
    sort_value <= 16'(half_word(rdata[{1'b0, 2'(sort_index + sort_index)}], sort_index[2]));
  end

  assign sort_idle = !sort_read && !sort_insert;

  jacobi_sort u_sort (
    .clk    (clk_gated),
    .clear  (!rst_n || state == SWEEP || state == COPY_END),
    .insert (sort_insert),
    .value  (sort_value),
    .index  (sort_index_data),
    .order  (order)
  );

  // ==========================================================================
  // Basis rows
  // ==========================================================================
  logic               out_read;
  logic               out_element;
  logic [1:0]         out_bank;
  logic               out_half;
  logic [31:0]        out_word;
  logic [4:0]         out_column;
  logic [191:0]       row_weights;

  function automatic logic [11:0] round12(input logic [15:0] part);
    logic signed [16:0] rounded;
    rounded = (17'(signed'(part)) + 17'sd4) >>> 3;
    if (rounded > 17'sd2047) begin
      round12 = 12'h7FF;
    end else if (rounded < -17'sd2048) begin
      round12 = 12'h800;
    end else begin
      round12 = 12'(rounded);
    end
  endfunction

  assign out_column = order[out_stream];

  always_comb begin
    read_out = element(state == OUT_READ, 1'b1, count, out_column, 32'd0);
  end

  always_ff @(posedge clk_gated) begin
    if (state == OUT_READ) begin
      out_stream <= out_stream + 3'd1;
    end else begin
      out_stream <= 3'd0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      out_read <= 1'b0;
      out_element <= 1'b0;
    end else begin
      out_read <= state == OUT_READ;
      out_element <= out_read;
    end
  end

  always_ff @(posedge clk_gated) begin
    out_bank <= 2'(count + out_column);
    out_half <= out_column[2];
    if (out_read) begin
      out_word <= half_word(rdata[{1'b1, out_bank}], out_half);
    end
    if (out_element) begin
      row_weights <= {round12(out_word[31:16]), round12(out_word[15:0]), row_weights[191:24]};
    end
  end

  assign bas_wr_row = {subband, count};
  assign bas_wr_a = row_weights[95:0];
  assign bas_wr_b = row_weights[191:96];

  // ==========================================================================
  // Memories: working matrix in 0-3, eigenvectors in 4-7
  // ==========================================================================
  logic        ren   [8];
  logic [6:0]  raddr [8];
  logic        wen   [8];
  logic [6:0]  waddr [8];
  logic [63:0] wmask [8];
  logic [63:0] wdata [8];

  function automatic logic selects(input request_t request, input int unsigned memory);
    selects = request.valid && {request.vectors, request.bank} == 3'(memory);
  endfunction

  always_comb begin
    for (int unsigned m = 0; m < 8; m++) begin
      ren[m] = window_valid && !window_write && window_bank == 3'(m);
      raddr[m] = window_address;
      if (selects(read_pivot, m)) begin
        ren[m] = 1'b1;
        raddr[m] = read_pivot.address;
      end
      if (selects(read_p, m)) begin
        ren[m] = 1'b1;
        raddr[m] = read_p.address;
      end
      if (selects(read_q, m)) begin
        ren[m] = 1'b1;
        raddr[m] = read_q.address;
      end
      if (selects(read_sort, m)) begin
        ren[m] = 1'b1;
        raddr[m] = read_sort.address;
      end
      if (selects(read_out, m)) begin
        ren[m] = 1'b1;
        raddr[m] = read_out.address;
      end
    end
  end

  function automatic logic [63:0] half_mask(input logic half);
    half_mask = half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  endfunction

  // Sources of one channel never write in the same cycle
  request_t write_channel [4];

  always_comb begin
    write_channel[0] = write_copy.valid ? write_copy : write_p;
    write_channel[1] = write_copy_second.valid ? write_copy_second : write_q;
    write_channel[2] = write_copy_held.valid ? write_copy_held : write_q_held;
    write_channel[3] = write_diagonal;
  end

  always_comb begin
    for (int unsigned m = 0; m < 8; m++) begin
      logic        engine;
      logic        half;
      logic [6:0]  address;
      logic [31:0] data;
      engine = 1'b0;
      half = 1'b0;
      address = 7'd0;
      data = 32'd0;
      for (int r = 0; r < 4; r++) begin
        request_t channel;
        channel = write_channel[r];
        if (selects(channel, m)) begin
          engine = 1'b1;
          half = half | channel.half;
          address = address | channel.address;
          data = data | channel.data;
        end
      end

      wen[m] = engine || (window_valid && window_write && window_bank == 3'(m));
      waddr[m] = window_address;
      wmask[m] = '1;
      wdata[m] = window_wdata;
      if (m >= 4 && init_valid) begin
        wen[m] = 1'b1;
        waddr[m] = init_address;
        wdata[m] = init_data[m - 4];
      end
      if (engine) begin
        waddr[m] = address;
        wmask[m] = half_mask(half);
        wdata[m] = {data, data};
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_memory
    sram_2c_128x64 u_memory (
      .clk   (clk),
      .ren   (ren[m]),
      .raddr (raddr[m]),
      .rdata (rdata[m]),
      .wen   (wen[m]),
      .waddr (waddr[m]),
      .wmask (wmask[m]),
      .wdata (wdata[m])
    );
  end

  assign win_rdata = rdata[window_read_bank];

endmodule
