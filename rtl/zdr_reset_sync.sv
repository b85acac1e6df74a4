// ----------------------------------------------------------------------------
// zdr_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module zdr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage_q;
  logic second_stage_q;

  // Synchronizer
  always_ff @(posedge clk) begin
    first_stage_q  <= reset_n;
    second_stage_q <= first_stage_q;
  end

  // In test mode the reset is taken straight from the port, so the tester
  // controls it in capture cycles rather than the bits shifted into the
  // synchronizer flops.
  assign reset = test_mode ? ~reset_n : ~second_stage_q;

endmodule
