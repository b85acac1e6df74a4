// ----------------------------------------------------------------------------
// westbury_zdr_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module westbury_zdr_tb;

  import zdr_model::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int     LANES           = 8;
  localparam int     RESET_CLK       = 8;
  localparam int     RESET_ACLK      = 8;
  localparam int     PROMPT_CYCLES   = 2;
  localparam int     MAX_FAILURES    = 12;
  localparam longint WATCHDOG_CYCLES = 120000;

  typedef bit [23:0] plane_t [BINS];

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;

  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] s_axis_tdata;
  logic [5:0]  s_axis_tuser;

  logic        m_focus_valid;
  logic        m_focus_ready;
  logic [15:0] m_focus_code;
  logic [1:0]  m_focus_depth;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  westbury_zdr dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_focus_valid  (m_focus_valid),
    .m_focus_ready  (m_focus_ready),
    .m_focus_code   (m_focus_code),
    .m_focus_depth  (m_focus_depth),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  zdr_reference model;
  string        test_name;
  int           failures;
  real          period_ns;
  real          drive_ns;
  longint       cycle;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s, edge %0d: %s", test_name, cycle + 1, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks come from one process, so that every aclk edge falls in the
  // same time step as a clk rising edge. aclk rises on odd clk edges.
  initial begin
    clk = 0;
    aclk = 0;
    cycle = 0;
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    #(period_ns / 2.0);
    forever begin
      cycle = cycle + 1;
      clk = 1;
      aclk = cycle[0];
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  task automatic clk_step(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  task automatic axi_step(int cycles);
    repeat (cycles) begin
      @(posedge aclk);
      #(drive_ns);
    end
  endtask

  task automatic axi_sample();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  // Every port is sampled in the middle of a clk cycle. A handshake seen
  // there completes at the coming edge, which is the edge number used for
  // the model and for every measured time.
  bit         core_stage1;
  bit         core_stage2;
  bit         core_in_reset;
  bit         core_in_reset_before;
  bit         judge_core;
  longint     core_reset_end_edge;

  bit         axi_stage1;
  bit         axi_stage2;
  bit         axi_in_reset;
  bit         axi_in_reset_before;
  bit         judge_axi;
  longint     axi_reset_end_edge;

  bit         focus_waiting;
  bit         focus_cleared;
  bit [15:0]  focus_code_before;
  bit [1:0]   focus_depth_before;
  longint     codes_taken;
  longint     last_beat_edge;

  bit         measuring;
  longint     latency_max;
  longint     interval_first;
  longint     interval_last;
  longint     interval_count;

  bit         aw_held;
  bit         w_held;
  bit [7:0]   aw_address;
  bit [31:0]  w_data;
  bit [3:0]   w_strobe;
  int         writes_unanswered;
  expected_read_t read_expected [$];
  bit         read_check;
  bit         b_waiting;
  bit         r_waiting;
  bit [31:0]  r_data_before;
  longint     last_write_edge;
  longint     last_ar_edge;

  task automatic check_model_problems();
    while (model.problem.size() > 0) begin
      fail($sformatf("model: %s", model.problem.pop_front()));
    end
  endtask

  task automatic monitor_core(longint edge_index);
    bit expected_ready;
    string message;

    if (core_in_reset) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high while the core is in reset");
      end
      if (m_focus_valid !== 1'b0) begin
        fail("m_focus_valid is high while the core is in reset");
      end
      focus_waiting = 0;
      focus_cleared = 1;
      return;
    end

    // The stream's ready follows the results outstanding before this edge
    expected_ready = model.ready_expected();

    // Focus link, cleared by the reset until its first code
    if (m_focus_valid === 1'b1) begin
      focus_cleared = 0;
    end
    if (focus_cleared && (m_focus_code !== 16'h0000 || m_focus_depth !== 2'b00)) begin
      fail("the focus code and depth are not 0 after a core reset");
    end
    if (focus_waiting) begin
      if (m_focus_valid !== 1'b1 || m_focus_code !== focus_code_before || m_focus_depth !== focus_depth_before) begin
        fail("focus code or depth changed before it was taken");
      end
    end
    if (m_focus_valid === 1'b1) begin
      if (model.outstanding() > 0) begin
        if (model.pending[0].first_valid_cycle < 0) begin
          model.pending[0].first_valid_cycle = edge_index;
        end
      end
      if (m_focus_ready === 1'b1) begin
        if (measuring && model.outstanding() > 0) begin
          longint latency;
          latency = model.pending[0].first_valid_cycle - model.pending[0].accept_cycle;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (interval_count == 0) begin
            interval_first = model.pending[0].first_valid_cycle;
          end
          interval_last = model.pending[0].first_valid_cycle;
          interval_count++;
        end
        message = model.code_taken(int'(m_focus_code), int'(m_focus_depth), edge_index);
        if (message != "") begin
          fail($sformatf("focus code %0d: %s", codes_taken, message));
        end
        codes_taken++;
      end
    end else if (m_focus_valid !== 1'b0) begin
      fail("m_focus_valid is unknown");
    end
    focus_waiting = (m_focus_valid === 1'b1) && (m_focus_ready !== 1'b1);
    focus_code_before = m_focus_code;
    focus_depth_before = m_focus_depth;

    // Stream
    if (s_axis_tready !== expected_ready) begin
      fail($sformatf("s_axis_tready %b, expected %b (beat %0d, %0d results outstanding)",
                     s_axis_tready, expected_ready, model.beat, model.outstanding()));
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      model.accept_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast, edge_index);
      last_beat_edge = edge_index;
    end
    check_model_problems();
  endtask

  task automatic monitor_axi(longint edge_index);
    expected_read_t expected;

    if (axi_in_reset) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("an AXI4-Lite ready is high during the AXI4-Lite reset");
      end
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("an AXI4-Lite response is valid during the AXI4-Lite reset");
      end
      return;
    end

    // Responses hold until taken
    if (b_waiting && s_axil_bvalid !== 1'b1) begin
      fail("bvalid fell before bready");
    end
    if (r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== r_data_before)) begin
      fail("rvalid or rdata changed before rready");
    end

    // Read data
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
      if (read_expected.size() == 0) begin
        fail("read data with no read outstanding");
      end else begin
        expected = read_expected.pop_front();
        if (((s_axil_rdata ^ expected.value) & expected.mask) != 0) begin
          fail($sformatf("read 0x%08h, expected 0x%08h under mask 0x%08h", s_axil_rdata, expected.value, expected.mask));
        end
      end
      if (s_axil_rresp !== 2'b00) begin
        fail("rresp is not OKAY");
      end
    end

    // Write response
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
      if (writes_unanswered == 0) begin
        fail("write response with no write performed");
      end else begin
        writes_unanswered--;
      end
      if (s_axil_bresp !== 2'b00) begin
        fail("bresp is not OKAY");
      end
    end
    b_waiting = (s_axil_bvalid === 1'b1) && (s_axil_bready !== 1'b1);
    r_waiting = (s_axil_rvalid === 1'b1) && (s_axil_rready !== 1'b1);
    r_data_before = s_axil_rdata;

    // Read address, ahead of a write taken at the same edge
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
      expected = model.register_read(s_axil_araddr, edge_index);
      if (!read_check) begin
        expected.mask = '0;
      end
      read_expected.push_back(expected);
      last_ar_edge = edge_index;
    end

    // Write address and data
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
      if (aw_held) begin
        fail("a second write address was taken before the first write completed");
      end
      aw_held = 1;
      aw_address = s_axil_awaddr;
    end
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
      if (w_held) begin
        fail("a second write data beat was taken before the first write completed");
      end
      w_held = 1;
      w_data = s_axil_wdata;
      w_strobe = s_axil_wstrb;
    end
    if (aw_held && w_held) begin
      model.register_write(aw_address, w_data, w_strobe, edge_index);
      writes_unanswered++;
      aw_held = 0;
      w_held = 0;
      last_write_edge = edge_index;
    end
    check_model_problems();
  endtask

  always @(negedge clk) begin
    longint edge_index;
    edge_index = cycle + 1;

    // Core domain
    core_in_reset = !core_stage2;
    if (!core_in_reset && core_in_reset_before) begin
      core_reset_end_edge = edge_index;
      model.core_reset_end(edge_index);
      judge_core = 1;
    end
    if (judge_core) begin
      monitor_core(edge_index);
    end
    if (core_in_reset && !core_in_reset_before) begin
      model.core_reset_begin(edge_index);
    end
    core_in_reset_before = core_in_reset;
    core_stage2 = core_stage1;
    core_stage1 = (rst_n === 1'b1);

    // AXI4-Lite domain, when the coming edge is also an aclk edge
    if (aclk === 1'b0) begin
      axi_in_reset = !axi_stage2;
      if (!axi_in_reset && axi_in_reset_before) begin
        axi_reset_end_edge = edge_index;
        model.axi_reset_end(edge_index);
        judge_axi = 1;
      end
      if (judge_axi) begin
        monitor_axi(edge_index);
      end
      if (axi_in_reset && !axi_in_reset_before) begin
        model.axi_reset_begin(edge_index);
        aw_held = 0;
        w_held = 0;
        writes_unanswered = 0;
        read_expected.delete();
        b_waiting = 0;
        r_waiting = 0;
      end
      axi_in_reset_before = axi_in_reset;
      axi_stage2 = axi_stage1;
      axi_stage1 = (aresetn === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  bit [7:0] register_addresses [12] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C,
                                        8'h20, 8'h24, 8'h28, 8'h2C};

  task automatic axi_idle_inputs();
    s_axil_awvalid = 0;
    s_axil_awaddr = 8'($urandom);
    s_axil_wvalid = 0;
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
  endtask

  // A transfer is given up when the AXI4-Lite domain enters reset, unless it
  // is offered through the reset on purpose.
  function automatic bit axi_given_up(bit through_reset);
    return !through_reset && axi_in_reset;
  endfunction

  // Writes and reads are carried out by one process each, so that the
  // transfer code stands once however often the runs call it. A transfer
  // starts at the next aclk drive point and ends at a drive point.
  bit        write_request;
  bit [7:0]  write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  int        write_aw_delay;
  int        write_w_delay;
  int        write_b_delay;
  bit        write_through_reset;

  bit        read_request;
  bit [7:0]  read_address;
  bit [31:0] read_data;
  bit        read_checked;
  int        read_r_delay;
  bit        read_through_reset;

  task automatic write_transfer();
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_offered;
    bit data_offered;
    int step;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    step = 0;
    axi_step(1);
    while (!address_done || !data_done) begin
      address_offered = !address_done && step >= write_aw_delay;
      data_offered = !data_done && step >= write_w_delay;
      s_axil_awvalid = address_offered;
      s_axil_awaddr = address_offered ? write_address : 8'($urandom);
      s_axil_wvalid = data_offered;
      s_axil_wdata = data_offered ? write_data : $urandom;
      s_axil_wstrb = data_offered ? write_strobe : 4'($urandom);
      axi_sample();
      if (address_offered && s_axil_awready === 1'b1) begin
        address_done = 1;
      end
      if (data_offered && s_axil_wready === 1'b1) begin
        data_done = 1;
      end
      axi_step(1);
      step++;
      if (axi_given_up(write_through_reset)) begin
        axi_idle_inputs();
        return;
      end
    end
    axi_idle_inputs();
    step = 0;
    while (!response_done) begin
      s_axil_bready = step >= write_b_delay;
      axi_sample();
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        response_done = 1;
      end
      axi_step(1);
      step++;
      if (axi_given_up(write_through_reset)) begin
        s_axil_bready = 1;
        return;
      end
    end
    s_axil_bready = 1;
  endtask

  task automatic read_transfer();
    bit address_done;
    bit response_done;
    int step;
    address_done = 0;
    response_done = 0;
    read_data = '0;
    axi_step(1);
    while (!address_done) begin
      read_check = read_checked;
      s_axil_arvalid = 1;
      s_axil_araddr = read_address;
      axi_sample();
      if (s_axil_arready === 1'b1) begin
        address_done = 1;
      end
      axi_step(1);
      if (axi_given_up(read_through_reset)) begin
        s_axil_arvalid = 0;
        return;
      end
    end
    s_axil_arvalid = 0;
    s_axil_araddr = 8'($urandom);
    step = 0;
    while (!response_done) begin
      s_axil_rready = step >= read_r_delay;
      axi_sample();
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        response_done = 1;
        read_data = s_axil_rdata;
      end
      axi_step(1);
      step++;
      if (axi_given_up(read_through_reset)) begin
        s_axil_rready = 1;
        return;
      end
    end
    s_axil_rready = 1;
  endtask

  initial begin
    write_request = 0;
    forever begin
      wait (write_request);
      write_transfer();
      write_request = 0;
    end
  end

  initial begin
    read_request = 0;
    forever begin
      wait (read_request);
      read_transfer();
      read_request = 0;
    end
  end

  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                           input bit through_reset = 0);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_through_reset = through_reset;
    write_request = 1;
    wait (!write_request);
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, input bit check = 1,
                          input int r_delay = 0, input bit through_reset = 0);
    wait (!read_request);
    read_address = address;
    read_checked = check;
    read_r_delay = r_delay;
    read_through_reset = through_reset;
    read_request = 1;
    wait (!read_request);
    data = read_data;
  endtask

  task automatic check_read(input bit [7:0] address);
    bit [31:0] data;
    axi_read(address, data);
  endtask

  task automatic write_configuration(int kp, int ki, int slew, int base0, int base1, int base2, int base3);
    axi_write(ADDR_KP, 32'(kp));
    axi_write(ADDR_KI, 32'(ki));
    axi_write(ADDR_SLEW, 32'(slew));
    axi_write(ADDR_BASE_CODE, 32'(base0));
    axi_write(ADDR_BASE_CODE + 8'h04, 32'(base1));
    axi_write(ADDR_BASE_CODE + 8'h08, 32'(base2));
    axi_write(ADDR_BASE_CODE + 8'h0C, 32'(base3));
  endtask

  task automatic clear_status();
    axi_write(ADDR_STATUS, 32'h0000_1F00, 4'h2);
  endtask

  task automatic check_status_registers();
    check_read(ADDR_STATUS);
    check_read(ADDR_RESULT);
    check_read(ADDR_PLANES);
  endtask

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------
  int stream_plane;
  int stream_beat;

  task automatic stream_idle(int cycles);
    s_axis_tvalid = 0;
    s_axis_tdata = $urandom;
    s_axis_tuser = 6'($urandom);
    s_axis_tlast = 1'($urandom);
    clk_step(cycles);
  endtask

  // Unused bits and tuser after the first beat carry noise
  function automatic bit [31:0] beat_word(bit [23:0] bin_value);
    bit [3:0] high_noise;
    bit [3:0] low_noise;
    high_noise = 4'($urandom);
    low_noise = 4'($urandom);
    return {high_noise, bin_value[23:12], low_noise, bin_value[11:0]};
  endfunction

  // Offers one beat from a drive point until it is taken
  task automatic send_beat(input bit [31:0] data, input bit [5:0] user, input bit last, output longint accept_edge);
    bit taken;
    taken = 0;
    s_axis_tvalid = 1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!taken) begin
      @(negedge clk);
      if (s_axis_tready === 1'b1) begin
        taken = 1;
        accept_edge = cycle + 1;
      end
      @(posedge clk);
      #(drive_ns);
    end
    s_axis_tvalid = 0;
    s_axis_tdata = $urandom;
    s_axis_tuser = 6'($urandom);
    s_axis_tlast = 1'($urandom);
  endtask

  function automatic bit [5:0] plane_user(int depth, int base);
    bit [3:0] base_bits;
    bit [1:0] depth_bits;
    base_bits = base[3:0];
    depth_bits = depth[1:0];
    return {base_bits, depth_bits};
  endfunction

  // Beats first..last_beat of a plane are sent by one process, with tlast on
  // beat last_at.
  bit     stream_request;
  int     stream_slot;
  int     stream_depth;
  int     stream_base;
  int     stream_first;
  int     stream_last_beat;
  int     stream_last_at;
  int     stream_gap_percent;
  bit     stream_gap_even_odd;

  task automatic stream_transfer();
    longint accept_edge;
    bit [5:0] user;
    for (int bin = stream_first; bin <= stream_last_beat; bin++) begin
      if (stream_gap_even_odd && bin[0]) begin
        stream_idle(1 + (bin % 3));
      end
      if (stream_gap_percent > 0 && $urandom_range(99) < stream_gap_percent) begin
        stream_idle($urandom_range(3, 1));
      end
      user = (bin == 0) ? plane_user(stream_depth, stream_base) : 6'($urandom);
      send_beat(beat_word(plane_store[stream_slot][bin % BINS]), user, bin == stream_last_at, accept_edge);
      stream_beat = bin + 1;
    end
  endtask

  initial begin
    stream_request = 0;
    forever begin
      wait (stream_request);
      stream_transfer();
      stream_request = 0;
    end
  end

  task automatic send_beats(input int slot, input int depth, input int base, input int first, input int last_beat,
                            input int last_at = BINS - 1, input int gap_percent = 0, input bit gap_even_odd = 0);
    wait (!stream_request);
    stream_slot = slot;
    stream_depth = depth;
    stream_base = base;
    stream_first = first;
    stream_last_beat = last_beat;
    stream_last_at = last_at;
    stream_gap_percent = gap_percent;
    stream_gap_even_odd = gap_even_odd;
    stream_request = 1;
    wait (!stream_request);
  endtask

  task automatic send_plane(input int slot, input int depth, input int base, input int gap_percent = 0,
                            input bit gap_even_odd = 0);
    // Keep a first beat clear of a register write just made, so that the
    // plane's context is judged exactly
    while (cycle + 1 - last_write_edge <= CONTEXT_WINDOW + 2) begin
      stream_idle(1);
    end
    stream_beat = 0;
    send_beats(slot, depth, base, 0, BINS - 1, BINS - 1, gap_percent, gap_even_odd);
    stream_plane++;
  endtask

  task automatic start_capture();
    axi_write(ADDR_COMMAND, 32'h1, 4'h1);
    clk_step(int'(CAPTURE_MARGIN) + 2);
  endtask

  task automatic capture_stack(input int gap_percent = 0);
    start_capture();
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      send_plane(plane, plane % DEPTHS, 0, gap_percent);
    end
    stream_plane = 0;
  endtask

  // Waits until every expected code has been taken and the status has settled
  task automatic drain(int extra = int'(SETTLE_CYCLES) + 2);
    int waited;
    waited = 0;
    while (model.outstanding() > 0 && waited < 4000) begin
      clk_step(1);
      waited++;
    end
    if (model.outstanding() > 0) begin
      fail($sformatf("%0d focus codes never came", model.outstanding()));
    end
    clk_step(extra);
  endtask

  // --------------------------------------------------------------------------
  // Plane data
  // --------------------------------------------------------------------------
  // Planes are kept in one store and named by slot: the stack in slots 0 to
  // 15, then a live plane and a fragment.
  localparam int LIVE     = STACK_PLANES;
  localparam int FRAGMENT = STACK_PLANES + 1;

  real    specimen_amplitude [BINS];
  real    specimen_phase     [BINS];
  real    specimen_rate      [BINS];
  plane_t plane_store        [STACK_PLANES + 2];

  function automatic int unsigned scramble(int unsigned value);
    int unsigned mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846CA68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic real unit_fraction(int unsigned value);
    return real'(scramble(value) % 100000) / 100000.0;
  endfunction

  task automatic make_specimen_tables();
    for (int bin = 0; bin < BINS; bin++) begin
      specimen_amplitude[bin] = 700.0 + 1000.0 * unit_fraction(32'(bin) * 3 + 1);
      specimen_phase[bin] = 6.2831853 * unit_fraction(32'(bin) * 3 + 2);
      specimen_rate[bin] = 0.25 + 0.75 * unit_fraction(32'(bin) * 3 + 3);
    end
  endtask

  function automatic int clamp12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // The specimen is a set of bins whose phase turns with depth at a rate of
  // its own, so that neighbouring planes correlate and distant ones do not.
  // One process fills the store, so that the generator stands once.
  bit  specimen_request;
  int  specimen_slot;
  real specimen_position;
  int  specimen_noise;

  task automatic specimen_fill();
    real angle;
    int real_part;
    int imag_part;
    for (int bin = 0; bin < BINS; bin++) begin
      angle = specimen_phase[bin] + specimen_position * specimen_rate[bin];
      real_part = int'(specimen_amplitude[bin] * $cos(angle));
      imag_part = int'(specimen_amplitude[bin] * $sin(angle));
      if (specimen_noise > 0) begin
        real_part += $urandom_range(2 * specimen_noise) - specimen_noise;
        imag_part += $urandom_range(2 * specimen_noise) - specimen_noise;
      end
      plane_store[specimen_slot][bin] = make_bin(clamp12(real_part), clamp12(imag_part));
    end
  endtask

  initial begin
    specimen_request = 0;
    forever begin
      wait (specimen_request);
      specimen_fill();
      specimen_request = 0;
    end
  end

  task automatic make_specimen(input int slot, input real position, input int noise);
    wait (!specimen_request);
    specimen_slot = slot;
    specimen_position = position;
    specimen_noise = noise;
    specimen_request = 1;
    wait (!specimen_request);
  endtask

  task automatic make_constant(input int slot, input bit [23:0] value);
    for (int bin = 0; bin < BINS; bin++) begin
      plane_store[slot][bin] = value;
    end
  endtask

  task automatic copy_plane(input int slot, input int source);
    for (int bin = 0; bin < BINS; bin++) begin
      plane_store[slot][bin] = plane_store[source][bin];
    end
  endtask

  task automatic make_specimen_stack(input int noise);
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      make_specimen(plane, real'(plane), noise);
    end
  endtask

  // Live plane whose best match lies at a window position (0 to LANES-1)
  task automatic make_live(input int slot, input int base, input real window_position, input int noise);
    make_specimen(slot, real'(window_base(base, LANES)) + window_position, noise);
  endtask

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------
  task automatic pulse_core_reset(int cycles);
    rst_n = 0;
    clk_step(cycles);
    rst_n = 1;
  endtask

  task automatic pulse_axi_reset(int aclk_cycles);
    aresetn = 0;
    clk_step(2 * aclk_cycles);
    aresetn = 1;
  endtask

  task automatic check_prompt(string what, longint accept_edge, longint first_edge, int clock_ratio);
    if (accept_edge < first_edge) begin
      fail($sformatf("%s was taken at edge %0d, before its reset ended at edge %0d", what, accept_edge, first_edge));
    end else if (accept_edge - first_edge >= longint'(PROMPT_CYCLES * clock_ratio)) begin
      fail($sformatf("%s was taken at edge %0d, %0d edges after its reset ended", what, accept_edge,
                     accept_edge - first_edge));
    end
  endtask

  task automatic power_on();
    rst_n = 0;
    aresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    m_focus_ready = 1;
    s_axil_bready = 1;
    s_axil_rready = 1;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    axi_idle_inputs();
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 0;
    @(posedge clk);
    #(drive_ns);
    clk_step(12);
    rst_n = 1;
    aresetn = 1;
    clk_step(8);
    check_read(ADDR_ID);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int     bases [DEPTHS];
    real    drift;
    int     planes;
    bases = '{1, 4, 6, 9};
    planes = 40;
    write_configuration('h3000, 'h0800, 'h0200, 'h7000, 'h8000, 'h9000, 'hA000);
    make_specimen_stack(24);
    start_capture();
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      send_plane(plane, 0, 0);
    end

    // Back-to-back scored planes straight after the capture
    measuring = 1;
    for (int index = 0; index < planes; index++) begin
      int depth;
      depth = index % DEPTHS;
      drift = 2.7 * $sin(0.9 * real'(index / DEPTHS) + 1.3 * real'(depth)) + 0.35 * $sin(0.7 * real'(index));
      make_live(LIVE, bases[depth], 3.0 + drift, 40);
      send_plane(LIVE, depth, bases[depth]);
    end
    stream_idle(1);
    drain();
    measuring = 0;
    check_status_registers();

    if (interval_count != longint'(planes)) begin
      fail($sformatf("%0d of %0d workload codes were measured", interval_count, planes));
    end
    if (interval_count > 1) begin
      real interval;
      interval = real'(interval_last - interval_first) / real'(interval_count - 1);
      $display("FIGURE plane_interval_cycles %0.2f", interval);
    end
    $display("FIGURE focus_latency_cycles %0d", latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Run: context
  // --------------------------------------------------------------------------
  // Depth and base change with every plane, and the gains and base codes are
  // rewritten in the middle of every plane, back to back.
  task automatic test_context();
    int     bases [8];
    int     planes;
    bases = '{2, 5, 8, 9, 0, 12, 3, 7};
    planes = 24;
    write_configuration('h2000, 'h0400, 'h0300, 'h6000, 'h7000, 'h9000, 'hA000);
    make_specimen_stack(16);
    capture_stack();
    fork
      begin
        for (int index = 0; index < planes; index++) begin
          make_live(LIVE, bases[index % 8], 1.2 + 4.6 * unit_fraction(32'(index) + 77), 30);
          send_plane(LIVE, index % DEPTHS, bases[index % 8]);
        end
        stream_idle(1);
      end
      begin
        for (int index = 0; index < planes; index++) begin
          wait (stream_plane == index && stream_beat >= 48);
          axi_write(ADDR_KP, 32'($urandom_range(16'h7FFF)) - 32'h4000);
          axi_write(ADDR_KI, 32'($urandom_range(16'h1FFF)) - 32'h1000);
          axi_write(ADDR_SLEW, 32'($urandom_range(16'h0800, 16'h0010)));
          axi_write(ADDR_BASE_CODE + 8'(4 * ((index + 1) % DEPTHS)), 32'($urandom_range(16'hC000, 16'h4000)));
          axi_write(ADDR_BASE_CODE + 8'(4 * (index % DEPTHS)), 32'($urandom_range(16'hC000, 16'h4000)));
          if (stream_plane != index || stream_beat > 230) begin
            fail("the mid-plane register writes ran past the plane");
          end
        end
      end
    join
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: full_scale
  // --------------------------------------------------------------------------
  task automatic scored_constant_plane(input bit [39:0] line);
    bit [5:0] user;
    user = line[37:32];
    make_constant(LIVE, bin_of_beat(line[31:0]));
    send_plane(LIVE, int'(user[1:0]), int'(user[5:2]));
    stream_idle(1);
    drain(int'(SETTLE_CYCLES) + 2);
    check_read(ADDR_RESULT);
  endtask

  // Each line of the case file is {tuser, tdata} of a plane whose every bin
  // is the same. The first sixteen lines are the stack.
  task automatic test_full_scale();
    bit [39:0] lines [64];
    int        count;
    for (int index = 0; index < 64; index++) begin
      lines[index] = '1;
    end
    $readmemh("tests/cases/full_scale.hex", lines);
    count = 0;
    while (count < 64 && lines[count] != '1) begin
      count++;
    end
    if (count <= STACK_PLANES) begin
      fail("tests/cases/full_scale.hex holds no live planes");
      return;
    end
    write_configuration('h2000, 'h0400, 'h1000, 'h8000, 'h6000, 'hA000, 'h4000);
    start_capture();
    for (int index = 0; index < STACK_PLANES; index++) begin
      make_constant(index, bin_of_beat(lines[index][31:0]));
      send_plane(index, 0, 0);
    end
    for (int index = STACK_PLANES; index < count; index++) begin
      scored_constant_plane(lines[index]);
    end

    // Vertices exactly halfway between two codes round away from zero
    for (int index = 0; index < 64; index++) begin
      lines[index] = '1;
    end
    $readmemh("tests/cases/vertex_ties.hex", lines);
    for (int index = 0; index < 64 && lines[index] != '1; index++) begin
      scored_constant_plane(lines[index]);
    end
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: stream
  // --------------------------------------------------------------------------
  task automatic test_stream();
    make_specimen_stack(16);
    write_configuration('h1800, 'h0200, 'h0400, 'h7800, 'h8800, 'h6800, 'h9800);

    // Planes while the stack is invalid are taken and dropped
    make_live(LIVE, 3, 3.0, 20);
    send_plane(LIVE, 1, 3);
    send_plane(LIVE, 2, 3, 30);
    stream_idle(4);
    drain();
    check_status_registers();
    clear_status();

    // Capture with gaps, framing errors and a repeated request
    start_capture();
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      if (plane == 3) begin
        make_specimen(FRAGMENT, 40.0, 0);
        stream_beat = 0;
        send_beats(FRAGMENT, 0, 0, 0, 99, 99);
      end
      if (plane == 9) begin
        make_specimen(FRAGMENT, 41.0, 0);
        stream_beat = 0;
        send_beats(FRAGMENT, 0, 0, 0, BINS + 4, BINS + 4);
      end
      if (plane == 6) begin
        fork
          send_plane(plane, 0, 0, 0, 1);
          begin
            clk_step(100);
            axi_write(ADDR_COMMAND, 32'h1, 4'h1);
          end
        join
      end else begin
        send_plane(plane, 0, 0, (plane % 4 == 1) ? 25 : 0, plane % 4 == 0);
      end
    end
    stream_idle(3);
    drain();
    check_status_registers();
    clear_status();

    // Scored planes with gaps
    make_live(LIVE, 2, 2.4, 30);
    send_plane(LIVE, 0, 2, 0, 1);
    make_live(LIVE, 5, 3.7, 30);
    send_plane(LIVE, 1, 5, 35);
    make_live(LIVE, 8, 1.6, 30);
    stream_beat = 0;
    send_beats(LIVE, 2, 8, 0, BINS - 2);
    stream_idle(50);
    send_beats(LIVE, 2, 8, BINS - 1, BINS - 1);
    stream_plane++;

    // Early tlast on the first beat, in the middle and on beat 254
    make_live(FRAGMENT, 4, 3.0, 30);
    stream_beat = 0;
    send_beats(FRAGMENT, 3, 4, 0, 0, 0);
    send_beats(FRAGMENT, 3, 4, 0, 128, 128);
    send_beats(FRAGMENT, 3, 4, 0, BINS - 2, BINS - 2);
    make_live(LIVE, 1, 4.1, 30);
    send_plane(LIVE, 3, 1);

    // Missing tlast, then tlast a few beats late
    make_live(FRAGMENT, 6, 2.0, 30);
    send_beats(FRAGMENT, 0, 6, 0, BINS + 2, BINS + 2);
    make_live(LIVE, 6, 2.2, 30);
    send_plane(LIVE, 0, 6, 10);

    // Missing tlast with a whole plane of extra beats
    send_beats(FRAGMENT, 1, 7, 0, 2 * BINS - 1, 2 * BINS - 1);
    make_live(LIVE, 7, 4.4, 30);
    send_plane(LIVE, 1, 7);
    send_plane(LIVE, 2, 7, 0, 1);
    stream_idle(2);
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: backpressure
  // --------------------------------------------------------------------------
  bit ready_random;
  int ready_percent;

  initial begin
    ready_random = 0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (ready_random) begin
        m_focus_ready = $urandom_range(99) < ready_percent;
      end
    end
  end

  task automatic send_live_planes(int count, int first_index);
    for (int index = 0; index < count; index++) begin
      int base;
      base = (first_index + index) % 10;
      make_live(LIVE, base, 1.0 + 5.0 * unit_fraction(32'(first_index + index) + 300), 30);
      send_plane(LIVE, (first_index + index) % DEPTHS, base);
    end
  endtask

  task automatic test_backpressure();
    write_configuration('h2400, 'h0300, 'h0200, 'h7400, 'h8400, 'h9400, 'h6400);
    make_specimen_stack(16);
    capture_stack();

    // One plane held back for a while
    fork
      send_live_planes(3, 0);
      begin
        wait (stream_plane == 1 && stream_beat > 250);
        m_focus_ready = 0;
        clk_step(300);
        m_focus_ready = 1;
      end
    join

    // Many planes held back: the stream stops on beat 255 of the third
    fork
      send_live_planes(6, 3);
      begin
        wait (stream_plane == 4 && stream_beat > 10);
        m_focus_ready = 0;
        clk_step(1400);
        m_focus_ready = 1;
      end
    join

    // Random readiness, back to back
    ready_percent = 40;
    ready_random = 1;
    send_live_planes(6, 9);
    ready_percent = 3;
    send_live_planes(3, 15);
    ready_random = 0;
    m_focus_ready = 1;

    // Single-cycle ready pulses
    fork
      send_live_planes(3, 18);
      begin
        m_focus_ready = 0;
        repeat (40) begin
          clk_step(19);
          m_focus_ready = 1;
          clk_step(1);
          m_focus_ready = 0;
        end
        m_focus_ready = 1;
      end
    join
    stream_idle(1);
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: window
  // --------------------------------------------------------------------------
  task automatic window_plane(input int slot, input int depth, input int base);
    send_plane(slot, depth, base);
    stream_idle(1);
    drain(int'(SETTLE_CYCLES) + 2);
    check_read(ADDR_RESULT);
  endtask

  task automatic test_window();
    write_configuration('h2000, 'h0200, 'h0800, 'h8000, 'h7000, 'h9000, 'h6000);
    make_specimen_stack(12);

    // Planes 6 and 7, and 11 and 12, are identical, so their lanes tie
    copy_plane(7, 6);
    copy_plane(12, 11);
    capture_stack();

    // Every base, clamped from 16-LANES up
    for (int base = 0; base < STACK_PLANES; base++) begin
      make_live(LIVE, base, 0.6 + 5.4 * unit_fraction(32'(base) + 500), 25);
      window_plane(LIVE, base % DEPTHS, base);
    end
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0300, 4'h1);
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0200, 4'h2);
    check_read(ADDR_STATUS);

    // Edge peaks at both ends
    make_live(LIVE, 2, -0.8, 20);
    window_plane(LIVE, 0, 2);
    make_live(LIVE, 2, 6.7, 20);
    window_plane(LIVE, 1, 2);
    make_live(LIVE, 13, 6.2, 20);
    window_plane(LIVE, 2, 13);

    // Ties: lowest lane wins
    window_plane(6, 0, 3);
    window_plane(6, 1, 1);
    window_plane(6, 2, 6);
    window_plane(11, 3, 7);
    window_plane(11, 0, 11);
    make_constant(LIVE, make_bin(0, 0));
    window_plane(LIVE, 1, 4);
    make_constant(LIVE, make_bin(-2048, 2047));
    window_plane(LIVE, 2, 5);
    check_status_registers();
    clear_status();
    check_read(ADDR_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Run: servo
  // --------------------------------------------------------------------------
  task automatic servo_plane(input int depth, input int base, input real window_position);
    make_live(LIVE, base, window_position, 15);
    send_plane(LIVE, depth, base);
  endtask

  // Error of the live plane against the stack, as the bench sent it
  function automatic int live_error(int base);
    longint score [MAX_LANES];
    plane_context_t plane_context;
    plane_fit_t fit;
    plane_context.base_requested = base;
    plane_context.base_used = window_base(base, LANES);
    for (int k = 0; k < MAX_LANES; k++) begin
      score[k] = 0;
      if (k < LANES) begin
        for (int bin = 0; bin < BINS; bin++) begin
          score[k] += bin_product(plane_store[LIVE][bin], plane_store[plane_context.base_used + k][bin]);
        end
      end
    end
    fit = fit_plane(score, plane_context, LANES);
    return fit.error;
  endfunction

  // Sends a plane with KI chosen so that the integrator step is congruent
  // to step modulo 256 and has its sign
  task automatic integrator_probe(input int depth, input int base, input real window_position, input int step);
    int error;
    int gain;
    longint change;
    make_live(LIVE, base, window_position, 15);
    error = live_error(base);
    gain = 0;
    for (int candidate = -32768; candidate < 32768 && gain == 0; candidate++) begin
      change = (longint'(candidate) * longint'(error)) >>> 6;
      if (((change - step) % 256) == 0 && (change < 0) == (step < 0) && change != 0) begin
        gain = candidate;
      end
    end
    if (gain == 0) begin
      fail($sformatf("no integral gain gives a step of %0d modulo 256 for error %0d", step, error));
    end
    axi_write(ADDR_KI, 32'(gain));
    send_plane(LIVE, depth, base);
    stream_idle(1);
    drain(4);
  endtask

  task automatic test_servo();
    write_configuration('h6000, 'h0800, 'h0040, 'h1000, 'h4000, 'hC000, 'hF000);
    make_specimen_stack(10);
    capture_stack();

    // First code of every depth after reset starts from its base code
    servo_plane(0, 2, 0.3);
    servo_plane(1, 4, 6.4);
    servo_plane(2, 15, 0.2);
    servo_plane(3, 0, 6.2);

    // Slew limit with a large steady error
    for (int index = 0; index < 5; index++) begin
      servo_plane(index % 2, 12, 0.1);
    end
    stream_idle(1);
    drain(4);

    // Integrator to both limits
    axi_write(ADDR_KI, 32'h0000_7FFF);
    axi_write(ADDR_SLEW, 32'h0000_FFFF);
    for (int index = 0; index < 3; index++) begin
      servo_plane(2, 15, 0.0);
    end
    axi_write(ADDR_KI, 32'h0000_8000);
    for (int index = 0; index < 5; index++) begin
      servo_plane(2, 15, 0.0);
    end
    stream_idle(1);
    drain(4);

    // Each limit exactly: a step back from it shows in I >>> 8 only when the
    // integrator stopped at 8388607 or -8388608 and not one short
    write_configuration('h0000, 'h0000, 'hFFFF, 'h1000, 'h4000, 'h0100, 'hF000);
    integrator_probe(2, 3, 2.6, -255);
    axi_write(ADDR_KI, 32'h0000_7FFF);
    for (int index = 0; index < 4; index++) begin
      servo_plane(2, 15, 0.0);
    end
    stream_idle(1);
    drain(4);
    axi_write(ADDR_BASE_CODE + 8'h08, 32'h0000_FF00);
    integrator_probe(2, 4, 3.4, 255);

    // Code to both limits
    write_configuration('h7FFF, 'h0000, 'hFFFF, 'hFFF0, 'h0010, 'hC000, 'hF000);
    servo_plane(0, 0, 6.3);
    servo_plane(0, 0, 6.3);
    servo_plane(1, 15, 0.0);
    servo_plane(1, 15, 0.0);
    axi_write(ADDR_KP, 32'h0000_8000);
    servo_plane(0, 15, 0.0);
    servo_plane(1, 0, 6.3);
    stream_idle(1);
    drain(4);

    // No movement with a zero slew, and a negative gain
    write_configuration('hC000, 'hF000, 'h0000, 'h8000, 'h8000, 'h8000, 'h8000);
    servo_plane(3, 5, 1.2);
    servo_plane(3, 5, 5.1);
    axi_write(ADDR_SLEW, 32'h0000_0007);
    servo_plane(3, 5, 5.3);
    servo_plane(3, 5, 0.9);
    servo_plane(2, 9, 2.5);
    stream_idle(1);
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------
  task automatic framing_event();
    longint accept_edge;
    send_beat(beat_word(24'h0), 6'h0, 1, accept_edge);
  endtask

  // Finds where a response turns from one value to the other over a sweep
  function automatic bit step_of(bit seen [], longint offset [], bit rising, output longint step_offset);
    int  changes;
    bit  previous;
    changes = 0;
    step_offset = 0;
    previous = seen[0];
    if (seen[0] == rising) begin
      return 0;
    end
    for (int index = 1; index < seen.size(); index++) begin
      if (seen[index] != previous) begin
        changes++;
        step_offset = rising ? offset[index] : offset[index - 1];
      end
      previous = seen[index];
    end
    return changes == 1;
  endfunction

  task automatic test_registers();
    bit [31:0] data;
    bit [7:0]  addresses [];
    bit [7:0]  writable [];
    bit        seen [];
    longint    offset [];
    longint    beat_edge;
    longint    read_step;
    longint    clear_step;
    longint    write_to_read;

    // Reset values, unmapped and unaligned addresses
    addresses = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C,
                  8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h0D, 8'h0E, 8'h0F, 8'h23, 8'h2B};
    foreach (addresses[index]) begin
      check_read(addresses[index]);
    end

    // Byte strobes on every writable register
    writable = '{ADDR_KP, ADDR_KI, ADDR_SLEW, ADDR_BASE_CODE, ADDR_BASE_CODE + 8'h04, ADDR_BASE_CODE + 8'h08,
                 ADDR_BASE_CODE + 8'h0C};
    foreach (writable[index]) begin
      axi_write(writable[index], 32'hFFFF_FFFF, 4'hF);
      check_read(writable[index]);
      axi_write(writable[index], 32'h1234_5678, 4'h1);
      check_read(writable[index]);
      axi_write(writable[index], 32'hA5A5_9ABC, 4'h2);
      check_read(writable[index]);
      axi_write(writable[index], 32'h5555_5555, 4'hC);
      axi_write(writable[index], 32'h0000_0000, 4'h0);
      check_read(writable[index]);
    end
    foreach (writable[index]) begin
      axi_write(writable[index], 32'h0000_1111 * (index + 1), 4'hF);
    end
    foreach (addresses[index]) begin
      check_read(addresses[index]);
    end

    // Read-only and unmapped writes change nothing
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_RESULT, 32'hFFFF_FFFF);
    axi_write(ADDR_PLANES, 32'hFFFF_FFFF);
    axi_write(8'h30, 32'hFFFF_FFFF);
    axi_write(8'hFC, 32'hFFFF_FFFF);
    axi_write(ADDR_COMMAND, 32'hFFFF_FFFE);
    axi_write(ADDR_COMMAND, 32'h0000_0001, 4'hE);
    foreach (addresses[index]) begin
      check_read(addresses[index]);
    end

    // Channel order and response backpressure
    axi_write(ADDR_KP, 32'h0000_0A0A, 4'hF, 3, 0, 0);
    check_read(ADDR_KP);
    axi_write(ADDR_KI, 32'h0000_0B0B, 4'hF, 0, 4, 0);
    check_read(ADDR_KI);
    axi_write(ADDR_SLEW, 32'h0000_0C0C, 4'hF, 0, 0, 5);
    axi_read(ADDR_SLEW, data, 1, 4);
    axi_read(ADDR_KP, data, 1, 1);
    axi_write(ADDR_BASE_CODE, 32'h0000_1234, 4'hF, 2, 1, 2);
    check_read(ADDR_BASE_CODE);

    // A read and a write of one register in the same cycle. The slave raises
    // its write readies one cycle after the valids and its read ready at once,
    // so the read is offered one cycle later to meet the write at one edge.
    axi_write(ADDR_KP, 32'h0000_0101);
    fork
      axi_write(ADDR_KP, 32'h0000_7E7E);
      begin
        axi_step(1);
        check_read(ADDR_KP);
      end
    join
    if (last_ar_edge != last_write_edge) begin
      fail("the read and the write of one register were not taken at one edge");
    end
    check_read(ADDR_KP);

    // Status sticky bits and their clear
    framing_event();
    make_specimen_stack(0);
    send_plane(0, 0, 0);
    stream_idle(1);
    clk_step(int'(SETTLE_CYCLES) + 2);
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'h1);
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0400, 4'h2);
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0007, 4'hF);
    check_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0800, 4'hF);
    check_read(ADDR_STATUS);

    // Cycles from a write to the first read that sees it
    seen = new[5];
    offset = new[5];
    for (int step = 0; step < 5; step++) begin
      axi_write(ADDR_KP, 32'h0000_0100 + step);
      fork
        axi_write(ADDR_KP, 32'h0000_0200 + step);
        begin
          axi_step(step);
          axi_read(ADDR_KP, data, 0);
        end
      join
      seen[step] = data[15:0] == 16'(32'h0200 + step);
      offset[step] = last_ar_edge - last_write_edge;
    end
    if (!step_of(seen, offset, 1, write_to_read)) begin
      fail("reads after a write do not turn to the new value exactly once");
    end

    // A set event and a clear in the same cycle: the set must win. The
    // sweeps find the first read that sees the event and the last clear
    // that the event outlives; they must lie write_to_read apart.
    seen = new[26];
    offset = new[26];
    for (int step = 0; step < 26; step++) begin
      clear_status();
      clk_step(20);
      fork
        begin
          axi_step(4);
          framing_event();
          beat_edge = last_beat_edge;
        end
        begin
          axi_step(step);
          axi_read(ADDR_STATUS, data, 0);
        end
      join
      seen[step] = data[STATUS_FRAMING_ERROR];
      offset[step] = last_ar_edge - beat_edge;
      clk_step(int'(SETTLE_CYCLES));
    end
    if (!step_of(seen, offset, 1, read_step)) begin
      fail("STATUS.FRAMING_ERROR does not rise exactly once over the read sweep");
    end
    for (int step = 0; step < 26; step++) begin
      clear_status();
      clk_step(20);
      fork
        begin
          axi_step(4);
          framing_event();
          beat_edge = last_beat_edge;
        end
        begin
          axi_step(step);
          axi_write(ADDR_STATUS, 32'h0000_0400, 4'h2);
        end
      join
      offset[step] = last_write_edge - beat_edge;
      clk_step(int'(SETTLE_CYCLES));
      axi_read(ADDR_STATUS, data, 0);
      seen[step] = data[STATUS_FRAMING_ERROR];
    end
    if (!step_of(seen, offset, 0, clear_step)) begin
      fail("STATUS.FRAMING_ERROR after a clear does not fall exactly once over the clear sweep");
    end
    $display("registers: a read sees a write %0d edges after it, a set event from edge %0d, and a clear up to edge %0d keeps it",
             write_to_read, read_step, clear_step);
    if (read_step - clear_step != write_to_read) begin
      fail($sformatf("a clear in the cycle of the set event wins (event seen from %0d, cleared up to %0d, write to read %0d)",
                     read_step, clear_step, write_to_read));
    end
    clear_status();
    clk_step(int'(SETTLE_CYCLES));
    check_read(ADDR_STATUS);

    // Capture request needs byte strobe 0, and a repeat is ignored
    axi_write(ADDR_COMMAND, 32'h0000_0001, 4'h1);
    clk_step(20);
    check_read(ADDR_STATUS);
    axi_write(ADDR_COMMAND, 32'h0000_0001, 4'h1);
    check_read(ADDR_COMMAND);
    clk_step(20);
    check_read(ADDR_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Run: core_reset
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    longint accept_edge;
    bit [31:0] data;
    write_configuration('h2800, 'h0300, 'h0180, 'h6000, 'h7000, 'h9000, 'hA000);
    make_specimen_stack(16);
    capture_stack();

    // Reset in mid-plane with two results outstanding
    m_focus_ready = 0;
    send_live_planes(2, 0);
    make_live(LIVE, 4, 3.5, 20);
    stream_beat = 0;
    send_beats(LIVE, 2, 4, 0, 129);
    stream_idle(1);
    rst_n = 0;
    clk_step(20);

    // Registers answer during the reset, a capture request waits for its end
    fork
      axi_write(ADDR_COMMAND, 32'h1, 4'h1);
      begin
        check_read(ADDR_STATUS);
        check_read(ADDR_KP);
        check_read(ADDR_BASE_CODE + 8'h08);
        check_read(ADDR_ID);
        check_read(ADDR_PLANES);
      end
      begin
        clk_step(70);
        rst_n = 1;
        m_focus_ready = 1;
      end
    join
    if (last_write_edge < core_reset_end_edge) begin
      fail("the capture request was taken during the core reset");
    end
    clk_step(int'(CAPTURE_MARGIN));
    check_status_registers();

    // The held request captures the next sixteen planes
    make_specimen_stack(16);
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      send_plane(plane, 0, 0);
    end

    // First code of every depth after the reset
    send_live_planes(8, 20);
    stream_idle(1);
    drain();
    check_status_registers();

    // Reset of minimum length in mid-capture, with a beat offered throughout
    start_capture();
    for (int plane = 0; plane < 5; plane++) begin
      send_plane(plane, 0, 0);
    end
    stream_beat = 0;
    send_beats(5, 0, 0, 0, 76);
    rst_n = 0;
    s_axis_tvalid = 0;
    clk_step(2);
    make_live(LIVE, 3, 3.0, 20);
    fork
      send_beat(beat_word(plane_store[LIVE][0]), plane_user(1, 3), 0, accept_edge);
      begin
        clk_step(RESET_CLK - 2);
        rst_n = 1;
      end
    join
    check_prompt("the first beat after the core reset", accept_edge, core_reset_end_edge, 1);
    send_beats(LIVE, 1, 3, 1, BINS - 1);
    stream_idle(1);
    drain();
    check_status_registers();
    axi_read(ADDR_STATUS, data, 1);
  endtask

  // --------------------------------------------------------------------------
  // Run: axi_reset
  // --------------------------------------------------------------------------
  task automatic test_axi_reset();
    bit [31:0] data;
    write_configuration('h2C00, 'h0280, 'h0140, 'h6800, 'h7800, 'h8800, 'h9800);
    make_specimen_stack(16);
    capture_stack();
    fork
      send_live_planes(8, 0);
      begin
        // A write and a read left waiting when the reset comes
        wait (stream_plane == 3 && stream_beat >= 90);
        fork
          axi_write(ADDR_KP, 32'h0000_1234, 4'hF, 0, 0, 40);
          begin
            axi_step(1);
            axi_read(ADDR_KI, data, 1, 40);
          end
          begin
            axi_step(6);
            aresetn = 0;
            axi_step(3);

            // A read offered through the reset is taken as it ends
            fork
              axi_read(ADDR_KP, data, 1, 0, 1);
              begin
                axi_step(RESET_ACLK - 3);
                aresetn = 1;
              end
            join
          end
        join
        check_prompt("the first read after the AXI4-Lite reset", last_ar_edge, axi_reset_end_edge, 2);
        check_read(ADDR_STATUS);
        check_read(ADDR_SLEW);
        check_read(ADDR_BASE_CODE + 8'h04);
      end
    join
    stream_idle(1);
    drain();
    check_status_registers();

    // A write offered through a second reset
    aresetn = 0;
    axi_step(2);
    fork
      axi_write(ADDR_SLEW, 32'h0000_0321, 4'hF, 0, 0, 0, 1);
      begin
        axi_step(RESET_ACLK - 2);
        aresetn = 1;
      end
    join
    check_prompt("the first write after the AXI4-Lite reset", last_write_edge, axi_reset_end_edge, 2);
    check_read(ADDR_SLEW);
    send_live_planes(2, 8);
    stream_idle(1);
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: master_reset
  // --------------------------------------------------------------------------
  // The run's master is reset from aresetn as sampled at aclk edges, and its
  // valids are low while it is in reset. It can therefore drop them two edges
  // before the slave's domain reset is asserted, with the readies already high.
  bit        master_reset;
  bit        master_write;
  bit        master_write_response;
  bit        master_read;
  bit        master_read_response;
  bit [7:0]  master_write_address;
  bit [31:0] master_write_data;
  bit [7:0]  master_read_address;
  bit [31:0] master_read_data;

  always @(posedge aclk) begin
    master_reset <= (aresetn !== 1'b1);
  end

  // One aclk cycle of the master, from a drive point to the next
  task automatic master_cycle();
    bit write_offered;
    bit read_offered;
    write_offered = master_write && !master_reset;
    read_offered = master_read && !master_reset;
    s_axil_awvalid = write_offered;
    s_axil_awaddr = write_offered ? master_write_address : 8'($urandom);
    s_axil_wvalid = write_offered;
    s_axil_wdata = write_offered ? master_write_data : $urandom;
    s_axil_wstrb = write_offered ? 4'hF : 4'($urandom);
    s_axil_arvalid = read_offered;
    s_axil_araddr = read_offered ? master_read_address : 8'($urandom);
    axi_sample();

    // Responses
    if (s_axil_bvalid === 1'b1) begin
      if (!master_write_response) begin
        fail("a write response came with no write of the master waiting for one");
      end
      master_write_response = 0;
    end
    if (s_axil_rvalid === 1'b1 && master_read_response) begin
      master_read_data = s_axil_rdata;
      master_read_response = 0;
    end

    // Handshakes
    if (write_offered && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
      master_write = 0;
      master_write_response = 1;
    end
    if (read_offered && s_axil_arready === 1'b1) begin
      master_read = 0;
      master_read_response = 1;
    end
    axi_step(1);

    // Open transfers are abandoned by the master's reset
    if (master_reset) begin
      master_write = 0;
      master_write_response = 0;
      master_read = 0;
      master_read_response = 0;
    end
  endtask

  task automatic test_master_reset();
    bit [31:0] data;
    bit        released;
    int        cycles;
    write_configuration('h0A50, 'h0140, 'h0300, 'h7200, 'h7A00, 'h8600, 'h8E00);
    check_read(ADDR_KP);

    // KP write offered, pin low from the next clk edge
    axi_step(1);
    master_write_address = ADDR_KP;
    master_write_data = 32'h0000_1234;
    master_write = 1;
    released = 0;
    fork
      begin
        do begin
          master_cycle();
        end while (!released || master_reset);
      end
      begin
        clk_step(1);
        aresetn = 0;
        clk_step(2 * RESET_ACLK);
        aresetn = 1;
        released = 1;
      end

      // The slave must see both valids at the first aclk edge after the pin
      // falls, and its readies must meet the dropped valids at the next.
      // Otherwise the run misses the case that it is written for.
      begin
        axi_sample();
        if (aresetn !== 1'b0 || s_axil_awvalid !== 1'b1 || s_axil_wvalid !== 1'b1
            || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0) begin
          fail("the write was not offered with aresetn low and the readies low at the edge after the pin fell");
        end
        axi_step(1);
        axi_sample();
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_awvalid !== 1'b0 || s_axil_wvalid !== 1'b0) begin
          fail($sformatf("readies %b%b and valids %b%b, expected readies high with the valids dropped",
                         s_axil_awready, s_axil_wready, s_axil_awvalid, s_axil_wvalid));
        end
      end
    join

    // Write and read from the first aclk edge with the pin high
    master_write_address = ADDR_KP;
    master_write_data = 32'h0000_0567;
    master_write = 1;
    master_read_address = ADDR_KP;
    master_read = 1;
    cycles = 0;
    while ((master_write || master_write_response || master_read || master_read_response) && cycles < 16) begin
      master_cycle();
      cycles++;
    end
    axi_idle_inputs();
    s_axil_arvalid = 0;
    if (master_write || master_write_response || master_read || master_read_response) begin
      fail("the write or the read after the AXI4-Lite reset did not complete");
    end
    check_prompt("the first read after the AXI4-Lite reset", last_ar_edge, axi_reset_end_edge, 2);
    check_prompt("the first write after the AXI4-Lite reset", last_write_edge, axi_reset_end_edge, 2);
    if (master_read_data != 32'(KP_RESET)) begin
      fail($sformatf("KP read 0x%08h after the AXI4-Lite reset, expected its reset value", master_read_data));
    end

    // New KP value, other registers at reset
    axi_read(ADDR_KP, data);
    if (data != 32'h0000_0567) begin
      fail($sformatf("KP read 0x%08h, expected the write after the reset", data));
    end
    foreach (register_addresses[index]) begin
      check_read(register_addresses[index]);
    end
    stream_idle(1);
    drain();
    check_status_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_sweep
  // --------------------------------------------------------------------------
  task automatic random_configuration();
    axi_write(ADDR_KP, 32'($urandom_range(16'h5FFF)) - 32'h3000);
    axi_write(ADDR_KI, 32'($urandom_range(16'h0FFF)) - 32'h0800);
    axi_write(ADDR_SLEW, 32'($urandom_range(16'h0400, 16'h0020)));
    for (int depth = 0; depth < DEPTHS; depth++) begin
      axi_write(ADDR_BASE_CODE + 8'(4 * depth), 32'($urandom_range(16'hB000, 16'h5000)));
    end
  endtask

  task automatic random_traffic(int planes);
    for (int index = 0; index < planes; index++) begin
      int base;
      base = $urandom_range(15);
      make_live(LIVE, base, 6.0 * unit_fraction($urandom), 40);
      ready_percent = 50;
      ready_random = $urandom_range(1);
      if (!ready_random) begin
        m_focus_ready = 1;
      end
      send_plane(LIVE, $urandom_range(3), base, $urandom_range(1) * 10);
    end
    ready_random = 0;
    m_focus_ready = 1;
  endtask

  // Old configuration that differs from the defaults in gain, slew and base
  // code. KI stays 0, so that the integrator is the same in either context.
  task automatic sweep_configuration();
    axi_write(ADDR_KP, 32'h0000_0800);
    axi_write(ADDR_KI, 32'h0000_0000);
    axi_write(ADDR_SLEW, 32'h0000_0800);
    for (int depth = 0; depth < DEPTHS; depth++) begin
      axi_write(ADDR_BASE_CODE + 8'(4 * depth), 32'h0000_8400);
    end
  endtask

  // Resolves a capture request cut by an AXI4-Lite reset from STATUS
  task automatic resolve_capture();
    bit [31:0] data;
    clk_step(int'(SETTLE_CYCLES));
    axi_read(ADDR_STATUS, data, 0);
    model.force_capture_state(data[STATUS_CAPTURE_BUSY], 0, 0, data[STATUS_STACK_VALID], cycle + 1);
    clk_step(int'(CAPTURE_MARGIN));
  endtask

  task automatic test_reset_sweep();
    longint accept_edge;

    // Random start state
    random_configuration();
    make_specimen_stack(20);
    random_traffic(2);
    capture_stack(10);
    random_traffic(4);
    stream_idle(1);
    drain(4);

    // AXI4-Lite reset acting in every cycle around a scored plane's first beat
    for (int lead = 8; lead <= 22; lead++) begin
      sweep_configuration();
      make_live(LIVE, 3, 1.5 + 0.2 * real'(lead - 8), 20);
      fork
        begin
          clk_step(20);
          send_plane(LIVE, lead % DEPTHS, 3);
        end
        begin
          clk_step(lead);
          pulse_axi_reset(RESET_ACLK);
        end
      join
      stream_idle(1);
      drain(8);
      check_read(ADDR_KP);
      check_read(ADDR_SLEW);
    end

    // Core reset acting in every cycle around a plane's first beat
    for (int lead = 0; lead <= 10; lead++) begin
      make_live(LIVE, 5, 2.0, 20);
      fork
        begin
          clk_step(8);
          send_plane(LIVE, 1, 5);
        end
        begin
          clk_step(lead);
          pulse_core_reset(RESET_CLK);
        end
      join
      stream_idle(1);
      drain();
      check_status_registers();
      clear_status();
    end

    // Core reset acting in every cycle around a register write
    for (int lead = 0; lead <= 12; lead++) begin
      fork
        begin
          clk_step(6);
          axi_write(ADDR_KP, 32'h0000_4000 + 32'(lead));
        end
        begin
          clk_step(lead);
          pulse_core_reset(RESET_CLK);
        end
      join
      clk_step(8);
      check_read(ADDR_KP);
    end

    // Core reset acting in every cycle around a capture request
    for (int lead = 2; lead <= 16; lead++) begin
      fork
        begin
          clk_step(12);
          axi_write(ADDR_COMMAND, 32'h1, 4'h1);
        end
        begin
          clk_step(lead);
          pulse_core_reset(RESET_CLK);
        end
      join
      clk_step(int'(SETTLE_CYCLES));
      check_read(ADDR_STATUS);
      clear_status();
      make_live(LIVE, 2, 3.0, 10);
      send_plane(LIVE, 0, 2);
      stream_idle(1);
      drain();
      check_read(ADDR_STATUS);
    end

    // AXI4-Lite reset acting in every cycle around a register write
    for (int lead = 0; lead <= 14; lead++) begin
      fork
        begin
          clk_step(12);
          axi_write(ADDR_BASE_CODE + 8'h04, 32'h0000_2222);
        end
        begin
          clk_step(lead);
          pulse_axi_reset(RESET_ACLK);
        end
      join
      clk_step(8);
      check_read(ADDR_BASE_CODE + 8'h04);
    end

    // AXI4-Lite reset acting in every cycle around a capture request
    pulse_core_reset(RESET_CLK);
    clk_step(8);
    for (int lead = 0; lead <= 14; lead++) begin
      fork
        begin
          clk_step(12);
          axi_write(ADDR_COMMAND, 32'h1, 4'h1);
        end
        begin
          clk_step(lead);
          pulse_axi_reset(RESET_ACLK);
        end
      join
      resolve_capture();
      make_live(LIVE, 2, 3.0, 10);
      send_plane(LIVE, 0, 2);
      stream_idle(1);
      drain();
      check_read(ADDR_STATUS);
      pulse_core_reset(RESET_CLK);
      clk_step(8);
      clear_status();
    end

    // Both resets together at minimum length in traffic, with accesses offered
    random_configuration();
    make_live(LIVE, 4, 2.5, 20);
    fork
      send_plane(LIVE, 2, 4);
      begin
        clk_step(100);
        rst_n = 0;
        aresetn = 0;
        clk_step(RESET_CLK);
        rst_n = 1;
        clk_step(2 * RESET_ACLK - RESET_CLK);
        aresetn = 1;
      end
      begin
        bit [31:0] data;
        clk_step(104);
        axi_read(ADDR_KI, data, 1, 0, 1);
      end
    join
    check_prompt("the first read after both resets", last_ar_edge, axi_reset_end_edge, 2);
    send_beat(beat_word(plane_store[LIVE][0]), plane_user(3, 1), 0, accept_edge);
    send_beats(LIVE, 3, 1, 1, BINS - 1);
    stream_idle(1);
    drain();
    foreach (register_addresses[index]) begin
      check_read(register_addresses[index]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    model = new(LANES);
    failures = 0;
    codes_taken = 0;
    focus_cleared = 1;
    measuring = 0;
    latency_max = 0;
    interval_count = 0;
    read_check = 1;
    stream_plane = 0;
    stream_beat = 0;
    core_stage1 = 0;
    core_stage2 = 0;
    core_in_reset_before = 1;
    axi_stage1 = 0;
    axi_stage2 = 0;
    axi_in_reset_before = 1;
    judge_core = 0;
    judge_axi = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_specimen_tables();
    power_on();

    case (test_name)
      "workload":     test_workload();
      "context":      test_context();
      "full_scale":   test_full_scale();
      "stream":       test_stream();
      "backpressure": test_backpressure();
      "window":       test_window();
      "servo":        test_servo();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "master_reset": test_master_reset();
      "reset_sweep":  test_reset_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    stream_idle(1);
    drain(4);
    check_model_problems();
    $display("%s: %0d focus codes checked in %0d cycles", test_name, codes_taken, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
