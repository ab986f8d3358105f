// ============================================================================
// top_sum.sv
// Registered partial-sum chain along the partitions
// ============================================================================

module top_sum #(
  parameter int LATENCY = 5
) (
  input  logic             clk,
  input  logic [7:0]       stage_rst_n,

  input  logic             re_issue,
  input  logic             re_first,
  input  logic [7:0]       re_symbol,

  input  logic [7:0]       ps_valid,
  input  logic [7:0][23:0] ps_i,
  input  logic [7:0][23:0] ps_q,

  output logic             sum_valid,
  output logic [2:0]       sum_stream,
  output logic             sum_first,
  output logic [7:0]       sum_symbol,
  output logic [26:0]      sum_i,
  output logic [26:0]      sum_q
);

  // ==========================================================================
  // Stream slots
  // ==========================================================================

  // The RE start leaves top_seq with bc_start of partition 0. Its stream 0
  // reaches the arrival registers LATENCY + 1 cycles later.
  logic [LATENCY:0] issue_delay;
  logic [LATENCY:0] first_delay;
  logic [2:0]       stream_count;
  logic             slot_valid;
  logic [2:0]       slot_stream;
  logic             slot_first;
  logic [7:0]       slot_symbol;

  always_ff @(posedge clk) begin
    if (!stage_rst_n[0]) begin
      issue_delay <= '0;
      first_delay <= '0;
      stream_count <= '0;
    end else begin
      issue_delay <= {issue_delay[LATENCY-1:0], re_issue};
      first_delay <= {first_delay[LATENCY-1:0], re_first};
      if (issue_delay[LATENCY]) begin
        stream_count <= 3'd1;
      end else if (stream_count != 3'd0) begin
        stream_count <= stream_count + 3'd1;
      end
    end
  end

  assign slot_valid = issue_delay[LATENCY] || stream_count != 3'd0;
  assign slot_stream = issue_delay[LATENCY] ? 3'd0 : stream_count;
  assign slot_first = issue_delay[LATENCY] && first_delay[LATENCY];
  assign slot_symbol = re_symbol;

  // ==========================================================================
  // Chain
  // ==========================================================================

  logic [7:0]        arrival_valid;
  logic [23:0]       arrival_i [8];
  logic [23:0]       arrival_q [8];
  logic [26:0]       chain_i [8];
  logic [26:0]       chain_q [8];
  logic [7:0]        chain_valid;
  logic [2:0]        chain_stream [8];
  logic [7:0]        chain_first;
  logic [7:0]        chain_symbol [8];

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    logic [26:0] term_i;
    logic [26:0] term_q;
    logic [26:0] running_i;
    logic [26:0] running_q;

    always_ff @(posedge clk) begin
      if (!stage_rst_n[stage]) begin
        arrival_valid[stage] <= 1'b0;
      end else begin
        arrival_valid[stage] <= ps_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      arrival_i[stage] <= ps_i[stage];
      arrival_q[stage] <= ps_q[stage];
    end

    // A partition that was not started sends nothing and adds zero
    assign term_i = arrival_valid[stage] ? {{3{arrival_i[stage][23]}}, arrival_i[stage]} : 27'd0;
    assign term_q = arrival_valid[stage] ? {{3{arrival_q[stage][23]}}, arrival_q[stage]} : 27'd0;

    if (stage == 0) begin : g_head
      assign running_i = 27'd0;
      assign running_q = 27'd0;

      always_ff @(posedge clk) begin
        if (!stage_rst_n[stage]) begin
          chain_valid[stage] <= 1'b0;
          chain_first[stage] <= 1'b0;
        end else begin
          chain_valid[stage] <= slot_valid;
          chain_first[stage] <= slot_first;
        end
      end

      always_ff @(posedge clk) begin
        chain_stream[stage] <= slot_stream;
        chain_symbol[stage] <= slot_symbol;
      end
    end else begin : g_link
      assign running_i = chain_i[stage-1];
      assign running_q = chain_q[stage-1];

      always_ff @(posedge clk) begin
        if (!stage_rst_n[stage]) begin
          chain_valid[stage] <= 1'b0;
          chain_first[stage] <= 1'b0;
        end else begin
          chain_valid[stage] <= chain_valid[stage-1];
          chain_first[stage] <= chain_first[stage-1];
        end
      end

      always_ff @(posedge clk) begin
        chain_stream[stage] <= chain_stream[stage-1];
        chain_symbol[stage] <= chain_symbol[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      chain_i[stage] <= running_i + term_i;
      chain_q[stage] <= running_q + term_q;
    end
  end

  assign sum_valid = chain_valid[7];
  assign sum_stream = chain_stream[7];
  assign sum_first = chain_first[7];
  assign sum_symbol = chain_symbol[7];
  assign sum_i = chain_i[7];
  assign sum_q = chain_q[7];

endmodule
