// ============================================================================
// fhc_tb.sv
// Self-checking top-level testbench of the compressor
// ============================================================================

module fhc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PORTS          = 8;
  localparam int MAX_LINES      = 1 << 17;
  localparam int MAX_BEATS      = 1 << 15;
  localparam int MAX_EVENTS     = 512;
  localparam int MAX_SETUP      = 1 << 15;
  localparam int MAX_RE         = 4096;
  localparam int MAX_SYMBOLS    = 128;
  localparam int BASIS_LINES    = 512;
  localparam int COV_WORDS      = 2112;
  localparam int AXIL_TIMEOUT   = 2000;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_CARRIER        = 12'h008;
  localparam logic [11:0] REG_SCALE          = 12'h00C;
  localparam logic [11:0] REG_COV            = 12'h010;
  localparam logic [11:0] REG_LOCK           = 12'h014;
  localparam logic [11:0] REG_JACOBI         = 12'h018;
  localparam logic [11:0] REG_CMD            = 12'h01C;
  localparam logic [11:0] REG_STATUS         = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h028;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h030;
  localparam logic [11:0] REG_TAP_SKIP_COUNT = 12'h034;
  localparam logic [11:0] REG_LATE_COUNT     = 12'h038;
  localparam logic [11:0] REG_MISMATCH_COUNT = 12'h03C;
  localparam logic [11:0] REG_PORT_ERR       = 12'h040;
  localparam logic [11:0] REG_MEM_SEL        = 12'h100;
  localparam logic [11:0] REG_MEM_ADDR       = 12'h104;
  localparam logic [11:0] REG_MEM_WDATA      = 12'h108;
  localparam logic [11:0] REG_MEM_RDATA      = 12'h118;
  localparam logic [11:0] REG_MEM_CMD        = 12'h128;

  localparam int MEM_COV_BANK    = 0;
  localparam int MEM_WORK_BANK   = 9;
  localparam int MEM_VECTOR_BANK = 13;
  localparam int MEM_BASIS_PAIR  = 17;
  localparam int MEM_RB_BUFFER   = 21;
  localparam int BANK_WORDS      = 512;

  localparam int MODE_OFF    = 0;
  localparam int MODE_STRICT = 1;
  localparam int MODE_KEYED  = 2;
  localparam int MODE_TAGGED = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk_core;
  logic              rst_core_n;
  logic              rst_cfg_n;
  logic              cfg_phase;
  logic              sym_strobe;
  logic [PORTS-1:0]  fe_clk;
  logic [PORTS-1:0]  fe_rst_n;
  logic [PORTS-1:0]  fe_frame;
  logic [15:0]       fe_data [PORTS];
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic              m_axis_tlast;
  logic [2:0]        m_axis_tdest;
  logic [1:0]        m_axis_tuser;
  logic [11:0]       s_axil_awaddr;
  logic              s_axil_awvalid;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata;
  logic [3:0]        s_axil_wstrb;
  logic              s_axil_wvalid;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready;
  logic [11:0]       s_axil_araddr;
  logic              s_axil_arvalid;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready;
  logic              irq;
  logic              scan_clk;
  logic              scan_en;
  logic              scan_mode;
  logic [35:0]       scan_in;
  logic [35:0]       scan_out;

  fhc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .cfg_phase      (cfg_phase),
    .sym_strobe     (sym_strobe),
    .fe0_clk        (fe_clk[0]),
    .fe0_rst_n      (fe_rst_n[0]),
    .fe0_frame      (fe_frame[0]),
    .fe0_data       (fe_data[0]),
    .fe1_clk        (fe_clk[1]),
    .fe1_rst_n      (fe_rst_n[1]),
    .fe1_frame      (fe_frame[1]),
    .fe1_data       (fe_data[1]),
    .fe2_clk        (fe_clk[2]),
    .fe2_rst_n      (fe_rst_n[2]),
    .fe2_frame      (fe_frame[2]),
    .fe2_data       (fe_data[2]),
    .fe3_clk        (fe_clk[3]),
    .fe3_rst_n      (fe_rst_n[3]),
    .fe3_frame      (fe_frame[3]),
    .fe3_data       (fe_data[3]),
    .fe4_clk        (fe_clk[4]),
    .fe4_rst_n      (fe_rst_n[4]),
    .fe4_frame      (fe_frame[4]),
    .fe4_data       (fe_data[4]),
    .fe5_clk        (fe_clk[5]),
    .fe5_rst_n      (fe_rst_n[5]),
    .fe5_frame      (fe_frame[5]),
    .fe5_data       (fe_data[5]),
    .fe6_clk        (fe_clk[6]),
    .fe6_rst_n      (fe_rst_n[6]),
    .fe6_frame      (fe_frame[6]),
    .fe6_data       (fe_data[6]),
    .fe7_clk        (fe_clk[7]),
    .fe7_rst_n      (fe_rst_n[7]),
    .fe7_frame      (fe_frame[7]),
    .fe7_data       (fe_data[7]),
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
  // Reporting
  // ==========================================================================

  string test_name;
  int    error_count;
  bit    checks_armed;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Core clock and cycle count
  // ==========================================================================

  real    period_ns;
  longint core_cycle;
  int     core_reset_count;
  int     core_reset_age;
  int     strobe_count;

  task automatic run_core_clock();
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      core_cycle++;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  endtask

  // scan_clk runs at its 10 ns period with scan_mode and scan_en low in the
  // runs reset_port and late_port, so that a clock root that does not
  // ignore it corrupts their traffic. The other runs hold it low to save
  // simulation time.
  task automatic run_scan_clock();
    if (test_name != "reset_port" && test_name != "late_port")
      return;
    forever begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  endtask

  task automatic track_core_reset();
    forever begin
      @(negedge clk_core or negedge rst_core_n);
      if (!rst_core_n) begin
        if (core_reset_age == 0)
          core_reset_count++;
        core_reset_age++;
      end else begin
        core_reset_age = 0;
      end
    end
  endtask

  // ==========================================================================
  // Front-end lanes
  // ==========================================================================

  // Forwarded clocks a few ps apart and at unrelated phases, so every port
  // crosses into the core clock at a slowly moving phase.
  int rx_period_ps [PORTS] = '{2503, 2498, 2501, 2496, 2504, 2499, 2502, 2497};
  int rx_phase_ps  [PORTS] = '{0, 1130, 370, 1890, 760, 2210, 1490, 540};

  logic [33:0] port_mem     [PORTS][MAX_LINES];
  int          port_lines;
  bit          play;
  int          port_cycle   [PORTS];
  int          port_line    [PORTS];
  bit          port_done    [PORTS];
  real         bit7_time    [PORTS][MAX_RE];
  int          sent_symbols [PORTS];

  task automatic drive_port(int p);
    int          quarter [4];
    logic [33:0] line;
    int          vector_beat;
    int          re_index;
    real         start_ns;
    real         error_ns;

    quarter[0] = rx_period_ps[p] / 4;
    quarter[1] = rx_period_ps[p] / 2 - quarter[0];
    quarter[2] = (3 * rx_period_ps[p]) / 4 - rx_period_ps[p] / 2;
    quarter[3] = rx_period_ps[p] - (3 * rx_period_ps[p]) / 4;
    vector_beat   = -1;
    re_index      = 0;
    fe_clk[p]     = 1'b0;
    fe_frame[p]   = 1'b0;
    fe_data[p]    = '0;
    #(rx_phase_ps[p] * 1ps);

    forever begin
      line = '0;
      if (play) begin
        if (port_cycle[p] == 0)
          start_ns = $realtime;
        port_cycle[p]++;
        if (port_line[p] < port_lines) begin
          line = port_mem[p][port_line[p]];

          // The idle lines absorb the drift of this port's clock, so every
          // line is sent within half a cycle of its nominal 2.5 ns slot.
          error_ns = $realtime - start_ns - 2.5 * port_line[p];
          if (line == '0 && vector_beat < 0 && error_ns < -1.25) begin
            port_line[p]--;
          end else if (line == '0 && vector_beat < 0 && error_ns > 1.25 &&
                       port_line[p] + 1 < port_lines && port_mem[p][port_line[p] + 1] == '0) begin
            port_line[p]++;
          end

          port_line[p]++;
        end else begin
          port_done[p] = 1'b1;
        end
      end

      // Vector position, for the latency figure
      if (line[33]) begin
        vector_beat = 0;
        if (line[16]) begin
          sent_symbols[p]++;
          re_index = 0;
        end else begin
          re_index++;
        end
      end else if (vector_beat >= 0 && vector_beat < 3) begin
        vector_beat++;
      end else begin
        vector_beat = -1;
      end

      fe_frame[p] = line[33];
      fe_data[p]  = line[32:17];
      #(quarter[0] * 1ps);
      fe_clk[p]   = 1'b1;
      #(quarter[1] * 1ps);
      fe_frame[p] = line[16];
      fe_data[p]  = line[15:0];
      #(quarter[2] * 1ps);
      fe_clk[p]   = 1'b0;
      if (vector_beat == 3 && re_index < MAX_RE) begin
        bit7_time[p][re_index]   = $realtime;
      end
      #(quarter[3] * 1ps);
    end
  endtask

  task automatic start_stimulus();
    for (int p = 0; p < PORTS; p++) begin
      port_cycle[p]   = 0;
      port_line[p]    = 0;
      port_done[p]    = 1'b0;
      sent_symbols[p] = 0;
    end
    play = 1'b1;
  endtask

  // Returns on the rising edge of port p that carries the given line. Waits
  // poll on clock edges, since a wait on an expression is evaluated by the
  // simulator at every time step.
  task automatic wait_line(int p, int line);
    while (port_line[p] <= line && !port_done[p] && play)
      @(posedge fe_clk);
    if (port_line[p] <= line)
      fail($sformatf("stimulus of port %0d ended before line %0d", p, line));
  endtask

  task automatic wait_stimulus_done();
    for (int p = 0; p < PORTS; p++)
      while (!port_done[p])
        @(posedge clk_core);
    play = 1'b0;
  endtask

  task automatic clear_ports(int lines);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < lines; i++)
        port_mem[p][i] = '0;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_resets(bit core, bit configuration, logic [PORTS-1:0] ports, real length_ns);
    if (core)
      rst_core_n = 1'b0;
    if (configuration) begin
      rst_cfg_n = 1'b0;
      window_wdata_known = 1'b0;
    end
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        fe_rst_n[p] = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    fe_rst_n   = '1;
  endtask

  task automatic port_reset_later(int p, real delay_ns, real length_ns);
    #(delay_ns);
    fe_rst_n[p] = 1'b0;
    #(length_ns);
    fe_rst_n[p] = 1'b1;
  endtask

  task automatic core_reset_later(real delay_ns, real length_ns);
    #(delay_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_later(real delay_ns, real length_ns);
    #(delay_ns);
    rst_cfg_n = 1'b0;
    window_wdata_known = 1'b0;
    #(length_ns);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master samples just before each clk_cfg rising edge (the falling
  // core edge of a cycle with cfg_phase low) and drives at the core edge on
  // which clk_cfg falls, so no input changes on a clk_cfg rising edge.
  longint      write_response_cycle;
  longint      jacobi_start_cycle;

  task automatic cfg_sample();
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (cfg_phase !== 1'b0) begin
      @(negedge clk_core);
      if (++waited > 64) begin
        fail("cfg_phase stopped toggling");
        return;
      end
    end
  endtask

  task automatic cfg_drive();
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // A transfer that follows another at once starts on the drive edge where
  // the last one ended, so back-to-back accesses lose no clk_cfg cycle.
  real transfer_end_ns;

  task automatic align_transfer();
    if ($realtime != transfer_end_ns) begin
      cfg_sample();
      cfg_drive();
    end
  endtask

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;

    align_transfer();
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    waited        = 0;

    while (!response_done) begin
      cfg_sample();
      if (s_axil_bvalid) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("write 0x%03h: response before address and data", address));
        end else begin
          response_done        = 1'b1;
          write_response_cycle = core_cycle;
          if (s_axil_bresp != 2'b00)
            fail($sformatf("write 0x%03h: response %0d", address, s_axil_bresp));
        end
      end
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      cfg_drive();
      if (address_done)
        s_axil_awvalid <= 1'b0;
      if (data_done)
        s_axil_wvalid <= 1'b0;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("write 0x%03h: no response", address));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        break;
      end
    end
    transfer_end_ns = $realtime;
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit response_done;
    int waited;

    align_transfer();
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= 1'b1;
    address_done  = 1'b0;
    response_done = 1'b0;
    waited        = 0;
    data          = '0;

    while (!response_done) begin
      cfg_sample();
      if (s_axil_rvalid) begin
        if (!address_done) begin
          fail($sformatf("read 0x%03h: data before address", address));
        end else begin
          response_done = 1'b1;
          data          = s_axil_rdata;
          if (s_axil_rresp != 2'b00)
            fail($sformatf("read 0x%03h: response %0d", address, s_axil_rresp));
        end
      end
      if (s_axil_arvalid && s_axil_arready)
        address_done = 1'b1;
      cfg_drive();
      if (address_done)
        s_axil_arvalid <= 1'b0;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("read 0x%03h: no response", address));
        s_axil_arvalid <= 1'b0;
        break;
      end
    end
    transfer_end_ns = $realtime;
  endtask

  // Every access goes through one server process in request order. The
  // access tasks only queue a request, which keeps the many call sites small.
  logic [11:0] request_address [256];
  logic [31:0] request_data    [256];
  logic [3:0]  request_strobe  [256];
  bit          request_read    [256];
  logic [31:0] response_data   [256];
  int          requests_issued;
  int          requests_done;
  event        request_posted;
  event        request_finished;

  task automatic axil_server();
    int          slot;
    logic [31:0] data;
    forever begin
      while (requests_done == requests_issued)
        @(request_posted);
      slot = requests_done % 256;
      if (request_read[slot]) begin
        read_transfer(request_address[slot], data);
        response_data[slot] = data;
      end else begin
        write_transfer(request_address[slot], request_data[slot], request_strobe[slot]);
      end
      requests_done++;
      ->request_finished;
    end
  endtask

  task automatic axil_access(input bit read, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] response);
    int ticket;
    ticket = requests_issued;
    request_read[ticket % 256]    = read;
    request_address[ticket % 256] = address;
    request_data[ticket % 256]    = data;
    request_strobe[ticket % 256]  = strobe;
    requests_issued++;
    ->request_posted;
    while (requests_done <= ticket)
      @(request_finished);
    response = response_data[ticket % 256];
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axil_access(1'b0, address, data, strobe, unused);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    axil_access(1'b1, address, '0, '0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, data, expected, mask));
  endtask

  // AXI4-Lite outputs are registered on clk_cfg, so none of them may change
  // in a core cycle in which clk_cfg does not rise (cfg_phase low).
  task automatic cfg_timing_monitor();
    logic [38:0] previous;
    logic [38:0] current;
    logic        previous_phase;
    int          quiet;
    previous       = '0;
    previous_phase = 1'b0;
    quiet          = 0;
    forever begin
      @(negedge clk_core);
      current = {s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq};
      if (!rst_cfg_n || !rst_core_n || !checks_armed)
        quiet = 4;
      else if (quiet > 0)
        quiet--;
      else begin
        if (cfg_phase === previous_phase)
          fail("cfg_phase did not toggle");
        if (cfg_phase === 1'b0 && current !== previous)
          fail("AXI4-Lite output changed in a core cycle without a clk_cfg rising edge");
      end
      previous       = current;
      previous_phase = cfg_phase;
    end
  endtask

  // AXI4-Lite holds every ready and valid low while rst_cfg_n is low
  task automatic cfg_reset_monitor();
    int age;
    bit reported;
    age = 0;
    forever begin
      @(negedge clk_core);
      if (rst_cfg_n) begin
        age      = 0;
        reported = 1'b0;
      end else begin
        age++;
        if (age > 3 && checks_armed && !reported &&
            (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
          fail($sformatf("AXI4-Lite ready or valid high %0d core cycles into the config reset (%b%b%b%b%b)",
                         age, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                         s_axil_rvalid));
          reported = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Memory window
  // ==========================================================================

  logic [31:0]  window_wdata [4];
  bit           window_wdata_known;
  logic [127:0] data_wide;

  task automatic window_select(int memory);
    axil_write(REG_MEM_SEL, memory);
  endtask

  task automatic window_write(int address, logic [127:0] data, output bit refused,
                              input bit check = 1'b1);
    logic [31:0] status;
    axil_write(REG_MEM_ADDR, address);
    for (int i = 0; i < 4; i++) begin
      if (!window_wdata_known || window_wdata[i] !== data[32*i +: 32]) begin
        axil_write(REG_MEM_WDATA + 12'(4 * i), data[32*i +: 32]);
        window_wdata[i] = data[32*i +: 32];
      end
    end
    window_wdata_known = 1'b1;
    axil_write(REG_MEM_CMD, 32'h2);
    refused = 1'b0;
    if (check) begin
      axil_read(REG_MEM_CMD, status);
      if (status[0])
        fail("memory window still busy after the write response");
      refused = status[1];
    end
  endtask

  task automatic window_read(int address, int words, output logic [127:0] data, output bit refused,
                             input bit check = 1'b1);
    logic [31:0] status;
    logic [31:0] part;
    axil_write(REG_MEM_ADDR, address);
    axil_write(REG_MEM_CMD, 32'h1);
    refused = 1'b0;
    if (check) begin
      axil_read(REG_MEM_CMD, status);
      if (status[0])
        fail("memory window still busy after the read command");
      refused = status[1];
    end
    data    = '0;
    for (int i = 0; i < words; i++) begin
      axil_read(REG_MEM_RDATA + 12'(4 * i), part);
      data[32*i +: 32] = part;
    end
  endtask

  // ==========================================================================
  // AXI4-Stream sink
  // ==========================================================================

  int          sink_mode;
  bit          sink_armed;
  longint      ready_low_until;
  int          beat_count;
  int          record_fill;
  logic [69:0] record_beat [4];
  real         last_beat_time;

  // Inputs on the core clock change on its falling edge, half a cycle clear
  // of the edge that samples them. tready is set first, and the beat on the
  // port is accepted on the next rising edge if tvalid is high with it.
  task automatic stream_monitor();
    logic [69:0] beat;
    logic [69:0] held;
    bit          holding;
    bit          tvalid_reported;
    holding         = 1'b0;
    tvalid_reported = 1'b0;
    held    = '0;
    forever begin
      @(negedge clk_core);
      m_axis_tready = (core_cycle >= ready_low_until);
      beat = {m_axis_tuser, m_axis_tdest, m_axis_tlast, m_axis_tdata};
      if (rst_core_n)
        tvalid_reported = 1'b0;
      if (!rst_core_n) begin
        holding = 1'b0;
        record_fill = 0;
        if (core_reset_age > 2 && checks_armed && m_axis_tvalid && !tvalid_reported) begin
          fail($sformatf("m_axis_tvalid high %0d core cycles into the core reset", core_reset_age));
          tvalid_reported = 1'b1;
        end
        continue;
      end
      if (!checks_armed) begin
        holding = 1'b0;
        continue;
      end
      if (holding) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid withdrawn before its beat was accepted");
        else if (beat !== held)
          fail("beat changed before it was accepted");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        holding = 1'b0;
        if (!sink_armed)
          fail("beat on m_axis with no traffic running");
        else
          take_beat(beat, $realtime + period_ns / 2.0);
      end else begin
        holding = m_axis_tvalid;
        held    = beat;
      end
    end
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  function automatic logic [255:0] record_bytes();
    return {record_beat[3][63:0], record_beat[2][63:0], record_beat[1][63:0], record_beat[0][63:0]};
  endfunction

  function automatic string record_name(logic [255:0] bytes);
    return $sformatf("symbol %0d PRB %0d stream %0d", bytes[23:16], bytes[8:0], bytes[11:9]);
  endfunction

  function automatic int mantissa(logic [255:0] bytes, int n);
    logic [8:0] value;
    value = bytes[40 + 9*n +: 9];
    return int'($signed(value));
  endfunction

  // Framing rules that hold in every run
  function automatic void check_record_frame(logic [255:0] bytes);
    for (int b = 0; b < 4; b++) begin
      if (record_beat[b][67:65] !== bytes[11:9])
        fail($sformatf("%s: tdest %0d on beat %0d", record_name(bytes), record_beat[b][67:65], b));
      if (record_beat[b][69:68] !== record_beat[0][69:68])
        fail($sformatf("%s: tuser differs within the record", record_name(bytes)));
    end
    if (record_beat[0][68] !== (bytes[8:0] == 0 && bytes[11:9] == 0))
      fail($sformatf("%s: tuser[0] is %0d", record_name(bytes), record_beat[0][68]));
    if (bytes[15:12] != 0 || bytes[31:24] != 0 || bytes[39:36] != 0)
      fail($sformatf("%s: reserved header bits set", record_name(bytes)));
  endfunction

  function automatic void take_beat(logic [69:0] beat, real accept_time);
    logic [255:0] bytes;
    beat_count++;
    last_beat_time = accept_time;
    record_beat[record_fill] = beat;
    record_fill++;
    if (beat[64] !== (record_fill == 4)) begin
      fail($sformatf("tlast %0d on beat %0d of a record", beat[64], record_fill - 1));
      record_fill = 0;
      return;
    end
    if (record_fill < 4)
      return;
    record_fill = 0;
    bytes = record_bytes();
    check_record_frame(bytes);
    case (sink_mode)
      MODE_STRICT: strict_record(bytes, accept_time);
      MODE_KEYED:  keyed_record(bytes, accept_time);
      MODE_TAGGED: tagged_record(bytes, accept_time);
      default:     fail($sformatf("unexpected record: %s", record_name(bytes)));
    endcase
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_dir;
  logic [69:0]  expect_mem    [MAX_BEATS];
  logic [31:0]  meta          [16];
  logic [31:0]  setup_mem     [MAX_SETUP];
  logic [31:0]  event_mem     [3 * MAX_EVENTS + 1];
  logic [127:0] basis_mem     [BASIS_LINES];
  logic [127:0] shadow_mem    [BASIS_LINES];
  logic [127:0] pass_mem      [BASIS_LINES];
  logic [63:0]  cov_mem       [COV_WORDS];
  logic [63:0]  work_mem      [BANK_WORDS];
  logic [63:0]  vector_mem    [BANK_WORDS];
  logic [33:0]  line_buffer   [MAX_LINES];
  bit           has_basis;
  bit           has_cov;
  bit           has_shadow;
  bit           has_pass;
  bit           has_banks;
  bit           has_events;
  int           expect_beats;
  int           case_prbs;
  int           case_subband_prbs;
  logic [31:0]  case_jacobi;
  bit           case_clears;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string path;

    case_dir = {"tests/cases/", name};
    path = {case_dir, "/meta.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no meta.hex", name));
      finish_run();
    end
    for (int i = 0; i < 16; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh(path, meta);
    expect_beats = meta[0];
    port_lines   = meta[1];
    if (port_lines > MAX_LINES || expect_beats > MAX_BEATS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end

    for (int p = 0; p < PORTS; p++) begin
      path = $sformatf("%s/port%0d.hex", case_dir, p);
      if (!file_exists(path)) begin
        fail($sformatf("case %s has no port%0d.hex", name, p));
        finish_run();
      end
      $readmemh(path, line_buffer);
      for (int i = 0; i < port_lines; i++)
        port_mem[p][i] = line_buffer[i];
    end

    path = {case_dir, "/expect.hex"};
    if (expect_beats > 0)
      $readmemh(path, expect_mem);

    setup_mem[0] = 32'hFFF;
    path = {case_dir, "/setup.hex"};
    if (file_exists(path))
      $readmemh(path, setup_mem);

    path = {case_dir, "/events.hex"};
    has_events = file_exists(path);
    event_mem[0] = 32'hFFFF_FFFF;
    if (has_events)
      $readmemh(path, event_mem);

    path = {case_dir, "/basis.hex"};
    has_basis = file_exists(path);
    if (has_basis)
      $readmemh(path, basis_mem);

    path = {case_dir, "/cov.hex"};
    has_cov = file_exists(path);
    if (has_cov)
      $readmemh(path, cov_mem);

    path = {case_dir, "/shadow.hex"};
    has_shadow = file_exists(path);
    if (has_shadow)
      $readmemh(path, shadow_mem);

    path = {case_dir, "/pass.hex"};
    has_pass = file_exists(path);
    if (has_pass)
      $readmemh(path, pass_mem);

    path = {case_dir, "/work.hex"};
    has_banks = file_exists(path) && file_exists({case_dir, "/vectors.hex"});
    if (has_banks) begin
      $readmemh(path, work_mem);
      $readmemh({case_dir, "/vectors.hex"}, vector_mem);
    end

    // Register values that the checks need
    case_prbs         = 273;
    case_subband_prbs = 34;
    case_jacobi       = 32'h8FF;
    case_clears       = 1'b0;
    for (int i = 0; i + 1 < MAX_SETUP && setup_mem[i] != 32'hFFF; i += 2) begin
      case (setup_mem[i][11:0])
        REG_CARRIER: begin
          case_prbs         = setup_mem[i+1][8:0];
          case_subband_prbs = setup_mem[i+1][24:16];
        end
        REG_JACOBI:     case_jacobi = setup_mem[i+1];
        REG_CMD:        if (setup_mem[i+1][3]) case_clears = 1'b1;
        REG_IRQ_STATUS: case_clears = 1'b1;
        default: ;
      endcase
    end
    if (meta[4] != 32'hFFFF_FFFF)
      case_prbs = meta[4];
    expect_late     = (meta[5] == 32'hFFFF_FFFF) ? -1 : int'(meta[5]);
    expect_mismatch = (meta[6] == 32'hFFFF_FFFF) ? -1 : int'(meta[6]);
    for (int p = 0; p < PORTS; p++)
      expect_port_error[p] = meta[7 + p];
    note($sformatf("case %s: %0d lines per port, %0d beats, %0d PRBs per symbol",
                   name, port_lines, expect_beats, case_prbs));
  endtask

  function automatic int used_subbands(int prbs, int subband_prbs);
    int last;
    if (subband_prbs == 0)
      return 8;
    last = (prbs - 1) / subband_prbs;
    return (last > 7) ? 8 : last + 1;
  endfunction

  // Basis rows of the subbands that the carrier uses, written to one pair
  task automatic load_basis(int pair, int subbands);
    bit refused;
    for (int macro = 0; macro < 2; macro++) begin
      window_select(MEM_BASIS_PAIR + 2 * pair + macro);
      for (int row = 0; row < 32 * subbands; row++) begin
        window_write(row, basis_mem[2 * row + macro], refused,
                     row == 0 || row == 32 * subbands - 1);
        if (refused)
          fail($sformatf("basis pair %0d macro %0d row %0d: window write refused", pair, macro, row));
      end
    end
  endtask

  task automatic apply_setup();
    for (int i = 0; i + 1 < MAX_SETUP && setup_mem[i] != 32'hFFF; i += 2) begin
      axil_write(setup_mem[i][11:0], setup_mem[i+1]);
      if (setup_mem[i][11:0] == REG_CMD && setup_mem[i+1][1])
        jacobi_start_cycle = write_response_cycle;

      // Wait for a clear to end
      if (setup_mem[i][11:0] == REG_CMD && setup_mem[i+1][2]) begin
        logic [31:0] status;
        status = 32'h0004_0000;
        for (int poll = 0; poll < 100 && status[18]; poll++)
          axil_read(REG_STATUS, status);
        if (status[18])
          fail($sformatf("setup line %0d: CMD.cov_clear did not finish", i / 2));
      end
      if (setup_mem[i][11:0] == REG_MEM_CMD) begin
        logic [31:0] status;
        axil_read(REG_MEM_CMD, status);
        if (status[1])
          fail($sformatf("setup line %0d: memory window access refused", i / 2));
      end
    end
  endtask

  // ==========================================================================
  // Case events
  // ==========================================================================

  // Codes of events.hex: 1N port N reset, 20 core reset, 21 config reset,
  // 30 tready low, 40 CTRL write, 41 CMD write, 50 symbol strobe.
  bit events_done;

  task automatic strobe_pulse();
    @(negedge clk_core);
    sym_strobe = 1'b1;
    strobe_count++;
    @(negedge clk_core);
    sym_strobe = 1'b0;
  endtask

  task automatic run_events();
    int  index;
    int  code;
    int  argument;
    events_done = 1'b0;
    for (int e = 0; e < MAX_EVENTS; e++) begin
      if (event_mem[3 * e] == 32'hFFFF_FFFF)
        break;
      index    = event_mem[3 * e];
      code     = event_mem[3 * e + 1];
      argument = event_mem[3 * e + 2];
      if (code >= 'h10 && code < 'h18) begin
        while (port_line[code - 'h10] <= index && !port_done[code - 'h10])
          @(posedge fe_clk);
        fork
          port_reset_later(code - 'h10, 0.0, argument * rx_period_ps[code - 'h10] / 1000.0);
        join_none
      end else begin
        while (port_line[0] <= index && !port_done[0])
          @(posedge fe_clk);
        case (code)
          'h20: fork core_reset_later(0.0, argument * period_ns); join_none
          'h21: fork cfg_reset_later(0.0, argument * period_ns); join_none
          'h30: ready_low_until = core_cycle + argument;
          'h40: fork axil_write(REG_CTRL, argument); join_none
          'h41: fork axil_write(REG_CMD, argument); join_none
          'h50: fork strobe_pulse(); join_none
          default: fail($sformatf("event %0d: unknown code 0x%02h", e, code));
        endcase
      end
    end
    events_done = 1'b1;
  endtask

  // ==========================================================================
  // Strict and keyed comparison
  // ==========================================================================

  int  keyed_next;
  int  keyed_matched;
  int  keyed_dropped_prbs;
  int  keyed_partial_prbs;
  bit  missing_record [MAX_BEATS / 4];

  function automatic string beat_text(logic [69:0] beat);
    return $sformatf("user %0d dest %0d last %0d data %016h", beat[69:68], beat[67:65], beat[64], beat[63:0]);
  endfunction

  function automatic void strict_record(logic [255:0] bytes, real accept_time);
    int first;
    first = beat_count - 4;
    for (int b = 0; b < 4; b++) begin
      if (first + b >= expect_beats) begin
        fail($sformatf("beat %0d beyond the %0d expected: %s", first + b, expect_beats,
                       beat_text(record_beat[b])));
        return;
      end
      if (record_beat[b] !== expect_mem[first + b])
        fail($sformatf("beat %0d (%s): got %s, expected %s", first + b, record_name(bytes),
                       beat_text(record_beat[b]), beat_text(expect_mem[first + b])));
    end
    note_prb_timing(bytes, accept_time);
  endfunction

  function automatic logic [19:0] expect_key(int record);
    logic [63:0] head;
    head = expect_mem[4 * record][63:0];
    return {head[23:16], head[11:9], head[8:0]};
  endfunction

  // A record is matched to the next expected record with the same symbol,
  // PRB and stream, so the order is kept and skipped records are missing.
  function automatic void keyed_record(logic [255:0] bytes, real accept_time);
    logic [19:0] key;
    int          found;
    key   = {bytes[23:16], bytes[11:9], bytes[8:0]};
    found = -1;
    for (int r = keyed_next; r < expect_beats / 4; r++) begin
      if (expect_key(r) == key) begin
        found = r;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record %s is not among the expected ones after record %0d",
                     record_name(bytes), keyed_next));
      return;
    end
    for (int r = keyed_next; r < found; r++)
      missing_record[r] = 1'b1;
    for (int b = 0; b < 4; b++)
      if (record_beat[b] !== expect_mem[4 * found + b])
        fail($sformatf("record %s beat %0d: got %s, expected %s", record_name(bytes), b,
                       beat_text(record_beat[b]), beat_text(expect_mem[4 * found + b])));
    keyed_next = found + 1;
    keyed_matched++;
    note_prb_timing(bytes, accept_time);
  endfunction

  // Missing records must form whole PRBs unless a core reset cut them
  task automatic keyed_summary(bit resets_allowed);
    int          r;
    int          count;
    logic [19:0] first;
    logic [19:0] key;
    for (int m = keyed_next; m < expect_beats / 4; m++)
      missing_record[m] = 1'b1;
    r = 0;
    keyed_dropped_prbs = 0;
    keyed_partial_prbs = 0;
    while (r < expect_beats / 4) begin
      if (!missing_record[r]) begin
        r++;
        continue;
      end
      first = expect_key(r);
      count = 0;
      while (r + count < expect_beats / 4 && missing_record[r + count]) begin
        key = expect_key(r + count);
        if (key[19:12] != first[19:12] || key[8:0] != first[8:0])
          break;
        count++;
      end
      if (count == 8 && first[11:9] == 0)
        keyed_dropped_prbs++;
      else
        keyed_partial_prbs++;
      r += count;
    end
    note($sformatf("records matched %0d of %0d, PRBs missing whole %0d, in part %0d",
                   keyed_matched, expect_beats / 4, keyed_dropped_prbs, keyed_partial_prbs));
    if (keyed_partial_prbs > 0 && !resets_allowed)
      fail($sformatf("%0d PRBs were sent in part", keyed_partial_prbs));
    if (keyed_next < expect_beats / 4 && !resets_allowed)
      fail("the last expected record never arrived");
  endtask

  // ==========================================================================
  // Throughput and latency figures
  // ==========================================================================

  int  figure_prbs;
  real symbol_first_done;
  int  timed_symbols;
  real re_cycles_worst;
  real latency_port0;
  real latency_port7;
  real latency_other;
  real latency_any;
  bit  timing_valid;

  // Latency runs from the falling edge that carries bit-time 7 of the PRB's
  // last RE at the last port to deliver it, to the acceptance of the PRB's
  // last beat.
  function automatic void note_prb_timing(logic [255:0] bytes, real accept_time);
    int  prb;
    int  last_re;
    int  last_port;
    real last_in;
    real latency;
    if (bytes[11:9] != 7)
      return;
    prb = bytes[8:0];
    if (prb == 0)
      symbol_first_done = accept_time;
    if (!timing_valid || prb != figure_prbs - 1)
      return;
    last_re   = 12 * prb + 11;
    last_port = -1;
    last_in   = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      if (last_re >= MAX_RE || accept_time - bit7_time[p][last_re] > 1000.0)
        return;
      if (bit7_time[p][last_re] > last_in) begin
        last_in   = bit7_time[p][last_re];
        last_port = p;
      end
    end
    latency = (accept_time - last_in) / period_ns;
    if (latency > latency_any)
      latency_any = latency;
    if (last_port == 0 && latency > latency_port0)
      latency_port0 = latency;
    else if (last_port == 7 && latency > latency_port7)
      latency_port7 = latency;
    else if (latency > latency_other)
      latency_other = latency;
    if (prb > 0) begin
      real rate;
      rate = (accept_time - symbol_first_done) / (12.0 * prb) / period_ns;
      if (rate > re_cycles_worst)
        re_cycles_worst = rate;
    end
    timed_symbols++;
    note($sformatf("symbol %0d: last RE from port %0d, latency %0.1f cycles", bytes[23:16],
                   last_port, latency));
  endfunction

  // ==========================================================================
  // Tagged traffic
  // ==========================================================================

  // Each port sends on antenna 0 the RE index and a symbol tag, and the basis
  // routes antenna 0 of port s alone to stream s (pair 0) or to stream 7 - s
  // (pair 1) with weight 0.5. With SCALE at its reset value the record then
  // carries the port's values unscaled, so every beat can be checked without
  // the model, whatever ports are present.
  int  plan_symbols;
  int  plan_prbs;
  int  plan_gap;
  int  plan_lead;
  int  plan_offset   [PORTS] = '{0, 1, 3, 2, 1, 0, 2, 3};
  int  plan_late     [PORTS][MAX_SYMBOLS];
  int  plan_pause_re [PORTS][MAX_SYMBOLS];
  int  plan_pause    [PORTS][MAX_SYMBOLS];
  int  plan_flag_re  [PORTS][MAX_SYMBOLS];
  int  plan_space_re [PORTS][MAX_SYMBOLS];
  bit  plan_silent   [PORTS][MAX_SYMBOLS];
  int  plan_align    [PORTS][MAX_SYMBOLS];

  // Lines per vector from plan_space_re on, long enough for the lockstep to
  // react to one vector before the next arrives
  localparam int PLAN_SPACE_LINES = 40;

  function automatic int plan_period();
    return 48 * plan_prbs + plan_gap;
  endfunction

  function automatic int plan_start(int p, int symbol);
    return plan_lead + symbol * plan_period() + plan_offset[p];
  endfunction

  task automatic plan_reset(int symbols, int prbs, int gap);
    plan_symbols = symbols;
    plan_prbs    = prbs;
    plan_gap     = gap;
    plan_lead    = 8;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < MAX_SYMBOLS; s++) begin
        plan_late[p][s]     = 0;
        plan_pause_re[p][s] = -1;
        plan_pause[p][s]    = 0;
        plan_flag_re[p][s]  = -1;
        plan_space_re[p][s] = -1;
        plan_silent[p][s]   = 1'b0;
        plan_align[p][s]    = 0;
      end
  endtask

  function automatic logic [33:0] lane_line(bit frame_rise, logic [15:0] rise, bit frame_fall,
                                            logic [15:0] fall);
    return {frame_rise, rise, frame_fall, fall};
  endfunction

  task automatic plan_build();
    int line;
    int tag;
    int total;
    total = plan_lead + plan_symbols * plan_period() + 64;
    clear_ports(total);
    port_lines = total;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < plan_symbols; s++) begin
        tag  = s % 15 + 1;
        line = plan_start(p, s) + plan_late[p][s];
        if (!plan_silent[p][s]) begin
          for (int k = 0; k < 12 * plan_prbs; k++) begin
            if (k == plan_pause_re[p][s])
              line += plan_pause[p][s];
            port_mem[p][line] = lane_line(1'b1, 16'(2 * (k + 1)), k == 0 || k == plan_flag_re[p][s],
                                          16'(2 * (16 * tag + p)));
            for (int a = 1; a < 4; a++)
              port_mem[p][line + a] = lane_line(1'b0, 16'($urandom), 1'b0, 16'($urandom));
            line += (plan_space_re[p][s] >= 0 && k >= plan_space_re[p][s]) ? PLAN_SPACE_LINES : 4;
          end
        end

        // Stray frame bits on falling edges in the gap, three rx cycles apart
        // so that they meet both phases of clk_cfg
        for (int n = 0; n < plan_align[p][s]; n++)
          port_mem[p][plan_start(p, s + 1) - plan_gap / 2 - 3 * n][16] = 1'b1;
      end
    end
  endtask

  function automatic logic [127:0] tagged_row(int pair, int row, int macro);
    logic [127:0] word;
    int           antenna;
    int           stream;
    word    = '0;
    antenna = row % 32;
    if (antenna % 4 == 0) begin
      stream = (pair == 0) ? antenna / 4 : 7 - antenna / 4;
      if (stream / 4 == macro)
        word[24 * (stream % 4) +: 12] = 12'h400;
    end
    return word;
  endfunction

  task automatic load_tagged_basis(int pair, int subbands);
    bit refused;
    for (int macro = 0; macro < 2; macro++) begin
      window_select(MEM_BASIS_PAIR + 2 * pair + macro);
      for (int row = 0; row < 32 * subbands; row++) begin
        window_write(row, tagged_row(pair, row, macro), refused,
                     row == 0 || row == 32 * subbands - 1);
        if (refused)
          fail($sformatf("basis pair %0d macro %0d row %0d: window write refused", pair, macro, row));
      end
    end
  endtask

  // Checker state for one output symbol
  int       tag_symbol;
  int       tag_value;
  int       tag_map;
  int       tag_last_key;
  int       tag_absent_from [8];
  int       tag_prbs_seen;
  int       tag_dropped;
  int       tag_full_symbols;
  int       tag_last_map;
  int       tag_previous_tag;
  int       tag_previous_symbol;
  int       tag_reset_mark;
  int       tag_strobe_mark;
  int       tag_map_changes;
  bit       tag_open;
  logic [7:0] tag_full_mask;

  task automatic tagged_reset_checker();
    tag_open            = 1'b0;
    tag_full_symbols    = 0;
    tag_dropped         = 0;
    tag_previous_tag    = -1;
    tag_previous_symbol = -1;
    tag_last_map   = -1;
    tag_map_changes     = 0;
    tag_reset_mark      = core_reset_count;
    tag_strobe_mark     = strobe_count;
  endtask

  function automatic void tagged_close();
    bit complete;
    if (!tag_open)
      return;
    tag_open = 1'b0;
    tag_full_mask = '0;
    for (int s = 0; s < 8; s++)
      if (tag_absent_from[s] >= 12 * plan_prbs)
        tag_full_mask[s] = 1'b1;
    complete = (tag_prbs_seen == plan_prbs) && (tag_full_mask == 8'hFF);
    if (complete)
      tag_full_symbols++;
    if (tag_map >= 0) begin
      if (tag_last_map >= 0 && tag_map != tag_last_map)
        tag_map_changes++;
      tag_last_map = tag_map;
    end
    note($sformatf("output symbol %0d: tag %0d, basis pair %0d, PRBs %0d, streams present 0x%02h",
                   tag_symbol, tag_value, tag_map, tag_prbs_seen, tag_full_mask));
  endfunction

  function automatic void tagged_open(int symbol);
    tagged_close();
    if (tag_previous_symbol >= 0 && core_reset_count == tag_reset_mark &&
        strobe_count == tag_strobe_mark && symbol != (tag_previous_symbol + 1) % 256)
      fail($sformatf("symbol number %0d follows %0d", symbol, tag_previous_symbol));
    tag_reset_mark      = core_reset_count;
    tag_strobe_mark     = strobe_count;
    tag_previous_symbol = symbol;
    tag_open      = 1'b1;
    tag_symbol    = symbol;
    tag_value     = -1;
    tag_map       = -1;
    tag_last_key  = -1;
    tag_prbs_seen = 0;
    for (int s = 0; s < 8; s++)
      tag_absent_from[s] = 1 << 20;
  endfunction

  function automatic void tagged_record(logic [255:0] bytes, real accept_time);
    int stream;
    int prb;
    int key;
    int re;
    int value_i;
    int value_q;
    int source;
    int map;

    stream = bytes[11:9];
    prb    = bytes[8:0];
    if (!tag_open || bytes[23:16] != tag_symbol || (prb == 0 && stream == 0 && tag_last_key >= 0))
      tagged_open(bytes[23:16]);
    key = 8 * prb + stream;
    if (prb >= plan_prbs)
      fail($sformatf("%s: PRB beyond the carrier", record_name(bytes)));

    // PRBs whole and in order
    if (key <= tag_last_key)
      fail($sformatf("%s out of order", record_name(bytes)));
    else if (stream != 0 && key != tag_last_key + 1)
      fail($sformatf("%s follows a PRB sent in part", record_name(bytes)));
    else if (stream == 0)
      tag_dropped += prb - (tag_last_key + 1) / 8;
    tag_last_key = key;
    if (stream == 7)
      tag_prbs_seen++;

    if (bytes[35:32] != 0)
      fail($sformatf("%s: exponent %0d, expected 0", record_name(bytes), bytes[35:32]));
    if (record_beat[0][69] !== 1'b0)
      fail($sformatf("%s: saturation flag set", record_name(bytes)));

    for (int r = 0; r < 12; r++) begin
      re      = 12 * prb + r;
      value_i = mantissa(bytes, 2 * r);
      value_q = mantissa(bytes, 2 * r + 1);
      if (value_i == 0 && value_q == 0) begin
        if (tag_absent_from[stream] > re)
          tag_absent_from[stream] = re;
        continue;
      end
      if (re > tag_absent_from[stream])
        fail($sformatf("%s RE %0d: stream present again within the symbol", record_name(bytes), r));
      if (value_i != re + 1)
        fail($sformatf("%s RE %0d: RE index %0d, expected %0d", record_name(bytes), r,
                       value_i - 1, re));
      source = value_q % 16;
      if (value_q < 16 || source >= 8) begin
        fail($sformatf("%s RE %0d: Q value %0d is no tag", record_name(bytes), r, value_q));
        continue;
      end
      if (source == stream)
        map = 0;
      else if (source == 7 - stream)
        map = 1;
      else begin
        fail($sformatf("%s RE %0d: values of port %0d", record_name(bytes), r, source));
        continue;
      end
      if (tag_value < 0) begin
        tag_value = value_q / 16;
        if (tag_value == tag_previous_tag)
          fail($sformatf("%s: symbol tag %0d sent twice", record_name(bytes), tag_value));
        tag_previous_tag = tag_value;
      end else if (value_q / 16 != tag_value) begin
        fail($sformatf("%s RE %0d: tag %0d within a symbol of tag %0d", record_name(bytes), r,
                       value_q / 16, tag_value));
      end
      if (tag_map < 0)
        tag_map = map;
      else if (map != tag_map)
        fail($sformatf("%s RE %0d: basis changed within the symbol", record_name(bytes), r));
    end
    if (prb == plan_prbs - 1 && stream == 7)
      tagged_close();
    note_prb_timing(bytes, accept_time);
  endfunction

  task automatic wait_full_symbols(int count, int timeout_cycles, string what);
    int target;
    longint limit;
    target = tag_full_symbols + count;
    limit  = core_cycle + timeout_cycles;
    while (tag_full_symbols < target && core_cycle < limit)
      @(posedge clk_core);
    if (tag_full_symbols < target) begin
      fail($sformatf("%s: every port not back in the output within %0d cycles", what, timeout_cycles));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Post-traffic checks
  // ==========================================================================

  task automatic wait_drain(int quiet_cycles, int limit_cycles);
    longint limit;
    real    quiet_ns;
    limit    = core_cycle + limit_cycles;
    quiet_ns = quiet_cycles * period_ns;
    while (core_cycle < limit && $realtime - last_beat_time < quiet_ns)
      @(posedge clk_core);
    if (core_cycle >= limit)
      fail("the stream did not go quiet");
  endtask

  int          expect_late;
  int          expect_mismatch;
  logic [31:0] expect_port_error [PORTS];

  task automatic check_counters(int drop_expected, int skip_expected);
    logic [31:0] drop;
    logic [31:0] skip;
    logic [31:0] late;
    logic [31:0] mismatch;
    logic [31:0] port_error;
    logic [31:0] irq_status;
    bit          overflow;
    bit          align;
    axil_read(REG_DROP_COUNT, drop);
    axil_read(REG_TAP_SKIP_COUNT, skip);
    axil_read(REG_LATE_COUNT, late);
    axil_read(REG_MISMATCH_COUNT, mismatch);
    axil_read(REG_IRQ_STATUS, irq_status);
    overflow = 1'b0;
    align    = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      axil_read(REG_PORT_ERR + 12'(4 * p), port_error);
      if (expect_port_error[p] != 32'hFFFF_FFFF && port_error != expect_port_error[p])
        fail($sformatf("PORT_ERR %0d reads 0x%08h, expected 0x%08h", p, port_error,
                       expect_port_error[p]));
      if (port_error[15:0] != 0)
        overflow = 1'b1;
      if (port_error[31:16] != 0)
        align = 1'b1;
    end
    note($sformatf("DROP_COUNT %0d, TAP_SKIP_COUNT %0d, LATE_COUNT %0d, MISMATCH_COUNT %0d, IRQ_STATUS 0x%02h",
                   drop, skip, late, mismatch, irq_status));
    if (expect_late >= 0 && late != expect_late)
      fail($sformatf("LATE_COUNT %0d, expected %0d", late, expect_late));
    if (expect_mismatch >= 0 && mismatch != expect_mismatch)
      fail($sformatf("MISMATCH_COUNT %0d, expected %0d", mismatch, expect_mismatch));
    if (drop_expected >= 0 && drop != drop_expected)
      fail($sformatf("DROP_COUNT %0d, expected %0d", drop, drop_expected));
    if (skip_expected >= 0 && skip != skip_expected)
      fail($sformatf("TAP_SKIP_COUNT %0d, expected %0d", skip, skip_expected));
    if (drop[31:16] != 0 || skip[31:16] != 0 || late[31:16] != 0 || mismatch[31:16] != 0)
      fail("counter bits above 15 set");
    if (!case_clears) begin
      if (irq_status[0] != (drop != 0) || irq_status[1] != (late != 0) ||
          irq_status[2] != (mismatch != 0) || irq_status[3] != overflow ||
          irq_status[4] != align || irq_status[5] != (skip != 0))
        fail($sformatf("IRQ_STATUS 0x%02h disagrees with the counters", irq_status));
    end
  endtask

  // Every word of a subband that the case changes is compared, and the first
  // and last word of the others, which keeps the window traffic short.
  task automatic check_covariance();
    logic [127:0] data;
    logic [31:0]  status;
    bit           refused;
    bit           active [8];
    int           mismatches;
    int           compared;
    int           word;

    // The window reaches the banks only with the accumulator off and idle
    axil_write(REG_CTRL, 32'h0);
    status = 32'h0004_0000;
    for (int poll = 0; poll < 100 && status[18]; poll++)
      axil_read(REG_STATUS, status);

    for (int subband = 0; subband < 8; subband++) begin
      active[subband] = 1'b0;
      for (int m = 0; m < 264; m++)
        if (cov_mem[264 * subband + m] != 0)
          active[subband] = 1'b1;
    end
    mismatches = 0;
    compared   = 0;
    for (int bank = 0; bank < 9; bank++) begin
      window_select(MEM_COV_BANK + bank);
      for (int address = 0; 9 * address + bank < COV_WORDS; address++) begin
        word = 9 * address + bank;
        if (!active[word / 264] && word % 264 != 0 && word % 264 != 263)
          continue;
        window_read(address, 2, data, refused, compared < 9);
        compared++;
        if (refused) begin
          fail($sformatf("covariance bank %0d: window read refused", bank));
          return;
        end
        if (data[63:0] !== cov_mem[word]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("covariance word %0d: got %016h, expected %016h", word, data[63:0],
                           cov_mem[word]));
        end
      end
    end
    note($sformatf("covariance: %0d of %0d words compared differ", mismatches, compared));
  endtask

  // Words of the covariance that the workload's taps leave, listed by the
  // case workload_taps. A window read reaches the banks only with the
  // accumulator off and idle.
  logic [31:0] check_words [64];

  task automatic check_workload_taps();
    logic [127:0] data;
    logic [31:0]  status;
    bit           refused;
    int           word;
    int           bank;
    int           mismatches;

    if (!file_exists("tests/cases/workload_taps/cov.hex") ||
        !file_exists("tests/cases/workload_taps/check.hex")) begin
      fail("case workload_taps is missing");
      return;
    end
    $readmemh("tests/cases/workload_taps/cov.hex", cov_mem);
    check_words[0] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/workload_taps/check.hex", check_words);
    axil_write(REG_CTRL, 32'h0);
    status = 32'h0004_0000;
    for (int poll = 0; poll < 100 && status[18]; poll++)
      axil_read(REG_STATUS, status);

    mismatches = 0;
    bank       = -1;
    for (int n = 0; n < 64 && check_words[n] != 32'hFFFF_FFFF; n++) begin
      word = check_words[n];
      if (word % 9 != bank) begin
        bank = word % 9;
        window_select(MEM_COV_BANK + bank);
      end
      window_read(word / 9, 2, data, refused);
      if (refused || data[63:0] !== cov_mem[word]) begin
        mismatches++;
        fail($sformatf("covariance word %0d after the workload: got %016h, expected %016h%s", word,
                       data[63:0], cov_mem[word], refused ? " (refused)" : ""));
      end
    end
    if (check_words[0] == 32'hFFFF_FFFF)
      fail("case workload_taps lists no word");
    note($sformatf("covariance after the workload: %0d listed words differ", mismatches));
  endtask

  task automatic wait_jacobi(int sweeps_per_pass, bit figure);
    logic [31:0] status;
    longint      limit;
    limit  = core_cycle + 3_000_000;
    status = '0;
    while (!status[6] && core_cycle < limit)
      axil_read(REG_IRQ_STATUS, status);
    if (!status[6]) begin
      fail("the Jacobi pass did not finish");
      return;
    end
    note($sformatf("Jacobi pass of %0d sweeps in %0d cycles", sweeps_per_pass,
                   core_cycle - jacobi_start_cycle));
    if (figure) begin
      $display("FIGURE sweep_cycles %0d", (core_cycle - jacobi_start_cycle) / sweeps_per_pass);
      if ((core_cycle - jacobi_start_cycle) / sweeps_per_pass > 50000)
        fail("a sweep of one subband takes more than 50,000 cycles");
    end
  endtask

  // Collisions with a running pass (Interface, section 3): a second start is
  // ignored, and the window may neither write the shadow basis nor reach the
  // working and eigenvector banks.
  task automatic jacobi_collisions();
    logic [31:0] status;
    bit          refused;
    int          subband;
    axil_read(REG_STATUS, status);
    if (!status[17]) begin
      fail("Jacobi engine not busy after CMD.jacobi_start");
      return;
    end
    axil_write(REG_CMD, 32'h2);
    subband = 0;
    while (subband < 7 && !case_jacobi[subband])
      subband++;
    window_select(MEM_BASIS_PAIR + (status[20] ? 0 : 2));
    window_write(32 * subband, 128'h0, refused);
    if (!refused)
      fail("window write to the shadow basis accepted during the Jacobi pass");
    window_wdata_known = 1'b0;
    window_select(MEM_WORK_BANK + 1);
    window_read(5, 2, data_wide, refused);
    if (!refused)
      fail("window read of working bank 1 accepted during the Jacobi pass");
    window_select(MEM_VECTOR_BANK + 2);
    window_write(5, 128'h0, refused);
    if (!refused)
      fail("window write to eigenvector bank 2 accepted during the Jacobi pass");
  endtask

  // A pass started by a case event, during traffic
  task automatic wait_event_pass();
    logic [31:0] status;
    longint      limit;
    limit  = core_cycle + 200000;
    status = 32'h0002_0000;
    while (status[17] && core_cycle < limit)
      axil_read(REG_STATUS, status);
    if (status[17]) begin
      fail("the Jacobi pass started during traffic did not finish");
      return;
    end
    axil_read(REG_IRQ_STATUS, status);
    if (!status[6])
      fail("no Jacobi pass ran during traffic");
  endtask

  task automatic check_single_pass();
    logic [31:0] status;
    axil_write(REG_IRQ_STATUS, 32'h40);
    wait_core_cycles(2000);
    axil_read(REG_STATUS, status);
    if (status[17])
      fail("a second Jacobi pass runs after a start command during the first");
    axil_read(REG_IRQ_STATUS, status);
    if (status[6])
      fail("jacobi_done set again after the pass");
  endtask

  task automatic check_shadow();
    logic [31:0]  status;
    logic [127:0] data;
    bit           refused;
    int           pair;
    int           mismatches;
    axil_read(REG_STATUS, status);
    pair       = status[20] ? 0 : 1;
    mismatches = 0;
    for (int macro = 0; macro < 2; macro++) begin
      window_select(MEM_BASIS_PAIR + 2 * pair + macro);
      for (int subband = 0; subband < 8; subband++) begin
        if (!case_jacobi[subband])
          continue;
        for (int row = 32 * subband; row < 32 * subband + 32; row++) begin
          window_read(row, 3, data, refused);
          if (refused) begin
            fail("shadow basis: window read refused");
            return;
          end
          if (data[95:0] !== shadow_mem[2 * row + macro][95:0]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("shadow row %0d macro %0d: got %024h, expected %024h", row, macro,
                             data[95:0], shadow_mem[2 * row + macro][95:0]));
          end
        end
      end
    end
    note($sformatf("shadow basis (pair %0d): %0d rows differ", pair, mismatches));
  endtask

  // Rows of a pass that a basis swap met. Each subband must be whole in one
  // pair, the subbands written before the swap in the pair that is active
  // after it and the later ones in the other. Rows 0 and 31 of every
  // subband hold a mark in both pairs before the pass, so a subband that
  // the swap splits matches in neither pair.
  task automatic check_pass_pairs();
    logic [31:0]  status;
    logic [127:0] data;
    bit           refused;
    bit           whole [2][8];
    int           home [8];
    int           active;
    int           written_before;
    int           written_after;
    int           mismatches;
    int           row;

    axil_read(REG_STATUS, status);
    if (status[19])
      fail("basis swap still pending after the pass");
    active = status[20];

    // Marked rows in both pairs
    for (int pair = 0; pair < 2; pair++)
      for (int subband = 0; subband < 8; subband++)
        whole[pair][subband] = case_jacobi[subband];
    for (int memory = 0; memory < 4; memory++) begin
      window_select(MEM_BASIS_PAIR + memory);
      for (int subband = 0; subband < 8; subband++) begin
        if (!case_jacobi[subband])
          continue;
        for (int side = 0; side < 2; side++) begin
          row = 32 * subband + 31 * side;
          window_read(row, 3, data, refused, subband == 0 && side == 0);
          if (refused || data[95:0] !== pass_mem[2 * row + memory % 2][95:0])
            whole[memory / 2][subband] = 1'b0;
        end
      end
    end

    // Each subband in one pair, in pass order
    written_before = 0;
    written_after  = 0;
    for (int subband = 0; subband < 8; subband++) begin
      home[subband] = -1;
      if (!case_jacobi[subband])
        continue;
      if (whole[0][subband] == whole[1][subband]) begin
        fail($sformatf("subband %0d: rows 0 and 31 of the pass found in %s pair", subband,
                       whole[0][subband] ? "each" : "no single"));
        continue;
      end
      home[subband] = whole[1][subband] ? 1 : 0;
      if (home[subband] == active) begin
        written_before++;
        if (written_after > 0)
          fail($sformatf("subband %0d written before the swap, after a subband written after it",
                         subband));
      end else begin
        written_after++;
      end
    end
    if (written_before == 0 || written_after == 0)
      fail($sformatf("the swap did not meet the pass: %0d subbands before it, %0d after",
                     written_before, written_after));

    // Other rows in the subband's own pair
    mismatches = 0;
    for (int memory = 0; memory < 4; memory++) begin
      window_select(MEM_BASIS_PAIR + memory);
      for (int subband = 0; subband < 8; subband++) begin
        if (home[subband] != memory / 2)
          continue;
        for (row = 32 * subband + 1; row < 32 * subband + 31; row++) begin
          window_read(row, 3, data, refused, 1'b0);
          if (data[95:0] !== pass_mem[2 * row + memory % 2][95:0]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("pass row %0d macro %0d in pair %0d: got %024h, expected %024h", row,
                             memory % 2, memory / 2, data[95:0],
                             pass_mem[2 * row + memory % 2][95:0]));
          end
        end
      end
    end
    note($sformatf("pass rows: %0d subbands in pair %0d before the swap, %0d in pair %0d after it, %0d rows differ",
                   written_before, active, written_after, 1 - active, mismatches));
  endtask

  // Eigenvalues and eigenvectors after a pass, by the word map of
  // Specification 3.5.6: the words of the working matrix that hold its
  // diagonal, and with vectors set every word of the eigenvector banks.
  task automatic check_jacobi_banks(bit vectors);
    logic [127:0] data;
    logic [63:0]  expected;
    logic [63:0]  mask;
    bit           refused;
    int           row;
    int           column;
    int           mismatches;
    int           compared;

    mismatches = 0;
    compared   = 0;
    for (int bank = 0; bank < 4; bank++) begin
      window_select(MEM_WORK_BANK + bank);
      for (int address = 0; address < 128; address++) begin
        row  = address / 4;
        mask = '0;
        for (int half = 0; half < 2; half++) begin
          column = 8 * (address % 4) + 4 * half + (bank - row + 32) % 4;
          if (column == row)
            mask[32 * half +: 32] = '1;
        end
        if (mask == 0)
          continue;
        window_read(address, 2, data, refused, compared == 0);
        compared++;
        expected = work_mem[128 * bank + address];
        if (refused || (data[63:0] & mask) !== (expected & mask)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("working bank %0d word %0d: got %016h, expected %016h (mask %016h)",
                           bank, address, data[63:0], expected, mask));
        end
      end
    end

    for (int bank = 0; bank < 4 && vectors; bank++) begin
      window_select(MEM_VECTOR_BANK + bank);
      for (int address = 0; address < 128; address++) begin
        window_read(address, 2, data, refused, address == 0);
        compared++;
        expected = vector_mem[128 * bank + address];
        if (refused || data[63:0] !== expected) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("eigenvector bank %0d word %0d: got %016h, expected %016h",
                           bank, address, data[63:0], expected));
        end
      end
    end
    note($sformatf("Jacobi banks: %0d of %0d words compared differ", mismatches, compared));
  endtask

  // A further pass from a case played on top of the last one, without a
  // reset: jacobi_done of the pass before is cleared, the covariance is
  // written, the pass runs, and its shadow rows and eigenvalues are compared.
  task automatic run_next_pass(string name);
    int passes;
    axil_write(REG_IRQ_STATUS, 32'h40);
    load_case(name);
    jacobi_start_cycle = -1;
    apply_setup();
    if (jacobi_start_cycle < 0) begin
      fail($sformatf("case %s starts no Jacobi pass", name));
      return;
    end
    passes = 0;
    for (int b = 0; b < 8; b++)
      passes += case_jacobi[b];
    wait_jacobi(passes * int'(case_jacobi[11:8]), 1'b0);
    if (has_shadow)
      check_shadow();
    if (has_banks)
      check_jacobi_banks(1'b0);
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic initial_reset(real length_ns);
    pulse_resets(1'b1, 1'b1, '1, length_ns);
    wait_core_cycles(8);
    checks_armed = 1'b1;
    window_wdata_known = 1'b0;
  endtask

  task automatic arm_sink(int mode);
    sink_mode          = mode;
    sink_armed         = 1'b1;
    beat_count         = 0;
    record_fill        = 0;
    keyed_next         = 0;
    keyed_matched      = 0;
    symbol_first_done  = 0.0;
    last_beat_time     = $realtime;
    for (int r = 0; r < MAX_BEATS / 4; r++)
      missing_record[r] = 1'b0;
    if (mode == MODE_TAGGED)
      tagged_reset_checker();
  endtask

  task automatic tagged_bring_up(int prbs, int subband_prbs, bit both_pairs);
    initial_reset(120.0);
    load_tagged_basis(0, used_subbands(prbs, subband_prbs));
    if (both_pairs)
      load_tagged_basis(1, used_subbands(prbs, subband_prbs));
    axil_write(REG_CARRIER, {7'd0, 9'(subband_prbs), 7'd0, 9'(prbs)});
    figure_prbs = prbs;
    arm_sink(MODE_TAGGED);
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic print_latency_figures();
    if (timed_symbols == 0) begin
      fail("no PRB gave a latency figure");
      return;
    end
    note($sformatf("latency with port 0 last %0.1f, with port 7 last %0.1f, other %0.1f cycles",
                   latency_port0, latency_port7, latency_other));
    if (latency_port0 == 0.0 || latency_port7 == 0.0)
      fail("latency not measured with both port 0 and port 7 as the last port");
    $display("FIGURE re_cycles %0.2f", re_cycles_worst);
    $display("FIGURE latency_cycles %0.1f", latency_any);
  endtask

  task automatic run_case(string name, int mode);
    bit workload;
    bit idle;

    workload     = (name == "workload");
    idle         = (name == "idle");
    timing_valid = workload;
    initial_reset(120.0);
    load_case(name);
    if (meta[15] != 32'hFFFF_FFFF)
      mode = meta[15][0] ? MODE_KEYED : MODE_STRICT;
    if (has_basis)
      load_basis(0, used_subbands(case_prbs, case_subband_prbs));
    jacobi_start_cycle = -1;
    apply_setup();
    if (jacobi_start_cycle >= 0)
      jacobi_collisions();
    play_case(mode, workload, idle);
  endtask

  // A case played on top of the last one, without a reset, on the basis that
  // the last one loaded. Clearing CTRL.enable makes every port absent, as a
  // reset would, and the counters and IRQ_STATUS are cleared so that the
  // case's counts apply as they stand.
  task automatic run_next_case(string name);
    int mode;
    axil_write(REG_CTRL, 32'h0);
    axil_write(REG_CMD, 32'h8);
    axil_write(REG_IRQ_STATUS, 32'h7F);
    load_case(name);
    mode = meta[15][0] ? MODE_KEYED : MODE_STRICT;
    timing_valid = 1'b0;
    jacobi_start_cycle = -1;
    apply_setup();
    play_case(mode, 1'b0, 1'b0);
  endtask

  task automatic play_case(int mode, bit workload, bit idle);
    int     drop_expected;
    int     skip_expected;
    longint limit;

    figure_prbs = case_prbs;
    arm_sink(mode);
    fork
      run_events();
    join_none
    if (workload)
      $display("FIGURE load_start_ns %0d", longint'($realtime));
    if (idle)
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
    start_stimulus();
    wait_stimulus_done();
    while (!events_done)
      @(posedge clk_core);
    if (idle)
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (mode == MODE_STRICT) begin
      limit = core_cycle + 20000;
      while (beat_count < expect_beats && core_cycle < limit)
        @(posedge clk_core);
    end
    if (workload)
      $display("FIGURE load_end_ns %0d", longint'($realtime));
    wait_drain(400, 400000);
    sink_armed = 1'b0;
    if (mode == MODE_STRICT && beat_count != expect_beats)
      fail($sformatf("%0d beats received, %0d expected", beat_count, expect_beats));

    drop_expected = (meta[2] == 32'hFFFF_FFFF) ? -1 : int'(meta[2]);
    skip_expected = (meta[3] == 32'hFFFF_FFFF) ? -1 : int'(meta[3]);
    if (mode == MODE_KEYED) begin
      keyed_summary(core_reset_count > 1);
      if (drop_expected < 0 && core_reset_count <= 1)
        drop_expected = keyed_dropped_prbs;
      else if (drop_expected >= 0 && drop_expected != keyed_dropped_prbs && core_reset_count <= 1)
        fail($sformatf("%0d PRBs missing, the case expects %0d dropped", keyed_dropped_prbs,
                       drop_expected));
    end

    if (jacobi_start_cycle >= 0) begin
      int passes;
      passes = 0;
      for (int b = 0; b < 8; b++)
        passes += case_jacobi[b];
      wait_jacobi((passes == 0 ? 1 : passes) * (case_jacobi[11:8] == 0 ? 1 : int'(case_jacobi[11:8])),
                  1'b1);
      check_single_pass();
    end else if (has_shadow || has_pass) begin
      wait_event_pass();
    end
    if (idle)
      expect_read(REG_STATUS, 32'h0, 32'h0001_FFFF);
    check_counters(core_reset_count > 1 ? -1 : drop_expected, skip_expected);
    if (has_cov)
      check_covariance();
    if (has_shadow)
      check_shadow();
    if (has_pass)
      check_pass_pairs();
    if (has_banks)
      check_jacobi_banks(1'b1);
    if (workload)
      print_latency_figures();
  endtask

  // ==========================================================================
  // Config reset alone
  // ==========================================================================

  task automatic run_reset_cfg();
    logic [31:0] data;
    bit          refused;

    tagged_bring_up(4, 2, 1'b0);
    window_select(MEM_COV_BANK + 2);
    window_write(9, 128'h0F1E_2D3C_4B5A_6978, refused);
    axil_write(REG_CTRL, 32'h1);
    plan_reset(12, 4, 40);
    plan_build();
    start_stimulus();

    // Early in symbol 4, so that the PRB count written first after the
    // reset still ends the symbol
    wait_line(0, plan_start(0, 4) + 16);
    rst_cfg_n = 1'b0;
    window_wdata_known = 1'b0;
    wait_core_cycles(150);
    rst_cfg_n = 1'b1;

    // First access, then the reset values
    axil_write(REG_CARRIER, {7'd0, 9'd2, 7'd0, 9'd4});
    expect_read(REG_CARRIER, 32'h0002_0004);
    expect_read(REG_ID, 32'h4648_4301);
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_SCALE, 32'h4);
    expect_read(REG_COV, 32'h6);
    expect_read(REG_LOCK, 32'h40);
    expect_read(REG_JACOBI, 32'h8FF);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_MEM_SEL, 32'h0);
    axil_read(REG_STATUS, data);
    if (data[7:0] != 0)
      fail($sformatf("ports present 0x%02h with CTRL.enable clear", data[7:0]));

    // SRAM contents kept, window usable at once
    window_select(MEM_COV_BANK + 2);
    window_read(9, 2, data_wide, refused);
    if (refused || data_wide[63:0] !== 64'h0F1E_2D3C_4B5A_6978)
      fail("covariance bank 2 word 9 not read back after the config reset");

    axil_write(REG_CTRL, 32'h1);
    wait_full_symbols(1, 8000, "after the config reset");
    wait_stimulus_done();
    wait_drain(400, 20000);
    tagged_close();
    if (tag_full_symbols < 6)
      fail($sformatf("only %0d complete symbols", tag_full_symbols));
    check_counters(0, -1);
  endtask

  // ==========================================================================
  // Minimum-length resets
  // ==========================================================================

  // 100 ns is the minimum length of every reset (Specification, section 5.3)
  localparam real RESET_MIN_NS = 100.0;

  task automatic check_reset_state();
    logic [31:0] data;
    expect_read(REG_ID, 32'h4648_4301);
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_CARRIER, 32'h0022_0111);
    expect_read(REG_SCALE, 32'h4);
    expect_read(REG_COV, 32'h6);
    expect_read(REG_LOCK, 32'h40);
    expect_read(REG_JACOBI, 32'h8FF);
    expect_read(REG_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_DROP_COUNT, 32'h0);
    expect_read(REG_TAP_SKIP_COUNT, 32'h0);
    expect_read(REG_LATE_COUNT, 32'h0);
    expect_read(REG_MISMATCH_COUNT, 32'h0);
    for (int p = 0; p < PORTS; p++)
      expect_read(REG_PORT_ERR + 12'(4 * p), 32'h0);
    expect_read(REG_MEM_SEL, 32'h0);
    expect_read(REG_MEM_ADDR, 32'h0);
    for (int i = 0; i < 4; i++) begin
      expect_read(REG_MEM_WDATA + 12'(4 * i), 32'h0);
      expect_read(REG_MEM_RDATA + 12'(4 * i), 32'h0);
    end
    expect_read(REG_MEM_CMD, 32'h0);
    if (m_axis_tvalid)
      fail("m_axis_tvalid high after reset");
    if (irq)
      fail("irq high after reset");
  endtask

  // Waits until port p drives the given line of its next symbol
  task automatic wait_next_symbol(int p, int line);
    wait_line(p, plan_start(p, sent_symbols[p]) + line);
  endtask

  task automatic run_reset_min();
    real         offset;
    logic [31:0] data;
    bit          refused;

    // Random start: every reset released, lanes toggling, then all together
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    fe_rst_n   = '1;
    plan_reset(2, 1, 20);
    plan_build();
    start_stimulus();
    #(300.0);
    play = 1'b0;
    pulse_resets(1'b1, 1'b1, '1, RESET_MIN_NS);
    wait_core_cycles(8);
    checks_armed = 1'b1;
    window_wdata_known = 1'b0;
    check_reset_state();

    // Traffic of one-PRB symbols
    window_select(MEM_COV_BANK + 5);
    window_write(17, 128'h1357_9BDF_0246_8ACE, refused);
    load_tagged_basis(0, 1);
    axil_write(REG_CARRIER, {7'd0, 9'd1, 7'd0, 9'd1});
    figure_prbs = 1;
    arm_sink(MODE_TAGGED);
    axil_write(REG_CTRL, 32'h1);
    plan_reset(MAX_SYMBOLS, 1, 40);
    plan_build();
    start_stimulus();
    wait_full_symbols(1, 3000, "after the reset from a random state");

    note("port 3 reset alone");
    // Port reset alone, mid-symbol
    wait_next_symbol(3, 20);
    port_reset_later(3, 0.0, RESET_MIN_NS);
    wait_full_symbols(1, 3000, "after the port 3 reset");

    note("core reset alone");
    // Core reset alone, mid-symbol. The window refuses while it lasts, and
    // the SRAM contents survive it.
    window_select(MEM_COV_BANK + 5);
    wait_next_symbol(0, 20);
    fork
      core_reset_later(0.0, RESET_MIN_NS);
    join_none
    wait_core_cycles(10);
    window_read(17, 2, data_wide, refused);
    if (!refused)
      fail("window read not refused during the core reset");
    axil_read(REG_STATUS, data);
    if (!data[21])
      fail("STATUS does not show the core in reset");
    if (!rst_core_n)
      @(posedge rst_core_n);
    window_read(17, 2, data_wide, refused);
    for (int retry = 0; retry < 8 && refused; retry++)
      window_read(17, 2, data_wide, refused);
    if (refused || data_wide[63:0] !== 64'h1357_9BDF_0246_8ACE)
      fail("covariance bank 5 word 17 not kept through the core reset");
    wait_full_symbols(1, 3000, "after the core reset");

    note("config reset alone");
    // Config reset alone, early in a symbol so that the PRB count written
    // first after it still ends the symbol
    wait_next_symbol(0, 4);
    cfg_reset_later(0.0, RESET_MIN_NS);
    axil_write(REG_CARRIER, {7'd0, 9'd1, 7'd0, 9'd1});
    axil_write(REG_CTRL, 32'h1);
    wait_full_symbols(1, 3000, "after the config reset");

    note("all resets together");
    // All together, mid-symbol
    wait_next_symbol(0, 20);
    pulse_resets(1'b1, 1'b1, '1, RESET_MIN_NS);
    axil_write(REG_CARRIER, {7'd0, 9'd1, 7'd0, 9'd1});
    axil_write(REG_CTRL, 32'h1);
    wait_full_symbols(1, 3000, "after all resets together");

    // Port reset swept 1 ns at a time across the crossing of RE 6: its
    // bit-times, the FIFO write, the pointer synchronizer and the report
    for (int trial = 0; trial < 14; trial++) begin
      wait_next_symbol(5, 4 * 6);
      offset = trial * 1.0;
      note($sformatf("port 5 reset at %0.1f ns into RE 6", offset));
      port_reset_later(5, offset, RESET_MIN_NS);
      wait_full_symbols(1, 3000, $sformatf("after the port 5 reset at %0.1f ns", offset));
    end

    // Core reset swept across the core side of the same crossing
    for (int trial = 0; trial < 8; trial++) begin
      wait_next_symbol(5, 4 * 6);
      offset = 8.0 + trial * 1.0;
      note($sformatf("core reset at %0.1f ns into RE 6 of port 5", offset));
      core_reset_later(offset, RESET_MIN_NS);
      wait_full_symbols(1, 3000, $sformatf("after the core reset at %0.1f ns", offset));
    end

    play = 1'b0;
    wait_drain(400, 20000);
    tagged_close();
    axil_read(REG_MISMATCH_COUNT, data);
    if (data != 0)
      fail($sformatf("MISMATCH_COUNT %0d after the resets", data));
    for (int p = 0; p < PORTS; p++) begin
      axil_read(REG_PORT_ERR + 12'(4 * p), data);
      if (data[15:0] != 0)
        fail($sformatf("port %0d lost %0d vectors to overflow after the resets", p, data[15:0]));
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic check_read_write();
    bit           refused;
    logic [127:0] data;

    // Read and write, with the field widths
    axil_write(REG_CARRIER, 32'hFFFF_FFFF);
    expect_read(REG_CARRIER, 32'h01FF_01FF);
    axil_write(REG_CARRIER, 32'h0022_0111);
    axil_write(REG_SCALE, 32'hFFFF_FFFF);
    expect_read(REG_SCALE, 32'hF);
    axil_write(REG_SCALE, 32'h4);
    axil_write(REG_COV, 32'h0000_0409);
    expect_read(REG_COV, 32'h0000_0409);
    axil_write(REG_COV, 32'h6);
    axil_write(REG_LOCK, 32'hFFFF_FFFF);
    expect_read(REG_LOCK, 32'hFFF);
    axil_write(REG_LOCK, 32'h40);
    axil_write(REG_JACOBI, 32'hFFFF_FFFF);
    expect_read(REG_JACOBI, 32'hFFF);
    axil_write(REG_JACOBI, 32'h8FF);
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'h7F);
    axil_write(REG_IRQ_ENABLE, 32'h0);
    axil_write(REG_MEM_SEL, 32'hFFFF_FFFF);
    expect_read(REG_MEM_SEL, 32'h1F);
    axil_write(REG_MEM_ADDR, 32'hFFFF_FFFF);
    expect_read(REG_MEM_ADDR, 32'hFF);
    for (int i = 0; i < 4; i++) begin
      axil_write(REG_MEM_WDATA + 12'(4 * i), 32'hA5C3_0F00 + i);
      expect_read(REG_MEM_WDATA + 12'(4 * i), 32'hA5C3_0F00 + i);
    end
    window_wdata_known = 1'b0;

    // Byte strobes
    axil_write(REG_MEM_WDATA, 32'hFFFF_FFFF);
    axil_write(REG_MEM_WDATA, 32'h1234_5678, 4'b0101);
    expect_read(REG_MEM_WDATA, 32'hFF34_FF78);

    // Unmapped and read-only addresses
    axil_write(12'h02C, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'h0);
    expect_read(12'h0FC, 32'h0);
    expect_read(12'h12C, 32'h0);
    expect_read(12'hFFC, 32'h0);
    axil_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'h4648_4301);
    axil_write(REG_DROP_COUNT, 32'h5);
    expect_read(REG_DROP_COUNT, 32'h0);
    axil_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0);

    // Window round trip on a covariance bank
    window_select(MEM_COV_BANK + 3);
    window_write(7, 128'h0123_4567_89AB_CDEF, refused);
    if (refused)
      fail("covariance window write refused while idle");
    window_write(8, 128'hFEDC_BA98_7654_3210, refused);
    window_read(7, 2, data, refused);
    if (refused || data[63:0] !== 64'h0123_4567_89AB_CDEF)
      fail($sformatf("covariance bank 3 word 7 reads %016h", data[63:0]));
    window_read(8, 2, data, refused);
    if (refused || data[63:0] !== 64'hFEDC_BA98_7654_3210)
      fail($sformatf("covariance bank 3 word 8 reads %016h", data[63:0]));
    expect_read(REG_MEM_CMD, 32'h0);

    // Working and eigenvector banks with the Jacobi idle, and the RB buffer
    // with CTRL.enable clear. Two words each, both written before either is
    // read, so that a read cannot pass for the write before it.
    for (int memory = MEM_WORK_BANK; memory <= MEM_RB_BUFFER; memory++) begin
      if (memory >= MEM_BASIS_PAIR && memory < MEM_RB_BUFFER)
        continue;
      window_select(memory);
      for (int word = 0; word < 2; word++) begin
        window_write(19 + 90 * word, window_pattern(memory, word), refused);
        if (refused)
          fail($sformatf("memory %0d: window write refused while idle", memory));
      end
      for (int word = 0; word < 2; word++) begin
        window_read(19 + 90 * word, 2, data, refused);
        if (refused || data[63:0] !== window_pattern(memory, word))
          fail($sformatf("memory %0d word %0d reads %016h, expected %016h", memory,
                         19 + 90 * word, data[63:0], window_pattern(memory, word)));
      end
    end

    // Memory numbers above the RB buffer are refused. A write of 0 to
    // MEM_CMD starts no access, so the refused bit stays.
    window_select(MEM_RB_BUFFER + 1);
    window_read(19, 2, data, refused);
    if (!refused)
      fail("window access to memory 22 not refused");
    axil_write(REG_MEM_CMD, 32'h0);
    expect_read(REG_MEM_CMD, 32'h2);
  endtask

  function automatic logic [63:0] window_pattern(int memory, int word);
    return {8'(memory), 8'(word), 16'h5A3C, 8'(~memory), 8'(3 * word + 1), 16'hC3A5};
  endfunction

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] counts [8];
    bit          refused;

    initial_reset(120.0);
    check_reset_state();
    check_read_write();

    // Traffic with the two pairs routing ports to streams in opposite order
    load_tagged_basis(0, 2);
    load_tagged_basis(1, 2);
    axil_write(REG_CARRIER, {7'd0, 9'd2, 7'd0, 9'd4});
    figure_prbs = 4;
    arm_sink(MODE_TAGGED);
    axil_write(REG_IRQ_ENABLE, 32'h1F);
    axil_write(REG_CTRL, 32'h1);

    plan_reset(18, 4, 100);
    plan_align[1][2]    = 4;
    plan_flag_re[4][5]  = 30;
    plan_late[6][7]     = 80;
    plan_pause_re[2][12] = 20;
    plan_pause[2][12]   = 90;
    plan_build();
    start_stimulus();

    // Two swap requests during symbol 3 merge into one swap
    wait_line(0, plan_start(0, 3) + 20);
    axil_write(REG_CMD, 32'h1);
    axil_write(REG_CMD, 32'h1);
    axil_read(REG_STATUS, data);
    if (!data[19])
      fail("swap not pending after CMD.swap");
    window_select(MEM_BASIS_PAIR);
    window_read(0, 3, data_wide, refused);
    if (!refused)
      fail("window read of the active basis not refused during traffic");
    window_select(MEM_RB_BUFFER);
    window_write(19, 128'h0, refused);
    if (!refused)
      fail("window write to the RB buffer not refused with CTRL.enable set");

    // Backpressure in symbol 9
    wait_line(0, plan_start(0, 9) + 40);
    ready_low_until = core_cycle + 300;

    // Long time-out before symbol 12, so port 2's pause overflows the others
    wait_line(0, plan_start(0, 11) + 20);
    axil_write(REG_LOCK, 32'hFFF);
    wait_line(0, plan_start(0, 13));
    axil_write(REG_LOCK, 32'h40);

    // Swap back during symbol 14
    wait_line(0, plan_start(0, 14) + 20);
    axil_write(REG_CMD, 32'h1);

    wait_stimulus_done();
    wait_drain(400, 20000);
    tagged_close();
    axil_read(REG_STATUS, data);
    if (data[19] || data[20])
      fail($sformatf("STATUS 0x%08h after two swaps: pending or pair 1 active", data));
    if (tag_map_changes != 2)
      fail($sformatf("basis changed %0d times for two swaps", tag_map_changes));

    // Events seen in status and counters
    axil_read(REG_DROP_COUNT, data);
    if (data != tag_dropped || data == 0)
      fail($sformatf("DROP_COUNT %0d, %0d PRBs missing", data, tag_dropped));
    expect_read(REG_MISMATCH_COUNT, 32'h1);
    axil_read(REG_LATE_COUNT, data);
    if (data == 0)
      fail("LATE_COUNT 0 after a late port");
    expect_read(REG_PORT_ERR + 12'(4 * 1), 32'h0004_0000, 32'hFFFF_0000);
    for (int p = 0; p < PORTS; p++)
      axil_read(REG_PORT_ERR + 12'(4 * p), counts[p]);
    if (counts[0][15:0] == 0)
      fail("no overflow counted on port 0");
    axil_read(REG_IRQ_STATUS, data);
    if (data[4:0] != 5'h1F)
      fail($sformatf("IRQ_STATUS 0x%02h, expected bits 0 to 4", data));
    if (!irq)
      fail("irq low with enabled events");

    // Write one to clear, bit by bit
    axil_write(REG_IRQ_STATUS, 32'h10);
    expect_read(REG_IRQ_STATUS, 32'h0F, 32'h1F);
    axil_write(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h0F, 32'h1F);
    axil_write(REG_IRQ_STATUS, 32'h0F);
    expect_read(REG_IRQ_STATUS, 32'h00, 32'h1F);
    if (irq)
      fail("irq high with every status bit cleared");

    // An enable write acts before its response
    axil_write(REG_IRQ_ENABLE, 32'h0);
    ready_low_until = core_cycle + 2000;
    plan_reset(2, 4, 40);
    plan_build();
    start_stimulus();
    wait_stimulus_done();
    ready_low_until = 0;
    wait_drain(400, 20000);
    tagged_close();
    axil_read(REG_IRQ_STATUS, data);
    if (!data[0])
      fail("no drop after a long backpressure");
    axil_write(REG_IRQ_ENABLE, 32'h1);
    cfg_sample();
    if (!irq)
      fail("irq low one clk_cfg cycle after the IRQ_ENABLE write response");

    // Counters clear together
    axil_write(REG_CMD, 32'h8);
    expect_read(REG_DROP_COUNT, 32'h0);
    expect_read(REG_LATE_COUNT, 32'h0);
    expect_read(REG_MISMATCH_COUNT, 32'h0);
    for (int p = 0; p < PORTS; p++)
      expect_read(REG_PORT_ERR + 12'(4 * p), 32'h0);

    check_overflow_and_clear();
    check_carrier_write();

    // RB buffer open to the window again after traffic
    window_select(MEM_RB_BUFFER);
    for (int word = 0; word < 2; word++) begin
      window_write(37 + 50 * word, window_pattern(MEM_RB_BUFFER, word + 2), refused);
      if (refused)
        fail("window write to the RB buffer refused after traffic with CTRL.enable clear");
    end
    for (int word = 0; word < 2; word++) begin
      window_read(37 + 50 * word, 2, data_wide, refused);
      if (refused || data_wide[63:0] !== window_pattern(MEM_RB_BUFFER, word + 2))
        fail($sformatf("RB buffer word %0d reads %016h after traffic, expected %016h",
                       37 + 50 * word, data_wide[63:0], window_pattern(MEM_RB_BUFFER, word + 2)));
    end
  endtask

  // Port 2 pauses before RE 2 of symbol 2 with a long time-out, so every
  // other port fills its FIFO. Their vectors from RE 14 on are spaced, so
  // each loses exactly one vector before its overflow makes it ABSENT and
  // the FIFO drains. The time-out is shortened again once port 2 resumes,
  // because the ports that rejoin in symbol 3 are then waited for. The
  // covariance, fed by one tap per symbol, is cleared by a command given
  // while the tap of symbol 2 is being processed.
  task automatic check_overflow_and_clear();
    logic [31:0]  data;
    logic [127:0] word;
    bit           refused;
    bit           busy_seen;

    axil_write(REG_CTRL, 32'h0);
    axil_write(REG_CARRIER, {7'd0, 9'd2, 7'd0, 9'd2});
    axil_write(REG_LOCK, 32'hFFF);
    figure_prbs = 2;
    arm_sink(MODE_TAGGED);
    axil_write(REG_CTRL, 32'h3);

    plan_reset(4, 2, 440);
    plan_pause_re[2][2] = 2;
    plan_pause[2][2]    = 360;
    for (int p = 0; p < PORTS; p++)
      if (p != 2)
        plan_space_re[p][2] = 14;
    plan_build();
    start_stimulus();

    wait_line(0, plan_start(0, 2));
    busy_seen = 1'b0;
    for (int poll = 0; poll < 1000 && !busy_seen; poll++) begin
      axil_read(REG_STATUS, data);
      busy_seen = data[18];
    end
    if (!busy_seen)
      fail("no covariance update after the tap of symbol 2");
    axil_write(REG_CMD, 32'h4);
    axil_write(REG_CTRL, 32'h1);
    axil_read(REG_STATUS, data);
    if (!data[18])
      fail("covariance idle right after CMD.cov_clear during an update");
    // Port 2 back after its pause
    wait_line(2, plan_start(2, 2) + 4 * 2 + 360 + 20);
    axil_write(REG_LOCK, 32'h40);

    wait_stimulus_done();
    wait_drain(400, 20000);
    tagged_close();
    axil_write(REG_CTRL, 32'h0);

    for (int p = 0; p < PORTS; p++)
      expect_read(REG_PORT_ERR + 12'(4 * p), (p == 2) ? 32'h0 : 32'h1);
    expect_read(REG_MISMATCH_COUNT, 32'h0);

    // Every bank of subband 0 reads zero after the clear
    data[18] = 1'b1;
    for (int poll = 0; poll < 100 && data[18]; poll++)
      axil_read(REG_STATUS, data);
    for (int bank = 0; bank < 9; bank++) begin
      window_select(MEM_COV_BANK + bank);
      for (int address = 0; address < 29; address += 14) begin
        window_read(address, 2, word, refused, address == 0);
        if (refused || word[63:0] !== 64'h0)
          fail($sformatf("covariance bank %0d word %0d reads %016h after CMD.cov_clear", bank,
                         address, word[63:0]));
      end
    end
  endtask

  // A CARRIER write during a symbol applies from the next symbol start. The
  // first write raises the PRB count past the only subband that the running
  // symbol loads, with CTRL.enable cleared just before it, and that symbol
  // must still end at its own last RE. The second lowers the count during
  // the last symbol of a burst, which must still be sent whole.
  task automatic check_carrier_write();
    logic [31:0] data;
    bit          ended;

    axil_write(REG_CMD, 32'h8);
    axil_write(REG_CARRIER, {7'd0, 9'd6, 7'd0, 9'd4});
    figure_prbs = 4;
    arm_sink(MODE_TAGGED);
    axil_write(REG_CTRL, 32'h1);
    plan_reset(2, 4, 40);
    plan_build();
    start_stimulus();

    // Enable cleared and a larger PRB count in PRB 2 of symbol 1
    wait_line(0, plan_start(0, 1) + 4 * 12 * 2);
    axil_write(REG_CTRL, 32'h0);
    axil_write(REG_CARRIER, {7'd0, 9'd6, 7'd0, 9'd9});
    axil_read(REG_STATUS, data);
    if (!data[16])
      fail("symbol 1 ended before the CARRIER write that was meant to meet it");
    ended = 1'b0;
    for (int poll = 0; poll < 200 && !ended; poll++) begin
      axil_read(REG_STATUS, data);
      ended = !data[16];
    end
    if (!ended)
      fail("symbol still active 200 reads after CARRIER.prbs was raised during it");
    wait_stimulus_done();
    wait_drain(400, 20000);
    tagged_close();
    if (tag_prbs_seen != 4)
      fail($sformatf("symbol cut by CTRL.enable sent %0d PRBs, expected 4", tag_prbs_seen));
    expect_read(REG_CARRIER, 32'h0006_0009);

    // The next symbols take the new count
    figure_prbs = 9;
    arm_sink(MODE_TAGGED);
    axil_write(REG_CTRL, 32'h1);
    plan_reset(3, 9, 40);
    plan_build();
    start_stimulus();

    // Smaller PRB count in PRB 3 of the last symbol
    wait_line(0, plan_start(0, 2) + 4 * 12 * 3);
    axil_write(REG_CARRIER, {7'd0, 9'd6, 7'd0, 9'd4});
    axil_read(REG_STATUS, data);
    if (!data[16])
      fail("symbol 2 not active at the CARRIER write that was meant to meet it");
    wait_stimulus_done();
    wait_drain(400, 20000);
    tagged_close();
    if (tag_full_symbols != 2)
      fail($sformatf("%0d complete symbols of 9 PRBs after the CARRIER writes, expected 2",
                     tag_full_symbols));
    axil_write(REG_CTRL, 32'h0);
    expect_read(REG_LATE_COUNT, 32'h0);
    expect_read(REG_MISMATCH_COUNT, 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic watchdog(real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  endtask

  int scenario;
  int case_mode;

  initial begin : main
    scenario = 0;
    rst_core_n         = 1'b0;
    rst_cfg_n          = 1'b0;
    fe_rst_n           = '0;
    sym_strobe         = 1'b0;
    m_axis_tready      = 1'b1;
    s_axil_awaddr      = '0;
    s_axil_awvalid     = 1'b0;
    s_axil_wdata       = '0;
    s_axil_wstrb       = '0;
    s_axil_wvalid      = 1'b0;
    s_axil_bready      = 1'b0;
    s_axil_araddr      = '0;
    s_axil_arvalid     = 1'b0;
    s_axil_rready      = 1'b0;
    scan_clk           = 1'b0;
    scan_en            = 1'b0;
    scan_mode          = 1'b0;
    scan_in            = '0;
    error_count        = 0;
    checks_armed       = 1'b0;
    core_cycle         = 0;
    core_reset_count   = 0;
    core_reset_age     = 0;
    strobe_count       = 0;
    play               = 1'b0;
    port_lines         = 0;
    sink_mode          = MODE_OFF;
    sink_armed         = 1'b0;
    ready_low_until    = 0;
    beat_count         = 0;
    record_fill        = 0;
    last_beat_time     = 0.0;
    requests_issued    = 0;
    requests_done      = 0;
    window_wdata_known = 1'b0;
    timing_valid       = 1'b0;
    timed_symbols      = 0;
    re_cycles_worst    = 0.0;
    latency_port0      = 0.0;
    latency_port7      = 0.0;
    latency_other      = 0.0;
    latency_any        = 0.0;
    jacobi_start_cycle = -1;
    transfer_end_ns    = -1.0;
    case_clears        = 1'b0;
    expect_late        = -1;
    expect_mismatch    = -1;
    for (int p = 0; p < PORTS; p++) begin
      expect_port_error[p] = 32'hFFFF_FFFF;
      port_cycle[p]   = 0;
      port_line[p]    = 0;
      port_done[p]    = 1'b0;
      sent_symbols[p] = 0;
      for (int r = 0; r < MAX_RE; r++) begin
        bit7_time[p][r]   = -1.0e9;
      end
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    note($sformatf("test %s, core clock period %0.3f ns", test_name, period_ns));

    fork
      run_core_clock();
      run_scan_clock();
      track_core_reset();
      stream_monitor();
      cfg_timing_monitor();
      cfg_reset_monitor();
      axil_server();
    join_none
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        drive_port(port);
      join_none
    end

    case (test_name)
      "workload", "sweep", "idle", "reset_port", "backlog", "late_port", "mismatch", "cov":
        case_mode = MODE_STRICT;
      "reset_core", "backpressure":
        case_mode = MODE_KEYED;
      "reset_cfg", "reset_min", "regs":
        case_mode = MODE_OFF;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    fork
      watchdog(test_name == "sweep" ? 3000.0 : 600.0);
    join_none
    if (case_mode != MODE_OFF) begin
      run_case(test_name, case_mode);
      if (test_name == "workload") begin
        check_workload_taps();
        run_next_case("overflow_flag");
        run_next_case("reset_flag");
      end
      if (test_name == "sweep") begin
        run_next_pass("sweep_sparse");
        run_next_pass("sweep_skip");
      end
      if (test_name == "late_port") begin
        run_next_case("rejoin");
        run_next_case("stray_flag");
        run_next_case("stray_flag_last");
        run_next_case("early_port");
        run_next_case("exempt_taken");
        run_next_case("exempt_bound");
        run_next_case("reset_short_gap");
        run_next_case("stray_flag_short_gap");
        run_next_case("lone_flag_late");
        run_next_case("left_out_window");
        run_next_case("leading_port_reset");
        run_next_case("stray_flag_lagging");
        run_next_case("reenable_lagging");
        run_next_case("core_reset_lagging");
      end
      if (test_name == "cov")
        run_next_case("swap_pass");
      finish_run();
    end
    case (test_name)
      "reset_cfg": scenario = 1;
      "reset_min": scenario = 2;
      default:     scenario = 3;
    endcase
  end

  // Each scenario is its own process, which keeps the simulator's code small
  initial begin : scenario_reset_cfg
    while (scenario == 0)
      @(posedge clk_core);
    if (scenario == 1) begin
      run_reset_cfg();
      finish_run();
    end
  end

  initial begin : scenario_reset_min
    while (scenario == 0)
      @(posedge clk_core);
    if (scenario == 2) begin
      run_reset_min();
      finish_run();
    end
  end

  initial begin : scenario_regs
    while (scenario == 0)
      @(posedge clk_core);
    if (scenario == 3) begin
      run_regs();
      finish_run();
    end
  end

endmodule
