// Picture state and CTU order shared by the parts of an engine.
package mvr_engine_pkg;

  // PICTURE STATE
  typedef struct packed {
    logic        avc;
    logic [1:0]  ctu_size;                      // 0 for 16, 1 for 32, 2 for 64
    logic [9:0]  width4_m1;                     // in 4x4 blocks
    logic [9:0]  height4_m1;
    logic [27:0] col_base;
    logic        row_mode;
    logic        row_half;
    logic [8:0]  ctus_wide;
    logic [8:0]  ctus_high;
  } picture_t;

  // CTU POSITION
  typedef struct packed {
    logic [8:0] x;
    logic [8:0] y;
  } ctu_pos_t;

  // NEXT CTU IN THE ENGINE'S OWN ORDER
  function automatic ctu_pos_t next_ctu(input ctu_pos_t position, input logic [8:0] ctus_wide,
                                        input logic [8:0] row_step);
    ctu_pos_t next;
    if (position.x + 9'd1 < ctus_wide) begin
      next.x = position.x + 9'd1;
      next.y = position.y;
    end else begin
      next.x = 9'd0;
      next.y = position.y + row_step;
    end
    return next;
  endfunction

endpackage
