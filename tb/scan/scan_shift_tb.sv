// ============================================================================
// scan_shift_tb.sv
// Shift-mode flush of every scan chain of a netlist
// ============================================================================

module scan_shift_tb;

  // Chain and cycle counts of the netlist
  `include "scan_size.svh"

  logic              scan_clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [63:0]       pattern;
  int                samples;
  int                seed;

  // Design under test, every other input held inactive
  `include "scan_dut.svh"

  // One line a cycle: scan_in applied after the rising edge, scan_out
  // sampled 9 ns later, before the next rising edge
  initial begin
    scan_clk  = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    seed      = 1;
    void'($value$plusargs("seed=%d", seed));
    pattern   = {$urandom(seed), $urandom};
    samples   = $fopen("shift.log", "w");
    #10;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #1;
      pattern = {$urandom, $urandom};
      scan_in = pattern[CHAINS-1:0];
      #4;
      scan_clk = 1'b0;
      #4;
      $fdisplay(samples, "%b %b", scan_in, scan_out);
      #1;
    end

    $fclose(samples);
    $finish;
  end

endmodule
