// ============================================================================
// xcheck_top_tb.sv
// Four-state check of the top's control outputs after reset
// ============================================================================

module xcheck_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS       = 8;
  localparam int HOLD_CYCLES = 400;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             clk_core;
  logic             rst_core_n;
  logic             rst_cfg_n;
  logic             cfg_phase;
  logic             sym_strobe;
  logic [PORTS-1:0] fe_clk;
  logic [PORTS-1:0] fe_rst_n;
  logic [PORTS-1:0] fe_frame;
  logic [15:0]      fe_data;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic             m_axis_tlast;
  logic [2:0]       m_axis_tdest;
  logic [1:0]       m_axis_tuser;
  logic [11:0]      s_axil_awaddr;
  logic             s_axil_awvalid;
  logic             s_axil_awready;
  logic [31:0]      s_axil_wdata;
  logic [3:0]       s_axil_wstrb;
  logic             s_axil_wvalid;
  logic             s_axil_wready;
  logic [1:0]       s_axil_bresp;
  logic             s_axil_bvalid;
  logic             s_axil_bready;
  logic [11:0]      s_axil_araddr;
  logic             s_axil_arvalid;
  logic             s_axil_arready;
  logic [31:0]      s_axil_rdata;
  logic [1:0]       s_axil_rresp;
  logic             s_axil_rvalid;
  logic             s_axil_rready;
  logic             irq;
  logic             scan_clk;
  logic             scan_en;
  logic             scan_mode;
  logic [35:0]      scan_in;
  logic [35:0]      scan_out;

  fhc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .cfg_phase      (cfg_phase),
    .sym_strobe     (sym_strobe),
    .fe0_clk        (fe_clk[0]),
    .fe0_rst_n      (fe_rst_n[0]),
    .fe0_frame      (fe_frame[0]),
    .fe0_data       (fe_data),
    .fe1_clk        (fe_clk[1]),
    .fe1_rst_n      (fe_rst_n[1]),
    .fe1_frame      (fe_frame[1]),
    .fe1_data       (fe_data),
    .fe2_clk        (fe_clk[2]),
    .fe2_rst_n      (fe_rst_n[2]),
    .fe2_frame      (fe_frame[2]),
    .fe2_data       (fe_data),
    .fe3_clk        (fe_clk[3]),
    .fe3_rst_n      (fe_rst_n[3]),
    .fe3_frame      (fe_frame[3]),
    .fe3_data       (fe_data),
    .fe4_clk        (fe_clk[4]),
    .fe4_rst_n      (fe_rst_n[4]),
    .fe4_frame      (fe_frame[4]),
    .fe4_data       (fe_data),
    .fe5_clk        (fe_clk[5]),
    .fe5_rst_n      (fe_rst_n[5]),
    .fe5_frame      (fe_frame[5]),
    .fe5_data       (fe_data),
    .fe6_clk        (fe_clk[6]),
    .fe6_rst_n      (fe_rst_n[6]),
    .fe6_frame      (fe_frame[6]),
    .fe6_data       (fe_data),
    .fe7_clk        (fe_clk[7]),
    .fe7_rst_n      (fe_rst_n[7]),
    .fe7_frame      (fe_frame[7]),
    .fe7_data       (fe_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_forwarded
    initial begin
      fe_clk[port] = 1'b0;
      #(0.31 * port);
      forever #1.25 fe_clk[port] = ~fe_clk[port];
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int failures;
  int checks;
  bit reported [14];

  task automatic check(int index, string name, logic [35:0] value);
    if ($isunknown(value) && !reported[index]) begin
      $display("XCHECK FAIL %s is %h at %0.1f ns", name, value, $realtime);
      reported[index] = 1'b1;
      failures++;
    end
  endtask

  task automatic check_controls();
    checks++;
    check(0, "cfg_phase", 36'(cfg_phase));
    check(1, "m_axis_tvalid", 36'(m_axis_tvalid));
    check(2, "m_axis_tlast", 36'(m_axis_tlast));
    check(3, "m_axis_tdest", 36'(m_axis_tdest));
    check(4, "m_axis_tuser", 36'(m_axis_tuser));
    check(5, "s_axil_awready", 36'(s_axil_awready));
    check(6, "s_axil_wready", 36'(s_axil_wready));
    check(7, "s_axil_bvalid", 36'(s_axil_bvalid));
    check(8, "s_axil_bresp", 36'(s_axil_bresp));
    check(9, "s_axil_arready", 36'(s_axil_arready));
    check(10, "s_axil_rvalid", 36'(s_axil_rvalid));
    check(11, "s_axil_rresp", 36'(s_axil_rresp));
    check(12, "irq", 36'(irq));
    check(13, "scan_out", scan_out);
  endtask

  // ==========================================================================
  // Reset and idle hold
  // ==========================================================================

  initial begin
    failures       = 0;
    checks         = 0;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    fe_rst_n       = '0;
    sym_strobe     = 1'b0;
    fe_frame       = '0;
    m_axis_tready  = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    scan_clk       = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;

    // Data buses are X while idle, so a control output that depends on
    // them is seen as unknown too
    fe_data        = 'x;
    s_axil_awaddr  = 'x;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_araddr  = 'x;
    scan_in        = 'x;

    // Every reset at its minimum length of 100 ns, released together
    #100.2;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    fe_rst_n   = '1;

    repeat (HOLD_CYCLES) begin
      @(negedge clk_core);
      check_controls();
    end
    if (failures == 0)
      $display("XCHECK PASS fhc_top: 14 control outputs known in %0d core cycles after reset", checks);
    else
      $display("XCHECK FAIL fhc_top: %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
