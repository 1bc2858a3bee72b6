// ----------------------------------------------------------------------------
// frontend_tb.sv  Unit testbench of ADC capture, FIFO and DDC
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module frontend_tb;

  localparam real CLK_PERIOD_NS = 8.68;
  localparam real ADC_PERIOD_NS = 17.36;
  localparam int  TRIG_HIGH     = 4;
  localparam int  BUSY_SAMPLES  = 40;
  localparam int  DRAIN_CYCLES  = 200;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        adc_clk      = 1'b0;
  logic        rst_adc_n    = 1'b0;
  logic        rst_fe_n     = 1'b0;
  logic        trig         = 1'b0;
  logic        capture_busy = 1'b0;
  logic [13:0] adc_data     = 14'd0;
  wire         wr_valid;
  wire  [14:0] wr_data;
  wire         rd_valid;
  wire  [14:0] rd_data;
  wire         ddc_valid;
  wire  [11:0] ddc_i;
  wire  [11:0] ddc_q;
  wire         ddc_mark;

  adc_capture u_adc_capture (
    .adc_clk  (adc_clk),
    .rst_n    (rst_adc_n),
    .adc_data (adc_data),
    .trig     (trig),
    .wr_valid (wr_valid),
    .wr_data  (wr_data)
  );

  cdc_fifo u_cdc_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .rd_clk   (clk),
    .rd_rst_n (rst_fe_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  ddc u_ddc (
    .clk          (clk),
    .rst_n        (rst_fe_n),
    .in_valid     (rd_valid),
    .in_sample    (rd_data[13:0]),
    .in_mark      (rd_data[14]),
    .capture_busy (capture_busy),
    .ddc_valid    (ddc_valid),
    .ddc_i        (ddc_i),
    .ddc_q        (ddc_q),
    .ddc_mark     (ddc_mark)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       cases = "tests/cases";
  int          errors = 0;
  logic [13:0] samples [$];
  int          mark_sample [$];
  bit          mark_busy [$];
  logic [24:0] expected [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // next line of a case file that is not a comment
  task automatic next_line(input int file, output bit found, output string line);
    found = 1'b0;
    while (!found && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) != 0 && (line.len() < 2 || line.substr(0, 1) != "//"))
        found = 1'b1;
    end
  endtask

  function automatic int open_case(string name);
    int file;
    file = $fopen({cases, "/", name}, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s/%s", cases, name);
      $display("UNIT FAIL");
      $finish;
    end
    return file;
  endfunction

  task automatic load_cases();
    int          file;
    bit          found;
    string       line;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;

    file = open_case("frontend.adc.hex");
    next_line(file, found, line);
    while (found) begin
      if ($sscanf(line, "%h", first) == 1)
        samples.push_back(first[13:0]);
      next_line(file, found, line);
    end
    $fclose(file);

    file = open_case("frontend.marks.hex");
    next_line(file, found, line);
    while (found) begin
      if ($sscanf(line, "%h %h", first, second) == 2) begin
        mark_sample.push_back(first);
        mark_busy.push_back(second[0]);
      end
      next_line(file, found, line);
    end
    $fclose(file);

    file = open_case("frontend.ddc.hex");
    next_line(file, found, line);
    while (found) begin
      if ($sscanf(line, "%h %h %h", first, second, third) == 3)
        expected.push_back({first[0], second[11:0], third[11:0]});
      next_line(file, found, line);
    end
    $fclose(file);

    $display("cases: %0d samples, %0d marks, %0d outputs", samples.size(), mark_sample.size(),
             expected.size());
    if (samples.size() == 0 || mark_sample.size() == 0 || expected.size() == 0)
      fail("a case file is empty");
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit adc_running = 1'b1;

  initial
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // adc_clk runs at its own phase and stops after the last sample is written
  initial begin
    #2.9;
    while (adc_running) begin
      adc_clk = 1'b1;
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  bit started = 1'b0;
  int checked = 0;
  int skipped = 0;

  logic [24:0] wanted;

  always @(posedge clk) begin
    if (ddc_valid === 1'b1) begin
      if (!started && ddc_mark === 1'b1)
        started = 1'b1;
      if (!started)
        skipped++;
      else if (checked >= expected.size()) begin
        fail($sformatf("output %0d is beyond the %0d expected", checked, expected.size()));
        checked++;
      end else begin
        wanted = expected[checked];
        if ({ddc_mark, ddc_i, ddc_q} !== wanted)
          fail($sformatf("output %0d expected mark %b I %03h Q %03h, seen mark %b I %03h Q %03h",
                         checked, wanted[24], wanted[23:12], wanted[11:0], ddc_mark, ddc_i, ddc_q));
        checked++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int next_mark;
    int trig_low;
    int busy_low;

    void'($value$plusargs("cases=%s", cases));
    load_cases();

    // read side first, then the ADC domain between two of its edges
    #100.5;
    rst_fe_n = 1'b1;
    @(negedge adc_clk);
    adc_data  = samples[0];
    rst_adc_n = 1'b1;

    // Sample k is registered on edge k and reaches the FIFO on edge k+2. A
    // trig rise after edge m-2 marks sample m.
    next_mark = 0;
    trig_low  = -1;
    busy_low  = -1;
    for (int k = 0; k <= samples.size() + 1; k++) begin
      @(posedge adc_clk);
      @(negedge adc_clk);
      adc_data = (k + 1 < samples.size()) ? samples[k + 1] : 14'd0;
      if (k == trig_low)
        trig = 1'b0;
      if (k == busy_low)
        capture_busy = 1'b0;
      if (next_mark < mark_sample.size() && k == mark_sample[next_mark] - 2) begin
        trig     = 1'b1;
        trig_low = k + TRIG_HIGH;
        if (mark_busy[next_mark]) begin
          capture_busy = 1'b1;
          busy_low     = k + BUSY_SAMPLES;
        end
        next_mark++;
      end
    end
    adc_running = 1'b0;

    repeat (DRAIN_CYCLES)
      @(posedge clk);
    if (checked != expected.size())
      fail($sformatf("%0d outputs checked, %0d expected", checked, expected.size()));
    $display("%0d outputs compared, %0d before the first mark not compared", checked, skipped);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
