// ============================================================================
// top_seq.sv
// Lockstep sequencer, weight loads and broadcast chain
// ============================================================================

module top_seq
  import fhc_pkg::*;
(
  input  logic              clk,
  input  logic [7:0]        stage_rst_n,

  input  logic              ctrl_enable,
  input  logic              ctrl_cov_enable,
  input  logic [8:0]        carrier_prbs,
  input  logic [8:0]        carrier_subband_prbs,
  input  logic [2:0]        cov_decimation,
  input  logic [11:0]       lock_timeout,
  input  logic              swap_request,
  input  logic              sym_strobe,
  input  logic [7:0]        port_rst_n,

  input  logic [7:0]        st_new,
  input  logic [7:0]        st_sof,
  input  logic [7:0]        st_ovf,
  input  logic [7:0]        st_align,

  output logic [7:0]        bc_start,
  output logic [7:0]        bc_drop,
  output logic [7:0]        bc_swap,
  output logic [7:0]        bc_tap,
  output logic [7:0]        bc_wvalid,
  output logic [7:0][3:0]   bc_waddr,
  output logic [7:0][47:0]  bc_wdata,

  output logic              re_issue,
  output logic              re_first,
  output logic [7:0]        re_symbol,
  output logic              tap_event,
  output logic [2:0]        tap_subband,
  output logic              pipe_active,

  input  logic              jacobi_busy,
  input  logic              bas_wr_en,
  input  logic [7:0]        bas_wr_row,
  input  logic [95:0]       bas_wr_a,
  input  logic [95:0]       bas_wr_b,
  output logic              bas_wr_stall,

  input  logic              window_request,
  input  logic              window_write,
  input  logic [1:0]        window_select,
  input  logic [7:0]        window_address,
  input  logic [127:0]      window_wdata,
  output logic              window_ack,
  output logic              window_refused,
  output logic [127:0]      window_rdata,

  output logic [7:0]        status_present,
  output logic [7:0]        status_expected,
  output logic              status_symbol,
  output logic              status_swap_pending,
  output logic              status_active_pair,
  output logic [7:0]        late_event,
  output logic [7:0]        mismatch_event,
  output logic [7:0]        overflow_event,
  output logic [7:0]        align_event
);

  localparam logic [1:0] ABSENT   = 2'd0;
  localparam logic [1:0] EXPECTED = 2'd1;
  localparam logic [1:0] PRESENT  = 2'd2;

  localparam int          INTERVAL_BITS = $clog2(RE_CYCLES + 1);
  localparam logic [INTERVAL_BITS-1:0] INTERVAL = INTERVAL_BITS'(RE_CYCLES);

  // The sums of the last RE leave the east end of the sum chain well within
  // this many cycles of its start, so top_bfp keeps its clock until then.
  localparam logic [5:0]  DRAIN_CYCLES = 6'd48;

  logic rst_n;

  assign rst_n = stage_rst_n[0];

  // CTRL.enable comes from the config unit across the die, so each unit that
  // reads it takes it on the core clock first. The sequencer and the RB
  // buffer each see it one core cycle after the marked cycle.
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ctrl_enable;
    end
  end

  // ==========================================================================
  // Reports
  // ==========================================================================

  logic [7:0] new_q;
  logic [7:0] sof_q;
  logic [7:0] ovf_q;
  logic [7:0] align_q;
  logic [7:0] port_sync_n;
  logic [7:0] port_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q <= '0;
      sof_q <= '0;
      ovf_q <= '0;
      align_q <= '0;
    end else begin
      new_q <= st_new;
      sof_q <= st_sof;
      ovf_q <= st_ovf;
      align_q <= st_align;
    end
  end

  // A port reset empties the partition FIFO, so the report queue of that
  // port is emptied with it and stays empty while the reset lasts.
  cell_sync #(.WIDTH(8)) u_port_reset_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (port_sync_n)
  );

  assign port_in_reset = ~port_sync_n;
  assign overflow_event = ovf_q;
  assign align_event = align_q;

  // ==========================================================================
  // Report queues
  // ==========================================================================

  logic [15:0] queue_flag [8];
  logic [4:0]  queue_write [8];
  logic [4:0]  queue_read [8];
  logic [7:0]  available;
  logic [7:0]  head_sof;
  logic [7:0]  pop;

  for (genvar port = 0; port < 8; port++) begin : g_queue
    logic       head_flag;
    logic [4:0] read_next;
    logic       flag_after;

    assign available[port] = queue_write[port] != queue_read[port];
    assign head_sof[port] = head_flag;

    // The flag at the head of the queue is held in a register, so the
    // lockstep does not wait for a 16-way read. It is exact whenever the
    // queue holds an entry, and only then is it used.
    assign read_next = queue_read[port] + 5'd1;
    assign flag_after = new_q[port] && queue_write[port] == read_next ? sof_q[port] : queue_flag[port][read_next[3:0]];

    always_ff @(posedge clk) begin
      if (pop[port]) begin
        head_flag <= flag_after;
      end else if (new_q[port] && queue_write[port] == queue_read[port]) begin
        head_flag <= sof_q[port];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || port_in_reset[port]) begin
        queue_write[port] <= '0;
        queue_read[port] <= '0;
      end else begin
        if (new_q[port]) begin
          queue_write[port] <= queue_write[port] + 5'd1;
        end
        if (pop[port]) begin
          queue_read[port] <= queue_read[port] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (new_q[port]) begin
        queue_flag[port][queue_write[port][3:0]] <= sof_q[port];
      end
    end
  end

  // ==========================================================================
  // Lockstep
  // ==========================================================================

  logic [1:0]  port_state [8];
  logic [7:0]  kill;
  logic [7:0]  member;
  logic [7:0]  waiting;
  logic [7:0]  deferred;
  logic [7:0]  present;
  logic [7:0]  flagged;
  logic        any_flagged;
  logic        all_flagged;
  logic        all_available;
  logic        symbol_active;
  logic        interval_ok;
  logic        weights_ok;
  logic        blocked;
  logic        timer_expired;
  logic        symbol_start;
  logic        re_next;
  logic        issue;
  logic [7:0]  issue_start;
  logic [7:0]  mismatch;
  logic [7:0]  late;
  logic [7:0]  left_out;
  logic [7:0]  discard;
  logic [INTERVAL_BITS-1:0] interval_count;
  logic [11:0] timer;
  logic [8:0]  symbol_prbs;
  logic [8:0]  symbol_subband_prbs;

  assign kill = port_in_reset | ovf_q | {8{!enable}};

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      member[port] = port_state[port] != ABSENT && !kill[port];
      waiting[port] = member[port] && !deferred[port];
      present[port] = port_state[port] == PRESENT && !kill[port];
    end
  end

  assign flagged = available & head_sof;
  assign any_flagged = |(waiting & flagged);
  assign all_flagged = &(~waiting | flagged);
  assign all_available = &(~present | available);
  assign interval_ok = interval_count == INTERVAL;

  assign symbol_start = !symbol_active && enable && any_flagged && (all_flagged || timer_expired) && interval_ok && weights_ok;
  assign re_next = symbol_active && interval_ok && weights_ok && all_available;
  assign issue = symbol_start || re_next;
  assign blocked = symbol_active ? (interval_ok && weights_ok && !all_available) : (enable && any_flagged && !all_flagged);

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      issue_start[port] = symbol_start ? (member[port] && flagged[port]) : (re_next && present[port] && !head_sof[port]);
      mismatch[port] = re_next && present[port] && head_sof[port];
      late[port] = symbol_start ? (waiting[port] && !flagged[port])
                                : (symbol_active && ((timer_expired && blocked && present[port] && !available[port])
                                                     || (left_out[port] && port_state[port] == EXPECTED && flagged[port])));
      discard[port] = !port_in_reset[port] && available[port] && (port_state[port] == ABSENT || (port_state[port] == EXPECTED && !head_sof[port]));
    end
  end

  assign pop = issue_start | mismatch | discard;

  // A port that discards a flagged vector, as ABSENT or by a mismatch, is
  // not waited for at the next symbol start when that flag lies nearer to
  // the next start than to the last one. The exemption ends at that start,
  // or after the lesser of LOCK.timeout and the cycles from the last start
  // to the discard. Where no start came since the core reset or since
  // enable was last 0, the first discard of a flagged vector stands for the
  // last start: it is exempt for LOCK.timeout, and the count restarts from
  // it, so a later port's discard of the same symbol is paired with it.
  // While no symbol is active and none is pending, an exempt port whose next
  // flag reaches its head ends every exemption, so that it does not start a
  // symbol alone. An exempt port with a flag at its head is not waited for,
  // but a start takes it (issue_start).
  logic [7:0]  defer_set;
  logic [7:0]  defer_over;
  logic        defer_end;
  logic [11:0] defer_left [8];
  logic [11:0] since_start;
  logic [11:0] defer_limit;

  assign defer_end = !symbol_active && !any_flagged && |(deferred & flagged);
  assign defer_limit = since_start < lock_timeout ? since_start : lock_timeout;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      defer_set[port] = mismatch[port] || (port_state[port] == ABSENT && !port_in_reset[port] && available[port] && head_sof[port]);
      defer_over[port] = defer_left[port] <= 12'd1;
    end
  end

  // A symbol started since the core reset and since enable was last 0
  logic        started;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      started <= 1'b0;
      since_start <= 12'hFFF;
    end else if (symbol_start) begin
      started <= 1'b1;
      since_start <= 12'd1;
    end else if (!started && since_start == 12'hFFF && |defer_set) begin
      since_start <= 12'd1;
    end else if (since_start != 12'hFFF) begin
      since_start <= since_start + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (defer_set[port]) begin
        defer_left[port] <= defer_limit;
      end else if (defer_left[port] != 12'd0) begin
        defer_left[port] <= defer_left[port] - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || symbol_start) begin
      deferred <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (kill[port]) begin
          deferred[port] <= 1'b0;
        end else if (defer_set[port]) begin
          deferred[port] <= 1'b1;
        end else if (defer_end || defer_over[port]) begin
          deferred[port] <= 1'b0;
        end
      end
    end
  end

  // A start that leaves out an exempt port without a flag at its head marks
  // it. If the port's flag reaches its head while the symbol runs, within
  // LOCK.timeout cycles of the start and before half the greater of the
  // last two start spacings has passed, that flag belonged to the start: the
  // port is late and discards the symbol rather than holding its flag. A
  // later flag lies nearer to the next start. The greater spacing is taken
  // because a start that does not wait for an exempt lagging port comes
  // early by that port's lag. The spacing counts from the first discard
  // where that stood for the last start. Where the count has saturated
  // (no start or discard in 4095 cycles), LOCK.timeout alone rules.
  logic        window_over;
  logic [11:0] half_gap;
  logic [11:0] last_gap;
  logic [11:0] wide_gap;

  assign wide_gap = since_start > last_gap ? since_start : last_gap;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      last_gap <= '0;
    end else if (symbol_start) begin
      last_gap <= since_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_gap <= 12'hFFF;
    end else if (symbol_start) begin
      half_gap <= since_start == 12'hFFF ? 12'hFFF : {1'b0, wide_gap[11:1]};
    end
  end

  assign window_over = since_start >= lock_timeout || since_start >= half_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_out <= '0;
    end else if (symbol_start) begin
      left_out <= deferred & member & ~flagged;
    end else if (!symbol_active || window_over) begin
      left_out <= '0;
    end else begin
      left_out <= left_out & ~late & ~kill;
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n || kill[port]) begin
        port_state[port] <= ABSENT;
      end else begin
        case (port_state[port])
          ABSENT: begin
            if (available[port] && head_sof[port]) begin
              port_state[port] <= EXPECTED;
            end
          end
          EXPECTED: begin
            if (issue_start[port]) begin
              port_state[port] <= PRESENT;
            end else if (late[port]) begin
              port_state[port] <= ABSENT;
            end
          end
          default: begin
            if (mismatch[port]) begin
              port_state[port] <= EXPECTED;
            end else if (late[port]) begin
              port_state[port] <= ABSENT;
            end
          end
        endcase
      end
    end

    assign status_present[port] = port_state[port] == PRESENT;
    assign status_expected[port] = port_state[port] == EXPECTED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_event <= '0;
      mismatch_event <= '0;
    end else begin
      late_event <= late;
      mismatch_event <= mismatch;
    end
  end

  // The time-out compare is made a cycle ahead for both next values of the
  // timer, so the lockstep decision only selects a registered result. A new
  // LOCK.timeout therefore applies from the cycle after it is written.
  logic [11:0] timer_step;
  logic        expired_at_zero;
  logic        expired_at_step;

  assign timer_step = timer == 12'hFFF ? timer : timer + 12'd1;
  assign expired_at_zero = lock_timeout == 12'd0;
  assign expired_at_step = timer_step >= lock_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= INTERVAL;
      timer <= '0;
      timer_expired <= expired_at_zero;
    end else begin
      if (issue) begin
        interval_count <= INTERVAL_BITS'(1);
      end else if (!interval_ok) begin
        interval_count <= interval_count + INTERVAL_BITS'(1);
      end
      if (!blocked || issue) begin
        timer <= '0;
        timer_expired <= expired_at_zero;
      end else begin
        timer <= timer_step;
        timer_expired <= expired_at_step;
      end
    end
  end

  // ==========================================================================
  // RE, PRB and subband position
  // ==========================================================================

  logic [3:0]  re_in_prb;
  logic [8:0]  prb;
  logic [8:0]  prb_in_subband;
  logic [2:0]  subband;
  logic        subband_first;
  logic [11:0] re_index;
  logic        last_re;
  logic        swap_now;
  logic        tap_now;
  logic        last_subband;
  logic [11:0] tap_mask;
  logic [9:0]  prb_end;
  logic [5:0]  drain;

  // CARRIER is taken between symbols and held while a symbol runs, so that a
  // write during a symbol applies from the next symbol start. The start
  // cycle itself keeps the value that its decisions read.
  always_ff @(posedge clk) begin
    if (!symbol_active && !issue) begin
      symbol_prbs <= carrier_prbs;
      symbol_subband_prbs <= carrier_subband_prbs;
    end
  end

  assign last_re = re_in_prb == 4'd11 && ({1'b0, prb} + 10'd1 >= {1'b0, symbol_prbs});
  assign swap_now = re_in_prb == 4'd0 && subband_first;
  assign prb_end = {1'b0, prb} + {1'b0, symbol_subband_prbs};
  assign last_subband = subband == 3'd7 || prb_end >= {1'b0, symbol_prbs};

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      tap_mask[bit_index] = bit_index < 6 + int'(cov_decimation);
    end
  end

  assign tap_now = ctrl_cov_enable && (re_index & tap_mask) == 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      re_in_prb <= '0;
      prb <= '0;
      prb_in_subband <= '0;
      subband <= '0;
      subband_first <= 1'b1;
      re_index <= '0;
      drain <= '0;
    end else begin
      if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
      if (issue) begin
        symbol_active <= 1'b1;
        re_index <= re_index + 12'd1;
        if (re_in_prb == 4'd11) begin
          re_in_prb <= '0;
          prb <= prb + 9'd1;
          subband_first <= 1'b0;
          if (prb_in_subband + 9'd1 == symbol_subband_prbs && subband != 3'd7) begin
            prb_in_subband <= '0;
            subband <= subband + 3'd1;
            subband_first <= 1'b1;
          end else begin
            prb_in_subband <= prb_in_subband + 9'd1;
          end
        end else begin
          re_in_prb <= re_in_prb + 4'd1;
        end
        if (last_re) begin
          symbol_active <= 1'b0;
          re_in_prb <= '0;
          prb <= '0;
          prb_in_subband <= '0;
          subband <= '0;
          subband_first <= 1'b1;
          re_index <= '0;
          drain <= DRAIN_CYCLES;
        end
      end
    end
  end

  assign status_symbol = symbol_active;

  // ==========================================================================
  // Symbol number
  // ==========================================================================

  logic       strobe_q;
  logic [7:0] next_symbol;
  logic [7:0] start_symbol;

  assign start_symbol = strobe_q ? 8'd0 : next_symbol;

  // The number after next is kept in a register too, so a symbol start only
  // selects between registered values. It follows next_symbol one cycle
  // late without waiting for the start decision. Symbol starts are at least
  // one RE interval apart, so it has caught up before the next start.
  logic [7:0] symbol_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      next_symbol <= '0;
      symbol_after <= 8'd1;
    end else begin
      strobe_q <= sym_strobe;
      symbol_after <= strobe_q ? 8'd1 : next_symbol + 8'd1;
      if (symbol_start) begin
        next_symbol <= strobe_q ? 8'd1 : symbol_after;
      end else if (strobe_q) begin
        next_symbol <= '0;
      end
    end
  end

  // The RE start reaches broadcast stage 0 through the head register of the
  // broadcast chain, so its notice to top_sum is delayed by the same cycle
  logic       issue_q;
  logic       first_q;
  logic [7:0] symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      first_q <= 1'b0;
      symbol_q <= '0;
      re_issue <= 1'b0;
      re_first <= 1'b0;
      re_symbol <= '0;
    end else begin
      issue_q <= issue;
      first_q <= symbol_start;
      if (symbol_start) begin
        symbol_q <= start_symbol;
      end
      re_issue <= issue_q;
      re_first <= first_q;
      re_symbol <= symbol_q;
    end
  end

  // ==========================================================================
  // Basis pair and weight loads
  // ==========================================================================

  logic         active_pair;
  logic         swap_pending;
  logic         load_active;
  logic [2:0]   load_subband;
  logic [6:0]   load_beat;
  logic         load_read;
  logic         load_start;
  logic [2:0]   load_start_subband;
  logic         load_zero;
  logic         shadow_valid;
  logic [2:0]   shadow_subband;
  logic         stale;
  logic         read_valid;
  logic [4:0]   read_row;
  logic [1:0]   read_pair;
  logic         read_last;
  logic [127:0] basis_rdata [4];
  logic [95:0]  active_a_rdata;
  logic [95:0]  active_b_rdata;

  logic         pass_in_subband;
  logic         bas_wr_accept;
  logic         window_pending;
  logic         window_execute;
  logic         window_allowed;
  logic         window_on_active;
  logic         jacobi_write_valid;
  logic [7:0]   jacobi_write_row;
  logic [95:0]  jacobi_write_a;
  logic [95:0]  jacobi_write_b;

  assign weights_ok = !swap_now || (shadow_valid && shadow_subband == subband && !stale && !load_active);

  // Load of the next subband after each swap, and of subband 0 between
  // symbols when the partitions do not hold it or the basis changed.
  assign load_zero = !symbol_active && !load_active && !read_valid && !issue && (!shadow_valid || shadow_subband != 3'd0 || stale || (swap_pending && !enable));
  assign load_start = (issue && swap_now) || load_zero;
  assign load_start_subband = load_zero ? 3'd0 : (last_subband ? 3'd0 : subband + 3'd1);
  assign window_on_active = window_select[1] == active_pair;
  assign load_read = load_active && !(window_execute && window_allowed && window_on_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_pair <= 1'b0;
      swap_pending <= 1'b0;
      load_active <= 1'b0;
      load_subband <= '0;
      load_beat <= '0;
      shadow_valid <= 1'b0;
      shadow_subband <= '0;
      stale <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      swap_pending <= swap_pending || swap_request;
      if (issue && swap_now) begin
        shadow_valid <= 1'b0;
      end
      if (load_start) begin
        load_active <= 1'b1;
        load_subband <= load_start_subband;
        load_beat <= '0;
        shadow_valid <= 1'b0;
        if (load_start_subband == 3'd0) begin
          stale <= 1'b0;
          if (swap_pending && !pass_in_subband) begin
            active_pair <= !active_pair;
            swap_pending <= swap_request;
          end
        end
      end else if (load_read) begin
        load_beat <= load_beat + 7'd1;
        if (load_beat == 7'd127) begin
          load_active <= 1'b0;
        end
      end
      read_valid <= load_read;
      read_last <= load_read && load_beat == 7'd127;
      if (read_last) begin
        shadow_valid <= 1'b1;
        shadow_subband <= load_subband;
      end
      if (window_execute && window_allowed && window_write && window_on_active) begin
        stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_row <= load_beat[6:2];
    read_pair <= load_beat[1:0];
  end

  // A swap takes effect only between two subbands of a Jacobi pass, so that
  // the 32 rows of each subband land in one pair. While a swap is pending,
  // the pass finishes the subband it is in, and the first row of its next
  // subband waits until the swap has taken effect.
  assign bas_wr_stall = swap_pending && !pass_in_subband;
  assign bas_wr_accept = bas_wr_en && !bas_wr_stall;

  always_ff @(posedge clk) begin
    if (!rst_n || !jacobi_busy) begin
      pass_in_subband <= 1'b0;
    end else if (bas_wr_accept) begin
      pass_in_subband <= bas_wr_row[4:0] != 5'd31;
    end
  end

  assign status_swap_pending = swap_pending;
  assign status_active_pair = active_pair;

  // ==========================================================================
  // Basis SRAMs
  // ==========================================================================

  logic [3:0]   basis_ce;
  logic [3:0]   basis_we;
  logic [7:0]   basis_addr [4];
  logic [127:0] basis_wdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jacobi_write_valid <= 1'b0;
    end else begin
      jacobi_write_valid <= bas_wr_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (bas_wr_accept) begin
      jacobi_write_row <= bas_wr_row;
      jacobi_write_a <= bas_wr_a;
      jacobi_write_b <= bas_wr_b;
    end
  end

  // Macro m is A (m even) or B (m odd) of pair m / 2
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      basis_ce[macro] = 1'b0;
      basis_we[macro] = 1'b0;
      basis_addr[macro] = {load_subband, load_beat[6:2]};
      basis_wdata[macro] = window_wdata;
      if (window_execute && window_allowed && window_select == 2'(macro)) begin
        basis_ce[macro] = 1'b1;
        basis_we[macro] = window_write;
        basis_addr[macro] = window_address;
      end else if (jacobi_write_valid && (macro / 2) != int'(active_pair)) begin
        basis_ce[macro] = 1'b1;
        basis_we[macro] = 1'b1;
        basis_addr[macro] = jacobi_write_row;
        basis_wdata[macro] = {32'd0, (macro % 2 == 0) ? jacobi_write_a : jacobi_write_b};
      end else if (load_read && (macro / 2) == int'(active_pair)) begin
        basis_ce[macro] = 1'b1;
      end
    end
  end

  sram_sp_256x128 u_basis_a0 (
    .clk   (clk),
    .ce    (basis_ce[0]),
    .we    (basis_we[0]),
    .addr  (basis_addr[0]),
    .wdata (basis_wdata[0]),
    .rdata (basis_rdata[0])
  );

  sram_sp_256x128 u_basis_b0 (
    .clk   (clk),
    .ce    (basis_ce[1]),
    .we    (basis_we[1]),
    .addr  (basis_addr[1]),
    .wdata (basis_wdata[1]),
    .rdata (basis_rdata[1])
  );

  sram_sp_256x128 u_basis_a1 (
    .clk   (clk),
    .ce    (basis_ce[2]),
    .we    (basis_we[2]),
    .addr  (basis_addr[2]),
    .wdata (basis_wdata[2]),
    .rdata (basis_rdata[2])
  );

  sram_sp_256x128 u_basis_b1 (
    .clk   (clk),
    .ce    (basis_ce[3]),
    .we    (basis_we[3]),
    .addr  (basis_addr[3]),
    .wdata (basis_wdata[3]),
    .rdata (basis_rdata[3])
  );

  assign active_a_rdata = active_pair ? basis_rdata[2][95:0] : basis_rdata[0][95:0];
  assign active_b_rdata = active_pair ? basis_rdata[3][95:0] : basis_rdata[1][95:0];

  // ==========================================================================
  // Memory window
  // ==========================================================================

  logic       window_read_return;
  logic [1:0] window_read_macro;

  assign window_execute = window_pending && !jacobi_write_valid;
  assign window_allowed = (window_select[1] != active_pair) ? !jacobi_busy : (!enable && !symbol_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_read_return <= 1'b0;
      window_ack <= 1'b0;
      window_refused <= 1'b0;
    end else begin
      window_ack <= 1'b0;
      window_read_return <= 1'b0;
      if (window_request) begin
        window_pending <= 1'b1;
      end else if (window_execute) begin
        window_pending <= 1'b0;
        window_ack <= !window_allowed || window_write;
        window_refused <= !window_allowed;
        window_read_return <= window_allowed && !window_write;
      end
      if (window_read_return) begin
        window_ack <= 1'b1;
        window_refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_execute) begin
      window_read_macro <= window_select;
    end
    if (window_read_return) begin
      window_rdata <= basis_rdata[window_read_macro];
    end
  end

  // ==========================================================================
  // Broadcast chain
  // ==========================================================================

  logic [7:0]  issue_drop;
  logic [7:0]  issue_swap;
  logic [7:0]  issue_tap;
  logic [7:0]  issue_wvalid;
  logic [3:0]  issue_waddr;
  logic [47:0] issue_wdata;
  logic [3:0]  tap_chain [4];
  logic [7:0]  active_chain;

  assign issue_drop = mismatch | discard;
  assign issue_swap = issue_start & {8{swap_now}};
  assign issue_tap = issue_start & {8{tap_now}};

  // Row r of a load goes to partition r / 4, antenna r % 4
  always_comb begin
    issue_wvalid = '0;
    issue_wvalid[read_row[4:2]] = read_valid;
    issue_waddr = {read_row[1:0], read_pair};
    case (read_pair)
      2'd0: issue_wdata = active_a_rdata[47:0];
      2'd1: issue_wdata = active_a_rdata[95:48];
      2'd2: issue_wdata = active_b_rdata[47:0];
      default: issue_wdata = active_b_rdata[95:48];
    endcase
  end

  // Broadcast head. The issue decision is registered once before stage 0:
  // the symbol-start decision and its fan-out to the first stage did not fit
  // one cycle at the west end (run record "Top placement: lockstep and
  // windows"). The tap notice, the activity flag and the RE notice to
  // top_sum are delayed by the same cycle.
  logic [7:0]  head_start;
  logic [7:0]  head_drop;
  logic [7:0]  head_swap;
  logic [7:0]  head_tap;
  logic [7:0]  head_wvalid;
  logic [3:0]  head_waddr;
  logic [47:0] head_wdata;
  logic [3:0]  head_tap_notice;
  logic        head_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_start <= '0;
      head_drop <= '0;
      head_swap <= '0;
      head_tap <= '0;
      head_wvalid <= '0;
      head_tap_notice <= '0;
      head_active <= 1'b0;
    end else begin
      head_start <= issue_start;
      head_drop <= issue_drop;
      head_swap <= issue_swap;
      head_tap <= issue_tap;
      head_wvalid <= issue_wvalid;
      head_tap_notice <= {subband, issue && tap_now};
      head_active <= symbol_active || issue || drain != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    head_waddr <= issue_waddr;
    head_wdata <= issue_wdata;
  end

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    localparam int COUNT = 8 - stage;

    logic [COUNT-1:0] start_q;
    logic [COUNT-1:0] drop_q;
    logic [COUNT-1:0] swap_q;
    logic [COUNT-1:0] tap_q;
    logic [COUNT-1:0] wvalid_q;
    logic [3:0]       waddr_q;
    logic [47:0]      wdata_q;
    logic [COUNT-1:0] start_d;
    logic [COUNT-1:0] drop_d;
    logic [COUNT-1:0] swap_d;
    logic [COUNT-1:0] tap_d;
    logic [COUNT-1:0] wvalid_d;
    logic [3:0]       waddr_d;
    logic [47:0]      wdata_d;

    if (stage == 0) begin : g_head
      assign start_d = head_start;
      assign drop_d = head_drop;
      assign swap_d = head_swap;
      assign tap_d = head_tap;
      assign wvalid_d = head_wvalid;
      assign waddr_d = head_waddr;
      assign wdata_d = head_wdata;
    end else begin : g_link
      assign start_d = g_stage[stage-1].start_q[COUNT:1];
      assign drop_d = g_stage[stage-1].drop_q[COUNT:1];
      assign swap_d = g_stage[stage-1].swap_q[COUNT:1];
      assign tap_d = g_stage[stage-1].tap_q[COUNT:1];
      assign wvalid_d = g_stage[stage-1].wvalid_q[COUNT:1];
      assign waddr_d = g_stage[stage-1].waddr_q;
      assign wdata_d = g_stage[stage-1].wdata_q;
    end

    always_ff @(posedge clk) begin
      if (!stage_rst_n[stage]) begin
        start_q <= '0;
        drop_q <= '0;
        swap_q <= '0;
        tap_q <= '0;
        wvalid_q <= '0;
      end else begin
        start_q <= start_d;
        drop_q <= drop_d;
        swap_q <= swap_d;
        tap_q <= tap_d;
        wvalid_q <= wvalid_d;
      end
    end

    always_ff @(posedge clk) begin
      waddr_q <= waddr_d;
      wdata_q <= wdata_d;
    end

    assign bc_start[stage] = start_q[0];
    assign bc_drop[stage] = drop_q[0];
    assign bc_swap[stage] = swap_q[0];
    assign bc_tap[stage] = tap_q[0];
    assign bc_wvalid[stage] = wvalid_q[0];
    assign bc_waddr[stage] = waddr_q;
    assign bc_wdata[stage] = wdata_q;
  end

  // Tap notice for top_cov, which sits above partition 3
  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 4; stage++) begin
      if (!stage_rst_n[stage]) begin
        tap_chain[stage] <= '0;
      end else if (stage == 0) begin
        tap_chain[stage] <= head_tap_notice;
      end else begin
        tap_chain[stage] <= tap_chain[stage-1];
      end
    end
  end

  assign tap_event = tap_chain[3][0];
  assign tap_subband = tap_chain[3][3:1];

  // Symbol activity for top_bfp at the east end
  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 8; stage++) begin
      if (!stage_rst_n[stage]) begin
        active_chain[stage] <= 1'b0;
      end else if (stage == 0) begin
        active_chain[stage] <= head_active;
      end else begin
        active_chain[stage] <= active_chain[stage-1];
      end
    end
  end

  assign pipe_active = active_chain[7];

endmodule
