// ============================================================================
// fhc_top.sv
// Fronthaul compressor top level with eight port partitions
// ============================================================================

module fhc_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  output logic        cfg_phase,
  input  logic        sym_strobe,

  input  logic        fe0_clk,
  input  logic        fe0_rst_n,
  input  logic        fe0_frame,
  input  logic [15:0] fe0_data,
  input  logic        fe1_clk,
  input  logic        fe1_rst_n,
  input  logic        fe1_frame,
  input  logic [15:0] fe1_data,
  input  logic        fe2_clk,
  input  logic        fe2_rst_n,
  input  logic        fe2_frame,
  input  logic [15:0] fe2_data,
  input  logic        fe3_clk,
  input  logic        fe3_rst_n,
  input  logic        fe3_frame,
  input  logic [15:0] fe3_data,
  input  logic        fe4_clk,
  input  logic        fe4_rst_n,
  input  logic        fe4_frame,
  input  logic [15:0] fe4_data,
  input  logic        fe5_clk,
  input  logic        fe5_rst_n,
  input  logic        fe5_frame,
  input  logic [15:0] fe5_data,
  input  logic        fe6_clk,
  input  logic        fe6_rst_n,
  input  logic        fe6_frame,
  input  logic [15:0] fe6_data,
  input  logic        fe7_clk,
  input  logic        fe7_rst_n,
  input  logic        fe7_frame,
  input  logic [15:0] fe7_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tdest,
  output logic [1:0]  m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // ==========================================================================
  // Clocks, resets and registers
  // ==========================================================================

  logic              core_clock;
  logic              core_reset_sync_n;
  logic [8:0]        reset_stage_n;
  logic [7:0]        stage_rst_n;

  logic              ctrl_enable;
  logic              ctrl_cov_enable;
  logic [8:0]        carrier_prbs;
  logic [8:0]        carrier_subband_prbs;
  logic [3:0]        out_shift;
  logic [3:0]        cov_shift;
  logic [2:0]        cov_decimation;
  logic [11:0]       lock_timeout;
  logic [7:0]        jacobi_subbands;
  logic [3:0]        jacobi_sweeps;
  logic              swap_request;
  logic              jacobi_start;
  logic              cov_clear_command;

  logic              drop_event;
  logic              tap_skip_event;
  logic [7:0]        late_event;
  logic [7:0]        mismatch_event;
  logic [7:0]        overflow_event;
  logic [7:0]        align_event;
  logic [7:0]        status_present;
  logic [7:0]        status_expected;
  logic              status_symbol;
  logic              status_cov_busy;
  logic              status_swap_pending;
  logic              status_active_pair;

  logic              window_cov_request;
  logic              window_basis_request;
  logic              window_rb_request;
  logic              window_write;
  logic [3:0]        window_select;
  logic [7:0]        window_address;
  logic [127:0]      window_wdata;
  logic              cov_window_ack;
  logic              cov_window_refused;
  logic [63:0]       cov_window_rdata;
  logic              basis_window_ack;
  logic              basis_window_refused;
  logic [127:0]      basis_window_rdata;
  logic              rb_window_ack;
  logic              rb_window_refused;
  logic [63:0]       rb_window_rdata;

  logic              jacobi_busy;
  logic              jacobi_done;
  logic              jacobi_window_enable;
  logic              jacobi_window_write;
  logic [2:0]        jacobi_window_bank;
  logic [6:0]        jacobi_window_address;
  logic [63:0]       jacobi_window_wdata;
  logic [63:0]       jacobi_window_rdata;

  top_cfg u_cfg (
    .clk_core              (clk_core),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .rst_core_n            (rst_core_n),
    .rst_cfg_n             (rst_cfg_n),
    .core_clock            (core_clock),
    .core_reset_sync_n     (core_reset_sync_n),
    .rst_n                 (reset_stage_n[8]),
    .cfg_phase             (cfg_phase),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .irq                   (irq),
    .ctrl_enable           (ctrl_enable),
    .ctrl_cov_enable       (ctrl_cov_enable),
    .carrier_prbs          (carrier_prbs),
    .carrier_subband_prbs  (carrier_subband_prbs),
    .out_shift             (out_shift),
    .cov_shift             (cov_shift),
    .cov_decimation        (cov_decimation),
    .lock_timeout          (lock_timeout),
    .jacobi_subbands       (jacobi_subbands),
    .jacobi_sweeps         (jacobi_sweeps),
    .swap_request          (swap_request),
    .jacobi_start          (jacobi_start),
    .cov_clear_command     (cov_clear_command),
    .drop_event            (drop_event),
    .tap_skip_event        (tap_skip_event),
    .late_event            (late_event),
    .mismatch_event        (mismatch_event),
    .overflow_event        (overflow_event),
    .align_event           (align_event),
    .jacobi_done_event     (jacobi_done),
    .status_present        (status_present),
    .status_expected       (status_expected),
    .status_symbol         (status_symbol),
    .status_jacobi_busy    (jacobi_busy),
    .status_cov_busy       (status_cov_busy),
    .status_swap_pending   (status_swap_pending),
    .status_active_pair    (status_active_pair),
    .window_cov_request    (window_cov_request),
    .window_basis_request  (window_basis_request),
    .window_rb_request     (window_rb_request),
    .window_write          (window_write),
    .window_select         (window_select),
    .window_address        (window_address),
    .window_wdata          (window_wdata),
    .cov_window_ack        (cov_window_ack),
    .cov_window_refused    (cov_window_refused),
    .cov_window_rdata      (cov_window_rdata),
    .basis_window_ack      (basis_window_ack),
    .basis_window_refused  (basis_window_refused),
    .basis_window_rdata    (basis_window_rdata),
    .rb_window_ack         (rb_window_ack),
    .rb_window_refused     (rb_window_refused),
    .rb_window_rdata       (rb_window_rdata),
    .jacobi_window_enable  (jacobi_window_enable),
    .jacobi_window_write   (jacobi_window_write),
    .jacobi_window_bank    (jacobi_window_bank),
    .jacobi_window_address (jacobi_window_address),
    .jacobi_window_wdata   (jacobi_window_wdata),
    .jacobi_window_rdata   (jacobi_window_rdata)
  );

  // The core reset withdraws a beat at once, ahead of the reset pipeline,
  // so that the framer never sees a transfer from logic in reset
  logic beat_valid;

  assign m_axis_tvalid = beat_valid && core_reset_sync_n;

  // Core reset pipeline: stage p drives partition p and the top logic
  // above it, stage 8 the register side, which is released last.
  always_ff @(posedge core_clock) begin
    reset_stage_n <= {reset_stage_n[7:0], core_reset_sync_n};
  end

  assign stage_rst_n = reset_stage_n[7:0];

  // ==========================================================================
  // Sequencer and broadcast chain
  // ==========================================================================

  logic [7:0]        bc_start;
  logic [7:0]        bc_drop;
  logic [7:0]        bc_swap;
  logic [7:0]        bc_tap;
  logic [7:0]        bc_wvalid;
  logic [7:0][3:0]   bc_waddr;
  logic [7:0][47:0]  bc_wdata;
  logic [7:0]        st_new;
  logic [7:0]        st_sof;
  logic [7:0]        st_ovf;
  logic [7:0]        st_align;
  logic              re_issue;
  logic              re_first;
  logic [7:0]        re_symbol;
  logic              tap_event;
  logic [2:0]        tap_subband;
  logic              pipe_active;
  logic              bas_wr_en;
  logic [7:0]        bas_wr_row;
  logic [95:0]       bas_wr_a;
  logic [95:0]       bas_wr_b;
  logic              bas_wr_stall;

  top_seq u_seq (
    .clk                   (core_clock),
    .stage_rst_n           (stage_rst_n),
    .ctrl_enable           (ctrl_enable),
    .ctrl_cov_enable       (ctrl_cov_enable),
    .carrier_prbs          (carrier_prbs),
    .carrier_subband_prbs  (carrier_subband_prbs),
    .cov_decimation        (cov_decimation),
    .lock_timeout          (lock_timeout),
    .swap_request          (swap_request),
    .sym_strobe            (sym_strobe),
    .port_rst_n            ({fe7_rst_n, fe6_rst_n, fe5_rst_n, fe4_rst_n, fe3_rst_n, fe2_rst_n, fe1_rst_n, fe0_rst_n}),
    .st_new                (st_new),
    .st_sof                (st_sof),
    .st_ovf                (st_ovf),
    .st_align              (st_align),
    .bc_start              (bc_start),
    .bc_drop               (bc_drop),
    .bc_swap               (bc_swap),
    .bc_tap                (bc_tap),
    .bc_wvalid             (bc_wvalid),
    .bc_waddr              (bc_waddr),
    .bc_wdata              (bc_wdata),
    .re_issue              (re_issue),
    .re_first              (re_first),
    .re_symbol             (re_symbol),
    .tap_event             (tap_event),
    .tap_subband           (tap_subband),
    .pipe_active           (pipe_active),
    .jacobi_busy           (jacobi_busy),
    .bas_wr_en             (bas_wr_en),
    .bas_wr_row            (bas_wr_row),
    .bas_wr_a              (bas_wr_a),
    .bas_wr_b              (bas_wr_b),
    .bas_wr_stall          (bas_wr_stall),
    .window_request        (window_basis_request),
    .window_write          (window_write),
    .window_select         (window_select[1:0]),
    .window_address        (window_address),
    .window_wdata          (window_wdata),
    .window_ack            (basis_window_ack),
    .window_refused        (basis_window_refused),
    .window_rdata          (basis_window_rdata),
    .status_present        (status_present),
    .status_expected       (status_expected),
    .status_symbol         (status_symbol),
    .status_swap_pending   (status_swap_pending),
    .status_active_pair    (status_active_pair),
    .late_event            (late_event),
    .mismatch_event        (mismatch_event),
    .overflow_event        (overflow_event),
    .align_event           (align_event)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  logic [7:0]        ps_valid;
  logic [7:0][23:0]  ps_i;
  logic [7:0][23:0]  ps_q;
  logic [7:0]        tap_valid;
  logic [7:0][1:0]   tap_sel;
  logic [7:0][31:0]  tap_word;

  fhc_port u_port0 (
    .rx_clk     (fe0_clk),
    .rx_rst_n   (fe0_rst_n),
    .rx_frame   (fe0_frame),
    .rx_data    (fe0_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[0]),
    .bc_start   (bc_start[0]),
    .bc_drop    (bc_drop[0]),
    .bc_swap    (bc_swap[0]),
    .bc_tap     (bc_tap[0]),
    .bc_wvalid  (bc_wvalid[0]),
    .bc_waddr   (bc_waddr[0]),
    .bc_wdata   (bc_wdata[0]),
    .ps_valid   (ps_valid[0]),
    .ps_i       (ps_i[0]),
    .ps_q       (ps_q[0]),
    .tap_valid  (tap_valid[0]),
    .tap_sel    (tap_sel[0]),
    .tap_word   (tap_word[0]),
    .st_new     (st_new[0]),
    .st_sof     (st_sof[0]),
    .st_ovf     (st_ovf[0]),
    .st_align   (st_align[0]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );
  fhc_port u_port1 (
    .rx_clk     (fe1_clk),
    .rx_rst_n   (fe1_rst_n),
    .rx_frame   (fe1_frame),
    .rx_data    (fe1_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[1]),
    .bc_start   (bc_start[1]),
    .bc_drop    (bc_drop[1]),
    .bc_swap    (bc_swap[1]),
    .bc_tap     (bc_tap[1]),
    .bc_wvalid  (bc_wvalid[1]),
    .bc_waddr   (bc_waddr[1]),
    .bc_wdata   (bc_wdata[1]),
    .ps_valid   (ps_valid[1]),
    .ps_i       (ps_i[1]),
    .ps_q       (ps_q[1]),
    .tap_valid  (tap_valid[1]),
    .tap_sel    (tap_sel[1]),
    .tap_word   (tap_word[1]),
    .st_new     (st_new[1]),
    .st_sof     (st_sof[1]),
    .st_ovf     (st_ovf[1]),
    .st_align   (st_align[1]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );
  fhc_port u_port2 (
    .rx_clk     (fe2_clk),
    .rx_rst_n   (fe2_rst_n),
    .rx_frame   (fe2_frame),
    .rx_data    (fe2_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[2]),
    .bc_start   (bc_start[2]),
    .bc_drop    (bc_drop[2]),
    .bc_swap    (bc_swap[2]),
    .bc_tap     (bc_tap[2]),
    .bc_wvalid  (bc_wvalid[2]),
    .bc_waddr   (bc_waddr[2]),
    .bc_wdata   (bc_wdata[2]),
    .ps_valid   (ps_valid[2]),
    .ps_i       (ps_i[2]),
    .ps_q       (ps_q[2]),
    .tap_valid  (tap_valid[2]),
    .tap_sel    (tap_sel[2]),
    .tap_word   (tap_word[2]),
    .st_new     (st_new[2]),
    .st_sof     (st_sof[2]),
    .st_ovf     (st_ovf[2]),
    .st_align   (st_align[2]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );
  fhc_port u_port3 (
    .rx_clk     (fe3_clk),
    .rx_rst_n   (fe3_rst_n),
    .rx_frame   (fe3_frame),
    .rx_data    (fe3_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[3]),
    .bc_start   (bc_start[3]),
    .bc_drop    (bc_drop[3]),
    .bc_swap    (bc_swap[3]),
    .bc_tap     (bc_tap[3]),
    .bc_wvalid  (bc_wvalid[3]),
    .bc_waddr   (bc_waddr[3]),
    .bc_wdata   (bc_wdata[3]),
    .ps_valid   (ps_valid[3]),
    .ps_i       (ps_i[3]),
    .ps_q       (ps_q[3]),
    .tap_valid  (tap_valid[3]),
    .tap_sel    (tap_sel[3]),
    .tap_word   (tap_word[3]),
    .st_new     (st_new[3]),
    .st_sof     (st_sof[3]),
    .st_ovf     (st_ovf[3]),
    .st_align   (st_align[3]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );
  fhc_port u_port4 (
    .rx_clk     (fe4_clk),
    .rx_rst_n   (fe4_rst_n),
    .rx_frame   (fe4_frame),
    .rx_data    (fe4_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[4]),
    .bc_start   (bc_start[4]),
    .bc_drop    (bc_drop[4]),
    .bc_swap    (bc_swap[4]),
    .bc_tap     (bc_tap[4]),
    .bc_wvalid  (bc_wvalid[4]),
    .bc_waddr   (bc_waddr[4]),
    .bc_wdata   (bc_wdata[4]),
    .ps_valid   (ps_valid[4]),
    .ps_i       (ps_i[4]),
    .ps_q       (ps_q[4]),
    .tap_valid  (tap_valid[4]),
    .tap_sel    (tap_sel[4]),
    .tap_word   (tap_word[4]),
    .st_new     (st_new[4]),
    .st_sof     (st_sof[4]),
    .st_ovf     (st_ovf[4]),
    .st_align   (st_align[4]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );
  fhc_port u_port5 (
    .rx_clk     (fe5_clk),
    .rx_rst_n   (fe5_rst_n),
    .rx_frame   (fe5_frame),
    .rx_data    (fe5_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[5]),
    .bc_start   (bc_start[5]),
    .bc_drop    (bc_drop[5]),
    .bc_swap    (bc_swap[5]),
    .bc_tap     (bc_tap[5]),
    .bc_wvalid  (bc_wvalid[5]),
    .bc_waddr   (bc_waddr[5]),
    .bc_wdata   (bc_wdata[5]),
    .ps_valid   (ps_valid[5]),
    .ps_i       (ps_i[5]),
    .ps_q       (ps_q[5]),
    .tap_valid  (tap_valid[5]),
    .tap_sel    (tap_sel[5]),
    .tap_word   (tap_word[5]),
    .st_new     (st_new[5]),
    .st_sof     (st_sof[5]),
    .st_ovf     (st_ovf[5]),
    .st_align   (st_align[5]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );
  fhc_port u_port6 (
    .rx_clk     (fe6_clk),
    .rx_rst_n   (fe6_rst_n),
    .rx_frame   (fe6_frame),
    .rx_data    (fe6_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[6]),
    .bc_start   (bc_start[6]),
    .bc_drop    (bc_drop[6]),
    .bc_swap    (bc_swap[6]),
    .bc_tap     (bc_tap[6]),
    .bc_wvalid  (bc_wvalid[6]),
    .bc_waddr   (bc_waddr[6]),
    .bc_wdata   (bc_wdata[6]),
    .ps_valid   (ps_valid[6]),
    .ps_i       (ps_i[6]),
    .ps_q       (ps_q[6]),
    .tap_valid  (tap_valid[6]),
    .tap_sel    (tap_sel[6]),
    .tap_word   (tap_word[6]),
    .st_new     (st_new[6]),
    .st_sof     (st_sof[6]),
    .st_ovf     (st_ovf[6]),
    .st_align   (st_align[6]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );
  fhc_port u_port7 (
    .rx_clk     (fe7_clk),
    .rx_rst_n   (fe7_rst_n),
    .rx_frame   (fe7_frame),
    .rx_data    (fe7_data),
    .core_clk   (core_clock),
    .core_rst_n (stage_rst_n[7]),
    .bc_start   (bc_start[7]),
    .bc_drop    (bc_drop[7]),
    .bc_swap    (bc_swap[7]),
    .bc_tap     (bc_tap[7]),
    .bc_wvalid  (bc_wvalid[7]),
    .bc_waddr   (bc_waddr[7]),
    .bc_wdata   (bc_wdata[7]),
    .ps_valid   (ps_valid[7]),
    .ps_i       (ps_i[7]),
    .ps_q       (ps_q[7]),
    .tap_valid  (tap_valid[7]),
    .tap_sel    (tap_sel[7]),
    .tap_word   (tap_word[7]),
    .st_new     (st_new[7]),
    .st_sof     (st_sof[7]),
    .st_ovf     (st_ovf[7]),
    .st_align   (st_align[7]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[35:32]),
    .scan_out   (scan_out[35:32])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[3:0] = 4'b0000;

  // ==========================================================================
  // Sum chain and block floating point
  // ==========================================================================

  logic              sum_valid;
  logic [2:0]        sum_stream;
  logic              sum_first;
  logic [7:0]        sum_symbol;
  logic [26:0]       sum_i;
  logic [26:0]       sum_q;

  // Cycles from bc_start at a partition pin to ps_valid of stream 0 at its
  // pins: the input register, the sample and weight registers, two
  // multiplier stages and the output register.
  localparam int PROJECTION_LATENCY = 5;

  top_sum #(
    .LATENCY (PROJECTION_LATENCY)
  ) u_sum (
    .clk         (core_clock),
    .stage_rst_n (stage_rst_n),
    .re_issue    (re_issue),
    .re_first    (re_first),
    .re_symbol   (re_symbol),
    .ps_valid    (ps_valid),
    .ps_i        (ps_i),
    .ps_q        (ps_q),
    .sum_valid   (sum_valid),
    .sum_stream  (sum_stream),
    .sum_first   (sum_first),
    .sum_symbol  (sum_symbol),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  top_bfp u_bfp (
    .clk            (core_clock),
    .rst_n          (stage_rst_n[7]),
    .scan_en        (scan_en),
    .out_shift      (out_shift),
    .ctrl_enable    (ctrl_enable),
    .pipe_active    (pipe_active),
    .sum_valid      (sum_valid),
    .sum_stream     (sum_stream),
    .sum_first      (sum_first),
    .sum_symbol     (sum_symbol),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (beat_valid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .drop_event     (drop_event),
    .window_request (window_rb_request),
    .window_write   (window_write),
    .window_address (window_address[6:0]),
    .window_wdata   (window_wdata[63:0]),
    .window_ack     (rb_window_ack),
    .window_refused (rb_window_refused),
    .window_rdata   (rb_window_rdata)
  );

  // ==========================================================================
  // Covariance and Jacobi engine
  // ==========================================================================

  logic              copy_req;
  logic              copy_grant;
  logic              cov_rd_en;
  logic [11:0]       cov_rd_word;
  logic [63:0]       cov_rd_data;

  top_cov u_cov (
    .clk               (core_clock),
    .rst_n             (stage_rst_n[3]),
    .scan_en           (scan_en),
    .ctrl_cov_enable   (ctrl_cov_enable),
    .cov_shift         (cov_shift),
    .cov_clear_command (cov_clear_command),
    .jacobi_busy       (jacobi_busy),
    .tap_event         (tap_event),
    .tap_subband       (tap_subband),
    .tap_valid         (tap_valid),
    .tap_sel           (tap_sel),
    .tap_word          (tap_word),
    .copy_req          (copy_req),
    .copy_grant        (copy_grant),
    .cov_rd_en         (cov_rd_en),
    .cov_rd_word       (cov_rd_word),
    .cov_rd_data       (cov_rd_data),
    .window_request    (window_cov_request),
    .window_write      (window_write),
    .window_select     (window_select),
    .window_address    (window_address),
    .window_wdata      (window_wdata[63:0]),
    .window_ack        (cov_window_ack),
    .window_refused    (cov_window_refused),
    .window_rdata      (cov_window_rdata),
    .tap_skip_event    (tap_skip_event),
    .status_busy       (status_cov_busy)
  );

  top_jacobi u_jacobi (
    .clk          (core_clock),
    .rst_n        (stage_rst_n[5]),
    .scan_en      (scan_en),
    .cfg_subbands (jacobi_subbands),
    .cfg_sweeps   (jacobi_sweeps),
    .cmd_start    (jacobi_start),
    .busy         (jacobi_busy),
    .done         (jacobi_done),
    .cur_subband  (),
    .copy_req     (copy_req),
    .copy_grant   (copy_grant),
    .cov_rd_en    (cov_rd_en),
    .cov_rd_word  (cov_rd_word),
    .cov_rd_data  (cov_rd_data),
    .bas_wr_en    (bas_wr_en),
    .bas_wr_row   (bas_wr_row),
    .bas_wr_a     (bas_wr_a),
    .bas_wr_b     (bas_wr_b),
    .bas_wr_stall (bas_wr_stall),
    .win_en       (jacobi_window_enable),
    .win_we       (jacobi_window_write),
    .win_bank     (jacobi_window_bank),
    .win_addr     (jacobi_window_address),
    .win_wdata    (jacobi_window_wdata),
    .win_rdata    (jacobi_window_rdata)
  );

endmodule
