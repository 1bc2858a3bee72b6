// ----------------------------------------------------------------------------
// conv_lane.v  Complex multiply-accumulate lane
// ----------------------------------------------------------------------------

module conv_lane (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               in_valid,
  input  wire               in_first,
  input  wire               in_last,
  input  wire signed [11:0] sample_i,
  input  wire signed [11:0] sample_q,
  input  wire signed [15:0] tap_i,
  input  wire signed [15:0] tap_q,
  output reg  signed [35:0] result_i,
  output reg  signed [35:0] result_q
);

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // The sample is split into a signed upper and an unsigned lower 6-bit half,
  // so each 12x16 product becomes two 6x16 products and the multiplier takes
  // two stages.
  wire signed [21:0] sample_i_high = {{16{sample_i[11]}}, sample_i[11:6]};
  wire signed [21:0] sample_i_low  = {16'd0, sample_i[5:0]};
  wire signed [21:0] sample_q_high = {{16{sample_q[11]}}, sample_q[11:6]};
  wire signed [21:0] sample_q_low  = {16'd0, sample_q[5:0]};
  wire signed [21:0] tap_i_wide    = {{6{tap_i[15]}}, tap_i};
  wire signed [21:0] tap_q_wide    = {{6{tap_q[15]}}, tap_q};

  reg        m1_valid;
  reg        m1_first;
  reg        m1_last;
  reg signed [21:0] m1_ih_ti;
  reg signed [21:0] m1_il_ti;
  reg signed [21:0] m1_qh_tq;
  reg signed [21:0] m1_ql_tq;
  reg signed [21:0] m1_ih_tq;
  reg signed [21:0] m1_il_tq;
  reg signed [21:0] m1_qh_ti;
  reg signed [21:0] m1_ql_ti;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m1_last  <= 1'b0;
      m1_ih_ti <= 22'sd0;
      m1_il_ti <= 22'sd0;
      m1_qh_tq <= 22'sd0;
      m1_ql_tq <= 22'sd0;
      m1_ih_tq <= 22'sd0;
      m1_il_tq <= 22'sd0;
      m1_qh_ti <= 22'sd0;
      m1_ql_ti <= 22'sd0;
    end else begin
      m1_valid <= in_valid;
      m1_first <= in_first;
      m1_last  <= in_last;
      m1_ih_ti <= sample_i_high * tap_i_wide;
      m1_il_ti <= sample_i_low * tap_i_wide;
      m1_qh_tq <= sample_q_high * tap_q_wide;
      m1_ql_tq <= sample_q_low * tap_q_wide;
      m1_ih_tq <= sample_i_high * tap_q_wide;
      m1_il_tq <= sample_i_low * tap_q_wide;
      m1_qh_ti <= sample_q_high * tap_i_wide;
      m1_ql_ti <= sample_q_low * tap_i_wide;
    end
  end

  // ==========================================================================
  // Stage 2: complex product
  // ==========================================================================

  wire signed [22:0] high_i = {m1_ih_ti[21], m1_ih_ti} - {m1_qh_tq[21], m1_qh_tq};
  wire signed [22:0] high_q = {m1_ih_tq[21], m1_ih_tq} + {m1_qh_ti[21], m1_qh_ti};
  wire signed [28:0] low_i  = {{7{m1_il_ti[21]}}, m1_il_ti} - {{7{m1_ql_tq[21]}}, m1_ql_tq};
  wire signed [28:0] low_q  = {{7{m1_il_tq[21]}}, m1_il_tq} + {{7{m1_ql_ti[21]}}, m1_ql_ti};

  reg        m2_valid;
  reg        m2_first;
  reg        m2_last;
  reg signed [28:0] m2_product_i;
  reg signed [28:0] m2_product_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid     <= 1'b0;
      m2_first     <= 1'b0;
      m2_last      <= 1'b0;
      m2_product_i <= 29'sd0;
      m2_product_q <= 29'sd0;
    end else begin
      m2_valid     <= m1_valid;
      m2_first     <= m1_first;
      m2_last      <= m1_last;
      m2_product_i <= {high_i, 6'd0} + low_i;
      m2_product_q <= {high_q, 6'd0} + low_q;
    end
  end

  // ==========================================================================
  // Stage 3: accumulate
  // ==========================================================================

  reg signed [35:0] accumulator_i;
  reg signed [35:0] accumulator_q;

  // The first-tap select follows the adder, so the high-fanout m2_first stays
  // off the carry path of the one-cycle accumulate.
  wire signed [35:0] product_i = {{7{m2_product_i[28]}}, m2_product_i};
  wire signed [35:0] product_q = {{7{m2_product_q[28]}}, m2_product_q};
  wire signed [35:0] total_i   = accumulator_i + product_i;
  wire signed [35:0] total_q   = accumulator_q + product_q;
  wire signed [35:0] sum_i     = m2_first ? product_i : total_i;
  wire signed [35:0] sum_q     = m2_first ? product_q : total_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= 36'sd0;
      accumulator_q <= 36'sd0;
      result_i      <= 36'sd0;
      result_q      <= 36'sd0;
    end else if (m2_valid) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
      if (m2_last) begin
        result_i <= sum_i;
        result_q <= sum_q;
      end
    end
  end

endmodule
