// ----------------------------------------------------------------------------
// zdr_lane.sv  Correlation lane with Booth products and accumulator
// ----------------------------------------------------------------------------

module zdr_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic [47:0]        reference_word,
  input  logic [11:0]        live_real,
  input  logic [11:0]        live_imag,
  input  logic               bin_valid,
  input  logic               bin_odd,
  input  logic               bin_first,
  input  logic               bin_last,
  output logic signed [32:0] score,
  output logic               score_valid
);

  localparam int SUM_WIDTH = 25;

  // The sign extension of all twelve partial product rows is folded into one
  // constant, -2 * (2^12 + 2^14 + ... + 2^22) modulo 2^25. Each row then
  // carries its inverted sign bit in place of the extension.
  localparam logic [SUM_WIDTH-1:0] SIGN_CONSTANT = 25'h1556000;

  // Radix-4 Booth row, as in "Power, Area & Speed Efficient 32x32 Bit
  // Multiprecision Multiplier Using Compression Techniques", section IV.A.
  // The row is returned in ones' complement, and the caller adds digit[2].
  function automatic logic [12:0] booth_row(
    input logic [2:0]  digit,
    input logic [11:0] multiplicand
  );
    logic        single;
    logic        double;
    logic [12:0] multiple;
    single   = digit[1] ^ digit[0];
    double   = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    multiple = ({13{single}} & {multiplicand[11], multiplicand}) | ({13{double}} & {multiplicand, 1'b0});
    return multiple ^ {13{digit[2]}};
  endfunction

  // Row-wide 4:2 compressor, as in the same document, section IV.B. The carry
  // into each column comes from the column below and does not depend on that
  // column's own carry in, so nothing ripples. Returns {carry row, sum row}.
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] first,
    input logic [SUM_WIDTH-1:0] second,
    input logic [SUM_WIDTH-1:0] third,
    input logic [SUM_WIDTH-1:0] fourth
  );
    logic [SUM_WIDTH-2:0] carry_out;
    logic [SUM_WIDTH-1:0] carry_in;
    logic [SUM_WIDTH-1:0] parity;
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-2:0] carry;
    carry_out = (first[SUM_WIDTH-2:0] & second[SUM_WIDTH-2:0])
              | (first[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0])
              | (second[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0]);
    carry_in  = {carry_out, 1'b0};
    parity    = first ^ second ^ third ^ fourth;
    sum       = parity ^ carry_in;
    carry     = (parity[SUM_WIDTH-2:0] & carry_in[SUM_WIDTH-2:0]) | (~parity[SUM_WIDTH-2:0] & fourth[SUM_WIDTH-2:0]);
    return {carry, 1'b0, sum};
  endfunction

  logic [11:0]                reference_real;
  logic [11:0]                reference_imag;
  logic [12:0]                real_multiplier;
  logic [12:0]                imag_multiplier;
  logic [15:0][SUM_WIDTH-1:0] product_rows;
  logic [7:0][SUM_WIDTH-1:0]  first_level;
  logic [3:0][SUM_WIDTH-1:0]  second_level;
  logic [SUM_WIDTH-1:0]       tree_sum;
  logic [SUM_WIDTH-1:0]       tree_carry;
  logic [39-SUM_WIDTH:0]      product_sign;
  logic [39:0]                accumulator_sum;

  logic                       partial_clk;
  logic                       product_clk;
  logic                       accumulator_clk;
  logic                       score_clk;

  logic [SUM_WIDTH-1:0]       partial_sum_q;
  logic [SUM_WIDTH-1:0]       partial_carry_q;
  logic                       partial_first_q;
  logic                       partial_last_q;
  logic                       partial_valid_q;
  logic [SUM_WIDTH-1:0]       product_q;
  logic                       product_first_q;
  logic                       product_last_q;
  logic                       product_valid_q;
  // Bits 39 to 33 only repeat the sign, because a plane's sum always fits
  // 33 bits, and synthesis removes them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]                accumulator_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       accumulator_last_q;
  logic [32:0]                score_q;
  logic                       score_valid_q;

  // -- Operands ---------------------------------------------------------------

  assign reference_real  = bin_odd ? reference_word[35:24] : reference_word[11:0];
  assign reference_imag  = bin_odd ? reference_word[47:36] : reference_word[23:12];
  assign real_multiplier = {live_real, 1'b0};
  assign imag_multiplier = {live_imag, 1'b0};

  // -- Partial product rows ---------------------------------------------------

  // Rows 0 to 5 hold the real product and rows 6 to 11 the imaginary one. The
  // negation bit of each Booth digit sits in the free low column of the next
  // row, and the last digit's goes into rows 12 and 13.
  always_comb begin
    product_rows = '0;

    for (int j = 0; j < 6; j++) begin
      logic [12:0] real_row;
      logic [12:0] imag_row;
      real_row = booth_row(real_multiplier[2*j +: 3], reference_real);
      imag_row = booth_row(imag_multiplier[2*j +: 3], reference_imag);
      product_rows[j][2*j +: 13]     = {~real_row[12], real_row[11:0]};
      product_rows[6 + j][2*j +: 13] = {~imag_row[12], imag_row[11:0]};
    end

    for (int j = 1; j < 6; j++) begin
      product_rows[j][2*j - 2]     = real_multiplier[2*j];
      product_rows[6 + j][2*j - 2] = imag_multiplier[2*j];
    end

    product_rows[12]     = SIGN_CONSTANT;
    product_rows[12][10] = real_multiplier[12];
    product_rows[13][10] = imag_multiplier[12];
  end

  // -- Compressor tree --------------------------------------------------------

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {first_level[2*group + 1], first_level[2*group]} = compress(product_rows[4*group],
                                                                  product_rows[4*group + 1],
                                                                  product_rows[4*group + 2],
                                                                  product_rows[4*group + 3]);
    end

    for (int group = 0; group < 2; group++) begin
      {second_level[2*group + 1], second_level[2*group]} = compress(first_level[4*group],
                                                                    first_level[4*group + 1],
                                                                    first_level[4*group + 2],
                                                                    first_level[4*group + 3]);
    end

    {tree_carry, tree_sum} = compress(second_level[0], second_level[1], second_level[2], second_level[3]);
  end

  // -- Stage 1: compressed products -------------------------------------------

  zdr_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum_q   <= tree_sum;
    partial_carry_q <= tree_carry;
    partial_first_q <= bin_first;
    partial_last_q  <= bin_last;
  end

  // -- Stage 2: final add -----------------------------------------------------

  zdr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid_q),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q       <= partial_sum_q + partial_carry_q;
    product_first_q <= partial_first_q;
    product_last_q  <= partial_last_q;
  end

  // -- Stage 3: accumulate with clear -----------------------------------------

  // The first bin of a plane loads the product. The select sits after the
  // adder to keep the clear off the carry path of the loop.
  assign product_sign    = {(40 - SUM_WIDTH){product_q[SUM_WIDTH-1]}};
  assign accumulator_sum = accumulator_q + {product_sign, product_q};

  zdr_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (product_first_q) begin
      accumulator_q <= {product_sign, product_q};
    end else begin
      accumulator_q <= accumulator_sum;
    end
  end

  // -- Stage 4: score ---------------------------------------------------------

  zdr_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (accumulator_last_q),
    .test_enable (test_mode),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_q <= accumulator_q[32:0];
  end

  // -- Valid pipeline ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid_q    <= 1'b0;
      product_valid_q    <= 1'b0;
      accumulator_last_q <= 1'b0;
      score_valid_q      <= 1'b0;
    end else begin
      partial_valid_q    <= bin_valid;
      product_valid_q    <= partial_valid_q;
      accumulator_last_q <= product_valid_q & product_last_q;
      score_valid_q      <= accumulator_last_q;
    end
  end

  assign score       = score_q;
  assign score_valid = score_valid_q;

endmodule
