// AVC motion vector predictor of one list, with the spatial direct reference choice.
module mvr_resolve_avc
  import mvr_pkg::*;
(
  input  logic              list,
  input  motion_t [4:0]     nb,              // A in NB_A1, B in NB_B1, C in NB_B0, D in NB_B2
  input  logic [4:0]        nb_avail,
  input  logic              direct,          // spatial direct: reference from the neighbors
  input  logic              skip,            // P_Skip: reference 0
  input  logic [3:0]        ref_idx,         // otherwise
  input  logic [1:0]        part_idx,
  input  logic              wide,            // 16x8
  input  logic              tall,            // 8x16
  output logic signed [4:0] direct_ref,      // negative when the list is not used
  output logic [31:0]       mvp,             // {y, x}
  output logic              skip_zero        // a P_Skip condition for the zero vector holds
);

  logic                    avail_a;
  logic                    avail_b;
  logic                    avail_c;
  logic signed [4:0]       ref_a;
  logic signed [4:0]       ref_b;
  logic signed [4:0]       ref_c;
  logic [31:0]             mv_a;
  logic [31:0]             mv_b;
  logic [31:0]             mv_c;
  logic signed [4:0]       median_ref_b;
  logic signed [4:0]       median_ref_c;
  logic [31:0]             median_mv_b;
  logic [31:0]             median_mv_c;
  logic signed [4:0]       min_bc;
  logic signed [4:0]       target;
  logic                    match_a;
  logic                    match_b;
  logic                    match_c;
  logic [31:0]             median;
  logic                    directional;

  // NEIGHBORS A, B, C WITH C REPLACED BY D
  // An intra or unused neighbor is available with reference -1 and a zero vector.
  logic [4:0]       pf;
  logic [4:0][3:0]  ref_idx_nb;
  logic [4:0][31:0] mv_nb;
  logic [4:0]       used;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      pf[k] = list ? nb[k].pf1 : nb[k].pf0;
      ref_idx_nb[k] = list ? nb[k].ref1 : nb[k].ref0;
      mv_nb[k] = list ? {nb[k].mv1y, nb[k].mv1x} : {nb[k].mv0y, nb[k].mv0x};
      used[k] = nb_avail[k] & pf[k];
    end
  end

  assign avail_a = nb_avail[NB_A1];
  assign avail_b = nb_avail[NB_B1];
  assign avail_c = nb_avail[NB_B0] | nb_avail[NB_B2];
  assign ref_a = used[NB_A1] ? {1'b0, ref_idx_nb[NB_A1]} : -5'sd1;
  assign ref_b = used[NB_B1] ? {1'b0, ref_idx_nb[NB_B1]} : -5'sd1;
  assign mv_a = used[NB_A1] ? mv_nb[NB_A1] : 32'd0;
  assign mv_b = used[NB_B1] ? mv_nb[NB_B1] : 32'd0;

  always_comb begin
    if (nb_avail[NB_B0]) begin
      ref_c = used[NB_B0] ? {1'b0, ref_idx_nb[NB_B0]} : -5'sd1;
      mv_c = used[NB_B0] ? mv_nb[NB_B0] : 32'd0;
    end else begin
      ref_c = used[NB_B2] ? {1'b0, ref_idx_nb[NB_B2]} : -5'sd1;
      mv_c = used[NB_B2] ? mv_nb[NB_B2] : 32'd0;
    end
  end

  // SPATIAL DIRECT REFERENCE (MINPOSITIVE)
  function automatic logic signed [4:0] min_positive(logic signed [4:0] x, logic signed [4:0] y);
    if (x >= 0 && y >= 0) begin
      return (x < y) ? x : y;
    end
    return (x > y) ? x : y;
  endfunction

  assign min_bc = min_positive(ref_b, ref_c);
  assign direct_ref = min_positive(ref_a, min_bc);

  always_comb begin
    if (direct) begin
      target = direct_ref;
    end else if (skip) begin
      target = 5'sd0;
    end else begin
      target = {1'b0, ref_idx};
    end
  end

  // MEDIAN WITH B AND C BOTH UNAVAILABLE
  always_comb begin
    if (!avail_b && !avail_c && avail_a) begin
      median_ref_b = ref_a;
      median_ref_c = ref_a;
      median_mv_b = mv_a;
      median_mv_c = mv_a;
    end else begin
      median_ref_b = ref_b;
      median_ref_c = ref_c;
      median_mv_b = mv_b;
      median_mv_c = mv_c;
    end
  end

  assign match_a = (ref_a == target);
  assign match_b = (median_ref_b == target);
  assign match_c = (median_ref_c == target);

  function automatic logic [15:0] median3(logic signed [15:0] x, logic signed [15:0] y, logic signed [15:0] z);
    logic signed [15:0] low;
    logic signed [15:0] high;
    low = (x < y) ? x : y;
    high = (x < y) ? y : x;
    if (z < low) begin
      return low;
    end else if (z > high) begin
      return high;
    end
    return z;
  endfunction

  always_comb begin
    if (match_a && !match_b && !match_c) begin
      median = mv_a;
    end else if (!match_a && match_b && !match_c) begin
      median = median_mv_b;
    end else if (!match_a && !match_b && match_c) begin
      median = median_mv_c;
    end else begin
      median[15:0] = median3(mv_a[15:0], median_mv_b[15:0], median_mv_c[15:0]);
      median[31:16] = median3(mv_a[31:16], median_mv_b[31:16], median_mv_c[31:16]);
    end
  end

  // 16X8 AND 8X16 DIRECTIONS
  assign directional = !direct && !skip && (wide || tall);

  always_comb begin
    mvp = median;
    if (directional) begin
      if (wide && part_idx == 2'd0 && ref_b == target) begin
        mvp = mv_b;
      end else if (wide && part_idx != 2'd0 && ref_a == target) begin
        mvp = mv_a;
      end else if (tall && part_idx == 2'd0 && ref_a == target) begin
        mvp = mv_a;
      end else if (tall && part_idx != 2'd0 && ref_c == target) begin
        mvp = mv_c;
      end
    end
  end

  // P_SKIP ZERO CONDITIONS
  assign skip_zero = !avail_a
                   | !avail_b
                   | (ref_a == 5'sd0 && mv_a == 32'd0)
                   | (ref_b == 5'sd0 && mv_b == 32'd0);

endmodule
