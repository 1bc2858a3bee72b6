// ----------------------------------------------------------------------------
// conv_tb.sv  Unit testbench of the convolution array and magnitude
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module conv_tb #(
  parameter LANES = 2
);

  localparam real CLK_PERIOD_NS = 8.68;
  localparam int  BINS          = 2048;
  localparam int  MAX_TAPS      = 64;
  localparam int  SWEEP_LIMIT   = 140000;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        clk             = 1'b0;
  logic        rst_n           = 1'b0;
  logic        sweep_ready     = 1'b0;
  logic        sweep_set       = 1'b0;
  logic [6:0]  sweep_tap_count = 7'd0;
  logic [5:0]  sweep_tap_exp   = 6'd0;
  wire         sweep_start;
  wire         sweep_done;
  wire  [16:0] sweep_cycles;
  wire         sweep_last_written;

  wire         bank_rd_en;
  wire         bank_rd_set;
  wire  [8:0]  bank_rd_addr0;
  wire  [8:0]  bank_rd_addr1;
  wire  [8:0]  bank_rd_addr2;
  wire  [8:0]  bank_rd_addr3;
  wire  [31:0] bank_dout [0:7];
  wire         tap_rd_en;
  wire         tap_rd_buf;
  wire  [5:0]  tap_rd_addr;
  wire  [63:0] taps_dout [0:1];

  wire                lane_valid;
  wire                lane_last;
  wire [LANES*36-1:0] lane_i;
  wire [LANES*36-1:0] lane_q;
  wire [2:0]          lane_count;
  wire [5:0]          lane_exp;
  wire                fifo_wr_en;
  wire [15:0]         fifo_wr_data;

  conv_array #(
    .LANES (LANES)
  ) u_conv_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .sweep_ready        (sweep_ready),
    .sweep_set          (sweep_set),
    .sweep_tap_count    (sweep_tap_count),
    .sweep_tap_exp      (sweep_tap_exp),
    .video_idle         (1'b1),
    .sweep_last_written (sweep_last_written),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .sweep_cycles       (sweep_cycles),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_set        (bank_rd_set),
    .bank_rd_addr0      (bank_rd_addr0),
    .bank_rd_addr1      (bank_rd_addr1),
    .bank_rd_addr2      (bank_rd_addr2),
    .bank_rd_addr3      (bank_rd_addr3),
    .bank_a_dout0       (bank_dout[0]),
    .bank_a_dout1       (bank_dout[1]),
    .bank_a_dout2       (bank_dout[2]),
    .bank_a_dout3       (bank_dout[3]),
    .bank_b_dout0       (bank_dout[4]),
    .bank_b_dout1       (bank_dout[5]),
    .bank_b_dout2       (bank_dout[6]),
    .bank_b_dout3       (bank_dout[7]),
    .tap_rd_en          (tap_rd_en),
    .tap_rd_buf         (tap_rd_buf),
    .tap_rd_addr        (tap_rd_addr),
    .taps0_dout         (taps_dout[0]),
    .taps1_dout         (taps_dout[1]),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last),
    .lane_i             (lane_i),
    .lane_q             (lane_q),
    .lane_count         (lane_count),
    .lane_exp           (lane_exp)
  );

  magnitude #(
    .LANES (LANES)
  ) u_magnitude (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last),
    .lane_i             (lane_i),
    .lane_q             (lane_q),
    .lane_count         (lane_count),
    .lane_exp           (lane_exp),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_data       (fifo_wr_data),
    .sweep_last_written (sweep_last_written)
  );

  // ==========================================================================
  // Sweep banks and tap buffers
  // ==========================================================================

  // The testbench loads a set and a tap buffer before each sweep, through the
  // same port selection as amf_core.
  logic        load_banks   = 1'b0;
  logic        load_taps    = 1'b0;
  logic        load_set     = 1'b0;
  logic [8:0]  load_addr    = 9'd0;
  logic [31:0] load_word [0:3];
  logic [5:0]  load_tap     = 6'd0;
  logic [31:0] load_tap_word = 32'd0;

  wire [35:0] bank_rd_addr = {bank_rd_addr3, bank_rd_addr2, bank_rd_addr1, bank_rd_addr0};

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bank
      localparam integer SET  = index / 4;
      localparam integer BANK = index % 4;

      wire write_hit = load_banks && (load_set == SET[0]);
      wire read_hit  = bank_rd_en && (bank_rd_set == SET[0]);

      sram_512x32 u_bank (
        .clk          (clk),
        .test_mode    (1'b0),
        .rst_n        (rst_n),
        .men          (write_hit | read_hit),
        .wen          (write_hit),
        .ren          (read_hit),
        .addr         (write_hit ? load_addr : bank_rd_addr[BANK*9 +: 9]),
        .din          (load_word[BANK]),
        .dout         (bank_dout[index]),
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

      always @(posedge clk)
        if (write_hit && read_hit)
          $display("ERROR %0.3f ns: bank %0d written and read in one cycle", $realtime, index);
    end

    for (index = 0; index < 2; index = index + 1) begin : g_taps
      wire write_hit = load_taps && (load_set == index[0]);
      wire read_hit  = tap_rd_en && (tap_rd_buf == index[0]);

      sram_64x64 u_taps (
        .clk          (clk),
        .test_mode    (1'b0),
        .rst_n        (rst_n),
        .men          (write_hit | read_hit),
        .wen          (write_hit),
        .ren          (read_hit),
        .addr         (write_hit ? load_tap : tap_rd_addr),
        .din          ({32'd0, load_tap_word}),
        .dout         (taps_dout[index]),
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
    end
  endgenerate

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       cases  = "tests/cases";
  int          errors = 0;
  int          case_taps   [$];
  bit          case_set    [$];
  int          case_exp    [$];
  int          case_cycles [$];
  logic [31:0] taps   [$];
  logic [23:0] samples   [$];
  logic [71:0] result [$];
  logic [15:0] video  [$];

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
    logic [63:0] field [6];

    file = $fopen({cases, "/conv.cases.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/conv.cases.hex", cases));
      return;
    end
    next_line(file, found, line);
    while (found) begin
      if ($sscanf(line, "%h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                  field[5]) != 6) begin
        fail($sformatf("sweep header expected, read: %s", line));
        break;
      end
      case_taps.push_back(field[0]);
      case_set.push_back(field[1][0]);
      case_exp.push_back(field[2]);
      case_cycles.push_back(field[1 + LANES]);

      // tap words, then one line a bin
      for (int k = 0; k < MAX_TAPS + BINS; k++) begin
        next_line(file, found, line);
        if (!found) begin
          fail($sformatf("sweep %0d ends early", case_taps.size() - 1));
          break;
        end
        if (k < MAX_TAPS) begin
          void'($sscanf(line, "%h %h", field[0], field[1]));
          taps.push_back({field[1][15:0], field[0][15:0]});
        end else begin
          void'($sscanf(line, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]));
          samples.push_back({field[1][11:0], field[0][11:0]});
          result.push_back({field[3][35:0], field[2][35:0]});
          video.push_back(field[4][15:0]);
        end
      end
      if (found)
        next_line(file, found, line);
    end
    $fclose(file);
    $display("cases: %0d sweeps at %0d lanes", case_taps.size(), LANES);
    if (case_taps.size() == 0)
      fail("no sweep in the case file");
  endtask

  // ==========================================================================
  // Lane results and video words
  // ==========================================================================

  int current     = -1;
  int group       = 0;
  int words       = 0;
  int results     = 0;
  int video_words = 0;

  logic [71:0] wanted;
  logic [35:0] seen_i;
  logic [35:0] seen_q;
  int          bin;

  always @(posedge clk) begin
    if (lane_valid === 1'b1) begin
      if (current < 0)
        fail("lane results outside a sweep");
      else begin
        if (lane_exp !== 6'(case_exp[current]))
          fail($sformatf("sweep %0d group %0d: lane_exp %0d, expected %0d", current, group, lane_exp,
                         case_exp[current]));
        if (lane_last !== ((group + 1) * LANES >= BINS))
          fail($sformatf("sweep %0d group %0d: lane_last %b", current, group, lane_last));
        for (int j = 0; j < lane_count; j++) begin
          bin = group * LANES + j;
          if (bin >= BINS) begin
            fail($sformatf("sweep %0d group %0d keeps %0d results", current, group, lane_count));
            break;
          end
          wanted = result[current * BINS + bin];
          seen_i = lane_i[j*36 +: 36];
          seen_q = lane_q[j*36 +: 36];
          if ({seen_q, seen_i} !== wanted)
            fail($sformatf("sweep %0d bin %0d (lane %0d): expected I %09h Q %09h, seen I %09h Q %09h",
                           current, bin, j, wanted[35:0], wanted[71:36], seen_i, seen_q));
          results++;
        end
        group++;
      end
    end

    if (fifo_wr_en === 1'b1) begin
      if (current < 0 || words >= BINS)
        fail("video word outside a sweep");
      else begin
        if (fifo_wr_data !== video[current * BINS + words])
          fail($sformatf("sweep %0d bin %0d: video expected %04h, seen %04h", current, words,
                         video[current * BINS + words], fifo_wr_data));
        if (sweep_last_written !== (words == BINS - 1))
          fail($sformatf("sweep %0d bin %0d: sweep_last_written %b", current, words, sweep_last_written));
        words++;
        video_words++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always
    #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  task automatic load_sweep(int s);
    logic [23:0] sample;
    load_set   = case_set[s];
    load_banks = 1'b1;
    for (int address = 0; address < BINS / 4; address++) begin
      load_addr = 9'(address);
      for (int bank = 0; bank < 4; bank++) begin
        sample          = samples[s * BINS + 4 * address + bank];
        load_word[bank] = {4'd0, sample[23:12], 4'd0, sample[11:0]};
      end
      @(negedge clk);
    end
    load_banks = 1'b0;
    load_taps  = 1'b1;
    for (int k = 0; k < MAX_TAPS; k++) begin
      load_tap      = 6'(k);
      load_tap_word = taps[s * MAX_TAPS + k];
      @(negedge clk);
    end
    load_taps = 1'b0;
  endtask

  initial begin
    int waited;

    void'($value$plusargs("cases=%s", cases));
    load_cases();
    for (int bank = 0; bank < 4; bank++)
      load_word[bank] = 32'd0;

    #50.3;
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    for (int s = 0; s < case_taps.size(); s++) begin
      load_sweep(s);

      // record of the set until the sweep starts
      sweep_ready     = 1'b1;
      sweep_set       = case_set[s];
      sweep_tap_count = 7'(case_taps[s]);
      sweep_tap_exp   = 6'(case_exp[s]);
      current         = s;
      group           = 0;
      words           = 0;
      @(posedge sweep_start);
      @(negedge clk);
      sweep_ready = 1'b0;

      waited = 0;
      while (sweep_done !== 1'b1 && waited < SWEEP_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (sweep_done !== 1'b1)
        fail($sformatf("sweep %0d: no sweep_done after %0d cycles", s, SWEEP_LIMIT));
      else if (sweep_cycles !== 17'(case_cycles[s]))
        fail($sformatf("sweep %0d: sweep_cycles %0d, expected %0d", s, sweep_cycles, case_cycles[s]));
      @(negedge clk);
      if (words != BINS)
        fail($sformatf("sweep %0d: %0d video words, expected %0d", s, words, BINS));
      $display("%0.3f ns: sweep %0d, tap count %0d, set %0d, E = %0d, %0d cycles", $realtime, s,
               case_taps[s], case_set[s], case_exp[s], sweep_cycles);
      current = -1;
      repeat (16)
        @(negedge clk);
    end

    $display("%0d sweeps, %0d lane results and %0d video words compared", case_taps.size(), results,
             video_words);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
