// ----------------------------------------------------------------------------
// solver_round.v  Rounding right shift with 18-bit saturation
// ----------------------------------------------------------------------------

module solver_round (
  input  wire signed [47:0] value,
  input  wire        [4:0]  shift,
  output reg  signed [17:0] result
);

  wire signed [48:0] shifted;
  wire signed [48:0] rounded;

  // one guard bit below the result carries the rounding increment
  assign shifted = $signed({value, 1'b0}) >>> shift;
  assign rounded = (shifted >>> 1) + $signed({48'd0, shifted[0]});

  always @(*) begin
    if (rounded > 49'sd131071)
      result = 18'sd131071;
    else if (rounded < -49'sd131072)
      result = -18'sd131072;
    else
      result = rounded[17:0];
  end

endmodule
