// ----------------------------------------------------------------------------
// solver_tb.sv  Unit testbench of the filter solver
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module solver_tb;

  localparam real CLK_PERIOD_NS = 8.68;
  localparam int  SOLVE_LIMIT   = 20000;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic        replica_wr_en   = 1'b0;
  logic [5:0]  replica_wr_addr = 6'd0;
  logic [11:0] replica_wr_i    = 12'd0;
  logic [11:0] replica_wr_q    = 12'd0;
  logic        solve_start     = 1'b0;
  logic [6:0]  solve_tap_count = 7'd0;
  logic [7:0]  solve_loading   = 8'd0;
  logic        solve_buffer    = 1'b0;
  wire         solver_busy;
  wire         solve_done;
  wire  [5:0]  solve_exp;
  wire  [15:0] solve_cycles;
  wire         tap_wr_en;
  wire         tap_wr_buf;
  wire  [5:0]  tap_wr_addr;
  wire  [31:0] tap_wr_data;
  wire         vec0_men;
  wire         vec0_wen;
  wire         vec0_ren;
  wire  [7:0]  vec0_addr;
  wire  [63:0] vec0_din;
  wire  [63:0] vec0_dout;
  wire         vec1_men;
  wire         vec1_wen;
  wire         vec1_ren;
  wire  [7:0]  vec1_addr;
  wire  [63:0] vec1_din;
  wire  [63:0] vec1_dout;

  solver u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .replica_wr_en   (replica_wr_en),
    .replica_wr_addr (replica_wr_addr),
    .replica_wr_i    (replica_wr_i),
    .replica_wr_q    (replica_wr_q),
    .solve_start     (solve_start),
    .solve_tap_count (solve_tap_count),
    .solve_loading   (solve_loading),
    .solve_buffer    (solve_buffer),
    .solver_busy     (solver_busy),
    .solve_done      (solve_done),
    .solve_exp       (solve_exp),
    .solve_cycles    (solve_cycles),
    .tap_wr_en       (tap_wr_en),
    .tap_wr_buf      (tap_wr_buf),
    .tap_wr_addr     (tap_wr_addr),
    .tap_wr_data     (tap_wr_data),
    .vec0_men        (vec0_men),
    .vec0_wen        (vec0_wen),
    .vec0_ren        (vec0_ren),
    .vec0_addr       (vec0_addr),
    .vec0_din        (vec0_din),
    .vec0_dout       (vec0_dout),
    .vec1_men        (vec1_men),
    .vec1_wen        (vec1_wen),
    .vec1_ren        (vec1_ren),
    .vec1_addr       (vec1_addr),
    .vec1_din        (vec1_din),
    .vec1_dout       (vec1_dout)
  );

  // vector memories with BIST idle
  sram_256x64 u_vec0 (
    .clk          (clk),
    .test_mode    (1'b0),
    .rst_n        (rst_n),
    .men          (vec0_men),
    .wen          (vec0_wen),
    .ren          (vec0_ren),
    .addr         (vec0_addr),
    .din          (vec0_din),
    .dout         (vec0_dout),
    .bist_active  (1'b0),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (9'd0),
    .bist_data    (1'b0),
    .bist_compare (1'b0),
    .bist_expect  (1'b0),
    .bist_clear   (1'b0),
    .fail         ()
  );

  sram_256x64 u_vec1 (
    .clk          (clk),
    .test_mode    (1'b0),
    .rst_n        (rst_n),
    .men          (vec1_men),
    .wen          (vec1_wen),
    .ren          (vec1_ren),
    .addr         (vec1_addr),
    .din          (vec1_din),
    .dout         (vec1_dout),
    .bist_active  (1'b0),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (9'd0),
    .bist_data    (1'b0),
    .bist_compare (1'b0),
    .bist_expect  (1'b0),
    .bist_clear   (1'b0),
    .fail         ()
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       cases  = "tests/cases";
  int          errors = 0;
  int          case_taps    [$];
  int          case_loading [$];
  bit          case_buffer  [$];
  int          case_exp     [$];
  int          case_cycles  [$];
  logic [23:0] replica [$];
  logic [31:0] taps    [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic next_line(input int file, output bit found, output string line);
    found = 1'b0;
    while (!found && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) != 0 && (line.len() < 2 || line.substr(0, 1) != "//"))
        found = 1'b1;
    end
  endtask

  task automatic load_cases();
    int          file;
    bit          found;
    string       line;
    logic [31:0] field [5];
    int          count;

    file = $fopen({cases, "/solver.cases.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/solver.cases.hex", cases));
      return;
    end
    next_line(file, found, line);
    while (found) begin
      count = $sscanf(line, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
      if (count != 5) begin
        fail($sformatf("solve header expected, read: %s", line));
        break;
      end
      case_taps.push_back(field[0]);
      case_loading.push_back(field[1]);
      case_buffer.push_back(field[2][0]);
      case_exp.push_back(field[3]);
      case_cycles.push_back(field[4]);

      // replica words, then tap words
      for (int k = 0; k < 2 * field[0]; k++) begin
        next_line(file, found, line);
        if (!found || $sscanf(line, "%h %h", field[1], field[2]) != 2) begin
          fail($sformatf("solve %0d ends early", case_taps.size() - 1));
          found = 1'b0;
          break;
        end
        if (k < case_taps[$])
          replica.push_back({field[2][11:0], field[1][11:0]});
        else
          taps.push_back({field[2][15:0], field[1][15:0]});
      end
      if (found)
        next_line(file, found, line);
    end
    $fclose(file);
    $display("cases: %0d solves", case_taps.size());
    if (case_taps.size() == 0)
      fail("no solve in the case file");
  endtask

  // ==========================================================================
  // Tap writes
  // ==========================================================================

  int current   = -1;
  int tap_base  = 0;
  int tap_seen  = 0;
  int words     = 0;

  always @(posedge clk) begin
    if (tap_wr_en === 1'b1) begin
      if (current < 0 || tap_seen >= case_taps[current])
        fail($sformatf("tap write to address %0d outside a solve", tap_wr_addr));
      else begin
        if (tap_wr_buf !== case_buffer[current] || tap_wr_addr !== 6'(tap_seen) ||
            tap_wr_data !== taps[tap_base + tap_seen])
          fail($sformatf("solve %0d tap %0d expected buffer %0d data %08h, seen buffer %0d address %0d data %08h",
                         current, tap_seen, case_buffer[current], taps[tap_base + tap_seen],
                         tap_wr_buf, tap_wr_addr, tap_wr_data));
        tap_seen++;
        words++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always
    #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    int          replica_base;
    int          waited;
    logic [23:0] word;

    void'($value$plusargs("cases=%s", cases));
    load_cases();

    #50.3;
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    replica_base = 0;
    for (int s = 0; s < case_taps.size(); s++) begin

      // replica at one word a cycle, solve_start in the cycle after the last
      for (int k = 0; k < case_taps[s]; k++) begin
        replica_wr_en   = 1'b1;
        replica_wr_addr = 6'(k);
        word            = replica[replica_base + k];
        replica_wr_i    = word[11:0];
        replica_wr_q    = word[23:12];
        @(negedge clk);
      end
      replica_wr_en   = 1'b0;
      solve_start     = 1'b1;
      solve_tap_count = 7'(case_taps[s]);
      solve_loading   = 8'(case_loading[s]);
      solve_buffer    = case_buffer[s];
      current         = s;
      tap_seen        = 0;
      @(negedge clk);
      solve_start = 1'b0;

      // taps, exponent and cycle count
      waited = 0;
      while (solve_done !== 1'b1 && waited < SOLVE_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (solve_done !== 1'b1)
        fail($sformatf("solve %0d: no solve_done after %0d cycles", s, SOLVE_LIMIT));
      else begin
        if (solve_exp !== 6'(case_exp[s]))
          fail($sformatf("solve %0d: exponent %0d, expected %0d", s, solve_exp, case_exp[s]));
        if (solve_cycles !== 16'(case_cycles[s]))
          fail($sformatf("solve %0d: solve_cycles %0d, expected %0d", s, solve_cycles, case_cycles[s]));
      end
      @(negedge clk);
      if (tap_seen != case_taps[s])
        fail($sformatf("solve %0d: %0d taps written, expected %0d", s, tap_seen, case_taps[s]));
      waited = 0;
      while (solver_busy !== 1'b0 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (solver_busy !== 1'b0)
        fail($sformatf("solve %0d: solver_busy stays high", s));
      $display("%0.3f ns: solve %0d, N = %0d, L = %0d, E = %0d, %0d cycles", $realtime, s,
               case_taps[s], case_loading[s], solve_exp, solve_cycles);
      replica_base += case_taps[s];
      tap_base     += case_taps[s];
      current       = -1;
      repeat (8)
        @(negedge clk);
    end

    $display("%0d solves, %0d tap words compared", case_taps.size(), words);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
