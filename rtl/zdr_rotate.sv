// ----------------------------------------------------------------------------
// zdr_rotate.sv  Bank-to-lane rotation network, two register stages
// ----------------------------------------------------------------------------

module zdr_rotate #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic [7:0][47:0]       bank_word,
  input  logic                   word_valid,
  input  logic [2:0]             word_rotation,
  output logic [LANES-1:0][47:0] lane_word,
  output logic                   lane_word_valid
);

  logic                   stage_west_clk;
  logic                   stage_east_clk;
  logic                   lane_clk;
  logic [LANES-1:0][7:0]  lane_select;
  logic [LANES-1:0][47:0] lane_choice;

  logic [3:0][47:0]       stage_word_west_q;
  logic [3:0][47:0]       stage_word_east_q;
  logic [LANES-1:0][3:0]  stage_select_west_q;
  logic [LANES-1:0][3:0]  stage_select_east_q;
  logic [7:0][47:0]       stage_word;
  logic [LANES-1:0][7:0]  stage_select;
  logic                   stage_valid_q;
  logic [LANES-1:0][47:0] lane_word_q;
  logic                   lane_word_valid_q;

  // -- Lane selects -----------------------------------------------------------

  // Lane k takes bank (rotation + k) mod 8. The select is decoded one-hot and
  // registered per lane, so each lane column drives only its own 48 choices
  // instead of one select net reaching every lane.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_select[k] = 8'b1 << ((word_rotation + 3'(k)) & 3'h7);
    end
  end

  // -- Stage 1 ----------------------------------------------------------------

  // Banks 0 to 3 and 4 to 7 stand in opposite columns, so stage 1 has a gate
  // for each. Under one gate the branch spanned both columns, and its deeper
  // tree set the insertion delay of all of clk.
  zdr_clock_gate u_stage_gate_west (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_west_clk)
  );

  zdr_clock_gate u_stage_gate_east (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_east_clk)
  );

  always_ff @(posedge stage_west_clk) begin
    stage_word_west_q <= bank_word[3:0];
    for (int k = 0; k < LANES; k++) begin
      stage_select_west_q[k] <= lane_select[k][3:0];
    end
  end

  always_ff @(posedge stage_east_clk) begin
    stage_word_east_q <= bank_word[7:4];
    for (int k = 0; k < LANES; k++) begin
      stage_select_east_q[k] <= lane_select[k][7:4];
    end
  end

  always_comb begin
    stage_word = {stage_word_east_q, stage_word_west_q};
    for (int k = 0; k < LANES; k++) begin
      stage_select[k] = {stage_select_east_q[k], stage_select_west_q[k]};
    end
  end

  // -- Choice -----------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_choice[k] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        lane_choice[k] = lane_choice[k] | ({48{stage_select[k][bank]}} & stage_word[bank]);
      end
    end
  end

  // -- Stage 2 ----------------------------------------------------------------

  zdr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (stage_valid_q),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_word_q <= lane_choice;
  end

  // -- Valid pipeline ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q     <= 1'b0;
      lane_word_valid_q <= 1'b0;
    end else begin
      stage_valid_q     <= word_valid;
      lane_word_valid_q <= stage_valid_q;
    end
  end

  assign lane_word       = lane_word_q;
  assign lane_word_valid = lane_word_valid_q;

endmodule
