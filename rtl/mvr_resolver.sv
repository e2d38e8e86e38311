// Candidate builder and selector: merge, AMVP and AVC prediction with scaling, cycles 2 to 7.
module mvr_resolver
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // CYCLE 2
  input  logic                 in_valid,
  input  pu_ctx_t              in_pu,
  input  motion_t [4:0]        in_nb,           // slots NB_A0 to NB_B2
  input  logic [4:0]           in_nb_avail,     // decoded and inside picture and CTU flags; intra not excluded
  input  logic [4:0]           in_nb_merge_ok,  // merge only: not cut by the parallel merge level or part_idx rules
  input  col_t                 in_col_br,       // bottom-right collocated block
  input  logic                 in_col_br_avail, // inside the picture and the CTU row, no error
  input  scale_t [1:0][15:0]   in_scale,        // [list][ref_idx]

  // CYCLE 3
  input  col_t                 in_col_ctr,      // centre block (AVC: the macroblock's block)
  input  logic                 in_col_ctr_avail,

  // CYCLE 7
  output logic                 out_valid,
  output motion_t              out_motion
);

  // SCALE TABLE LOOKUPS
  logic [4:0][1:0][3:0]  nb_pic_id;
  logic [4:0][1:0]       nb_long_term;
  logic [4:0][1:0][15:0] nb_tx;
  logic [1:0][3:0]       target_ref;
  scale_t [1:0]          target;
  logic [3:0]            zero_ref_m1;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      nb_pic_id[k][0] = in_scale[0][in_nb[k].ref0].pic_id;
      nb_pic_id[k][1] = in_scale[1][in_nb[k].ref1].pic_id;
      nb_long_term[k][0] = in_scale[0][in_nb[k].ref0].long_term;
      nb_long_term[k][1] = in_scale[1][in_nb[k].ref1].long_term;
      nb_tx[k][0] = in_scale[0][in_nb[k].ref0].tx;
      nb_tx[k][1] = in_scale[1][in_nb[k].ref1].tx;
    end
  end

  // Merge and AVC direct use reference index 0 as the target of both lists.
  assign target_ref[0] = in_pu.merge ? 4'd0 : in_pu.ref_l0;
  assign target_ref[1] = in_pu.merge ? 4'd0 : in_pu.ref_l1;
  assign target[0] = in_scale[0][target_ref[0]];
  assign target[1] = in_scale[1][target_ref[1]];

  always_comb begin
    if (in_pu.slice_type == SLICE_B && in_pu.num_ref_l1_m1 < in_pu.num_ref_l0_m1) begin
      zero_ref_m1 = in_pu.num_ref_l1_m1;
    end else begin
      zero_ref_m1 = in_pu.num_ref_l0_m1;
    end
  end

  // CYCLE 3 REGISTERS
  logic                  c3_valid;
  logic                  c3_avc;
  logic                  c3_slice_b;
  logic [3:0]            c3_zero_ref_m1;
  logic                  c3_tmvp;
  logic                  c3_col_from_l0;
  logic                  c3_no_backward;
  logic [1:0]            c3_quadrant;      // {y4[1], x4[1]}
  logic                  c3_small_block;
  logic                  c3_wide;
  logic                  c3_tall;
  logic [1:0]            c3_part_idx;
  logic                  c3_merge;
  logic [2:0]            c3_merge_idx;
  logic [1:0]            c3_pred_idc;
  logic                  c3_mvp_l0;
  logic                  c3_mvp_l1;
  logic [3:0]            c3_ref_l0;
  logic [3:0]            c3_ref_l1;
  logic [31:0]           c3_mvd_l0;        // {y, x}, zero for merge
  logic [31:0]           c3_mvd_l1;
  motion_t [4:0]         c3_nb;
  logic [4:0]            c3_nb_avail;
  logic [4:0]            c3_nb_merge_ok;
  logic [4:0][1:0][3:0]  c3_nb_pic_id;
  logic [4:0][1:0]       c3_nb_long_term;
  logic [4:0][1:0][15:0] c3_nb_tx;
  logic [1:0][3:0]       c3_target_pic_id;
  logic [1:0]            c3_target_long_term;
  logic [1:0][7:0]       c3_target_tb;
  logic [63:0]           c3_br_mv;         // {mv1y, mv1x, mv0y, mv0x}
  logic [31:0]           c3_br_tx;
  logic [15:0]           c3_br_dist;
  logic [1:0]            c3_br_long_term;
  logic [1:0]            c3_br_pf;
  logic                  c3_br_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c3_avc <= in_pu.avc;
      c3_slice_b <= (in_pu.slice_type == SLICE_B);
      c3_zero_ref_m1 <= zero_ref_m1;
      c3_tmvp <= in_pu.tmvp;
      c3_col_from_l0 <= in_pu.col_from_l0;
      c3_no_backward <= in_pu.no_backward;
      c3_quadrant <= {in_pu.y4[1], in_pu.x4[1]};
      c3_small_block <= ({1'b0, in_pu.w4_m1} + {1'b0, in_pu.h4_m1} == 5'd1);
      c3_wide <= (in_pu.w4_m1 == 4'd3) && (in_pu.h4_m1 == 4'd1);
      c3_tall <= (in_pu.w4_m1 == 4'd1) && (in_pu.h4_m1 == 4'd3);
      c3_part_idx <= in_pu.part_idx;
      c3_merge <= in_pu.merge;
      c3_merge_idx <= in_pu.merge_idx;
      c3_pred_idc <= in_pu.inter_pred_idc;
      c3_mvp_l0 <= in_pu.mvp_l0;
      c3_mvp_l1 <= in_pu.mvp_l1;
      c3_ref_l0 <= in_pu.ref_l0;
      c3_ref_l1 <= in_pu.ref_l1;
      c3_mvd_l0 <= in_pu.merge ? 32'd0 : {in_pu.mvd_l0y, in_pu.mvd_l0x};
      c3_mvd_l1 <= in_pu.merge ? 32'd0 : {in_pu.mvd_l1y, in_pu.mvd_l1x};
      c3_nb <= in_nb;
      c3_nb_avail <= in_nb_avail;
      c3_nb_merge_ok <= in_nb_merge_ok;
      c3_nb_pic_id <= nb_pic_id;
      c3_nb_long_term <= nb_long_term;
      c3_nb_tx <= nb_tx;
      c3_target_pic_id <= {target[1].pic_id, target[0].pic_id};
      c3_target_long_term <= {target[1].long_term, target[0].long_term};
      c3_target_tb <= {target[1].tb, target[0].tb};
      c3_br_mv <= {in_col_br.mv1y, in_col_br.mv1x, in_col_br.mv0y, in_col_br.mv0x};
      c3_br_tx <= {in_col_br.tx1, in_col_br.tx0};
      c3_br_dist <= {in_col_br.dist1, in_col_br.dist0};
      c3_br_long_term <= {in_col_br.lt1, in_col_br.lt0};
      c3_br_pf <= {in_col_br.pf1, in_col_br.pf0};
      c3_br_avail <= in_col_br_avail & !in_col_br.err;
    end
  end

  // CYCLE 3: HEVC MERGE SPATIAL CANDIDATES
  logic [3:0][4:0] slot_select;
  logic [2:0]      spatial_count;

  mvr_resolve_merge u_merge (
    .nb            (c3_nb),
    .nb_avail      (c3_nb_avail),
    .nb_merge_ok   (c3_nb_merge_ok),
    .slot_select   (slot_select),
    .spatial_count (spatial_count)
  );

  // CYCLE 3: HEVC AMVP SPATIAL CANDIDATES
  logic [1:0]       amvp_a_avail;
  logic [1:0]       amvp_b_avail;
  logic [1:0]       amvp_a_scaled;
  logic [1:0][31:0] amvp_scale_mv;
  logic [1:0]       amvp_scale_on;
  logic [1:0][15:0] amvp_scale_tx;
  logic [1:0][31:0] amvp_other_mv;

  for (genvar list = 0; list < 2; list++) begin : g_amvp
    mvr_resolve_amvp #(
      .LIST (list[0])
    ) u_amvp (
      .nb               (c3_nb),
      .nb_avail         (c3_nb_avail),
      .nb_pic_id        (c3_nb_pic_id),
      .nb_long_term     (c3_nb_long_term),
      .nb_tx            (c3_nb_tx),
      .target_pic_id    (c3_target_pic_id[list]),
      .target_long_term (c3_target_long_term[list]),
      .a_avail          (amvp_a_avail[list]),
      .b_avail          (amvp_b_avail[list]),
      .a_scaled         (amvp_a_scaled[list]),
      .scale_mv         (amvp_scale_mv[list]),
      .scale_on         (amvp_scale_on[list]),
      .scale_tx         (amvp_scale_tx[list]),
      .other_mv         (amvp_other_mv[list])
    );
  end

  // CYCLE 3: COLLOCATED CANDIDATES
  col_t             bottom_right;
  logic [1:0]       col_enable;
  logic [1:0]       col_avail;
  logic [1:0][31:0] col_mv;
  logic [1:0]       col_scale;
  logic [1:0][15:0] col_tx;

  always_comb begin
    bottom_right = '0;
    {bottom_right.mv1y, bottom_right.mv1x, bottom_right.mv0y, bottom_right.mv0x} = c3_br_mv;
    {bottom_right.tx1, bottom_right.tx0} = c3_br_tx;
    {bottom_right.dist1, bottom_right.dist0} = c3_br_dist;
    {bottom_right.lt1, bottom_right.lt0} = c3_br_long_term;
    {bottom_right.pf1, bottom_right.pf0} = c3_br_pf;
  end

  assign col_enable[0] = c3_tmvp & !c3_avc;
  assign col_enable[1] = c3_tmvp & !c3_avc & c3_slice_b;

  for (genvar list = 0; list < 2; list++) begin : g_col
    mvr_resolve_col #(
      .LIST (list[0])
    ) u_col (
      .enable             (col_enable[list]),
      .no_backward        (c3_no_backward),
      .col_from_l0        (c3_col_from_l0),
      .bottom_right       (bottom_right),
      .bottom_right_avail (c3_br_avail),
      .centre             (in_col_ctr),
      .centre_avail       (in_col_ctr_avail),
      .target_long_term   (c3_target_long_term[list]),
      .target_tb          (c3_target_tb[list]),
      .avail              (col_avail[list]),
      .mv                 (col_mv[list]),
      .scale              (col_scale[list]),
      .tx                 (col_tx[list])
    );
  end

  // CYCLE 3: AVC PREDICTION
  logic                   avc_direct;
  logic                   avc_skip;
  logic [1:0][4:0]        avc_direct_ref;
  logic [1:0][31:0]       avc_mvp;
  logic [1:0]             avc_skip_zero;
  logic                   direct_zero;
  logic                   col_zero;
  logic [1:0]             avc_pf;
  logic [1:0][3:0]        avc_ref;
  logic [1:0][31:0]       avc_mv;

  assign avc_direct = c3_merge & c3_slice_b;
  assign avc_skip = c3_merge & !c3_slice_b;

  for (genvar list = 0; list < 2; list++) begin : g_avc
    mvr_resolve_avc #(
      .LIST (list[0])
    ) u_avc (
      .nb         (c3_nb),
      .nb_avail   (c3_nb_avail),
      .direct     (avc_direct),
      .skip       (avc_skip),
      .ref_idx    (list == 0 ? c3_ref_l0 : c3_ref_l1),
      .part_idx   (c3_part_idx),
      .wide       (c3_wide),
      .tall       (c3_tall),
      .direct_ref (avc_direct_ref[list]),
      .mvp        (avc_mvp[list]),
      .skip_zero  (avc_skip_zero[list])
    );
  end

  // colZeroFlag also needs a short-term RefPicList1[0], which only this slice knows.
  assign direct_zero = avc_direct_ref[0][4] & avc_direct_ref[1][4];
  assign col_zero = in_col_ctr_avail
                  & !in_col_ctr.err
                  & in_col_ctr.col_zero[c3_quadrant]
                  & !c3_target_long_term[1];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      if (avc_direct) begin
        avc_pf[list] = direct_zero | !avc_direct_ref[list][4];
        avc_ref[list] = direct_zero ? 4'd0 : avc_direct_ref[list][3:0];
        if (direct_zero || avc_direct_ref[list][4] || (avc_direct_ref[list] == 5'd0 && col_zero)) begin
          avc_mv[list] = 32'd0;
        end else begin
          avc_mv[list] = avc_mvp[list];
        end
      end else if (avc_skip) begin
        avc_pf[list] = (list == 0);
        avc_ref[list] = 4'd0;
        avc_mv[list] = (list == 0 && !avc_skip_zero[0]) ? avc_mvp[0] : 32'd0;
      end else begin
        avc_pf[list] = (list == 0) ? (c3_pred_idc != PRED_L1) : (c3_pred_idc != PRED_L0);
        avc_ref[list] = (list == 0) ? c3_ref_l0 : c3_ref_l1;
        avc_mv[list] = avc_mvp[list];
      end
    end
  end

  // CYCLE 3 AND 4: DISTANCE FACTORS AND MULTIPLIER OPERANDS
  // List 1 of a bi-predictive AMVP PU follows list 0 through the same multipliers one
  // cycle later. Its collocated choice is held from cycle 3, when the centre block is valid.
  logic                    c4_valid;
  logic                    amvp_bi;
  logic                    second_pass;
  logic                    lane;             // list of the AMVP pass
  logic [1:0][7:0]         factor_tb;
  logic [1:0][15:0]        factor_tx;
  logic [1:0]              factor_on;
  logic [1:0][31:0]        operand_mv;
  logic [1:0][12:0]        factor;
  logic [1:0][31:0]        c4_operand_mv;
  logic [1:0][12:0]        c4_operand_factor;
  logic                    c4_col1_avail;
  logic [31:0]             c4_col1_mv;
  logic                    c4_col1_scale;
  logic [15:0]             c4_col1_tx;
  logic                    c4_col0_avail;

  assign amvp_bi = !c3_avc & !c3_merge & (c3_pred_idc == PRED_BI);
  assign second_pass = c4_valid & amvp_bi;
  assign lane = second_pass | (c3_pred_idc == PRED_L1);

  always_comb begin
    if (second_pass) begin
      factor_tb = {c3_target_tb[1], c3_target_tb[1]};
      factor_tx = {c4_col1_tx, amvp_scale_tx[1]};
      factor_on = {c4_col1_scale, amvp_scale_on[1]};
      operand_mv = {c4_col1_mv, amvp_scale_mv[1]};
    end else if (c3_avc) begin
      factor_tb = c3_target_tb;
      factor_tx = col_tx;
      factor_on = 2'b00;
      operand_mv = avc_mv;
    end else if (c3_merge) begin
      factor_tb = c3_target_tb;
      factor_tx = col_tx;
      factor_on = col_scale;
      operand_mv = col_mv;
    end else begin
      factor_tb = {c3_target_tb[lane], c3_target_tb[lane]};
      factor_tx = {col_tx[lane], amvp_scale_tx[lane]};
      factor_on = {col_scale[lane], amvp_scale_on[lane]};
      operand_mv = {col_mv[lane], amvp_scale_mv[lane]};
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_factor
    mvr_resolve_factor u_factor (
      .tb     (factor_tb[pair]),
      .tx     (factor_tx[pair]),
      .factor (factor[pair])
    );
  end

  // A factor of 256 passes a vector through unchanged.
  always_ff @(posedge clk) begin
    if (c3_valid || second_pass) begin
      for (int pair = 0; pair < 2; pair++) begin
        c4_operand_mv[pair] <= operand_mv[pair];
        c4_operand_factor[pair] <= factor_on[pair] ? factor[pair] : 13'd256;
      end
    end
  end

  // CYCLE 4 REGISTERS
  logic [3:0][4:0]  c4_slot_select;
  logic [2:0]       c4_spatial_count;
  logic [1:0]       c4_avc_pf;
  logic [1:0][3:0]  c4_avc_ref;
  logic             c4_a_avail;
  logic             c4_b_avail;
  logic             c4_a_scaled;
  logic [31:0]      c4_other_mv;
  logic             c4_second_a_avail;
  logic             c4_second_b_avail;
  logic             c4_second_a_scaled;
  logic [31:0]      c4_second_other_mv;

  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_slot_select <= slot_select;
      c4_spatial_count <= spatial_count;
      c4_col0_avail <= col_avail[0];
      c4_col1_avail <= col_avail[1];
      c4_col1_mv <= col_mv[1];
      c4_col1_scale <= col_scale[1];
      c4_col1_tx <= col_tx[1];
      c4_avc_pf <= avc_pf;
      c4_avc_ref <= avc_ref;
      c4_a_avail <= amvp_a_avail[lane];
      c4_b_avail <= amvp_b_avail[lane];
      c4_a_scaled <= amvp_a_scaled[lane];
      c4_other_mv <= amvp_other_mv[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (second_pass) begin
      c4_second_a_avail <= amvp_a_avail[1];
      c4_second_b_avail <= amvp_b_avail[1];
      c4_second_a_scaled <= amvp_a_scaled[1];
      c4_second_other_mv <= amvp_other_mv[1];
    end
  end

  // CYCLE 4 TO 6: SCALING MULTIPLIERS
  logic             c5_valid;
  logic             c6_valid;
  logic [3:0][15:0] scaled;
  logic [3:0][15:0] c6_scaled;         // {pair 1 y, pair 1 x, pair 0 y, pair 0 x}
  logic [1:0][31:0] c6_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_scale
    mvr_resolve_scale u_scale (
      .clk    (clk),
      .load   (c4_valid | (c5_valid & amvp_bi)),
      .factor (c4_operand_factor[unit / 2]),
      .mv     (c4_operand_mv[unit / 2][16 * (unit % 2) +: 16]),
      .scaled (scaled[unit])
    );
  end

  always_ff @(posedge clk) begin
    if (c5_valid || (c6_valid && amvp_bi)) begin
      c6_scaled <= scaled;
    end
  end

  assign c6_result[0] = {c6_scaled[1], c6_scaled[0]};
  assign c6_result[1] = {c6_scaled[3], c6_scaled[2]};

  // CYCLE 6: MERGE LIST
  motion_t merge_motion;

  mvr_resolve_merge_list u_merge_list (
    .nb            (c3_nb),
    .nb_pic_id     (c3_nb_pic_id),
    .slot_select   (c4_slot_select),
    .spatial_count (c4_spatial_count),
    .col_avail     ({c4_col1_avail, c4_col0_avail}),
    .col_mv0       (c6_result[0]),
    .col_mv1       (c6_result[1]),
    .col_pic_id    (c3_target_pic_id),
    .slice_b       (c3_slice_b),
    .zero_ref_m1   (c3_zero_ref_m1),
    .merge_idx     (c3_merge_idx),
    .small_block   (c3_small_block),
    .motion        (merge_motion)
  );

  // CYCLE 6: AMVP LIST OF THE FIRST PASS
  logic        first_lane;
  logic [31:0] first_mvp;

  assign first_lane = (c3_pred_idc == PRED_L1);

  mvr_resolve_amvp_list u_amvp_list (
    .a_avail   (c4_a_avail),
    .b_avail   (c4_b_avail),
    .a_scaled  (c4_a_scaled),
    .col_avail (first_lane ? c4_col1_avail : c4_col0_avail),
    .other_mv  (c4_other_mv),
    .scaled_mv (c6_result[0]),
    .col_mv    (c6_result[1]),
    .mvp_flag  (first_lane ? c3_mvp_l1 : c3_mvp_l0),
    .mvp       (first_mvp)
  );

  // CYCLE 6: PREDICTED MOTION
  motion_t predicted;
  logic    c7_valid;
  motion_t c7_predicted;

  always_comb begin
    predicted = '0;
    if (c3_avc) begin
      predicted.pf0 = c4_avc_pf[0];
      predicted.pf1 = c4_avc_pf[1];
      predicted.ref0 = c4_avc_ref[0];
      predicted.ref1 = c4_avc_ref[1];
      {predicted.mv0y, predicted.mv0x} = c6_result[0];
      {predicted.mv1y, predicted.mv1x} = c6_result[1];
    end else if (c3_merge) begin
      predicted = merge_motion;
    end else begin
      predicted.pf0 = (c3_pred_idc != PRED_L1);
      predicted.pf1 = (c3_pred_idc != PRED_L0);
      predicted.ref0 = c3_ref_l0;
      predicted.ref1 = c3_ref_l1;
      {predicted.mv0y, predicted.mv0x} = first_mvp;
      {predicted.mv1y, predicted.mv1x} = first_mvp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c7_valid <= 1'b0;
    end else begin
      c7_valid <= c6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c6_valid) begin
      c7_predicted <= predicted;
    end
  end

  // CYCLE 7: AMVP LIST OF THE SECOND PASS
  logic [31:0] second_mvp;
  logic [31:0] mvp_l1;

  mvr_resolve_amvp_list u_second_amvp_list (
    .a_avail   (c4_second_a_avail),
    .b_avail   (c4_second_b_avail),
    .a_scaled  (c4_second_a_scaled),
    .col_avail (c4_col1_avail),
    .other_mv  (c4_second_other_mv),
    .scaled_mv (c6_result[0]),
    .col_mv    (c6_result[1]),
    .mvp_flag  (c3_mvp_l1),
    .mvp       (second_mvp)
  );

  assign mvp_l1 = amvp_bi ? second_mvp : {c7_predicted.mv1y, c7_predicted.mv1x};

  // CYCLE 7: MVD ADD
  // The sums wrap modulo 2^16.
  logic [15:0] sum_l0x;
  logic [15:0] sum_l0y;
  logic [15:0] sum_l1x;
  logic [15:0] sum_l1y;

  assign sum_l0x = c7_predicted.mv0x + c3_mvd_l0[15:0];
  assign sum_l0y = c7_predicted.mv0y + c3_mvd_l0[31:16];
  assign sum_l1x = mvp_l1[15:0] + c3_mvd_l1[15:0];
  assign sum_l1y = mvp_l1[31:16] + c3_mvd_l1[31:16];

  assign out_valid = c7_valid;

  always_comb begin
    out_motion.pf0 = c7_predicted.pf0;
    out_motion.pf1 = c7_predicted.pf1;
    out_motion.ref0 = c7_predicted.pf0 ? c7_predicted.ref0 : 4'd0;
    out_motion.ref1 = c7_predicted.pf1 ? c7_predicted.ref1 : 4'd0;
    out_motion.mv0x = c7_predicted.pf0 ? sum_l0x : 16'd0;
    out_motion.mv0y = c7_predicted.pf0 ? sum_l0y : 16'd0;
    out_motion.mv1x = c7_predicted.pf1 ? sum_l1x : 16'd0;
    out_motion.mv1y = c7_predicted.pf1 ? sum_l1y : 16'd0;
  end

  // UNUSED CONTEXT
  logic unused_context;

  assign unused_context = ^{in_pu.max_merge_m1, in_pu.cu_size, in_pu.x4[3:2], in_pu.x4[0], in_pu.y4[3:2],
                            in_pu.y4[0], in_col_br.reserved, in_col_br.col_zero, in_col_ctr.reserved,
                            target[0].tx, target[1].tx, avc_skip_zero[1]};

endmodule
