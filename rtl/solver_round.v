// ----------------------------------------------------------------------------
// solver_round.v  Rounding right shift with 18-bit saturation
// ----------------------------------------------------------------------------

module solver_round (
  input  wire signed [47:0] value,
  input  wire        [4:0]  shift,
  input  wire        [46:0] overflow_mask,
  input  wire        [46:0] carry_mask,
  output reg  signed [17:0] result
);

  wire signed [48:0] shifted;
  wire        [17:0] truncated;
  wire               guard;
  wire               positive_overflow;
  wire               negative_overflow;

  // one guard bit below the result carries the rounding increment
  assign shifted   = $signed({value, 1'b0}) >>> shift;
  assign truncated = shifted[18:1];
  assign guard     = shifted[0];

  // Range is decided on the unshifted value through masks registered with
  // the shift, in parallel with the shifter and the 18-bit increment.
  // overflow_mask covers the bits above the result, and carry_mask the
  // guard and the 17 bits above it, so that 131071 rounding up is caught.
  // A negative value rounding up to -131072 lands on the saturation value
  // anyway, so the negative side needs no guard term.
  assign positive_overflow = ~value[47] & ((|(value[46:0] & overflow_mask))
                                           | ((|carry_mask) & (&(value[46:0] | ~carry_mask))));
  assign negative_overflow =  value[47] & ~(&(value[46:0] | ~overflow_mask));

  always @(*) begin
    if (positive_overflow)
      result = 18'sd131071;
    else if (negative_overflow)
      result = -18'sd131072;
    else
      result = truncated + {17'd0, guard};
  end

endmodule
