// ----------------------------------------------------------------------------
// scan_cells.v  Cell models that the Liberty read leaves out
// ----------------------------------------------------------------------------

/* verilator lint_off LATCH */

// ============================================================================
// Clock gate
// ============================================================================

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ============================================================================
// Pads
// ============================================================================

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut4mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule
