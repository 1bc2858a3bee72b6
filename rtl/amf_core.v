// ----------------------------------------------------------------------------
// amf_core.v  Adaptive matched filter core
// ----------------------------------------------------------------------------

module amf_core #(
  parameter LANES = `ifdef AMF_LANES `AMF_LANES `else 2 `endif  // the design file's define, else 2
) (
  input  wire        clk,
  input  wire        adc_clk,
  input  wire        ring_clk,
  input  wire        rst_n,
  input  wire        trig,
  input  wire        test_mode,

  input  wire [13:0] adc_data,

  // read only by the scan stitch
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  scan_out,

  input  wire        ring_sel,
  input  wire        ring_di,
  output wire        ring_do,

  output wire        vid_clk,
  output wire        vid_valid,
  output wire [15:0] vid_data
);

  // resets
  wire                    rst_core_n;
  wire                    rst_fe_n;
  wire                    rst_dp_n;
  wire                    rst_adc_n;
  wire                    rst_ring_n;

  // configuration and status
  wire [6:0]              cfg_tap_count;
  wire [7:0]              cfg_loading;
  wire [11:0]             cfg_range_start;
  wire                    dp_reset;
  wire                    mbist_run;
  wire [11:0]             mbist_select;
  wire                    mbist_done;
  wire [11:0]             mbist_fail;
  wire [15:0]             drop_count;
  wire [15:0]             solve_cycles;
  wire [16:0]             sweep_cycles;

  // MBIST broadcast
  wire                    mbist_active;
  wire                    bist_en;
  wire [11:0]             bist_men;
  wire                    bist_wen;
  wire                    bist_ren;
  wire [8:0]              bist_addr;
  wire                    bist_data;
  wire                    bist_compare;
  wire                    bist_expect;
  wire                    bist_clear;
  wire [11:0]             macro_fail;

  // front end
  wire                    adc_wr_valid;
  wire [14:0]             adc_wr_data;
  wire                    fifo_rd_valid;
  wire [14:0]             fifo_rd_data;
  wire                    ddc_valid;
  wire [11:0]             ddc_i;
  wire [11:0]             ddc_q;
  wire                    ddc_mark;

  // capture
  wire                    capture_busy;
  wire                    replica_wr_en;
  wire [5:0]              replica_wr_addr;
  wire [11:0]             replica_wr_i;
  wire [11:0]             replica_wr_q;
  wire                    solve_start;
  wire [6:0]              solve_tap_count;
  wire [7:0]              solve_loading;
  wire                    solve_buffer;
  wire                    bank_wr_en;
  wire                    bank_wr_set;
  wire [1:0]              bank_wr_bank;
  wire [8:0]              bank_wr_addr;
  wire [31:0]             bank_wr_data;
  wire                    sweep_ready;
  wire                    sweep_set;
  wire [6:0]              sweep_tap_count;
  wire [5:0]              sweep_tap_exp;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0]             sweep_range_start;
  /* verilator lint_on UNUSEDSIGNAL */

  // solver
  wire                    solver_busy;
  wire                    solve_done;
  wire [5:0]              solve_exp;
  wire                    tap_wr_en;
  wire                    tap_wr_buf;
  wire [5:0]              tap_wr_addr;
  wire [31:0]             tap_wr_data;
  wire                    vec0_men;
  wire                    vec0_wen;
  wire                    vec0_ren;
  wire [7:0]              vec0_addr;
  wire [63:0]             vec0_din;
  wire [63:0]             vec0_dout;
  wire                    vec1_men;
  wire                    vec1_wen;
  wire                    vec1_ren;
  wire [7:0]              vec1_addr;
  wire [63:0]             vec1_din;
  wire [63:0]             vec1_dout;

  // lanes
  wire                    sweep_start;
  wire                    sweep_done;
  wire                    bank_rd_en;
  wire                    bank_rd_set;
  wire [8:0]              bank_rd_addr0;
  wire [8:0]              bank_rd_addr1;
  wire [8:0]              bank_rd_addr2;
  wire [8:0]              bank_rd_addr3;
  wire                    tap_rd_en;
  wire                    tap_rd_buf;
  wire [5:0]              tap_rd_addr;
  wire                    lane_valid;
  wire                    lane_last;
  wire [LANES*36-1:0]     lane_i;
  wire [LANES*36-1:0]     lane_q;
  wire [2:0]              lane_count;
  wire [5:0]              lane_exp;

  // video
  wire                    fifo_wr_en;
  wire [15:0]             fifo_wr_data;
  wire                    sweep_last_written;
  wire                    video_idle;

  // Kept for the late sticky overflow bit, which taps this net; nothing reads it
  // in the base design.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) wire         video_fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // bank and tap SRAM ports, index = set * 4 + bank
  wire [7:0]              bank_men;
  wire [7:0]              bank_wen;
  wire [7:0]              bank_ren;
  wire [71:0]             bank_addr;
  wire [255:0]            bank_dout;
  wire [1:0]              taps_men;
  wire [1:0]              taps_wen;
  wire [1:0]              taps_ren;
  wire [11:0]             taps_addr;
  wire [63:0]             taps_din;
  wire [63:0]             taps0_dout;
  wire [63:0]             taps1_dout;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire fe_reset_in_n = rst_n & ~dp_reset;
  wire dp_reset_in_n = rst_n & ~dp_reset & ~mbist_active;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_pad_n (rst_n),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_reset_fe (
    .clk       (clk),
    .rst_in_n  (fe_reset_in_n),
    .test_mode (test_mode),
    .rst_pad_n (rst_n),
    .rst_out_n (rst_fe_n)
  );

  reset_sync u_reset_dp (
    .clk       (clk),
    .rst_in_n  (dp_reset_in_n),
    .test_mode (test_mode),
    .rst_pad_n (rst_n),
    .rst_out_n (rst_dp_n)
  );

  reset_sync u_reset_adc (
    .clk       (adc_clk),
    .rst_in_n  (fe_reset_in_n),
    .test_mode (test_mode),
    .rst_pad_n (rst_n),
    .rst_out_n (rst_adc_n)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_pad_n (rst_n),
    .rst_out_n (rst_ring_n)
  );

  // ==========================================================================
  // Register ring and MBIST
  // ==========================================================================

  reg_ring u_reg_ring (
    .ring_clk        (ring_clk),
    .rst_ring_n      (rst_ring_n),
    .ring_sel        (ring_sel),
    .ring_di         (ring_di),
    .ring_do         (ring_do),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .cfg_tap_count   (cfg_tap_count),
    .cfg_loading     (cfg_loading),
    .cfg_range_start (cfg_range_start),
    .dp_reset        (dp_reset),
    .mbist_run       (mbist_run),
    .mbist_select    (mbist_select),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .drop_count      (drop_count),
    .solve_cycles    (solve_cycles),
    .sweep_cycles    (sweep_cycles)
  );

  mbist u_mbist (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .mbist_run    (mbist_run),
    .mbist_select (mbist_select),
    .mbist_active (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail),
    .mbist_fail   (mbist_fail),
    .done         (mbist_done)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  adc_capture u_adc_capture (
    .adc_clk  (adc_clk),
    .rst_n    (rst_adc_n),
    .adc_data (adc_data),
    .trig     (trig),
    .wr_valid (adc_wr_valid),
    .wr_data  (adc_wr_data)
  );

  cdc_fifo u_cdc_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (rst_adc_n),
    .wr_valid (adc_wr_valid),
    .wr_data  (adc_wr_data),
    .rd_clk   (clk),
    .rd_rst_n (rst_fe_n),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data)
  );

  ddc u_ddc (
    .clk          (clk),
    .rst_n        (rst_fe_n),
    .in_valid     (fifo_rd_valid),
    .in_sample    (fifo_rd_data[13:0]),
    .in_mark      (fifo_rd_data[14]),
    .capture_busy (capture_busy),
    .ddc_valid    (ddc_valid),
    .ddc_i        (ddc_i),
    .ddc_q        (ddc_q),
    .ddc_mark     (ddc_mark)
  );

  burst_capture u_burst_capture (
    .clk               (clk),
    .rst_dp_n          (rst_dp_n),
    .rst_fe_n          (rst_fe_n),
    .ddc_valid         (ddc_valid),
    .ddc_i             (ddc_i),
    .ddc_q             (ddc_q),
    .ddc_mark          (ddc_mark),
    .cfg_tap_count     (cfg_tap_count),
    .cfg_loading       (cfg_loading),
    .cfg_range_start   (cfg_range_start),
    .solver_busy       (solver_busy),
    .solve_done        (solve_done),
    .solve_exp         (solve_exp),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .capture_busy      (capture_busy),
    .replica_wr_en     (replica_wr_en),
    .replica_wr_addr   (replica_wr_addr),
    .replica_wr_i      (replica_wr_i),
    .replica_wr_q      (replica_wr_q),
    .solve_start       (solve_start),
    .solve_tap_count   (solve_tap_count),
    .solve_loading     (solve_loading),
    .solve_buffer      (solve_buffer),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_set       (bank_wr_set),
    .bank_wr_bank      (bank_wr_bank),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .sweep_ready       (sweep_ready),
    .sweep_set         (sweep_set),
    .sweep_tap_count   (sweep_tap_count),
    .sweep_tap_exp     (sweep_tap_exp),
    .sweep_range_start (sweep_range_start),
    .drop_count        (drop_count)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  solver u_solver (
    .clk             (clk),
    .rst_n           (rst_dp_n),
    .test_mode       (test_mode),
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

  // ==========================================================================
  // Lanes, magnitude and video
  // ==========================================================================

  conv_array #(
    .LANES (LANES)
  ) u_conv_array (
    .clk                (clk),
    .rst_n              (rst_dp_n),
    .test_mode          (test_mode),
    .sweep_ready        (sweep_ready),
    .sweep_set          (sweep_set),
    .sweep_tap_count    (sweep_tap_count),
    .sweep_tap_exp      (sweep_tap_exp),
    .video_idle         (video_idle),
    .sweep_last_written (sweep_last_written),
    .bank_a_dout0       (bank_dout[31:0]),
    .bank_a_dout1       (bank_dout[63:32]),
    .bank_a_dout2       (bank_dout[95:64]),
    .bank_a_dout3       (bank_dout[127:96]),
    .bank_b_dout0       (bank_dout[159:128]),
    .bank_b_dout1       (bank_dout[191:160]),
    .bank_b_dout2       (bank_dout[223:192]),
    .bank_b_dout3       (bank_dout[255:224]),
    .taps0_dout         (taps0_dout),
    .taps1_dout         (taps1_dout),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .sweep_cycles       (sweep_cycles),
    .bank_rd_en         (bank_rd_en),
    .bank_rd_set        (bank_rd_set),
    .bank_rd_addr0      (bank_rd_addr0),
    .bank_rd_addr1      (bank_rd_addr1),
    .bank_rd_addr2      (bank_rd_addr2),
    .bank_rd_addr3      (bank_rd_addr3),
    .tap_rd_en          (tap_rd_en),
    .tap_rd_buf         (tap_rd_buf),
    .tap_rd_addr        (tap_rd_addr),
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
    .rst_n              (rst_dp_n),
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

  video_out u_video_out (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .test_mode    (test_mode),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .vid_clk      (vid_clk),
    .vid_valid    (vid_valid),
    .vid_data     (vid_data),
    .video_idle   (video_idle),
    .fifo_full    (video_fifo_full)
  );

  // ==========================================================================
  // SRAM port selection
  // ==========================================================================

  wire [35:0] bank_rd_addr = {bank_rd_addr3, bank_rd_addr2, bank_rd_addr1, bank_rd_addr0};

  // Capture writes one bank of a set while the lanes read all four banks of
  // the other set, so a write and a read never meet on one macro.
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bank_port
      localparam integer SET  = index / 4;
      localparam integer BANK = index % 4;

      wire write_hit = bank_wr_en && (bank_wr_set == SET[0]) && (bank_wr_bank == BANK[1:0]);
      wire read_hit  = bank_rd_en && (bank_rd_set == SET[0]);

      assign bank_men[index]            = write_hit | read_hit;
      assign bank_wen[index]            = write_hit;
      assign bank_ren[index]            = read_hit;
      assign bank_addr[index*9 +: 9]    = write_hit ? bank_wr_addr : bank_rd_addr[BANK*9 +: 9];

      always @(posedge clk) begin
        if (rst_dp_n)
          assert (!(write_hit && read_hit))
            else $error("amf_core: bank %0d written and read in one cycle", index);
      end
    end

    for (index = 0; index < 2; index = index + 1) begin : g_taps_port
      localparam integer BUFFER = index;

      wire write_hit = tap_wr_en && (tap_wr_buf == BUFFER[0]);
      wire read_hit  = tap_rd_en && (tap_rd_buf == BUFFER[0]);

      assign taps_men[index]            = write_hit | read_hit;
      assign taps_wen[index]            = write_hit;
      assign taps_ren[index]            = read_hit;
      assign taps_addr[index*6 +: 6]    = write_hit ? tap_wr_addr : tap_rd_addr;

      always @(posedge clk) begin
        if (rst_dp_n)
          assert (!(write_hit && read_hit))
            else $error("amf_core: tap buffer %0d written and read in one cycle", index);
      end
    end
  endgenerate

  assign taps_din = {32'd0, tap_wr_data};

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  sram_512x32 u_bank_a0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[0]),
    .wen          (bank_wen[0]),
    .ren          (bank_ren[0]),
    .addr         (bank_addr[8:0]),
    .din          (bank_wr_data),
    .dout         (bank_dout[31:0]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[0])
  );

  sram_512x32 u_bank_a1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[1]),
    .wen          (bank_wen[1]),
    .ren          (bank_ren[1]),
    .addr         (bank_addr[17:9]),
    .din          (bank_wr_data),
    .dout         (bank_dout[63:32]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[1]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[1])
  );

  sram_512x32 u_bank_a2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[2]),
    .wen          (bank_wen[2]),
    .ren          (bank_ren[2]),
    .addr         (bank_addr[26:18]),
    .din          (bank_wr_data),
    .dout         (bank_dout[95:64]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[2]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[2])
  );

  sram_512x32 u_bank_a3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[3]),
    .wen          (bank_wen[3]),
    .ren          (bank_ren[3]),
    .addr         (bank_addr[35:27]),
    .din          (bank_wr_data),
    .dout         (bank_dout[127:96]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[3]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[3])
  );

  sram_512x32 u_bank_b0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[4]),
    .wen          (bank_wen[4]),
    .ren          (bank_ren[4]),
    .addr         (bank_addr[44:36]),
    .din          (bank_wr_data),
    .dout         (bank_dout[159:128]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[4]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[4])
  );

  sram_512x32 u_bank_b1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[5]),
    .wen          (bank_wen[5]),
    .ren          (bank_ren[5]),
    .addr         (bank_addr[53:45]),
    .din          (bank_wr_data),
    .dout         (bank_dout[191:160]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[5]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[5])
  );

  sram_512x32 u_bank_b2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[6]),
    .wen          (bank_wen[6]),
    .ren          (bank_ren[6]),
    .addr         (bank_addr[62:54]),
    .din          (bank_wr_data),
    .dout         (bank_dout[223:192]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[6]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[6])
  );

  sram_512x32 u_bank_b3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (bank_men[7]),
    .wen          (bank_wen[7]),
    .ren          (bank_ren[7]),
    .addr         (bank_addr[71:63]),
    .din          (bank_wr_data),
    .dout         (bank_dout[255:224]),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[7]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[7])
  );

  sram_64x64 u_taps0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (taps_men[0]),
    .wen          (taps_wen[0]),
    .ren          (taps_ren[0]),
    .addr         (taps_addr[5:0]),
    .din          (taps_din),
    .dout         (taps0_dout),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[8]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[8])
  );

  sram_64x64 u_taps1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (taps_men[1]),
    .wen          (taps_wen[1]),
    .ren          (taps_ren[1]),
    .addr         (taps_addr[11:6]),
    .din          (taps_din),
    .dout         (taps1_dout),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[9]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[9])
  );

  sram_256x64 u_vec0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (vec0_men),
    .wen          (vec0_wen),
    .ren          (vec0_ren),
    .addr         (vec0_addr),
    .din          (vec0_din),
    .dout         (vec0_dout),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[10]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[10])
  );

  sram_256x64 u_vec1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_core_n),
    .men          (vec1_men),
    .wen          (vec1_wen),
    .ren          (vec1_ren),
    .addr         (vec1_addr),
    .din          (vec1_din),
    .dout         (vec1_dout),
    .bist_active  (mbist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men[11]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (macro_fail[11])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // driven by the scan stitch after synthesis
  assign scan_out = 4'b0000;

endmodule
