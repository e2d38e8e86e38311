// Neighbor motion stores of an engine: left column, two top-row banks, diagonal store, CU snapshot and corner.
module mvr_engine_stores
  import mvr_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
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
  /* verilator lint_off MULTIDRIVEN */
  output motion_t [4:0]   nb_motion,        // two groups on their own gated clocks
  /* verilator lint_on MULTIDRIVEN */
  input  logic            record_read,      // cycle 8
  output motion_t         record_motion,    // the PU's motion from its first row

  // PU WRITE-BACK IN CYCLE 8
  input  logic            write_enable,
  input  logic [3:0]      write_x4,
  input  logic [3:0]      write_y4,
  input  logic [3:0]      write_x_last,     // last column and row, inside the CTU and the picture
  input  logic [3:0]      write_y_last,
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

  // STORAGE
  // Every entry is loaded through its own clock gate from a write bus shared by the whole
  // store, so no entry has a hold multiplexer. The kit's flops have only an inverted output.
  // The left column, the top row and the snapshot hold their motion inverted, which leaves
  // no inverter behind the flop. The diagonal store and the corner copy the left column and
  // the top row at a CTU start, so they hold it true and take those outputs as they are.
  // The neighbor registers also hold it true: held inverted, they gave a larger resolver.
  // The stored entries are packed arrays. Unpacked, each would read as one memory written
  // on many clocks, which the equivalence reader cannot map to flops.
  // Each entry loads on its own gated clock, so these arrays have many clocked drivers.
  /* verilator lint_off MULTIDRIVEN */
  motion_t [15:0]       left_n;
  motion_t [1:0][16:0]  top_n;
  motion_t [31:1]       diagonal;               // index x - y + 16 of a B2 position
  /* verilator lint_on MULTIDRIVEN */
  motion_t [4:0]        snapshot_n;
  motion_t corner;

  motion_t left [16];
  motion_t top [2][17];

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      left[row] = ~left_n[row];
    end
    for (int side = 0; side < 2; side++) begin
      for (int column = 0; column < 17; column++) begin
        top[side][column] = ~top_n[side][column];
      end
    end
  end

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

  // NEIGHBOR REGISTERS AND SNAPSHOT
  logic [1:0] nb_clk;
  logic [1:0] snapshot_clk;

  mvr_clock_gate u_nb_first_gate (
    .clk         (clk),
    .enable      (read_first),
    .test_enable (scan_en),
    .gated_clk   (nb_clk[0])
  );

  mvr_clock_gate u_nb_second_gate (
    .clk         (clk),
    .enable      (read_second),
    .test_enable (scan_en),
    .gated_clk   (nb_clk[1])
  );

  mvr_clock_gate u_snapshot_first_gate (
    .clk         (clk),
    .enable      (snap_first),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk[0])
  );

  mvr_clock_gate u_snapshot_second_gate (
    .clk         (clk),
    .enable      (snap_second),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk[1])
  );

  always_ff @(posedge nb_clk[0]) begin
    nb_motion[NB_A1] <= use_snap ? ~snapshot_n[NB_A1] : left_read;
    nb_motion[NB_B1] <= use_snap ? ~snapshot_n[NB_B1] : top_read;
    nb_motion[NB_B2] <= use_snap ? ~snapshot_n[NB_B2] : diagonal_read;
  end

  always_ff @(posedge nb_clk[1]) begin
    nb_motion[NB_A0] <= use_snap ? ~snapshot_n[NB_A0] : left_read;
    nb_motion[NB_B0] <= use_snap ? ~snapshot_n[NB_B0] : top_read;
  end

  always_ff @(posedge snapshot_clk[0]) begin
    snapshot_n[NB_A1] <= ~left_read;
    snapshot_n[NB_B1] <= ~top_read;
    snapshot_n[NB_B2] <= ~diagonal_read;
  end

  always_ff @(posedge snapshot_clk[1]) begin
    snapshot_n[NB_A0] <= ~left_read;
    snapshot_n[NB_B0] <= ~top_read;
  end

  // WRITE RANGES
  logic [4:0]        x_first;
  logic [4:0]        x_last;
  logic [4:0]        y_first;
  logic [4:0]        y_last;
  logic signed [6:0] d_first;
  logic signed [6:0] d_last;
  motion_t           write_bus_n;

  assign x_first     = {1'b0, write_x4};
  assign x_last      = {1'b0, write_x_last};
  assign y_first     = {1'b0, write_y4};
  assign y_last      = {1'b0, write_y_last};
  assign d_first     = $signed({2'b0, x_first}) - $signed({2'b0, y_last});
  assign d_last      = $signed({2'b0, x_last}) - $signed({2'b0, y_first});
  assign write_bus_n = ~write_motion;

  // LEFT COLUMN
  logic [15:0] left_write;
  logic [15:0] left_clk;

  for (genvar row = 0; row < 16; row++) begin : g_left
    /* verilator lint_off UNSIGNED */
    assign left_write[row] = write_enable && (5'(row) >= y_first) && (5'(row) <= y_last);
    /* verilator lint_on UNSIGNED */

    mvr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (left_write[row]),
      .test_enable (scan_en),
      .gated_clk   (left_clk[row])
    );

    always_ff @(posedge left_clk[row]) begin
      left_n[row] <= write_bus_n;
    end
  end

  // TOP ROW BANKS
  // A bank takes either the write-back or a load in one cycle, never both, because a CTU
  // starts only with no load in flight and loads go to the idle bank. Each bank therefore
  // has one bus per block position of an above-row entry, and the above-right entry,
  // whose column is a multiple of four, takes block 0 like the columns below it.
  logic [4:0]         right_position;
  logic [1:0]         load_into;
  motion_t [1:0][3:0] top_bus_n;
  logic [1:0][16:0]   top_write;
  logic [1:0][16:0]   top_clk;

  assign right_position = 5'd4 << ctu_size;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      load_into[side] = load_valid && (load_bank == 1'(side));
      for (int block = 0; block < 4; block++) begin
        top_bus_n[side][block] = load_into[side] ? ~unpack(load_mv0, load_mv1, load_ref, block) :
                                                   write_bus_n;
      end
      for (int column = 0; column < 17; column++) begin
        top_write[side][column] = write_enable && (bank == 1'(side)) &&
                                  (5'(column) >= x_first) && (5'(column) <= x_last);
        if (load_into[side]) begin
          if (load_entry == 3'd4) begin
            top_write[side][column] = top_write[side][column] || (5'(column) == right_position);
          end else begin
            top_write[side][column] = top_write[side][column] ||
                                      (5'(column) >> 2 == {3'd0, load_entry[1:0]});
          end
        end
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_bank
    for (genvar column = 0; column < 17; column++) begin : g_column
      mvr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (top_write[side][column]),
        .test_enable (scan_en),
        .gated_clk   (top_clk[side][column])
      );

      always_ff @(posedge top_clk[side][column]) begin
        top_n[side][column] <= top_bus_n[side][column % 4];
      end
    end
  end

  // DIAGONAL STORE AND CORNER
  // B2 lies at x - 1, y - 1 of a PU inside the CTU, so diagonals -16 and 16 are never read
  // and have no entry.
  // At a CTU start the diagonal store takes the left column as just written, the new bank
  // as loaded and the corner. The corner then keeps the new bank's last column, which is
  // the above-left block of the next CTU and is overwritten in the bank by the PUs.
  logic [3:0]  last_column;
  logic [31:1] diagonal_write;
  logic [31:1] diagonal_clk;
  logic        corner_clk;

  always_comb begin
    case (ctu_size)
      2'd0:    last_column = 4'd3;
      2'd1:    last_column = 4'd7;
      default: last_column = 4'd15;
    endcase
  end

  for (genvar index = 1; index < 32; index++) begin : g_diagonal
    assign diagonal_write[index] = ctu_start || (write_enable && (index - 16 >= int'(d_first)) &&
                                                 (index - 16 <= int'(d_last)));

    mvr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (diagonal_write[index]),
      .test_enable (scan_en),
      .gated_clk   (diagonal_clk[index])
    );

    // A row of the left column written in the CTU's start cycle passes its new motion on.
    if (index < 16) begin : g_left_side
      always_ff @(posedge diagonal_clk[index]) begin
        diagonal[index] <= (ctu_start && !left_write[15 - index]) ? left[15 - index] : write_motion;
      end
    end else if (index == 16) begin : g_corner_side
      always_ff @(posedge diagonal_clk[index]) begin
        diagonal[index] <= ctu_start ? corner : write_motion;
      end
    end else begin : g_top_side
      always_ff @(posedge diagonal_clk[index]) begin
        diagonal[index] <= ctu_start ? top[!bank][index - 17] : write_motion;
      end
    end
  end

  mvr_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (ctu_start),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner <= top[!bank][{1'b0, last_column}];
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
