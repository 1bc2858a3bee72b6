// ----------------------------------------------------------------------------
// ddc.v  fs/4 mixer and half-band decimator to 12-bit I/Q
// ----------------------------------------------------------------------------

module ddc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [13:0] in_sample,
  input  wire        in_mark,
  input  wire        capture_busy,
  output reg         ddc_valid,
  output reg  [11:0] ddc_i,
  output reg  [11:0] ddc_q,
  output reg         ddc_mark
);

  localparam TAPS   = 23;
  localparam CENTRE = 11;
  localparam PAIRS  = 6;

  genvar position;
  genvar pair;

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Position 0 holds the newest sample.  The mark bits only need to reach the
  // centre, where the output decision is taken.
  reg  [TAPS*14-1:0] window_q;
  reg  [CENTRE:0]    window_mark_q;
  reg                window_valid_q;
  wire signed [13:0] window_sample [0:TAPS-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q       <= {TAPS*14{1'b0}};
      window_mark_q  <= {(CENTRE+1){1'b0}};
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= in_valid;
      if (in_valid) begin
        window_q      <= {window_q[(TAPS-1)*14-1:0], in_sample};
        window_mark_q <= {window_mark_q[CENTRE-1:0], in_mark};
      end
    end
  end

  generate
    for (position = 0; position < TAPS; position = position + 1) begin : g_window
      assign window_sample[position] = window_q[position*14 +: 14];
    end
  endgenerate

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // stages: difference, product, sum, round, saturate
  reg [4:0] stage_valid_q;
  reg [4:0] stage_mark_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 5'd0;
      stage_mark_q  <= 5'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], window_valid_q};
      stage_mark_q  <= {stage_mark_q[3:0], window_valid_q & window_mark_q[CENTRE]};
    end
  end

  // ==========================================================================
  // Symmetric pre-add
  // ==========================================================================

  // The mixer leaves the centre sample on I and the odd neighbours on Q.  With
  // the mixer signs folded in, every Q pair is older minus newer sample.
  reg signed [14:0] difference_q [0:PAIRS-1];
  reg signed [13:0] centre_q;

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_difference
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          difference_q[pair] <= 15'sd0;
        end else if (window_valid_q) begin
          difference_q[pair] <= window_sample[CENTRE+2*pair+1] - window_sample[CENTRE-2*pair-1];
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_q <= 14'sd0;
    end else if (window_valid_q) begin
      centre_q <= window_sample[CENTRE];
    end
  end

  // ==========================================================================
  // Constant products
  // ==========================================================================

  wire signed [26:0] difference_wide [0:PAIRS-1];
  wire signed [26:0] centre_wide = {{13{centre_q[13]}}, centre_q};

  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_wide
      assign difference_wide[pair] = {{12{difference_q[pair][14]}}, difference_q[pair]};
    end
  endgenerate

  reg signed [26:0] product_q [0:PAIRS-1];
  reg signed [26:0] centre_product_q;

  // coefficients 4063, 2546, 747, 344, 161, 66, 21 in units of 2^-14
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q[0]     <= 27'sd0;
      product_q[1]     <= 27'sd0;
      product_q[2]     <= 27'sd0;
      product_q[3]     <= 27'sd0;
      product_q[4]     <= 27'sd0;
      product_q[5]     <= 27'sd0;
      centre_product_q <= 27'sd0;
    end else if (stage_valid_q[0]) begin
      product_q[0]     <= (difference_wide[0] <<< 11) + (difference_wide[0] <<< 9) - (difference_wide[0] <<< 4) + (difference_wide[0] <<< 1);
      product_q[1]     <= (difference_wide[1] <<< 9) + (difference_wide[1] <<< 8) - (difference_wide[1] <<< 4) - (difference_wide[1] <<< 2) - difference_wide[1];
      product_q[2]     <= (difference_wide[2] <<< 8) + (difference_wide[2] <<< 6) + (difference_wide[2] <<< 4) + (difference_wide[2] <<< 3);
      product_q[3]     <= (difference_wide[3] <<< 7) + (difference_wide[3] <<< 5) + difference_wide[3];
      product_q[4]     <= (difference_wide[4] <<< 6) + (difference_wide[4] <<< 1);
      product_q[5]     <= (difference_wide[5] <<< 4) + (difference_wide[5] <<< 2) + difference_wide[5];
      centre_product_q <= (centre_wide <<< 12) - (centre_wide <<< 5) - centre_wide;
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  reg signed [26:0] sum_i_q;
  reg signed [26:0] sum_q_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= 27'sd0;
      sum_q_q <= 27'sd0;
    end else if (stage_valid_q[1]) begin
      sum_i_q <= centre_product_q;
      sum_q_q <= product_q[0] + product_q[1] + product_q[2] + product_q[3] + product_q[4] + product_q[5];
    end
  end

  // ==========================================================================
  // Convergent rounding
  // ==========================================================================

  wire round_up_i = sum_i_q[13] & (sum_i_q[14] | (|sum_i_q[12:0]));
  wire round_up_q = sum_q_q[13] & (sum_q_q[14] | (|sum_q_q[12:0]));

  reg signed [12:0] rounded_i_q;
  reg signed [12:0] rounded_q_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i_q <= 13'sd0;
      rounded_q_q <= 13'sd0;
    end else if (stage_valid_q[2]) begin
      rounded_i_q <= sum_i_q[26:14] + {12'd0, round_up_i};
      rounded_q_q <= sum_q_q[26:14] + {12'd0, round_up_q};
    end
  end

  // ==========================================================================
  // Saturation of both signs
  // ==========================================================================

  // Both signs are formed ahead of the decision, so the last stage is a plain
  // select and capture_busy reaches the output register through one mux.
  wire signed [13:0] negated_i = -{rounded_i_q[12], rounded_i_q};
  wire signed [13:0] negated_q = -{rounded_q_q[12], rounded_q_q};

  reg [11:0] positive_i_q;
  reg [11:0] positive_q_q;
  reg [11:0] negative_i_q;
  reg [11:0] negative_q_q;

  function [11:0] saturate;
    input signed [13:0] value;
    begin
      if (value > 14'sd2047) begin
        saturate = 12'h7ff;
      end else if (value < -14'sd2048) begin
        saturate = 12'h800;
      end else begin
        saturate = value[11:0];
      end
    end
  endfunction

  wire [11:0] positive_i = saturate({rounded_i_q[12], rounded_i_q});
  wire [11:0] positive_q = saturate({rounded_q_q[12], rounded_q_q});
  wire [11:0] negative_i = saturate(negated_i);
  wire [11:0] negative_q = saturate(negated_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positive_i_q <= 12'd0;
      positive_q_q <= 12'd0;
      negative_i_q <= 12'd0;
      negative_q_q <= 12'd0;
    end else if (stage_valid_q[3]) begin
      positive_i_q <= positive_i;
      positive_q_q <= positive_q;
      negative_i_q <= negative_i;
      negative_q_q <= negative_q;
    end
  end

  // ==========================================================================
  // Decimation and rotation
  // ==========================================================================

  // A mark restarts the phase only while capture is idle.  Otherwise it is
  // flagged on the next output, and burst_capture drops that trigger.
  wire centre_valid = stage_valid_q[4];
  wire centre_mark  = stage_mark_q[4];
  wire restart      = centre_valid & centre_mark & ~capture_busy;

  reg skip_q;
  reg negate_q;
  reg pending_mark_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_q         <= 1'b0;
      negate_q       <= 1'b0;
      pending_mark_q <= 1'b0;
      ddc_valid      <= 1'b0;
      ddc_mark       <= 1'b0;
      ddc_i          <= 12'd0;
      ddc_q          <= 12'd0;
    end else begin
      ddc_valid <= 1'b0;
      ddc_mark  <= 1'b0;
      if (restart) begin
        ddc_valid      <= 1'b1;
        ddc_mark       <= 1'b1;
        ddc_i          <= positive_i_q;
        ddc_q          <= positive_q_q;
        skip_q         <= 1'b1;
        negate_q       <= 1'b1;
        pending_mark_q <= 1'b0;
      end else if (centre_valid && !skip_q) begin
        ddc_valid      <= 1'b1;
        ddc_mark       <= centre_mark | pending_mark_q;
        ddc_i          <= negate_q ? negative_i_q : positive_i_q;
        ddc_q          <= negate_q ? negative_q_q : positive_q_q;
        skip_q         <= 1'b1;
        negate_q       <= ~negate_q;
        pending_mark_q <= 1'b0;
      end else if (centre_valid) begin
        skip_q         <= 1'b0;
        pending_mark_q <= pending_mark_q | centre_mark;
      end
    end
  end

endmodule
