// ============================================================================
// top_cov.sv
// Tap gather and covariance update of the subbands
// ============================================================================

module top_cov (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ctrl_cov_enable,
  input  logic [3:0]       cov_shift,
  input  logic             cov_clear_command,
  input  logic             jacobi_busy,

  input  logic             tap_event,
  input  logic [2:0]       tap_subband,
  input  logic [7:0]       tap_valid,
  input  logic [7:0][1:0]  tap_sel,
  input  logic [7:0][31:0] tap_word,

  input  logic             copy_req,
  output logic             copy_grant,
  input  logic             cov_rd_en,
  input  logic [11:0]      cov_rd_word,
  output logic [63:0]      cov_rd_data,

  input  logic             window_request,
  input  logic             window_write,
  input  logic [3:0]       window_select,
  input  logic [7:0]       window_address,
  input  logic [63:0]      window_wdata,
  output logic             window_ack,
  output logic             window_refused,
  output logic [63:0]      window_rdata,

  output logic             tap_skip_event,
  output logic             status_busy
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] GATHER = 3'd1;
  localparam logic [2:0] UPDATE = 3'd2;
  localparam logic [2:0] CLEAR  = 3'd3;
  localparam logic [2:0] COPY   = 3'd4;

  // Tap words of partition 7 reach the gather registers at most about 25
  // cycles after the notice, so the update starts after this wait.
  localparam logic [5:0] GATHER_CYCLES = 6'd40;

  // Front of the update pipeline to its write-back
  localparam int WRITE_STAGE = 6;
  localparam int READ_STAGE  = 2;

  // ==========================================================================
  // Tap transport
  // ==========================================================================

  // Each partition's tap words cross to the middle of the row in registered
  // hops of about one partition pitch, already reduced to 12-bit parts.
  logic [7:0]       transport_valid;
  logic [7:0][1:0]  transport_sel;
  logic [7:0][23:0] transport_word;

  for (genvar port = 0; port < 8; port++) begin : g_transport
    localparam int DEPTH = (port < 4) ? (7 - 2 * port) / 2 : (2 * port - 7) / 2;

    logic [DEPTH:0]  hop_valid;
    logic [1:0]      hop_sel [DEPTH + 1];
    logic [23:0]     hop_word [DEPTH + 1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hop_valid <= '0;
      end else begin
        hop_valid[0] <= tap_valid[port];
        for (int hop = 1; hop <= DEPTH; hop++) begin
          hop_valid[hop] <= hop_valid[hop - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      hop_sel[0] <= tap_sel[port];
      hop_word[0] <= {tap_word[port][31:20], tap_word[port][15:4]};
      for (int hop = 1; hop <= DEPTH; hop++) begin
        hop_sel[hop] <= hop_sel[hop - 1];
        hop_word[hop] <= hop_word[hop - 1];
      end
    end

    assign transport_valid[port] = hop_valid[DEPTH];
    assign transport_sel[port] = hop_sel[DEPTH];
    assign transport_word[port] = hop_word[DEPTH];
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        clear_pending;
  logic [5:0]  gather_count;
  logic [2:0]  update_subband;
  logic [8:0]  front_word;
  logic        front_valid;
  logic        front_done;
  logic [7:0]  clear_address;
  logic [WRITE_STAGE:1] stage_valid;
  logic        update_finished;
  logic        tap_accept;

  assign front_valid = state == UPDATE && !front_done;
  assign update_finished = state == UPDATE && front_done && stage_valid == '0;
  assign tap_accept = tap_event && state == IDLE;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (tap_accept) begin
          state_next = GATHER;
        end else if (clear_pending || cov_clear_command) begin
          state_next = CLEAR;
        end else if (copy_req) begin
          state_next = COPY;
        end
      end
      GATHER: begin
        if (gather_count == GATHER_CYCLES) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_finished) begin
          state_next = IDLE;
        end
      end
      CLEAR: begin
        if (clear_address == 8'hFF) begin
          state_next = IDLE;
        end
      end
      COPY: begin
        if (!copy_req) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_pending <= 1'b0;
      gather_count <= '0;
      front_word <= '0;
      front_done <= 1'b0;
      clear_address <= '0;
      tap_skip_event <= 1'b0;
    end else begin
      state <= state_next;
      tap_skip_event <= tap_event && !tap_accept;
      if (cov_clear_command && state_next != CLEAR) begin
        clear_pending <= 1'b1;
      end else if (state_next == CLEAR) begin
        clear_pending <= 1'b0;
      end
      gather_count <= (state == GATHER) ? gather_count + 6'd1 : 6'd0;
      if (state != UPDATE) begin
        front_word <= '0;
        front_done <= 1'b0;
      end else if (front_valid) begin
        front_word <= front_word + 9'd1;
        front_done <= front_word == 9'd263;
      end
      clear_address <= (state == CLEAR) ? clear_address + 8'd1 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_accept) begin
      update_subband <= tap_subband;
    end
  end

  assign copy_grant = state == COPY;
  assign status_busy = state != IDLE || clear_pending;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic gate_enable;
  logic window_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= state_next != IDLE || window_pending || window_request;
    end
  end

  cell_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Gather registers
  // ==========================================================================

  logic [23:0] slot [32];
  logic [31:0] slot_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n || update_finished) begin
      slot_valid <= '0;
    end else if (state == GATHER) begin
      for (int port = 0; port < 8; port++) begin
        if (transport_valid[port]) begin
          slot_valid[4 * port + int'(transport_sel[port])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == GATHER) begin
      for (int port = 0; port < 8; port++) begin
        if (transport_valid[port]) begin
          slot[4 * port + int'(transport_sel[port])] <= transport_word[port];
        end
      end
    end
  end

  // ==========================================================================
  // Bank addressing
  // ==========================================================================

  // Word G sits in bank G mod 9 at address G div 9; the division is a
  // multiplication by 7282 / 65536, exact for every 12-bit G.
  function automatic logic [11:0] bank_address(input logic [11:0] word);
    logic [7:0] quotient;
    logic [3:0] remainder;
    quotient = 8'(({14'd0, word} * 26'd7282) >> 16);
    remainder = 4'(word - 12'(quotient) * 12'd9);
    return {remainder, quotient};
  endfunction

  logic [3:0]  front_bank;
  logic [7:0]  front_address;
  logic [11:0] start_location;

  assign start_location = bank_address(12'(update_subband) * 12'd264);

  always_ff @(posedge clk) begin
    if (state != UPDATE) begin
      front_bank <= start_location[11:8];
      front_address <= start_location[7:0];
    end else if (front_valid) begin
      if (front_bank == 4'd8) begin
        front_bank <= 4'd0;
        front_address <= front_address + 8'd1;
      end else begin
        front_bank <= front_bank + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Entry order
  // ==========================================================================

  function automatic logic [9:0] next_entry(input logic [9:0] entry);
    logic [4:0] row;
    logic [4:0] column;
    row = entry[9:5];
    column = entry[4:0];
    if (column == 5'd31) begin
      return {row + 5'd1, row + 5'd1};
    end
    return {row, column + 5'd1};
  endfunction

  logic [9:0] lane0_entry;
  logic [9:0] lane1_entry;

  always_ff @(posedge clk) begin
    if (state != UPDATE) begin
      lane0_entry <= {5'd0, 5'd0};
      lane1_entry <= {5'd0, 5'd1};
    end else if (front_valid) begin
      lane0_entry <= next_entry(next_entry(lane0_entry));
      lane1_entry <= next_entry(next_entry(lane1_entry));
    end
  end

  // ==========================================================================
  // Update pipeline
  // ==========================================================================

  logic [3:0]  read_bank;
  logic [7:0]  read_address;
  logic [3:0]  write_bank;
  logic [7:0]  write_address;
  logic [3:0]  bank_pipe [WRITE_STAGE:1];
  logic [7:0]  address_pipe [WRITE_STAGE:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], front_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe[1] <= front_bank;
    address_pipe[1] <= front_address;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      bank_pipe[stage] <= bank_pipe[stage - 1];
      address_pipe[stage] <= address_pipe[stage - 1];
    end
  end

  assign read_bank = bank_pipe[READ_STAGE];
  assign read_address = address_pipe[READ_STAGE];
  assign write_bank = bank_pipe[WRITE_STAGE];
  assign write_address = address_pipe[WRITE_STAGE];

  // Operands: the row value x[i] is taken from the column path when the
  // entry is diagonal, and held in row_value for the rest of the row.
  logic [23:0] column0;
  logic [23:0] column1;
  logic [23:0] row_value;
  logic        diagonal0;
  logic        diagonal1;
  logic [23:0] operand_a [2];
  logic [23:0] operand_b [2];

  assign column0 = slot_valid[lane0_entry[4:0]] ? slot[lane0_entry[4:0]] : 24'd0;
  assign column1 = slot_valid[lane1_entry[4:0]] ? slot[lane1_entry[4:0]] : 24'd0;
  assign diagonal0 = lane0_entry[9:5] == lane0_entry[4:0];
  assign diagonal1 = lane1_entry[9:5] == lane1_entry[4:0];

  always_ff @(posedge gclk) begin
    if (front_valid) begin
      operand_a[0] <= diagonal0 ? column0 : row_value;
      operand_b[0] <= column0;
      operand_a[1] <= diagonal0 ? column0 : (diagonal1 ? column1 : row_value);
      operand_b[1] <= column1;
      if (diagonal1) begin
        row_value <= column1;
      end else if (diagonal0) begin
        row_value <= column0;
      end
    end
  end

  // Products in two halves of the column operand, then summed
  logic signed [17:0] partial_high [2][4];
  logic signed [17:0] partial_low [2][4];
  logic signed [24:0] sum_real [2];
  logic signed [24:0] sum_imag [2];
  logic [15:0]        target_real [2];
  logic [15:0]        target_imag [2];

  function automatic logic signed [17:0] times_high(input logic [11:0] a, input logic [5:0] b_high);
    return 18'($signed(a) * $signed(b_high));
  endfunction

  function automatic logic signed [17:0] times_low(input logic [11:0] a, input logic [5:0] b_low);
    return 18'($signed(a) * $signed({1'b0, b_low}));
  endfunction

  function automatic logic signed [24:0] joined(input logic signed [17:0] high, input logic signed [17:0] low);
    return (25'(high) <<< 6) + 25'(low);
  endfunction

  function automatic logic [15:0] sat16(input logic signed [24:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 8);
    if (shifted > 17'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Operand layout: I in bits 11:0, Q in bits 23:12
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      partial_high[lane][0] <= times_high(operand_a[lane][11:0], operand_b[lane][11:6]);
      partial_low[lane][0] <= times_low(operand_a[lane][11:0], operand_b[lane][5:0]);
      partial_high[lane][1] <= times_high(operand_a[lane][23:12], operand_b[lane][23:18]);
      partial_low[lane][1] <= times_low(operand_a[lane][23:12], operand_b[lane][17:12]);
      partial_high[lane][2] <= times_high(operand_a[lane][23:12], operand_b[lane][11:6]);
      partial_low[lane][2] <= times_low(operand_a[lane][23:12], operand_b[lane][5:0]);
      partial_high[lane][3] <= times_high(operand_a[lane][11:0], operand_b[lane][23:18]);
      partial_low[lane][3] <= times_low(operand_a[lane][11:0], operand_b[lane][17:12]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_real[lane] <= joined(partial_high[lane][0], partial_low[lane][0]) + joined(partial_high[lane][1], partial_low[lane][1]);
      sum_imag[lane] <= joined(partial_high[lane][2], partial_low[lane][2]) - joined(partial_high[lane][3], partial_low[lane][3]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      target_real[lane] <= sat16(sum_real[lane]);
      target_imag[lane] <= sat16(sum_imag[lane]);
    end
  end

  // Dither: each lane steps its LFSR twice per entry, once for I, once for Q
  function automatic logic [15:0] lfsr_step(input logic [15:0] state_value);
    return (state_value >> 1) ^ (state_value[0] ? 16'hB400 : 16'h0000);
  endfunction

  logic [15:0] lfsr [2];
  logic [15:0] dither_mask;
  logic [63:0] stored;
  logic [63:0] bank_rdata [9];
  logic [3:0]  rdata_select;
  logic [63:0] rdata;
  logic signed [17:0] difference_real [2];
  logic signed [17:0] difference_imag [2];
  logic [63:0] stored_delay;
  logic [63:0] write_data;

  // The shift is a config register across the die, taken here first
  logic [3:0] cov_shift_q;

  always_ff @(posedge clk) begin
    cov_shift_q <= cov_shift;
  end

  assign dither_mask = 16'((17'd1 << cov_shift_q) - 17'd1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lfsr[0] <= 16'hACE1;
      lfsr[1] <= 16'h1D0F;
    end else if (stage_valid[4]) begin
      lfsr[0] <= lfsr_step(lfsr_step(lfsr[0]));
      lfsr[1] <= lfsr_step(lfsr_step(lfsr[1]));
    end
  end

  always_ff @(posedge gclk) begin
    stored <= rdata;
    stored_delay <= stored;
    for (int lane = 0; lane < 2; lane++) begin
      difference_real[lane] <= 18'($signed(target_real[lane])) - 18'($signed(stored[32 * lane +: 16])) + 18'(lfsr_step(lfsr[lane]) & dither_mask);
      difference_imag[lane] <= 18'($signed(target_imag[lane])) - 18'($signed(stored[32 * lane + 16 +: 16])) + 18'(lfsr_step(lfsr_step(lfsr[lane])) & dither_mask);
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      write_data[32 * lane +: 16] <= 16'($signed(stored_delay[32 * lane +: 16]) + (difference_real[lane] >>> cov_shift_q));
      write_data[32 * lane + 16 +: 16] <= 16'($signed(stored_delay[32 * lane + 16 +: 16]) + (difference_imag[lane] >>> cov_shift_q));
    end
  end

  // ==========================================================================
  // Covariance banks
  // ==========================================================================

  logic        copy_read;
  logic [3:0]  copy_bank;
  logic [7:0]  copy_address;
  logic [11:0] copy_location;
  logic        window_execute;
  logic        window_allowed;
  logic [8:0]  bank_ce;
  logic [8:0]  bank_we;
  logic [7:0]  bank_addr [9];
  logic [63:0] bank_wdata [9];
  logic [3:0]  read_select;

  // The Jacobi engine's read request is registered on arrival, ahead of
  // the division into bank and address, since the engine sits far away
  logic        copy_request;
  logic [11:0] copy_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
    end else begin
      copy_request <= cov_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    copy_word <= cov_rd_word;
  end

  assign copy_location = bank_address(copy_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read <= 1'b0;
    end else begin
      copy_read <= copy_request && state == COPY;
    end
  end

  always_ff @(posedge clk) begin
    copy_bank <= copy_location[11:8];
    copy_address <= copy_location[7:0];
  end

  // Window request fields come from config registers at the far end of the
  // die, so they are taken at the request and the banks read only these
  logic [3:0]  request_select;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_wdata;

  always_ff @(posedge clk) begin
    if (window_request) begin
      request_select <= window_select;
      request_write <= window_write;
      request_address <= window_address;
      request_wdata <= window_wdata;
    end
  end

  always_comb begin
    read_select = read_bank;
    if (copy_read) begin
      read_select = copy_bank;
    end else if (window_execute) begin
      read_select = request_select;
    end
    for (int bank = 0; bank < 9; bank++) begin
      bank_ce[bank] = 1'b0;
      bank_we[bank] = 1'b0;
      bank_addr[bank] = read_address;
      bank_wdata[bank] = write_data;
      if (state == CLEAR) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = clear_address;
        bank_wdata[bank] = 64'd0;
      end else if (window_execute && window_allowed && request_select == 4'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = request_write;
        bank_addr[bank] = request_address;
        bank_wdata[bank] = request_wdata;
      end else if (copy_read && copy_bank == 4'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_addr[bank] = copy_address;
      end else if (stage_valid[WRITE_STAGE] && write_bank == 4'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = write_address;
      end else if (stage_valid[READ_STAGE] && read_bank == 4'(bank)) begin
        bank_ce[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    rdata_select <= read_select;
  end

  assign rdata = bank_rdata[rdata_select];
  assign cov_rd_data = rdata;

  sram_sp_256x64 u_cov_bank0 (.clk(gclk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_sp_256x64 u_cov_bank1 (.clk(gclk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_sp_256x64 u_cov_bank2 (.clk(gclk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_sp_256x64 u_cov_bank3 (.clk(gclk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_sp_256x64 u_cov_bank4 (.clk(gclk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_sp_256x64 u_cov_bank5 (.clk(gclk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  sram_sp_256x64 u_cov_bank6 (.clk(gclk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  sram_sp_256x64 u_cov_bank7 (.clk(gclk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));
  sram_sp_256x64 u_cov_bank8 (.clk(gclk), .ce(bank_ce[8]), .we(bank_we[8]), .addr(bank_addr[8]), .wdata(bank_wdata[8]), .rdata(bank_rdata[8]));

  // ==========================================================================
  // Memory window
  // ==========================================================================

  logic window_read_return;

  assign window_execute = window_pending && gate_enable && !copy_read;
  assign window_allowed = !ctrl_cov_enable && !jacobi_busy && state == IDLE && !clear_pending && request_select < 4'd9;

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
        window_ack <= !window_allowed || request_write;
        window_refused <= !window_allowed;
        window_read_return <= window_allowed && !request_write;
      end
      if (window_read_return) begin
        window_ack <= 1'b1;
        window_refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_read_return) begin
      window_rdata <= rdata;
    end
  end

endmodule
