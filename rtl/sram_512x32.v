// ----------------------------------------------------------------------------
// sram_512x32.v  Sweep bank SRAM wrapper with BIST compare
// ----------------------------------------------------------------------------

module sram_512x32 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        rst_n,

  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [31:0] din,
  output wire [31:0] dout,

  input  wire        bist_active,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [8:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_compare,
  input  wire        bist_expect,
  input  wire        bist_clear,
  output wire        fail
);

  wire        macro_clk;
  wire [31:0] macro_dout;
  wire        bist_access;
  wire        mismatch;
  reg  [31:0] dout_q;
  reg  [1:0]  bist_read_q;
  reg         compare_q;
  reg         expect_q;
  reg         fail_q;

  // ==========================================================================
  // Macro
  // ==========================================================================

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (men | bist_active),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // full depth, every BIST address is a word of this macro
  assign bist_access = bist_men;

  // A_CLK and A_BIST_CLK share one net because the Liberty times A_DOUT from A_CLK only
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  // Clock-to-output is about 6.4 ns at the slow corner, so A_DOUT goes straight
  // into flops placed at the pin edge, loaded every cycle without an enable.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dout_q <= 32'd0;
    else
      dout_q <= macro_dout;
  end

  assign dout = dout_q;

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  assign mismatch = (dout_q != {32{expect_q}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= 2'b00;
      compare_q   <= 1'b0;
      expect_q    <= 1'b0;
      fail_q      <= 1'b0;
    end else begin
      bist_read_q <= {bist_read_q[0], bist_access & bist_ren};
      // Loading only for this macro's own reads keeps each copy distinct, so
      // synthesis cannot merge the twelve registers back into one.
      compare_q   <= bist_compare & bist_read_q[0];
      if (bist_read_q[0])
        expect_q  <= bist_expect;
      if (bist_clear)
        fail_q <= 1'b0;
      else if (compare_q && bist_read_q[1] && mismatch)
        fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

  // ==========================================================================
  // Access rule around A_BIST_EN
  // ==========================================================================

  reg bist_en_q;
  reg bist_en_changed_q;
  reg access_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q         <= 1'b0;
      bist_en_changed_q <= 1'b0;
      access_q          <= 1'b0;
    end else begin
      bist_en_q         <= bist_en;
      bist_en_changed_q <= (bist_en != bist_en_q);
      access_q          <= men | bist_men;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_en != bist_en_q)
      assert (!(men | bist_men) && !access_q)
        else $error("sram_512x32: access next to an A_BIST_EN change");
    if (rst_n && bist_en_changed_q)
      assert (!(men | bist_men))
        else $error("sram_512x32: access in the cycle after an A_BIST_EN change");
  end

endmodule
