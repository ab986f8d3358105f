// ============================================================================
// scan_chain_model.sv
// Shift-mode stand-in for one chain of a hardened partition
// ============================================================================

module scan_chain_model #(
  parameter int LAG    = 1,
  parameter bit INVERT = 1'b0
) (
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic data_in,
  output logic data_out
);

  // LAG is the lag traced in the partition. A rising-edge register repeats
  // it only while data_in changes after a rising edge of scan_clk, which
  // holds at the top, where the partition's scan inputs come from pins.
  logic [LAG-1:0] stage;

  // A control pin that is not exactly 1 spoils the chain, so that a wrong
  // hookup at the top shows up at the scan outputs
  always @(posedge scan_clk) begin
    if (scan_en === 1'b1 && scan_mode === 1'b1) begin
      stage <= {stage, data_in};
    end else begin
      stage <= 'x;
    end
  end

  assign data_out = stage[LAG-1] ^ INVERT;

endmodule
