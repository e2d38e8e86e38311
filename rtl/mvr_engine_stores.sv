// Neighbor motion stores of an engine: left column, two top-row banks, diagonal store, CU snapshot and corner.
module mvr_engine_stores
  import mvr_pkg::*;
(
  input  logic            clk,
  input  logic [1:0]      ctu_size,
  input  logic            bank,             // bank of the running CTU

  // READS
  input  logic            read_first,       // cycle 1: A1, B1 and B2
  input  logic            read_second,      // cycle 2: A0 and B0
  input  logic            snap_first,       // cycles 3 and 4 of a CU's first PU
  input  logic            snap_second,
  input  logic            use_snap,
  input  logic [1:0][3:0] read_left,
  input  logic [1:0][4:0] read_top,
  input  logic [4:0]      read_diagonal,
  input  logic [1:0][3:0] snap_left,
  input  logic [1:0][4:0] snap_top,
  input  logic [4:0]      snap_diagonal,
  output motion_t [4:0]   nb_motion,
  input  logic            record_read,      // cycle 8
  output motion_t         record_motion,    // the PU's motion from its first row

  // PU WRITE-BACK IN CYCLE 8
  input  logic            write_enable,
  input  logic [3:0]      write_x4,
  input  logic [3:0]      write_y4,
  input  logic [3:0]      write_w4_m1,
  input  logic [3:0]      write_h4_m1,
  input  motion_t         write_motion,

  // CTU START
  input  logic            ctu_start,

  // BANK LOAD FROM THE ABOVE ROW
  input  logic            load_valid,
  input  logic            load_bank,
  input  logic [2:0]      load_entry,       // 0 to 3, or 4 for the above-right entry
  input  logic [127:0]    load_mv0,
  input  logic [127:0]    load_mv1,
  input  logic [63:0]     load_ref,

  // BOTTOM LINE FOR THE WRITE-BACK
  input  logic            line_bank,
  input  logic [1:0]      line_entry,
  output logic [127:0]    line_mv0,
  output logic [127:0]    line_mv1,
  output logic [63:0]     line_ref
);

  motion_t left [16];
  motion_t top [2][17];
  motion_t diagonal [1:31];                     // index x - y + 16 of a B2 position
  motion_t snapshot [5];
  motion_t corner;

  // PACKING OF AN ABOVE-ROW ENTRY
  function automatic motion_t unpack(input logic [127:0] mv0, input logic [127:0] mv1,
                                     input logic [63:0] ref_flags, input int block);
    motion_t motion;
    motion.mv0x = mv0[32*block +: 16];
    motion.mv0y = mv0[32*block+16 +: 16];
    motion.mv1x = mv1[32*block +: 16];
    motion.mv1y = mv1[32*block+16 +: 16];
    motion.ref0 = ref_flags[16*block +: 4];
    motion.ref1 = ref_flags[16*block+4 +: 4];
    motion.pf0  = ref_flags[16*block+8];
    motion.pf1  = ref_flags[16*block+9];
    return motion;
  endfunction

  // READ MUXES
  // Each store has one read port. The neighbor reads take cycles 1 and 2 and the snapshot
  // of a CU's first PU cycles 3 and 4, all before the write-back in cycle 8. From then on
  // the left column holds the PU's motion in its first row until the next write-back, so
  // a record that waits for rec_ready reads it from there.
  logic       second;
  logic       snap;
  logic [3:0] left_index;
  logic [4:0] top_index;
  logic [4:0] diagonal_index;
  motion_t    left_read;
  motion_t    top_read;
  motion_t    diagonal_read;

  assign second         = read_second || snap_second;
  assign snap           = snap_first || snap_second;
  assign left_index     = record_read ? write_y4 : snap ? snap_left[!second] : read_left[!second];
  assign top_index      = snap ? snap_top[!second] : read_top[!second];
  assign diagonal_index = snap ? snap_diagonal : read_diagonal;

  motion_t diagonal_word [32];

  always_comb begin
    diagonal_word[0] = '0;
    for (int index = 1; index < 32; index++) begin
      diagonal_word[index] = diagonal[index];
    end
  end

  always_comb begin
    left_read     = left[left_index];
    top_read      = (top_index <= 5'd16) ? top[bank][top_index] : '0;
    diagonal_read = diagonal_word[diagonal_index];
  end

  assign record_motion = left_read;

  always_ff @(posedge clk) begin
    if (read_first) begin
      nb_motion[NB_A1] <= use_snap ? snapshot[NB_A1] : left_read;
      nb_motion[NB_B1] <= use_snap ? snapshot[NB_B1] : top_read;
      nb_motion[NB_B2] <= use_snap ? snapshot[NB_B2] : diagonal_read;
    end
    if (read_second) begin
      nb_motion[NB_A0] <= use_snap ? snapshot[NB_A0] : left_read;
      nb_motion[NB_B0] <= use_snap ? snapshot[NB_B0] : top_read;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_first) begin
      snapshot[NB_A1] <= left_read;
      snapshot[NB_B1] <= top_read;
      snapshot[NB_B2] <= diagonal_read;
    end
    if (snap_second) begin
      snapshot[NB_A0] <= left_read;
      snapshot[NB_B0] <= top_read;
    end
  end

  // WRITE RANGES
  logic [4:0]        x_first;
  logic [4:0]        x_last;
  logic [4:0]        y_first;
  logic [4:0]        y_last;
  logic signed [6:0] d_first;
  logic signed [6:0] d_last;

  assign x_first = {1'b0, write_x4};
  assign x_last  = {1'b0, write_x4} + {1'b0, write_w4_m1};
  assign y_first = {1'b0, write_y4};
  assign y_last  = {1'b0, write_y4} + {1'b0, write_h4_m1};
  assign d_first = $signed({2'b0, x_first}) - $signed({2'b0, y_last});
  assign d_last  = $signed({2'b0, x_last}) - $signed({2'b0, y_first});

  // LEFT COLUMN
  motion_t left_next [16];

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      left_next[row] = left[row];
      if (write_enable && (5'(row) >= y_first) && (5'(row) <= y_last)) begin
        left_next[row] = write_motion;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      left[row] <= left_next[row];
    end
  end

  // TOP ROW BANKS
  logic [4:0] right_position;

  assign right_position = 5'd4 << ctu_size;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 17; column++) begin
      if (write_enable && (5'(column) >= x_first) && (5'(column) <= x_last)) begin
        top[bank][column] <= write_motion;
      end
      if (load_valid) begin
        if (load_entry == 3'd4) begin
          if (5'(column) == right_position) begin
            top[load_bank][column] <= unpack(load_mv0, load_mv1, load_ref, 0);
          end
        end else if (5'(column) >> 2 == {3'd0, load_entry[1:0]}) begin
          top[load_bank][column] <= unpack(load_mv0, load_mv1, load_ref, column % 4);
        end
      end
    end
  end

  // DIAGONAL STORE AND CORNER
  // B2 lies at x - 1, y - 1 of a PU inside the CTU, so diagonals -16 and 16 are never read
  // and have no entry.
  // At a CTU start the diagonal store takes the left column as just written, the new bank
  // as loaded and the corner. The corner then keeps the new bank's last column, which is
  // the above-left block of the next CTU and is overwritten in the bank by the PUs.
  logic [3:0] last_column;

  always_comb begin
    case (ctu_size)
      2'd0:    last_column = 4'd3;
      2'd1:    last_column = 4'd7;
      default: last_column = 4'd15;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      for (int index = 1; index < 16; index++) begin
        diagonal[index] <= left_next[15 - index];
      end
      diagonal[16] <= corner;
      for (int index = 17; index < 32; index++) begin
        diagonal[index] <= top[!bank][index - 17];
      end
      corner <= top[!bank][{1'b0, last_column}];
    end else if (write_enable) begin
      for (int index = 1; index < 32; index++) begin
        if ((index - 16 >= int'(d_first)) && (index - 16 <= int'(d_last))) begin
          diagonal[index] <= write_motion;
        end
      end
    end
  end

  // BOTTOM LINE
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      motion_t motion;
      motion = top[line_bank][4 * line_entry + block];
      line_mv0[32*block +: 32] = {motion.mv0y, motion.mv0x};
      line_mv1[32*block +: 32] = {motion.mv1y, motion.mv1x};
      line_ref[16*block +: 16] = {6'd0, motion.pf1, motion.pf0, motion.ref1, motion.ref0};
    end
  end

endmodule
