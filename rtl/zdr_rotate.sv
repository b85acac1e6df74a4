// ----------------------------------------------------------------------------
// zdr_rotate.sv  Bank-to-lane rotation network, two register stages
// ----------------------------------------------------------------------------

module zdr_rotate #(
  parameter int LANES = 7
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

  logic                   stage_clk;
  logic                   lane_clk;
  logic [7:0][47:0]       rotated_by_one;
  logic [7:0][47:0]       rotated_by_two;
  logic [LANES-1:0][47:0] rotated_by_four;

  logic [7:0][47:0]       stage_word_q;
  logic [2:0]             stage_rotation_q;
  logic                   stage_valid_q;
  logic [LANES-1:0][47:0] lane_word_q;
  logic                   lane_word_valid_q;

  // -- Stage 1 ----------------------------------------------------------------

  zdr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word_q     <= bank_word;
    stage_rotation_q <= word_rotation;
  end

  // -- Rotation ---------------------------------------------------------------

  // Word k of the result is stage word (rotation + k) mod 8
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rotated_by_one[k]  = stage_rotation_q[0] ? stage_word_q[(k + 1) % 8] : stage_word_q[k];
    end

    for (int k = 0; k < 8; k++) begin
      rotated_by_two[k]  = stage_rotation_q[1] ? rotated_by_one[(k + 2) % 8] : rotated_by_one[k];
    end

    for (int k = 0; k < LANES; k++) begin
      rotated_by_four[k] = stage_rotation_q[2] ? rotated_by_two[(k + 4) % 8] : rotated_by_two[k];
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
    lane_word_q <= rotated_by_four;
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
