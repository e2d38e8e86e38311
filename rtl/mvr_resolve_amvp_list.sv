// HEVC AMVP list of two predictors and the selection by the mvp flag.
module mvr_resolve_amvp_list (
  input  logic        a_avail,
  input  logic        b_avail,
  input  logic        a_scaled,
  input  logic        col_avail,
  input  logic [31:0] other_mv,
  input  logic [31:0] scaled_mv,
  input  logic [31:0] col_mv,
  input  logic        mvp_flag,
  output logic [31:0] mvp
);

  logic [31:0] a_mv;
  logic [31:0] b_mv;
  logic        b_kept;
  logic [31:0] third_mv;

  assign a_mv = a_scaled ? scaled_mv : other_mv;
  assign b_mv = a_scaled ? other_mv : scaled_mv;

  // DUPLICATE REMOVAL
  assign b_kept = b_avail & !(a_avail & (a_mv == b_mv));

  // TEMPORAL OR ZERO FILL
  assign third_mv = col_avail ? col_mv : 32'd0;

  // SELECTION
  always_comb begin
    if (!mvp_flag) begin
      if (a_avail) begin
        mvp = a_mv;
      end else if (b_kept) begin
        mvp = b_mv;
      end else begin
        mvp = third_mv;
      end
    end else begin
      if (a_avail & b_kept) begin
        mvp = b_mv;
      end else if (a_avail | b_kept) begin
        mvp = third_mv;
      end else begin
        mvp = 32'd0;
      end
    end
  end

endmodule
