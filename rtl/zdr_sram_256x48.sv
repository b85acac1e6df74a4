// ----------------------------------------------------------------------------
// zdr_sram_256x48.sv  Wrapper for the 256x48 single-port SRAM macro
// ----------------------------------------------------------------------------

module zdr_sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic memory_enable;
  logic read_enable;

  // The macro is disabled while scan_en is high, so that shifting cannot
  // write the reference stack.
  assign memory_enable = select & ~scan_en;
  assign read_enable   = ~write;

  // A_DLY is tied high, the setting recommended in the macro datasheet
  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
