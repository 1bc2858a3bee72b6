// ----------------------------------------------------------------------------
// mbist.v  March C- controller for the twelve SRAMs
// ----------------------------------------------------------------------------

module mbist (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        rst_n,

  input  wire        mbist_run,
  input  wire [11:0] mbist_select,
  output wire        mbist_active,

  output wire        bist_en,
  output wire [11:0] bist_men,
  output wire        bist_wen,
  output wire        bist_ren,
  output wire [8:0]  bist_addr,
  output wire        bist_data,
  output wire        bist_compare,
  output wire        bist_expect,
  output wire        bist_clear,

  input  wire [11:0] fail,
  output wire [11:0] mbist_fail,
  output wire        done
);

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_ENTRY = 2'd1;
  localparam [1:0] STATE_MARCH = 2'd2;
  localparam [1:0] STATE_EXIT  = 2'd3;

  // wait counts, in controller cycles from entering the state
  localparam [2:0] ENTRY_BIST_EN = 3'd1;
  localparam [2:0] ENTRY_END     = 3'd3;
  localparam [2:0] EXIT_BIST_EN  = 3'd2;
  localparam [2:0] EXIT_END      = 3'd5;

  reg         active_q;
  reg         armed_q;
  wire        start;
  wire        exit_done;
  wire        controller_clk;

  reg  [1:0]  state_q;
  reg  [2:0]  wait_q;
  reg  [2:0]  element_q;
  reg  [8:0]  address_q;
  reg         second_q;
  reg  [11:0] select_q;
  reg         complete_q;

  reg         bist_en_q;
  reg  [11:0] bist_men_q;
  reg         bist_wen_q;
  reg         bist_ren_q;
  reg  [8:0]  bist_addr_q;
  reg         bist_data_q;
  reg         compare_q;
  reg         expect_q;
  reg         bist_clear_q;
  reg  [11:0] fail_q;
  reg         done_q;

  // ==========================================================================
  // Active flag on the free-running clock
  // ==========================================================================

  // A run starts once per rise of mbist_run. armed_q also catches a rise that
  // comes while the exit of an aborted run is still going on.
  assign start     = mbist_run & armed_q & ~active_q;
  assign exit_done = (state_q == STATE_EXIT) && (wait_q == EXIT_END);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      armed_q  <= 1'b0;
    end else begin
      if (start)
        active_q <= 1'b1;
      else if (exit_done)
        active_q <= 1'b0;

      if (!mbist_run)
        armed_q <= 1'b1;
      else if (start)
        armed_q <= 1'b0;
    end
  end

  assign mbist_active = active_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active_q),
    .test_enable (test_mode),
    .gated_clk   (controller_clk)
  );

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  wire       element_down   = (element_q == 3'd3) || (element_q == 3'd4);
  wire       element_paired = (element_q != 3'd0) && (element_q != 3'd5);
  wire       op_write       = (element_q == 3'd0) || (element_paired && second_q);
  wire       read_value     = (element_q == 3'd2) || (element_q == 3'd4);
  wire       write_value    = (element_q == 3'd1) || (element_q == 3'd3);
  wire       step_address   = !element_paired || second_q;
  wire       address_end    = element_down ? (address_q == 9'd0) : (address_q == 9'd511);
  wire       element_end    = step_address && address_end;
  wire       march_end      = element_end && (element_q == 3'd5);
  wire [2:0] next_element   = element_q + 3'd1;
  wire       next_down      = (next_element == 3'd3) || (next_element == 3'd4);

  always @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= STATE_IDLE;
      wait_q       <= 3'd0;
      element_q    <= 3'd0;
      address_q    <= 9'd0;
      second_q     <= 1'b0;
      select_q     <= 12'd0;
      complete_q   <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_men_q   <= 12'd0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_addr_q  <= 9'd0;
      bist_data_q  <= 1'b0;
      compare_q    <= 1'b0;
      expect_q     <= 1'b0;
      bist_clear_q <= 1'b0;
      fail_q       <= 12'd0;
      done_q       <= 1'b0;
    end else begin
      bist_men_q   <= 12'd0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_clear_q <= 1'b0;

      // Compare and expect leave one cycle after the read. Each wrapper registers them
      // again beside its macro, which lines them up with its read register and keeps
      // the long broadcast wires out of the compare path.
      compare_q <= bist_ren_q;
      expect_q  <= bist_data_q;
      fail_q    <= fail;

      case (state_q)
        STATE_IDLE: begin
          if (active_q) begin
            state_q      <= STATE_ENTRY;
            wait_q       <= 3'd0;
            element_q    <= 3'd0;
            address_q    <= 9'd0;
            second_q     <= 1'b0;
            select_q     <= mbist_select;
            complete_q   <= 1'b0;
            bist_clear_q <= 1'b1;
            done_q       <= 1'b0;
          end
        end

        STATE_ENTRY: begin
          wait_q <= wait_q + 3'd1;
          if (!mbist_run) begin
            state_q <= STATE_EXIT;
            wait_q  <= 3'd0;
          end else begin
            if (wait_q == ENTRY_BIST_EN)
              bist_en_q <= 1'b1;
            if (wait_q == ENTRY_END)
              state_q <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (!mbist_run) begin
            state_q <= STATE_EXIT;
            wait_q  <= 3'd0;
          end else begin
            bist_men_q  <= select_q;
            bist_wen_q  <= op_write;
            bist_ren_q  <= !op_write;
            bist_addr_q <= address_q;
            bist_data_q <= op_write ? write_value : read_value;

            if (element_paired)
              second_q <= !second_q;

            if (march_end) begin
              state_q    <= STATE_EXIT;
              wait_q     <= 3'd0;
              complete_q <= 1'b1;
            end else if (element_end) begin
              element_q <= next_element;
              address_q <= next_down ? 9'd511 : 9'd0;
            end else if (step_address) begin
              address_q <= element_down ? address_q - 9'd1 : address_q + 9'd1;
            end
          end
        end

        default: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == EXIT_BIST_EN)
            bist_en_q <= 1'b0;
          if (wait_q == EXIT_END) begin
            state_q <= STATE_IDLE;
            done_q  <= complete_q;
          end
        end
      endcase
    end
  end

  assign bist_en      = bist_en_q;
  assign bist_men     = bist_men_q;
  assign bist_wen     = bist_wen_q;
  assign bist_ren     = bist_ren_q;
  assign bist_addr    = bist_addr_q;
  assign bist_data    = bist_data_q;
  assign bist_compare = compare_q;
  assign bist_expect  = expect_q;
  assign bist_clear   = bist_clear_q;
  assign mbist_fail   = fail_q;
  assign done         = done_q;

  // ==========================================================================
  // Idle cycles around A_BIST_EN
  // ==========================================================================

  reg bist_en_prev_q;
  reg bist_en_changed_q;
  reg access_prev_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_prev_q    <= 1'b0;
      bist_en_changed_q <= 1'b0;
      access_prev_q     <= 1'b0;
    end else begin
      bist_en_prev_q    <= bist_en_q;
      bist_en_changed_q <= (bist_en_q != bist_en_prev_q);
      access_prev_q     <= |bist_men_q;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_en_q != bist_en_prev_q)
      assert (!(|bist_men_q) && !access_prev_q)
        else $error("mbist: access next to an A_BIST_EN change");
    if (rst_n && bist_en_changed_q)
      assert (!(|bist_men_q))
        else $error("mbist: access in the cycle after an A_BIST_EN change");
  end

endmodule
