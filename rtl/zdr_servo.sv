// ----------------------------------------------------------------------------
// zdr_servo.sv  Four-depth PI servo and focus output register
// ----------------------------------------------------------------------------

module zdr_servo (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,

  input  logic               fit_valid,
  input  logic signed [10:0] fit_offset,
  input  logic signed [15:0] fit_error,
  input  logic [2:0]         fit_lane,
  input  logic               fit_edge,
  input  logic [1:0]         fit_depth,
  input  logic [3:0]         fit_base_used,
  input  logic               fit_base_clamped,
  input  logic [15:0]        kp,
  input  logic [15:0]        ki,
  input  logic [15:0]        slew,
  input  logic [15:0]        base_code,
  output logic               fit_taken,

  output logic               m_focus_valid,
  input  logic               m_focus_ready,
  output logic [15:0]        m_focus_code,
  output logic [1:0]         m_focus_depth,

  output logic [23:0]        result,
  output logic [15:0]        planes,
  output logic               base_clamped_event,
  output logic               edge_peak_event
);

  localparam logic signed [25:0] INTEGRATOR_MAX = 26'sh07F_FFFF;
  localparam logic signed [25:0] INTEGRATOR_MIN = -26'sh080_0000;

  logic [15:0]        last_code;
  logic [16:0]        slew_top;
  logic signed [31:0] integral_total;
  logic signed [25:0] integrator_wide;
  logic signed [23:0] integrator_next;
  logic signed [31:0] proportional_total;
  logic signed [19:0] code_sum;
  logic [15:0]        code_next;

  logic               gain_valid_q;
  logic signed [24:0] kp_low_q;
  logic signed [23:0] kp_high_q;
  logic signed [24:0] ki_low_q;
  logic signed [23:0] ki_high_q;
  logic signed [23:0] integrator_old_q;
  logic [15:0]        base_code_q;
  logic [15:0]        code_centre_q;
  logic [15:0]        slew_q;
  logic [1:0]         depth_q;
  logic [15:0]        code_low_q;
  logic [15:0]        code_high_q;
  logic               code_valid_q;
  logic signed [19:0] code_partial_q;
  logic signed [15:0] integral_term_q;
  logic [3:0][23:0]   integrator_state;
  logic [3:0][15:0]   last_code_state;
  logic [3:0]         last_code_set;
  logic               focus_valid_q;
  logic [15:0]        focus_code_q;
  logic [1:0]         focus_depth_q;
  logic [23:0]        result_q;
  logic [15:0]        planes_q;
  logic [1:0]         base_clamped_q;
  logic [1:0]         edge_peak_q;

  // -- Start ------------------------------------------------------------------

  // One plane at a time, and only into an empty output register, so a code
  // waiting on the focus link is never overwritten.
  assign fit_taken = fit_valid & ~gain_valid_q & ~code_valid_q & ~focus_valid_q;

  // -- Stage 1: partial products ----------------------------------------------

  // Each gain product is split at bit 8 of the error and summed in stage 2,
  // because a full 16x16 product does not fit one cycle at the slow corner.
  assign last_code = last_code_set[fit_depth] ? last_code_state[fit_depth] : base_code;

  always_ff @(posedge clk) begin
    if (fit_taken) begin
      kp_low_q         <= $signed(kp) * $signed({1'b0, fit_error[7:0]});
      kp_high_q        <= $signed(kp) * $signed(fit_error[15:8]);
      ki_low_q         <= $signed(ki) * $signed({1'b0, fit_error[7:0]});
      ki_high_q        <= $signed(ki) * $signed(fit_error[15:8]);
      integrator_old_q <= integrator_state[fit_depth];
      base_code_q      <= base_code;
      code_centre_q    <= last_code;
      slew_q           <= slew;
      depth_q          <= fit_depth;
    end
  end

  // -- Stage 2: integrator, proportional term and code window -----------------

  // I + ((Ki * e) >>> 6) is formed as ((I << 6) + Ki * e) >>> 6, and
  // BASE_CODE + ((Kp * e) >>> 14) likewise, so each is one carry-save sum.
  assign integral_total     = $signed({{2{integrator_old_q[23]}}, integrator_old_q, 6'd0})
                            + (32'(ki_high_q) <<< 8) + 32'(ki_low_q);
  assign integrator_wide    = 26'(integral_total >>> 6);
  assign integrator_next    = integrator_wide > INTEGRATOR_MAX ? 24'(INTEGRATOR_MAX)
                            : integrator_wide < INTEGRATOR_MIN ? 24'(INTEGRATOR_MIN)
                            : 24'(integrator_wide);
  assign proportional_total = $signed({2'b00, base_code_q, 14'd0})
                            + (32'(kp_high_q) <<< 8) + 32'(kp_low_q);

  // The two clamps of the code, to 0..65535 and to the slew window around the
  // last code, combine into one window because both contain the last code.
  assign slew_top = {1'b0, code_centre_q} + {1'b0, slew_q};

  always_ff @(posedge clk) begin
    if (gain_valid_q) begin
      code_partial_q  <= 20'(proportional_total >>> 14);
      integral_term_q <= 16'(integrator_next >>> 8);
      code_low_q      <= code_centre_q > slew_q ? code_centre_q - slew_q : 16'd0;
      code_high_q     <= slew_top[16] ? 16'hFFFF : slew_top[15:0];
    end
  end

  // -- Stage 3: code ----------------------------------------------------------

  assign code_sum  = code_partial_q + 20'(integral_term_q);
  assign code_next = code_sum < $signed({4'd0, code_low_q})  ? code_low_q
                   : code_sum > $signed({4'd0, code_high_q}) ? code_high_q
                   : code_sum[15:0];

  // -- Depth state ------------------------------------------------------------

  // Each depth's integrator and last code sit behind their own clock gates.
  // A gate also opens during reset, because every reset is synchronous.
  for (genvar depth = 0; depth < 4; depth++) begin : g_depth
    logic        integrator_clk;
    logic        last_code_clk;
    logic [23:0] integrator_q;
    logic [15:0] last_code_q;
    logic        last_code_set_q;

    zdr_clock_gate u_integrator_gate (
      .clk         (clk),
      .enable      (reset | (gain_valid_q & (depth_q == 2'(depth)))),
      .test_enable (test_mode),
      .gated_clk   (integrator_clk)
    );

    always_ff @(posedge integrator_clk) begin
      if (reset) begin
        integrator_q <= 24'd0;
      end else begin
        integrator_q <= integrator_next;
      end
    end

    zdr_clock_gate u_last_code_gate (
      .clk         (clk),
      .enable      (reset | (code_valid_q & (depth_q == 2'(depth)))),
      .test_enable (test_mode),
      .gated_clk   (last_code_clk)
    );

    always_ff @(posedge last_code_clk) begin
      last_code_q     <= code_next;
      last_code_set_q <= ~reset;
    end

    assign integrator_state[depth] = integrator_q;
    assign last_code_state[depth]  = last_code_q;
    assign last_code_set[depth]    = last_code_set_q;
  end

  // -- Focus output register --------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_valid_q  <= 1'b0;
      code_valid_q  <= 1'b0;
      focus_valid_q <= 1'b0;
      focus_code_q  <= 16'd0;
      focus_depth_q <= 2'd0;
    end else begin
      gain_valid_q <= fit_taken;
      code_valid_q <= gain_valid_q;
      if (code_valid_q) begin
        focus_valid_q <= 1'b1;
        focus_code_q  <= code_next;
        focus_depth_q <= depth_q;
      end else if (m_focus_ready) begin
        focus_valid_q <= 1'b0;
      end
    end
  end

  // The register clears one edge after the reset rises, so the output is
  // also masked to keep the link idle for the whole reset.
  assign m_focus_valid = focus_valid_q & ~reset;
  assign m_focus_code  = focus_code_q;
  assign m_focus_depth = focus_depth_q;

  // -- Result and status ------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      result_q       <= 24'd0;
      planes_q       <= 16'd0;
      base_clamped_q <= 2'b00;
      edge_peak_q    <= 2'b00;
    end else begin
      if (fit_taken) begin
        result_q <= {fit_base_used, fit_depth, fit_base_clamped, fit_edge, 1'b0, fit_lane, 1'b0, fit_offset};
        planes_q <= planes_q + 16'd1;
      end
      base_clamped_q <= {base_clamped_q[0], fit_taken & fit_base_clamped};
      edge_peak_q    <= {edge_peak_q[0], fit_taken & fit_edge};
    end
  end

  assign result             = result_q;
  assign planes             = planes_q;
  assign base_clamped_event = |base_clamped_q;
  assign edge_peak_event    = |edge_peak_q;

  // -- Assertions -------------------------------------------------------------

  code_into_empty_register: assert property (@(posedge clk) disable iff (reset)
    ~code_valid_q | ~focus_valid_q);

endmodule
