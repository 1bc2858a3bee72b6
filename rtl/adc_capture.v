// ----------------------------------------------------------------------------
// adc_capture.v  ADC input register and trigger mark
// ----------------------------------------------------------------------------

module adc_capture (
  input  wire        adc_clk,
  input  wire        rst_n,
  input  wire [13:0] adc_data,
  input  wire        trig,
  output reg         wr_valid,
  output reg  [14:0] wr_data
);

  reg  [13:0] sample_q;
  reg         sample_valid_q;
  reg         trig_prev_q;
  wire        trig_sync;

  // trigger synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_trig_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (trig),
    .q     (trig_sync)
  );

  // The synchronized trig changes on the same edge that loads sample_q, so a
  // rising edge seen here marks the sample now held in sample_q.
  always @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q       <= 14'd0;
      sample_valid_q <= 1'b0;
      trig_prev_q    <= 1'b0;
      wr_valid       <= 1'b0;
      wr_data        <= 15'd0;
    end else begin
      sample_q       <= adc_data;
      sample_valid_q <= 1'b1;
      trig_prev_q    <= trig_sync;
      wr_valid       <= sample_valid_q;
      wr_data        <= {trig_sync & ~trig_prev_q, sample_q};
    end
  end

endmodule
