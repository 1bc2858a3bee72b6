// ----------------------------------------------------------------------------
// reg_ring.v  Serial register ring and clk-side registers
// ----------------------------------------------------------------------------

module reg_ring (
  input  wire        ring_clk,
  input  wire        rst_ring_n,
  input  wire        ring_sel,
  input  wire        ring_di,
  output wire        ring_do,

  input  wire        clk,
  input  wire        rst_core_n,
  output wire [6:0]  cfg_tap_count,
  output wire [7:0]  cfg_loading,
  output wire [11:0] cfg_range_start,
  output wire        dp_reset,
  output wire        mbist_run,
  output wire [11:0] mbist_select,

  input  wire        mbist_done,
  input  wire [11:0] mbist_fail,
  input  wire [15:0] drop_count,
  input  wire [15:0] solve_cycles,
  input  wire [16:0] sweep_cycles
);

  localparam integer CONFIG_BITS = 41;
  localparam integer STATUS_BITS = 63;
  localparam integer RING_BITS   = CONFIG_BITS + STATUS_BITS;

  // select, run, dp_reset, range_start, loading, tap_count
  localparam [CONFIG_BITS-1:0] CONFIG_RESET = {12'hfff, 1'b0, 1'b0, 12'd0, 8'd16, 7'd64};

  reg                    sel_q;
  reg  [RING_BITS-1:0]   shift_q;
  reg  [CONFIG_BITS-1:0] shadow_q;
  reg                    request_q;
  reg                    ack_seen_q;
  reg  [STATUS_BITS-1:0] status_hold_q;
  wire                   ack_sync;

  wire                   request_sync;
  wire                   update;
  reg                    ack_q;
  reg  [CONFIG_BITS-1:0] config_q;
  reg  [STATUS_BITS-1:0] snapshot_q;

  wire                   reserved_bit;
  wire [STATUS_BITS-1:0] status;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      sel_q         <= 1'b0;
      shift_q       <= {RING_BITS{1'b0}};
      shadow_q      <= CONFIG_RESET;
      request_q     <= 1'b0;
      ack_seen_q    <= 1'b0;
      status_hold_q <= {STATUS_BITS{1'b0}};
    end else begin
      sel_q <= ring_sel;

      // capture and shift
      if (ring_sel && !sel_q)
        shift_q <= {status_hold_q, shadow_q};
      else if (ring_sel)
        shift_q <= {ring_di, shift_q[RING_BITS-1:1]};

      // update
      if (!ring_sel && sel_q) begin
        shadow_q  <= shift_q[CONFIG_BITS-1:0];
        request_q <= ~request_q;
      end

      // snapshot returned by clk
      if (ack_sync != ack_seen_q) begin
        status_hold_q <= snapshot_q;
        ack_seen_q    <= ack_sync;
      end
    end
  end

  assign ring_do = shift_q[0];

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Clk side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Bit 103 comes from a tie cell so that a metal-only change can rewire it.
  sg13g2_tielo u_reserved_tie (
    .L_LO (reserved_bit)
  );

  assign status = {reserved_bit, sweep_cycles, solve_cycles, drop_count, mbist_fail, mbist_done};
  assign update = (request_sync != ack_q);

  // shadow_q and snapshot_q are held steady from one toggle to the next, so
  // they cross without synchronizers
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_q      <= 1'b0;
      config_q   <= CONFIG_RESET;
      snapshot_q <= {STATUS_BITS{1'b0}};
    end else if (update) begin
      ack_q      <= request_sync;
      config_q   <= shadow_q;
      snapshot_q <= status;
    end
  end

  assign cfg_tap_count   = config_q[6:0];
  assign cfg_loading     = config_q[14:7];
  assign cfg_range_start = config_q[26:15];
  assign dp_reset        = config_q[27];
  assign mbist_run       = config_q[28];
  assign mbist_select    = config_q[40:29];

endmodule
