// ----------------------------------------------------------------------------
// zdr_peak_fit.sv  Best lane, parabola vertex and servo error
// ----------------------------------------------------------------------------

module zdr_peak_fit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [LANES-1:0][32:0] score,
  input  logic [LANES-1:0]       score_valid,
  input  logic [3:0]             base_used,
  input  logic [3:0]             base_requested,

  input  logic                   result_taken,
  output logic                   result_valid,
  output logic signed [10:0]     result_offset,
  output logic signed [15:0]     result_error,
  output logic [2:0]             result_lane,
  output logic                   result_edge
);

  localparam logic [2:0]  DIVIDE_CYCLES = 3'd6;
  localparam logic [15:0] ERROR_CENTRE  = 16'(512 * (LANES - 1));
  localparam logic [15:0] ERROR_ORIGIN  = 16'(0) - ERROR_CENTRE;

  // Below every reachable score, so that a missing lane never wins
  localparam logic [32:0] SCORE_FLOOR = {1'b1, 32'd0};

  // Two restoring division steps. The value compared with the divisor is
  // below twice the divisor on entry and is doubled after each step.
  // Returns {next value, two quotient bits}.
  function automatic logic [35:0] divide_step(
    input logic [33:0] remainder,
    input logic [32:0] divisor
  );
    logic [34:0] difference;
    logic [33:0] kept;
    logic [1:0]  bits;
    difference = {1'b0, remainder} - {2'b00, divisor};
    bits[1]    = ~difference[34];
    kept       = bits[1] ? difference[33:0] : remainder;
    difference = {kept, 1'b0} - {2'b00, divisor};
    bits[0]    = ~difference[34];
    kept       = bits[0] ? difference[33:0] : {kept[32:0], 1'b0};
    return {kept[32:0], 1'b0, bits};
  endfunction

  // Score of the lane whose select bit is set
  function automatic logic signed [32:0] selected_score(
    input logic [LANES-1:0][32:0] scores,
    input logic [LANES-1:0]       lane_select
  );
    logic [32:0] value;
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = value | ({33{lane_select[lane]}} & scores[lane]);
    end
    return $signed(value);
  endfunction

  logic               score_ready;
  logic [7:0][32:0]   padded_score;
  logic [3:0][32:0]   pair_score;
  logic [2:0]         low_lane;
  logic [2:0]         high_lane;
  logic [32:0]        low_score;
  logic [32:0]        high_score;
  logic               take_high;
  logic [7:0]         low_one_hot;
  logic [7:0]         high_one_hot;
  logic [LANES-1:0]   peak_select;
  logic [LANES-1:0]   lower_select;
  logic [LANES-1:0]   upper_select;
  logic signed [33:0] slope_up;
  logic signed [33:0] slope_down;
  logic [32:0]        curvature;
  logic signed [5:0]  plane_step;
  logic [35:0]        divide_next;
  logic signed [10:0] offset_magnitude;
  logic signed [10:0] offset;

  logic               rank_valid_q;
  logic [3:0]         pair_pick_q;
  logic               half_valid_q;
  logic [1:0]         low_half_lane_q;
  logic [1:0]         high_half_lane_q;
  logic               best_valid_q;
  logic [2:0]         best_lane_q;
  logic               best_edge_q;
  logic [LANES-1:0]   peak_select_q;
  logic [LANES-1:0]   lower_select_q;
  logic [LANES-1:0]   upper_select_q;
  logic               gather_valid_q;
  logic signed [32:0] peak_score_q;
  logic signed [32:0] lower_score_q;
  logic signed [32:0] upper_score_q;
  logic               divide_busy_q;
  logic [2:0]         divide_count_q;
  logic               divide_done_q;
  logic [33:0]        remainder_q;
  logic [32:0]        divisor_q;
  logic [11:0]        quotient_q;
  logic               offset_negative_q;
  // The error base is a whole number of planes plus a constant half plane,
  // so only its upper bits are held
  logic [15:10]       error_base_q;
  logic               result_valid_q;
  logic signed [10:0] result_offset_q;
  logic signed [15:0] result_error_q;
  logic [2:0]         result_lane_q;
  logic               result_edge_q;

  // -- Valid pipeline ---------------------------------------------------------

  assign score_ready = &score_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_valid_q   <= 1'b0;
      half_valid_q   <= 1'b0;
      best_valid_q   <= 1'b0;
      gather_valid_q <= 1'b0;
      divide_busy_q  <= 1'b0;
      divide_done_q  <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      rank_valid_q   <= score_ready;
      half_valid_q   <= rank_valid_q;
      best_valid_q   <= half_valid_q;
      gather_valid_q <= best_valid_q;
      divide_done_q  <= divide_busy_q & (divide_count_q == 3'd1);
      if (gather_valid_q) begin
        divide_busy_q <= 1'b1;
      end else if (divide_busy_q) begin
        divide_busy_q <= divide_count_q != 3'd1;
      end
      if (divide_done_q) begin
        result_valid_q <= 1'b1;
      end else if (result_taken) begin
        result_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid_q) begin
      divide_count_q <= DIVIDE_CYCLES;
    end else if (divide_busy_q) begin
      divide_count_q <= divide_count_q - 3'd1;
    end
  end

  // -- Stage 1: pairs ---------------------------------------------------------

  // The lane scores hold until the next plane's final bin, at least 256
  // cycles later, so every stage reads them in place. On a tie the lower
  // lane wins, so a higher lane must be strictly greater.
  always_comb begin
    padded_score = {8{SCORE_FLOOR}};
    for (int lane = 0; lane < LANES; lane++) begin
      padded_score[lane] = score[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_pick_q[pair] <= $signed(padded_score[2 * pair + 1]) > $signed(padded_score[2 * pair]);
    end
  end

  // -- Stage 2: halves --------------------------------------------------------

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_score[pair] = padded_score[2 * pair + int'(pair_pick_q[pair])];
    end
  end

  always_ff @(posedge clk) begin
    if ($signed(pair_score[1]) > $signed(pair_score[0])) begin
      low_half_lane_q <= {1'b1, pair_pick_q[1]};
    end else begin
      low_half_lane_q <= {1'b0, pair_pick_q[0]};
    end
    if ($signed(pair_score[3]) > $signed(pair_score[2])) begin
      high_half_lane_q <= {1'b1, pair_pick_q[3]};
    end else begin
      high_half_lane_q <= {1'b0, pair_pick_q[2]};
    end
  end

  // -- Stage 3: best lane -----------------------------------------------------

  assign low_lane   = {1'b0, low_half_lane_q};
  assign high_lane  = {1'b1, high_half_lane_q};
  assign low_score  = padded_score[low_lane];
  assign high_score = padded_score[high_lane];
  assign take_high  = $signed(high_score) > $signed(low_score);

  // The one-hot selects are decoded beside the compare. A neighbour outside
  // the window repeats the peak, which keeps an edge peak's values defined.
  always_comb begin
    low_one_hot  = 8'd1 << low_lane;
    high_one_hot = 8'd1 << high_lane;
    for (int lane = 0; lane < LANES; lane++) begin
      peak_select[lane] = take_high ? high_one_hot[lane] : low_one_hot[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lower_select[lane] = (lane + 1 < LANES && peak_select[(lane + 1) % LANES]) || (lane == 0 && peak_select[0]);
      upper_select[lane] = (lane > 0 && peak_select[(lane + LANES - 1) % LANES]) || (lane == LANES - 1 && peak_select[LANES - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid_q) begin
      best_lane_q    <= take_high ? high_lane : low_lane;
      best_edge_q    <= peak_select[0] | peak_select[LANES - 1];
      peak_select_q  <= peak_select;
      lower_select_q <= lower_select;
      upper_select_q <= upper_select;
    end
  end

  // -- Stage 4: neighbour gather ----------------------------------------------

  // The three scores are registered here, next to the divider, so that the
  // wires from the lane columns end in a stage of their own.
  always_ff @(posedge clk) begin
    if (best_valid_q) begin
      peak_score_q  <= selected_score(score, peak_select_q);
      lower_score_q <= selected_score(score, lower_select_q);
      upper_score_q <= selected_score(score, upper_select_q);
    end
  end

  // -- Stage 5: divider load --------------------------------------------------

  // With a = C(m) - C(m-1) and b = C(m) - C(m+1), the numerator a - b is
  // C(m+1) - C(m-1) and the denominator a + b is 2C(m) - C(m-1) - C(m+1).
  // Both signs of the slope are formed side by side to avoid a negation.
  assign slope_up   = 34'(upper_score_q) - 34'(lower_score_q);
  assign slope_down = 34'(lower_score_q) - 34'(upper_score_q);
  assign curvature  = 33'(35'(peak_score_q) + 35'(peak_score_q) - 35'(lower_score_q) - 35'(upper_score_q));

  assign plane_step = $signed({2'b00, base_used}) + $signed({3'b000, best_lane_q}) - $signed({2'b00, base_requested});

  // -- Divider ----------------------------------------------------------------

  // The quotient is floor(2048 |a - b| / (a + b)), twelve bits at two a
  // cycle. For an interior peak a is above zero and b is not negative, so the
  // divisor is never zero where the quotient is used.
  assign divide_next = divide_step(remainder_q, divisor_q);

  always_ff @(posedge clk) begin
    if (gather_valid_q) begin
      remainder_q       <= slope_up[33] ? slope_down : slope_up;
      divisor_q         <= curvature;
      quotient_q        <= 12'd0;
      offset_negative_q <= slope_up[33];
      error_base_q      <= plane_step + ERROR_ORIGIN[15:10];
    end else if (divide_busy_q) begin
      remainder_q <= divide_next[35:2];
      quotient_q  <= {quotient_q[9:0], divide_next[1:0]};
    end
  end

  // -- Round and error --------------------------------------------------------

  // Adding 2 before dropping two bits rounds 512 |a - b| / (a + b) to the
  // nearest integer with ties upward. Applying the sign afterwards turns that
  // into ties away from zero.
  assign offset_magnitude = 11'(({1'b0, quotient_q} + 13'd2) >> 2);
  assign offset           = best_edge_q       ? 11'sd0
                          : offset_negative_q ? -offset_magnitude
                          : offset_magnitude;

  always_ff @(posedge clk) begin
    if (divide_done_q) begin
      result_offset_q <= offset;
      result_error_q  <= {error_base_q, ERROR_ORIGIN[9:0]} + 16'(offset);
      result_lane_q   <= best_lane_q;
      result_edge_q   <= best_edge_q;
    end
  end

  assign result_valid  = result_valid_q;
  assign result_offset = result_offset_q;
  assign result_error  = result_error_q;
  assign result_lane   = result_lane_q;
  assign result_edge   = result_edge_q;

  // -- Assertions -------------------------------------------------------------

  fit_idle_on_scores: assert property (@(posedge clk) disable iff (reset)
    ~score_ready | ~(rank_valid_q | half_valid_q | best_valid_q | gather_valid_q | divide_busy_q | divide_done_q));

  result_not_overwritten: assert property (@(posedge clk) disable iff (reset)
    ~divide_done_q | ~result_valid_q | result_taken);

  score_valid_together: assert property (@(posedge clk) disable iff (reset)
    ~(|score_valid) | score_ready);

endmodule
