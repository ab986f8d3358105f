// ============================================================================
// jacobi_pairs.sv
// Read order of the element pairs of one rotation
// ============================================================================

module jacobi_pairs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [4:0] start_p,
  input  logic [4:0] start_q,
  input  logic [4:0] start_first,
  output logic       ready,
  output logic       idle,
  output logic       matrix_phase,
  output logic       skew,
  output logic       p_valid,
  output logic       p_vectors,
  output logic [1:0] p_bank,
  output logic [6:0] p_address,
  output logic       p_half,
  output logic       q_valid,
  output logic       q_vectors,
  output logic [1:0] q_bank,
  output logic [6:0] q_address,
  output logic       q_half,
  output logic [4:0] pair_index,
  output logic       pair_phase_flip,
  output logic       pair_q_flip
);

  typedef enum logic [1:0] {
    IDLE,
    MATRIX,
    VECTORS
  } state_t;

  state_t     state;
  logic [4:0] p;
  logic [4:0] q;
  logic [4:0] lead;
  logic [4:0] lag;
  logic       lag_valid;
  logic [5:0] remaining;
  logic       last_slot;
  logic [4:0] lead_next;
  logic [4:0] step_one;
  logic [4:0] step_two;
  logic [4:0] step_three;

  // ==========================================================================
  // Next position, rows p and q skipped in the matrix phase
  // ==========================================================================
  assign step_one = lead + 5'd1;
  assign step_two = lead + 5'd2;
  assign step_three = lead + 5'd3;

  always_comb begin
    lead_next = step_one;
    if (state == MATRIX && (step_one == p || step_one == q)) begin
      lead_next = step_two;
      if (step_two == p || step_two == q) begin
        lead_next = step_three;
      end
    end
  end

  assign last_slot = skew ? remaining == 6'd0 : remaining == 6'd1;
  assign ready = state == IDLE || (state == VECTORS && last_slot);
  assign idle = state == IDLE;
  assign matrix_phase = state == MATRIX;

  // ==========================================================================
  // Slot sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lag_valid <= 1'b0;
      remaining <= 6'd0;
    end else begin
      if (state != IDLE) begin
        lead <= lead_next;
        lag <= lead;
        lag_valid <= skew && remaining != 6'd0;
        if (remaining != 6'd0) begin
          remaining <= remaining - 6'd1;
        end
      end

      if (state == MATRIX && last_slot) begin
        state <= VECTORS;
        lead <= 5'd0;
        lag_valid <= 1'b0;
        remaining <= 6'd32;
      end else if (ready && start) begin
        state <= MATRIX;
        p <= start_p;
        q <= start_q;
        skew <= start_p[1:0] == start_q[1:0];
        lead <= start_first;
        lag_valid <= 1'b0;
        remaining <= 6'd30;
      end else if (state == VECTORS && last_slot) begin
        state <= IDLE;
      end
    end
  end

  // ==========================================================================
  // Element positions
  // ==========================================================================
  logic [4:0] p_index;
  logic [4:0] p_row;
  logic [4:0] p_column;
  logic [4:0] q_row;
  logic [4:0] q_column;
  logic       vectors;

  assign vectors = state == VECTORS;
  assign p_index = skew ? lag : lead;

  always_comb begin
    if (vectors || p_index < p) begin
      p_row = p_index;
      p_column = p;
    end else begin
      p_row = p;
      p_column = p_index;
    end
    if (vectors || lead < q) begin
      q_row = lead;
      q_column = q;
    end else begin
      q_row = q;
      q_column = lead;
    end
  end

  assign p_valid = state != IDLE && (skew ? lag_valid : 1'b1);
  assign p_vectors = vectors;
  assign p_bank = 2'(p_index + p);
  assign p_address = {p_row, p_column[4:3]};
  assign p_half = p_column[2];

  assign q_valid = state != IDLE && remaining != 6'd0;
  assign q_vectors = vectors;
  assign q_bank = 2'(lead + q);
  assign q_address = {q_row, q_column[4:3]};
  assign q_half = q_column[2];

  assign pair_index = p_index;
  assign pair_phase_flip = !vectors && p_index > q;
  assign pair_q_flip = !vectors && p_index > p && p_index < q;

endmodule
