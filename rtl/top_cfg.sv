// ============================================================================
// top_cfg.sv
// Clock roots, reset synchronizers, registers and memory window
// ============================================================================

module top_cfg (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  output logic         core_clock,
  output logic         core_reset_sync_n,
  input  logic         rst_n,
  output logic         cfg_phase,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic         ctrl_enable,
  output logic         ctrl_cov_enable,
  output logic [8:0]   carrier_prbs,
  output logic [8:0]   carrier_subband_prbs,
  output logic [3:0]   out_shift,
  output logic [3:0]   cov_shift,
  output logic [2:0]   cov_decimation,
  output logic [11:0]  lock_timeout,
  output logic [7:0]   jacobi_subbands,
  output logic [3:0]   jacobi_sweeps,

  output logic         swap_request,
  output logic         jacobi_start,
  output logic         cov_clear_command,

  input  logic         drop_event,
  input  logic         tap_skip_event,
  input  logic [7:0]   late_event,
  input  logic [7:0]   mismatch_event,
  input  logic [7:0]   overflow_event,
  input  logic [7:0]   align_event,
  input  logic         jacobi_done_event,

  input  logic [7:0]   status_present,
  input  logic [7:0]   status_expected,
  input  logic         status_symbol,
  input  logic         status_jacobi_busy,
  input  logic         status_cov_busy,
  input  logic         status_swap_pending,
  input  logic         status_active_pair,

  output logic         window_cov_request,
  output logic         window_basis_request,
  output logic         window_rb_request,
  output logic         window_write,
  output logic [3:0]   window_select,
  output logic [7:0]   window_address,
  output logic [127:0] window_wdata,
  input  logic         cov_window_ack,
  input  logic         cov_window_refused,
  input  logic [63:0]  cov_window_rdata,
  input  logic         basis_window_ack,
  input  logic         basis_window_refused,
  input  logic [127:0] basis_window_rdata,
  input  logic         rb_window_ack,
  input  logic         rb_window_refused,
  input  logic [63:0]  rb_window_rdata,

  output logic         jacobi_window_enable,
  output logic         jacobi_window_write,
  output logic [2:0]   jacobi_window_bank,
  output logic [6:0]   jacobi_window_address,
  output logic [63:0]  jacobi_window_wdata,
  input  logic [63:0]  jacobi_window_rdata
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  logic cfg_clock;
  logic cfg_reset_sync_n;
  logic divider;
  logic divider_hold;
  logic phase_mark;
  logic cfg_reset_delay_n;
  logic cfg_reset_n;

  cell_clock_mux u_core_clock_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_clock)
  );

  cell_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_reset_sync_n)
  );

  // The config reset is synchronized on the core clock so that the divider,
  // and with it clk_cfg, keeps running while the config side is in reset.
  cell_reset_sync u_cfg_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_reset_sync_n)
  );

  // The divider stops only while both domains are in reset, and only four
  // core cycles after both were asserted, so that the config side has taken
  // its reset on a clk_cfg edge before the clock stops. The config reset is
  // released only on a core edge where clk_cfg falls, after the divider has
  // run, so the release never meets a clk_cfg rising edge.
  logic [2:0] hold_delay;

  always_ff @(posedge core_clock) begin
    hold_delay <= {hold_delay[1:0], !core_reset_sync_n && !cfg_reset_sync_n};
    divider_hold <= hold_delay[2] && !core_reset_sync_n && !cfg_reset_sync_n;
    cfg_reset_delay_n <= cfg_reset_sync_n;
    if (!cfg_reset_delay_n) begin
      cfg_reset_n <= 1'b0;
    end else if (divider) begin
      cfg_reset_n <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (divider_hold) begin
      divider <= 1'b0;
      cfg_phase <= 1'b0;
      phase_mark <= 1'b0;
    end else begin
      divider <= !divider;
      cfg_phase <= !cfg_phase;
      phase_mark <= !phase_mark;
    end
  end

  cell_clock_mux u_cfg_clock_mux (
    .clk0   (divider),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (cfg_clock)
  );

  // ==========================================================================
  // AXI4-Lite write channel (clk_cfg)
  // ==========================================================================

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_CARRIER     = 10'h002;
  localparam logic [9:0] WORD_SCALE       = 10'h003;
  localparam logic [9:0] WORD_COV         = 10'h004;
  localparam logic [9:0] WORD_LOCK        = 10'h005;
  localparam logic [9:0] WORD_JACOBI      = 10'h006;
  localparam logic [9:0] WORD_CMD         = 10'h007;
  localparam logic [9:0] WORD_STATUS      = 10'h008;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h009;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h00A;
  localparam logic [9:0] WORD_DROP        = 10'h00C;
  localparam logic [9:0] WORD_TAP_SKIP    = 10'h00D;
  localparam logic [9:0] WORD_LATE        = 10'h00E;
  localparam logic [9:0] WORD_MISMATCH    = 10'h00F;
  localparam logic [9:0] WORD_MEM_SEL     = 10'h040;
  localparam logic [9:0] WORD_MEM_ADDR    = 10'h041;
  localparam logic [9:0] WORD_MEM_CMD     = 10'h04A;

  logic        write_address_held;
  logic [9:0]  write_word;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        memory_wait;
  logic        memory_done;
  logic        memory_done_held;
  logic        memory_refused;

  logic        memory_command;
  logic [31:0] write_mask;
  logic [31:0] masked_data;

  // The ready, valid and interrupt outputs are qualified by a reset
  // synchronizer on clk_cfg. Its asynchronous assert holds them low from the
  // moment the config reset is applied, even while clk_cfg is stopped in a
  // joint reset, and its release on clk_cfg keeps them launched by clk_cfg.
  logic cfg_running;
  logic bvalid_q;
  logic rvalid_q;
  logic irq_q;

  cell_reset_sync u_cfg_running_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_reset_n),
    .rst_out_n (cfg_running)
  );

  assign s_axil_bvalid = cfg_running && bvalid_q;
  assign s_axil_rvalid = cfg_running && rvalid_q;
  assign irq = cfg_running && irq_q;

  assign s_axil_awready = cfg_running && !write_address_held && !s_axil_bvalid && !memory_wait;
  assign s_axil_wready = cfg_running && !write_data_held && !s_axil_bvalid && !memory_wait;
  assign s_axil_bresp = 2'b00;
  assign write_perform = write_address_held && write_data_held;
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign masked_data = write_data & write_mask;
  assign memory_command = write_word == WORD_MEM_CMD && write_strobe[0] && (write_data[0] || write_data[1]);

  // Register file
  logic [3:0]   ctrl_q;
  logic [8:0]   prbs_q;
  logic [8:0]   subband_prbs_q;
  logic [3:0]   out_shift_q;
  logic [3:0]   cov_shift_q;
  logic [2:0]   decimation_q;
  logic [11:0]  timeout_q;
  logic [7:0]   subbands_q;
  logic [3:0]   sweeps_q;
  logic [6:0]   irq_enable_q;
  logic [4:0]   memory_select_q;
  logic [7:0]   memory_address_q;
  logic [127:0] memory_wdata_q;
  logic         memory_write_q;

  // Command pulses, one clk_cfg cycle long
  logic         swap_pulse;
  logic         jacobi_start_pulse;
  logic         cov_clear_pulse;
  logic         clear_counts_pulse;
  logic [6:0]   irq_clear_pulse;
  logic         memory_start_pulse;

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      bvalid_q <= 1'b0;
      memory_wait <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_held <= 1'b1;
      end
      if (write_perform) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end
      if (write_perform && memory_command) begin
        memory_wait <= 1'b1;
      end else if (write_perform) begin
        bvalid_q <= 1'b1;
      end

      // The done flag of the previous access is still visible while the
      // start pulse is out, so it is not taken in that cycle.
      if (memory_wait && memory_done_held && !memory_start_pulse) begin
        memory_wait <= 1'b0;
        bvalid_q <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      ctrl_q <= 4'h0;
      prbs_q <= 9'd273;
      subband_prbs_q <= 9'd34;
      out_shift_q <= 4'h4;
      cov_shift_q <= 4'h6;
      decimation_q <= 3'h0;
      timeout_q <= 12'h040;
      subbands_q <= 8'hFF;
      sweeps_q <= 4'h8;
      irq_enable_q <= 7'h00;
      memory_select_q <= 5'h00;
      memory_address_q <= 8'h00;
      memory_wdata_q <= '0;
      memory_write_q <= 1'b0;
    end else if (write_perform) begin
      case (write_word)
        WORD_CTRL: ctrl_q <= (ctrl_q & ~write_mask[3:0]) | masked_data[3:0];
        WORD_CARRIER: begin
          prbs_q <= (prbs_q & ~write_mask[8:0]) | masked_data[8:0];
          subband_prbs_q <= (subband_prbs_q & ~write_mask[24:16]) | masked_data[24:16];
        end
        WORD_SCALE: out_shift_q <= (out_shift_q & ~write_mask[3:0]) | masked_data[3:0];
        WORD_COV: begin
          cov_shift_q <= (cov_shift_q & ~write_mask[3:0]) | masked_data[3:0];
          decimation_q <= (decimation_q & ~write_mask[10:8]) | masked_data[10:8];
        end
        WORD_LOCK: timeout_q <= (timeout_q & ~write_mask[11:0]) | masked_data[11:0];
        WORD_JACOBI: begin
          subbands_q <= (subbands_q & ~write_mask[7:0]) | masked_data[7:0];
          sweeps_q <= (sweeps_q & ~write_mask[11:8]) | masked_data[11:8];
        end
        WORD_IRQ_ENABLE: irq_enable_q <= (irq_enable_q & ~write_mask[6:0]) | masked_data[6:0];
        WORD_MEM_SEL: memory_select_q <= (memory_select_q & ~write_mask[4:0]) | masked_data[4:0];
        WORD_MEM_ADDR: memory_address_q <= (memory_address_q & ~write_mask[7:0]) | masked_data[7:0];
        10'h042: memory_wdata_q[31:0] <= (memory_wdata_q[31:0] & ~write_mask) | masked_data;
        10'h043: memory_wdata_q[63:32] <= (memory_wdata_q[63:32] & ~write_mask) | masked_data;
        10'h044: memory_wdata_q[95:64] <= (memory_wdata_q[95:64] & ~write_mask) | masked_data;
        10'h045: memory_wdata_q[127:96] <= (memory_wdata_q[127:96] & ~write_mask) | masked_data;
        WORD_MEM_CMD: begin
          if (memory_command) begin
            memory_write_q <= write_data[1];
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      swap_pulse <= 1'b0;
      jacobi_start_pulse <= 1'b0;
      cov_clear_pulse <= 1'b0;
      clear_counts_pulse <= 1'b0;
      irq_clear_pulse <= 7'h00;
      memory_start_pulse <= 1'b0;
    end else begin
      swap_pulse <= write_perform && write_word == WORD_CMD && masked_data[0];
      jacobi_start_pulse <= write_perform && write_word == WORD_CMD && masked_data[1];
      cov_clear_pulse <= write_perform && write_word == WORD_CMD && masked_data[2];
      clear_counts_pulse <= write_perform && write_word == WORD_CMD && masked_data[3];
      irq_clear_pulse <= (write_perform && write_word == WORD_IRQ_STATUS) ? masked_data[6:0] : 7'h00;
      memory_start_pulse <= write_perform && memory_command;
    end
  end

  assign ctrl_enable = ctrl_q[0];
  assign ctrl_cov_enable = ctrl_q[1];
  assign carrier_prbs = prbs_q;
  assign carrier_subband_prbs = subband_prbs_q;
  assign out_shift = out_shift_q;
  assign cov_shift = cov_shift_q;
  assign cov_decimation = decimation_q;
  assign lock_timeout = timeout_q;
  assign jacobi_subbands = subbands_q;
  assign jacobi_sweeps = sweeps_q;

  // ==========================================================================
  // Commands into the core clock
  // ==========================================================================

  // A clk_cfg pulse spans two core cycles. It is taken only in the cycle in
  // which clk_cfg rose, so that every command acts exactly once.
  logic clear_counts_command;
  logic [6:0] irq_clear_command;
  logic memory_start_command;
  logic jacobi_done_q;

  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      swap_request <= 1'b0;
      jacobi_start <= 1'b0;
      cov_clear_command <= 1'b0;
      clear_counts_command <= 1'b0;
      irq_clear_command <= 7'h00;
      memory_start_command <= 1'b0;
    end else begin
      swap_request <= (swap_pulse && phase_mark) || (jacobi_done_q && ctrl_q[2]);
      jacobi_start <= (jacobi_start_pulse && phase_mark && !status_jacobi_busy) || (jacobi_done_q && ctrl_q[3]);
      cov_clear_command <= cov_clear_pulse && phase_mark;
      clear_counts_command <= clear_counts_pulse && phase_mark;
      irq_clear_command <= irq_clear_pulse & {7{phase_mark}};
      memory_start_command <= memory_start_pulse && phase_mark;
    end
  end

  // ==========================================================================
  // Counters and interrupt status (core clock, config reset)
  // ==========================================================================

  logic        drop_q;
  logic        tap_skip_q;
  logic [7:0]  late_q;
  logic [7:0]  mismatch_q;
  logic [7:0]  overflow_q;
  logic [7:0]  align_q;

  always_ff @(posedge core_clock) begin
    drop_q <= drop_event;
    tap_skip_q <= tap_skip_event;
    late_q <= late_event;
    mismatch_q <= mismatch_event;
    overflow_q <= overflow_event;
    align_q <= align_event;
    jacobi_done_q <= jacobi_done_event;
  end

  logic [15:0] drop_count;
  logic [15:0] tap_skip_count;
  logic [15:0] late_count;
  logic [15:0] mismatch_count;
  logic [15:0] overflow_count [8];
  logic [15:0] align_count [8];
  logic [6:0]  irq_status;
  logic [6:0]  irq_status_held;
  logic [6:0]  irq_set;

  function automatic logic [3:0] population(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'b000, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [15:0] counted(input logic [15:0] count, input logic [3:0] increment, input logic clear);
    logic [16:0] total;
    total = (clear ? 17'd0 : {1'b0, count}) + {13'd0, increment};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      drop_count <= '0;
      tap_skip_count <= '0;
      late_count <= '0;
      mismatch_count <= '0;
      for (int port = 0; port < 8; port++) begin
        overflow_count[port] <= '0;
        align_count[port] <= '0;
      end
    end else begin
      drop_count <= counted(drop_count, {3'b000, drop_q}, clear_counts_command);
      tap_skip_count <= counted(tap_skip_count, {3'b000, tap_skip_q}, clear_counts_command);
      late_count <= counted(late_count, population(late_q), clear_counts_command);
      mismatch_count <= counted(mismatch_count, population(mismatch_q), clear_counts_command);
      for (int port = 0; port < 8; port++) begin
        overflow_count[port] <= counted(overflow_count[port], {3'b000, overflow_q[port]}, clear_counts_command);
        align_count[port] <= counted(align_count[port], {3'b000, align_q[port]}, clear_counts_command);
      end
    end
  end

  assign irq_set = {jacobi_done_q, tap_skip_q, |align_q, |overflow_q, |mismatch_q, |late_q, drop_q};

  // An event in the cycle of a write-one-to-clear keeps its bit set
  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear_command) | irq_set;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_held & irq_enable_q);
    end
  end

  // ==========================================================================
  // Memory window, core side
  // ==========================================================================

  localparam logic [4:0] MEMORY_JACOBI = 5'd9;
  localparam logic [4:0] MEMORY_BASIS  = 5'd17;
  localparam logic [4:0] MEMORY_RB     = 5'd21;

  logic         unit_wait;
  logic [1:0]   jacobi_wait;
  logic [127:0] memory_rdata;
  logic         unit_ack;
  logic         unit_refused;
  logic [127:0] unit_rdata;

  logic         cov_ack_q;
  logic         basis_ack_q;
  logic         rb_ack_q;
  logic         cov_refused_q;
  logic         basis_refused_q;
  logic         rb_refused_q;
  logic [63:0]  cov_rdata_q;
  logic [127:0] basis_rdata_q;
  logic [63:0]  rb_rdata_q;

  // The acknowledgements, refusals and read data come from units across the
  // die, so they are registered here first. A unit's read data is valid in
  // the cycle of its acknowledgement, so both are taken at the same edge.
  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      cov_ack_q <= 1'b0;
      basis_ack_q <= 1'b0;
      rb_ack_q <= 1'b0;
    end else begin
      cov_ack_q <= cov_window_ack;
      basis_ack_q <= basis_window_ack;
      rb_ack_q <= rb_window_ack;
    end
    cov_refused_q <= cov_window_refused;
    basis_refused_q <= basis_window_refused;
    rb_refused_q <= rb_window_refused;
    cov_rdata_q <= cov_window_rdata;
    basis_rdata_q <= basis_window_rdata;
    rb_rdata_q <= rb_window_rdata;
  end

  assign unit_ack = cov_ack_q || basis_ack_q || rb_ack_q;
  assign unit_refused = (cov_ack_q && cov_refused_q) || (basis_ack_q && basis_refused_q) || (rb_ack_q && rb_refused_q);

  always_comb begin
    unit_rdata = basis_rdata_q;
    if (cov_ack_q) begin
      unit_rdata = {64'd0, cov_rdata_q};
    end else if (rb_ack_q) begin
      unit_rdata = {64'd0, rb_rdata_q};
    end
  end

  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      memory_done <= 1'b0;
      memory_refused <= 1'b0;
      memory_rdata <= '0;
      unit_wait <= 1'b0;
      jacobi_wait <= 2'd0;
      window_cov_request <= 1'b0;
      window_basis_request <= 1'b0;
      window_rb_request <= 1'b0;
      jacobi_window_enable <= 1'b0;
    end else begin
      window_cov_request <= 1'b0;
      window_basis_request <= 1'b0;
      window_rb_request <= 1'b0;
      jacobi_window_enable <= 1'b0;
      if (memory_start_command) begin
        memory_done <= 1'b0;
        memory_refused <= 1'b0;
        if (!rst_n) begin
          memory_done <= 1'b1;
          memory_refused <= 1'b1;
        end else if (memory_select_q < MEMORY_JACOBI) begin
          window_cov_request <= 1'b1;
          unit_wait <= 1'b1;
        end else if (memory_select_q < MEMORY_BASIS) begin
          if (status_jacobi_busy) begin
            memory_done <= 1'b1;
            memory_refused <= 1'b1;
          end else begin
            jacobi_window_enable <= 1'b1;
            jacobi_wait <= 2'd3;
          end
        end else if (memory_select_q < MEMORY_RB) begin
          window_basis_request <= 1'b1;
          unit_wait <= 1'b1;
        end else if (memory_select_q == MEMORY_RB) begin
          window_rb_request <= 1'b1;
          unit_wait <= 1'b1;
        end else begin
          memory_done <= 1'b1;
          memory_refused <= 1'b1;
        end
      end else if (!rst_n && (unit_wait || jacobi_wait != 2'd0)) begin
        unit_wait <= 1'b0;
        jacobi_wait <= 2'd0;
        memory_done <= 1'b1;
        memory_refused <= 1'b1;
      end else if (unit_wait && unit_ack) begin
        unit_wait <= 1'b0;
        memory_done <= 1'b1;
        memory_refused <= unit_refused;
        if (!unit_refused && !memory_write_q) begin
          memory_rdata <= unit_rdata;
        end
      end else if (jacobi_wait != 2'd0) begin
        jacobi_wait <= jacobi_wait - 2'd1;
        if (jacobi_wait == 2'd1) begin
          memory_done <= 1'b1;
          if (!memory_write_q) begin
            memory_rdata <= {64'd0, jacobi_window_rdata};
          end
        end
      end
    end
  end

  always_comb begin
    window_select = 4'd0;
    if (memory_select_q < MEMORY_JACOBI) begin
      window_select = memory_select_q[3:0];
    end else if (memory_select_q >= MEMORY_BASIS) begin
      window_select = 4'(memory_select_q - MEMORY_BASIS);
    end
  end

  assign window_write = memory_write_q;
  assign window_address = memory_address_q;
  assign window_wdata = memory_wdata_q;
  assign jacobi_window_write = memory_write_q;
  assign jacobi_window_bank = 3'(memory_select_q - MEMORY_JACOBI);
  assign jacobi_window_address = memory_address_q[6:0];
  assign jacobi_window_wdata = memory_wdata_q[63:0];

  // ==========================================================================
  // AXI4-Lite read channel (clk_cfg)
  // ==========================================================================

  logic        read_address_held;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_value_held;
  logic [21:0] status_word;

  assign s_axil_arready = cfg_running && !read_address_held && !s_axil_rvalid;
  assign s_axil_rresp = 2'b00;
  assign status_word = {!rst_n, status_active_pair, status_swap_pending, status_cov_busy, status_jacobi_busy, status_symbol, status_expected, status_present};

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID: read_value = 32'h46484301;
      WORD_CTRL: read_value = {28'd0, ctrl_q};
      WORD_CARRIER: read_value = {7'd0, subband_prbs_q, 7'd0, prbs_q};
      WORD_SCALE: read_value = {28'd0, out_shift_q};
      WORD_COV: read_value = {21'd0, decimation_q, 4'd0, cov_shift_q};
      WORD_LOCK: read_value = {20'd0, timeout_q};
      WORD_JACOBI: read_value = {20'd0, sweeps_q, subbands_q};
      WORD_STATUS: read_value = {10'd0, status_word};
      WORD_IRQ_STATUS: read_value = {25'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {25'd0, irq_enable_q};
      WORD_DROP: read_value = {16'd0, drop_count};
      WORD_TAP_SKIP: read_value = {16'd0, tap_skip_count};
      WORD_LATE: read_value = {16'd0, late_count};
      WORD_MISMATCH: read_value = {16'd0, mismatch_count};
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017:
        read_value = {align_count[read_word[2:0]], overflow_count[read_word[2:0]]};
      WORD_MEM_SEL: read_value = {27'd0, memory_select_q};
      WORD_MEM_ADDR: read_value = {24'd0, memory_address_q};
      10'h042: read_value = memory_wdata_q[31:0];
      10'h043: read_value = memory_wdata_q[63:32];
      10'h044: read_value = memory_wdata_q[95:64];
      10'h045: read_value = memory_wdata_q[127:96];
      10'h046: read_value = memory_rdata[31:0];
      10'h047: read_value = memory_rdata[63:32];
      10'h048: read_value = memory_rdata[95:64];
      10'h049: read_value = memory_rdata[127:96];
      WORD_MEM_CMD: read_value = {30'd0, memory_refused, memory_wait};
      default: read_value = 32'd0;
    endcase
  end

  // Core-side values that clk_cfg registers read are held in registers that
  // change only on core edges where clk_cfg falls. A clk_cfg register thus
  // never meets a change of its input at its own edge, and takes the value
  // of the core edge before, in simulation as in the chip.
  always_ff @(posedge core_clock) begin
    if (!cfg_reset_n) begin
      memory_done_held <= 1'b0;
      irq_status_held <= '0;
    end else if (phase_mark) begin
      memory_done_held <= memory_done;
      irq_status_held <= irq_status;
    end
    if (phase_mark) begin
      read_value_held <= read_value;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (!cfg_reset_n) begin
      read_address_held <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_held <= 1'b1;
      end
      if (read_address_held) begin
        read_address_held <= 1'b0;
        rvalid_q <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[11:2];
    end
    if (read_address_held) begin
      s_axil_rdata <= read_value_held;
    end
  end

endmodule
