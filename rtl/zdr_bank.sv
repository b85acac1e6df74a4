// ----------------------------------------------------------------------------
// zdr_bank.sv  Reference bank with pin registers around the SRAM
// ----------------------------------------------------------------------------

module zdr_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [47:0] request_data,
  output logic [47:0] read_word,
  output logic        read_valid
);

  logic        request_clk;
  logic        write_enable;
  logic        write_clk;
  logic        read_clk;
  logic [47:0] sram_data;

  logic        request_valid_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [47:0] request_data_q;
  logic        read_issued_q;
  logic [47:0] read_word_q;
  logic        read_valid_q;

  // -- Request registers ------------------------------------------------------

  zdr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q   <= request_write;
    request_address_q <= request_address;
  end

  // Write data only loads for writes
  assign write_enable = request_valid & request_write;

  zdr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    request_data_q <= request_data;
  end

  // -- Valid pipeline ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
      read_issued_q   <= 1'b0;
      read_valid_q    <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
      read_issued_q   <= request_valid_q & ~request_write_q;
      read_valid_q    <= read_issued_q;
    end
  end

  // -- Memory -----------------------------------------------------------------

  zdr_sram_256x48 u_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (request_valid_q),
    .write      (request_write_q),
    .address    (request_address_q),
    .write_data (request_data_q),
    .read_data  (sram_data)
  );

  // -- Output register --------------------------------------------------------

  // The macro output is registered at once because its clock-to-output
  // leaves little more than a flop setup in the cycle.
  zdr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued_q),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= sram_data;
  end

  assign read_word  = read_word_q;
  assign read_valid = read_valid_q;

endmodule
