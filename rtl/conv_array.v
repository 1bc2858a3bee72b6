// ----------------------------------------------------------------------------
// conv_array.v  Sweep control, bank reads and convolution lanes
// ----------------------------------------------------------------------------

module conv_array #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_mode,

  // sweep record and handshake
  input  wire                  sweep_ready,
  input  wire                  sweep_set,
  input  wire [6:0]            sweep_tap_count,
  input  wire [5:0]            sweep_tap_exp,
  input  wire                  video_idle,
  input  wire                  sweep_last_written,
  output reg                   sweep_start,
  output reg                   sweep_done,
  output reg  [16:0]           sweep_cycles,

  // sweep bank reads
  output reg                   bank_rd_en,
  output reg                   bank_rd_set,
  output reg  [8:0]            bank_rd_addr0,
  output reg  [8:0]            bank_rd_addr1,
  output reg  [8:0]            bank_rd_addr2,
  output reg  [8:0]            bank_rd_addr3,
  input  wire [31:0]           bank_a_dout0,
  input  wire [31:0]           bank_a_dout1,
  input  wire [31:0]           bank_a_dout2,
  input  wire [31:0]           bank_a_dout3,
  input  wire [31:0]           bank_b_dout0,
  input  wire [31:0]           bank_b_dout1,
  input  wire [31:0]           bank_b_dout2,
  input  wire [31:0]           bank_b_dout3,

  // tap reads
  output reg                   tap_rd_en,
  output reg                   tap_rd_buf,
  output reg  [5:0]            tap_rd_addr,
  input  wire [63:0]           taps0_dout,
  input  wire [63:0]           taps1_dout,

  // lane results
  output reg                   lane_valid,
  output reg                   lane_last,
  output wire [LANES*36-1:0]   lane_i,
  output wire [LANES*36-1:0]   lane_q,
  output reg  [2:0]            lane_count,
  output reg  [5:0]            lane_exp
);

  localparam integer BINS       = 2048;
  localparam integer GROUPS     = (BINS + LANES - 1) / LANES;
  localparam integer LAST_START = (GROUPS - 1) * LANES;
  localparam integer LAST_SIZE  = BINS - LAST_START;
  localparam integer PERIOD_MIN = 2 * LANES;

  localparam [11:0] LAST_BASE   = LAST_START[11:0];
  localparam [2:0]  LAST_KEPT   = LAST_SIZE[2:0];
  localparam [2:0]  GROUP_SIZE  = LANES[2:0];
  localparam [11:0] GROUP_STEP  = LANES[11:0];
  localparam [6:0]  MIN_PERIOD  = PERIOD_MIN[6:0];
  localparam [16:0] COUNT_MAX   = 17'h1ffff;

  // ==========================================================================
  // Sweep control
  // ==========================================================================

  reg        sweep_active;
  reg        issuing;
  reg [6:0]  tap_last;
  reg [6:0]  period_last;
  reg [6:0]  phase;
  reg [11:0] group_base;
  reg [11:0] sample_base;
  reg [16:0] cycle_count;

  wire start = sweep_ready && video_idle && !sweep_active;

  // tap count from the record, clamped again to avoid a sweep that never ends
  wire [6:0] tap_count = (sweep_tap_count < 7'd4)  ? 7'd4 :
                         (sweep_tap_count > 7'd64) ? 7'd64 :
                                                     sweep_tap_count;
  wire [6:0] period    = (tap_count > MIN_PERIOD) ? tap_count : MIN_PERIOD;

  wire issue       = issuing && (phase <= tap_last);
  wire issue_first = (phase == 7'd0);
  wire issue_last  = (phase == tap_last);
  wire group_last  = (group_base == LAST_BASE);
  wire period_end  = (phase == period_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_start  <= 1'b0;
      sweep_done   <= 1'b0;
      sweep_cycles <= 17'd0;
      cycle_count  <= 17'd0;
      bank_rd_set  <= 1'b0;
      tap_rd_buf   <= 1'b0;
      tap_last     <= 7'd0;
      period_last  <= 7'd0;
      lane_exp     <= 6'd0;
    end else begin
      sweep_start <= start;
      sweep_done  <= 1'b0;

      if (start) begin
        sweep_active <= 1'b1;
        cycle_count  <= 17'd0;
        bank_rd_set  <= sweep_set;
        tap_rd_buf   <= sweep_set;
        tap_last     <= tap_count - 7'd1;
        period_last  <= period - 7'd1;
        lane_exp     <= sweep_tap_exp;
      end else if (sweep_active) begin
        if (cycle_count != COUNT_MAX) begin
          cycle_count <= cycle_count + 17'd1;
        end
        if (sweep_last_written) begin
          sweep_active <= 1'b0;
          sweep_done   <= 1'b1;
          sweep_cycles <= cycle_count;
        end
      end
    end
  end

  // group pacing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      phase       <= 7'd0;
      group_base  <= 12'd0;
      sample_base <= 12'd0;
    end else if (start) begin
      issuing     <= 1'b1;
      phase       <= 7'd0;
      group_base  <= 12'd0;
      sample_base <= 12'd0;
    end else if (issuing) begin
      if (issue_last && group_last) begin
        issuing <= 1'b0;
      end
      if (period_end) begin
        phase       <= 7'd0;
        group_base  <= group_base + GROUP_STEP;
        sample_base <= group_base + GROUP_STEP;
      end else begin
        phase       <= phase + 7'd1;
        sample_base <= sample_base + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Bank and tap read addresses
  // ==========================================================================

  // Bank j holds bins with b mod 4 = j at word b >> 2. The four lanes need
  // samples sample_base .. sample_base + 3, so banks below the rotation read
  // the next word.
  wire [9:0] word       = sample_base[11:2];
  wire [1:0] rotation   = sample_base[1:0];
  wire [9:0] word_bank0 = word + {9'd0, rotation > 2'd0};
  wire [9:0] word_bank1 = word + {9'd0, rotation > 2'd1};
  wire [9:0] word_bank2 = word + {9'd0, rotation > 2'd2};
  wire [9:0] word_bank3 = word;

  reg       read_first;
  reg       read_last;
  reg       read_group_last;
  reg [1:0] read_rotation;
  reg [3:0] read_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en      <= 1'b0;
      bank_rd_addr0   <= 9'd0;
      bank_rd_addr1   <= 9'd0;
      bank_rd_addr2   <= 9'd0;
      bank_rd_addr3   <= 9'd0;
      tap_rd_en       <= 1'b0;
      tap_rd_addr     <= 6'd0;
      read_first      <= 1'b0;
      read_last       <= 1'b0;
      read_group_last <= 1'b0;
      read_rotation   <= 2'd0;
      read_zero       <= 4'd0;
    end else begin
      bank_rd_en <= issue;
      tap_rd_en  <= issue;
      if (issue) begin
        bank_rd_addr0   <= word_bank0[8:0];
        bank_rd_addr1   <= word_bank1[8:0];
        bank_rd_addr2   <= word_bank2[8:0];
        bank_rd_addr3   <= word_bank3[8:0];
        tap_rd_addr     <= phase[5:0];
        read_first      <= issue_first;
        read_last       <= issue_last;
        read_group_last <= group_last;
        read_rotation   <= rotation;
        read_zero       <= {word_bank3[9], word_bank2[9], word_bank1[9], word_bank0[9]};
      end
    end
  end

  // ==========================================================================
  // Tags across the memory read
  // ==========================================================================

  reg       access_valid;
  reg       access_first;
  reg       access_last;
  reg       access_group_last;
  reg [1:0] access_rotation;
  reg [3:0] access_zero;

  reg       data_valid;
  reg       data_first;
  reg       data_last;
  reg       data_group_last;
  reg [1:0] data_rotation;
  reg [3:0] data_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid      <= 1'b0;
      access_first      <= 1'b0;
      access_last       <= 1'b0;
      access_group_last <= 1'b0;
      access_rotation   <= 2'd0;
      access_zero       <= 4'd0;
      data_valid        <= 1'b0;
      data_first        <= 1'b0;
      data_last         <= 1'b0;
      data_group_last   <= 1'b0;
      data_rotation     <= 2'd0;
      data_zero         <= 4'd0;
    end else begin
      access_valid      <= bank_rd_en;
      access_first      <= read_first;
      access_last       <= read_last;
      access_group_last <= read_group_last;
      access_rotation   <= read_rotation;
      access_zero       <= read_zero;
      data_valid        <= access_valid;
      data_first        <= access_first;
      data_last         <= access_last;
      data_group_last   <= access_group_last;
      data_rotation     <= access_rotation;
      data_zero         <= access_zero;
    end
  end

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  wire lane_clk;

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (sweep_active),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Set select, zero padding and rotation
  // ==========================================================================

  wire [23:0] bank_word [0:3];

  assign bank_word[0] = data_zero[0] ? 24'd0 : (bank_rd_set ? {bank_b_dout0[27:16], bank_b_dout0[11:0]} : {bank_a_dout0[27:16], bank_a_dout0[11:0]});
  assign bank_word[1] = data_zero[1] ? 24'd0 : (bank_rd_set ? {bank_b_dout1[27:16], bank_b_dout1[11:0]} : {bank_a_dout1[27:16], bank_a_dout1[11:0]});
  assign bank_word[2] = data_zero[2] ? 24'd0 : (bank_rd_set ? {bank_b_dout2[27:16], bank_b_dout2[11:0]} : {bank_a_dout2[27:16], bank_a_dout2[11:0]});
  assign bank_word[3] = data_zero[3] ? 24'd0 : (bank_rd_set ? {bank_b_dout3[27:16], bank_b_dout3[11:0]} : {bank_a_dout3[27:16], bank_a_dout3[11:0]});

  wire [31:0] tap_word = tap_rd_buf ? taps1_dout[31:0] : taps0_dout[31:0];

  // tap broadcast
  reg        in_valid;
  reg        in_first;
  reg        in_last;
  reg [15:0] tap_i;
  reg [15:0] tap_q;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      tap_i    <= 16'd0;
      tap_q    <= 16'd0;
    end else begin
      in_valid <= data_valid;
      in_first <= data_first;
      in_last  <= data_last;
      if (data_valid) begin
        tap_i <= tap_word[15:0];
        tap_q <= tap_word[31:16];
      end
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam [1:0] OFFSET = lane;

      wire [1:0]  bank_index = data_rotation + OFFSET;
      wire [23:0] lane_word  = bank_word[bank_index];

      reg [11:0] sample_i;
      reg [11:0] sample_q;

      always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          sample_i <= 12'd0;
          sample_q <= 12'd0;
        end else if (data_valid) begin
          sample_i <= lane_word[11:0];
          sample_q <= lane_word[23:12];
        end
      end

      conv_lane u_lane (
        .clk      (lane_clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_first (in_first),
        .in_last  (in_last),
        .sample_i (sample_i),
        .sample_q (sample_q),
        .tap_i    (tap_i),
        .tap_q    (tap_q),
        .result_i (lane_i[lane*36 +: 36]),
        .result_q (lane_q[lane*36 +: 36])
      );
    end
  endgenerate

  // ==========================================================================
  // Group results
  // ==========================================================================

  // These tags run on the free clock beside the lanes, so lane_valid stays a
  // pulse after the lane clock stops.
  reg [2:0] done_pipe;
  reg [2:0] group_last_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe       <= 3'd0;
      group_last_pipe <= 3'd0;
      lane_valid      <= 1'b0;
      lane_last       <= 1'b0;
      lane_count      <= 3'd0;
    end else begin
      done_pipe       <= {done_pipe[1:0], data_valid && data_last};
      group_last_pipe <= {group_last_pipe[1:0], data_group_last};
      lane_valid      <= done_pipe[2];
      if (done_pipe[2]) begin
        lane_last  <= group_last_pipe[2];
        lane_count <= group_last_pipe[2] ? LAST_KEPT : GROUP_SIZE;
      end
    end
  end

  // unused bits of the memory words
  wire unused_bits = &{1'b0,
                       bank_a_dout0[31:28], bank_a_dout0[15:12],
                       bank_a_dout1[31:28], bank_a_dout1[15:12],
                       bank_a_dout2[31:28], bank_a_dout2[15:12],
                       bank_a_dout3[31:28], bank_a_dout3[15:12],
                       bank_b_dout0[31:28], bank_b_dout0[15:12],
                       bank_b_dout1[31:28], bank_b_dout1[15:12],
                       bank_b_dout2[31:28], bank_b_dout2[15:12],
                       bank_b_dout3[31:28], bank_b_dout3[15:12],
                       taps0_dout[63:32], taps1_dout[63:32]};

endmodule
