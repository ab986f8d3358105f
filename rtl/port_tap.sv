// ============================================================================
// port_tap.sv
// Tap words of the sampled vector, one antenna per cycle
// ============================================================================

module port_tap (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         tap,
  input  logic [127:0] sample,
  output logic         busy,
  output logic         tap_valid,
  output logic [1:0]   tap_sel,
  output logic [31:0]  tap_word
);

  // The sample register holds the vector for the 8 cycles of its RE, which
  // covers the 4 words, so the tap needs no copy of its own.
  logic       sending;
  logic [1:0] antenna;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      antenna <= 2'd0;
    end else if (start && tap) begin
      sending <= 1'b1;
      antenna <= 2'd0;
    end else if (sending) begin
      sending <= antenna != 2'd3;
      antenna <= antenna + 2'd1;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    tap_sel  <= sending ? antenna : 2'd0;
    tap_word <= sending ? sample[32*antenna +: 32] : 32'd0;
  end

  assign busy = sending || tap_valid;

endmodule
