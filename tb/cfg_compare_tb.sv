// ============================================================================
// cfg_compare_tb.sv
// Cycle comparison of the config unit's RTL and netlist
// ============================================================================

module cfg_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Inputs reach the netlist this long after the RTL, as if launched by its
  // own flops. The script sets it to the delay of its flop models.
  parameter real LAUNCH_NS = 0.010;

  localparam int SHOWN_CYCLES = 8;
  localparam int AXIL_TIMEOUT = 64;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_CARRIER    = 12'h008;
  localparam logic [11:0] ADDRESS_SCALE      = 12'h00C;
  localparam logic [11:0] ADDRESS_COV        = 12'h010;
  localparam logic [11:0] ADDRESS_LOCK       = 12'h014;
  localparam logic [11:0] ADDRESS_JACOBI     = 12'h018;
  localparam logic [11:0] ADDRESS_CMD        = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h024;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] ADDRESS_DROP       = 12'h030;
  localparam logic [11:0] ADDRESS_LATE       = 12'h038;
  localparam logic [11:0] ADDRESS_PORT_ERR   = 12'h040;
  localparam logic [11:0] ADDRESS_MEM_SEL    = 12'h100;
  localparam logic [11:0] ADDRESS_MEM_ADDR   = 12'h104;
  localparam logic [11:0] ADDRESS_MEM_WDATA  = 12'h108;
  localparam logic [11:0] ADDRESS_MEM_RDATA  = 12'h118;
  localparam logic [11:0] ADDRESS_MEM_CMD    = 12'h128;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct packed {
    logic         rst_core_n;
    logic         rst_cfg_n;
    logic         rst_n;
    logic [11:0]  awaddr;
    logic         awvalid;
    logic [31:0]  wdata;
    logic [3:0]   wstrb;
    logic         wvalid;
    logic         bready;
    logic [11:0]  araddr;
    logic         arvalid;
    logic         rready;
    logic         drop;
    logic         tap_skip;
    logic [7:0]   late;
    logic [7:0]   mismatch;
    logic [7:0]   overflow;
    logic [7:0]   align;
    logic         jacobi_done;
    logic [7:0]   present;
    logic [7:0]   expected;
    logic         symbol;
    logic         jacobi_busy;
    logic         cov_busy;
    logic         swap_pending;
    logic         active_pair;
    logic         cov_ack;
    logic         cov_refused;
    logic [63:0]  cov_rdata;
    logic         basis_ack;
    logic         basis_refused;
    logic [127:0] basis_rdata;
    logic         rb_ack;
    logic         rb_refused;
    logic [63:0]  rb_rdata;
    logic [63:0]  jacobi_rdata;
  } stimulus_t;

  typedef struct packed {
    logic        cfg_phase;
    logic        awready;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        irq;
    logic        cov_request;
    logic        basis_request;
    logic        rb_request;
    logic        jacobi_enable;
    logic        window_write;
    logic [3:0]  window_select;
    logic [7:0]  window_address;
  } response_t;

  logic      clk_core;
  stimulus_t stimulus;
  stimulus_t netlist_stimulus;
  response_t rtl;
  response_t netlist;

  assign #(LAUNCH_NS) netlist_stimulus = stimulus;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // ==========================================================================
  // RTL and netlist
  // ==========================================================================

  top_cfg u_rtl (
    .clk_core             (clk_core),
    .scan_clk             (1'b0),
    .scan_mode            (1'b0),
    .rst_core_n           (stimulus.rst_core_n),
    .rst_cfg_n            (stimulus.rst_cfg_n),
    .core_clock           (),
    .core_reset_sync_n    (),
    .rst_n                (stimulus.rst_n),
    .cfg_phase            (rtl.cfg_phase),
    .s_axil_awaddr        (stimulus.awaddr),
    .s_axil_awvalid       (stimulus.awvalid),
    .s_axil_awready       (rtl.awready),
    .s_axil_wdata         (stimulus.wdata),
    .s_axil_wstrb         (stimulus.wstrb),
    .s_axil_wvalid        (stimulus.wvalid),
    .s_axil_wready        (rtl.wready),
    .s_axil_bresp         (rtl.bresp),
    .s_axil_bvalid        (rtl.bvalid),
    .s_axil_bready        (stimulus.bready),
    .s_axil_araddr        (stimulus.araddr),
    .s_axil_arvalid       (stimulus.arvalid),
    .s_axil_arready       (rtl.arready),
    .s_axil_rdata         (rtl.rdata),
    .s_axil_rresp         (rtl.rresp),
    .s_axil_rvalid        (rtl.rvalid),
    .s_axil_rready        (stimulus.rready),
    .irq                  (rtl.irq),
    .ctrl_enable          (),
    .ctrl_cov_enable      (),
    .carrier_prbs         (),
    .carrier_subband_prbs (),
    .out_shift            (),
    .cov_shift            (),
    .cov_decimation       (),
    .lock_timeout         (),
    .jacobi_subbands      (),
    .jacobi_sweeps        (),
    .swap_request         (),
    .jacobi_start         (),
    .cov_clear_command    (),
    .drop_event           (stimulus.drop),
    .tap_skip_event       (stimulus.tap_skip),
    .late_event           (stimulus.late),
    .mismatch_event       (stimulus.mismatch),
    .overflow_event       (stimulus.overflow),
    .align_event          (stimulus.align),
    .jacobi_done_event    (stimulus.jacobi_done),
    .status_present       (stimulus.present),
    .status_expected      (stimulus.expected),
    .status_symbol        (stimulus.symbol),
    .status_jacobi_busy   (stimulus.jacobi_busy),
    .status_cov_busy      (stimulus.cov_busy),
    .status_swap_pending  (stimulus.swap_pending),
    .status_active_pair   (stimulus.active_pair),
    .window_cov_request   (rtl.cov_request),
    .window_basis_request (rtl.basis_request),
    .window_rb_request    (rtl.rb_request),
    .window_write         (rtl.window_write),
    .window_select        (rtl.window_select),
    .window_address       (rtl.window_address),
    .window_wdata         (),
    .cov_window_ack       (stimulus.cov_ack),
    .cov_window_refused   (stimulus.cov_refused),
    .cov_window_rdata     (stimulus.cov_rdata),
    .basis_window_ack     (stimulus.basis_ack),
    .basis_window_refused (stimulus.basis_refused),
    .basis_window_rdata   (stimulus.basis_rdata),
    .rb_window_ack        (stimulus.rb_ack),
    .rb_window_refused    (stimulus.rb_refused),
    .rb_window_rdata      (stimulus.rb_rdata),
    .jacobi_window_enable (rtl.jacobi_enable),
    .jacobi_window_write  (),
    .jacobi_window_bank   (),
    .jacobi_window_address(),
    .jacobi_window_wdata  (),
    .jacobi_window_rdata  (stimulus.jacobi_rdata)
  );

  top_cfg_netlist u_netlist (
    .clk_core             (clk_core),
    .scan_clk             (1'b0),
    .scan_mode            (1'b0),
    .rst_core_n           (netlist_stimulus.rst_core_n),
    .rst_cfg_n            (netlist_stimulus.rst_cfg_n),
    .core_clock           (),
    .core_reset_sync_n    (),
    .rst_n                (netlist_stimulus.rst_n),
    .cfg_phase            (netlist.cfg_phase),
    .s_axil_awaddr        (netlist_stimulus.awaddr),
    .s_axil_awvalid       (netlist_stimulus.awvalid),
    .s_axil_awready       (netlist.awready),
    .s_axil_wdata         (netlist_stimulus.wdata),
    .s_axil_wstrb         (netlist_stimulus.wstrb),
    .s_axil_wvalid        (netlist_stimulus.wvalid),
    .s_axil_wready        (netlist.wready),
    .s_axil_bresp         (netlist.bresp),
    .s_axil_bvalid        (netlist.bvalid),
    .s_axil_bready        (netlist_stimulus.bready),
    .s_axil_araddr        (netlist_stimulus.araddr),
    .s_axil_arvalid       (netlist_stimulus.arvalid),
    .s_axil_arready       (netlist.arready),
    .s_axil_rdata         (netlist.rdata),
    .s_axil_rresp         (netlist.rresp),
    .s_axil_rvalid        (netlist.rvalid),
    .s_axil_rready        (netlist_stimulus.rready),
    .irq                  (netlist.irq),
    .ctrl_enable          (),
    .ctrl_cov_enable      (),
    .carrier_prbs         (),
    .carrier_subband_prbs (),
    .out_shift            (),
    .cov_shift            (),
    .cov_decimation       (),
    .lock_timeout         (),
    .jacobi_subbands      (),
    .jacobi_sweeps        (),
    .swap_request         (),
    .jacobi_start         (),
    .cov_clear_command    (),
    .drop_event           (netlist_stimulus.drop),
    .tap_skip_event       (netlist_stimulus.tap_skip),
    .late_event           (netlist_stimulus.late),
    .mismatch_event       (netlist_stimulus.mismatch),
    .overflow_event       (netlist_stimulus.overflow),
    .align_event          (netlist_stimulus.align),
    .jacobi_done_event    (netlist_stimulus.jacobi_done),
    .status_present       (netlist_stimulus.present),
    .status_expected      (netlist_stimulus.expected),
    .status_symbol        (netlist_stimulus.symbol),
    .status_jacobi_busy   (netlist_stimulus.jacobi_busy),
    .status_cov_busy      (netlist_stimulus.cov_busy),
    .status_swap_pending  (netlist_stimulus.swap_pending),
    .status_active_pair   (netlist_stimulus.active_pair),
    .window_cov_request   (netlist.cov_request),
    .window_basis_request (netlist.basis_request),
    .window_rb_request    (netlist.rb_request),
    .window_write         (netlist.window_write),
    .window_select        (netlist.window_select),
    .window_address       (netlist.window_address),
    .window_wdata         (),
    .cov_window_ack       (netlist_stimulus.cov_ack),
    .cov_window_refused   (netlist_stimulus.cov_refused),
    .cov_window_rdata     (netlist_stimulus.cov_rdata),
    .basis_window_ack     (netlist_stimulus.basis_ack),
    .basis_window_refused (netlist_stimulus.basis_refused),
    .basis_window_rdata   (netlist_stimulus.basis_rdata),
    .rb_window_ack        (netlist_stimulus.rb_ack),
    .rb_window_refused    (netlist_stimulus.rb_refused),
    .rb_window_rdata      (netlist_stimulus.rb_rdata),
    .jacobi_window_enable (netlist.jacobi_enable),
    .jacobi_window_write  (),
    .jacobi_window_bank   (),
    .jacobi_window_address(),
    .jacobi_window_wdata  (),
    .jacobi_window_rdata  (netlist_stimulus.jacobi_rdata)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  bit  comparing;
  int  compared_cycles;
  int  differing_cycles;

  task automatic compare(string name, logic [31:0] reference, logic [31:0] gates, inout bit differs);
    if (reference !== gates) begin
      if (differing_cycles < SHOWN_CYCLES)
        $display("CFG_COMPARE DIFF at %0.3f ns: %s rtl %h netlist %h", $realtime, name, reference, gates);
      differs = 1'b1;
    end
  endtask

  always @(negedge clk_core) begin
    bit differs;
    if (comparing) begin
      differs = 1'b0;
      compare("cfg_phase", 32'(rtl.cfg_phase), 32'(netlist.cfg_phase), differs);
      compare("s_axil_awready", 32'(rtl.awready), 32'(netlist.awready), differs);
      compare("s_axil_wready", 32'(rtl.wready), 32'(netlist.wready), differs);
      compare("s_axil_bvalid", 32'(rtl.bvalid), 32'(netlist.bvalid), differs);
      compare("s_axil_bresp", 32'(rtl.bresp), 32'(netlist.bresp), differs);
      compare("s_axil_arready", 32'(rtl.arready), 32'(netlist.arready), differs);
      compare("s_axil_rvalid", 32'(rtl.rvalid), 32'(netlist.rvalid), differs);
      compare("s_axil_rresp", 32'(rtl.rresp), 32'(netlist.rresp), differs);
      if (rtl.rvalid === 1'b1 || netlist.rvalid === 1'b1)
        compare("s_axil_rdata", rtl.rdata, netlist.rdata, differs);
      compare("irq", 32'(rtl.irq), 32'(netlist.irq), differs);
      if (u_rtl.cfg_running === 1'b1) begin
        compare("window_cov_request", 32'(rtl.cov_request), 32'(netlist.cov_request), differs);
        compare("window_basis_request", 32'(rtl.basis_request), 32'(netlist.basis_request), differs);
        compare("window_rb_request", 32'(rtl.rb_request), 32'(netlist.rb_request), differs);
        compare("jacobi_window_enable", 32'(rtl.jacobi_enable), 32'(netlist.jacobi_enable), differs);
        compare("window_write", 32'(rtl.window_write), 32'(netlist.window_write), differs);
        compare("window_select", 32'(rtl.window_select), 32'(netlist.window_select), differs);
        compare("window_address", 32'(rtl.window_address), 32'(netlist.window_address), differs);
      end
      compared_cycles++;
      if (differs)
        differing_cycles++;
    end
  end

  // ==========================================================================
  // Cases reached
  // ==========================================================================

  // A case is reached when a core-side value that a clk_cfg register reads
  // changes in the RTL on a core edge where clk_cfg rises. Only signals that
  // the probe's copy of the unit also has are read here.
  bit write_done_rising;
  bit write_done_falling;
  bit read_done_rising;
  bit read_done_falling;
  bit status_changed_at_load;
  bit count_changed_at_load;
  bit rdata_changed_at_load;
  bit irq_changed_on_rise;

  logic        before_done;
  logic        before_held;
  logic        before_phase;
  logic [31:0] before_value;
  logic [6:0]  before_pending;

  always @(posedge clk_core) begin
    before_done    = u_rtl.memory_done;
    before_held    = u_rtl.read_address_held;
    before_phase   = u_rtl.cfg_phase;
    before_value   = u_rtl.read_value;
    before_pending = u_rtl.irq_status & u_rtl.irq_enable_q;
  end

  always @(negedge clk_core) begin
    if (comparing && before_phase === 1'b0) begin
      if (before_done === 1'b0 && u_rtl.memory_done === 1'b1) begin
        if (u_rtl.memory_write_q === 1'b1)
          write_done_rising = 1'b1;
        else
          read_done_rising = 1'b1;
      end
      if (before_held === 1'b1 && u_rtl.read_value !== before_value) begin
        if (u_rtl.read_word == ADDRESS_STATUS[11:2])
          status_changed_at_load = 1'b1;
        if (u_rtl.read_word == ADDRESS_LATE[11:2])
          count_changed_at_load = 1'b1;
        if (u_rtl.read_word >= ADDRESS_MEM_RDATA[11:2] && u_rtl.read_word < ADDRESS_MEM_CMD[11:2])
          rdata_changed_at_load = 1'b1;
      end
      if ((u_rtl.irq_status & u_rtl.irq_enable_q) !== before_pending)
        irq_changed_on_rise = 1'b1;
    end
    if (comparing && before_phase === 1'b1 && before_done === 1'b0 && u_rtl.memory_done === 1'b1) begin
      if (u_rtl.memory_write_q === 1'b1)
        write_done_falling = 1'b1;
      else
        read_done_falling = 1'b1;
    end
  end

  task automatic report_case(string name, bit reached);
    if (reached)
      $display("CFG_COMPARE CASE %s", name);
  endtask

  // ==========================================================================
  // Window unit
  // ==========================================================================

  // Acknowledgement, refusal and read data after answer_cycles
  int           answer_cycles;
  bit           answer_refused;
  int           answer_wait;
  logic [1:0]   answer_unit;
  logic [127:0] answer_data;

  always @(posedge clk_core) begin
    stimulus.cov_ack   <= 1'b0;
    stimulus.basis_ack <= 1'b0;
    stimulus.rb_ack    <= 1'b0;
    if (rtl.cov_request === 1'b1 || rtl.basis_request === 1'b1 || rtl.rb_request === 1'b1) begin
      answer_unit = rtl.cov_request ? 2'd0 : rtl.basis_request ? 2'd1 : 2'd2;
      answer_wait = answer_cycles;
    end else if (answer_wait > 0) begin
      answer_wait--;
    end
    if (answer_wait == 1) begin
      answer_data = {$urandom, $urandom, $urandom, $urandom};
      stimulus.cov_refused   <= answer_refused;
      stimulus.basis_refused <= answer_refused;
      stimulus.rb_refused    <= answer_refused;
      stimulus.cov_rdata     <= answer_data[63:0];
      stimulus.basis_rdata   <= answer_data;
      stimulus.rb_rdata      <= answer_data[127:64];
      case (answer_unit)
        2'd0: stimulus.cov_ack <= 1'b1;
        2'd1: stimulus.basis_ack <= 1'b1;
        default: stimulus.rb_ack <= 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Core-side events and status
  // ==========================================================================

  // While busy_events is set, status changes on every core edge and late
  // and drop events land on edges where clk_cfg rises
  bit busy_events;

  always @(posedge clk_core) begin
    if (busy_events) begin
      stimulus.present  <= stimulus.present + 8'd1;
      stimulus.expected <= stimulus.expected ^ 8'h5A;
      stimulus.symbol   <= !stimulus.symbol;
      stimulus.late     <= (u_rtl.cfg_phase === 1'b0) ? 8'(1 << ($urandom % 8)) : 8'h00;
      stimulus.drop     <= (u_rtl.cfg_phase === 1'b0);
    end
  end

  typedef enum {LATE, MISMATCH, OVERFLOW, ALIGN, JACOBI_DONE, DROP} event_t;

  // One event driven on the next core edge where clk_cfg rises (or falls),
  // held for one core cycle. Counters and IRQ_STATUS take it two core edges
  // later, on an edge of the same kind.
  task automatic pulse_event(event_t kind, bit on_rising);
    do @(posedge clk_core); while (u_rtl.cfg_phase !== (on_rising ? 1'b0 : 1'b1));
    case (kind)
      LATE:        stimulus.late <= 8'h81;
      MISMATCH:    stimulus.mismatch <= 8'h02;
      OVERFLOW:    stimulus.overflow <= 8'h10;
      ALIGN:       stimulus.align <= 8'h04;
      JACOBI_DONE: stimulus.jacobi_done <= 1'b1;
      default:     stimulus.drop <= 1'b1;
    endcase
    @(posedge clk_core);
    stimulus.late        <= 8'h00;
    stimulus.mismatch    <= 8'h00;
    stimulus.overflow    <= 8'h00;
    stimulus.align       <= 8'h00;
    stimulus.jacobi_done <= 1'b0;
    stimulus.drop        <= 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master samples the RTL's outputs at the falling core edge before
  // each clk_cfg rising edge, and drives on the core edge where clk_cfg
  // falls, as the top-level testbench does
  task automatic drive_edge();
    do @(posedge clk_core); while (u_rtl.cfg_phase !== 1'b1);
  endtask

  task automatic fail_bench(string message);
    $display("CFG_COMPARE ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input int data_delay = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    cycles        = 0;

    drive_edge();
    stimulus.awaddr  <= address;
    stimulus.awvalid <= 1'b1;
    stimulus.wdata   <= data;
    stimulus.wstrb   <= 4'hF;
    stimulus.wvalid  <= (data_delay == 0);
    stimulus.bready  <= (response_delay == 0);

    while (!response_done) begin
      @(negedge clk_core);
      if (stimulus.bready && rtl.bvalid === 1'b1)
        response_done = 1'b1;
      if (stimulus.awvalid && rtl.awready === 1'b1)
        address_done = 1'b1;
      if (stimulus.wvalid && rtl.wready === 1'b1)
        data_done = 1'b1;
      drive_edge();
      cycles++;
      if (address_done)
        stimulus.awvalid <= 1'b0;
      if (data_done)
        stimulus.wvalid <= 1'b0;
      else if (cycles >= data_delay)
        stimulus.wvalid <= 1'b1;
      stimulus.bready <= !response_done && cycles >= response_delay;
      if (cycles > AXIL_TIMEOUT) begin
        fail_bench($sformatf("write 0x%03h has no response", address));
        stimulus.awvalid <= 1'b0;
        stimulus.wvalid  <= 1'b0;
        break;
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, input int count = 1);
    bit address_done;
    bit response_done;
    int cycles;

    repeat (count) begin
      address_done  = 1'b0;
      response_done = 1'b0;
      cycles        = 0;
      drive_edge();
      stimulus.araddr  <= address;
      stimulus.arvalid <= 1'b1;
      stimulus.rready  <= 1'b1;

      while (!response_done) begin
        @(negedge clk_core);
        if (rtl.rvalid === 1'b1)
          response_done = 1'b1;
        if (stimulus.arvalid && rtl.arready === 1'b1)
          address_done = 1'b1;
        drive_edge();
        if (address_done)
          stimulus.arvalid <= 1'b0;
        if (++cycles > AXIL_TIMEOUT) begin
          fail_bench($sformatf("read 0x%03h has no response", address));
          stimulus.arvalid <= 1'b0;
          break;
        end
      end
    end
  endtask

  // Window access through MEM_CMD
  task automatic window_access(input bit write, input int cycles, input bit refused = 1'b0);
    answer_cycles  = cycles;
    answer_refused = refused;
    write_register(ADDRESS_MEM_CMD, write ? 32'h2 : 32'h1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    stimulus          = '0;
    stimulus.expected = 8'hFF;
    stimulus.wstrb    = 4'hF;
    stimulus.bready   = 1'b1;
    stimulus.rready   = 1'b1;
    comparing         = 1'b0;
    compared_cycles   = 0;
    differing_cycles  = 0;
    answer_cycles     = 3;
    answer_refused    = 1'b0;
    answer_wait       = 0;
    busy_events       = 1'b0;

    // Both resets at their minimum length of 100 ns
    #100.2;
    stimulus.rst_core_n = 1'b1;
    stimulus.rst_cfg_n  = 1'b1;
    @(negedge clk_core);
    comparing = 1'b1;
    repeat (8) @(posedge clk_core);
    stimulus.rst_n <= 1'b1;
    repeat (8) @(posedge clk_core);

    // Register writes and reads
    write_register(ADDRESS_CTRL, 32'h0000_0000);
    write_register(ADDRESS_CARRIER, 32'h0012_0064);
    write_register(ADDRESS_SCALE, 32'h0000_0009, 1);
    write_register(ADDRESS_COV, 32'h0000_0203, 0, 2);
    write_register(ADDRESS_LOCK, 32'h0000_0123);
    write_register(ADDRESS_JACOBI, 32'h0000_050F, 2, 1);
    read_register(ADDRESS_ID);
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_CARRIER);
    read_register(ADDRESS_SCALE);
    read_register(ADDRESS_COV);
    read_register(ADDRESS_LOCK);
    read_register(ADDRESS_JACOBI);

    // Window setup, basis pair 0 macro A
    write_register(ADDRESS_MEM_SEL, 32'd17);
    write_register(ADDRESS_MEM_ADDR, 32'h0000_0025);
    for (int word = 0; word < 4; word++)
      write_register(ADDRESS_MEM_WDATA + 12'(4 * word), $urandom);
    read_register(ADDRESS_MEM_SEL);
    read_register(ADDRESS_MEM_ADDR);
    read_register(ADDRESS_MEM_WDATA);

    // Window writes and reads, their completion on both clk_cfg edges
    for (int cycles = 1; cycles <= 4; cycles++) begin
      window_access(1'b1, cycles);
      read_register(ADDRESS_MEM_CMD);
      window_access(1'b0, cycles);
      for (int word = 0; word < 4; word++)
        read_register(ADDRESS_MEM_RDATA + 12'(4 * word));
      read_register(ADDRESS_MEM_CMD);
    end
    window_access(1'b1, 2, 1'b1);
    read_register(ADDRESS_MEM_CMD);
    window_access(1'b0, 3, 1'b1);
    read_register(ADDRESS_MEM_CMD);

    // Reads of MEM_RDATA and MEM_CMD during a window read
    for (int cycles = 1; cycles <= 6; cycles++) begin
      fork
        window_access(1'b0, cycles);
        begin
          read_register(ADDRESS_MEM_RDATA, 2);
          read_register(ADDRESS_MEM_CMD, 1);
          read_register(ADDRESS_MEM_RDATA, 2);
        end
      join
    end

    // Refusal of a memory number past the last
    write_register(ADDRESS_MEM_SEL, 32'd23);
    window_access(1'b1, 2);
    read_register(ADDRESS_MEM_CMD);
    write_register(ADDRESS_MEM_SEL, 32'd17);

    // Reads of STATUS and counters while events land in their cycles
    busy_events = 1'b1;
    read_register(ADDRESS_STATUS, 4);
    read_register(ADDRESS_LATE, 4);
    read_register(ADDRESS_DROP, 2);
    read_register(ADDRESS_STATUS, 2);
    write_register(ADDRESS_CMD, 32'h0000_0008);
    read_register(ADDRESS_LATE, 3);
    busy_events = 1'b0;
    @(posedge clk_core);
    stimulus.late <= 8'h00;
    stimulus.drop <= 1'b0;

    // Single events at chosen core edges
    fork
      read_register(ADDRESS_LATE, 3);
      begin
        pulse_event(LATE, 1'b1);
        pulse_event(LATE, 1'b0);
        repeat (3) @(posedge clk_core);
        pulse_event(LATE, 1'b1);
      end
    join
    fork
      read_register(ADDRESS_PORT_ERR, 3);
      begin
        pulse_event(OVERFLOW, 1'b1);
        pulse_event(ALIGN, 1'b0);
      end
    join

    // Interrupt with IRQ_ENABLE set
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_007F);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0040);
    pulse_event(JACOBI_DONE, 1'b1);
    repeat (6) @(posedge clk_core);
    read_register(ADDRESS_IRQ_STATUS);
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0040);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0007);
    pulse_event(LATE, 1'b0);
    repeat (6) @(posedge clk_core);
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    pulse_event(MISMATCH, 1'b1);
    repeat (6) @(posedge clk_core);
    fork
      write_register(ADDRESS_IRQ_STATUS, 32'h0000_0004);
      pulse_event(DROP, 1'b1);
    join
    read_register(ADDRESS_IRQ_STATUS);
    repeat (16) @(posedge clk_core);

    // Summary
    comparing = 1'b0;
    report_case("window write done on a clk_cfg rising edge", write_done_rising);
    report_case("window write done on a clk_cfg falling edge", write_done_falling);
    report_case("window read done on a clk_cfg rising edge", read_done_rising);
    report_case("window read done on a clk_cfg falling edge", read_done_falling);
    report_case("STATUS changed at its read", status_changed_at_load);
    report_case("LATE_COUNT changed at its read", count_changed_at_load);
    report_case("MEM_RDATA changed at its read", rdata_changed_at_load);
    report_case("IRQ_STATUS changed on a clk_cfg rising edge", irq_changed_on_rise);
    $display("CFG_COMPARE END %0d cycles compared, %0d differ", compared_cycles, differing_cycles);
    $finish;
  end

endmodule
