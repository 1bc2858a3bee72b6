// ----------------------------------------------------------------------------
// lockup_latch.v  Scan lockup latch between clock domains
// ----------------------------------------------------------------------------

module lockup_latch (
  input  wire clk,
  input  wire d,
  output wire q
);

  // transparent while clk is low
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
