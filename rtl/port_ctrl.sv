// ============================================================================
// port_ctrl.sv
// Clock roots, boundary registers and status of the port
// ============================================================================

module port_ctrl (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        core_root,
  output logic        core_gated,
  output logic        rx_root,
  input  logic        core_rst_n,
  input  logic        bc_start,
  input  logic        bc_drop,
  input  logic        bc_swap,
  input  logic        bc_tap,
  input  logic        bc_wvalid,
  input  logic [3:0]  bc_waddr,
  input  logic [47:0] bc_wdata,
  output logic        core_reset,
  output logic        start,
  output logic        drop,
  output logic        swap,
  output logic        tap,
  output logic        write_valid,
  output logic [3:0]  write_address,
  output logic [47:0] write_data,
  input  logic        busy,
  input  logic        report_new,
  input  logic        report_sof,
  input  logic        report_overflow,
  input  logic        report_align,
  output logic        st_new,
  output logic        st_sof,
  output logic        st_ovf,
  output logic        st_align
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic gate_enable;

  cell_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_root)
  );

  cell_clock_mux u_rx_clock_mux (
    .clk0   (rx_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (rx_root)
  );

  // The registered broadcast inputs open the gate themselves, so that they
  // act in the next cycle. The enable register keeps it open through reset
  // and until the pipeline has drained. Both sit on the ungated branch.
  cell_clock_gate u_root_gate (
    .clk         (core_root),
    .enable      (gate_enable || start || write_valid),
    .test_enable (scan_en),
    .gclk        (core_gated)
  );

  always_ff @(posedge core_root) begin
    gate_enable <= core_reset || start || busy;
  end

  // ==========================================================================
  // Broadcast inputs
  // ==========================================================================

  always_ff @(posedge core_root) begin
    core_reset <= !core_rst_n;
  end

  always_ff @(posedge core_root) begin
    start         <= bc_start;
    drop          <= bc_drop;
    swap          <= bc_swap;
    tap           <= bc_tap;
    write_valid   <= bc_wvalid;
    write_address <= bc_waddr;
    write_data    <= bc_wdata;
  end

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  always_ff @(posedge core_root) begin
    st_new   <= report_new;
    st_sof   <= report_sof;
    st_ovf   <= report_overflow;
    st_align <= report_align;
  end

endmodule
