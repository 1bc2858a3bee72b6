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
  input  wire        [4:0]  round_shift,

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
  // Stage 1: half products
  // ==========================================================================

  // Each 18x18 product is split on the B operand into a signed upper and an
  // unsigned lower 9-bit half, so one stage holds an 18x9 array only.
  reg signed [26:0] half_hi [0:3];
  reg signed [27:0] half_lo [0:3];
  reg signed [17:0] m1_pre_i;
  reg signed [17:0] m1_pre_q;
  reg        [2:0]  m1_select;
  reg               m1_chain;
  reg               m1_align;
  reg               m1_valid;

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

  genvar unit;

  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_half
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_hi[unit] <= 27'sd0;
          half_lo[unit] <= 28'sd0;
        end else begin
          half_hi[unit] <= mult_a[unit] * $signed(mult_b[unit][17:9]);
          half_lo[unit] <= mult_a[unit] * $signed({1'b0, mult_b[unit][8:0]});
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
  // Stage 2: products
  // ==========================================================================

  reg signed [35:0] product [0:3];
  reg signed [17:0] m2_pre_i;
  reg signed [17:0] m2_pre_q;
  reg        [2:0]  m2_select;
  reg               m2_chain;
  reg               m2_align;
  reg               m2_valid;

  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_product
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          product[unit] <= 36'sd0;
        else
          product[unit] <= {half_hi[unit], 9'd0} + {{8{half_lo[unit][27]}}, half_lo[unit]};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_pre_i  <= 18'sd0;
      m2_pre_q  <= 18'sd0;
      m2_select <= PRELOAD_ZERO;
      m2_chain  <= 1'b0;
      m2_align  <= 1'b0;
      m2_valid  <= 1'b0;
    end else begin
      m2_pre_i  <= m1_pre_i;
      m2_pre_q  <= m1_pre_q;
      m2_select <= m1_select;
      m2_chain  <= m1_chain;
      m2_align  <= m1_align;
      m2_valid  <= m1_valid;
    end
  end

  // ==========================================================================
  // Stage 3: complex combine and accumulate
  // ==========================================================================

  reg  signed [47:0] sum_i;
  reg  signed [47:0] sum_q;
  reg  signed [47:0] base_i;
  reg  signed [47:0] base_q;
  wire signed [47:0] product_i;
  wire signed [47:0] product_q;

  // A * conj(B)
  assign product_i = m2_align ? ({{12{product[0][35]}}, product[0]} + {{12{product[1][35]}}, product[1]}) <<< 16
                              :  {{12{product[0][35]}}, product[0]} + {{12{product[1][35]}}, product[1]};
  assign product_q = m2_align ? ({{12{product[2][35]}}, product[2]} - {{12{product[3][35]}}, product[3]}) <<< 16
                              :  {{12{product[2][35]}}, product[2]} - {{12{product[3][35]}}, product[3]};

  always @(*) begin
    case (m2_select)
      PRELOAD_PREDICTOR: begin
        base_i = {{13{m2_pre_i[17]}}, m2_pre_i, 17'd0};
        base_q = {{13{m2_pre_q[17]}}, m2_pre_q, 17'd0};
      end
      PRELOAD_SOLUTION: begin
        base_i = {{14{m2_pre_i[17]}}, m2_pre_i, 16'd0};
        base_q = {{14{m2_pre_q[17]}}, m2_pre_q, 16'd0};
      end
      PRELOAD_RHS: begin
        base_i = {{15{m2_pre_i[17]}}, m2_pre_i, 15'd0};
        base_q = {{15{m2_pre_q[17]}}, m2_pre_q, 15'd0};
      end
      PRELOAD_ERROR: begin
        base_i = {14'd0, error_mantissa, 3'd0};
        base_q = 48'sd0;
      end
      default: begin
        base_i = 48'sd0;
        base_q = 48'sd0;
      end
    endcase
    if (m2_chain) begin
      base_i = sum_i;
      base_q = sum_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 48'sd0;
      sum_q <= 48'sd0;
    end else if (m2_valid) begin
      sum_i <= base_i + product_i;
      sum_q <= base_q + product_q;
    end
  end

  assign acc_i = sum_i[47:3];

  // ==========================================================================
  // Readout: round half up, saturate to 18 bits
  // ==========================================================================

  solver_round u_round_i (
    .value  (sum_i),
    .shift  (round_shift),
    .result (round_i)
  );

  solver_round u_round_q (
    .value  (sum_q),
    .shift  (round_shift),
    .result (round_q)
  );

endmodule
