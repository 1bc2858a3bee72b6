// ----------------------------------------------------------------------------
// amf_tb.sv  Self-checking top-level testbench of amf_chip
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module amf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real ADC_PERIOD_NS   = 17.36;
  localparam real RING_PERIOD_NS  = 100.0;
  localparam real DDC_PERIOD_NS   = 2.0 * ADC_PERIOD_NS;
  localparam real RESET_MIN_NS    = 1000.0;
  localparam real TRIG_HIGH_NS    = 10.0 * ADC_PERIOD_NS;

  localparam int  BINS            = 2048;
  localparam int  START_GAP       = 64;
  localparam int  RING_BITS       = 104;
  localparam int  RING_GAP_EDGES  = 8;
  localparam int  RING_SYNC_EDGES = 2;
  localparam int  MAX_EVENTS      = 256;

  // trig rising between the adc_clk edges that register samples n-1-MARK_LATENCY
  // and n-MARK_LATENCY marks sample n
  localparam int  MARK_LATENCY    = 1;

  // Ring update edge to the datapath reset being asserted, and to the first
  // trig rise that the ADC domain takes after dp_reset is cleared (clk side
  // loads within 4 cycles, rst_adc_n follows two adc_clk edges later)
  localparam int  DP_ASSERT_CYCLES  = 10;
  localparam int  DP_RELEASE_CYCLES = 5;
  localparam int  DP_RELEASE_ADC    = 2;

  // Ring update edge to rst_dp_n released after a complete march (5133 cycles
  // from mbist_active set, which follows the update by up to 5 cycles)
  localparam int  MBIST_CYCLES      = 5140;
  localparam int  MBIST_MIN_CYCLES  = 5120;

  localparam int  HANDSHAKE_POINTS  = 48;
  localparam int  CLK_STOP_POINTS   = 6;
  localparam int  DP_SWEEP_POINTS   = 8;
  localparam int  STREAM_POINTS     = 20;

  // Lanes of the build under test, from the define that sets amf_core's.
  // sweep_cycles and the case folder depend on it.
`ifdef AMF_LANES
  localparam int  LANES             = `AMF_LANES;
`else
  localparam int  LANES             = 2;
`endif
  localparam int  SWEEP_COUNT_MAX   = 131071;

  localparam int  SOLVE64_BUDGET    = 40000;
  localparam int  SOLVE24_BUDGET    = 12000;
  localparam int  SWEEP64_BUDGET    = 115200;
  localparam int  SWEEP24_BUDGET    = 38400;

  localparam logic [40:0] CONFIG_RESET = {12'hFFF, 1'b0, 1'b0, 12'd0, 8'd16, 7'd64};

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        adc_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b1;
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
  // Run options
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;
  real   period_ns = 8.68;
  real   clk_phase;
  real   adc_phase;
  real   ring_phase;
  int    errors    = 0;

  function automatic real cycles_ns(int cycles);
    return cycles * period_ns;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("ERROR further messages suppressed");
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("%0.3f ns: %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0.3f ns: %s done with %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic step(string what);
    $display("%0.3f ns: %s", $realtime, what);
  endtask

  task automatic wait_until(real target_ns, string what);
    if ($realtime > target_ns)
      fail($sformatf("schedule: %s is %0.1f ns late", what, $realtime - target_ns));
    else if (target_ns > $realtime)
      #(target_ns - $realtime);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_phase  = 0.37 + ($urandom % 1000) * period_ns / 1000.0;
    adc_phase  = 1.91 + ($urandom % 1000) * ADC_PERIOD_NS / 1000.0;
    ring_phase = 23.3 + ($urandom % 1000) * RING_PERIOD_NS / 1000.0;
  end

  // Power-on reset falls before the first clock edge, so the asynchronous
  // clears act on the random start state as they would in silicon.
  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  // clk_hold stops clk low after the current period, and its release starts
  // the next period at once
  bit clk_hold = 1'b0;

  initial begin
    #0.001;
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      if (clk_hold)
        wait (!clk_hold);
    end
  end

  initial begin
    #0.001;
    #(adc_phase - 0.001);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.001;
    #(ring_phase - 0.001);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  function automatic real adc_edge_ns(longint sample);
    return adc_phase + sample * ADC_PERIOD_NS;
  endfunction

  function automatic real trig_rise_ns(longint sample);
    return adc_edge_ns(sample - MARK_LATENCY - 1) + ADC_PERIOD_NS / 4.0;
  endfunction

  // rst_n rising here lets the adc_clk reset synchronizer release just in time
  // for a trig that marks the given sample
  function automatic real reset_release_ns(longint sample);
    return adc_edge_ns(sample - MARK_LATENCY - 3) + ADC_PERIOD_NS / 2.0;
  endfunction

  // last ring_clk fall before a time
  function automatic real ring_fall_before(real limit_ns);
    real first_fall;
    longint count;
    first_fall = ring_phase + RING_PERIOD_NS / 2.0;
    count = longint'($floor((limit_ns - first_fall) / RING_PERIOD_NS));
    return first_fall + count * RING_PERIOD_NS;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  int          event_count = 0;
  int          window_start   [MAX_EVENTS];
  int          window_length  [MAX_EVENTS];
  int          window_offset  [MAX_EVENTS];
  int          trigger_sample [MAX_EVENTS];
  int          event_taps     [MAX_EVENTS];
  int          event_loading  [MAX_EVENTS];
  int          event_range    [MAX_EVENTS];
  bit          event_expected [MAX_EVENTS];
  bit          event_at_reset [MAX_EVENTS];
  int          event_solve    [MAX_EVENTS];
  int          video_offset   [MAX_EVENTS];
  bit          triggered      [MAX_EVENTS];
  bit          cancelled      [MAX_EVENTS];
  bit          delivered      [MAX_EVENTS];
  real         mark_ns        [MAX_EVENTS];
  real         first_word_ns  [MAX_EVENTS];
  real         last_word_ns   [MAX_EVENTS];
  logic [13:0] adc_samples [$];
  logic [15:0] video_words [$];

  // next hex word of a vector file, skipping comment lines
  function automatic bit next_hex_word(int file, output logic [31:0] word);
    string line;
    word = '0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) == 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_vectors();
    string       folder;
    string       base;
    int          file;
    int          fields [8];
    logic [31:0] word;
    int          count;
    int          sweeps;

    // Cases are planned for a lane count, and two lanes keep the top folder.
    folder = (LANES == 2) ? "tests/cases/" : $sformatf("tests/cases/lanes%0d/", LANES);
    base   = {folder, (test_name == "testmode") ? "taps4_7" : test_name};

    file = $fopen({base, ".events.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.events.hex", base));
      finish_run();
    end
    forever begin
      if (!next_hex_word(file, word) || word == 32'hFFFF_FFFF)
        break;
      fields[0] = word;
      for (int i = 1; i < 8; i++) begin
        if (!next_hex_word(file, word))
          fail("events file ends inside an event");
        fields[i] = word;
      end
      if (event_count == MAX_EVENTS) begin
        fail("too many events");
        break;
      end
      window_start[event_count]   = fields[0];
      window_length[event_count]  = fields[1];
      trigger_sample[event_count] = fields[2];
      event_taps[event_count]     = fields[3];
      event_loading[event_count]  = fields[4];
      event_range[event_count]    = fields[5];
      event_expected[event_count] = fields[6][0];
      event_at_reset[event_count] = fields[6][1];
      event_solve[event_count]    = fields[7];
      event_count++;
    end
    $fclose(file);

    file = $fopen({base, ".adc.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.adc.hex", base));
      finish_run();
    end
    while (next_hex_word(file, word))
      adc_samples.push_back(word[13:0]);
    $fclose(file);

    file = $fopen({base, ".video.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.video.hex", base));
      finish_run();
    end
    while (next_hex_word(file, word))
      video_words.push_back(word[15:0]);
    $fclose(file);

    // file offsets
    count  = 0;
    sweeps = 0;
    for (int e = 0; e < event_count; e++) begin
      triggered[e]     = 1'b0;
      cancelled[e]     = 1'b0;
      delivered[e]     = 1'b0;
      mark_ns[e]       = 0.0;
      first_word_ns[e] = 0.0;
      last_word_ns[e]  = 0.0;
      window_offset[e] = count;
      count += window_length[e];
      video_offset[e] = event_expected[e] ? sweeps * BINS : -1;
      sweeps += event_expected[e];
      if (e > 0 && window_start[e] < window_start[e-1] + window_length[e-1])
        fail($sformatf("events: window %0d overlaps window %0d", e, e - 1));
      if (e > 0 && trigger_sample[e] <= trigger_sample[e-1])
        fail($sformatf("events: trigger %0d not after trigger %0d", e, e - 1));
    end
    if (count != adc_samples.size())
      fail($sformatf("adc file has %0d samples, events list %0d", adc_samples.size(), count));
    if (sweeps * BINS != video_words.size())
      fail($sformatf("video file has %0d words, events expect %0d", video_words.size(), sweeps * BINS));
    if (event_count == 0)
      fail("events file lists no event");
    $display("vectors: %0d events, %0d sweeps, %0d ADC samples", event_count, sweeps, adc_samples.size());
    if (event_count > 0)
      watchdog_ns = adc_edge_ns(trigger_sample[event_count-1]) + 3.0e6;
  endtask

  function automatic logic [40:0] event_config(int e, logic [40:0] current);
    logic [40:0] result;
    result        = current;
    result[6:0]   = event_taps[e][6:0];
    result[14:7]  = event_loading[e][7:0];
    result[26:15] = event_range[e][11:0];
    return result;
  endfunction

  function automatic int clamp_taps(int taps);
    return (taps < 4) ? 4 : (taps > 64) ? 64 : taps;
  endfunction

  // ==========================================================================
  // ADC driver
  // ==========================================================================

  longint adc_edges     = 0;
  int     window_cursor = 0;
  longint noise_start   = -1;
  longint noise_end     = -1;

  function automatic logic [13:0] sample_at(longint n);
    int index;
    while (window_cursor < event_count && n >= window_start[window_cursor] + window_length[window_cursor])
      window_cursor++;
    if (window_cursor < event_count && n >= window_start[window_cursor]) begin
      index = window_offset[window_cursor] + int'(n) - window_start[window_cursor];
      return adc_samples[index];
    end
    if (n >= noise_start && n < noise_end)
      return 14'($urandom_range(0, 4095)) - 14'd2048;
    return 14'd0;
  endfunction

  initial begin
    adc_data = 14'd0;
    #0.002;
    adc_data = sample_at(0);
    forever begin
      @(posedge adc_clk);
      adc_edges++;
      @(negedge adc_clk);
      adc_data = sample_at(adc_edges);
    end
  end

  // ==========================================================================
  // Triggers
  // ==========================================================================

  int pending [$];
  int expected_drops = 0;

  task automatic raise_trig(real rise_ns, string what);
    wait_until(rise_ns, what);
    trig = 1'b1;
    fork
      begin
        #(TRIG_HIGH_NS);
        trig = 1'b0;
      end
    join_none
  endtask

  task automatic fire_event(int e);
    raise_trig(trig_rise_ns(trigger_sample[e]), $sformatf("trigger of event %0d", e));
    triggered[e] = 1'b1;
    mark_ns[e]   = adc_edge_ns(trigger_sample[e]);
    if (event_expected[e])
      pending.push_back(e);
    else
      expected_drops++;
  endtask

  localparam int PROBE_DROPPED  = 0;
  localparam int PROBE_ACCEPTED = 1;
  localparam int PROBE_KILLED   = 2;

  // A probe is a trigger of the bench's own on noise. Its video is counted
  // but not compared, since no vector file describes it.
  task automatic fire_probe(longint sample, int outcome);
    longint first;
    longint last;
    first = sample - 300;
    last  = (outcome == PROBE_KILLED) ? sample + 600 : sample + 2 * BINS + 2 * 64 + 600;
    for (int e = 0; e < event_count; e++)
      if (first < window_start[e] + window_length[e] + 200 && last + 200 > window_start[e])
        fail($sformatf("schedule: probe at sample %0d runs into the window of event %0d", sample, e));
    if (noise_end < first)
      noise_start = first;
    if (last > noise_end)
      noise_end = last;
    raise_trig(trig_rise_ns(sample), $sformatf("probe trigger at sample %0d", sample));
    if (outcome == PROBE_ACCEPTED)
      pending.push_back(-1);
    if (outcome == PROBE_DROPPED)
      expected_drops++;
  endtask

  function automatic longint sample_after(real time_ns);
    return longint'($ceil((time_ns - adc_phase) / ADC_PERIOD_NS)) + MARK_LATENCY + 2;
  endfunction

  // ==========================================================================
  // Test-mode video
  // ==========================================================================

  // With test_mode high every video FIFO entry loads each word written, so a
  // load returns the newest word written on an earlier clk edge. A group's
  // words are written on consecutive edges and groups P edges apart, which
  // leaves one unknown per sweep: the first write is one or two edges before
  // the first load.
  longint      clk_count = 0;
  longint      load_edge  [BINS];
  logic [15:0] test_words [BINS];

  always @(posedge clk)
    clk_count++;

  // The output seen at a vid_clk rise was loaded on the clk edge before last.
  task automatic record_test_word(int k);
    load_edge[k]  = clk_count - 1;
    test_words[k] = vid_data;
  endtask

  task automatic check_test_sweep(int e);
    int     period;
    int     newest;
    int     mismatches;
    int     best;
    int     best_bin;
    int     best_newest;
    int     bad_bin;
    int     bad_newest;
    longint first_write;
    period = (clamp_taps(event_taps[e]) > 2 * LANES) ? clamp_taps(event_taps[e]) : 2 * LANES;
    best        = BINS + 1;
    best_bin    = 0;
    best_newest = 0;
    for (int lead = 1; lead <= 2; lead++) begin
      first_write = load_edge[0] - lead;
      mismatches  = 0;
      newest      = 0;
      bad_bin     = 0;
      bad_newest  = 0;
      for (int k = 0; k < BINS; k++) begin
        while (newest + 1 < BINS &&
               first_write + ((newest + 1) / LANES) * period + (newest + 1) % LANES < load_edge[k])
          newest++;
        if (newest < k || test_words[k] !== video_words[video_offset[e] + newest]) begin
          if (mismatches == 0) begin
            bad_bin    = k;
            bad_newest = newest;
          end
          mismatches++;
        end
      end
      if (mismatches < best) begin
        best        = mismatches;
        best_bin    = bad_bin;
        best_newest = bad_newest;
      end
    end
    words_checked += BINS;
    if (best > 0)
      fail($sformatf("video: test mode, event %0d bin %0d expected %04h (newest word, bin %0d) seen %04h, %0d bins differ",
                     e, best_bin, video_words[video_offset[e] + best_newest], best_newest,
                     test_words[best_bin], best));
  endtask

  // ==========================================================================
  // Video monitor
  // ==========================================================================

  bit  sweep_open       = 1'b0;
  int  sweep_owner      = 0;
  int  sweep_words      = 0;
  int  sweep_mismatches = 0;
  int  gap_periods      = 0;
  int  sweeps_checked   = 0;
  int  words_checked    = 0;
  bit  after_reset      = 1'b0;
  bit  datapath_reset   = 1'b0;
  bit  reset_edge       = 1'b0;
  real words_lost_ns    = -1.0;

  always @(posedge vid_clk) begin
    if (vid_valid === 1'b1) begin
      if (!sweep_open) begin
        if (gap_periods < START_GAP)
          fail($sformatf("video: sweep starts after a gap of %0d vid_clk periods", gap_periods));
        if (pending.size() == 0) begin
          fail("video: sweep with no accepted trigger waiting for one");
          sweep_owner = -2;
        end else
          sweep_owner = pending[0];
        sweep_open       = 1'b1;
        sweep_words      = 0;
        sweep_mismatches = 0;
        if (sweep_owner >= 0) begin
          first_word_ns[sweep_owner] = $realtime;
          if ($realtime < mark_ns[sweep_owner] + (event_range[sweep_owner] + BINS) * DDC_PERIOD_NS)
            fail($sformatf("video: sweep of event %0d starts before its capture can have ended", sweep_owner));
        end
      end
      if (sweep_owner >= 0 && test_mode)
        record_test_word(sweep_words);
      else if (sweep_owner >= 0) begin
        if (vid_data !== video_words[video_offset[sweep_owner] + sweep_words]) begin
          sweep_mismatches++;
          if (sweep_mismatches <= 8)
            fail($sformatf("video: event %0d bin %0d expected %04h seen %04h", sweep_owner,
                           sweep_words, video_words[video_offset[sweep_owner] + sweep_words], vid_data));
        end
        words_checked++;
      end
      sweep_words++;
      gap_periods = 0;
      if (sweep_words == BINS) begin
        if (sweep_owner >= 0) begin
          last_word_ns[sweep_owner] = $realtime;
          delivered[sweep_owner]    = 1'b1;
          sweeps_checked++;
          if (test_mode)
            check_test_sweep(sweep_owner);
          if (sweep_mismatches > 8)
            fail($sformatf("video: event %0d has %0d mismatching bins", sweep_owner, sweep_mismatches));
        end
        if (pending.size() > 0)
          void'(pending.pop_front());
        sweep_open = 1'b0;
      end
    end else begin
      if (gap_periods < 1000000)
        gap_periods++;
      if (sweep_open && gap_periods == START_GAP) begin
        fail($sformatf("video: gap of %0d vid_clk periods inside a sweep after bin %0d", START_GAP, sweep_words));
        words_lost_ns = $realtime;
      end
    end
  end

  // A datapath reset ends every accepted trigger not yet sent, including a
  // sweep in progress, whose bins so far have been compared.
  task automatic cancel_traffic(string cause);
    if (sweep_open)
      $display("%0.3f ns: %s ends a sweep after %0d bins", $realtime, cause, sweep_words);
    foreach (pending[i])
      if (pending[i] >= 0)
        cancelled[pending[i]] = 1'b1;
    pending.delete();
    sweep_open  = 1'b0;
    gap_periods = 0;
  endtask

  function automatic bit sweep_running();
    return sweep_open && sweep_words > 0 && sweep_words < BINS;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Output registers load on a rising clk edge while vid_clk is high. A reset
  // clears all of them at once, which is the only change allowed elsewhere.
  always @(vid_data or vid_valid) begin
    if (after_reset && vid_clk !== 1'b1 && !(rst_n === 1'b0 || reset_edge))
      fail($sformatf("video: vid_data or vid_valid changed while vid_clk is low (valid %b data %04h)",
                     vid_valid, vid_data));
  end

  int clk_edges = 0;

  always @(posedge clk) begin
    if (clk_edges < 1000)
      clk_edges++;
    if (after_reset && $isunknown({vid_clk, vid_valid, vid_data, ring_do}))
      fail("output is unknown after reset");
    if (clk_edges > 4 && (rst_n === 1'b0 || datapath_reset) && (vid_clk !== 1'b0 || vid_valid !== 1'b0))
      fail($sformatf("video: vid_clk %b vid_valid %b while the datapath is in reset", vid_clk, vid_valid));
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  int          ring_quiet_edges = RING_GAP_EDGES;
  int          ring_live_edges  = 0;
  int          reset_count      = 0;
  bit          ring_busy        = 1'b0;
  real         ring_update_ns   = 0.0;
  real         snapshot_ns      = -1.0;
  real         returned_ns      = -1.0;
  logic [40:0] config_shadow    = CONFIG_RESET;

  // Bit 103 reads 0 unless the video FIFO has overflowed. Once set it must
  // hold until rst_n, dp_reset or MBIST has reset the datapath.
  bit          overflow_seen    = 1'b0;
  bit          overflow_reset   = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_sel)
      ring_quiet_edges = 0;
    else if (ring_quiet_edges < 1000)
      ring_quiet_edges++;
  end

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      ring_live_edges = 0;
    else if (ring_live_edges < 1000)
      ring_live_edges++;
  end

  // one frame, LSB first
  task automatic ring_frame(input logic [103:0] write_word, output logic [103:0] read_word,
                            input real not_before = 0.0);
    int generation;
    read_word = '0;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    if (not_before > $realtime + 10.0)
      #(not_before - 10.0 - $realtime);
    do
      @(negedge ring_clk);
    while (!(rst_n === 1'b1 && ring_live_edges >= RING_SYNC_EDGES && ring_quiet_edges >= RING_GAP_EDGES));
    generation = reset_count;
    ring_sel = 1'b1;
    ring_di  = 1'b0;
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      if (generation != reset_count)
        break;
      read_word[i] = ring_do;
      ring_di      = write_word[i];
    end
    if (generation == reset_count)
      @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_di  = 1'b0;
    if (generation == reset_count) begin
      @(posedge ring_clk);
      ring_update_ns = $realtime;
      returned_ns    = snapshot_ns;
      snapshot_ns    = ring_update_ns;
    end
    ring_busy = 1'b0;
  endtask

  bit cycle_checks = 1'b0;

  task automatic write_config(logic [40:0] value, real not_before = 0.0);
    logic [103:0] word;
    ring_frame({63'd0, value}, word, not_before);
    config_shadow = value;
    if (value[27] || value[28]) begin
      overflow_reset = 1'b1;
      words_lost_ns  = -1.0;
    end
    if (cycle_checks)
      check_cycle_fields(word, returned_ns, "configuration frame");
  endtask

  // status snapshot of the first frame's update
  task automatic read_status(output logic [103:0] word);
    logic [103:0] first_word;
    ring_frame({63'd0, config_shadow}, first_word);
    if (cycle_checks)
      check_cycle_fields(first_word, returned_ns, "status read");
    ring_frame({63'd0, config_shadow}, word);
    check_ring_word(word, config_shadow, "status read");
  endtask

  task automatic check_ring_word(logic [103:0] word, logic [40:0] config_expected, string what);
    if (word[40:0] !== config_expected)
      fail($sformatf("ring: %s returned config %011h, expected %011h", what, word[40:0], config_expected));
    if ($isunknown(word[103])) begin
      fail($sformatf("ring: %s returned bit 103 as %b", what, word[103]));
    end else if (word[103] && !overflow_seen) begin
      fail($sformatf("ring: %s shows a video FIFO overflow in bit 103", what));
      overflow_seen  = 1'b1;
      overflow_reset = 1'b0;
    end else if (word[103]) begin
      step($sformatf("%s: bit 103 still set", what));
    end else if (overflow_seen && !overflow_reset) begin
      fail($sformatf("ring: %s shows bit 103 cleared with no reset", what));
    end else if (overflow_seen) begin
      step($sformatf("%s: bit 103 cleared", what));
      overflow_seen = 1'b0;
    end
`ifdef AMF_STICKY_OVERFLOW
    // A sweep that stopped short without a reset lost words in the FIFO.
    if (words_lost_ns >= 0.0 && returned_ns > words_lost_ns && word[103] !== 1'b1)
      fail($sformatf("ring: %s shows bit 103 clear after video words were lost", what));
`endif
  endtask

  function automatic int field_drop(logic [103:0] word);
    return int'(word[69:54]);
  endfunction

  function automatic int field_solve(logic [103:0] word);
    return int'(word[85:70]);
  endfunction

  function automatic int field_sweep(logic [103:0] word);
    return int'(word[102:86]);
  endfunction

  // ==========================================================================
  // Solve and sweep cycle fields
  // ==========================================================================

  real last_reset_ns        = 0.0;
  int  cycle_fields_checked = 0;

  function automatic int sweep_cycles_for(int taps);
    int groups;
    int period;
    int kept;
    int cycles;
    groups = (BINS + LANES - 1) / LANES;
    period = (taps > 2 * LANES) ? taps : 2 * LANES;
    kept   = BINS - (groups - 1) * LANES;
    cycles = (groups - 1) * period + taps + 12 + kept;
    return (cycles > SWEEP_COUNT_MAX) ? SWEEP_COUNT_MAX : cycles;
  endfunction

  // last tap write of an event, from the ADC sample that completes its replica
  function automatic real solve_end_ns(int e);
    int taps;
    taps = clamp_taps(event_taps[e]);
    return mark_ns[e] + (2 * (taps - 1) + 11) * ADC_PERIOD_NS + cycles_ns(event_solve[e] + 12);
  endfunction

  // The fields hold the last solve and sweep finished before the snapshot.
  // A field is left unchecked when an event ends within a microsecond of the
  // snapshot, since the bench only estimates the pipeline latency.
  task automatic check_cycle_fields(logic [103:0] word, real taken_ns, string what);
    int  sweep_expected;
    int  solve_expected;
    bit  sweep_known;
    bit  solve_known;
    real finish_ns;
    sweep_expected = 0;
    solve_expected = 0;
    sweep_known    = 1'b1;
    solve_known    = 1'b1;
    if (taken_ns >= 0.0) begin
      for (int e = 0; e < event_count; e++) begin
        if (!event_expected[e] || !triggered[e] || mark_ns[e] < last_reset_ns)
          continue;
        finish_ns = solve_end_ns(e);
        if (finish_ns < taken_ns - 1000.0)
          solve_expected = event_solve[e];
        else if (finish_ns < taken_ns + 1000.0)
          solve_known = 1'b0;
        if (!delivered[e])
          continue;
        if (last_word_ns[e] < taken_ns)
          sweep_expected = sweep_cycles_for(clamp_taps(event_taps[e]));
        else if (last_word_ns[e] < taken_ns + 1000.0)
          sweep_known = 1'b0;
      end
    end
    cycle_fields_checked += solve_known + sweep_known;
    if (solve_known && field_solve(word) != solve_expected)
      fail($sformatf("ring: %s shows solve_cycles %0d, expected %0d", what, field_solve(word), solve_expected));
    if (sweep_known && field_sweep(word) != sweep_expected)
      fail($sformatf("ring: %s shows sweep_cycles %0d, expected %0d", what, field_sweep(word), sweep_expected));
  endtask

  function automatic string status_text(logic [103:0] word);
    return $sformatf("done %b fail %03h drop %0d solve %0d sweep %0d", word[41], word[53:42],
                     field_drop(word), field_solve(word), field_sweep(word));
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_rst_n(string cause);
    rst_n = 1'b0;
    reset_count++;
    overflow_reset = 1'b1;
    words_lost_ns  = -1.0;
    cancel_traffic(cause);
    expected_drops = 0;
    config_shadow  = CONFIG_RESET;
    snapshot_ns    = -1.0;
    last_reset_ns  = $realtime;
  endtask

  task automatic pulse_rst_n(real length_ns, string cause);
    assert_rst_n(cause);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // first frame after rst_n
  task automatic first_ring_access(string cause);
    logic [103:0] word;
    ring_frame({63'd0, config_shadow}, word);
    check_ring_word(word, CONFIG_RESET, {"first frame after ", cause});
    if (word[102:41] !== '0)
      fail($sformatf("ring: first frame after %s returned status %s", cause, status_text(word)));
  endtask

  task automatic power_up(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    after_reset = 1'b1;
  endtask

  task automatic mark_datapath_reset(real from_ns, real to_ns);
    fork
      begin
        reset_edge = 1'b1;
        wait_until(from_ns, "datapath reset check");
        datapath_reset = 1'b1;
        #(to_ns - from_ns);
        datapath_reset = 1'b0;
        reset_edge     = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic prepare_event(int e);
    logic [40:0] wanted;
    wanted = event_config(e, config_shadow);
    if (wanted != config_shadow) begin
      write_config(wanted);
      if (ring_update_ns + cycles_ns(8) > trig_rise_ns(trigger_sample[e]))
        fail($sformatf("schedule: configuration of event %0d lands %0.1f ns after its trigger",
                       e, ring_update_ns - trig_rise_ns(trigger_sample[e])));
    end
  endtask

  // trig goes high inside an rst_n pulse of minimum length and stays high
  // through the release, which then marks the second sample kept
  task automatic fire_at_reset(int e);
    real release_ns;
    real limit;
    release_ns = reset_release_ns(trigger_sample[e]);
    limit      = release_ns - RESET_MIN_NS - 1000.0;
    while ((pending.size() > 0 || sweep_open) && $realtime < limit)
      #1000;
    if (pending.size() > 0 || sweep_open)
      fail($sformatf("schedule: sweeps still running at the reset of event %0d", e));
    if (event_config(e, CONFIG_RESET) != CONFIG_RESET)
      fail($sformatf("events: event %0d at reset release needs the reset configuration", e));
    wait_until(release_ns - RESET_MIN_NS, $sformatf("reset of event %0d", e));
    assert_rst_n("rst_n with trig high");
    #(RESET_MIN_NS / 2.0);
    trig = 1'b1;
    wait_until(release_ns, $sformatf("reset release of event %0d", e));
    rst_n        = 1'b1;
    triggered[e] = 1'b1;
    mark_ns[e]   = adc_edge_ns(trigger_sample[e]);
    if (event_expected[e])
      pending.push_back(e);
    else
      expected_drops++;
    wait_until(mark_ns[e] + TRIG_HIGH_NS, $sformatf("trig of event %0d", e));
    trig = 1'b0;
  endtask

  task automatic run_events(int first, int last);
    for (int e = first; e <= last && e < event_count; e++) begin
      if (event_at_reset[e]) begin
        fire_at_reset(e);
        continue;
      end
      prepare_event(e);
      fire_event(e);
    end
  endtask

  task automatic wait_sweeps(real limit_ns, string what);
    while ((pending.size() > 0 || sweep_open) && $realtime < limit_ns)
      #1000;
    if (pending.size() > 0 || sweep_open)
      fail($sformatf("%s: %0d sweeps still missing", what, pending.size()));
  endtask

  // end of a vector run
  task automatic finish_vectors(output logic [103:0] status);
    real limit;
    limit = $realtime + 2.0e6;
    wait_sweeps(limit, "end of run");
    #20000;
    read_status(status);
    $display("%0.3f ns: status %s", $realtime, status_text(status));
    check_cycle_fields(status, returned_ns, "status at the end");
    if (field_drop(status) != expected_drops)
      fail($sformatf("drop_count %0d, expected %0d", field_drop(status), expected_drops));
    for (int e = 0; e < event_count; e++) begin
      if (!triggered[e])
        fail($sformatf("event %0d: never triggered", e));
      else if (event_expected[e] && !delivered[e] && !cancelled[e])
        fail($sformatf("event %0d: no sweep", e));
    end
    $display("%0d sweeps and %0d bins checked, %0d cycle fields compared", sweeps_checked, words_checked,
             cycle_fields_checked);
  endtask

  function automatic int last_accepted();
    for (int e = event_count - 1; e >= 0; e--)
      if (event_expected[e] && delivered[e])
        return e;
    return -1;
  endfunction

  task automatic report_throughput(logic [103:0] status, int taps, int solve_budget, int sweep_budget);
    int e;
    e = last_accepted();
    if (e < 0 || clamp_taps(event_taps[e]) != taps) begin
      fail($sformatf("last sweep of the run does not have %0d taps", taps));
      return;
    end
    $display("FIGURE solve%0d_cycles %0d", taps, field_solve(status));
    $display("FIGURE sweep%0d_cycles %0d", taps, field_sweep(status));
    if (field_solve(status) == 0 || field_solve(status) > solve_budget)
      fail($sformatf("solve%0d_cycles %0d outside 1..%0d", taps, field_solve(status), solve_budget));
    if (field_sweep(status) == 0 || field_sweep(status) > sweep_budget)
      fail($sformatf("sweep%0d_cycles %0d outside 1..%0d", taps, field_sweep(status), sweep_budget));
  endtask

  // Capture of event f, its solve and the 64-tap sweep of an earlier event e
  // all run inside the window. Each interval is shrunk by 1 us for pipeline
  // latency not counted in the status fields.
  task automatic report_peak_window(logic [103:0] status);
    real best_start;
    real best_end;
    real capture_start;
    real capture_end;
    real solve_start;
    real solve_end;
    real sweep_start;
    real sweep_end;
    real start_ns;
    real end_ns;
    best_start = 0.0;
    best_end   = 0.0;
    for (int e = 0; e < event_count; e++) begin
      if (!delivered[e] || clamp_taps(event_taps[e]) != 64)
        continue;
      sweep_end   = last_word_ns[e] - 1000.0;
      sweep_start = last_word_ns[e] - cycles_ns(field_sweep(status)) + 1000.0;
      for (int f = e + 1; f < event_count; f++) begin
        if (!delivered[f] || clamp_taps(event_taps[f]) != 64)
          continue;
        capture_start = mark_ns[f] + 1000.0;
        capture_end   = mark_ns[f] + (event_range[f] + BINS) * DDC_PERIOD_NS - 1000.0;
        solve_start   = mark_ns[f] + 64 * DDC_PERIOD_NS + 1000.0;
        solve_end     = solve_start + cycles_ns(field_solve(status)) - 2000.0;
        start_ns = (capture_start > solve_start) ? capture_start : solve_start;
        start_ns = (sweep_start > start_ns) ? sweep_start : start_ns;
        end_ns   = (capture_end < solve_end) ? capture_end : solve_end;
        end_ns   = (sweep_end < end_ns) ? sweep_end : end_ns;
        if (end_ns - start_ns > best_end - best_start) begin
          best_start = start_ns;
          best_end   = end_ns;
        end
      end
    end
    if (best_end - best_start < 1000.0) begin
      fail("workload: no window in which capture, a 64-tap sweep and a solve run together");
      return;
    end
    $display("FIGURE peak_start_ns %0d", longint'(best_start));
    $display("FIGURE peak_end_ns %0d", longint'(best_end));
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // The poll keeps mbist_run high, because clearing it would abort the march.
  task automatic wait_mbist_done(output logic [103:0] status, input string what);
    status = '0;
    for (int i = 0; i < 24; i++) begin
      read_status(status);
      if (status[41] === 1'b1)
        return;
    end
    fail($sformatf("%s: mbist_done never set (%s)", what, status_text(status)));
  endtask

  task automatic start_mbist(logic [11:0] select, real not_before = 0.0);
    logic [40:0] value;
    value        = config_shadow;
    value[28]    = 1'b1;
    value[40:29] = select;
    write_config(value, not_before);
  endtask

  task automatic stop_mbist();
    logic [40:0] value;
    value     = config_shadow;
    value[28] = 1'b0;
    write_config(value);
  endtask

  // ==========================================================================
  // Test: workload, short, taps4_7, tapchange
  // ==========================================================================

  // Status read once more, then dp_reset set and cleared. Bit 103 must read
  // the same twice and 0 in the first frame after the reset.
  task automatic check_overflow_clear();
    logic [103:0] word;
    logic [40:0]  value;
    real          set_ns;
    read_status(word);
    cycle_checks = 1'b0;
    value     = config_shadow;
    value[27] = 1'b1;
    write_config(value);
    set_ns = ring_update_ns;
    mark_datapath_reset(set_ns + cycles_ns(DP_ASSERT_CYCLES), set_ns + 11000.0);
    wait_until(set_ns + cycles_ns(DP_ASSERT_CYCLES), "dp_reset after the run");
    cancel_traffic("dp_reset");
    value[27] = 1'b0;
    write_config(value);
    ring_frame({63'd0, value}, word);
    check_ring_word(word, value, "first frame after dp_reset");
    if (word[103] !== 1'b0)
      fail("ring: dp_reset left bit 103 set");
  endtask

  task automatic test_vectors();
    logic [103:0] status;
    load_vectors();
    cycle_checks = 1'b1;
    power_up(1200.0);
    run_events(0, event_count - 1);
    finish_vectors(status);
    if (test_name == "workload") begin
      report_throughput(status, 64, SOLVE64_BUDGET, SWEEP64_BUDGET);
      report_peak_window(status);
    end
    if (test_name == "short")
      report_throughput(status, 24, SOLVE24_BUDGET, SWEEP24_BUDGET);
    if (test_name == "taps4_7")
      check_overflow_clear();
  endtask

  // ==========================================================================
  // Test: testmode
  // ==========================================================================

  // The taps4_7 events with every clock gate held open by test_mode
  task automatic test_testmode();
    test_mode = 1'b1;
    test_vectors();
  endtask

  // ==========================================================================
  // Test: mbist
  // ==========================================================================

  task automatic test_mbist();
    logic [103:0] status;
    logic [40:0]  value;
    longint       probe;
    real          limit;
    real          probe_mark;
    int           drops_before;

    load_vectors();
    if (event_count < 3) begin
      fail("mbist: needs three events");
      return;
    end
    power_up(1200.0);
    run_events(0, 0);
    wait_sweeps($realtime + 3.0e6, "mbist");

    // abort in mid-march
    start_mbist(12'hFFF);
    mark_datapath_reset(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), ring_update_ns + 10000.0);
    stop_mbist();
    read_status(status);
    $display("%0.3f ns: after abort %s", $realtime, status_text(status));
    if (status[41] !== 1'b0 || status[53:42] !== 12'd0)
      fail($sformatf("mbist: abort left %s", status_text(status)));

    // after the abort one probe is swept and a second one waits for the lanes
    probe = sample_after($realtime + 2000.0);
    fire_probe(probe, PROBE_ACCEPTED);
    value      = config_shadow;
    value[6:0] = 7'd4;
    write_config(value);
    limit = $realtime + 2.0e6;
    while (!sweep_running() && $realtime < limit)
      #1000;
    if (!sweep_running())
      fail("mbist: no sweep after the abort");
    probe = sample_after($realtime + 1000.0);
    probe_mark = adc_edge_ns(probe);
    fire_probe(probe, PROBE_ACCEPTED);

    // march over a sweep in progress and a set waiting for the lanes
    drops_before = expected_drops;
    start_mbist(12'hFFF, ring_fall_before(probe_mark + 80000.0 - 105.5 * RING_PERIOD_NS));
    if (!sweep_running())
      fail("mbist: the probe sweep is not running when MBIST starts");
    mark_datapath_reset(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES),
                        ring_update_ns + cycles_ns(MBIST_MIN_CYCLES));
    wait_until(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), "mbist entry");
    cancel_traffic("MBIST");
    probe = sample_after($realtime + 3000.0);
    fire_probe(probe, PROBE_DROPPED);
    wait_mbist_done(status, "mbist");
    $display("%0.3f ns: after MBIST %s", $realtime, status_text(status));
    if (status[53:42] !== 12'd0)
      fail($sformatf("mbist: fail flags %03h on good macros", status[53:42]));
    if (field_drop(status) != drops_before + 1)
      fail($sformatf("mbist: drop_count %0d, expected %0d after a trigger during MBIST",
                     field_drop(status), drops_before + 1));
    stop_mbist();
    noise_end = -1;

    // first two sweeps after MBIST
    run_events(1, event_count - 1);
    finish_vectors(status);
  endtask

  // ==========================================================================
  // Test: mbist_fail
  // ==========================================================================

  task automatic test_mbist_fail();
    logic [103:0] status;
    logic [11:0]  faulty;
    string        macro;

    // the faulty 64x64 macro, named by +fault=
    if (!$value$plusargs("fault=%s", macro))
      fail("mbist_fail: no +fault=taps0 or +fault=taps1 given");
    case (macro)
      "taps0":  faulty = 12'h100;
      "taps1":  faulty = 12'h200;
      default: fail($sformatf("mbist_fail: no fault model for %s", macro));
    endcase

    power_up(1200.0);
    start_mbist(12'hFFF);
    wait_mbist_done(status, "mbist_fail");
    $display("%0.3f ns: %s", $realtime, status_text(status));
    if (status[53:42] !== faulty)
      fail($sformatf("mbist_fail: fail flags %03h, expected only %s (%03h)", status[53:42], macro, faulty));
    stop_mbist();

    // again without the faulty macro, which must clear its flag
    start_mbist(~faulty);
    wait_mbist_done(status, "mbist_fail");
    $display("%0.3f ns: without %s %s", $realtime, macro, status_text(status));
    if (status[53:42] !== 12'h000)
      fail($sformatf("mbist_fail: fail flags %03h with %s deselected", status[53:42], macro));
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================

  task automatic test_ring();
    logic [40:0]  patterns [5];
    logic [103:0] word;
    logic [103:0] write_word;
    logic [40:0]  previous;
    logic [40:0]  value;
    logic [103:0] status;

    patterns[0] = {12'h5A5, 1'b0, 1'b1, 12'hA5A, 8'hAA, 7'h55};
    patterns[1] = {12'hA5A, 1'b0, 1'b0, 12'h5A5, 8'h55, 7'h2A};
    patterns[2] = {12'hFFF, 1'b0, 1'b1, 12'hFFF, 8'hFF, 7'h7F};
    patterns[3] = {12'h000, 1'b0, 1'b0, 12'h000, 8'h00, 7'h00};
    patterns[4] = CONFIG_RESET;

    power_up(1200.0);

    // rw fields back, ro fields and bit 103 untouched by writes of ones
    previous = CONFIG_RESET;
    for (int i = 0; i < 5; i++) begin
      write_word = {63'h7FFF_FFFF_FFFF_FFFF, patterns[i]};
      ring_frame(write_word, word);
      check_ring_word(word, previous, $sformatf("pattern %0d", i));
      if (word[102:41] !== '0)
        fail($sformatf("ring: pattern %0d status %s after writing ones to ro fields", i, status_text(word)));
      previous      = patterns[i];
      config_shadow = patterns[i];
    end

    // mbist_run and a partial select
    value        = CONFIG_RESET;
    value[28]    = 1'b1;
    value[40:29] = 12'h0F0;
    write_config(value);
    wait_mbist_done(status, "ring");
    if (status[53:42] !== 12'd0)
      fail($sformatf("ring: MBIST on 0F0 reports %s", status_text(status)));
    stop_mbist();

    // first frames after dp_reset is cleared
    value     = config_shadow;
    value[27] = 1'b1;
    write_config(value);
    value[27] = 1'b0;
    write_config(value);
    ring_frame({63'd0, value}, word);
    check_ring_word(word, value, "first frame after dp_reset");

    // rst_n in the middle of a frame
    fork
      begin
        logic [103:0] lost;
        ring_frame({63'd0, patterns[2]}, lost);
      end
    join_none
    #(50 * RING_PERIOD_NS);
    pulse_rst_n(RESET_MIN_NS, "rst_n");
    wait (!ring_busy);
    first_ring_access("rst_n in a frame");

    // first frame after a plain rst_n
    pulse_rst_n(RESET_MIN_NS, "rst_n");
    first_ring_access("rst_n");
    read_status(status);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // A first probe in the first adc_clk cycle in which a trigger can be taken,
  // and a second one while the first still captures. The second must be
  // refused and counted, which shows that the first was accepted.
  task automatic probe_pair(longint sample);
    fire_probe(sample, PROBE_ACCEPTED);
    fire_probe(sample + 300, PROBE_DROPPED);
  endtask

  task automatic check_drops(string what);
    logic [103:0] status;
    read_status(status);
    if (field_drop(status) != expected_drops)
      fail($sformatf("%s: drop_count %0d, expected %0d", what, field_drop(status), expected_drops));
  endtask

  task automatic need_capture(longint sample, string what);
    if ($realtime > adc_edge_ns(sample) + BINS * DDC_PERIOD_NS)
      fail($sformatf("resets: %s comes after the probe capture has ended", what));
  endtask

  // first probe sample after a time
  function automatic longint probe_after(real time_ns);
    longint sample;
    sample = sample_after(time_ns) - 2;
    while (trig_rise_ns(sample) < time_ns)
      sample++;
    return sample;
  endfunction

  // rst_n alone in a sweep, at its minimum length
  task automatic reset_pin_in_sweep(output longint sample);
    real limit;
    fire_probe(sample_after($realtime + 2000.0), PROBE_ACCEPTED);
    limit = $realtime + 2.0e6;
    while (!sweep_running() && $realtime < limit)
      #1000;
    if (!sweep_running())
      fail("resets: no probe sweep to reset");
    sample = probe_after($realtime + RESET_MIN_NS + 500.0);
    wait_until(reset_release_ns(sample) - RESET_MIN_NS, "rst_n assertion");
    pulse_rst_n(RESET_MIN_NS, "rst_n");
    fork
      first_ring_access("rst_n");
    join_none
    probe_pair(sample);
    check_drops("rst_n");
  endtask

  // dp_reset alone, set and cleared by two frames back to back
  task automatic reset_ring_in_capture(inout longint sample);
    logic [40:0] value;
    real         set_ns;
    value     = config_shadow;
    value[27] = 1'b1;
    write_config(value);
    set_ns = ring_update_ns;
    need_capture(sample, "dp_reset");
    mark_datapath_reset(set_ns + cycles_ns(DP_ASSERT_CYCLES), set_ns + 11000.0);
    wait_until(set_ns + cycles_ns(DP_ASSERT_CYCLES), "dp_reset");
    cancel_traffic("dp_reset");
    expected_drops = 0;
    fire_probe(sample_after($realtime + 1000.0), PROBE_KILLED);
    value[27] = 1'b0;
    write_config(value);
    fork
      begin
        logic [103:0] first_word;
        ring_frame({63'd0, config_shadow}, first_word);
        check_ring_word(first_word, config_shadow, "first frame after dp_reset");
        if (field_drop(first_word) != 0)
          fail($sformatf("resets: drop_count %0d after dp_reset", field_drop(first_word)));
      end
    join_none
    sample = probe_after(ring_update_ns + cycles_ns(DP_RELEASE_CYCLES) + DP_RELEASE_ADC * ADC_PERIOD_NS);
    probe_pair(sample);
    check_drops("dp_reset");
  endtask

  // MBIST alone
  task automatic reset_mbist_in_capture(inout longint sample);
    logic [103:0] status;
    start_mbist(12'hFFF);
    need_capture(sample, "MBIST");
    mark_datapath_reset(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), ring_update_ns + cycles_ns(MBIST_MIN_CYCLES));
    sample = probe_after(ring_update_ns + cycles_ns(MBIST_CYCLES));
    wait_until(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), "MBIST");
    cancel_traffic("MBIST");
    probe_pair(sample);
    read_status(status);
    if (status[41] !== 1'b1 || status[53:42] !== 12'd0)
      fail($sformatf("resets: MBIST ended with %s", status_text(status)));
    if (field_drop(status) != expected_drops)
      fail($sformatf("MBIST: drop_count %0d, expected %0d", field_drop(status), expected_drops));
    stop_mbist();
  endtask

  // dp_reset and MBIST from the ring, then rst_n in mid-march
  task automatic reset_all_in_capture(inout longint sample);
    logic [40:0] value;
    value        = config_shadow;
    value[27]    = 1'b1;
    value[28]    = 1'b1;
    value[40:29] = 12'hFFF;
    write_config(value);
    need_capture(sample, "dp_reset with MBIST");
    sample = probe_after(ring_update_ns + 3000.0 + RESET_MIN_NS);
    mark_datapath_reset(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), reset_release_ns(sample));
    wait_until(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), "dp_reset with MBIST");
    cancel_traffic("dp_reset with MBIST");
    wait_until(reset_release_ns(sample) - RESET_MIN_NS, "rst_n assertion");
    pulse_rst_n(RESET_MIN_NS, "rst_n");
    fork
      first_ring_access("every reset");
    join_none
    probe_pair(sample);
    check_drops("every reset");
  endtask

  // rst_n asserted in each clk cycle of a ring update handshake. The frame
  // of each point is also the first access after the previous point's reset.
  task automatic sweep_handshake();
    logic [40:0]  value;
    logic [103:0] word;
    real          offset;
    value = config_shadow;
    for (int k = 0; k < HANDSHAKE_POINTS; k++) begin
      value[14:7] = 8'(k + 1);
      ring_frame({63'd0, value}, word);
      if (k > 0) begin
        check_ring_word(word, CONFIG_RESET, $sformatf("first frame after rst_n %0d cycles into a handshake", k - 1));
        if (word[102:41] !== '0)
          fail($sformatf("ring: status %s after rst_n in a handshake", status_text(word)));
      end
      config_shadow = value;
      offset = ($urandom % 1000) * period_ns / 1000.0;
      #(cycles_ns(k) + offset);
      pulse_rst_n(RESET_MIN_NS, "rst_n in a ring handshake");
      value = CONFIG_RESET;
    end
    first_ring_access($sformatf("rst_n %0d cycles into a handshake", HANDSHAKE_POINTS - 1));
  endtask

  // rst_n over ADC streaming
  task automatic sweep_stream();
    longint probe;
    real    assert_ns;
    for (int k = 0; k < STREAM_POINTS; k++) begin
      probe     = sample_after($realtime + 1500.0);
      assert_ns = adc_edge_ns(probe - MARK_LATENCY - 2 + k) + ($urandom % 1000) * ADC_PERIOD_NS / 1000.0;
      fork
        fire_probe(probe, PROBE_KILLED);
      join_none
      wait_until(assert_ns, "rst_n in ADC streaming");
      pulse_rst_n(RESET_MIN_NS, "rst_n in ADC streaming");
      #1000;
    end
    noise_end = -1;
  endtask

  // dp_reset in a running 4-tap sweep. A random delay of each probe places
  // the update at a different point of the lane groups. The open sweep ends
  // with the reset, and any word before the next probe fails the run.
  task automatic reset_ring_in_sweep();
    logic [40:0] value;
    real         limit;
    value      = config_shadow;
    value[6:0] = 7'd4;
    write_config(value);
    for (int k = 0; k < DP_SWEEP_POINTS; k++) begin
      fire_probe(sample_after($realtime + 2000.0 + ($urandom % 1000) * 0.1), PROBE_ACCEPTED);
      limit = $realtime + 200000.0;
      while (!sweep_running() && $realtime < limit)
        #(ADC_PERIOD_NS);
      if (!sweep_running())
        fail("resets: no probe sweep for dp_reset");
      value[27] = 1'b1;
      write_config(value);
      mark_datapath_reset(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), ring_update_ns + 11000.0);
      wait_until(ring_update_ns + cycles_ns(DP_ASSERT_CYCLES), "dp_reset in a sweep");
      if (!sweep_open)
        fail("resets: the probe sweep ended before dp_reset");
      cancel_traffic("dp_reset");
      expected_drops = 0;
      value[27] = 1'b0;
      write_config(value);
    end
    noise_end = -1;
    #10000;
  endtask

  // With clk held low the read side of the ADC FIFO stops, and the FIFO is
  // full after at most eight more writes. A trigger marked on a later sample
  // is dropped with the sample, so no sweep and no count may follow. Each
  // point resumes clk a different number of adc_clk periods after that write.
  task automatic stop_clk_in_stream();
    longint stop_sample;
    longint mark;
    real    resume_ns;
    for (int k = 0; k < CLK_STOP_POINTS; k++) begin
      stop_sample = sample_after($realtime + 2000.0);
      mark        = stop_sample + 8;
      resume_ns   = adc_edge_ns(mark + 2 + k) + ($urandom % 1000) * ADC_PERIOD_NS / 1000.0;
      noise_start = stop_sample - 100;
      noise_end   = mark + 100;
      wait_until(adc_edge_ns(stop_sample) - period_ns - 1.0, "clk stop");

      // The FIFO's own assertion reports each write while full. Those writes
      // are what this point provokes, so assertions are off until it drains.
      $assertoff;
      clk_hold = 1'b1;
      raise_trig(trig_rise_ns(mark), $sformatf("trigger at sample %0d with clk stopped", mark));
      wait_until(resume_ns, "clk resume");
      clk_hold = 1'b0;
      #(20.0 * ADC_PERIOD_NS);
      $asserton;
      #2000;
    end
    noise_end = -1;
    #10000;
  endtask

  task automatic test_resets();
    logic [103:0] status;
    longint       sample;

    load_vectors();
    if (event_count < 3) begin
      fail("resets: needs three events");
      return;
    end
    watchdog_ns += 1.0e6;

    // minimum-length reset from the start state, first frame in the first cycle
    power_up(RESET_MIN_NS);
    first_ring_access("power-up");
    run_events(0, 0);
    wait_sweeps($realtime + 3.0e6, "resets");

    // each reset alone, then all of them, each ended by a probe pair
    step("rst_n in a sweep");
    reset_pin_in_sweep(sample);
    step("dp_reset in a capture");
    reset_ring_in_capture(sample);
    step("MBIST in a capture");
    reset_mbist_in_capture(sample);
    step("every reset in a capture");
    reset_all_in_capture(sample);

    step("rst_n over a ring handshake");
    sweep_handshake();
    step("rst_n over ADC streaming");
    sweep_stream();
    step("dp_reset in a sweep");
    reset_ring_in_sweep();
    step("clk stopped over a trigger");
    stop_clk_in_stream();
    check_drops("reset sweeps");

    // first two sweeps after all of it
    run_events(1, event_count - 1);
    finish_vectors(status);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns = 3.0e6;

  initial begin
    #0.01;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    fork
      forever begin
        #10000;
        if ($realtime > watchdog_ns) begin
          fail("watchdog: run did not finish");
          finish_run();
        end
      end
    join_none

    case (test_name)
      "workload", "short", "taps4_7", "tapchange": test_vectors();
      "testmode":                                  test_testmode();
      "mbist":                                     test_mbist();
      "mbist_fail":                                test_mbist_fail();
      "ring":                                      test_ring();
      "resets":                                    test_resets();
      default:                                     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
