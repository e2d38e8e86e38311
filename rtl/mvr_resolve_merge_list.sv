// HEVC merge list completion and the selection by merge_idx.
module mvr_resolve_merge_list
  import mvr_pkg::*;
(
  input  logic                    clk,
  input  logic [1:0]              walk,           // the two cycles before load
  input  logic                    load,           // the cycle before the selection
  input  motion_t [4:0]           nb,
  input  logic [3:0][1:0][3:0]    slot_pic_id,    // [list position][list]
  input  logic [3:0][4:0]         slot_select,
  input  logic [2:0]              spatial_count,
  input  logic [1:0]              col_avail,      // [list]
  input  logic [31:0]             col_mv0,        // needed only in the cycle after load
  input  logic [31:0]             col_mv1,
  input  logic [1:0][20:0]        col_shifted0,   // col_mv0 before the clip, [y, x]
  input  logic [1:0][20:0]        col_shifted1,
  input  logic [1:0][3:0]         col_pic_id,     // reference index 0 of each list
  input  logic                    slice_b,
  input  logic [3:0]              zero_ref_m1,    // numRefIdx less one
  input  logic [2:0]              merge_idx,
  input  logic                    small_block,    // 8x4 or 4x8
  output motion_t                 motion
);

  localparam int ORDER [5] = '{NB_A1, NB_B1, NB_B0, NB_A0, NB_B2};
  localparam int L0_CAND [12] = '{0, 1, 0, 2, 1, 2, 0, 3, 1, 3, 2, 3};
  localparam int L1_CAND [12] = '{1, 0, 2, 0, 2, 1, 3, 0, 3, 1, 3, 2};

  motion_t [3:0]        slot;
  motion_t              col;
  logic                 col_any;
  logic [4:0]           in_slot;        // [list position] holds a spatial candidate
  logic [4:0]           is_col;         // [list position] holds the temporal candidate
  logic [4:0]           orig_pf0;
  logic [4:0]           orig_pf1;
  logic [4:0][1:0][3:0] orig_pic_id;
  logic [2:0]           orig_count;
  logic [3:0]           pair_limit;
  logic [2:0]           step;
  logic [3:0][31:0]     partner_mv;     // [list 0 position] list 1 vector of this step's partner
  logic [3:0]           step_differs;
  logic [1:0][3:0]      walked_differs; // [step]
  logic [11:0]          mv_differs;
  logic [11:0]          pair_known;
  logic [11:0]          pair_open;
  logic [11:0]          held_known;
  logic [11:0]          held_open;
  logic [4:0]           nb_differs0;
  logic [4:0]           nb_differs1;
  logic [2:0]           col_differs0;
  logic [2:0]           col_differs1;
  logic [11:0]          pair_ok;
  logic [2:0]           wanted;
  logic [12:0][3:0]     earlier;        // [pair][at least k + 1 earlier pairs are ok]
  logic [11:0]          pair_pick;
  logic                 take_orig;
  logic                 comb_found;
  logic                 use_zero;
  logic [3:0]           comb_l0_pick;
  logic [3:0]           comb_l1_pick;
  logic [3:0]           l0_from_slot;
  logic [3:0]           l1_from_slot;
  logic                 l0_from_col;
  logic                 l1_from_col;
  logic [3:0][3:0]      zero_ref_by_total;
  logic [3:0]           zero_ref;
  motion_t              chosen;

  // SPATIAL CANDIDATES IN LIST ORDER
  always_comb begin
    slot = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 5; j++) begin
        if (slot_select[i][j]) begin
          slot[i] = slot[i] | nb[ORDER[j]];
        end
      end
    end
  end

  // TEMPORAL CANDIDATE
  assign col_any = col_avail[0] | col_avail[1];

  always_comb begin
    col = '0;
    col.pf0 = col_avail[0];
    col.pf1 = col_avail[1];
    {col.mv0y, col.mv0x} = col_avail[0] ? col_mv0 : 32'd0;
    {col.mv1y, col.mv1x} = col_avail[1] ? col_mv1 : 32'd0;
  end

  // ORIGINAL LIST
  // Only the flags and pictures of each list position are formed here. The motion words are
  // taken from the slots and the temporal candidate at the selection.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      in_slot[i] = (i < 4) && (3'(i) < spatial_count);
      is_col[i] = col_any & (3'(i) == spatial_count);
      orig_pf0[i] = (in_slot[i] & slot[i % 4].pf0) | (is_col[i] & col_avail[0]);
      orig_pf1[i] = (in_slot[i] & slot[i % 4].pf1) | (is_col[i] & col_avail[1]);
      if (in_slot[i]) begin
        orig_pic_id[i] = slot_pic_id[i % 4];
      end else if (is_col[i]) begin
        orig_pic_id[i] = col_pic_id;
      end else begin
        orig_pic_id[i] = '0;
      end
    end
  end

  assign orig_count = spatial_count + {2'd0, col_any};

  // COMBINED BI-PREDICTIVE CANDIDATES
  always_comb begin
    case (orig_count)
      3'd2: pair_limit = 4'd2;
      3'd3: pair_limit = 4'd6;
      3'd4: pair_limit = 4'd12;
      default: pair_limit = 4'd0;
    endcase
  end

  // PAIR VECTOR COMPARES
  // One comparator for each list 0 position walks over its three partners, the position
  // (a + 1 + k) mod 4 in step k. Steps 0 and 1 are the two cycles before load and are held,
  // and step 2 is the load cycle itself. The slots are stable from the first step on.
  assign step = {load, walk};

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      partner_mv[a] = '0;
      for (int k = 0; k < 3; k++) begin
        if (step[k]) begin
          partner_mv[a] = partner_mv[a] | {slot[(a + 1 + k) % 4].mv1y, slot[(a + 1 + k) % 4].mv1x};
        end
      end
      step_differs[a] = ({slot[a].mv0y, slot[a].mv0x} != partner_mv[a]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (walk[k]) begin
        walked_differs[k] <= step_differs;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      case ((L1_CAND[c] - L0_CAND[c] + 3) % 4)
        0: mv_differs[c] = walked_differs[0][L0_CAND[c]];
        1: mv_differs[c] = walked_differs[1][L0_CAND[c]];
        default: mv_differs[c] = step_differs[L0_CAND[c]];
      endcase
    end
  end

  // PAIRS BEFORE THE TEMPORAL VECTORS
  // All but the vector compare with the temporal candidate is settled a cycle ahead,
  // because the scaled temporal vectors arrive only in the selection cycle.
  always_comb begin
    for (int c = 0; c < 12; c++) begin
      logic base;
      logic pic_differs;
      logic with_col;
      base = slice_b
           & (4'(c) < pair_limit)
           & orig_pf0[L0_CAND[c]]
           & orig_pf1[L1_CAND[c]];
      pic_differs = (orig_pic_id[L0_CAND[c]][0] != orig_pic_id[L1_CAND[c]][1]);
      with_col = is_col[L0_CAND[c]] | is_col[L1_CAND[c]];
      pair_known[c] = base & (pic_differs | (!with_col & mv_differs[c]));
      pair_open[c] = base & !pic_differs & with_col;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_known <= pair_known;
      held_open <= pair_open;
    end
  end

  // PAIRS WITH THE TEMPORAL CANDIDATE
  // The temporal vectors are compared with every neighbor and the results then sorted into
  // list positions, which keeps the position multiplexers out of the late path. A partner
  // comes before the temporal candidate in the list, so only positions 0 to 2 are needed.
  // The compare reads the unclipped vectors and tests the saturated case beside it, so the
  // clip does not lie in front of the compare.
  function automatic logic clipped_equal(logic [20:0] shifted, logic [15:0] value);
    logic above;
    logic below;
    above = !shifted[20] & (shifted[19:15] != 5'h00);
    below = shifted[20] & (shifted[19:15] != 5'h1f);
    if (above) begin
      return value == 16'h7fff;
    end else if (below) begin
      return value == 16'h8000;
    end
    return shifted[15:0] == value;
  endfunction

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      nb_differs0[k] = !(clipped_equal(col_shifted0[1], nb[k].mv1y) & clipped_equal(col_shifted0[0], nb[k].mv1x));
      nb_differs1[k] = !(clipped_equal(col_shifted1[1], nb[k].mv0y) & clipped_equal(col_shifted1[0], nb[k].mv0x));
    end
  end

  always_comb begin
    col_differs0 = '0;
    col_differs1 = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 5; j++) begin
        col_differs0[i] = col_differs0[i] | (slot_select[i][j] & nb_differs0[ORDER[j]]);
        col_differs1[i] = col_differs1[i] | (slot_select[i][j] & nb_differs1[ORDER[j]]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      if (is_col[L0_CAND[c]]) begin
        pair_ok[c] = held_known[c] | (held_open[c] & col_differs0[L1_CAND[c] % 3]);
      end else begin
        pair_ok[c] = held_known[c] | (held_open[c] & col_differs1[L0_CAND[c] % 3]);
      end
    end
  end

  assign wanted = merge_idx - orig_count;

  // The rank of each pair is kept as flags of at least one, two, three and four earlier
  // pairs, which synthesis flattens into AND-OR trees rather than a chain of adders.
  always_comb begin
    for (int c = 0; c <= 12; c++) begin
      earlier[c] = '0;
      for (int j = 0; j < c; j++) begin
        earlier[c][0] = earlier[c][0] | pair_ok[j];
      end
    end
    for (int k = 1; k < 4; k++) begin
      for (int c = 0; c <= 12; c++) begin
        for (int j = 0; j < c; j++) begin
          earlier[c][k] = earlier[c][k] | (pair_ok[j] & earlier[j][k - 1]);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      case (wanted)
        3'd0: pair_pick[c] = pair_ok[c] & !earlier[c][0];
        3'd1: pair_pick[c] = pair_ok[c] & earlier[c][0] & !earlier[c][1];
        3'd2: pair_pick[c] = pair_ok[c] & earlier[c][1] & !earlier[c][2];
        3'd3: pair_pick[c] = pair_ok[c] & earlier[c][2] & !earlier[c][3];
        default: pair_pick[c] = 1'b0;
      endcase
    end
  end

  always_comb begin
    comb_found = |pair_pick;
    comb_l0_pick = '0;
    comb_l1_pick = '0;
    for (int c = 0; c < 12; c++) begin
      comb_l0_pick[L0_CAND[c]] = comb_l0_pick[L0_CAND[c]] | pair_pick[c];
      comb_l1_pick[L1_CAND[c]] = comb_l1_pick[L1_CAND[c]] | pair_pick[c];
    end
  end

  // ZERO CANDIDATES
  // The reference index is formed for every possible count of combined candidates, and the
  // count only picks one at the end.
  always_comb begin
    for (int total = 0; total < 4; total++) begin
      logic [2:0] index;
      index = wanted - 3'(total);
      zero_ref_by_total[total] = ({1'b0, index} <= zero_ref_m1) ? {1'b0, index} : 4'd0;
    end
    if (earlier[12][2]) begin
      zero_ref = zero_ref_by_total[3];
    end else if (earlier[12][1]) begin
      zero_ref = zero_ref_by_total[2];
    end else if (earlier[12][0]) begin
      zero_ref = zero_ref_by_total[1];
    end else begin
      zero_ref = zero_ref_by_total[0];
    end
  end

  // SELECTION
  // Each list of the result is an AND-OR of the four slots and the temporal candidate. An
  // original candidate drives both lists from one source, a combined one drives each list
  // from its own, and the zero candidate adds its reference index alone.
  assign take_orig = merge_idx < orig_count;
  assign use_zero = !take_orig & !comb_found;

  always_comb begin
    l0_from_col = 1'b0;
    l1_from_col = 1'b0;
    for (int i = 0; i < 4; i++) begin
      l0_from_slot[i] = in_slot[i] & (take_orig ? (merge_idx == 3'(i)) : comb_l0_pick[i]);
      l1_from_slot[i] = in_slot[i] & (take_orig ? (merge_idx == 3'(i)) : comb_l1_pick[i]);
      l0_from_col = l0_from_col | (is_col[i] & !take_orig & comb_l0_pick[i]);
      l1_from_col = l1_from_col | (is_col[i] & !take_orig & comb_l1_pick[i]);
    end
    if (take_orig && col_any && (merge_idx == spatial_count)) begin
      l0_from_col = 1'b1;
      l1_from_col = 1'b1;
    end
  end

  always_comb begin
    chosen = '0;
    for (int i = 0; i < 4; i++) begin
      if (l0_from_slot[i]) begin
        chosen.pf0 = chosen.pf0 | slot[i].pf0;
        chosen.ref0 = chosen.ref0 | slot[i].ref0;
        chosen.mv0x = chosen.mv0x | slot[i].mv0x;
        chosen.mv0y = chosen.mv0y | slot[i].mv0y;
      end
      if (l1_from_slot[i]) begin
        chosen.pf1 = chosen.pf1 | slot[i].pf1;
        chosen.ref1 = chosen.ref1 | slot[i].ref1;
        chosen.mv1x = chosen.mv1x | slot[i].mv1x;
        chosen.mv1y = chosen.mv1y | slot[i].mv1y;
      end
    end
    if (l0_from_col) begin
      chosen.pf0 = chosen.pf0 | col.pf0;
      chosen.mv0x = chosen.mv0x | col.mv0x;
      chosen.mv0y = chosen.mv0y | col.mv0y;
    end
    if (l1_from_col) begin
      chosen.pf1 = chosen.pf1 | col.pf1;
      chosen.mv1x = chosen.mv1x | col.mv1x;
      chosen.mv1y = chosen.mv1y | col.mv1y;
    end
    if (use_zero) begin
      chosen.pf0 = 1'b1;
      chosen.pf1 = slice_b;
      chosen.ref0 = zero_ref;
      chosen.ref1 = slice_b ? zero_ref : 4'd0;
    end
  end

  // 8X4 AND 4X8 KEEP LIST 0
  always_comb begin
    motion = chosen;
    if (small_block && chosen.pf0 && chosen.pf1) begin
      motion.pf1 = 1'b0;
      motion.ref1 = 4'd0;
      motion.mv1x = 16'd0;
      motion.mv1y = 16'd0;
    end
  end

endmodule
