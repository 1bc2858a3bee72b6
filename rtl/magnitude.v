// ----------------------------------------------------------------------------
// magnitude.v  Lane result magnitude and video scaling
// ----------------------------------------------------------------------------

module magnitude #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  lane_valid,
  input  wire                  lane_last,
  input  wire [LANES*36-1:0]   lane_i,
  input  wire [LANES*36-1:0]   lane_q,
  input  wire [2:0]            lane_count,
  input  wire [5:0]            lane_exp,
  output reg                   fifo_wr_en,
  output reg  [15:0]           fifo_wr_data,
  output reg                   sweep_last_written
);

  // ==========================================================================
  // Scale controls
  // ==========================================================================

  // A right shift beyond 37 clears every 36-bit magnitude, so it is capped there.
  wire [5:0] shift_right_next = (lane_exp > 6'd52) ? 6'd37 :
                                (lane_exp > 6'd15) ? lane_exp - 6'd15 :
                                                     6'd0;

  reg [5:0]  shift_right;
  reg [3:0]  shift_left;
  reg [36:0] round_bit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_right <= 6'd0;
      shift_left  <= 4'd0;
      round_bit   <= 37'd0;
    end else begin
      shift_right <= shift_right_next;
      shift_left  <= (lane_exp < 6'd15) ? 4'd15 - lane_exp[3:0] : 4'd0;
      round_bit   <= (shift_right_next == 6'd0) ? 37'd0 : 37'd1 << (shift_right_next - 6'd1);
    end
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // lane_i, lane_q, lane_count and lane_last hold until the next lane_valid,
  // which comes at least 2 * LANES cycles later, so they are read in place.
  reg  [1:0] select;

  wire       select_active = lane_valid || (select != 2'd0);
  wire [2:0] select_count  = {1'b0, select} + 3'd1;
  wire       select_final  = (select_count == lane_count);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 2'd0;
    end else if (select_active) begin
      select <= select_final ? 2'd0 : select + 2'd1;
    end
  end

  // ==========================================================================
  // Absolute values
  // ==========================================================================

  reg               word_valid;
  reg               word_last;
  reg signed [35:0] word_i;
  reg signed [35:0] word_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      word_i     <= 36'sd0;
      word_q     <= 36'sd0;
    end else begin
      word_valid <= select_active;
      word_last  <= select_active && select_final && lane_last;
      if (select_active) begin
        word_i <= lane_i[select * 36 +: 36];
        word_q <= lane_q[select * 36 +: 36];
      end
    end
  end

  reg        abs_valid;
  reg        abs_last;
  reg [35:0] abs_i;
  reg [35:0] abs_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_last  <= 1'b0;
      abs_i     <= 36'd0;
      abs_q     <= 36'd0;
    end else begin
      abs_valid <= word_valid;
      abs_last  <= word_last;
      abs_i     <= word_i[35] ? 36'd0 - word_i : word_i;
      abs_q     <= word_q[35] ? 36'd0 - word_q : word_q;
    end
  end

  // ==========================================================================
  // Max plus half-min estimate
  // ==========================================================================

  reg        order_valid;
  reg        order_last;
  reg [35:0] larger;
  reg [35:0] smaller;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_last  <= 1'b0;
      larger      <= 36'd0;
      smaller     <= 36'd0;
    end else begin
      order_valid <= abs_valid;
      order_last  <= abs_last;
      if (abs_i >= abs_q) begin
        larger  <= abs_i;
        smaller <= abs_q;
      end else begin
        larger  <= abs_q;
        smaller <= abs_i;
      end
    end
  end

  // The sum stays below 1.375 * 2^35, so 36 bits hold it exactly.
  wire [35:0] larger_eighth = larger >> 3;
  wire [35:0] smaller_half  = smaller >> 1;
  wire [35:0] estimate      = larger - larger_eighth + smaller_half;

  reg        estimate_valid;
  reg        estimate_last;
  reg [35:0] estimate_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_last  <= 1'b0;
      estimate_word  <= 36'd0;
    end else begin
      estimate_valid <= order_valid;
      estimate_last  <= order_last;
      estimate_word  <= (smaller_half >= larger_eighth) ? estimate : larger;
    end
  end

  // ==========================================================================
  // Video scaling
  // ==========================================================================

  reg        round_valid;
  reg        round_last;
  reg [36:0] rounded;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_last  <= 1'b0;
      rounded     <= 37'd0;
    end else begin
      round_valid <= estimate_valid;
      round_last  <= estimate_last;
      rounded     <= {1'b0, estimate_word} + round_bit;
    end
  end

  reg        shift_valid;
  reg        shift_last;
  reg [36:0] shifted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_last  <= 1'b0;
      shifted     <= 37'd0;
    end else begin
      shift_valid <= round_valid;
      shift_last  <= round_last;
      shifted     <= rounded >> shift_right;
    end
  end

  wire [51:0] widened   = {15'd0, shifted} << shift_left;
  wire        saturated = |widened[51:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en         <= 1'b0;
      fifo_wr_data       <= 16'd0;
      sweep_last_written <= 1'b0;
    end else begin
      fifo_wr_en         <= shift_valid;
      sweep_last_written <= shift_valid && shift_last;
      if (shift_valid) begin
        fifo_wr_data <= saturated ? 16'hffff : widened[15:0];
      end
    end
  end

endmodule
