// ----------------------------------------------------------------------------
// solver.v  Autocorrelation and Levinson filter solver
// ----------------------------------------------------------------------------

module solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        replica_wr_en,
  input  wire [5:0]  replica_wr_addr,
  input  wire [11:0] replica_wr_i,
  input  wire [11:0] replica_wr_q,

  input  wire        solve_start,
  input  wire [6:0]  solve_tap_count,
  input  wire [7:0]  solve_loading,
  input  wire        solve_buffer,
  output reg         solver_busy,
  output reg         solve_done,
  output reg  [5:0]  solve_exp,
  output reg  [15:0] solve_cycles,

  output reg         tap_wr_en,
  output reg         tap_wr_buf,
  output reg  [5:0]  tap_wr_addr,
  output reg  [31:0] tap_wr_data,

  output reg         vec0_men,
  output reg         vec0_wen,
  output reg         vec0_ren,
  output reg  [7:0]  vec0_addr,
  output wire [63:0] vec0_din,
  input  wire [63:0] vec0_dout,

  output reg         vec1_men,
  output reg         vec1_wen,
  output reg         vec1_ren,
  output reg  [7:0]  vec1_addr,
  output wire [63:0] vec1_din,
  input  wire [63:0] vec1_dout
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // vec memory regions, 64 words each
  localparam [1:0] REGION_REPLICA   = 2'd0;
  localparam [1:0] REGION_CORR      = 2'd1;
  localparam [1:0] REGION_PREDICTOR = 2'd2;
  localparam [1:0] REGION_SOLUTION  = 2'd3;

  localparam [3:0] OP_NONE  = 4'd0;
  localparam [3:0] OP_COPY  = 4'd1;
  localparam [3:0] OP_AUTO  = 4'd2;
  localparam [3:0] OP_BLOAD = 4'd3;
  localparam [3:0] OP_ZERO  = 4'd4;
  localparam [3:0] OP_GAMMA = 4'd5;
  localparam [3:0] OP_EPS   = 4'd6;
  localparam [3:0] OP_KOP   = 4'd7;
  localparam [3:0] OP_EOP   = 4'd8;
  localparam [3:0] OP_CAP   = 4'd9;
  localparam [3:0] OP_OPL   = 4'd10;
  localparam [3:0] OP_FLUSH = 4'd11;
  localparam [3:0] OP_MID   = 4'd12;
  localparam [3:0] OP_MUOP  = 4'd13;
  localparam [3:0] OP_XUPD  = 4'd14;
  localparam [3:0] OP_OUT   = 4'd15;

  localparam [4:0] S_IDLE      = 5'd0;
  localparam [4:0] S_COPY      = 5'd1;
  localparam [4:0] S_COPY_WAIT = 5'd2;
  localparam [4:0] S_LAG0      = 5'd3;
  localparam [4:0] S_LOAD_WAIT = 5'd4;
  localparam [4:0] S_AUTO      = 5'd5;
  localparam [4:0] S_AUTO_DRAIN = 5'd6;
  localparam [4:0] S_BLOAD     = 5'd7;
  localparam [4:0] S_GAMMA0    = 5'd8;
  localparam [4:0] S_GAMMA     = 5'd9;
  localparam [4:0] S_EPS       = 5'd10;
  localparam [4:0] S_K_WAIT    = 5'd11;
  localparam [4:0] S_KOP       = 5'd12;
  localparam [4:0] S_E_WAIT    = 5'd13;
  localparam [4:0] S_EOP       = 5'd14;
  localparam [4:0] S_AUPD      = 5'd15;
  localparam [4:0] S_MU_WAIT   = 5'd16;
  localparam [4:0] S_MUOP      = 5'd17;
  localparam [4:0] S_X_WAIT    = 5'd18;
  localparam [4:0] S_XUPD      = 5'd19;
  localparam [4:0] S_X_DRAIN   = 5'd20;
  localparam [4:0] S_OUT_PREP  = 5'd21;
  localparam [4:0] S_OUT       = 5'd22;
  localparam [4:0] S_OUT_WAIT  = 5'd23;

  localparam [1:0] PHASE_CAPTURE = 2'd0;
  localparam [1:0] PHASE_LOWER   = 2'd1;
  localparam [1:0] PHASE_FLUSH   = 2'd2;
  localparam [1:0] PHASE_MIDDLE  = 2'd3;

  localparam [2:0] PRELOAD_ZERO      = 3'd0;
  localparam [2:0] PRELOAD_PREDICTOR = 3'd1;
  localparam [2:0] PRELOAD_SOLUTION  = 3'd2;
  localparam [2:0] PRELOAD_RHS       = 3'd3;
  localparam [2:0] PRELOAD_ERROR     = 3'd4;

  localparam [5:0] BOUND_CYCLES = 6'd24;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  wire gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solver_busy | solve_start),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Declarations
  // ==========================================================================

  reg  [4:0]  state;
  reg  [6:0]  count;
  reg  [6:0]  lag;
  reg  [6:0]  order;
  reg  [3:0]  wait_count;
  reg  [1:0]  phase;
  reg  [6:0]  tap_count;
  reg  [7:0]  loading;
  reg         buffer;

  reg  [7:1]  pending0;
  reg  [7:1]  pending1;

  reg  [3:0]  s0_op;
  reg         s0_first;
  reg         s0_last;
  reg         s0_zero;
  reg         s0_emit;
  reg  [5:0]  s0_index;
  reg  [3:0]  s1_op;
  reg         s1_first;
  reg         s1_last;
  reg         s1_zero;
  reg         s1_emit;
  reg  [5:0]  s1_index;
  reg  [3:0]  s2_op;
  reg         s2_first;
  reg         s2_last;
  reg         s2_zero;
  reg         s2_emit;
  reg  [5:0]  s2_index;

  reg  [3:0]  m1_op;
  reg         m1_last;
  reg  [5:0]  m1_index;
  reg  [3:0]  m2_op;
  reg         m2_last;
  reg  [5:0]  m2_index;
  reg  [3:0]  ac_op;
  reg         ac_last;
  reg  [5:0]  ac_index;
  reg  [3:0]  rd_op;
  reg         rd_last;
  reg  [5:0]  rd_index;

  reg  signed [17:0] hold0_i;
  reg  signed [17:0] hold0_q;
  reg  signed [17:0] hold1_i;
  reg  signed [17:0] hold1_q;
  reg         [5:0]  hold_index;

  reg  signed [17:0] rhs_i;
  reg  signed [17:0] rhs_q;
  reg  signed [17:0] diff_i;
  reg  signed [17:0] diff_q;
  reg  signed [17:0] eps_i;
  reg  signed [17:0] eps_q;
  reg  signed [17:0] k_i;
  reg  signed [17:0] k_q;
  reg  signed [17:0] mu_i;
  reg  signed [17:0] mu_q;

  reg  [11:0] replica_peak;
  reg  [17:0] solution_peak;
  reg  [29:0] r0;
  reg  [37:0] loading_product;
  reg  [3:0]  loading_count;
  reg  [7:0]  loading_bits;
  reg         peak_pending;
  reg         loading_start;
  reg  [4:0]  r0_width;
  reg         zero_replica;
  reg         inverse_valid;

  reg  [4:0]  out_left;
  reg  [1:0]  out_right;
  reg         out_zero;
  reg  [5:0]  out_exponent;

  reg  [5:0]  bound_count;
  reg         bound_active;

  reg  signed [17:0] write_i;
  reg  signed [17:0] write_q;
  reg         tap_last;
  reg  [15:0] replica_age;

  // ==========================================================================
  // Memory data views
  // ==========================================================================

  wire        p_is_vec0 = order[0];
  // words hold 18-bit values sign-extended to 32 bits per half
  wire signed [17:0] v0_i = vec0_dout[17:0];
  wire signed [17:0] v0_q = vec0_dout[49:32];
  wire signed [17:0] v1_i = vec1_dout[17:0];
  wire signed [17:0] v1_q = vec1_dout[49:32];
  wire signed [17:0] p_i  = p_is_vec0 ? v0_i : v1_i;
  wire signed [17:0] p_q  = p_is_vec0 ? v0_q : v1_q;
  wire signed [17:0] q_i  = p_is_vec0 ? v1_i : v0_i;
  wire signed [17:0] q_q  = p_is_vec0 ? v1_q : v0_q;

  wire unused_dout = ^{vec0_dout[63:50], vec0_dout[31:18], vec1_dout[63:50], vec1_dout[31:18]};

  assign vec0_din = {{14{write_q[17]}}, write_q, {14{write_i[17]}}, write_i};
  assign vec1_din = vec0_din;

  // ==========================================================================
  // Reciprocal unit
  // ==========================================================================

  wire [30:0] error_mantissa;
  wire [4:0]  exponent;
  wire [4:0]  growth;
  wire [17:0] inverse;
  wire        inverse_done;

  wire signed [47:3] acc_i;
  wire signed [17:0] round_i;
  wire signed [17:0] round_q;

  wire        error_update = (rd_op == OP_EOP);
  wire [30:0] error_raw    = (acc_i[47] || acc_i == 45'd0) ? 31'd1 : acc_i[33:3];
  wire [30:0] loaded_r0    = {1'b0, r0} + {1'b0, loading_product[37:8]};

  reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (error_update | loading_start),
    .init     (loading_start),
    .raw      (loading_start ? loaded_r0 : error_raw),
    .mantissa (error_mantissa),
    .exponent (exponent),
    .growth   (growth),
    .inverse  (inverse),
    .done     (inverse_done)
  );

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  reg                mac_load;
  reg  signed [17:0] mac_a_i;
  reg  signed [17:0] mac_a_q;
  reg  signed [17:0] mac_b_i;
  reg  signed [17:0] mac_b_q;
  reg  signed [17:0] mac_pre_i;
  reg  signed [17:0] mac_pre_q;
  reg         [2:0]  mac_select;
  reg                mac_chain;
  reg                mac_align;
  reg         [3:0]  mac_op;
  reg         [5:0]  mac_index;

  wire signed [17:0] negative_inverse = -$signed(inverse);

  always @(*) begin
    mac_load   = 1'b1;
    mac_a_i    = 18'sd0;
    mac_a_q    = 18'sd0;
    mac_b_i    = 18'sd0;
    mac_b_q    = 18'sd0;
    mac_pre_i  = 18'sd0;
    mac_pre_q  = 18'sd0;
    mac_select = PRELOAD_ZERO;
    mac_chain  = 1'b0;
    mac_align  = 1'b0;
    mac_op     = s2_op;
    mac_index  = s2_index;
    case (s2_op)
      OP_AUTO: begin
        mac_a_i   = v0_i;
        mac_a_q   = v0_q;
        mac_b_i   = v1_i;
        mac_b_q   = v1_q;
        mac_chain = ~s2_first;
        mac_align = 1'b1;
      end
      OP_ZERO: begin
        mac_pre_i  = rhs_i;
        mac_pre_q  = rhs_q;
        mac_select = PRELOAD_RHS;
      end
      OP_GAMMA: begin
        mac_a_i    = p_i;
        mac_a_q    = p_q;
        mac_b_i    = q_i;
        mac_b_q    = q_q;
        mac_pre_i  = rhs_i;
        mac_pre_q  = rhs_q;
        mac_select = PRELOAD_RHS;
        mac_chain  = ~s2_first;
      end
      OP_EPS: begin
        mac_a_i   = p_i;
        mac_a_q   = p_q;
        mac_b_i   = q_i;
        mac_b_q   = q_q;
        mac_chain = ~s2_first;
      end
      OP_KOP: begin
        mac_a_i = eps_i;
        mac_a_q = eps_q;
        mac_b_i = negative_inverse;
      end
      OP_EOP: begin
        mac_a_i    = k_i;
        mac_a_q    = k_q;
        mac_b_i    = eps_i;
        mac_b_q    = eps_q;
        mac_select = PRELOAD_ERROR;
      end
      OP_CAP, OP_FLUSH: begin
        mac_load   = (s2_op == OP_FLUSH) | s2_emit;
        mac_op     = mac_load ? s2_op : OP_NONE;
        mac_index  = hold_index;
        mac_a_i    = k_i;
        mac_a_q    = k_q;
        mac_b_i    = hold0_i;
        mac_b_q    = hold0_q;
        mac_pre_i  = hold1_i;
        mac_pre_q  = hold1_q;
        mac_select = PRELOAD_PREDICTOR;
      end
      OP_OPL: begin
        mac_a_i    = k_i;
        mac_a_q    = k_q;
        mac_b_i    = s2_zero ? 18'sd0 : p_i;
        mac_b_q    = s2_zero ? 18'sd0 : p_q;
        mac_pre_i  = hold0_i;
        mac_pre_q  = hold0_q;
        mac_select = PRELOAD_PREDICTOR;
      end
      OP_MID: begin
        mac_a_i    = k_i;
        mac_a_q    = k_q;
        mac_b_i    = p_i;
        mac_b_q    = p_q;
        mac_pre_i  = p_i;
        mac_pre_q  = p_q;
        mac_select = PRELOAD_PREDICTOR;
      end
      OP_MUOP: begin
        mac_a_i = diff_i;
        mac_a_q = diff_q;
        mac_b_i = negative_inverse;
      end
      OP_XUPD: begin
        mac_a_i    = mu_i;
        mac_a_q    = mu_q;
        mac_b_i    = q_i;
        mac_b_q    = q_q;
        mac_pre_i  = s2_zero ? 18'sd0 : p_i;
        mac_pre_q  = s2_zero ? 18'sd0 : p_q;
        mac_select = PRELOAD_SOLUTION;
      end
      default: begin
        mac_load = 1'b0;
        mac_op   = OP_NONE;
      end
    endcase
  end

  // ==========================================================================
  // Readout shift
  // ==========================================================================

  // The shift is decoded in the accumulate stage and registered in the MAC,
  // so that order, exponent and growth stay off the readout path. None of
  // them changes between the accumulate and readout cycles of an operation.
  reg [4:0] next_round_shift;

  always @(*) begin
    case (ac_op)
      OP_AUTO:                            next_round_shift = r0_width - 5'd1;
      OP_ZERO, OP_GAMMA:                  next_round_shift = 5'd17 - exponent;
      OP_EPS:                             next_round_shift = 5'd16 - exponent;
      OP_CAP, OP_OPL, OP_FLUSH, OP_MID:   next_round_shift = 5'd17;
      OP_MUOP:                            next_round_shift = (order == 7'd0) ? 5'd16 : 5'd16 - growth;
      default:                            next_round_shift = 5'd16;
    endcase
  end

  solver_mac u_mac (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .load             (mac_load),
    .a_i              (mac_a_i),
    .a_q              (mac_a_q),
    .b_i              (mac_b_i),
    .b_q              (mac_b_q),
    .preload_i        (mac_pre_i),
    .preload_q        (mac_pre_q),
    .preload_select   (mac_select),
    .chain            (mac_chain),
    .align            (mac_align),
    .error_mantissa   (error_mantissa),
    .next_round_shift (next_round_shift),
    .acc_i            (acc_i),
    .round_i          (round_i),
    .round_q          (round_q)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  reg  [3:0]  issue_op;
  reg         issue_first;
  reg         issue_last;
  reg         issue_zero;
  reg         issue_emit;
  reg  [5:0]  issue_index;
  reg         read0;
  reg         read1;
  reg  [7:0]  read0_addr;
  reg  [7:0]  read1_addr;
  reg         write_q_port;
  reg         write_both;
  reg         init_write;

  wire [6:0]  last_tap  = tap_count - 7'd1;
  wire [6:0]  pairs     = (order + 7'd1) >> 1;
  wire [5:0]  mirror    = order[5:0] - count[5:0];
  wire        stall0    = pending0[1];
  wire        stall1    = pending1[1];
  wire        drained   = (pending0 == 7'd0) && (pending1 == 7'd0);
  wire        q_pending = p_is_vec0 ? stall1 : stall0;

  reg  [4:0]  next_state;
  reg  [6:0]  next_count;
  reg  [6:0]  next_lag;
  reg  [6:0]  next_order;
  reg  [3:0]  next_wait;
  reg  [1:0]  next_phase;

  // p and q reads expressed as vec0 and vec1 requests
  task automatic read_pq(input [7:0] p_addr, input [7:0] q_addr);
    begin
      read0      = 1'b1;
      read1      = 1'b1;
      read0_addr = p_is_vec0 ? p_addr : q_addr;
      read1_addr = p_is_vec0 ? q_addr : p_addr;
    end
  endtask

  task automatic read_p(input [7:0] p_addr);
    begin
      if (p_is_vec0) begin
        read0      = 1'b1;
        read0_addr = p_addr;
      end else begin
        read1      = 1'b1;
        read1_addr = p_addr;
      end
    end
  endtask

  task automatic read_q(input [7:0] q_addr);
    begin
      if (p_is_vec0) begin
        read1      = 1'b1;
        read1_addr = q_addr;
      end else begin
        read0      = 1'b1;
        read0_addr = q_addr;
      end
    end
  endtask

  always @(*) begin
    issue_op     = OP_NONE;
    issue_first  = 1'b0;
    issue_last   = 1'b0;
    issue_zero   = 1'b0;
    issue_emit   = 1'b0;
    issue_index  = count[5:0];
    read0        = 1'b0;
    read1        = 1'b0;
    read0_addr   = 8'd0;
    read1_addr   = 8'd0;
    write_q_port = 1'b0;
    write_both   = 1'b0;
    init_write   = 1'b0;
    next_state   = state;
    next_count   = count;
    next_lag     = lag;
    next_order   = order;
    next_wait    = (wait_count == 4'd0) ? 4'd0 : wait_count - 4'd1;
    next_phase   = phase;

    case (state)
      S_IDLE: begin
        if (solve_start) begin
          next_state = S_COPY;
          next_count = 7'd0;
        end
      end

      // replica copy into vec1
      S_COPY: begin
        issue_op   = OP_COPY;
        read0      = 1'b1;
        read0_addr = {REGION_REPLICA, count[5:0]};
        next_count = count + 7'd1;
        if (count == last_tap) begin
          next_state = S_COPY_WAIT;
          next_wait  = 4'd3;
        end
      end

      S_COPY_WAIT: begin
        if (wait_count == 4'd0) begin
          next_state = S_LAG0;
          next_count = 7'd0;
        end
      end

      // autocorrelation
      S_LAG0: begin
        issue_op    = OP_AUTO;
        issue_first = (count == 7'd0);
        issue_last  = (count == last_tap);
        issue_index = 6'd0;
        read0       = 1'b1;
        read1       = 1'b1;
        read0_addr  = {REGION_REPLICA, count[5:0]};
        read1_addr  = {REGION_REPLICA, count[5:0]};
        next_count  = count + 7'd1;
        if (count == last_tap)
          next_state = S_LOAD_WAIT;
      end

      S_LOAD_WAIT: begin
        if (inverse_done) begin
          init_write = 1'b1;
          next_state = S_AUTO;
          next_count = 7'd0;
          next_lag   = 7'd1;
        end
      end

      S_AUTO: begin
        if (!(stall0 | stall1)) begin
          issue_op    = OP_AUTO;
          issue_first = (count == 7'd0);
          issue_last  = (count + lag == last_tap);
          issue_index = lag[5:0];
          read0       = 1'b1;
          read1       = 1'b1;
          read0_addr  = {REGION_REPLICA, count[5:0] + lag[5:0]};
          read1_addr  = {REGION_REPLICA, count[5:0]};
          write_both  = issue_last;
          next_count  = count + 7'd1;
          if (issue_last) begin
            next_count = 7'd0;
            next_lag   = lag + 7'd1;
            if (lag == last_tap)
              next_state = S_AUTO_DRAIN;
          end
        end
      end

      S_AUTO_DRAIN: begin
        if (drained) begin
          next_state = S_BLOAD;
          next_order = 7'd0;
        end
      end

      // one Levinson order; order holds m + 1
      S_BLOAD: begin
        issue_op    = OP_BLOAD;
        issue_index = order[5:0];
        read0       = 1'b1;
        read0_addr  = {REGION_REPLICA, order[5:0]};
        next_count  = 7'd0;
        next_state  = (order == 7'd0) ? S_GAMMA0 : S_GAMMA;
      end

      S_GAMMA0: begin
        issue_op    = OP_ZERO;
        issue_first = 1'b1;
        issue_last  = 1'b1;
        next_state  = S_MU_WAIT;
        next_wait   = 4'd4;
      end

      S_GAMMA: begin
        issue_op    = OP_GAMMA;
        issue_first = (count == 7'd0);
        issue_last  = (count == order - 7'd1);
        read_pq({REGION_SOLUTION, count[5:0]}, {REGION_CORR, mirror});
        next_count  = count + 7'd1;
        if (issue_last) begin
          next_count = 7'd0;
          next_state = S_EPS;
        end
      end

      S_EPS: begin
        issue_op    = OP_EPS;
        issue_first = (count == 7'd0);
        issue_last  = (count == order - 7'd1);
        read_pq({REGION_PREDICTOR, count[5:0]}, {REGION_CORR, mirror});
        next_count  = count + 7'd1;
        if (issue_last) begin
          next_state = S_K_WAIT;
          next_wait  = 4'd3;
        end
      end

      S_K_WAIT: begin
        if (wait_count == 4'd0)
          next_state = S_KOP;
      end

      S_KOP: begin
        issue_op   = OP_KOP;
        next_state = S_E_WAIT;
        next_wait  = 4'd3;
      end

      S_E_WAIT: begin
        if (wait_count == 4'd0)
          next_state = S_EOP;
      end

      S_EOP: begin
        issue_op   = OP_EOP;
        next_state = S_AUPD;
        next_count = 7'd0;
        next_phase = PHASE_CAPTURE;
      end

      // predictor update in mirrored pairs, read from p, written to q
      S_AUPD: begin
        case (phase)
          PHASE_CAPTURE: begin
            issue_op     = OP_CAP;
            issue_emit   = (count != 7'd0);
            write_q_port = issue_emit;
            read_p({REGION_PREDICTOR, count[5:0]});
            next_phase   = PHASE_LOWER;
          end
          PHASE_LOWER: begin
            issue_op     = OP_OPL;
            issue_zero   = (count == 7'd0);
            write_q_port = 1'b1;
            read_p({REGION_PREDICTOR, mirror});
            next_count   = count + 7'd1;
            next_phase   = (count == pairs - 7'd1) ? PHASE_FLUSH : PHASE_CAPTURE;
          end
          PHASE_FLUSH: begin
            issue_op     = OP_FLUSH;
            write_q_port = 1'b1;
            if (order[0]) begin
              next_state = S_MU_WAIT;
              next_wait  = 4'd4;
            end else begin
              next_phase = PHASE_MIDDLE;
            end
          end
          default: begin
            issue_op     = OP_MID;
            issue_index  = order[6:1];
            write_q_port = 1'b1;
            read_p({REGION_PREDICTOR, order[6:1]});
            next_state   = S_MU_WAIT;
            next_wait    = 4'd4;
          end
        endcase
      end

      S_MU_WAIT: begin
        if (wait_count == 4'd0 && inverse_valid)
          next_state = S_MUOP;
      end

      S_MUOP: begin
        issue_op   = OP_MUOP;
        next_state = S_X_WAIT;
        next_wait  = 4'd3;
      end

      S_X_WAIT: begin
        if (wait_count == 4'd0 && drained) begin
          next_state = S_XUPD;
          next_count = 7'd0;
        end
      end

      // solution update, written back to q
      S_XUPD: begin
        if (!q_pending) begin
          issue_op     = OP_XUPD;
          issue_zero   = (count == order);
          write_q_port = 1'b1;
          read_pq({REGION_SOLUTION, count[5:0]}, {REGION_PREDICTOR, mirror});
          next_count   = count + 7'd1;
          if (count == order)
            next_state = S_X_DRAIN;
        end
      end

      S_X_DRAIN: begin
        if (drained) begin
          if (order == last_tap) begin
            next_state = S_OUT_PREP;
          end else begin
            next_state = S_BLOAD;
            next_order = order + 7'd1;
          end
        end
      end

      // tap output from q
      S_OUT_PREP: begin
        next_state = S_OUT;
        next_count = 7'd0;
      end

      S_OUT: begin
        issue_op   = OP_OUT;
        issue_last = (count == last_tap);
        read_q({REGION_SOLUTION, count[5:0]});
        next_count = count + 7'd1;
        if (issue_last) begin
          next_state = S_OUT_WAIT;
          next_wait  = 4'd3;
        end
      end

      S_OUT_WAIT: begin
        if (wait_count == 4'd0)
          next_state = S_IDLE;
      end

      default: begin
        next_state = S_IDLE;
      end
    endcase
  end

  wire new_write0 = write_both | (write_q_port & ~p_is_vec0);
  wire new_write1 = write_both | (write_q_port &  p_is_vec0);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      count      <= 7'd0;
      lag        <= 7'd0;
      order      <= 7'd0;
      wait_count <= 4'd0;
      phase      <= PHASE_CAPTURE;
      tap_count  <= 7'd4;
      loading    <= 8'd0;
      buffer     <= 1'b0;
      pending0   <= 7'd0;
      pending1   <= 7'd0;
      s0_op      <= OP_NONE;
      s0_first   <= 1'b0;
      s0_last    <= 1'b0;
      s0_zero    <= 1'b0;
      s0_emit    <= 1'b0;
      s0_index   <= 6'd0;
      s1_op      <= OP_NONE;
      s1_first   <= 1'b0;
      s1_last    <= 1'b0;
      s1_zero    <= 1'b0;
      s1_emit    <= 1'b0;
      s1_index   <= 6'd0;
      s2_op      <= OP_NONE;
      s2_first   <= 1'b0;
      s2_last    <= 1'b0;
      s2_zero    <= 1'b0;
      s2_emit    <= 1'b0;
      s2_index   <= 6'd0;
    end else begin
      state      <= next_state;
      count      <= next_count;
      lag        <= next_lag;
      order      <= next_order;
      wait_count <= next_wait;
      phase      <= next_phase;
      if (state == S_IDLE && solve_start) begin
        tap_count <= solve_tap_count;
        loading   <= solve_loading;
        buffer    <= solve_buffer;
      end
      pending0 <= {new_write0, pending0[7:2]};
      pending1 <= {new_write1, pending1[7:2]};
      s0_op    <= issue_op;
      s0_first <= issue_first;
      s0_last  <= issue_last;
      s0_zero  <= issue_zero;
      s0_emit  <= issue_emit;
      s0_index <= issue_index;
      s1_op    <= s0_op;
      s1_first <= s0_first;
      s1_last  <= s0_last;
      s1_zero  <= s0_zero;
      s1_emit  <= s0_emit;
      s1_index <= s0_index;
      s2_op    <= s1_op;
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_zero  <= s1_zero;
      s2_emit  <= s1_emit;
      s2_index <= s1_index;
    end
  end

  // ==========================================================================
  // Operand stage side effects
  // ==========================================================================

  wire [11:0] copy_abs_i = v0_i[17] ? 12'd0 - v0_i[11:0] : v0_i[11:0];
  wire [11:0] copy_abs_q = v0_q[17] ? 12'd0 - v0_q[11:0] : v0_q[11:0];

  reg  [3:0]  replica_width;
  integer     peak_bit;

  always @(*) begin
    replica_width = 4'd0;
    for (peak_bit = 0; peak_bit < 12; peak_bit = peak_bit + 1)
      if (replica_peak[peak_bit])
        replica_width = peak_bit[3:0] + 4'd1;
  end

  // right-hand side -conj(s) << (16 - q)
  wire [4:0]         rhs_shift  = 5'd16 - {1'b0, replica_width};
  wire signed [17:0] rhs_next_i = (-v0_i) <<< rhs_shift;
  wire signed [17:0] rhs_next_q = v0_q <<< rhs_shift;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold0_i      <= 18'sd0;
      hold0_q      <= 18'sd0;
      hold1_i      <= 18'sd0;
      hold1_q      <= 18'sd0;
      hold_index   <= 6'd0;
      rhs_i        <= 18'sd0;
      rhs_q        <= 18'sd0;
      replica_peak <= 12'd0;
      bound_count  <= 6'd0;
      bound_active <= 1'b0;
    end else begin
      if (state == S_IDLE)
        replica_peak <= 12'd0;

      case (s2_op)
        OP_COPY: begin
          replica_peak <= replica_peak | copy_abs_i | copy_abs_q;
        end
        OP_BLOAD: begin
          rhs_i <= rhs_next_i;
          rhs_q <= rhs_next_q;
        end
        OP_CAP: begin
          hold0_i <= p_i;
          hold0_q <= p_q;
        end
        OP_OPL: begin
          hold1_i    <= s2_zero ? 18'sd0 : p_i;
          hold1_q    <= s2_zero ? 18'sd0 : p_q;
          hold_index <= order[5:0] - s2_index;
        end
        default: begin
        end
      endcase

      // bound from the last eps product to the first predictor update
      if (s2_op == OP_EPS && s2_last) begin
        bound_active <= 1'b1;
        bound_count  <= 6'd1;
      end else if (bound_active) begin
        bound_count <= bound_count + 6'd1;
        if (s2_op == OP_OPL)
          bound_active <= 1'b0;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (rst_n && bound_active && s2_op == OP_OPL)
      assert (bound_count <= BOUND_CYCLES)
        else $error("solver: %0d cycles from the last eps product to the first use of k", bound_count);
  end

  // ==========================================================================
  // MAC tag pipeline and readout consumers
  // ==========================================================================

  // The solution peak is taken one cycle late from the write registers,
  // which hold the rounded update while its memory write is under way.
  wire [17:0] written_abs_i = write_i[17] ? 18'd0 - write_i : write_i;
  wire [17:0] written_abs_q = write_q[17] ? 18'd0 - write_q : write_q;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_op           <= OP_NONE;
      m1_last         <= 1'b0;
      m1_index        <= 6'd0;
      m2_op           <= OP_NONE;
      m2_last         <= 1'b0;
      m2_index        <= 6'd0;
      ac_op           <= OP_NONE;
      ac_last         <= 1'b0;
      ac_index        <= 6'd0;
      rd_op           <= OP_NONE;
      rd_last         <= 1'b0;
      rd_index        <= 6'd0;
      diff_i          <= 18'sd0;
      diff_q          <= 18'sd0;
      eps_i           <= 18'sd0;
      eps_q           <= 18'sd0;
      k_i             <= 18'sd0;
      k_q             <= 18'sd0;
      mu_i            <= 18'sd0;
      mu_q            <= 18'sd0;
      solution_peak   <= 18'd0;
      peak_pending    <= 1'b0;
      r0              <= 30'd0;
      loading_product <= 38'd0;
      loading_count   <= 4'd0;
      loading_bits    <= 8'd0;
      loading_start   <= 1'b0;
      r0_width        <= 5'd0;
      zero_replica    <= 1'b0;
      inverse_valid   <= 1'b0;
    end else begin
      m1_op    <= mac_op;
      m1_last  <= s2_last;
      m1_index <= mac_index;
      m2_op    <= m1_op;
      m2_last  <= m1_last;
      m2_index <= m1_index;
      ac_op    <= m2_op;
      ac_last  <= m2_last;
      ac_index <= m2_index;
      rd_op    <= ac_op;
      rd_last  <= ac_last;
      rd_index <= ac_index;

      case (rd_op)
        OP_AUTO: begin
          if (rd_last && rd_index == 6'd0) begin
            r0              <= acc_i[45:16];
            loading_product <= 38'd0;
            loading_count   <= 4'd8;
            loading_bits    <= loading;
          end
        end
        OP_ZERO, OP_GAMMA: begin
          if (rd_last) begin
            diff_i <= round_i;
            diff_q <= round_q;
          end
        end
        OP_EPS: begin
          if (rd_last) begin
            eps_i <= round_i;
            eps_q <= round_q;
          end
        end
        OP_KOP: begin
          k_i <= round_i;
          k_q <= round_q;
        end
        OP_MUOP: begin
          mu_i <= round_i;
          mu_q <= round_q;
        end
        default: begin
        end
      endcase

      peak_pending <= (rd_op == OP_XUPD);
      if (peak_pending)
        solution_peak <= solution_peak | written_abs_i | written_abs_q;

      if (s2_op == OP_BLOAD)
        solution_peak <= 18'd0;

      // loading product r0 * L, one bit of L a cycle from the top
      loading_start <= 1'b0;
      if (loading_count != 4'd0) begin
        loading_product <= {loading_product[36:0], 1'b0} + (loading_bits[7] ? {8'd0, r0} : 38'd0);
        loading_bits    <= {loading_bits[6:0], 1'b0};
        loading_count   <= loading_count - 4'd1;
        loading_start   <= (loading_count == 4'd1);
      end

      if (state == S_LOAD_WAIT && inverse_done) begin
        r0_width     <= 5'd31 - growth;
        zero_replica <= (r0 == 30'd0);
      end

      if (state == S_IDLE || issue_op == OP_EOP)
        inverse_valid <= 1'b0;
      else if (inverse_done)
        inverse_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Tap normalization
  // ==========================================================================

  reg [4:0] solution_width;
  integer   width_bit;

  always @(*) begin
    solution_width = 5'd0;
    for (width_bit = 0; width_bit < 18; width_bit = width_bit + 1)
      if (solution_peak[width_bit])
        solution_width = width_bit[4:0] + 5'd1;
  end

  wire [1:0] right_shift = solution_width[1:0] + 2'd1;

  // E = 29 + n - q - width, held in 0..63
  wire signed [7:0] exponent_wide = 8'sd29 + $signed({3'd0, r0_width}) - $signed({4'd0, replica_width})
                                    - $signed({3'd0, solution_width});

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_left     <= 5'd0;
      out_right    <= 2'd0;
      out_zero     <= 1'b1;
      out_exponent <= 6'd0;
    end else if (state == S_OUT_PREP) begin
      out_zero  <= zero_replica || solution_width == 5'd0;
      out_left  <= (solution_width > 5'd15) ? 5'd0 : 5'd15 - solution_width;
      out_right <= (solution_width > 5'd15) ? right_shift : 2'd0;
      if (zero_replica || solution_width == 5'd0)
        out_exponent <= 6'd0;
      else if (exponent_wide < 8'sd0)
        out_exponent <= 6'd0;
      else if (exponent_wide > 8'sd63)
        out_exponent <= 6'd63;
      else
        out_exponent <= exponent_wide[5:0];
    end
  end

  wire signed [17:0] out_i = q_i;
  wire signed [17:0] out_q = q_q;

  wire [17:0] out_abs_i  = out_i[17] ? 18'd0 - out_i : out_i;
  wire [17:0] out_abs_q  = out_q[17] ? 18'd0 - out_q : out_q;
  wire        unused_abs = out_abs_i[0] ^ out_abs_q[0];

  // truncate toward zero so the peak stays below 2^15
  function automatic [15:0] scale_tap(input negative, input [17:1] magnitude, input [15:0] low,
                                      input [4:0] left, input [1:0] right);
    reg [15:0] shifted;
    begin
      case (right)
        2'd1:    shifted = magnitude[16:1];
        2'd2:    shifted = magnitude[17:2];
        default: shifted = {1'b0, magnitude[17:3]};
      endcase
      if (right != 2'd0)
        scale_tap = negative ? 16'd0 - shifted : shifted;
      else
        scale_tap = low << left;
    end
  endfunction

  // ==========================================================================
  // Ports on the free-running clock
  // ==========================================================================

  wire idle_write = (state == S_IDLE) & replica_wr_en;

  wire rd_write    = (rd_op == OP_AUTO && rd_last && rd_index != 6'd0)
                   | (rd_op == OP_CAP) | (rd_op == OP_OPL) | (rd_op == OP_FLUSH) | (rd_op == OP_MID)
                   | (rd_op == OP_XUPD);
  wire rd_write0   = rd_write & ((rd_op == OP_AUTO) | ~p_is_vec0);
  wire rd_write1   = rd_write & ((rd_op == OP_AUTO) |  p_is_vec0);
  wire [1:0] rd_region = (rd_op == OP_AUTO) ? REGION_CORR :
                         (rd_op == OP_XUPD) ? REGION_SOLUTION : REGION_PREDICTOR;
  wire [7:0] rd_addr   = {rd_region, rd_index};
  wire copy_write = (s2_op == OP_COPY);

  wire port_write0 = idle_write | init_write | rd_write0;
  wire port_write1 = copy_write | rd_write1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec0_men  <= 1'b0;
      vec0_wen  <= 1'b0;
      vec0_ren  <= 1'b0;
      vec0_addr <= 8'd0;
      vec1_men  <= 1'b0;
      vec1_wen  <= 1'b0;
      vec1_ren  <= 1'b0;
      vec1_addr <= 8'd0;
      write_i   <= 18'sd0;
      write_q   <= 18'sd0;
    end else begin
      vec0_men <= port_write0 | read0;
      vec0_wen <= port_write0;
      vec0_ren <= read0 & ~port_write0;
      vec1_men <= port_write1 | read1;
      vec1_wen <= port_write1;
      vec1_ren <= read1 & ~port_write1;

      if (idle_write)
        vec0_addr <= {REGION_REPLICA, replica_wr_addr};
      else if (init_write)
        vec0_addr <= {REGION_PREDICTOR, 6'd0};
      else if (rd_write0)
        vec0_addr <= rd_addr;
      else if (read0)
        vec0_addr <= read0_addr;

      if (copy_write)
        vec1_addr <= {REGION_REPLICA, s2_index};
      else if (rd_write1)
        vec1_addr <= rd_addr;
      else if (read1)
        vec1_addr <= read1_addr;

      if (idle_write) begin
        write_i <= {{6{replica_wr_i[11]}}, replica_wr_i};
        write_q <= {{6{replica_wr_q[11]}}, replica_wr_q};
      end else if (init_write) begin
        write_i <= 18'sd65536;
        write_q <= 18'sd0;
      end else if (copy_write) begin
        write_i <= v0_i;
        write_q <= v0_q;
      end else if (rd_write) begin
        write_i <= round_i;
        write_q <= round_q;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!((port_write0 & read0) | (port_write1 & read1)))
        else $error("solver: vec read and write requested in one cycle");
      assert (!(replica_wr_en & solver_busy))
        else $error("solver: replica written while a solve runs");
    end
  end

  // tap port, cycle count and completion
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_wr_en    <= 1'b0;
      tap_wr_buf   <= 1'b0;
      tap_wr_addr  <= 6'd0;
      tap_wr_data  <= 32'd0;
      tap_last     <= 1'b0;
      replica_age  <= 16'd0;
      solver_busy  <= 1'b0;
      solve_done   <= 1'b0;
      solve_exp    <= 6'd0;
      solve_cycles <= 16'd0;
    end else begin
      tap_wr_en <= (s2_op == OP_OUT);
      tap_last  <= (s2_op == OP_OUT) & s2_last;
      if (s2_op == OP_OUT) begin
        tap_wr_buf  <= buffer;
        tap_wr_addr <= s2_index;
        if (out_zero)
          tap_wr_data <= 32'd0;
        else
          tap_wr_data <= {scale_tap(out_q[17], out_abs_q[17:1], out_q[15:0], out_left, out_right),
                          scale_tap(out_i[17], out_abs_i[17:1], out_i[15:0], out_left, out_right)};
      end

      if (replica_wr_en)
        replica_age <= 16'd1;
      else if (replica_age != 16'hffff)
        replica_age <= replica_age + 16'd1;

      if (solve_start)
        solver_busy <= 1'b1;
      else if (state == S_OUT_WAIT && wait_count == 4'd0)
        solver_busy <= 1'b0;

      solve_done <= tap_last;
      if (tap_last) begin
        solve_exp    <= out_exponent;
        solve_cycles <= replica_age;
      end
    end
  end

endmodule
