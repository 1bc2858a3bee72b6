// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Shift-mode flush of the four scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 4;
  localparam int CHECK_BITS = 512;
  localparam int MAX_CYCLES = 16384;

  // ==========================================================================
  // Tester
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        adc_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        trig      = 1'b0;
  logic        ring_sel  = 1'b0;
  logic        ring_di   = 1'b0;
  logic        scan_en   = 1'b1;
  logic        test_mode = 1'b1;
  logic [13:0] adc_data  = 14'd0;

  wire         vid_clk;
  wire         vid_valid;
  wire  [15:0] vid_data;
  wire         ring_do;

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
  // Shift
  // ==========================================================================

  int unsigned length [CHAINS];
  bit          scan_in_bits  [CHAINS][MAX_CYCLES];
  bit          scan_out_bits [CHAINS][MAX_CYCLES];
  int unsigned seed;
  int unsigned cycles;
  int unsigned failures;

  // Bits of chain_index seen at scan-out with a delay of shift cycles.
  function automatic bit delay_fits(int chain_index, int unsigned shift);
    for (int unsigned cycle = shift; cycle < cycles; cycle++) begin
      if (scan_out_bits[chain_index][cycle] != scan_in_bits[chain_index][cycle - shift]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "missing +length%0d", chain);
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles = cycles + CHECK_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chain of %0d flops is longer than the bench allows", cycles - CHECK_BITS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Scan-in changes 10 ns after the falling edge and scan-out is strobed
    // 5 ns before the rising edge, so a falling-edge chain head takes its bit
    // on the same pulse as the rising flops behind it.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_bits[chain][cycle] = 1'($urandom);
        adc_data[chain]            = scan_in_bits[chain][cycle];
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_out_bits[chain][cycle] = vid_data[chain];
      end
      #5;
      {clk, adc_clk, ring_clk} = 3'b111;
      #25;
      {clk, adc_clk, ring_clk} = 3'b000;
      #10;
    end

    // ========================================================================
    // Check
    // ========================================================================

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned errors;
      errors = 0;
      for (int unsigned cycle = length[chain]; cycle < cycles; cycle++) begin
        if (scan_out_bits[chain][cycle] != scan_in_bits[chain][cycle - length[chain]]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out intact: PASS", chain, length[chain], cycles - length[chain]);
      end else begin
        int measured;
        measured = -1;
        for (int unsigned shift = 0; shift + 64 < cycles; shift++) begin
          if (delay_fits(chain, shift)) begin
            measured = shift;
            break;
          end
        end
        if (measured < 0) begin
          $display("chain %0d: %0d flops expected, %0d of %0d bits wrong, no chain length fits: FAIL",
                   chain, length[chain], errors, cycles - length[chain]);
        end else begin
          $display("chain %0d: %0d flops expected, shifts as %0d: FAIL", chain, length[chain], measured);
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
  end

endmodule
