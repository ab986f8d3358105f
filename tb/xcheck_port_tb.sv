// ============================================================================
// xcheck_port_tb.sv
// Four-state check of the partition's control outputs after reset
// ============================================================================

module xcheck_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES = 400;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rx_clk;
  logic        rx_rst_n;
  logic        rx_frame;
  logic [15:0] rx_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        bc_start;
  logic        bc_drop;
  logic        bc_swap;
  logic        bc_tap;
  logic        bc_wvalid;
  logic [3:0]  bc_waddr;
  logic [47:0] bc_wdata;
  logic        ps_valid;
  logic [23:0] ps_i;
  logic [23:0] ps_q;
  logic        tap_valid;
  logic [1:0]  tap_sel;
  logic [31:0] tap_word;
  logic        st_new;
  logic        st_sof;
  logic        st_ovf;
  logic        st_align;
  logic        scan_clk;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  fhc_port dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_frame   (rx_frame),
    .rx_data    (rx_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bc_start   (bc_start),
    .bc_drop    (bc_drop),
    .bc_swap    (bc_swap),
    .bc_tap     (bc_tap),
    .bc_wvalid  (bc_wvalid),
    .bc_waddr   (bc_waddr),
    .bc_wdata   (bc_wdata),
    .ps_valid   (ps_valid),
    .ps_i       (ps_i),
    .ps_q       (ps_q),
    .tap_valid  (tap_valid),
    .tap_sel    (tap_sel),
    .tap_word   (tap_word),
    .st_new     (st_new),
    .st_sof     (st_sof),
    .st_ovf     (st_ovf),
    .st_align   (st_align),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.37;
    forever #1.25 rx_clk = ~rx_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int failures;
  int checks;
  bit reported [8];

  task automatic check(int index, string name, logic [3:0] value);
    if ($isunknown(value) && !reported[index]) begin
      $display("XCHECK FAIL %s is %h at %0.1f ns", name, value, $realtime);
      reported[index] = 1'b1;
      failures++;
    end
  endtask

  task automatic check_controls();
    checks++;
    check(0, "ps_valid", 4'(ps_valid));
    check(1, "tap_valid", 4'(tap_valid));
    check(2, "tap_sel", 4'(tap_sel));
    check(3, "st_new", 4'(st_new));
    check(4, "st_sof", 4'(st_sof));
    check(5, "st_ovf", 4'(st_ovf));
    check(6, "st_align", 4'(st_align));
    check(7, "scan_out", scan_out);
  endtask

  // ==========================================================================
  // Reset and idle hold
  // ==========================================================================

  initial begin
    failures   = 0;
    checks     = 0;
    rx_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    rx_frame   = 1'b0;
    bc_start   = 1'b0;
    bc_drop    = 1'b0;
    bc_swap    = 1'b0;
    bc_tap     = 1'b0;
    bc_wvalid  = 1'b0;
    scan_clk   = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;

    // Data buses are X while idle, so a control output that depends on
    // them is seen as unknown too
    rx_data    = 'x;
    bc_waddr   = 'x;
    bc_wdata   = 'x;
    scan_in    = 'x;

    // Both resets at the minimum length of 100 ns. core_rst_n is synchronous
    // at the partition pins, so it is released on a falling core edge.
    #100.2;
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (HOLD_CYCLES) begin
      @(negedge core_clk);
      check_controls();
    end
    if (failures == 0)
      $display("XCHECK PASS fhc_port: 8 control outputs known in %0d core cycles after reset", checks);
    else
      $display("XCHECK FAIL fhc_port: %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
