// Candidate builder and selector: merge, AMVP and AVC prediction with scaling, cycles 2 to 7.
module mvr_resolver
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // The engine holds in_pu, in_nb, in_nb_avail, in_nb_merge_ok and in_scale from in_valid
  // until out_valid, because it keeps its read registers and takes SCALE and SLICE words
  // only with an empty pipeline. They are read without input registers in every cycle.
  // The collocated inputs are window SRAM outputs and are valid only in their own cycle.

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

  // PIPELINE STEPS
  // A PU arrives at most once in 9 cycles, so the steps of one PU never overlap those of
  // the next, and the factor units and multipliers serve a different job in each cycle.
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c7_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c3_valid <= in_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
    end
  end

  // COLLOCATED RECORDS
  // The bottom-right record is registered before any logic, because the window read data
  // arrives late in the cycle and changes with later window accesses. The centre record
  // goes through the list choice first and is registered per list. Vectors, tx and
  // distances of the bottom-right record are read in cycle 3 only, so the same registers
  // then hold the chosen collocated candidate of each list for cycle 4.
  logic [1:0][31:0] col_held_mv;                // [list] {y, x}
  logic [1:0][15:0] col_held_tx;
  logic [1:0][7:0]  col_held_distance;
  logic [1:0]       c3_br_long_term;
  logic [1:0]       c3_br_pf;
  logic             c3_br_err;
  logic             c3_br_avail;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c3_br_long_term <= {in_col_br.lt1, in_col_br.lt0};
      c3_br_pf <= {in_col_br.pf1, in_col_br.pf0};
      c3_br_err <= in_col_br.err;
      c3_br_avail <= in_col_br_avail;
    end
  end

  // PU FIELDS
  logic       slice_b;
  logic [3:0] zero_ref_m1;
  logic       small_block;
  logic       wide;
  logic       tall;
  logic       avc_direct;
  logic       avc_skip;

  assign slice_b = (in_pu.slice_type == SLICE_B);
  assign small_block = ({1'b0, in_pu.w4_m1} + {1'b0, in_pu.h4_m1} == 5'd1);
  assign wide = (in_pu.w4_m1 == 4'd3) && (in_pu.h4_m1 == 4'd1);
  assign tall = (in_pu.w4_m1 == 4'd1) && (in_pu.h4_m1 == 4'd3);
  assign avc_direct = in_pu.merge & slice_b;
  assign avc_skip = in_pu.merge & !slice_b;

  always_comb begin
    if (slice_b && in_pu.num_ref_l1_m1 < in_pu.num_ref_l0_m1) begin
      zero_ref_m1 = in_pu.num_ref_l1_m1;
    end else begin
      zero_ref_m1 = in_pu.num_ref_l0_m1;
    end
  end

  // SCALE TABLE LOOKUPS
  // Only picture numbers and long-term flags are looked up for every neighbor. A tx is
  // looked up once per list in cycle 3, for the candidate that the AMVP search picked.
  logic [4:0][1:0][3:0] nb_pic_id;
  logic [4:0][1:0]      nb_long_term;
  scale_t [1:0]         target;
  logic [1:0][3:0]      c3_target_pic_id;
  logic [1:0]           c3_target_long_term;
  logic [1:0][7:0]      c3_target_tb;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      nb_pic_id[k][0] = in_scale[0][in_nb[k].ref0].pic_id;
      nb_pic_id[k][1] = in_scale[1][in_nb[k].ref1].pic_id;
      nb_long_term[k][0] = in_scale[0][in_nb[k].ref0].long_term;
      nb_long_term[k][1] = in_scale[1][in_nb[k].ref1].long_term;
    end
  end

  // Merge and AVC direct use reference index 0 as the target of both lists. The decode
  // register holds index 0 in both lists of such a PU, so one lookup serves every mode.
  assign target[0] = in_scale[0][in_pu.ref_l0];
  assign target[1] = in_scale[1][in_pu.ref_l1];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int list = 0; list < 2; list++) begin
        c3_target_pic_id[list] <= target[list].pic_id;
        c3_target_long_term[list] <= target[list].long_term;
        c3_target_tb[list] <= target[list].tb;
      end
    end
  end

  // CYCLE 2: HEVC MERGE SPATIAL CANDIDATES
  logic [3:0][4:0] slot_select;
  logic [2:0]      spatial_count;
  logic [13:0]     c3_slot_held;                // position i keeps candidates i to 4
  logic [3:0][4:0] c3_slot_select;
  logic [2:0]      c3_spatial_count;

  mvr_resolve_merge u_merge (
    .nb            (in_nb),
    .nb_avail      (in_nb_avail),
    .nb_merge_ok   (in_nb_merge_ok),
    .slot_select   (slot_select),
    .spatial_count (spatial_count)
  );

  // A candidate never moves to a list position beyond its own index, so the other six
  // select bits are constant 0 and are not held.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      c3_slot_held <= {slot_select[3][4:3], slot_select[2][4:2], slot_select[1][4:1], slot_select[0]};
      c3_spatial_count <= spatial_count;
    end
  end

  assign c3_slot_select = {c3_slot_held[13:12], 3'd0,
                           c3_slot_held[11:9], 2'd0,
                           c3_slot_held[8:5], 1'd0,
                           c3_slot_held[4:0]};

  // CYCLE 3: PICTURES OF THE MERGE CANDIDATES
  localparam int MERGE_ORDER [5] = '{NB_A1, NB_B1, NB_B0, NB_A0, NB_B2};

  logic [3:0][1:0][3:0] slot_pic_id;
  logic [3:0][1:0][3:0] c4_slot_pic_id;

  always_comb begin
    slot_pic_id = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 5; j++) begin
        if (c3_slot_select[i][j]) begin
          slot_pic_id[i] = slot_pic_id[i] | nb_pic_id[MERGE_ORDER[j]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_slot_pic_id <= slot_pic_id;
    end
  end

  // CYCLE 2: HEVC AMVP SPATIAL CANDIDATES
  logic [1:0]       amvp_a_avail;
  logic [1:0]       amvp_b_avail;
  logic [1:0]       amvp_a_scaled;
  logic [1:0][31:0] amvp_scale_mv;
  logic [1:0]       amvp_scale_on;
  logic [1:0]       amvp_scale_list;
  logic [1:0][3:0]  amvp_scale_ref;
  logic [1:0][31:0] amvp_other_mv;
  logic [1:0]       c3_a_avail;
  logic [1:0]       c3_b_avail;
  logic [1:0]       c3_a_scaled;
  logic [1:0][1:0][15:0] scale_select;        // [list][table list][ref_idx]

  for (genvar list = 0; list < 2; list++) begin : g_amvp
    mvr_resolve_amvp #(
      .LIST (list[0])
    ) u_amvp (
      .nb               (in_nb),
      .nb_avail         (in_nb_avail),
      .nb_pic_id        (nb_pic_id),
      .nb_long_term     (nb_long_term),
      .target_pic_id    (target[list].pic_id),
      .target_long_term (target[list].long_term),
      .a_avail          (amvp_a_avail[list]),
      .b_avail          (amvp_b_avail[list]),
      .a_scaled         (amvp_a_scaled[list]),
      .scale_mv         (amvp_scale_mv[list]),
      .scale_on         (amvp_scale_on[list]),
      .scale_list       (amvp_scale_list[list]),
      .scale_ref        (amvp_scale_ref[list]),
      .other_mv         (amvp_other_mv[list])
    );
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int table_list = 0; table_list < 2; table_list++) begin
        for (int index = 0; index < 16; index++) begin
          scale_select[list][table_list][index] = (amvp_scale_list[list] == table_list[0])
                                                & (amvp_scale_ref[list] == index[3:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c3_a_avail <= amvp_a_avail;
      c3_b_avail <= amvp_b_avail;
      c3_a_scaled <= amvp_a_scaled;
    end
  end

  // CYCLE 3: COLLOCATED CANDIDATES
  col_t             bottom_right;
  logic [1:0]       col_enable;
  logic [1:0]       col_avail;
  logic [1:0][31:0] col_mv;
  logic [1:0][7:0]  col_distance;
  logic [1:0][15:0] col_tx;
  logic [1:0]       c4_col_avail;
  logic             c4_col_zero;

  always_comb begin
    bottom_right = '0;
    {bottom_right.mv1y, bottom_right.mv1x, bottom_right.mv0y, bottom_right.mv0x} = col_held_mv;
    {bottom_right.tx1, bottom_right.tx0} = col_held_tx;
    {bottom_right.dist1, bottom_right.dist0} = col_held_distance;
    {bottom_right.lt1, bottom_right.lt0} = c3_br_long_term;
    {bottom_right.pf1, bottom_right.pf0} = c3_br_pf;
    bottom_right.err = c3_br_err;
  end

  assign col_enable[0] = in_pu.tmvp & !in_pu.avc;
  assign col_enable[1] = in_pu.tmvp & !in_pu.avc & slice_b;

  for (genvar list = 0; list < 2; list++) begin : g_col
    mvr_resolve_col #(
      .LIST (list[0])
    ) u_col (
      .enable             (col_enable[list]),
      .no_backward        (in_pu.no_backward),
      .col_from_l0        (in_pu.col_from_l0),
      .bottom_right       (bottom_right),
      .bottom_right_avail (c3_br_avail),
      .centre             (in_col_ctr),
      .centre_avail       (in_col_ctr_avail),
      .target_long_term   (c3_target_long_term[list]),
      .avail              (col_avail[list]),
      .mv                 (col_mv[list]),
      .distance           (col_distance[list]),
      .tx                 (col_tx[list])
    );
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      col_held_mv <= {in_col_br.mv1y, in_col_br.mv1x, in_col_br.mv0y, in_col_br.mv0x};
      col_held_tx <= {in_col_br.tx1, in_col_br.tx0};
      col_held_distance <= {in_col_br.dist1, in_col_br.dist0};
    end else if (c3_valid) begin
      col_held_mv <= col_mv;
      col_held_tx <= col_tx;
      col_held_distance <= col_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_col_avail <= col_avail;
      c4_col_zero <= in_col_ctr_avail & !in_col_ctr.err & in_col_ctr.col_zero[{in_pu.y4[1], in_pu.x4[1]}];
    end
  end

  // CYCLE 3 AND 4: DISTANCE FACTORS
  // Each list has one factor unit. It forms the factor of the spatial AMVP candidate in
  // cycle 3 and that of the collocated candidate in cycle 4. A factor of 256 passes a
  // vector through unchanged. The tx of either candidate comes through one AND-OR
  // selection by a one-hot register, so that neither the table index nor the cycle drives
  // a wide multiplexer in front of the factor. The collocated term is enabled by c4_valid.
  logic [1:0][31:0] operand_select;             // [list] {table list 1, table list 0}
  logic [1:0]       operand_on;
  logic [1:0]       col_scale;
  logic [1:0]       factor_on;
  logic [1:0][15:0] factor_tx;
  logic [1:0][12:0] factor;
  logic [1:0][12:0] operand_factor;
  logic [1:0][31:0] operand_mv;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int list = 0; list < 2; list++) begin
        operand_select[list] <= scale_select[list];
      end
      operand_on <= amvp_scale_on;
    end else if (c3_valid) begin
      for (int list = 0; list < 2; list++) begin
        operand_select[list] <= '0;
      end
    end
  end

  // A long-term target keeps the collocated vector, and so does an equal distance.
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      col_scale[list] = !c3_target_long_term[list] & (col_held_distance[list] != c3_target_tb[list]);
      factor_on[list] = c4_valid ? col_scale[list] : operand_on[list];
    end
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      factor_tx[list] = c4_valid ? col_held_tx[list] : 16'd0;
      for (int table_list = 0; table_list < 2; table_list++) begin
        for (int index = 0; index < 16; index++) begin
          if (operand_select[list][16 * table_list + index]) begin
            factor_tx[list] = factor_tx[list] | in_scale[table_list][index].tx;
          end
        end
      end
    end
  end

  for (genvar list = 0; list < 2; list++) begin : g_factor
    mvr_resolve_factor u_factor (
      .tb     (c3_target_tb[list]),
      .tx     (factor_tx[list]),
      .factor (factor[list])
    );
  end

  always_ff @(posedge clk) begin
    if (c3_valid || c4_valid) begin
      for (int list = 0; list < 2; list++) begin
        operand_factor[list] <= factor_on[list] ? factor[list] : 13'd256;
      end
    end
  end

  // The spatial vector waits from cycle 2 for its multiply in cycle 4, and the collocated
  // vector then takes its place.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_mv <= amvp_scale_mv;
    end else if (c4_valid) begin
      operand_mv <= col_held_mv;
    end
  end

  // CYCLE 4 AND 5: SCALING MULTIPLIERS
  // The products are held unclipped. The clip is made in cycle 6, where it runs beside
  // the candidate compares.
  logic [1:0][1:0][20:0] shifted;               // [list][y, x]
  logic [1:0][1:0][20:0] c5_spatial_shifted;
  logic [1:0][1:0][20:0] c6_col_shifted;
  logic [1:0][31:0]      spatial_scaled;
  logic [1:0][31:0]      col_scaled;

  for (genvar unit = 0; unit < 4; unit++) begin : g_scale
    mvr_resolve_scale u_scale (
      .factor  (operand_factor[unit / 2]),
      .mv      (operand_mv[unit / 2][16 * (unit % 2) +: 16]),
      .shifted (shifted[unit / 2][unit % 2])
    );
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c5_spatial_shifted <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_valid) begin
      c6_col_shifted <= shifted;
    end
  end

  // CYCLE 6: CLIP
  function automatic logic [15:0] clip(logic signed [20:0] value);
    if (value < -21'sd32768) begin
      return 16'h8000;
    end else if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      spatial_scaled[list] = {clip(c5_spatial_shifted[list][1]), clip(c5_spatial_shifted[list][0])};
      col_scaled[list] = {clip(c6_col_shifted[list][1]), clip(c6_col_shifted[list][0])};
    end
  end

  // CYCLE 2 AND 3: AVC PREDICTION
  // One predictor serves both lists, list 0 in cycle 2 and list 1 in cycle 3.
  logic             avc_list;
  logic [4:0]       avc_direct_ref;
  logic [31:0]      avc_mvp;
  logic             avc_skip_zero;
  logic [4:0]       c3_avc_direct_ref;
  logic             c3_avc_skip_zero;
  logic [4:0]       c4_avc_direct_ref;

  assign avc_list = c3_valid;

  mvr_resolve_avc u_avc (
    .list       (avc_list),
    .nb         (in_nb),
    .nb_avail   (in_nb_avail),
    .direct     (avc_direct),
    .skip       (avc_skip),
    .ref_idx    (avc_list ? in_pu.ref_l1 : in_pu.ref_l0),
    .part_idx   (in_pu.part_idx),
    .wide       (wide),
    .tall       (tall),
    .direct_ref (avc_direct_ref),
    .mvp        (avc_mvp),
    .skip_zero  (avc_skip_zero)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c3_avc_direct_ref <= avc_direct_ref;
      c3_avc_skip_zero <= avc_skip_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_avc_direct_ref <= avc_direct_ref;
    end
  end

  // HELD PREDICTORS
  // A PU is either HEVC or AVC, so the unscaled AMVP candidate of a list and the AVC
  // predictor of that list share one register. AVC list 1 is loaded in cycle 3.
  logic [1:0][31:0] held_mv;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_mv[0] <= in_pu.avc ? avc_mvp : amvp_other_mv[0];
      held_mv[1] <= amvp_other_mv[1];
    end else if (c3_valid && in_pu.avc) begin
      held_mv[1] <= avc_mvp;
    end
  end

  // CYCLE 6: AVC MOTION
  logic [1:0][4:0]  direct_ref;
  logic [1:0][31:0] avc_list_mvp;
  logic             direct_zero;
  logic             col_zero;
  motion_t          avc_motion;

  assign direct_ref = {c4_avc_direct_ref, c3_avc_direct_ref};
  assign avc_list_mvp = held_mv;

  // colZeroFlag also needs a short-term RefPicList1[0], which only this slice knows.
  assign direct_zero = direct_ref[0][4] & direct_ref[1][4];
  assign col_zero = c4_col_zero
                  & !c3_target_long_term[1];

  always_comb begin
    avc_motion = '0;
    if (avc_direct) begin
      avc_motion.pf0 = direct_zero | !direct_ref[0][4];
      avc_motion.pf1 = direct_zero | !direct_ref[1][4];
      avc_motion.ref0 = direct_zero ? 4'd0 : direct_ref[0][3:0];
      avc_motion.ref1 = direct_zero ? 4'd0 : direct_ref[1][3:0];
      if (!(direct_zero || direct_ref[0][4] || (direct_ref[0] == 5'd0 && col_zero))) begin
        {avc_motion.mv0y, avc_motion.mv0x} = avc_list_mvp[0];
      end
      if (!(direct_zero || direct_ref[1][4] || (direct_ref[1] == 5'd0 && col_zero))) begin
        {avc_motion.mv1y, avc_motion.mv1x} = avc_list_mvp[1];
      end
    end else if (avc_skip) begin
      avc_motion.pf0 = 1'b1;
      if (!c3_avc_skip_zero) begin
        {avc_motion.mv0y, avc_motion.mv0x} = avc_list_mvp[0];
      end
    end else begin
      avc_motion.pf0 = (in_pu.inter_pred_idc != PRED_L1);
      avc_motion.pf1 = (in_pu.inter_pred_idc != PRED_L0);
      avc_motion.ref0 = in_pu.ref_l0;
      avc_motion.ref1 = in_pu.ref_l1;
      {avc_motion.mv0y, avc_motion.mv0x} = avc_list_mvp[0];
      {avc_motion.mv1y, avc_motion.mv1x} = avc_list_mvp[1];
    end
  end

  // CYCLE 5 AND 6: MERGE LIST
  motion_t merge_motion;

  mvr_resolve_merge_list u_merge_list (
    .clk           (clk),
    .walk          ({c4_valid, c3_valid}),
    .load          (c5_valid),
    .nb            (in_nb),
    .slot_pic_id   (c4_slot_pic_id),
    .slot_select   (c3_slot_select),
    .spatial_count (c3_spatial_count),
    .col_avail     (c4_col_avail),
    .col_mv0       (col_scaled[0]),
    .col_mv1       (col_scaled[1]),
    .col_shifted0  (c6_col_shifted[0]),
    .col_shifted1  (c6_col_shifted[1]),
    .col_pic_id    (c3_target_pic_id),
    .slice_b       (slice_b),
    .zero_ref_m1   (zero_ref_m1),
    .merge_idx     (in_pu.merge_idx),
    .small_block   (small_block),
    .motion        (merge_motion)
  );

  // CYCLE 6: AMVP LISTS
  logic [1:0][31:0] amvp_mvp;

  for (genvar list = 0; list < 2; list++) begin : g_amvp_list
    mvr_resolve_amvp_list u_amvp_list (
      .a_avail   (c3_a_avail[list]),
      .b_avail   (c3_b_avail[list]),
      .a_scaled  (c3_a_scaled[list]),
      .col_avail (c4_col_avail[list]),
      .other_mv  (held_mv[list]),
      .scaled_mv (spatial_scaled[list]),
      .col_mv    (col_scaled[list]),
      .mvp_flag  (list == 0 ? in_pu.mvp_l0 : in_pu.mvp_l1),
      .mvp       (amvp_mvp[list])
    );
  end

  // CYCLE 6: PREDICTED MOTION
  // Fields of an unused list are cleared here, so that cycle 7 holds only the MVD add.
  motion_t    predicted;
  motion_t    c7_predicted;
  logic [1:0] c7_mvd_on;

  always_comb begin
    predicted = '0;
    if (in_pu.avc) begin
      predicted = avc_motion;
    end else if (in_pu.merge) begin
      predicted = merge_motion;
    end else begin
      predicted.pf0 = (in_pu.inter_pred_idc != PRED_L1);
      predicted.pf1 = (in_pu.inter_pred_idc != PRED_L0);
      predicted.ref0 = in_pu.ref_l0;
      predicted.ref1 = in_pu.ref_l1;
      {predicted.mv0y, predicted.mv0x} = amvp_mvp[0];
      {predicted.mv1y, predicted.mv1x} = amvp_mvp[1];
    end
    if (!predicted.pf0) begin
      predicted.ref0 = 4'd0;
      predicted.mv0x = 16'd0;
      predicted.mv0y = 16'd0;
    end
    if (!predicted.pf1) begin
      predicted.ref1 = 4'd0;
      predicted.mv1x = 16'd0;
      predicted.mv1y = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (c6_valid) begin
      c7_predicted <= predicted;
      c7_mvd_on[0] <= predicted.pf0 & !in_pu.merge;
      c7_mvd_on[1] <= predicted.pf1 & !in_pu.merge;
    end
  end

  // CYCLE 7: MVD ADD
  // The sums wrap modulo 2^16.
  assign out_valid = c7_valid;

  always_comb begin
    out_motion = c7_predicted;
    out_motion.mv0x = c7_predicted.mv0x + (c7_mvd_on[0] ? in_pu.mvd_l0x : 16'd0);
    out_motion.mv0y = c7_predicted.mv0y + (c7_mvd_on[0] ? in_pu.mvd_l0y : 16'd0);
    out_motion.mv1x = c7_predicted.mv1x + (c7_mvd_on[1] ? in_pu.mvd_l1x : 16'd0);
    out_motion.mv1y = c7_predicted.mv1y + (c7_mvd_on[1] ? in_pu.mvd_l1y : 16'd0);
  end

  // UNUSED CONTEXT
  logic unused_context;

  assign unused_context = ^{in_pu.max_merge_m1, in_pu.cu_size, in_pu.x4[3:2], in_pu.x4[0], in_pu.y4[3:2],
                            in_pu.y4[0], in_col_br.reserved, in_col_br.col_zero,
                            target[0].tx, target[1].tx};

endmodule
