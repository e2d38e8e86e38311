// Shared types and field positions of Paisley-MVR.
package mvr_pkg;

  // WORD TYPES
  localparam logic [2:0] WORD_INTRA = 3'd0;
  localparam logic [2:0] WORD_PIC   = 3'd1;
  localparam logic [2:0] WORD_SLICE = 3'd2;
  localparam logic [2:0] WORD_SCALE = 3'd3;
  localparam logic [2:0] WORD_CTU   = 3'd4;
  localparam logic [2:0] WORD_PU    = 3'd5;
  localparam logic [2:0] WORD_PU2   = 3'd6;
  localparam logic [2:0] WORD_END   = 3'd7;

  localparam logic [1:0] SLICE_B = 2'd0;
  localparam logic [1:0] SLICE_P = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  localparam int PU_CYCLES = 9;

  // HAND-OVER LINK
  // A receiver's lead over its sender spans -LINK_AHEAD to 2^(LEAD_BITS-1) - 1 pictures.
  // Four links of a route each let their receiver run LINK_AHEAD pictures ahead, so a
  // sender is at most 3 * LINK_AHEAD pictures ahead of the receiver whose skid it shares
  // with the loop-back, and a mark never waits there.
  localparam int LEAD_BITS  = 5;
  localparam int LINK_AHEAD = 4;

  // MOTION OF A 4X4 BLOCK
  typedef struct packed {
    logic        pf1;
    logic        pf0;
    logic [3:0]  ref1;
    logic [3:0]  ref0;
    logic [15:0] mv1y;
    logic [15:0] mv1x;
    logic [15:0] mv0y;
    logic [15:0] mv0x;
  } motion_t;                                   // 74 bits

  // SCALE TABLE ENTRY
  typedef struct packed {
    logic [3:0]  pic_id;
    logic        long_term;
    logic [15:0] tx;
    logic [7:0]  tb;
  } scale_t;                                    // 29 bits

  // COLLOCATED RECORD AS HELD IN THE WINDOW
  // The fetch unit replaces each distance by its reciprocal on arrival.
  typedef struct packed {
    logic [6:0]  reserved;
    logic        err;                           // error response: block unavailable
    logic [3:0]  col_zero;                      // AVC colZeroFlag per 8x8 quadrant
    logic        pf1;
    logic        pf0;
    logic        lt1;
    logic        lt0;
    logic [7:0]  dist1;
    logic [7:0]  dist0;
    logic [15:0] tx1;
    logic [15:0] tx0;
    logic [15:0] mv1y;
    logic [15:0] mv1x;
    logic [15:0] mv0y;
    logic [15:0] mv0x;
  } col_t;                                      // 128 bits

  // DECODED PU CONTEXT FOR THE RESOLVER
  typedef struct packed {
    logic        avc;
    logic [1:0]  slice_type;
    logic [3:0]  num_ref_l0_m1;
    logic [3:0]  num_ref_l1_m1;
    logic [2:0]  max_merge_m1;
    logic        tmvp;
    logic        col_from_l0;
    logic        no_backward;
    logic [3:0]  x4;
    logic [3:0]  y4;
    logic [3:0]  w4_m1;
    logic [3:0]  h4_m1;
    logic [1:0]  cu_size;
    logic [1:0]  part_idx;
    logic        merge;
    logic [2:0]  merge_idx;
    logic [1:0]  inter_pred_idc;
    logic        mvp_l0;
    logic        mvp_l1;
    logic [3:0]  ref_l0;
    logic [3:0]  ref_l1;
    logic [15:0] mvd_l0x;
    logic [15:0] mvd_l0y;
    logic [15:0] mvd_l1x;                       // already 0 under mvd_l1_zero
    logic [15:0] mvd_l1y;
  } pu_ctx_t;

  // NEIGHBOR SLOTS
  // HEVC uses all five. AVC puts A in NB_A1, B in NB_B1, C in NB_B0 and D in NB_B2.
  localparam int NB_A0 = 0;
  localparam int NB_A1 = 1;
  localparam int NB_B0 = 2;
  localparam int NB_B1 = 3;
  localparam int NB_B2 = 4;

endpackage
