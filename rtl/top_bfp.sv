// ============================================================================
// top_bfp.sv
// Block floating point coder and AXI4-Stream master
// ============================================================================

module top_bfp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   out_shift,
  input  logic         ctrl_enable,
  input  logic         pipe_active,

  input  logic         sum_valid,
  input  logic [2:0]   sum_stream,
  input  logic         sum_first,
  input  logic [7:0]   sum_symbol,
  input  logic [26:0]  sum_i,
  input  logic [26:0]  sum_q,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,
  output logic [1:0]   m_axis_tuser,

  output logic         drop_event,

  input  logic         window_request,
  input  logic         window_write,
  input  logic [6:0]   window_address,
  input  logic [63:0]  window_wdata,
  output logic         window_ack,
  output logic         window_refused,
  output logic [63:0]  window_rdata
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic gate_enable;
  logic busy;
  logic window_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= pipe_active || sum_valid || busy || window_pending || window_request;
    end
  end

  cell_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Scale and saturate
  // ==========================================================================

  function automatic logic [16:0] saturate(input logic [26:0] value, input logic [3:0] shift);
    logic [26:0] shifted;
    shifted = $signed(value) >>> shift;
    if ($signed(shifted) > 27'sd32767) begin
      return {1'b1, 16'h7FFF};
    end else if ($signed(shifted) < -27'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  logic [16:0] scaled_i;
  logic [16:0] scaled_q;
  logic        value_valid;
  logic [2:0]  value_stream;
  logic        value_first;
  logic [7:0]  value_symbol;
  logic [15:0] value_i;
  logic [15:0] value_q;
  logic        value_saturated;

  // The shift is a config register across the die, taken here first
  logic [3:0] out_shift_q;

  always_ff @(posedge clk) begin
    out_shift_q <= out_shift;
  end

  assign scaled_i = saturate(sum_i, out_shift_q);
  assign scaled_q = saturate(sum_q, out_shift_q);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
    end else begin
      value_valid <= sum_valid;
      value_first <= sum_valid && sum_first;
    end
  end

  always_ff @(posedge gclk) begin
    value_stream <= sum_stream;
    value_symbol <= sum_symbol;
    value_i <= scaled_i[15:0];
    value_q <= scaled_q[15:0];
    value_saturated <= scaled_i[16] || scaled_q[16];
  end

  // ==========================================================================
  // Position in the symbol
  // ==========================================================================

  logic [3:0] position_re;
  logic [8:0] position_prb;
  logic [3:0] current_re;
  logic [8:0] current_prb;

  assign current_re = value_first ? 4'd0 : position_re;
  assign current_prb = value_first ? 9'd0 : position_prb;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      position_re <= '0;
      position_prb <= '0;
    end else if (value_valid) begin
      if (value_first) begin
        position_re <= '0;
        position_prb <= '0;
      end else if (value_stream == 3'd7) begin
        if (position_re == 4'd11) begin
          position_re <= '0;
          position_prb <= position_prb + 9'd1;
        end else begin
          position_re <= position_re + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Storage and drops
  // ==========================================================================

  logic        prb_start;
  logic        late_start;
  logic        next_half;
  logic        prb_half;
  logic        prb_dropped;
  logic [1:0]  half_busy;
  logic        late_busy;
  logic        dropping;
  logic        store;
  logic        store_half;
  logic [6:0]  magnitude;
  logic [6:0]  exponent_bits [8];
  logic [7:0]  saturated;
  logic [31:0] late_value [8][4];
  logic [2:0]  exponent [8];
  logic [7:0]  record_saturated;
  logic [7:0]  ready;

  logic        context_valid;
  logic        context_half;
  logic [8:0]  context_prb;
  logic [7:0]  context_symbol;
  logic        context_first;

  logic        free_half;
  logic        free_late;

  assign prb_start = value_valid && current_re == 4'd0 && value_stream == 3'd0;
  assign late_start = value_valid && current_re == 4'd8 && value_stream == 3'd0;

  always_comb begin
    dropping = prb_dropped;
    if (prb_start) begin
      dropping = half_busy[next_half];
    end else if (late_start) begin
      dropping = prb_dropped || late_busy;
    end
  end

  assign store = value_valid && !dropping;
  assign store_half = prb_start ? next_half : prb_half;
  // Bits 14:8 of the one's complement of a negative value, or of a positive
  // one, give the exponent that the value alone would need
  assign magnitude = (value_i[14:8] ^ {7{value_i[15]}}) | (value_q[14:8] ^ {7{value_q[15]}});

  function automatic logic [2:0] exponent_of(input logic [6:0] bits);
    logic [2:0] result;
    result = 3'd0;
    for (int index = 0; index < 7; index++) begin
      if (bits[index]) begin
        result = 3'(index + 1);
      end
    end
    return result;
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      prb_half <= 1'b0;
      prb_dropped <= 1'b0;
      half_busy <= '0;
      late_busy <= 1'b0;
      drop_event <= 1'b0;
      context_valid <= 1'b0;
      ready <= '0;
    end else begin
      drop_event <= 1'b0;
      if (prb_start) begin
        next_half <= !next_half;
        prb_half <= next_half;
        prb_dropped <= dropping;
        if (dropping) begin
          drop_event <= 1'b1;
        end else begin
          half_busy[next_half] <= 1'b1;
        end
      end
      if (late_start) begin
        prb_dropped <= dropping;
        if (dropping && !prb_dropped) begin
          drop_event <= 1'b1;
          half_busy[prb_half] <= 1'b0;
        end else if (!dropping) begin
          late_busy <= 1'b1;
          context_valid <= 1'b1;
          ready <= '0;
        end
      end
      if (store && current_re == 4'd11) begin
        ready[value_stream] <= 1'b1;
      end
      if (free_half) begin
        half_busy[context_half] <= 1'b0;
      end
      if (free_late) begin
        late_busy <= 1'b0;
        context_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (late_start && !dropping) begin
      context_half <= prb_half;
      context_prb <= current_prb;
      context_symbol <= value_symbol;
      context_first <= current_prb == 9'd0;
    end
    if (value_valid) begin
      if (current_re == 4'd0) begin
        exponent_bits[value_stream] <= magnitude;
        saturated[value_stream] <= value_saturated;
      end else begin
        exponent_bits[value_stream] <= exponent_bits[value_stream] | magnitude;
        saturated[value_stream] <= saturated[value_stream] || value_saturated;
      end
    end
    if (store && current_re >= 4'd8) begin
      late_value[value_stream][current_re[1:0]] <= {value_q, value_i};
    end
    if (store && current_re == 4'd11) begin
      exponent[value_stream] <= exponent_of(exponent_bits[value_stream] | magnitude);
      record_saturated[value_stream] <= saturated[value_stream] || value_saturated;
    end
  end

  // ==========================================================================
  // RB buffer
  // ==========================================================================

  logic        rb_write;
  logic [6:0]  rb_waddr;
  logic [63:0] rb_wmask;
  logic [63:0] rb_wdata;
  logic        rb_read;
  logic [6:0]  rb_raddr;
  logic [63:0] rb_rdata;
  logic        fetch_read;
  logic [6:0]  fetch_address;
  logic        window_execute;
  logic        window_allowed;

  // Word (half, stream, RE / 2) holds two sums, RE parity selecting the half
  assign rb_write = (store && current_re < 4'd8) || (window_execute && window_allowed && window_write);
  assign rb_waddr = (window_execute && window_allowed) ? window_address : {1'b0, store_half, value_stream, current_re[2:1]};
  assign rb_wmask = (window_execute && window_allowed) ? {64{1'b1}} : (current_re[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
  assign rb_wdata = (window_execute && window_allowed) ? window_wdata : {value_q, value_i, value_q, value_i};
  assign rb_read = fetch_read || (window_execute && window_allowed && !window_write);
  assign rb_raddr = (window_execute && window_allowed) ? window_address : fetch_address;

  sram_2c_128x64 u_rb_buffer (
    .clk   (gclk),
    .ren   (rb_read),
    .raddr (rb_raddr),
    .rdata (rb_rdata),
    .wen   (rb_write),
    .waddr (rb_waddr),
    .wmask (rb_wmask),
    .wdata (rb_wdata)
  );

  // ==========================================================================
  // Record fetch
  // ==========================================================================

  // Two buffers hold the RB words of consecutive records, so that the next
  // record is read while the current one is sent.
  logic [2:0]   fetch_record;
  logic [1:0]   fetch_word;
  logic         fetch_active;
  logic         fetch_finished;
  logic         return_valid;
  logic         return_buffer;
  logic [1:0]   return_word;
  logic [255:0] buffer_data [2];
  logic [1:0]   buffer_busy;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_release;

  assign fetch_read = context_valid && !fetch_finished && (fetch_active || !buffer_busy[fetch_record[0]]);
  assign fetch_address = {1'b0, context_half, fetch_record, fetch_word};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_record <= '0;
      fetch_word <= '0;
      fetch_active <= 1'b0;
      fetch_finished <= 1'b0;
      return_valid <= 1'b0;
      buffer_busy <= '0;
      buffer_full <= '0;
    end else begin
      return_valid <= fetch_read;
      if (!context_valid) begin
        fetch_record <= '0;
        fetch_word <= '0;
        fetch_active <= 1'b0;
        fetch_finished <= 1'b0;
      end else if (fetch_read) begin
        fetch_word <= fetch_word + 2'd1;
        fetch_active <= fetch_word != 2'd3;
        if (fetch_word == 2'd0) begin
          buffer_busy[fetch_record[0]] <= 1'b1;
        end
        if (fetch_word == 2'd3) begin
          fetch_record <= fetch_record + 3'd1;
          fetch_finished <= fetch_record == 3'd7;
        end
      end
      if (return_valid && return_word == 2'd3) begin
        buffer_full[return_buffer] <= 1'b1;
      end
      for (int index = 0; index < 2; index++) begin
        if (buffer_release[index]) begin
          buffer_busy[index] <= 1'b0;
          buffer_full[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    return_buffer <= fetch_record[0];
    return_word <= fetch_word;
    // Write each word through a constant part-select. A variable one comes
    // out of Yosys as a negative-offset select, which Verilator reads as zero.
    for (int word = 0; word < 4; word++) begin
      if (return_valid && return_word == 2'(word)) begin
        buffer_data[return_buffer][64 * word +: 64] <= rb_rdata;
      end
    end
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  logic [2:0]   emit_record;
  logic [1:0]   emit_beat;
  logic         beat_ready;
  logic         beat_load;
  logic         accepted;
  logic [2:0]   out_record;
  logic [1:0]   out_beat;
  logic [2:0]   record_exponent;
  logic [255:0] record_values;
  logic [215:0] field;
  logic [255:0] record;
  logic [31:0]  header;

  // Beat 3 holds only late REs, and its buffer is already released
  assign beat_ready = context_valid && ready[emit_record] && (emit_beat == 2'd3 || buffer_full[emit_record[0]]);
  assign beat_load = beat_ready && (!m_axis_tvalid || m_axis_tready);
  assign accepted = m_axis_tvalid && m_axis_tready;
  assign record_exponent = exponent[emit_record];
  assign record_values = buffer_data[emit_record[0]];

  function automatic logic [8:0] mantissa(input logic [15:0] value, input logic [2:0] shift);
    return 9'($signed(value) >>> shift);
  endfunction

  // Mantissa 2r is the I of RE r and 2r + 1 its Q
  always_comb begin
    for (int re = 0; re < 8; re++) begin
      field[18 * re +: 9] = mantissa(record_values[32 * re +: 16], record_exponent);
      field[18 * re + 9 +: 9] = mantissa(record_values[32 * re + 16 +: 16], record_exponent);
    end
    for (int re = 8; re < 12; re++) begin
      field[18 * re +: 9] = mantissa(late_value[emit_record][re - 8][15:0], record_exponent);
      field[18 * re + 9 +: 9] = mantissa(late_value[emit_record][re - 8][31:16], record_exponent);
    end
  end

  assign header = {8'd0, context_symbol, 4'd0, emit_record, context_prb};
  assign record = {field, 5'd0, record_exponent, header};

  assign buffer_release[0] = beat_load && emit_beat == 2'd2 && !emit_record[0];
  assign buffer_release[1] = beat_load && emit_beat == 2'd2 && emit_record[0];

  // The RB half is free once the last beat holding its REs (beat 2 of
  // record 7) is accepted, the late-RE registers once the PRB's last beat is.
  assign free_half = accepted && out_record == 3'd7 && out_beat == 2'd2;
  assign free_late = accepted && out_record == 3'd7 && out_beat == 2'd3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      emit_record <= '0;
      emit_beat <= '0;
    end else begin
      if (beat_load) begin
        m_axis_tvalid <= 1'b1;
        emit_beat <= emit_beat + 2'd1;
        if (emit_beat == 2'd3) begin
          emit_record <= emit_record + 3'd1;
        end
      end else if (accepted) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_load) begin
      m_axis_tdata <= record[64 * emit_beat +: 64];
      out_record <= emit_record;
      out_beat <= emit_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= '0;
      m_axis_tuser <= '0;
    end else if (beat_load) begin
      m_axis_tlast <= emit_beat == 2'd3;
      m_axis_tdest <= emit_record;
      m_axis_tuser <= {record_saturated[emit_record], context_first && emit_record == 3'd0};
    end
  end

  assign busy = value_valid || context_valid || half_busy != 2'b00 || late_busy || m_axis_tvalid;

  // ==========================================================================
  // Memory window
  // ==========================================================================

  logic window_read_return;

  assign window_execute = window_pending && gate_enable;
  // CTRL.enable taken on the core clock, as in the sequencer
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ctrl_enable;
    end
  end

  assign window_allowed = !enable && !pipe_active && !busy;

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
    if (window_read_return) begin
      window_rdata <= rb_rdata;
    end
  end

endmodule
