// ----------------------------------------------------------------------------
// solver_mac.v  Pipelined complex multiply-accumulate of the solver
// ----------------------------------------------------------------------------

module solver_mac (
  input  wire               clk,
  input  wire               rst_n,

  input  wire               load,
  input  wire signed [17:0] a_i,
  input  wire signed [17:0] a_q,
  input  wire signed [17:0] b_i,
  input  wire signed [17:0] b_q,
  input  wire signed [17:0] preload_i,
  input  wire signed [17:0] preload_q,
  input  wire        [2:0]  preload_select,
  input  wire               chain,
  input  wire               align,

  input  wire        [30:0] error_mantissa,
  input  wire        [4:0]  next_round_shift,

  output wire signed [47:3] acc_i,
  output wire signed [17:0] round_i,
  output wire signed [17:0] round_q
);

  localparam [2:0] PRELOAD_ZERO      = 3'd0;
  localparam [2:0] PRELOAD_PREDICTOR = 3'd1;
  localparam [2:0] PRELOAD_SOLUTION  = 3'd2;
  localparam [2:0] PRELOAD_RHS       = 3'd3;
  localparam [2:0] PRELOAD_ERROR     = 3'd4;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  reg signed [17:0] op_a_i;
  reg signed [17:0] op_a_q;
  reg signed [17:0] op_b_i;
  reg signed [17:0] op_b_q;
  reg signed [17:0] op_pre_i;
  reg signed [17:0] op_pre_q;
  reg        [2:0]  op_select;
  reg               op_chain;
  reg               op_align;
  reg               op_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a_i    <= 18'sd0;
      op_a_q    <= 18'sd0;
      op_b_i    <= 18'sd0;
      op_b_q    <= 18'sd0;
      op_pre_i  <= 18'sd0;
      op_pre_q  <= 18'sd0;
      op_select <= PRELOAD_ZERO;
      op_chain  <= 1'b0;
      op_align  <= 1'b0;
      op_valid  <= 1'b0;
    end else begin
      op_valid <= load;
      if (load) begin
        op_a_i    <= a_i;
        op_a_q    <= a_q;
        op_b_i    <= b_i;
        op_b_q    <= b_q;
        op_pre_i  <= preload_i;
        op_pre_q  <= preload_q;
        op_select <= preload_select;
        op_chain  <= chain;
        op_align  <= align;
      end
    end
  end

  // ==========================================================================
  // Stage 1: partial product trees
  // ==========================================================================

  // Each 18x18 product leaves this stage as a carry-save pair, because the
  // partial product tree and a carry-propagate adder do not fit one cycle.
  // The pair is kept modulo 2^38 so that stage 2 can add two of them exactly.
  localparam integer  TREE_WIDTH    = 38;
  localparam integer  TREE_ROWS     = 19;
  localparam integer  TREE_ADDERS   = TREE_ROWS - 2;
  localparam [37:0]   TREE_CONSTANT = 38'h3800040000;

  reg        [TREE_WIDTH-1:0] partial_sum   [0:3];
  reg        [TREE_WIDTH-1:0] partial_carry [0:3];
  reg signed [17:0]           m1_pre_i;
  reg signed [17:0]           m1_pre_q;
  reg        [2:0]            m1_select;
  reg                         m1_chain;
  reg                         m1_align;
  reg                         m1_valid;

  wire signed [17:0] mult_a [0:3];
  wire signed [17:0] mult_b [0:3];

  assign mult_a[0] = op_a_i;
  assign mult_b[0] = op_b_i;
  assign mult_a[1] = op_a_q;
  assign mult_b[1] = op_b_q;
  assign mult_a[2] = op_a_q;
  assign mult_b[2] = op_b_i;
  assign mult_a[3] = op_a_i;
  assign mult_b[3] = op_b_q;

  // Baugh-Wooley rows of a * b, then 3:2 compressors taken in queue order,
  // which gives six compressor levels for the 19 rows
  function automatic [2*TREE_WIDTH-1:0] product_tree(input [17:0] a, input [17:0] b);
    reg [TREE_WIDTH-1:0] row [0:TREE_ROWS+2*TREE_ADDERS-1];
    reg [TREE_WIDTH-1:0] x;
    reg [TREE_WIDTH-1:0] y;
    reg [TREE_WIDTH-1:0] z;
    reg [17:0]           bits;
    integer              j;
    begin
      for (j = 0; j < 17; j = j + 1) begin
        bits   = {~(a[17] & b[j]), a[16:0] & {17{b[j]}}};
        row[j] = {{(TREE_WIDTH-18){1'b0}}, bits} << j;
      end
      bits    = {a[17] & b[17], ~(a[16:0] & {17{b[17]}})};
      row[17] = {{(TREE_WIDTH-18){1'b0}}, bits} << 17;
      // sign corrections of the two inverted terms, 2^18 - 2^35 modulo 2^38
      row[18] = TREE_CONSTANT;

      for (j = 0; j < TREE_ADDERS; j = j + 1) begin
        x = row[3*j];
        y = row[3*j+1];
        z = row[3*j+2];
        row[TREE_ROWS+2*j]   = x ^ y ^ z;
        row[TREE_ROWS+2*j+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      product_tree = {row[TREE_ROWS+2*TREE_ADDERS-1], row[TREE_ROWS+2*TREE_ADDERS-2]};
    end
  endfunction

  genvar unit;

  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_tree
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partial_sum[unit]   <= {TREE_WIDTH{1'b0}};
          partial_carry[unit] <= {TREE_WIDTH{1'b0}};
        end else begin
          {partial_carry[unit], partial_sum[unit]} <= product_tree(mult_a[unit], mult_b[unit]);
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_pre_i  <= 18'sd0;
      m1_pre_q  <= 18'sd0;
      m1_select <= PRELOAD_ZERO;
      m1_chain  <= 1'b0;
      m1_align  <= 1'b0;
      m1_valid  <= 1'b0;
    end else begin
      m1_pre_i  <= op_pre_i;
      m1_pre_q  <= op_pre_q;
      m1_select <= op_select;
      m1_chain  <= op_chain;
      m1_align  <= op_align;
      m1_valid  <= op_valid;
    end
  end

  // ==========================================================================
  // Stage 2: complex products and accumulator base
  // ==========================================================================

  // A * conj(B), exact in 38 bits since each part is at most 2^35
  wire [TREE_WIDTH-1:0] complex_i = partial_sum[0] + partial_carry[0] + partial_sum[1] + partial_carry[1];
  wire [TREE_WIDTH-1:0] complex_q = partial_sum[2] + partial_carry[2] - partial_sum[3] - partial_carry[3];
  wire signed [47:0]    complex_wide_i = {{(48-TREE_WIDTH){complex_i[TREE_WIDTH-1]}}, complex_i};
  wire signed [47:0]    complex_wide_q = {{(48-TREE_WIDTH){complex_q[TREE_WIDTH-1]}}, complex_q};

  reg  signed [47:0] product_i;
  reg  signed [47:0] product_q;
  reg  signed [47:0] base_i;
  reg  signed [47:0] base_q;
  reg  signed [47:0] next_base_i;
  reg  signed [47:0] next_base_q;
  reg                m2_chain;
  reg                m2_valid;

  // The base is zero on a chained product, so that the accumulate stage
  // only has to OR in the running sum.
  always @(*) begin
    case (m1_select)
      PRELOAD_PREDICTOR: begin
        next_base_i = {{13{m1_pre_i[17]}}, m1_pre_i, 17'd0};
        next_base_q = {{13{m1_pre_q[17]}}, m1_pre_q, 17'd0};
      end
      PRELOAD_SOLUTION: begin
        next_base_i = {{14{m1_pre_i[17]}}, m1_pre_i, 16'd0};
        next_base_q = {{14{m1_pre_q[17]}}, m1_pre_q, 16'd0};
      end
      PRELOAD_RHS: begin
        next_base_i = {{15{m1_pre_i[17]}}, m1_pre_i, 15'd0};
        next_base_q = {{15{m1_pre_q[17]}}, m1_pre_q, 15'd0};
      end
      PRELOAD_ERROR: begin
        next_base_i = {14'd0, error_mantissa, 3'd0};
        next_base_q = 48'sd0;
      end
      default: begin
        next_base_i = 48'sd0;
        next_base_q = 48'sd0;
      end
    endcase
    if (m1_chain) begin
      next_base_i = 48'sd0;
      next_base_q = 48'sd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 48'sd0;
      product_q <= 48'sd0;
      base_i    <= 48'sd0;
      base_q    <= 48'sd0;
      m2_chain  <= 1'b0;
      m2_valid  <= 1'b0;
    end else begin
      product_i <= m1_align ? complex_wide_i <<< 16 : complex_wide_i;
      product_q <= m1_align ? complex_wide_q <<< 16 : complex_wide_q;
      base_i    <= next_base_i;
      base_q    <= next_base_q;
      m2_chain  <= m1_chain;
      m2_valid  <= m1_valid;
    end
  end

  // ==========================================================================
  // Stage 3: accumulate
  // ==========================================================================

  reg signed [47:0] sum_i;
  reg signed [47:0] sum_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 48'sd0;
      sum_q <= 48'sd0;
    end else if (m2_valid) begin
      sum_i <= (base_i | (sum_i & {48{m2_chain}})) + product_i;
      sum_q <= (base_q | (sum_q & {48{m2_chain}})) + product_q;
    end
  end

  assign acc_i = sum_i[47:3];

  // ==========================================================================
  // Readout: round half up, saturate to 18 bits
  // ==========================================================================

  reg  [4:0]  round_shift;
  reg  [46:0] overflow_mask;
  reg  [46:0] carry_mask;
  reg  [46:0] next_overflow_mask;
  reg  [46:0] next_carry_mask;
  integer     mask_bit;

  // The carry mask stays empty at shifts 0 and 31, where no rounding
  // increment can carry out of the result.
  always @(*) begin
    for (mask_bit = 0; mask_bit < 47; mask_bit = mask_bit + 1) begin
      next_overflow_mask[mask_bit] = (mask_bit >= 17 + next_round_shift);
      next_carry_mask[mask_bit]    = (next_round_shift != 5'd0) && (next_round_shift != 5'd31)
                                     && (mask_bit + 1 >= next_round_shift)
                                     && (mask_bit <= 16 + next_round_shift);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_shift   <= 5'd0;
      overflow_mask <= 47'd0;
      carry_mask    <= 47'd0;
    end else begin
      round_shift   <= next_round_shift;
      overflow_mask <= next_overflow_mask;
      carry_mask    <= next_carry_mask;
    end
  end

  solver_round u_round_i (
    .value         (sum_i),
    .shift         (round_shift),
    .overflow_mask (overflow_mask),
    .carry_mask    (carry_mask),
    .result        (round_i)
  );

  solver_round u_round_q (
    .value         (sum_q),
    .shift         (round_shift),
    .overflow_mask (overflow_mask),
    .carry_mask    (carry_mask),
    .result        (round_q)
  );

endmodule
