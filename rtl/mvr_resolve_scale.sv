// Motion vector component scaled by a distance factor, with rounding and clipping.
module mvr_resolve_scale (
  input  logic signed [12:0] factor,
  input  logic signed [15:0] mv,
  output logic signed [15:0] scaled
);

  logic               negative;
  logic signed [28:0] product;
  logic signed [20:0] shifted;

  // MULTIPLY AND ROUND
  // Sign(p) * ((Abs(p) + 127) >> 8) equals (p + 127 + (p < 0)) >> 8, so the rounding
  // constant joins the product and no absolute value is formed.
  assign negative = factor[12] ^ mv[15];
  assign product = factor * mv + (negative ? 29'sd128 : 29'sd127);
  assign shifted = 21'(product >>> 8);

  // CLIP
  always_comb begin
    if (shifted < -21'sd32768) begin
      scaled = -16'sd32768;
    end else if (shifted > 21'sd32767) begin
      scaled = 16'sd32767;
    end else begin
      scaled = shifted[15:0];
    end
  end

endmodule
