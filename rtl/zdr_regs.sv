// ----------------------------------------------------------------------------
// zdr_regs.sv  AXI4-Lite slave and register file
// ----------------------------------------------------------------------------

module zdr_regs
  import zdr_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic aclk,
  input logic reset,
  input logic test_mode,

  // Addresses are word aligned, and no register has more than 16 writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  input  logic             core_reset,
  input  logic             stack_valid,
  input  logic             capture_busy,
  input  logic             base_clamped_event,
  input  logic             edge_peak_event,
  input  logic             framing_error_event,
  input  logic             no_stack_event,
  input  logic [23:0]      result,
  input  logic [15:0]      planes,

  output logic             capture_request,
  output logic [15:0]      kp,
  output logic [15:0]      ki,
  output logic [15:0]      slew,
  output logic [3:0][15:0] base_code
);

  localparam int CONFIG_COUNT = 7;

  // Word address and reset value of each configuration register, in the
  // order KP, KI, SLEW, BASE_CODE0 to BASE_CODE3
  localparam logic [CONFIG_COUNT-1:0][5:0] CONFIG_WORD = {
    WORD_BASE_CODE0 + 6'd3, WORD_BASE_CODE0 + 6'd2, WORD_BASE_CODE0 + 6'd1, WORD_BASE_CODE0,
    WORD_SLEW, WORD_KI, WORD_KP
  };
  localparam logic [CONFIG_COUNT-1:0][15:0] CONFIG_RESET = {
    16'h8000, 16'h8000, 16'h8000, 16'h8000,
    16'h0100, 16'h0000, 16'h0000
  };

  logic [5:0]                    write_word;
  logic                          write_held;
  logic                          write_perform;
  logic                          read_accept;
  logic [5:0]                    read_word;
  logic                          capture_busy_view;
  logic                          capture_lost;
  logic                          status_clear;
  logic [4:0]                    sticky_set;
  logic [4:0]                    sticky_clear;
  logic [31:0]                   status_value;
  logic [31:0]                   read_value;
  logic                          read_clk;
  logic [CONFIG_COUNT-1:0][15:0] config_value;

  logic                          write_accept_q;
  logic                          write_response_q;
  logic                          read_response_q;
  logic [31:0]                   read_data_q;
  logic                          capture_request_q;
  logic                          capture_busy_seen_q;
  logic [4:0]                    sticky_q;

  // -- Write channel ----------------------------------------------------------

  // AW and W are taken together. The readies rise for one cycle only after
  // both valids have been seen, so a capture start can be held off while the
  // core is in reset without any path from a valid to a ready.
  assign write_word = s_axil_awaddr[7:2];
  assign write_held = core_reset & (write_word == WORD_COMMAND) & s_axil_wstrb[0] & s_axil_wdata[0];

  always_ff @(posedge aclk) begin
    if (reset) begin
      write_accept_q   <= 1'b0;
      write_response_q <= 1'b0;
    end else begin
      write_accept_q <= ~write_accept_q & ~write_response_q & s_axil_awvalid & s_axil_wvalid & ~write_held;
      if (write_perform) begin
        write_response_q <= 1'b1;
      end else if (s_axil_bready) begin
        write_response_q <= 1'b0;
      end
    end
  end

  // Registers clear one edge after the reset rises, so the handshake
  // signals are also masked to keep the interface idle for the whole reset.
  assign write_perform  = write_accept_q & ~reset & s_axil_awvalid & s_axil_wvalid;
  assign s_axil_awready = write_accept_q & ~reset;
  assign s_axil_wready  = write_accept_q & ~reset;
  assign s_axil_bvalid  = write_response_q & ~reset;
  assign s_axil_bresp   = 2'b00;

  // -- Configuration registers ------------------------------------------------

  // One clock gate per register byte. The gate also opens during reset,
  // because the reset is synchronous.
  for (genvar entry = 0; entry < CONFIG_COUNT; entry++) begin : g_config
    for (genvar byte_lane = 0; byte_lane < 2; byte_lane++) begin : g_byte
      logic       byte_clk;
      logic [7:0] value_q;

      zdr_clock_gate u_gate (
        .clk         (aclk),
        .enable      (reset | (write_perform & (write_word == CONFIG_WORD[entry]) & s_axil_wstrb[byte_lane])),
        .test_enable (test_mode),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (reset) begin
          value_q <= CONFIG_RESET[entry][8*byte_lane +: 8];
        end else begin
          value_q <= s_axil_wdata[8*byte_lane +: 8];
        end
      end

      assign config_value[entry][8*byte_lane +: 8] = value_q;
    end
  end

  assign kp        = config_value[0];
  assign ki        = config_value[1];
  assign slew      = config_value[2];
  assign base_code = config_value[6:3];

  // -- Capture command --------------------------------------------------------

  assign capture_busy_view = capture_request_q | capture_busy;

  always_ff @(posedge aclk) begin
    if (reset) begin
      capture_request_q <= 1'b0;
    end else begin
      capture_request_q <= write_perform & (write_word == WORD_COMMAND) & s_axil_wstrb[0] & s_axil_wdata[0]
                         & ~capture_busy_view;
    end
  end

  assign capture_request = capture_request_q;

  // -- Status -----------------------------------------------------------------

  // The core clears its busy flag one clk cycle after its reset begins, which
  // can fall before the next aclk edge. The flag is therefore also kept as
  // seen at the previous aclk edge.
  always_ff @(posedge aclk) begin
    capture_busy_seen_q <= capture_busy;
  end

  assign capture_lost = core_reset & (capture_request_q | capture_busy_seen_q);

  // Sticky bits in STATUS order: BASE_CLAMPED, EDGE_PEAK, FRAMING_ERROR,
  // NO_STACK, CAPTURE_LOST. A new event wins over a clear in the same cycle.
  assign sticky_set   = {capture_lost, no_stack_event, framing_error_event, edge_peak_event, base_clamped_event};
  assign status_clear = write_perform & (write_word == WORD_STATUS) & s_axil_wstrb[1];
  assign sticky_clear = {5{status_clear}} & s_axil_wdata[12:8];

  always_ff @(posedge aclk) begin
    if (reset) begin
      sticky_q <= 5'd0;
    end else begin
      sticky_q <= sticky_set | (sticky_q & ~sticky_clear);
    end
  end

  assign status_value = {19'd0, sticky_q, 5'd0, core_reset, capture_busy_view, stack_valid};

  // -- Read channel -----------------------------------------------------------

  assign read_word   = s_axil_araddr[7:2];
  assign read_accept = s_axil_arvalid & s_axil_arready;

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:                read_value = {ID_PREFIX, ID_VERSION, 8'(LANES)};
      WORD_STATUS:            read_value = status_value;
      WORD_KP:                read_value = {16'd0, config_value[0]};
      WORD_KI:                read_value = {16'd0, config_value[1]};
      WORD_SLEW:              read_value = {16'd0, config_value[2]};
      WORD_RESULT:            read_value = {8'd0, result};
      WORD_PLANES:            read_value = {16'd0, planes};
      WORD_BASE_CODE0:        read_value = {16'd0, config_value[3]};
      WORD_BASE_CODE0 + 6'd1: read_value = {16'd0, config_value[4]};
      WORD_BASE_CODE0 + 6'd2: read_value = {16'd0, config_value[5]};
      WORD_BASE_CODE0 + 6'd3: read_value = {16'd0, config_value[6]};
      default:                read_value = 32'd0;
    endcase
  end

  zdr_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (reset | read_accept),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // The value is taken at the AR handshake, so a write in the same cycle is
  // not seen by the read.
  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (reset) begin
      read_response_q <= 1'b0;
    end else if (read_accept) begin
      read_response_q <= 1'b1;
    end else if (s_axil_rready) begin
      read_response_q <= 1'b0;
    end
  end

  assign s_axil_arready = ~reset & ~read_response_q;
  assign s_axil_rvalid  = read_response_q & ~reset;
  assign s_axil_rdata   = read_data_q;
  assign s_axil_rresp   = 2'b00;

endmodule
