// ----------------------------------------------------------------------------
// mbist_gatesim_tb.sv  MBIST through the register ring on a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_gatesim_tb;

  localparam real CLK_PERIOD  = 8.68;
  localparam real ADC_PERIOD  = 17.36;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_NS    = 1200.0;
  localparam real LIMIT_NS    = 200000.0;

  localparam int  RING_BITS   = 104;
  localparam int  RING_GAP    = 8;
  localparam int  MACROS      = 12;

  // A full run is 5,131 clk cycles from the edge after the configuration
  // loads, which comes within 44 ns of the update edge.
  localparam real MARCH_WAIT_NS = 44.0 + 5131 * CLK_PERIOD;

  // A_BIST_EN is high from clk edge E4 to E5128 of a full run.
  localparam int  BIST_EN_EDGES = 5125;

  localparam logic [40:0] CONFIG_RESET = {12'hFFF, 1'b0, 1'b0, 12'd0, 8'd16, 7'd64};

  localparam string MACRO_NAME [MACROS] = '{
    "u_bank_a0", "u_bank_a1", "u_bank_a2", "u_bank_a3",
    "u_bank_b0", "u_bank_b1", "u_bank_b2", "u_bank_b3",
    "u_taps0",   "u_taps1",   "u_vec0",    "u_vec1"
  };

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        adc_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        trig      = 1'b0;
  logic        ring_sel  = 1'b0;
  logic        ring_di   = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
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
  // Macro probes
  // ==========================================================================

  wire [MACROS-1:0] probe_clk;
  wire [MACROS-1:0] probe_bist_en;
  wire [MACROS-1:0] probe_bist_men;
  wire [MACROS-1:0] probe_bist_wen;
  wire [MACROS-1:0] probe_bist_ren;
  wire [MACROS-1:0] probe_men;

  // Generated from the netlist: the probe assignments, PROBE_DEPTH,
  // FAULT_MACRO, FAULT_TEXT and inject_fault().
  `include "mbist_probes.svh"

  int unsigned bist_en_edges [MACROS];
  int unsigned writes        [MACROS];
  int unsigned reads         [MACROS];
  int unsigned clashes       [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge probe_clk[macro]) begin
      if (probe_bist_en[macro]) begin
        bist_en_edges[macro]++;
        if (probe_bist_men[macro] && probe_bist_wen[macro])
          writes[macro]++;
        if (probe_bist_men[macro] && probe_bist_ren[macro])
          reads[macro]++;
        if (probe_men[macro])
          clashes[macro]++;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #23.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #(LIMIT_NS);
    $display("MBIST GATESIM FAIL: no result after %0.0f ns", LIMIT_NS);
    $fatal(1, "time limit");
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  int  errors = 0;
  real update_ns;

  task automatic error(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // One frame, LSB first, with its update edge and the gap after it.
  task automatic ring_frame(input logic [103:0] write_word, output logic [103:0] read_word);
    @(negedge ring_clk);
    ring_sel = 1'b1;
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      read_word[i] = ring_do;
      ring_di      = write_word[i];
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_di  = 1'b0;
    @(posedge ring_clk);
    update_ns = $realtime;
    repeat (RING_GAP)
      @(posedge ring_clk);
  endtask

  function automatic logic [40:0] mbist_config(bit run);
    logic [40:0] value;
    value     = CONFIG_RESET;
    value[28] = run;
    return value;
  endfunction

  function automatic string status_text(logic [103:0] word);
    return $sformatf("mbist_done %b mbist_fail %03h", word[41], word[53:42]);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [103:0] word_a;
  logic [103:0] word_b;
  logic [103:0] word_c;
  logic [11:0]  fail_expected;
  bit           fault;
  real          march_start_ns;

  initial begin
    fault         = $test$plusargs("fault");
    fail_expected = fault ? 12'(1 << FAULT_MACRO) : 12'h000;
    if (fault) begin
      inject_fault();
      $display("fault: %s, mbist_fail %03h expected", FAULT_TEXT, fail_expected);
    end else begin
      $display("fault: none, mbist_fail 000 expected");
    end

    // Reset
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (3)
      @(posedge ring_clk);

    // Frame A starts the march on all twelve macros.
    ring_frame({63'd0, mbist_config(1'b1)}, word_a);
    march_start_ns = update_ns;
    $display("%0.1f ns: frame A update, mbist_run 1, mbist_select fff", update_ns);
    if (word_a[40:0] !== CONFIG_RESET || word_a[103:41] !== '0)
      error($sformatf("frame A returned %026h, expected the reset value", word_a));

    // Frame B takes the snapshot with mbist_run still high, frame C returns it.
    #(march_start_ns + MARCH_WAIT_NS - $realtime);
    ring_frame({63'd0, mbist_config(1'b1)}, word_b);
    $display("%0.1f ns: frame B update, %0.1f us after frame A", update_ns, (update_ns - march_start_ns) / 1000.0);
    ring_frame({63'd0, mbist_config(1'b0)}, word_c);
    $display("%0.1f ns: frame C returns %s", update_ns, status_text(word_c));

    // ========================================================================
    // Check
    // ========================================================================

    if (word_c[40:0] !== mbist_config(1'b1))
      error($sformatf("frame C returned configuration %011h, expected %011h", word_c[40:0], mbist_config(1'b1)));
    if (word_c[41] !== 1'b1)
      error("mbist_done is not set");
    if (word_c[53:42] !== fail_expected)
      error($sformatf("mbist_fail %03h, expected %03h", word_c[53:42], fail_expected));

    $display("macro      bit  depth  writes  reads  bist_en_edges  functional  flag");
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("%-10s %3d  %5d  %6d  %5d  %13d  %10d  %4d", MACRO_NAME[macro], macro, PROBE_DEPTH[macro],
               writes[macro], reads[macro], bist_en_edges[macro], clashes[macro], int'(word_c[42 + macro]));
      if (writes[macro] != 5 * PROBE_DEPTH[macro] || reads[macro] != 5 * PROBE_DEPTH[macro])
        error($sformatf("%s: %0d writes and %0d reads, expected %0d of each", MACRO_NAME[macro],
                        writes[macro], reads[macro], 5 * PROBE_DEPTH[macro]));
      if (bist_en_edges[macro] != BIST_EN_EDGES)
        error($sformatf("%s: A_BIST_EN high for %0d edges, expected %0d", MACRO_NAME[macro],
                        bist_en_edges[macro], BIST_EN_EDGES));
      if (clashes[macro] != 0)
        error($sformatf("%s: A_MEN high on %0d edges with A_BIST_EN high", MACRO_NAME[macro], clashes[macro]));
    end

    if (errors == 0 && fault) begin
      $display("MBIST GATESIM PASS: %s caught, mbist_fail %03h (%s alone)", FAULT_TEXT, word_c[53:42],
               MACRO_NAME[FAULT_MACRO]);
      $finish;
    end else if (errors == 0) begin
      $display("MBIST GATESIM PASS: mbist_done 1, mbist_fail 000 on all twelve macros");
      $finish;
    end else begin
      $display("MBIST GATESIM FAIL: %0d errors%s", errors, fault ? ", the fault was not caught alone" : "");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
