// ----------------------------------------------------------------------------
// burst_capture.v  Trigger acceptance, replica and sweep bank writes
// ----------------------------------------------------------------------------

module burst_capture (
  input  wire        clk,
  input  wire        rst_dp_n,
  input  wire        rst_fe_n,

  input  wire        ddc_valid,
  input  wire [11:0] ddc_i,
  input  wire [11:0] ddc_q,
  input  wire        ddc_mark,

  input  wire [6:0]  cfg_tap_count,
  input  wire [7:0]  cfg_loading,
  input  wire [11:0] cfg_range_start,

  input  wire        solver_busy,
  input  wire        solve_done,
  input  wire [5:0]  solve_exp,
  input  wire        sweep_start,
  input  wire        sweep_done,

  output reg         capture_busy,

  output reg         replica_wr_en,
  output reg  [5:0]  replica_wr_addr,
  output wire [11:0] replica_wr_i,
  output wire [11:0] replica_wr_q,

  output reg         solve_start,
  output reg  [6:0]  solve_tap_count,
  output reg  [7:0]  solve_loading,
  output reg         solve_buffer,

  output reg         bank_wr_en,
  output reg         bank_wr_set,
  output reg  [1:0]  bank_wr_bank,
  output reg  [8:0]  bank_wr_addr,
  output wire [31:0] bank_wr_data,

  output reg         sweep_ready,
  output reg         sweep_set,
  output reg  [6:0]  sweep_tap_count,
  output reg  [5:0]  sweep_tap_exp,
  output reg  [11:0] sweep_range_start,

  output reg  [15:0] drop_count
);

  integer set;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  reg  [6:0]  tap_count_q;
  reg  [7:0]  loading_q;
  reg  [11:0] range_start_q;
  reg  [12:0] first_bin_q;
  reg         ready_q;

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      tap_count_q   <= 7'd64;
      loading_q     <= 8'd0;
      range_start_q <= 12'd0;
      first_bin_q   <= 13'd0;
      ready_q       <= 1'b0;
    end else begin
      if (cfg_tap_count < 7'd4) begin
        tap_count_q <= 7'd4;
      end else if (cfg_tap_count > 7'd64) begin
        tap_count_q <= 7'd64;
      end else begin
        tap_count_q <= cfg_tap_count;
      end
      loading_q     <= cfg_loading;
      range_start_q <= cfg_range_start;
      first_bin_q   <= 13'd0 - {1'b0, cfg_range_start};
      ready_q       <= 1'b1;
    end
  end

  // ==========================================================================
  // Set records
  // ==========================================================================

  reg  [6:0]  record_tap_count_q   [0:1];
  reg  [7:0]  record_loading_q     [0:1];
  reg  [11:0] record_range_start_q [0:1];
  reg  [5:0]  record_tap_exp_q     [0:1];
  reg  [1:0]  captured_q;
  reg  [1:0]  solved_q;
  reg  [1:0]  in_use_q;
  wire [1:0]  set_valid = captured_q & solved_q;

  // ==========================================================================
  // Trigger acceptance
  // ==========================================================================

  reg         last_set_q;
  reg         capture_set_q;
  reg         busy_seen_q;
  wire        next_set = ~last_set_q;

  // busy_seen_q holds capture_busy over every cycle since the previous DDC
  // output.  A mark that the DDC held over from a skipped sample was judged
  // in that window, so a busy cycle there drops the trigger.
  wire accept = ddc_valid & ddc_mark & ready_q & ~capture_busy & ~busy_seen_q
              & ~solver_busy & ~in_use_q[next_set];

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      busy_seen_q <= 1'b0;
    end else if (ddc_valid) begin
      busy_seen_q <= capture_busy;
    end else begin
      busy_seen_q <= busy_seen_q | capture_busy;
    end
  end

  // drop counter, kept across datapath resets
  always @(posedge clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      drop_count <= 16'd0;
    end else if (ddc_valid && ddc_mark && !accept && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ==========================================================================
  // Record position
  // ==========================================================================

  // The marked output is taken in the cycle of acceptance, from the
  // configuration, and later outputs from the counters.
  reg  [6:0]  replica_index_q;
  reg  [12:0] bin_q;
  reg  [11:0] sample_i_q;
  reg  [11:0] sample_q_q;
  reg         replica_last_q;

  wire        take          = ddc_valid & (accept | capture_busy);
  wire        write_set     = accept ? next_set : capture_set_q;
  wire [6:0]  replica_index = accept ? 7'd0 : replica_index_q;
  wire [6:0]  replica_limit = accept ? tap_count_q : record_tap_count_q[capture_set_q];
  wire [12:0] bin           = accept ? first_bin_q : bin_q;
  wire        replica_write = take & (replica_index < replica_limit);
  wire        bank_write    = take & ~bin[12];
  wire        last_bin      = take & (bin == 13'd2047);

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      replica_index_q <= 7'd0;
      bin_q           <= 13'd0;
      sample_i_q      <= 12'd0;
      sample_q_q      <= 12'd0;
      replica_last_q  <= 1'b0;
      replica_wr_en   <= 1'b0;
      replica_wr_addr <= 6'd0;
      bank_wr_en      <= 1'b0;
      bank_wr_set     <= 1'b0;
      bank_wr_bank    <= 2'd0;
      bank_wr_addr    <= 9'd0;
    end else begin
      replica_wr_en  <= replica_write;
      bank_wr_en     <= bank_write;
      replica_last_q <= replica_write & (replica_index == replica_limit - 7'd1);
      if (take) begin
        sample_i_q <= ddc_i;
        sample_q_q <= ddc_q;
        bin_q      <= bin + 13'd1;
      end
      if (replica_write) begin
        replica_wr_addr <= replica_index[5:0];
        replica_index_q <= replica_index + 7'd1;
      end
      if (bank_write) begin
        bank_wr_set  <= write_set;
        bank_wr_bank <= bin[1:0];
        bank_wr_addr <= bin[10:2];
      end
    end
  end

  assign replica_wr_i = sample_i_q;
  assign replica_wr_q = sample_q_q;
  assign bank_wr_data = {4'd0, sample_q_q, 4'd0, sample_i_q};

  // ==========================================================================
  // Capture, solve and sweep state
  // ==========================================================================

  reg solve_set_q;
  reg filter_set_q;
  reg sweep_active_q;

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      capture_busy    <= 1'b0;
      last_set_q      <= 1'b1;
      capture_set_q   <= 1'b0;
      solve_set_q     <= 1'b0;
      filter_set_q    <= 1'b0;
      sweep_active_q  <= 1'b0;
      captured_q      <= 2'b00;
      solved_q        <= 2'b00;
      in_use_q        <= 2'b00;
      solve_start     <= 1'b0;
      solve_tap_count <= 7'd0;
      solve_loading   <= 8'd0;
      solve_buffer    <= 1'b0;
      for (set = 0; set < 2; set = set + 1) begin
        record_tap_count_q[set]   <= 7'd0;
        record_loading_q[set]     <= 8'd0;
        record_range_start_q[set] <= 12'd0;
        record_tap_exp_q[set]     <= 6'd0;
      end
    end else begin

      // accepted trigger
      if (accept) begin
        capture_busy                   <= 1'b1;
        last_set_q                     <= next_set;
        capture_set_q                  <= next_set;
        in_use_q[next_set]             <= 1'b1;
        captured_q[next_set]           <= 1'b0;
        solved_q[next_set]             <= 1'b0;
        record_tap_count_q[next_set]   <= tap_count_q;
        record_loading_q[next_set]     <= loading_q;
        record_range_start_q[next_set] <= range_start_q;
        record_tap_exp_q[next_set]     <= 6'd0;
      end

      // end of capture
      if (last_bin) begin
        capture_busy              <= 1'b0;
        captured_q[capture_set_q] <= 1'b1;
      end

      // solve
      solve_start <= replica_last_q;
      if (replica_last_q) begin
        solve_set_q     <= capture_set_q;
        solve_buffer    <= capture_set_q;
        solve_tap_count <= record_tap_count_q[capture_set_q];
        solve_loading   <= record_loading_q[capture_set_q];
      end
      if (solve_done) begin
        record_tap_exp_q[solve_set_q] <= solve_exp;
        solved_q[solve_set_q]         <= 1'b1;
      end

      // sweep
      if (sweep_start) begin
        sweep_active_q <= 1'b1;
      end
      if (sweep_done) begin
        sweep_active_q           <= 1'b0;
        filter_set_q             <= ~filter_set_q;
        in_use_q[filter_set_q]   <= 1'b0;
        captured_q[filter_set_q] <= 1'b0;
        solved_q[filter_set_q]   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sweep record
  // ==========================================================================

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      sweep_ready       <= 1'b0;
      sweep_set         <= 1'b0;
      sweep_tap_count   <= 7'd0;
      sweep_tap_exp     <= 6'd0;
      sweep_range_start <= 12'd0;
    end else begin
      sweep_ready       <= set_valid[filter_set_q] & ~sweep_active_q & ~sweep_start & ~sweep_done;
      sweep_set         <= filter_set_q;
      sweep_tap_count   <= record_tap_count_q[filter_set_q];
      sweep_tap_exp     <= record_tap_exp_q[filter_set_q];
      sweep_range_start <= record_range_start_q[filter_set_q];
    end
  end

endmodule
