// ----------------------------------------------------------------------------
// cdc_fifo.v  Eight-entry asynchronous FIFO with Gray pointers
// ----------------------------------------------------------------------------

module cdc_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_valid,
  input  wire [14:0] wr_data,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  output reg         rd_valid,
  output reg  [14:0] rd_data
);

  integer entry;

  reg  [14:0] storage_q [0:7];
  reg  [3:0]  wr_binary_q;
  reg  [3:0]  wr_gray_q;
  reg  [3:0]  rd_binary_q;
  reg  [3:0]  rd_gray_q;

  // ==========================================================================
  // Write side
  // ==========================================================================

  wire [3:0] rd_gray_synced;
  wire [3:0] wr_binary_next = wr_binary_q + 4'd1;
  wire       full = (wr_gray_q == {~rd_gray_synced[3:2], rd_gray_synced[1:0]});

  sync_2ff #(
    .WIDTH (4)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_synced)
  );

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        storage_q[entry] <= 15'd0;
      end
      wr_binary_q <= 4'd0;
      wr_gray_q   <= 4'd0;
    end else if (wr_valid && !full) begin
      storage_q[wr_binary_q[2:0]] <= wr_data;
      wr_binary_q                 <= wr_binary_next;
      wr_gray_q                   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // overflow check, full reads low during reset
  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_valid) begin
      assert (!full) else $error("cdc_fifo: write while full, sample dropped");
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  wire [3:0] wr_gray_synced;
  wire [3:0] rd_binary_next = rd_binary_q + 4'd1;
  wire       empty = (rd_gray_q == wr_gray_synced);

  sync_2ff #(
    .WIDTH (4)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_synced)
  );

  // Storage is read across the clock boundary.  An entry is written at least
  // two rd_clk edges before its pointer arrives here, so it is stable.
  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary_q <= 4'd0;
      rd_gray_q   <= 4'd0;
      rd_valid    <= 1'b0;
      rd_data     <= 15'd0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        rd_data     <= storage_q[rd_binary_q[2:0]];
        rd_binary_q <= rd_binary_next;
        rd_gray_q   <= rd_binary_next ^ (rd_binary_next >> 1);
      end
    end
  end

endmodule
