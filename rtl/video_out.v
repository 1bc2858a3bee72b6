// ----------------------------------------------------------------------------
// video_out.v  Video FIFO, forwarded clock and output registers
// ----------------------------------------------------------------------------

module video_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        fifo_wr_en,
  input  wire [15:0] fifo_wr_data,
  output reg         vid_clk,
  output reg         vid_valid,
  output reg  [15:0] vid_data,
  output reg         video_idle,
  output reg         fifo_full
);

  localparam [4:0] DEPTH      = 5'd16;
  localparam [6:0] QUIET_IDLE = 7'd64;

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  // vid_clk toggles on the falling edge, so every rising clk edge at which it
  // is high sits in the middle of its high phase. The output registers load
  // only on those edges, and their outputs change while vid_clk is high.
  // The divider leaves reset through two falling-edge stages of its own.
  // Released straight from rst_n it would have half a period of recovery from
  // a reset tree that spans the core, so the release is resynchronized instead.
  reg divider_stage1_q;
  reg divider_stage2_q;

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_stage1_q <= 1'b0;
      divider_stage2_q <= 1'b0;
    end else begin
      divider_stage1_q <= 1'b1;
      divider_stage2_q <= divider_stage1_q;
    end
  end

  wire divider_rst_n = test_mode ? rst_n : divider_stage2_q;

  always @(negedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      vid_clk <= 1'b0;
    end else begin
      vid_clk <= ~vid_clk;
    end
  end

  wire load = vid_clk;

  // ==========================================================================
  // FIFO pointers
  // ==========================================================================

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [4:0] fill;
  reg        fifo_empty;

  wire push = fifo_wr_en && !fifo_full;
  wire pop  = load && !fifo_empty;

  wire [4:0] fill_next = fill + {4'd0, push} - {4'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
      fifo_empty    <= 1'b1;
      fifo_full     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill       <= fill_next;
      fifo_empty <= (fill_next == 5'd0);
      fifo_full  <= (fill_next == DEPTH);
    end
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  // Every entry has its own clock gate, so the storage flops need no enable mux.
  wire [15:0] entry [0:15];

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      localparam [3:0] SLOT = index;

      wire       entry_clk;
      reg [15:0] entry_data;

      clock_gate u_entry_clock_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == SLOT)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_data <= 16'd0;
        end else begin
          entry_data <= fifo_wr_data;
        end
      end

      assign entry[index] = entry_data;
    end
  endgenerate

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid <= 1'b0;
      vid_data  <= 16'd0;
    end else if (load) begin
      vid_valid <= !fifo_empty;
      if (!fifo_empty) begin
        vid_data <= entry[read_pointer];
      end
    end
  end

  // ==========================================================================
  // Start gap
  // ==========================================================================

  // Counts load edges with nothing to send, so video_idle follows at least 64
  // vid_clk periods of vid_valid low and an empty FIFO.
  reg [6:0] quiet;

  wire [6:0] quiet_next = !load                 ? quiet :
                          !fifo_empty           ? 7'd0 :
                          (quiet == QUIET_IDLE) ? quiet :
                                                  quiet + 7'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet      <= 7'd0;
      video_idle <= 1'b0;
    end else begin
      quiet      <= quiet_next;
      video_idle <= (quiet_next == QUIET_IDLE) && (fill_next == 5'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && fifo_wr_en) begin
      assert (!fifo_full) else $error("video FIFO written while full");
    end
  end

endmodule
