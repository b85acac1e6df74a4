// ----------------------------------------------------------------------------
// westbury_zdr.sv  Axial drift registration and focus servo top
// ----------------------------------------------------------------------------

module westbury_zdr
  import zdr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  // Bits [31:28] and [15:12] carry no data
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  s_axis_tuser,

  output logic        m_focus_valid,
  input  logic        m_focus_ready,
  output logic [15:0] m_focus_code,
  output logic [1:0]  m_focus_depth,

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
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic                   core_reset;
  logic                   axil_reset;

  logic [15:0]            kp;
  logic [15:0]            ki;
  logic [15:0]            slew;
  logic [3:0][15:0]       base_code;
  logic                   capture_request;
  logic                   stack_valid;
  logic                   capture_busy;
  logic                   framing_error_event;
  logic                   no_stack_event;
  logic                   base_clamped_event;
  logic                   edge_peak_event;
  logic [23:0]            result;
  logic [15:0]            planes;

  logic [7:0]             bank_request_valid;
  logic                   bank_request_write;
  logic [7:0][7:0]        bank_request_address;
  logic [47:0]            bank_request_data;
  logic [2:0]             bank_rotation;
  logic [7:0][47:0]       bank_word;
  logic [7:0]             bank_read_valid;
  logic [LANES-1:0][47:0] lane_word;
  logic                   lane_word_valid;

  logic [LANES-1:0][11:0] live_real;
  logic [LANES-1:0][11:0] live_imag;
  logic [LANES-1:0]       live_valid;
  logic [LANES-1:0]       live_odd;
  logic [LANES-1:0]       live_first;
  logic [LANES-1:0]       live_last;
  logic [LANES-1:0][32:0] score;
  logic [LANES-1:0]       score_valid;
  plane_context_t         score_context;

  logic                   fit_valid;
  logic                   fit_taken;
  logic signed [10:0]     fit_offset;
  logic signed [15:0]     fit_error;
  logic [2:0]             fit_lane;
  logic                   fit_edge;

  // -- Resets -----------------------------------------------------------------

  zdr_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  zdr_reset_sync u_axil_reset (
    .clk       (aclk),
    .reset_n   (aresetn),
    .test_mode (test_mode),
    .reset     (axil_reset)
  );

  // -- Registers --------------------------------------------------------------

  zdr_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk                (aclk),
    .reset               (axil_reset),
    .test_mode           (test_mode),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .core_reset          (core_reset),
    .stack_valid         (stack_valid),
    .capture_busy        (capture_busy),
    .base_clamped_event  (base_clamped_event),
    .edge_peak_event     (edge_peak_event),
    .framing_error_event (framing_error_event),
    .no_stack_event      (no_stack_event),
    .result              (result),
    .planes              (planes),
    .capture_request     (capture_request),
    .kp                  (kp),
    .ki                  (ki),
    .slew                (slew),
    .base_code           (base_code)
  );

  // -- Stream input -----------------------------------------------------------

  zdr_stream_in #(
    .LANES (LANES)
  ) u_stream_in (
    .clk                  (clk),
    .reset                (core_reset),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_real          (s_axis_tdata[11:0]),
    .s_axis_imag          (s_axis_tdata[27:16]),
    .s_axis_tuser         (s_axis_tuser),
    .kp                   (kp),
    .ki                   (ki),
    .slew                 (slew),
    .base_code            (base_code),
    .capture_request      (capture_request),
    .focus_taken          (m_focus_valid & m_focus_ready),
    .bank_request_valid   (bank_request_valid),
    .bank_request_write   (bank_request_write),
    .bank_request_address (bank_request_address),
    .bank_request_data    (bank_request_data),
    .bank_rotation        (bank_rotation),
    .live_real            (live_real),
    .live_imag            (live_imag),
    .live_valid           (live_valid),
    .live_odd             (live_odd),
    .live_first           (live_first),
    .live_last            (live_last),
    .score_context        (score_context),
    .stack_valid          (stack_valid),
    .capture_busy         (capture_busy),
    .framing_error_event  (framing_error_event),
    .no_stack_event       (no_stack_event)
  );

  // -- Reference banks --------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    zdr_bank u_bank (
      .clk             (clk),
      .reset           (core_reset),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .request_valid   (bank_request_valid[bank]),
      .request_write   (bank_request_write),
      .request_address (bank_request_address[bank]),
      .request_data    (bank_request_data),
      .read_word       (bank_word[bank]),
      .read_valid      (bank_read_valid[bank])
    );
  end

  // -- Rotation ---------------------------------------------------------------

  zdr_rotate #(
    .LANES (LANES)
  ) u_rotate (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .bank_word       (bank_word),
    .word_valid      (|bank_read_valid),
    .word_rotation   (bank_rotation),
    .lane_word       (lane_word),
    .lane_word_valid (lane_word_valid)
  );

  // -- Correlation lanes ------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zdr_lane u_lane (
      .clk            (clk),
      .reset          (core_reset),
      .test_mode      (test_mode),
      .reference_word (lane_word[lane]),
      .live_real      (live_real[lane]),
      .live_imag      (live_imag[lane]),
      .bin_valid      (live_valid[lane]),
      .bin_odd        (live_odd[lane]),
      .bin_first      (live_first[lane]),
      .bin_last       (live_last[lane]),
      .score          (score[lane]),
      .score_valid    (score_valid[lane])
    );
  end

  // -- Peak and fit -----------------------------------------------------------

  zdr_peak_fit #(
    .LANES (LANES)
  ) u_peak_fit (
    .clk            (clk),
    .reset          (core_reset),
    .score          (score),
    .score_valid    (score_valid),
    .base_used      (score_context.base_used),
    .base_requested (score_context.base_requested),
    .result_taken   (fit_taken),
    .result_valid   (fit_valid),
    .result_offset  (fit_offset),
    .result_error   (fit_error),
    .result_lane    (fit_lane),
    .result_edge    (fit_edge)
  );

  // -- Servo ------------------------------------------------------------------

  zdr_servo u_servo (
    .clk                (clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fit_valid          (fit_valid),
    .fit_offset         (fit_offset),
    .fit_error          (fit_error),
    .fit_lane           (fit_lane),
    .fit_edge           (fit_edge),
    .fit_depth          (score_context.depth),
    .fit_base_used      (score_context.base_used),
    .fit_base_clamped   (score_context.base_clamped),
    .kp                 (score_context.kp),
    .ki                 (score_context.ki),
    .slew               (score_context.slew),
    .base_code          (score_context.base_code),
    .fit_taken          (fit_taken),
    .m_focus_valid      (m_focus_valid),
    .m_focus_ready      (m_focus_ready),
    .m_focus_code       (m_focus_code),
    .m_focus_depth      (m_focus_depth),
    .result             (result),
    .planes             (planes),
    .base_clamped_event (base_clamped_event),
    .edge_peak_event    (edge_peak_event)
  );

  assign scan_out = 8'd0;

  // -- Assertions -------------------------------------------------------------

  // A live even bin meets the word fetched for its pair
  lane_word_aligned: assert property (@(posedge clk) disable iff (core_reset)
    ~live_valid[0] | live_odd[0] | lane_word_valid);

  // A master reset from the aresetn pin may drop its valids two aclk edges
  // before axil_reset is asserted, so the pin itself also excuses it.
  write_valids_held: assert property (@(posedge aclk) disable iff (axil_reset | ~aresetn)
    ~s_axil_awready | (s_axil_awvalid & s_axil_wvalid));

endmodule
