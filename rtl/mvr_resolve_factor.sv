// Distance scale factor of a POC distance and the reciprocal of another.
module mvr_resolve_factor (
  input  logic signed [7:0]  tb,
  input  logic signed [15:0] tx,
  output logic signed [12:0] factor
);

  logic signed [23:0] product;
  logic signed [17:0] rounded;

  assign product = tb * tx;
  assign rounded = 18'((product + 24'sd32) >>> 6);

  // CLIP TO 13 BITS
  always_comb begin
    if (rounded < -18'sd4096) begin
      factor = -13'sd4096;
    end else if (rounded > 18'sd4095) begin
      factor = 13'sd4095;
    end else begin
      factor = rounded[12:0];
    end
  end

endmodule
