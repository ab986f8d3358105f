// ============================================================================
// port_rx.sv
// DDR lane capture and vector deserializer
// ============================================================================

module port_rx (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         scan_en,
  input  logic         rx_frame,
  input  logic [15:0]  rx_data,
  output logic         vector_write,
  output logic [128:0] vector,
  output logic         align_error
);

  // ==========================================================================
  // Lane capture
  // ==========================================================================

  // The floorplan places these two registers by name in the row at the pins.
  logic [16:0] capture_rise;
  logic [16:0] capture_fall;

  always_ff @(posedge rx_clk) begin
    capture_rise <= {rx_frame, rx_data};
  end

  always_ff @(negedge rx_clk) begin
    capture_fall <= {rx_frame, rx_data};
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic        frame_rise;
  logic        frame_fall;
  logic [31:0] bit_pair;
  logic        receiving;
  logic [1:0]  pair_index;
  logic        start_vector;
  logic        next_pair;

  assign frame_rise = capture_rise[16];
  assign frame_fall = capture_fall[16];
  assign bit_pair   = {capture_fall[15:0], capture_rise[15:0]};

  // A frame bit on a rising edge always starts a vector, also when it cuts
  // the previous one short.
  assign start_vector = frame_rise;
  assign next_pair    = receiving && !frame_rise && !frame_fall;
  assign vector_write = next_pair && pair_index == 2'd3;
  assign align_error  = (receiving && frame_rise) || (!frame_rise && frame_fall);

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      receiving  <= 1'b0;
      pair_index <= 2'd0;
    end else if (start_vector) begin
      receiving  <= 1'b1;
      pair_index <= 2'd1;
    end else if (next_pair) begin
      receiving  <= pair_index != 2'd3;
      pair_index <= pair_index + 2'd1;
    end else if (frame_fall) begin
      receiving  <= 1'b0;
    end
  end

  // ==========================================================================
  // Vector assembly
  // ==========================================================================

  logic [2:0]  pair_load;
  logic [2:0]  pair_clk;
  logic [31:0] pairs [3];
  logic        symbol_start;

  assign pair_load[0] = start_vector;
  assign pair_load[1] = next_pair && pair_index == 2'd1;
  assign pair_load[2] = next_pair && pair_index == 2'd2;

  for (genvar pair = 0; pair < 3; pair++) begin : pair_gen
    cell_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (pair_load[pair]),
      .test_enable (scan_en),
      .gclk        (pair_clk[pair])
    );

    logic [31:0] bits;

    always_ff @(posedge pair_clk[pair]) begin
      bits <= bit_pair;
    end

    assign pairs[pair] = bits;
  end

  always_ff @(posedge pair_clk[0]) begin
    symbol_start <= frame_fall;
  end

  // The last pair goes to the FIFO straight from the capture registers.
  assign vector = {symbol_start, bit_pair, pairs[2], pairs[1], pairs[0]};

endmodule
