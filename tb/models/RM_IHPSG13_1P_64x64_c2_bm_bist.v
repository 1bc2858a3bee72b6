// ----------------------------------------------------------------------------
// RM_IHPSG13_1P_64x64_c2_bm_bist.v  64x64 SRAM model with optional stuck bit
// ----------------------------------------------------------------------------

`celldefine
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // ==========================================================================
  // Fault site
  // ==========================================================================

  localparam [5:0] FAULT_WORD  = 6'd37;
  localparam       FAULT_BIT   = 42;
  localparam       FAULT_VALUE = 1'b0;

  reg [8*160-1:0] instance_path;
  reg [8*32-1:0]  fault_name;
  reg             fault_enable;
  reg             fault_word_read;
  integer         path_length;
  integer         name_length;
  integer         start;
  integer         offset;
  reg             match;

  // The stuck bit is armed only by +fault=NAME and only in the instance whose
  // hierarchical path contains NAME, so one model serves both tap buffers.
  initial begin
    fault_enable    = 1'b0;
    fault_word_read = 1'b0;
    fault_name      = 0;
    if ($value$plusargs("fault=%s", fault_name)) begin
      $sformat(instance_path, "%m");
      path_length = 0;
      while (path_length < 160 && instance_path[8*path_length +: 8] != 8'd0)
        path_length = path_length + 1;
      name_length = 0;
      while (name_length < 32 && fault_name[8*name_length +: 8] != 8'd0)
        name_length = name_length + 1;
      for (start = 0; start + name_length <= path_length; start = start + 1) begin
        match = (name_length > 0);
        for (offset = 0; offset < name_length; offset = offset + 1)
          if (instance_path[8*(start+offset) +: 8] != fault_name[8*offset +: 8])
            match = 1'b0;
        if (match)
          fault_enable = 1'b1;
      end
      if (fault_enable)
        $display("%m: stuck-at-%0d on bit %0d of word %0d", FAULT_VALUE, FAULT_BIT, FAULT_WORD);
    end
  end

  // ==========================================================================
  // Kit behaviour
  // ==========================================================================

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // ==========================================================================
  // Stuck bit on read
  // ==========================================================================

  wire       access_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire       access_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire       access_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [5:0] access_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // The output register of the kit model loads on every enabled read,
  // write-through included, so the flag follows the same condition.
  always @(posedge access_clk)
    if (access_men && access_ren)
      fault_word_read <= fault_enable && (access_addr == FAULT_WORD);

  assign A_DOUT = fault_word_read ? {core_dout[63:FAULT_BIT+1], FAULT_VALUE, core_dout[FAULT_BIT-1:0]}
                                  : core_dout;

endmodule
`endcelldefine
