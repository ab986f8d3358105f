// ============================================================================
// fhc_port.sv
// Port partition: four-antenna receiver, FIFO and projection
// ============================================================================

module fhc_port #(
  parameter int unsigned COMPLEX_MULTS = fhc_pkg::COMPLEX_MULTS
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bc_start,
  input  logic        bc_drop,
  input  logic        bc_swap,
  input  logic        bc_tap,
  input  logic        bc_wvalid,
  input  logic [3:0]  bc_waddr,
  input  logic [47:0] bc_wdata,
  output logic        ps_valid,
  output logic [23:0] ps_i,
  output logic [23:0] ps_q,
  output logic        tap_valid,
  output logic [1:0]  tap_sel,
  output logic [31:0] tap_word,
  output logic        st_new,
  output logic        st_sof,
  output logic        st_ovf,
  output logic        st_align,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic         core_root;
  logic         core_gated;
  logic         rx_root;
  logic         core_reset;
  logic         rx_reset;
  logic         start;
  logic         drop;
  logic         swap;
  logic         tap;
  logic         write_valid;
  logic [3:0]   write_address;
  logic [47:0]  write_data;
  logic         vector_write;
  logic [128:0] vector;
  logic         align_error;
  logic         head_valid;
  logic [127:0] head;
  logic [127:0] sample;
  logic         report_new;
  logic         report_sof;
  logic         report_overflow;
  logic         report_align;
  logic [2:0]   read_stream;
  logic         read_shadow;
  logic [3:0][23:0] read_weight;
  logic         proj_busy;
  logic         tap_busy;

  // ==========================================================================
  // Clocks, boundary and status
  // ==========================================================================

  port_ctrl u_ctrl (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_root       (core_root),
    .core_gated      (core_gated),
    .rx_root         (rx_root),
    .core_rst_n      (core_rst_n),
    .bc_start        (bc_start),
    .bc_drop         (bc_drop),
    .bc_swap         (bc_swap),
    .bc_tap          (bc_tap),
    .bc_wvalid       (bc_wvalid),
    .bc_waddr        (bc_waddr),
    .bc_wdata        (bc_wdata),
    .core_reset      (core_reset),
    .start           (start),
    .drop            (drop),
    .swap            (swap),
    .tap             (tap),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .busy            (proj_busy || tap_busy),
    .report_new      (report_new),
    .report_sof      (report_sof),
    .report_overflow (report_overflow),
    .report_align    (report_align),
    .st_new          (st_new),
    .st_sof          (st_sof),
    .st_ovf          (st_ovf),
    .st_align        (st_align)
  );

  // ==========================================================================
  // Receiver and FIFO
  // ==========================================================================

  port_rx u_rx (
    .rx_clk       (rx_root),
    .rx_reset     (rx_reset),
    .scan_en      (scan_en),
    .rx_frame     (rx_frame),
    .rx_data      (rx_data),
    .vector_write (vector_write),
    .vector       (vector),
    .align_error  (align_error)
  );

  port_fifo u_fifo (
    .rx_clk          (rx_root),
    .core_clk        (core_root),
    .scan_en         (scan_en),
    .rx_rst_n        (rx_rst_n),
    .core_reset      (core_reset),
    .rx_reset        (rx_reset),
    .vector_write    (vector_write),
    .vector          (vector),
    .align_error     (align_error),
    .pop             (start || drop),
    .head_valid      (head_valid),
    .head            (head),
    .report_new      (report_new),
    .report_sof      (report_sof),
    .report_overflow (report_overflow),
    .report_align    (report_align)
  );

  // ==========================================================================
  // Weights, projection and tap
  // ==========================================================================

  port_weights u_weights (
    .clk           (core_gated),
    .scan_en       (scan_en),
    .reset         (core_reset),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .swap          (start && swap),
    .read_stream   (read_stream),
    .read_shadow   (read_shadow),
    .read_weight   (read_weight)
  );

  port_proj #(
    .COMPLEX_MULTS (COMPLEX_MULTS)
  ) u_proj (
    .clk         (core_gated),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .start       (start),
    .swap        (swap),
    .head_valid  (head_valid),
    .head        (head),
    .read_stream (read_stream),
    .read_shadow (read_shadow),
    .read_weight (read_weight),
    .sample      (sample),
    .busy        (proj_busy),
    .ps_valid    (ps_valid),
    .ps_i        (ps_i),
    .ps_q        (ps_q)
  );

  port_tap u_tap (
    .clk       (core_gated),
    .reset     (core_reset),
    .start     (start),
    .tap       (tap),
    .sample    (sample),
    .busy      (tap_busy),
    .tap_valid (tap_valid),
    .tap_sel   (tap_sel),
    .tap_word  (tap_word)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in the layout flow.
  assign scan_out = 4'd0;

endmodule
