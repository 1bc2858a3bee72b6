// ----------------------------------------------------------------------------
// reset_sync.v  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  input  wire rst_pad_n,
  output wire rst_out_n
);

  reg stage1_q;
  reg stage2_q;

  // In test mode only the pad clears the stages, so a soft-reset flop that
  // shifts a one along its scan chain cannot clear its neighbours.
  wire clear_n = test_mode ? rst_pad_n : rst_in_n;

  // asynchronous assert, release on clk
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pad reset drives every flop directly, so scan can control it.
  assign rst_out_n = test_mode ? rst_pad_n : stage2_q;

endmodule
