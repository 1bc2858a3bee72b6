// ----------------------------------------------------------------------------
// reset_xcheck_tb.v  Four-state reset check of amf_chip
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_HALF      = 4.34;
  localparam real ADC_CLK_HALF  = 8.68;
  localparam real RING_CLK_HALF = 50.0;
  localparam real RESET_NS      = 1000.0;
  localparam real CHECK_FROM_NS = 100.0;
  localparam real END_NS        = 4000.0;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  reg        clk       = 1'b0;
  reg        adc_clk   = 1'b0;
  reg        ring_clk  = 1'b0;
  reg        rst_n     = 1'b0;
  reg        trig      = 1'b0;
  reg        ring_sel  = 1'b0;
  reg        ring_di   = 1'b0;
  reg        scan_en   = 1'b0;
  reg        test_mode = 1'b0;
  reg [13:0] adc_data  = 14'd0;

  wire        vid_clk;
  wire        vid_valid;
  wire [15:0] vid_data;
  wire        ring_do;

  // The three clocks are unrelated, so each starts at its own phase.
  initial #1.3 forever #(CLK_HALF) clk = ~clk;
  initial #3.1 forever #(ADC_CLK_HALF) adc_clk = ~adc_clk;
  initial #7.7 forever #(RING_CLK_HALF) ring_clk = ~ring_clk;

  amf_chip dut (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .vid_clk   (vid_clk),
    .vid_valid (vid_valid),
    .vid_data  (vid_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .trig      (trig),
    .ring_clk  (ring_clk),
    .ring_sel  (ring_sel),
    .ring_di   (ring_di),
    .ring_do   (ring_do),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors  = 0;
  integer samples = 0;

  // Outputs are sampled on both edges of clk, the fastest clock.
  always @(clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      samples = samples + 1;
      if (^{vid_clk, vid_valid, ring_do} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("%0.2f ns: unknown control output vid_clk=%b vid_valid=%b ring_do=%b",
                   $realtime, vid_clk, vid_valid, ring_do);
        end
      end
      if (vid_data !== 16'd0) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("%0.2f ns: vid_data=%h, expected 0", $realtime, vid_data);
        end
      end
    end
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(END_NS - RESET_NS);
    $display("%0d samples from %0.0f ns to %0.0f ns, reset released at %0.0f ns, %0d errors",
             samples, CHECK_FROM_NS, END_NS, RESET_NS, errors);
    if (errors == 0 && samples > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
