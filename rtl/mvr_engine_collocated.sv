// Collocated window control: requests for the CTUs ahead, beat writes and the start rule.
module mvr_engine_collocated
  import mvr_pkg::*;
  import mvr_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PICTURE
  input  logic [1:0]   ctu_size,
  input  logic [27:0]  col_base,
  input  logic [8:0]   ctus_wide,
  input  logic [8:0]   ctus_high,
  input  logic [8:0]   row_step,
  input  logic         in_picture,
  input  logic         pic_take,              // a PIC word is taken in this cycle
  input  logic         pic_start,
  input  ctu_pos_t     first_pos,

  // CTU ORDER
  input  logic         ctu_start,
  input  logic         reseed,
  input  ctu_pos_t     reseed_pos,
  output logic         quiet,
  output logic         arrived_one,           // the next CTU is in the window
  output logic         arrived_two,           // and the one after it
  output logic [5:0]   window_col,            // first block column of the running CTU

  // LOOP READS
  input  logic         br_next,               // the bottom-right read is in the next cycle
  input  logic [7:0]   br_addr,
  input  logic         ctr_next,              // the centre read is in the next cycle
  input  logic [7:0]   ctr_addr,

  // WINDOW SRAM
  output logic         window_ce,
  output logic         window_we,
  output logic [7:0]   window_addr,
  output col_t         window_wdata,
  output logic         error_seen,

  // FETCH UNIT
  output logic         col_req_valid,
  input  logic         col_req_ready,
  output logic [39:0]  col_req_addr,
  output logic [1:0]   col_req_len,
  input  logic         col_rsp_valid,
  output logic         col_rsp_ready,
  input  col_t         col_rsp_data,
  input  logic         col_rsp_last
);

  logic [2:0] blocks;                           // block columns and rows of a CTU
  logic [7:0] ring_ctus;                        // CTUs that the window holds

  assign blocks      = 3'd1 << ctu_size;
  assign ring_ctus   = 8'd64 >> ctu_size;

  // COUNTS
  // The counts wrap at 256 and only their differences are read, which never exceed 64.
  // Each CTU start ends the CTU before it, so ended takes started's old value there.
  logic [7:0] requested;
  logic [7:0] arrived;
  logic [7:0] started;
  logic [7:0] ended;
  logic [6:0] outstanding;

  assign arrived_one = (arrived - started) >= 8'd1;
  assign arrived_two = (arrived - started) >= 8'd2;
  assign quiet       = !col_req_valid && (outstanding == 7'd0);

  // REQUESTS
  // A request yields to a PIC word taken in the same cycle, as it does to a reseed, so no
  // read of a dropped picture returns into the next picture's window. The length is
  // registered with the address to keep the CTU size of the request's own picture.
  ctu_pos_t    fetch_ctu;
  logic [1:0]  fetch_row;
  logic        fetch_exists;
  logic        fetch_room;
  logic        issue;
  logic        fetch_last_row;
  logic [7:0]  block_row;
  logic [7:0]  block_col;
  logic [27:0] row_base;

  assign fetch_exists   = fetch_ctu.y < ctus_high;
  assign fetch_room     = (requested - ended) < ring_ctus;
  assign issue          = in_picture && fetch_exists && fetch_room && !reseed && !pic_take &&
                          !pic_start && (!col_req_valid || col_req_ready);
  assign fetch_last_row = ({1'b0, fetch_row} == blocks - 3'd1);
  assign block_row      = 8'(fetch_ctu.y << ctu_size) + {6'd0, fetch_row};
  assign block_col      = 8'(fetch_ctu.x << ctu_size);
  assign row_base       = col_base + {20'd0, block_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      col_req_valid <= 1'b0;
      col_req_addr  <= '0;
      col_req_len   <= '0;
      fetch_ctu     <= '0;
      fetch_row     <= '0;
      requested     <= '0;
    end else begin
      if (col_req_valid && col_req_ready) begin
        col_req_valid <= 1'b0;
      end
      if (pic_start) begin
        fetch_ctu <= first_pos;
        fetch_row <= '0;
        requested <= '0;
      end else if (reseed) begin
        fetch_ctu <= reseed_pos;
        fetch_row <= '0;
        requested <= '0;
      end else if (issue) begin
        col_req_valid <= 1'b1;
        col_req_addr  <= {row_base, block_col, 4'd0};
        col_req_len   <= 2'(blocks - 3'd1);
        fetch_row     <= fetch_row + 2'd1;
        if (fetch_last_row) begin
          fetch_row <= '0;
          fetch_ctu <= next_ctu(fetch_ctu, ctus_wide, row_step);
          requested <= requested + 8'd1;
        end
      end
    end
  end

  // BEATS
  logic [1:0] beat_row;
  logic [1:0] beat_col;
  logic [5:0] arrive_col;
  logic       beat;

  assign col_rsp_ready = !rst && !br_next && !ctr_next;
  assign beat          = col_rsp_valid && col_rsp_ready;
  assign error_seen    = beat && col_rsp_data.err;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_row    <= '0;
      beat_col    <= '0;
      arrive_col  <= '0;
      arrived     <= '0;
      outstanding <= '0;
    end else begin
      if (pic_start || reseed) begin
        beat_row   <= '0;
        beat_col   <= '0;
        arrive_col <= '0;
        arrived    <= '0;
      end else if (beat) begin
        beat_col <= beat_col + 2'd1;
        if (col_rsp_last) begin
          beat_col <= '0;
          beat_row <= beat_row + 2'd1;
          if ({1'b0, beat_row} == blocks - 3'd1) begin
            beat_row   <= '0;
            arrive_col <= arrive_col + {3'd0, blocks};
            arrived    <= arrived + 8'd1;
          end
        end
      end
      outstanding <= outstanding + 7'(col_req_valid && col_req_ready) - 7'(beat && col_rsp_last);
    end
  end

  // WINDOW PORT
  // Every port pin comes from a flop because the macro and its clock gate are clocked early.
  // The registers hold the pins inverted, so the QN output of each flop drives its pin with
  // no inverter. A beat is written in the cycle after it is taken, and none is taken before
  // a loop read.
  logic       ce_n;
  logic       we_n;
  logic [7:0] addr_n;
  col_t       wdata_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_n <= 1'b1;
      we_n <= 1'b1;
    end else begin
      ce_n <= !(beat || br_next || ctr_next);
      we_n <= !beat;
    end
  end

  // The write data loads while a beat is offered, so it holds between beats.
  mvr_gated_register #(
    .WIDTH ($bits(col_t))
  ) u_wdata (
    .clk     (clk),
    .enable  (col_rsp_valid),
    .scan_en (scan_en),
    .d       (~col_rsp_data),
    .q       (wdata_n)
  );

  always_ff @(posedge clk) begin
    if (br_next) begin
      addr_n <= ~br_addr;
    end else if (ctr_next) begin
      addr_n <= ~ctr_addr;
    end else begin
      addr_n <= ~{beat_row, arrive_col + {4'd0, beat_col}};
    end
  end

  assign window_ce    = !ce_n;
  assign window_we    = !we_n;
  assign window_addr  = ~addr_n;
  assign window_wdata = ~wdata_n;

  // RUNNING CTU
  logic [5:0] next_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      started    <= '0;
      ended      <= '0;
      next_col   <= '0;
      window_col <= '0;
    end else if (pic_start || reseed) begin
      started  <= '0;
      ended    <= '0;
      next_col <= '0;
    end else if (ctu_start) begin
      started    <= started + 8'd1;
      ended      <= started;
      window_col <= next_col;
      next_col   <= next_col + {3'd0, blocks};
    end
  end

endmodule
