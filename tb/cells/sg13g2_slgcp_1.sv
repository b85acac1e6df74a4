// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv  Scan clock gate model for netlist simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable_latch;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
