// Syntax decode and sequencing of an engine: picture, slice and CTU state, the nine-cycle loop and records.
module mvr_engine_decode
  import mvr_pkg::*;
  import mvr_engine_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [2:0]          engine_id,

  // SYNTAX
  input  logic                syn_valid,
  output logic                syn_ready,
  input  logic [63:0]         syn_data,

  // PICTURE AND SLICE STATE
  output logic                avc,
  output logic [1:0]          ctu_size,
  output logic [27:0]         col_base,
  output logic                row_mode,
  output logic                row_half,
  output logic [8:0]          ctus_wide,
  output logic [8:0]          ctus_high,
  output logic [8:0]          row_step,
  output logic                in_picture,
  output logic                pic_take,         // a PIC word is taken in this cycle
  output logic                pic_start,
  output logic                above_clear,      // a PIC empties the above row
  output logic [7:0]          last_entry,       // last above-row entry inside the picture
  output ctu_pos_t            first_pos,
  output pu_ctx_t             pu_ctx,
  output logic [2:0]          par_mrg_m2,
  output scale_t [1:0][15:0]  scale,

  // CTU STATE
  output logic                ctu_start,
  output logic [3:0]          ctu_avail,
  output logic                has_left,
  output logic                has_above,
  output logic [4:0]          limit_x4,
  output logic [4:0]          limit_y4,
  output logic                reseed,
  output ctu_pos_t            reseed_pos,
  input  logic                load_ready,
  input  logic                above_quiet,
  input  logic                line_busy,
  input  logic [1:0]          pic_hold,         // by row_half, for row-mode PIC words
  input  logic                col_quiet,
  input  logic                arrived_one,
  input  logic                arrived_two,
  output logic                line_write,
  output ctu_pos_t            line_pos,

  // LOOP
  output logic                pu_load,          // cycle 0
  output logic                cu_first,         // cycle 0: first PU of its CU or macroblock
  output logic                read_first,       // cycle 1
  output logic                read_second,      // cycle 2
  output logic                snap_first,       // cycle 3
  output logic                snap_second,      // cycle 4
  output logic                col_br_next,      // cycle 1: the bottom-right read follows
  output logic                col_ctr_next,     // cycle 2: the centre read follows
  output logic                resolve_valid,    // cycle 3
  input  logic                resolved_valid,   // cycle 8
  input  motion_t             resolved_motion,
  output logic                record_read,      // cycle 8
  input  motion_t             record_motion,
  output logic                write_enable,     // cycle 8, blocks inside the CTU and picture
  output logic [3:0]          write_x4,
  output logic [3:0]          write_y4,
  output logic [3:0]          write_x_last,
  output logic [3:0]          write_y_last,
  output motion_t             write_motion,

  // RECORDS
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [127:0]        rec_data,

  // STATUS AND EVENTS
  output logic                busy,
  output logic [2:0]          error_set,        // discarded, malformed, unsupported
  output logic                discard,
  output logic                pu_record
);

  // WORD FIELDS
  logic [2:0] word_type;

  assign word_type = syn_data[63:61];

  // PICTURE STATE
  picture_t picture;

  assign avc        = picture.avc;
  assign ctu_size   = picture.ctu_size;
  assign col_base   = picture.col_base;
  assign row_mode   = picture.row_mode;
  assign row_half   = picture.row_half;
  assign ctus_wide  = picture.ctus_wide;
  assign ctus_high  = picture.ctus_high;
  assign last_entry = picture.width4_m1[9:2];

  // ENGINES IN ROW MODE
  localparam logic [8:0] ALL_ENGINES  = 9'(NUM_ENGINES);
  localparam logic [8:0] HALF_ENGINES = 9'(NUM_ENGINES / 2);

  logic [8:0] row_engines;

  assign row_engines = picture.row_half ? HALF_ENGINES : ALL_ENGINES;
  assign row_step    = picture.row_mode ? row_engines : 9'd1;
  assign first_pos.x = 9'd0;
  assign first_pos.y = !picture.row_mode ? 9'd0 :
                       ({6'd0, engine_id} < row_engines) ? {6'd0, engine_id} : 9'h1ff;

  // SLICE STATE
  logic [1:0] slice_type;
  logic [3:0] num_ref_l0_m1;
  logic [3:0] num_ref_l1_m1;
  logic [2:0] max_merge_m1;
  logic       tmvp;
  logic       col_from_l0;
  logic       mvd_l1_zero;
  logic       no_backward;

  // LOOP STATE
  localparam logic [3:0] LAST_STAGE = 4'(PU_CYCLES - 1);

  logic [3:0] stage;                            // 0 while no PU is in the loop
  logic       write_cycle;
  logic       pu_resolve;                       // a well-formed PU, resolved and recorded
  logic       pu_is_pu;
  logic       pu_need_pu2;
  logic       pu_ctu_end;
  logic       pu_finish;
  logic       out_free;

  // CTU STATE
  logic       running;
  logic [7:0] current_x;
  logic [7:0] current_y;
  ctu_pos_t   expected;
  logic       pending;
  ctu_pos_t   pending_pos;
  logic [3:0] pending_avail;
  logic       line_done;
  logic       end_pending;
  logic       ctu_fresh;                        // no PU of the running CTU yet
  logic       pu_cu_first;

  // WORD ACCEPTANCE
  logic pic_ok;
  logic slice_take;
  logic scale_take;
  logic ctu_take;
  logic pu_take;
  logic pu_drop;
  logic pu2_take;
  logic pu2_stray;
  logic end_take;
  logic other_discard;
  logic in_stage1_wait;

  assign in_stage1_wait = (stage == 4'd1) && pu_need_pu2;
  assign pic_ok         = (stage == 4'd0) && !pending && !end_pending && col_quiet && !line_busy &&
                          !(syn_data[5] && pic_hold[syn_data[4]]);

  always_comb begin
    pic_take      = 1'b0;
    slice_take    = 1'b0;
    scale_take    = 1'b0;
    ctu_take      = 1'b0;
    pu_take       = 1'b0;
    pu_drop       = 1'b0;
    pu2_take      = 1'b0;
    pu2_stray     = 1'b0;
    end_take      = 1'b0;
    other_discard = 1'b0;
    if (syn_valid) begin
      if (word_type == WORD_PU2 && in_stage1_wait) begin
        pu2_take = 1'b1;
      end else if (word_type == WORD_PIC) begin
        pic_take = pic_ok;
      end else if (!in_picture) begin
        other_discard = 1'b1;
      end else begin
        case (word_type)
          WORD_SLICE: slice_take = (stage == 4'd0) && !end_pending;
          WORD_SCALE: scale_take = (stage == 4'd0) && !end_pending;
          WORD_CTU:   ctu_take   = !pending && !end_pending && !pic_start;
          WORD_PU2:   pu2_stray  = 1'b1;
          WORD_END:   end_take   = !pending && !end_pending;
          WORD_PU, WORD_INTRA: begin
            pu_take = running && !pending && !end_pending && (stage == 4'd0);
            pu_drop = !running && !pending && !end_pending;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign above_clear = pic_take;
  assign syn_ready   = !rst && (pic_take || slice_take || scale_take || ctu_take || pu_take || pu_drop ||
                              pu2_take || pu2_stray || end_take || other_discard);

  // PIC CHECKS
  logic pic_bad;

  assign pic_bad = (syn_data[60] && (syn_data[59:58] != 2'd0)) || (syn_data[59:58] == 2'd3) ||
                   (syn_data[57:46] < 12'd15) || (syn_data[48:46] != 3'd7) ||
                   (syn_data[45:34] < 12'd15) || (syn_data[36:34] != 3'd7);

  // SLICE CHECKS
  logic slice_bad;

  assign slice_bad = syn_data[39] || (picture.avc && (syn_data[60:59] == SLICE_B) && !syn_data[40]);

  // PICTURE AND SLICE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      picture    <= '0;
      in_picture <= 1'b0;
      pic_start  <= 1'b0;
    end else begin
      pic_start <= 1'b0;
      if (pic_take) begin
        if (pic_bad) begin
          in_picture <= 1'b0;
        end else begin
          in_picture         <= 1'b1;
          pic_start          <= 1'b1;
          picture.avc        <= syn_data[60];
          picture.ctu_size   <= syn_data[59:58];
          picture.width4_m1  <= syn_data[57:48];
          picture.height4_m1 <= syn_data[45:36];
          picture.col_base   <= syn_data[33:6];
          picture.row_mode   <= syn_data[5];
          picture.row_half   <= syn_data[4];
          picture.ctus_wide  <= 9'(syn_data[57:46] >> (4 + syn_data[59:58])) + 9'd1;
          picture.ctus_high  <= 9'(syn_data[45:34] >> (4 + syn_data[59:58])) + 9'd1;
        end
      end else if (slice_take && slice_bad) begin
        in_picture <= 1'b0;
      end else if (end_take) begin
        in_picture <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_type        <= SLICE_I;
      num_ref_l0_m1     <= '0;
      num_ref_l1_m1     <= '0;
      max_merge_m1      <= '0;
      par_mrg_m2        <= '0;
      tmvp              <= 1'b0;
      col_from_l0       <= 1'b0;
      mvd_l1_zero       <= 1'b0;
      no_backward       <= 1'b0;
    end else if (slice_take && !slice_bad) begin
      slice_type        <= syn_data[60:59];
      num_ref_l0_m1     <= syn_data[58:55];
      num_ref_l1_m1     <= syn_data[54:51];
      max_merge_m1      <= syn_data[50:48];
      par_mrg_m2        <= syn_data[47:45];
      tmvp              <= syn_data[44];
      col_from_l0       <= syn_data[43];
      mvd_l1_zero       <= syn_data[42];
      no_backward       <= syn_data[41];
    end
  end

  // SCALE TABLE
  always_ff @(posedge clk) begin
    if (scale_take) begin
      scale[syn_data[60]][syn_data[59:56]] <= '{pic_id:    syn_data[30:27],
                                                long_term: syn_data[31],
                                                tx:        syn_data[47:32],
                                                tb:        syn_data[55:48]};
    end
  end

  // CTU ORDER
  // A CTU starts once the loop is free, its top-row bank is loaded and the collocated window
  // holds its blocks and the first block column to its right. The start drives the load of
  // the whole diagonal store, so it is kept off rec_ready: a PU whose record still waits for
  // the previous one lets the CTU start a cycle later.
  logic pipe_free;
  logic col_ok;
  logic pending_match;                          // the CTU word is the predicted one
  logic end_fire;

  assign pipe_free  = (stage == 4'd0) || ((stage == LAST_STAGE) && (!pu_resolve || !rec_valid));
  assign col_ok     = arrived_two || (arrived_one && (pending_pos.x + 9'd1 >= picture.ctus_wide));
  assign ctu_start  = pending && pending_match && pipe_free && load_ready && col_ok;
  assign reseed     = pending && !pending_match && (stage == 4'd0) && above_quiet && col_quiet;
  assign reseed_pos = pending_pos;
  assign end_fire   = end_pending && (stage == 4'd0) && out_free;

  // PICTURE EDGE FROM THE CTU ORIGIN
  logic signed [13:0] columns_left;
  logic signed [13:0] rows_left;

  assign columns_left = $signed({4'd0, picture.width4_m1} + 14'd1) -
                        $signed(14'({pending_pos.x, 2'd0}) << picture.ctu_size);
  assign rows_left    = $signed({4'd0, picture.height4_m1} + 14'd1) -
                        $signed(14'({pending_pos.y, 2'd0}) << picture.ctu_size);

  function automatic logic [4:0] saturate(input logic signed [13:0] value);
    logic [4:0] result;
    if (value < 14'sd0) begin
      result = 5'd0;
    end else if (value > 14'sd31) begin
      result = 5'd31;
    end else begin
      result = value[4:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_pos   <= '0;
      pending_avail <= '0;
      pending_match <= 1'b0;
      running       <= 1'b0;
      current_x     <= '0;
      current_y     <= '0;
      expected      <= '0;
      ctu_avail     <= '0;
      has_left      <= 1'b0;
      has_above     <= 1'b0;
      limit_x4      <= '0;
      limit_y4      <= '0;
      end_pending   <= 1'b0;
    end else begin
      if (pic_start) begin
        expected <= first_pos;
        running  <= 1'b0;
      end
      if (reseed) begin
        expected      <= pending_pos;
        pending_match <= 1'b1;
      end
      if (ctu_take) begin
        pending       <= 1'b1;
        pending_pos   <= '{x: {1'b0, syn_data[60:53]}, y: {1'b0, syn_data[52:45]}};
        pending_avail <= syn_data[44:41];
        pending_match <= {1'b0, syn_data[60:53], 1'b0, syn_data[52:45]} == expected;
      end
      if (pic_take) begin
        pending     <= 1'b0;
        end_pending <= 1'b0;
      end
      if (ctu_start) begin
        pending   <= 1'b0;
        running   <= 1'b1;
        current_x <= pending_pos.x[7:0];
        current_y <= pending_pos.y[7:0];
        expected  <= next_ctu(pending_pos, picture.ctus_wide, row_step);
        ctu_avail <= pending_avail;
        has_left  <= pending_pos.x != 9'd0;
        has_above <= pending_pos.y != 9'd0;
        limit_x4  <= saturate(columns_left);
        limit_y4  <= saturate(rows_left);
      end
      if (end_take) begin
        end_pending <= 1'b1;
      end
      if (end_fire) begin
        end_pending <= 1'b0;
        running     <= 1'b0;
      end
    end
  end

  // BOTTOM-LINE WRITE-BACK
  // The line is written when the CTU's last PU is resolved, or at the next CTU or END if no
  // word carried ctu_end.
  logic line_by_pu;

  assign line_by_pu = write_cycle && pu_ctu_end;
  assign line_write = line_by_pu || ((ctu_start || end_fire) && running && !line_done);
  assign line_pos   = '{x: {1'b0, current_x}, y: {1'b0, current_y}};

  always_ff @(posedge clk) begin
    if (rst) begin
      line_done <= 1'b0;
    end else if (ctu_start) begin
      line_done <= 1'b0;
    end else if (line_write) begin
      line_done <= 1'b1;
    end
  end

  // PU CHECKS IN CYCLE 0
  logic [4:0] ctu_side;
  logic [4:0] pu_right;
  logic [4:0] pu_bottom;
  logic [1:0] pu_idc;
  logic       pu_merge;
  logic       pu_list1;
  logic [3:0] pu_ref;
  logic       pu_bad;

  assign ctu_side  = 5'd4 << picture.ctu_size;
  assign pu_right  = {1'b0, syn_data[59:56]} + {1'b0, syn_data[51:48]};
  assign pu_bottom = {1'b0, syn_data[55:52]} + {1'b0, syn_data[47:44]};
  assign pu_merge  = syn_data[39];
  assign pu_idc    = syn_data[38:37];
  assign pu_list1  = pu_idc == PRED_L1;
  assign pu_ref    = syn_data[35:32];

  always_comb begin
    pu_bad = (pu_right >= ctu_side) || (pu_bottom >= ctu_side) || (pu_right >= limit_x4) ||
             (pu_bottom >= limit_y4) || (slice_type == SLICE_I);
    if (pu_merge) begin
      if (!picture.avc && (syn_data[34:32] > max_merge_m1)) begin
        pu_bad = 1'b1;
      end
    end else begin
      if ((pu_idc == 2'd3) || ((pu_idc != PRED_L0) && (slice_type == SLICE_P))) begin
        pu_bad = 1'b1;
      end
      if (pu_ref > (pu_list1 ? num_ref_l1_m1 : num_ref_l0_m1)) begin
        pu_bad = 1'b1;
      end
    end
  end

  // FIRST PU OF A CU
  // An AVC macroblock may carry several PUs with part_idx 0 (the sub-partitions of its first
  // sub-macroblock), so its first PU is the first one after the CTU word.
  assign cu_first = picture.avc ? ctu_fresh : (syn_data[41:40] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_fresh <= 1'b0;
    end else if (ctu_start) begin
      ctu_fresh <= 1'b1;
    end else if (pu_take) begin
      ctu_fresh <= 1'b0;
    end
  end

  // LOOP SEQUENCE
  logic stage1_go;
  logic pu2_bad;
  logic is_pu_word;

  assign is_pu_word = word_type == WORD_PU;
  assign pu_load    = pu_take;
  assign stage1_go  = !pu_need_pu2 || syn_valid;
  assign pu2_bad    = !pu2_take || (syn_data[60:57] > num_ref_l1_m1);
  assign out_free   = !rec_valid || rec_ready;
  assign pu_finish  = !pu_resolve || out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage        <= 4'd0;
      write_cycle <= 1'b0;
      pu_resolve   <= 1'b0;
      pu_need_pu2  <= 1'b0;
    end else begin
      write_cycle <= 1'b0;
      case (stage)
        4'd0: begin
          if (pu_take) begin
            stage       <= 4'd1;
            pu_resolve  <= is_pu_word && !pu_bad;
            pu_need_pu2 <= is_pu_word && !pu_bad && !pu_merge && (pu_idc == PRED_BI);
          end
        end
        4'd1: begin
          if (stage1_go) begin
            stage       <= 4'd2;
            pu_need_pu2 <= 1'b0;
            if (pu_need_pu2 && pu2_bad) begin
              pu_resolve <= 1'b0;
            end
          end
        end
        LAST_STAGE - 4'd1: begin
          stage        <= LAST_STAGE;
          write_cycle <= 1'b1;
        end
        LAST_STAGE: begin
          if (pu_finish) begin
            stage <= 4'd0;
          end
        end
        default: begin
          stage <= stage + 4'd1;
        end
      endcase
    end
  end

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (pu_take) begin
      pu_is_pu            <= is_pu_word;
      pu_cu_first         <= cu_first;
      pu_ctu_end          <= syn_data[60];
      pu_ctx.x4           <= syn_data[59:56];
      pu_ctx.y4           <= syn_data[55:52];
      pu_ctx.w4_m1        <= syn_data[51:48];
      pu_ctx.h4_m1        <= syn_data[47:44];
      pu_ctx.cu_size      <= syn_data[43:42];
      pu_ctx.part_idx     <= syn_data[41:40];
      pu_ctx.merge        <= pu_merge;
      pu_ctx.merge_idx    <= syn_data[34:32];
      pu_ctx.inter_pred_idc <= pu_idc;
      pu_ctx.mvp_l0       <= !pu_merge && !pu_list1 && syn_data[36];
      pu_ctx.mvp_l1       <= !pu_merge && pu_list1 && syn_data[36];
      pu_ctx.ref_l0       <= (!pu_merge && !pu_list1) ? pu_ref : 4'd0;
      pu_ctx.ref_l1       <= (!pu_merge && pu_list1) ? pu_ref : 4'd0;
      pu_ctx.mvd_l0x      <= (!pu_merge && !pu_list1) ? syn_data[31:16] : 16'd0;
      pu_ctx.mvd_l0y      <= (!pu_merge && !pu_list1) ? syn_data[15:0] : 16'd0;
      pu_ctx.mvd_l1x      <= (!pu_merge && pu_list1) ? syn_data[31:16] : 16'd0;
      pu_ctx.mvd_l1y      <= (!pu_merge && pu_list1) ? syn_data[15:0] : 16'd0;
    end else if (pu2_take) begin
      pu_ctx.ref_l1       <= syn_data[60:57];
      pu_ctx.mvp_l1       <= syn_data[56];
      pu_ctx.mvd_l1x      <= mvd_l1_zero ? 16'd0 : syn_data[31:16];
      pu_ctx.mvd_l1y      <= mvd_l1_zero ? 16'd0 : syn_data[15:0];
    end
  end

  assign pu_ctx.avc           = picture.avc;
  assign pu_ctx.slice_type    = slice_type;
  assign pu_ctx.num_ref_l0_m1 = num_ref_l0_m1;
  assign pu_ctx.num_ref_l1_m1 = num_ref_l1_m1;
  assign pu_ctx.max_merge_m1  = max_merge_m1;
  assign pu_ctx.tmvp          = tmvp;
  assign pu_ctx.col_from_l0   = col_from_l0;
  assign pu_ctx.no_backward   = no_backward;

  // LOOP CONTROLS
  assign read_first    = stage == 4'd1;
  assign read_second   = stage == 4'd2;
  assign snap_first    = (stage == 4'd3) && pu_is_pu && pu_cu_first;
  assign snap_second   = (stage == 4'd4) && pu_is_pu && pu_cu_first;
  assign col_br_next   = (stage == 4'd1) && stage1_go && pu_resolve && !(pu_need_pu2 && pu2_bad);
  assign col_ctr_next  = (stage == 4'd2) && pu_resolve;
  assign resolve_valid = (stage == 4'd3) && pu_resolve;

  // RESULT
  // The resolver answers in cycle 8, which is also the write-back cycle, so the stores take
  // its output directly to close the loop in nine cycles. Fields of a list that is not used
  // are cleared, as the stores and records require.
  motion_t resolved;
  motion_t final_motion;

  always_comb begin
    resolved = '0;
    if (pu_resolve && resolved_valid) begin
      resolved.pf0 = resolved_motion.pf0;
      resolved.pf1 = resolved_motion.pf1;
      if (resolved_motion.pf0) begin
        resolved.ref0 = resolved_motion.ref0;
        resolved.mv0x = resolved_motion.mv0x;
        resolved.mv0y = resolved_motion.mv0y;
      end
      if (resolved_motion.pf1) begin
        resolved.ref1 = resolved_motion.ref1;
        resolved.mv1x = resolved_motion.mv1x;
        resolved.mv1y = resolved_motion.mv1y;
      end
    end
  end

  assign record_read  = stage == LAST_STAGE;
  assign final_motion = write_cycle ? resolved : record_motion;
  assign write_x4     = pu_ctx.x4;
  assign write_y4     = pu_ctx.y4;
  assign write_motion = resolved;

  // WRITE AREA
  // A malformed PU may reach past the CTU or the picture edge, where its blocks share a row,
  // column or diagonal of the stores with blocks that later PUs read, so its write is clipped
  // to the CTU and the picture. The range is registered in cycle 7 to keep the adders off the
  // store enables of cycle 8.
  logic [4:0] area_columns;
  logic [4:0] area_rows;
  logic [4:0] pu_x_last;
  logic [4:0] pu_y_last;
  logic       area_cycle;

  assign area_columns = (limit_x4 < ctu_side) ? limit_x4 : ctu_side;
  assign area_rows    = (limit_y4 < ctu_side) ? limit_y4 : ctu_side;
  assign pu_x_last    = {1'b0, pu_ctx.x4} + {1'b0, pu_ctx.w4_m1};
  assign pu_y_last    = {1'b0, pu_ctx.y4} + {1'b0, pu_ctx.h4_m1};
  assign area_cycle   = stage == LAST_STAGE - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= area_cycle && ({1'b0, pu_ctx.x4} < area_columns) &&
                      ({1'b0, pu_ctx.y4} < area_rows);
    end
  end

  always_ff @(posedge clk) begin
    if (area_cycle) begin
      write_x_last <= (pu_x_last < area_columns) ? pu_x_last[3:0] : 4'(area_columns - 5'd1);
      write_y_last <= (pu_y_last < area_rows) ? pu_y_last[3:0] : 4'(area_rows - 5'd1);
    end
  end

  // RECORDS
  logic         record_pu;
  logic [15:0]  serial;
  logic [124:0] record_n;
  logic [124:0] record;

  assign record_pu = (stage == LAST_STAGE) && pu_resolve && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      serial    <= '0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (record_pu || end_fire) begin
        rec_valid <= 1'b1;
        serial    <= serial + 16'd1;
      end
    end
  end

  // The record loads under gates that open in reset, in the last stage and while an END
  // waits. The output handshake in record_pu and end_fire is too late for a gate enable.
  logic [124:0] record_next;

  always_comb begin
    record_next = record_n;
    if (rst) begin
      record_next = '1;
    end else if (record_pu) begin
      record_next = ~{1'b0, current_x, current_y, pu_ctx.x4, pu_ctx.y4, pu_ctx.w4_m1,
                      pu_ctx.h4_m1, final_motion.pf0, final_motion.pf1, final_motion.ref0,
                      final_motion.ref1, 2'd0, serial, final_motion.mv0x, final_motion.mv0y,
                      final_motion.mv1x, final_motion.mv1y};
    end else if (end_fire) begin
      record_next = ~{1'b1, 44'd0, serial, 64'd0};
    end
  end

  mvr_gated_register #(
    .WIDTH (125)
  ) u_record (
    .clk     (clk),
    .enable  (rst || (stage == LAST_STAGE) || end_pending),
    .scan_en (scan_en),
    .d       (record_next),
    .q       (record_n)
  );

  // The record is held inverted, because the flops have only a QN output and it leaves the
  // engine without other logic.
  assign record   = ~record_n;
  assign rec_data = {record[124], engine_id, record[123:0]};

  // EVENTS
  assign pu_record = rec_valid && rec_ready && !record[124];
  assign discard   = other_discard;
  assign error_set = {(pic_take && pic_bad) || (slice_take && slice_bad),
                      (pic_take && in_picture) || (pu_take && is_pu_word && pu_bad) || pu_drop ||
                      pu2_stray || ((stage == 4'd1) && pu_need_pu2 && stage1_go && pu2_bad),
                      other_discard};
  assign busy      = (stage != 4'd0) || pending || end_pending || rec_valid;

endmodule
