// Reset synchronizer that samples the assertion as well as the release, so that the logic behind it
// sees the reset change only at edges of clk
module mir_sampled_reset (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // In test mode the reset pin drives the logic directly, so scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
