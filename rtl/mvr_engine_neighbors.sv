// Neighbor and collocated positions of a PU with their availability, formed in cycle 0.
module mvr_engine_neighbors
  import mvr_pkg::*;
(
  input  logic            clk,

  // PU WORD IN CYCLE 0
  input  logic            load,
  input  logic [3:0]      x4,
  input  logic [3:0]      y4,
  input  logic [3:0]      w4_m1,
  input  logic [3:0]      h4_m1,
  input  logic [1:0]      cu_size,
  input  logic [1:0]      part_idx,
  input  logic            merge,
  input  logic            cu_first,

  // PICTURE, SLICE AND CTU STATE
  input  logic            avc,
  input  logic [1:0]      ctu_size,
  input  logic [1:0]      slice_type,
  input  logic [2:0]      par_mrg_m2,
  input  logic [3:0]      ctu_avail,        // left, above, above-right, above-left
  input  logic            has_left,         // CTU column above 0
  input  logic            has_above,        // CTU row above 0
  input  logic [4:0]      limit_x4,         // 4x4 columns to the picture edge, at most 31
  input  logic [4:0]      limit_y4,
  input  logic [5:0]      window_col,       // window column of the CTU's first block column

  // STORE READS IN CYCLE 1 AND SNAPSHOT READS IN CYCLE 2
  output logic [1:0][3:0] read_left,        // A0, A1
  output logic [1:0][4:0] read_top,         // B0, B1
  output logic [4:0]      read_diagonal,    // B2
  output logic [1:0][3:0] snap_left,
  output logic [1:0][4:0] snap_top,
  output logic [4:0]      snap_diagonal,
  output logic            use_snap,
  output logic [4:0]      nb_avail,
  output logic [4:0]      nb_merge_ok,

  // COLLOCATED WINDOW READS
  output logic [7:0]      col_br_addr,
  output logic            col_br_ok,
  output logic [7:0]      col_ctr_addr
);

  typedef logic signed [6:0] coord_t;

  // Z-ORDER INDEX OF A 4X4 BLOCK
  function automatic logic [7:0] z_index(input logic [3:0] x, input logic [3:0] y);
    return {y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  // GEOMETRY
  coord_t ctu_side;
  coord_t pu_x;
  coord_t pu_y;
  coord_t pu_w;
  coord_t pu_h;
  coord_t cu_side;
  coord_t cu_x;
  coord_t cu_y;
  logic   use_cu;
  coord_t geo_x;
  coord_t geo_y;
  coord_t geo_w;
  coord_t geo_h;

  assign ctu_side = coord_t'(7'd4 << ctu_size);
  assign pu_x     = coord_t'({3'd0, x4});
  assign pu_y     = coord_t'({3'd0, y4});
  assign pu_w     = coord_t'({3'd0, w4_m1}) + 7'sd1;
  assign pu_h     = coord_t'({3'd0, h4_m1}) + 7'sd1;
  assign cu_side  = coord_t'(7'd2 << cu_size);
  assign cu_x     = pu_x & ~(cu_side - 7'sd1);
  assign cu_y     = pu_y & ~(cu_side - 7'sd1);

  // A shared merge list or AVC direct takes the neighbors of the whole CU.
  assign use_cu = merge && (avc ? (slice_type == SLICE_B) : ((par_mrg_m2 != 3'd0) && (cu_size == 2'd0)));
  assign geo_x  = use_cu ? cu_x : pu_x;
  assign geo_y  = use_cu ? cu_y : pu_y;
  assign geo_w  = use_cu ? cu_side : pu_w;
  assign geo_h  = use_cu ? cu_side : pu_h;

  // POSITIONS OF THE FIVE SLOTS
  function automatic void slot_positions(input logic codec_avc, input coord_t x, input coord_t y,
                                         input coord_t w, input coord_t h,
                                         output coord_t [4:0] px, output coord_t [4:0] py);
    px[NB_B2] = x - 7'sd1;
    py[NB_B2] = y - 7'sd1;
    px[NB_B0] = x + w;
    py[NB_B0] = y - 7'sd1;
    px[NB_A1] = x - 7'sd1;
    px[NB_A0] = x - 7'sd1;
    py[NB_A0] = y + h;
    if (codec_avc) begin
      py[NB_A1] = y;
      px[NB_B1] = x;
    end else begin
      py[NB_A1] = y + h - 7'sd1;
      px[NB_B1] = x + w - 7'sd1;
    end
    py[NB_B1] = y - 7'sd1;
  endfunction

  coord_t [4:0] pos_x;
  coord_t [4:0] pos_y;
  coord_t [4:0] cu_pos_x;
  coord_t [4:0] cu_pos_y;

  always_comb begin
    slot_positions(avc, geo_x, geo_y, geo_w, geo_h, pos_x, pos_y);
    slot_positions(avc, cu_x, cu_y, cu_side, cu_side, cu_pos_x, cu_pos_y);
  end

  // AVAILABILITY
  logic [7:0] z_reference;
  logic       nxn_rule;

  assign z_reference = avc ? z_index(geo_x[3:0], geo_y[3:0]) : z_index(cu_x[3:0], cu_y[3:0]);
  assign nxn_rule    = !use_cu && (part_idx == 2'd1) && ((pu_w <<< 1) == cu_side) && ((pu_h <<< 1) == cu_side);

  function automatic logic decoded(input coord_t x, input coord_t y);
    logic in_cu;
    logic result;
    in_cu = (x >= cu_x) && (x < cu_x + cu_side) && (y >= cu_y) && (y < cu_y + cu_side);
    if (!avc && in_cu) begin
      result = !(nxn_rule && (y >= cu_y + pu_h) && (x < cu_x + pu_w));
    end else begin
      result = z_index(x[3:0], y[3:0]) < z_reference;
    end
    return result;
  endfunction

  function automatic logic available(input coord_t x, input coord_t y);
    logic result;
    if (y < 7'sd0) begin
      if (x < 7'sd0) begin
        result = ctu_avail[0] && has_above && has_left;
      end else if (x < ctu_side) begin
        result = ctu_avail[2] && has_above && (x < coord_t'({2'd0, limit_x4}));
      end else if (x == ctu_side) begin
        result = ctu_avail[1] && has_above && (x < coord_t'({2'd0, limit_x4}));
      end else begin
        result = 1'b0;
      end
    end else if (x < 7'sd0) begin
      result = ctu_avail[3] && has_left && (y < ctu_side) && (y < coord_t'({2'd0, limit_y4}));
    end else begin
      result = (x < ctu_side) && (y < ctu_side) && (x < coord_t'({2'd0, limit_x4})) &&
               (y < coord_t'({2'd0, limit_y4})) && decoded(x, y);
    end
    return result;
  endfunction

  logic [4:0] avail_next;
  logic [4:0] merge_ok_next;

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      avail_next[slot] = available(pos_x[slot], pos_y[slot]);
    end
    if (avc) begin
      avail_next[NB_A0] = 1'b0;
    end
  end

  // MERGE EXCLUSIONS
  // The parallel merge level compares regions of 2^Log2ParMrgLevel samples, and the second
  // PU of a vertical or horizontal split drops A1 or B1.
  logic excl_a1;
  logic excl_b1;

  assign excl_a1 = !use_cu && (part_idx == 2'd1) && (pu_h == cu_side) && (pu_x > cu_x);
  assign excl_b1 = !use_cu && (part_idx == 2'd1) && (pu_w == cu_side) && (pu_y > cu_y);

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      merge_ok_next[slot] = avc ||
        !(((geo_x >>> par_mrg_m2) == (pos_x[slot] >>> par_mrg_m2)) &&
          ((geo_y >>> par_mrg_m2) == (pos_y[slot] >>> par_mrg_m2)));
    end
    if (!avc && excl_a1) begin
      merge_ok_next[NB_A1] = 1'b0;
    end
    if (!avc && excl_b1) begin
      merge_ok_next[NB_B1] = 1'b0;
    end
  end

  // COLLOCATED BLOCKS
  coord_t     br_x;
  coord_t     br_y;
  logic [1:0] ctr_bx;
  logic [1:0] ctr_by;
  logic       br_ok_next;
  logic [5:0] br_col;
  logic [5:0] ctr_col;

  assign br_x       = geo_x + geo_w;
  assign br_y       = geo_y + geo_h;
  assign ctr_bx     = 2'(((geo_x <<< 1) + geo_w) >>> 3);
  assign ctr_by     = 2'(((geo_y <<< 1) + geo_h) >>> 3);
  assign br_ok_next = !avc && (br_y < ctu_side) && (br_x < coord_t'({2'd0, limit_x4})) &&
                      (br_y < coord_t'({2'd0, limit_y4}));
  assign br_col     = window_col + 6'({3'd0, br_x[4:2]});
  assign ctr_col    = avc ? window_col : window_col + 6'({4'd0, ctr_bx});

  // CYCLE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      read_left[0]  <= pos_y[NB_A0][3:0];
      read_left[1]  <= pos_y[NB_A1][3:0];
      read_top[0]   <= pos_x[NB_B0][4:0];
      read_top[1]   <= pos_x[NB_B1][4:0];
      read_diagonal <= 5'(pos_x[NB_B2] - pos_y[NB_B2] + 7'sd16);
      snap_left[0]  <= cu_pos_y[NB_A0][3:0];
      snap_left[1]  <= cu_pos_y[NB_A1][3:0];
      snap_top[0]   <= cu_pos_x[NB_B0][4:0];
      snap_top[1]   <= cu_pos_x[NB_B1][4:0];
      snap_diagonal <= 5'(cu_pos_x[NB_B2] - cu_pos_y[NB_B2] + 7'sd16);
      use_snap      <= use_cu && !cu_first;
      nb_avail      <= avail_next;
      nb_merge_ok   <= merge_ok_next;
      col_br_addr   <= {br_y[3:2], br_col};
      col_br_ok     <= br_ok_next;
      col_ctr_addr  <= avc ? {2'd0, ctr_col} : {ctr_by, ctr_col};
    end
  end

endmodule
