// ============================================================================
// jacobi_sort.sv
// Running list of the eight largest eigenvalues
// ============================================================================

module jacobi_sort (
  input  logic               clk,
  input  logic               clear,
  input  logic               insert,
  input  logic signed [15:0] value,
  input  logic [4:0]         index,
  output logic [4:0]         order [8]
);

  logic               filled [8];
  logic signed [15:0] ranked [8];
  logic               ahead  [8];

  // Values arrive in index order, so an equal value already listed stays ahead
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ahead[s] = filled[s] && ranked[s] >= value;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 8; s++) begin
        filled[s] <= 1'b0;
      end
    end else if (insert) begin
      if (!ahead[0]) begin
        filled[0] <= 1'b1;
        ranked[0] <= value;
        order[0] <= index;
      end
      for (int s = 1; s < 8; s++) begin
        if (ahead[s-1] && !ahead[s]) begin
          filled[s] <= 1'b1;
          ranked[s] <= value;
          order[s] <= index;
        end else if (!ahead[s-1]) begin
          filled[s] <= filled[s-1];
          ranked[s] <= ranked[s-1];
          order[s] <= order[s-1];
        end
      end
    end
  end

endmodule
