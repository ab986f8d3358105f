// ============================================================================
// port_fifo.sv
// Gray-pointer FIFO from the rx clock to the core clock
// ============================================================================

module port_fifo (
  input  logic         rx_clk,
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         rx_rst_n,
  input  logic         core_reset,
  output logic         rx_reset,
  input  logic         vector_write,
  input  logic [128:0] vector,
  input  logic         align_error,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head,
  output logic         report_new,
  output logic         report_sof,
  output logic         report_overflow,
  output logic         report_align
);

  localparam int unsigned DEPTH       = 16;
  localparam int unsigned WIDTH       = 129;
  localparam int unsigned INDEX_BITS  = 4;
  localparam int unsigned COUNT_BITS  = INDEX_BITS + 1;
  localparam int unsigned EVENT_BITS  = 3;

  function automatic logic [COUNT_BITS-1:0] count_to_gray(input logic [COUNT_BITS-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] gray_to_count(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] count;
    count[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int bit_index = COUNT_BITS - 2; bit_index >= 0; bit_index--) begin
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    end
    return count;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The rx side leaves reset only after the core side has, so neither pointer
  // runs while the other is held, and no vector is stored while either side
  // is in reset.
  logic rx_own_ready_n;
  logic core_ready_rx_n;
  logic rx_ready_core_n;
  logic core_ready;

  cell_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_own_ready_n)
  );

  cell_reset_sync u_core_ready_rx_sync (
    .clk       (rx_clk),
    .rst_in_n  (core_ready),
    .rst_out_n (core_ready_rx_n)
  );

  assign rx_reset = !rx_own_ready_n || !core_ready_rx_n;

  cell_reset_sync u_rx_ready_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_ready_core_n)
  );

  always_ff @(posedge core_clk) begin
    core_ready <= !core_reset && rx_ready_core_n;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] write_count_next;
  logic [COUNT_BITS-1:0] write_gray;
  logic [COUNT_BITS-1:0] read_gray;
  logic [COUNT_BITS-1:0] read_gray_rx;
  logic                  full;
  logic                  store;
  logic                  lost;

  cell_sync #(.WIDTH(COUNT_BITS)) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full  = write_gray == {~read_gray_rx[COUNT_BITS-1:COUNT_BITS-2], read_gray_rx[COUNT_BITS-3:0]};
  assign store = vector_write && !full;
  assign lost  = vector_write && full;

  assign write_count_next = write_count + COUNT_BITS'(store);

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray  <= count_to_gray(write_count_next);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each entry is clocked only when it is written, which keeps an idle port
  // within the idle power target.
  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gen
    cell_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (store && write_count[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= vector;
    end

    assign storage[entry] = word;
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Events cross as Gray counts rather than single toggles, so that errors
  // on consecutive rx cycles are each reported.
  logic [EVENT_BITS-1:0] overflow_count;
  logic [EVENT_BITS-1:0] overflow_gray;
  logic [EVENT_BITS-1:0] align_count;
  logic [EVENT_BITS-1:0] align_gray;
  logic [EVENT_BITS-1:0] overflow_count_next;
  logic [EVENT_BITS-1:0] align_count_next;

  assign overflow_count_next = overflow_count + EVENT_BITS'(lost);
  assign align_count_next    = align_count + EVENT_BITS'(align_error);

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      overflow_count <= '0;
      overflow_gray  <= '0;
      align_count    <= '0;
      align_gray     <= '0;
    end else begin
      overflow_count <= overflow_count_next;
      overflow_gray  <= EVENT_BITS'(count_to_gray(COUNT_BITS'(overflow_count_next)));
      align_count    <= align_count_next;
      align_gray     <= EVENT_BITS'(count_to_gray(COUNT_BITS'(align_count_next)));
    end
  end

  // ==========================================================================
  // Reports
  // ==========================================================================

  logic [COUNT_BITS-1:0] write_gray_core;
  logic [COUNT_BITS-1:0] report_count;
  logic [EVENT_BITS-1:0] overflow_gray_core;
  logic [EVENT_BITS-1:0] align_gray_core;
  logic [EVENT_BITS-1:0] overflow_seen;
  logic [EVENT_BITS-1:0] align_seen;

  cell_sync #(.WIDTH(COUNT_BITS)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  cell_sync #(.WIDTH(EVENT_BITS)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_gray),
    .q   (overflow_gray_core)
  );

  cell_sync #(.WIDTH(EVENT_BITS)) u_align_sync (
    .clk (core_clk),
    .d   (align_gray),
    .q   (align_gray_core)
  );

  assign report_new      = core_ready && report_count != gray_to_count(write_gray_core);
  assign report_sof      = report_new && storage[report_count[INDEX_BITS-1:0]][WIDTH-1];
  assign report_overflow = core_ready && overflow_seen != EVENT_BITS'(gray_to_count(COUNT_BITS'(overflow_gray_core)));
  assign report_align    = core_ready && align_seen != EVENT_BITS'(gray_to_count(COUNT_BITS'(align_gray_core)));

  always_ff @(posedge core_clk) begin
    if (!core_ready) begin
      report_count  <= '0;
      overflow_seen <= '0;
      align_seen    <= '0;
    end else begin
      report_count  <= report_count + COUNT_BITS'(report_new);
      overflow_seen <= overflow_seen + EVENT_BITS'(report_overflow);
      align_seen    <= align_seen + EVENT_BITS'(report_align);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Only reported vectors are popped, so the sequencer's own count of the
  // port's vectors never falls behind the FIFO.
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] read_count_next;
  logic                  take;

  assign head_valid = core_ready && read_count != report_count;
  assign head       = storage[read_count[INDEX_BITS-1:0]][WIDTH-2:0];
  assign take       = pop && head_valid;

  assign read_count_next = read_count + COUNT_BITS'(take);

  always_ff @(posedge core_clk) begin
    if (!core_ready) begin
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray  <= count_to_gray(read_count_next);
    end
  end

endmodule
