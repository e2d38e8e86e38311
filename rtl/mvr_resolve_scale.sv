// Motion vector component multiplied by a distance factor and rounded, before clipping.
module mvr_resolve_scale (
  input  logic signed [12:0] factor,
  input  logic signed [15:0] mv,
  output logic signed [20:0] shifted
);

  logic               negative;
  logic signed [28:0] product;

  // MULTIPLY AND ROUND
  // Sign(p) * ((Abs(p) + 127) >> 8) equals (p + 127 + (p < 0)) >> 8, so the rounding
  // constant joins the product and no absolute value is formed. The clip to 16 bits is
  // left to the cycle that reads the result.
  assign negative = factor[12] ^ mv[15];
  assign product = factor * mv + (negative ? 29'sd128 : 29'sd127);
  assign shifted = 21'(product >>> 8);

endmodule
