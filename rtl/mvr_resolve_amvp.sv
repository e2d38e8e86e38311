// HEVC AMVP spatial candidates A and B of one list.
module mvr_resolve_amvp
  import mvr_pkg::*;
#(
  parameter bit LIST = 1'b0
) (
  input  motion_t [4:0]           nb,
  input  logic [4:0]              nb_avail,
  input  logic [4:0][1:0][3:0]    nb_pic_id,   // [slot][list]
  input  logic [4:0][1:0]         nb_long_term,
  input  logic [3:0]              target_pic_id,
  input  logic                    target_long_term,
  output logic                    a_avail,
  output logic                    b_avail,
  output logic                    a_scaled,    // A is the vector that goes through the multiplier
  output logic [31:0]             scale_mv,    // A when a_scaled, otherwise B
  output logic                    scale_on,
  output logic                    scale_list,  // list and reference index whose tx scales scale_mv
  output logic [3:0]              scale_ref,
  output logic [31:0]             other_mv     // the candidate that is not scale_mv
);

  localparam bit OTHER = !LIST;

  logic [4:0]        pf_x;
  logic [4:0]        pf_y;
  logic [4:0][31:0]  mv_x;
  logic [4:0][31:0]  mv_y;
  logic [4:0][3:0]   ref_x;
  logic [4:0][3:0]   ref_y;
  logic [4:0]        same_x;
  logic [4:0]        same_y;
  logic [4:0]        kind_x;
  logic [4:0]        kind_y;
  logic              is_scaled;

  logic              a_first;
  logic [31:0]       a_first_mv;
  logic              a_second;
  logic [31:0]       a_second_mv;
  logic              a_second_list;
  logic [3:0]        a_second_ref;
  logic              b_first;
  logic [31:0]       b_first_mv;
  logic              b_second;
  logic [31:0]       b_second_mv;
  logic              b_second_list;
  logic [3:0]        b_second_ref;
  logic              b_second_same;

  // NEIGHBOR TESTS
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      pf_x[k] = nb_avail[k] & (LIST ? nb[k].pf1 : nb[k].pf0);
      pf_y[k] = nb_avail[k] & (LIST ? nb[k].pf0 : nb[k].pf1);
      mv_x[k] = LIST ? {nb[k].mv1y, nb[k].mv1x} : {nb[k].mv0y, nb[k].mv0x};
      mv_y[k] = LIST ? {nb[k].mv0y, nb[k].mv0x} : {nb[k].mv1y, nb[k].mv1x};
      ref_x[k] = LIST ? nb[k].ref1 : nb[k].ref0;
      ref_y[k] = LIST ? nb[k].ref0 : nb[k].ref1;
      same_x[k] = pf_x[k] & (nb_pic_id[k][LIST] == target_pic_id);
      same_y[k] = pf_y[k] & (nb_pic_id[k][OTHER] == target_pic_id);
      kind_x[k] = pf_x[k] & (nb_long_term[k][LIST] == target_long_term);
      kind_y[k] = pf_y[k] & (nb_long_term[k][OTHER] == target_long_term);
    end
  end

  assign is_scaled = (nb_avail[NB_A0] & (nb[NB_A0].pf0 | nb[NB_A0].pf1))
                   | (nb_avail[NB_A1] & (nb[NB_A1].pf0 | nb[NB_A1].pf1));

  // A, SAME PICTURE
  always_comb begin
    a_first = 1'b1;
    if (same_x[NB_A0]) begin
      a_first_mv = mv_x[NB_A0];
    end else if (same_y[NB_A0]) begin
      a_first_mv = mv_y[NB_A0];
    end else if (same_x[NB_A1]) begin
      a_first_mv = mv_x[NB_A1];
    end else begin
      a_first = same_y[NB_A1];
      a_first_mv = mv_y[NB_A1];
    end
  end

  // A, SAME LONG-TERM KIND
  always_comb begin
    a_second = 1'b1;
    if (kind_x[NB_A0]) begin
      a_second_mv = mv_x[NB_A0];
      a_second_list = LIST;
      a_second_ref = ref_x[NB_A0];
    end else if (kind_y[NB_A0]) begin
      a_second_mv = mv_y[NB_A0];
      a_second_list = OTHER;
      a_second_ref = ref_y[NB_A0];
    end else if (kind_x[NB_A1]) begin
      a_second_mv = mv_x[NB_A1];
      a_second_list = LIST;
      a_second_ref = ref_x[NB_A1];
    end else begin
      a_second = kind_y[NB_A1];
      a_second_mv = mv_y[NB_A1];
      a_second_list = OTHER;
      a_second_ref = ref_y[NB_A1];
    end
  end

  // B, SAME PICTURE
  always_comb begin
    b_first = 1'b1;
    if (same_x[NB_B0]) begin
      b_first_mv = mv_x[NB_B0];
    end else if (same_y[NB_B0]) begin
      b_first_mv = mv_y[NB_B0];
    end else if (same_x[NB_B1]) begin
      b_first_mv = mv_x[NB_B1];
    end else if (same_y[NB_B1]) begin
      b_first_mv = mv_y[NB_B1];
    end else if (same_x[NB_B2]) begin
      b_first_mv = mv_x[NB_B2];
    end else begin
      b_first = same_y[NB_B2];
      b_first_mv = mv_y[NB_B2];
    end
  end

  // B, SAME LONG-TERM KIND
  // The first B of the right kind can be the same picture as the target. It is then kept
  // as it is, because its distance equals the target's and the rounded factor of two
  // equal distances is not always 256.
  always_comb begin
    b_second = 1'b1;
    if (kind_x[NB_B0]) begin
      b_second_mv = mv_x[NB_B0];
      b_second_list = LIST;
      b_second_ref = ref_x[NB_B0];
      b_second_same = same_x[NB_B0];
    end else if (kind_y[NB_B0]) begin
      b_second_mv = mv_y[NB_B0];
      b_second_list = OTHER;
      b_second_ref = ref_y[NB_B0];
      b_second_same = same_y[NB_B0];
    end else if (kind_x[NB_B1]) begin
      b_second_mv = mv_x[NB_B1];
      b_second_list = LIST;
      b_second_ref = ref_x[NB_B1];
      b_second_same = same_x[NB_B1];
    end else if (kind_y[NB_B1]) begin
      b_second_mv = mv_y[NB_B1];
      b_second_list = OTHER;
      b_second_ref = ref_y[NB_B1];
      b_second_same = same_y[NB_B1];
    end else if (kind_x[NB_B2]) begin
      b_second_mv = mv_x[NB_B2];
      b_second_list = LIST;
      b_second_ref = ref_x[NB_B2];
      b_second_same = same_x[NB_B2];
    end else begin
      b_second = kind_y[NB_B2];
      b_second_mv = mv_y[NB_B2];
      b_second_list = OTHER;
      b_second_ref = ref_y[NB_B2];
      b_second_same = same_y[NB_B2];
    end
  end

  // CANDIDATES
  // Without any A neighbor, the unscaled B moves to A and B is searched again by kind.
  always_comb begin
    if (is_scaled) begin
      a_avail = a_first | a_second;
      b_avail = b_first;
      a_scaled = !a_first;
      scale_mv = a_first ? b_first_mv : a_second_mv;
      scale_on = !a_first & !target_long_term;
      scale_list = a_second_list;
      scale_ref = a_second_ref;
      other_mv = a_first ? a_first_mv : b_first_mv;
    end else begin
      a_avail = b_first;
      b_avail = b_second;
      a_scaled = 1'b0;
      scale_mv = b_second_mv;
      scale_on = !target_long_term & !b_second_same;
      scale_list = b_second_list;
      scale_ref = b_second_ref;
      other_mv = b_first_mv;
    end
  end

endmodule
