// Reset synchronizer, three flip-flops in assertion and release.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic synced_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // These flip-flops take the raw pin and so have no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // TEST BYPASS
  // Only reset_n takes the bypass. synced_n is the third stage itself, for a synchronizer into
  // another clock domain: such a crossing starts at a register in every mode, never at the raw pin.

  assign reset_n = test_mode ? reset_in_n : stage3;
  assign synced_n = stage3;

endmodule
