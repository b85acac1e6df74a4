// ----------------------------------------------------------------------------
// westbury_zdr_reset_tb.sv  Four-state check of the ports after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 10fs

module westbury_zdr_reset_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  parameter  int  LANES          = 8;

  localparam real CLK_PERIOD     = 7.2727;
  localparam real DRIVE_DELAY    = 1.0;
  localparam real SAMPLE_DELAY   = 6.0;
  localparam int  PREROLL_CYCLES = 4;
  localparam int  RESET_CLK      = 8;
  localparam int  RESET_ACLK     = 8;
  localparam int  SYNC_EDGES     = 2;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  BINS           = 256;
  localparam int  STACK_PLANES   = 16;
  localparam int  LIVE_PLANE     = 5;
  localparam int  TIMEOUT_CYCLES = 2000;
  localparam int  MAX_REPORTS    = 20;

  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h08;
  localparam logic [7:0] ADDRESS_KP      = 8'h0C;
  localparam logic [7:0] ADDRESS_KI      = 8'h10;
  localparam logic [7:0] ADDRESS_SLEW    = 8'h14;
  localparam logic [7:0] ADDRESS_RESULT  = 8'h18;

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

  // A netlist has its lane count built in
`ifndef NETLIST
  defparam dut.LANES = LANES;
`endif

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // aclk toggles on every rising edge of clk, so it rises on every other one
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2.0);
      clk  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------
  int  failures;
  int  core_fall_edges;
  int  axil_fall_edges;
  int  core_samples;
  int  axil_samples;
  bit  reset_started;
  bit  core_valids_checked;
  bit  core_data_checked;
  bit  axil_valids_checked;
  bit  axil_data_checked;

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("reset_xsim: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Unknown samples per port, for the summary
  string unknown_ports[$];
  int    unknown_counts[$];
  real   unknown_first[$];
  real   unknown_last[$];

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    string bits;
    int    entry;

    if ($isunknown(value)) begin
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      fail($sformatf("%s is unknown (%0d'b%s)", name, width, bits));

      entry = -1;
      foreach (unknown_ports[index]) begin
        if (unknown_ports[index] == name) begin
          entry = index;
        end
      end
      if (entry < 0) begin
        unknown_ports.push_back(name);
        unknown_counts.push_back(0);
        unknown_first.push_back($realtime);
        unknown_last.push_back(0.0);
        entry = unknown_ports.size() - 1;
      end
      unknown_counts[entry] = unknown_counts[entry] + 1;
      unknown_last[entry]   = $realtime;
    end
  endtask

  // Edges counted with the port low. The synchronized reset is asserted
  // after SYNC_EDGES of them, so the masked valids and readies are defined
  // from then on. Outputs taken straight from a flop, the scan outputs
  // included, clear at the next edge.
  always @(posedge clk) begin
    if (reset_started && !rst_n) begin
      core_fall_edges++;
    end
    if (core_fall_edges >= SYNC_EDGES) begin
      core_valids_checked = 1'b1;
    end
    if (core_fall_edges >= SYNC_EDGES + 1) begin
      core_data_checked = 1'b1;
    end
  end

  always @(posedge aclk) begin
    if (reset_started && !aresetn) begin
      axil_fall_edges++;
    end
    if (axil_fall_edges >= SYNC_EDGES) begin
      axil_valids_checked = 1'b1;
    end
    if (axil_fall_edges >= SYNC_EDGES + 1) begin
      axil_data_checked = 1'b1;
    end
  end

  always @(posedge clk) begin
    #(SAMPLE_DELAY);

    // Core side
    // scan_out is left out. Each chain ends on a data register without a
    // reset, so the port is defined in shift mode only.
    if (core_valids_checked) begin
      core_samples++;
      expect_known("s_axis_tready", 32'(s_axis_tready), 1);
      expect_known("m_focus_valid", 32'(m_focus_valid), 1);
    end
    if (core_data_checked) begin
      expect_known("m_focus_code", 32'(m_focus_code), 16);
      expect_known("m_focus_depth", 32'(m_focus_depth), 2);
    end

    // AXI4-Lite side
    if (axil_valids_checked) begin
      axil_samples++;
      expect_known("s_axil_awready", 32'(s_axil_awready), 1);
      expect_known("s_axil_wready", 32'(s_axil_wready), 1);
      expect_known("s_axil_bvalid", 32'(s_axil_bvalid), 1);
      expect_known("s_axil_arready", 32'(s_axil_arready), 1);
      expect_known("s_axil_rvalid", 32'(s_axil_rvalid), 1);
    end
    if (axil_data_checked) begin
      expect_known("s_axil_bresp", 32'(s_axil_bresp), 2);
      expect_known("s_axil_rresp", 32'(s_axil_rresp), 2);
    end
    if (axil_valids_checked && s_axil_rvalid === 1'b1) begin
      expect_known("s_axil_rdata", s_axil_rdata, 32);
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int cycles;

    @(posedge aclk);
    #(DRIVE_DELAY);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_wvalid  = 1'b1;

    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("write to 0x%02h not accepted", address));
    end

    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = 8'h00;
    s_axil_wdata   = 32'h0000_0000;
    s_axil_wstrb   = 4'h0;
    s_axil_bready  = 1'b1;

    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axil_bvalid !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("no write response from 0x%02h", address));
    end

    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int cycles;

    @(posedge aclk);
    #(DRIVE_DELAY);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;

    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("read of 0x%02h not accepted", address));
    end

    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 8'h00;
    s_axil_rready  = 1'b1;

    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axil_rvalid !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cycles >= TIMEOUT_CYCLES) begin
      fail($sformatf("no read response from 0x%02h", address));
    end
    data = s_axil_rdata;
    expect_known($sformatf("s_axil_rdata of 0x%02h", address), data, 32);

    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------
  // Any defined pattern will do, because only the code's known bits are judged
  function automatic logic [31:0] bin_word(input int plane, input int bin);
    logic [11:0] real_part;
    logic [11:0] imag_part;
    real_part = 12'((plane * 37 + bin * 11) % 1024 - 512);
    imag_part = 12'((plane * 53 + bin * 7) % 1024 - 512);
    return {4'h0, imag_part, 4'h0, real_part};
  endfunction

  task automatic send_plane(input int plane, input logic [5:0] user);
    int cycles;

    @(posedge clk);
    for (int bin = 0; bin < BINS; bin++) begin
      #(DRIVE_DELAY);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = bin_word(plane, bin);
      s_axis_tlast  = (bin == BINS - 1);
      s_axis_tuser  = user;

      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (s_axis_tready !== 1'b1 && cycles < TIMEOUT_CYCLES);
      if (cycles >= TIMEOUT_CYCLES) begin
        fail($sformatf("beat %0d of plane %0d not accepted", bin, plane));
        break;
      end
    end

    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 32'h0000_0000;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 6'h00;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [31:0] status;
  int          cycles;

  initial begin
    failures            = 0;
    core_fall_edges     = 0;
    axil_fall_edges     = 0;
    core_samples        = 0;
    axil_samples        = 0;
    reset_started       = 1'b0;
    core_valids_checked = 1'b0;
    core_data_checked   = 1'b0;
    axil_valids_checked = 1'b0;
    axil_data_checked   = 1'b0;

    // Idle inputs
    rst_n          = 1'b1;
    aresetn        = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'h00;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tdata   = 32'h0000_0000;
    s_axis_tuser   = 6'h00;
    m_focus_ready  = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 8'h00;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = 32'h0000_0000;
    s_axil_wstrb   = 4'h0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 8'h00;
    s_axil_rready  = 1'b0;

    // Clocks run on the unknown state first
    repeat (PREROLL_CYCLES) @(posedge clk);
    @(posedge aclk);

    // Both resets at their minimum length
    #(DRIVE_DELAY);
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    reset_started = 1'b1;
    #(RESET_CLK * CLK_PERIOD);
    rst_n = 1'b1;
    #((2 * RESET_ACLK - RESET_CLK) * CLK_PERIOD);
    aresetn = 1'b1;
    $display("reset_xsim: rst_n low for %0d clk edges, aresetn low for %0d aclk edges",
             core_fall_edges, axil_fall_edges);

    // Idle after release
    repeat (IDLE_CYCLES) @(posedge clk);

    // Status read
    axil_read(ADDRESS_STATUS, status);
    $display("reset_xsim: STATUS after reset 0x%08h", status);
    if (status !== 32'h0000_0000) begin
      fail($sformatf("STATUS after reset is 0x%08h, not 0x00000000", status));
    end

    // Reference stack capture
    axil_write(ADDRESS_COMMAND, 32'h0000_0001, 4'h1);
    for (int plane = 0; plane < STACK_PLANES; plane++) begin
      send_plane(plane, 6'h00);
    end

    cycles = 0;
    do begin
      axil_read(ADDRESS_STATUS, status);
      cycles++;
    end while (status[0] !== 1'b1 && cycles < 50);
    $display("reset_xsim: STATUS after capture 0x%08h", status);
    if (status[0] !== 1'b1) begin
      fail("stack not valid after capture");
    end

    // Gains of 1.0 and 1/64 with no slew limit, so that an unknown bit of
    // the score or the fit reaches the code
    axil_write(ADDRESS_KP, 32'h0000_4000, 4'h3);
    axil_write(ADDRESS_KI, 32'h0000_0100, 4'h3);
    axil_write(ADDRESS_SLEW, 32'h0000_FFFF, 4'h3);

    // One scored plane, held on the link before it is taken
    send_plane(LIVE_PLANE, {4'd0, 2'd1});

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (m_focus_valid !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (m_focus_valid !== 1'b1) begin
      fail("no focus code for the scored plane");
    end else begin
      $display("reset_xsim: focus code 0x%04h depth %0d", m_focus_code, m_focus_depth);
      expect_known("m_focus_depth while valid", 32'(m_focus_depth), 2);
    end

    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    m_focus_ready = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    m_focus_ready = 1'b0;
    axil_read(ADDRESS_RESULT, status);
    $display("reset_xsim: RESULT 0x%08h", status);
    repeat (20) @(posedge clk);
    #(SAMPLE_DELAY);

    // Verdict
    if (core_samples == 0 || axil_samples == 0) begin
      fail("no cycle was checked");
    end
    foreach (unknown_ports[index]) begin
      $display("reset_xsim: %-26s unknown in %5d samples, %0.3f to %0.3f ns",
               unknown_ports[index], unknown_counts[index], unknown_first[index], unknown_last[index]);
    end
    $display("reset_xsim: %0d clk samples and %0d aclk-side samples checked, %0d errors",
             core_samples, axil_samples, failures);
    if (failures == 0) begin
      $display("reset_xsim: PASS");
      $finish;
    end else begin
      $fatal(1, "reset_xsim: FAIL");
    end
  end

  // Watchdog
  initial begin
    #(30000 * CLK_PERIOD);
    $fatal(1, "reset_xsim: FAIL, watchdog expired");
  end

endmodule
