// Engine pair: two resolution engines with their SRAMs, the hand-over between them and the registered boundary.
module mvr_engine_pair
  import mvr_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst,                     // synchronous, active high
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  scan_in,                 // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  scan_out,
  input  logic         pair_id,                 // engines 2*pair_id and 2*pair_id+1

  // SYNTAX
  input  logic [1:0]   syn_valid,
  output logic [1:0]   syn_ready,
  input  logic [127:0] syn_data,

  // RECORDS
  output logic [1:0]   rec_valid,
  input  logic [1:0]   rec_ready,
  output logic [255:0] rec_data,

  // COLLOCATED FETCH
  output logic [1:0]   col_req_valid,
  input  logic [1:0]   col_req_ready,
  output logic [79:0]  col_req_addr,
  output logic [3:0]   col_req_len,
  input  logic [1:0]   col_rsp_valid,
  output logic [1:0]   col_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  col_t [1:0]   col_rsp_data,            // the reserved fields are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   col_rsp_last,

  // REGISTER ACCESS
  input  logic [1:0]   reg_valid,
  input  logic [1:0]   reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic [1:0]   reg_done,
  output logic [63:0]  reg_rdata,

  // STATUS
  output logic [1:0]   idle,
  output logic         handover_busy,           // the second engine's link or the input skid holds a line
  output logic         route_loop,              // the second engine runs a row_half picture

  // HAND-OVER OUT, FROM THE SECOND ENGINE
  output logic         handover_out_valid,
  input  logic         handover_out_ready,
  output logic [7:0]   handover_out_addr,
  output logic [255:0] handover_out_mv,
  output logic [63:0]  handover_out_ref,
  output logic         handover_out_mark,

  // HAND-OVER IN, TO THE FIRST ENGINE
  input  logic         handover_in_valid,
  output logic         handover_in_ready,
  input  logic [7:0]   handover_in_addr,
  input  logic [255:0] handover_in_mv,
  input  logic [63:0]  handover_in_ref,
  input  logic         handover_in_mark,

  // ROW MODE WITHOUT THE OTHER PAIR
  input  logic         pair_alone,
  input  logic         link_restart,            // the other pair is in reset
  output logic         link_open,               // the first engine opened a picture on the link in
  input  logic         link_open_in             // the other pair's first engine did
);

  // Sign-off links the hardened pair without overrides, so the engine count is fixed here.
  localparam int NUM_ENGINES = 4;
  localparam int HANDOVER_BITS = 8 + 256 + 64 + 1;
  localparam int RECORD_BITS = $bits(col_t) - 7;  // col_t less its reserved field

  assign scan_out = '0;

  // RESET
  // The reset pin is registered beside each engine before it fans out, so the pin sees two
  // loads and the pair's engines leave reset one cycle after the shared section.
  logic [1:0] engine_rst;

  always_ff @(posedge clk) begin
    engine_rst <= {2{rst}};
  end

  // PAIR NUMBER
  // A tie at the top, but it reaches the row-mode start and the record through the
  // engine's logic, so it is registered like every other pin.
  logic pair_number;

  always_ff @(posedge clk) begin
    pair_number <= pair_id;
  end

  // ENGINE-SIDE SIGNALS
  logic [1:0]                    eng_rec_valid;
  logic [1:0]                    eng_rec_ready;
  logic [1:0][127:0]             eng_rec_data;

  logic [1:0]                    eng_col_req_valid;
  logic [1:0]                    eng_col_req_ready;
  logic [1:0][39:0]              eng_col_req_addr;
  logic [1:0][1:0]               eng_col_req_len;
  logic [1:0]                    eng_col_rsp_valid;
  logic [1:0]                    eng_col_rsp_ready;
  col_t [1:0]                    eng_col_rsp_data;
  logic [1:0]                    eng_col_rsp_last;

  logic [1:0]                    eng_out_valid;
  logic [1:0]                    eng_out_ready;
  logic [1:0][7:0]               eng_out_addr;
  logic [1:0][255:0]             eng_out_mv;
  logic [1:0][63:0]              eng_out_ref;
  logic [1:0]                    eng_out_mark;
  logic [1:0]                    eng_in_valid;
  logic [1:0]                    eng_in_ready;
  logic [1:0][7:0]               eng_in_addr;
  logic [1:0][255:0]             eng_in_mv;
  logic [1:0][63:0]              eng_in_ref;
  logic [1:0]                    eng_in_half;
  logic [1:0]                    eng_in_mark;

  logic [1:0]                    eng_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                    eng_handover_busy;   // the first engine's link stays inside the pair
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                    eng_handover_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                    eng_link_open;       // only the first engine's link comes from the other pair
  /* verilator lint_on UNUSEDSIGNAL */

  // ENGINES
  for (genvar local_engine = 0; local_engine < 2; local_engine++) begin : g_engine
    logic        rec_held;
    logic        col_req_held;
    logic        reg_valid_held;
    logic        reg_write_held;
    logic [1:0]  reg_addr_held;
    logic [31:0] reg_wdata_held;

    // REGISTER REQUEST
    // The address decode and PU_COUNT's write multiplexer behind it take more than the
    // input budget, so the request is registered at the pins.
    always_ff @(posedge clk) begin
      if (engine_rst[local_engine]) begin
        reg_valid_held <= 1'b0;
      end else begin
        reg_valid_held <= reg_valid[local_engine];
      end
    end

    always_ff @(posedge clk) begin
      if (reg_valid[local_engine]) begin
        reg_write_held <= reg_write[local_engine];
        reg_addr_held  <= reg_addr[2*local_engine +: 2];
        reg_wdata_held <= reg_wdata[32*local_engine +: 32];
      end
    end

    mvr_engine #(
      .NUM_ENGINES (NUM_ENGINES)
    ) u_engine (
      .clk                (clk),
      .rst                (engine_rst[local_engine]),
      .scan_en            (scan_en),
      .engine_id          ({1'b0, pair_number, 1'(local_engine)}),
      .syn_valid          (syn_valid[local_engine]),
      .syn_ready          (syn_ready[local_engine]),
      .syn_data           (syn_data[64*local_engine +: 64]),
      .rec_valid          (eng_rec_valid[local_engine]),
      .rec_ready          (eng_rec_ready[local_engine]),
      .rec_data           (eng_rec_data[local_engine]),
      .col_req_valid      (eng_col_req_valid[local_engine]),
      .col_req_ready      (eng_col_req_ready[local_engine]),
      .col_req_addr       (eng_col_req_addr[local_engine]),
      .col_req_len        (eng_col_req_len[local_engine]),
      .col_rsp_valid      (eng_col_rsp_valid[local_engine]),
      .col_rsp_ready      (eng_col_rsp_ready[local_engine]),
      .col_rsp_data       (eng_col_rsp_data[local_engine]),
      .col_rsp_last       (eng_col_rsp_last[local_engine]),
      .handover_out_valid (eng_out_valid[local_engine]),
      .handover_out_ready (eng_out_ready[local_engine]),
      .handover_out_addr  (eng_out_addr[local_engine]),
      .handover_out_mv    (eng_out_mv[local_engine]),
      .handover_out_ref   (eng_out_ref[local_engine]),
      .handover_out_mark  (eng_out_mark[local_engine]),
      .handover_in_valid  (eng_in_valid[local_engine]),
      .handover_in_ready  (eng_in_ready[local_engine]),
      .handover_in_addr   (eng_in_addr[local_engine]),
      .handover_in_mv     (eng_in_mv[local_engine]),
      .handover_in_ref    (eng_in_ref[local_engine]),
      .handover_in_half   (eng_in_half[local_engine]),
      .handover_in_mark   (eng_in_mark[local_engine]),
      .link_open          (eng_link_open[local_engine]),
      .reg_valid          (reg_valid_held),
      .reg_write          (reg_write_held),
      .reg_addr           (reg_addr_held),
      .reg_wdata          (reg_wdata_held),
      .reg_done           (reg_done[local_engine]),
      .reg_rdata          (reg_rdata[32*local_engine +: 32]),
      .idle               (eng_idle[local_engine]),
      .handover_busy      (eng_handover_busy[local_engine]),
      .handover_half      (eng_handover_half[local_engine])
    );

    // RECORD SLICE
    // A record leaves at most every ninth cycle, so a slice of one entry is enough.
    mvr_slice #(
      .WIDTH     (128),
      .GATE_DATA (1'b1)
    ) u_rec_slice (
      .clk       (clk),
      .rst       (engine_rst[local_engine]),
      .scan_en   (scan_en),
      .stop      (1'b0),
      .in_valid  (eng_rec_valid[local_engine]),
      .in_ready  (eng_rec_ready[local_engine]),
      .in_data   (eng_rec_data[local_engine]),
      .out_valid (rec_valid[local_engine]),
      .out_ready (rec_ready[local_engine]),
      .out_data  (rec_data[128*local_engine +: 128]),
      .full      (rec_held)
    );

    // COLLOCATED REQUEST SLICE
    mvr_slice #(
      .WIDTH     (42),
      .GATE_DATA (1'b1)
    ) u_col_req_slice (
      .clk       (clk),
      .rst       (engine_rst[local_engine]),
      .scan_en   (scan_en),
      .stop      (1'b0),
      .in_valid  (eng_col_req_valid[local_engine]),
      .in_ready  (eng_col_req_ready[local_engine]),
      .in_data   ({eng_col_req_addr[local_engine], eng_col_req_len[local_engine]}),
      .out_valid (col_req_valid[local_engine]),
      .out_ready (col_req_ready[local_engine]),
      .out_data  ({col_req_addr[40*local_engine +: 40], col_req_len[2*local_engine +: 2]}),
      .full      (col_req_held)
    );

    // COLLOCATED RESPONSE SKID
    // Beats of a burst come back to back, and a slower channel would hold the shared AXI
    // read data channel, so the responses keep a full-rate skid.
    mvr_skid #(
      .WIDTH      (RECORD_BITS + 1),
      .GATE_DATA  (1'b1),
      .PORT_GATES (1'b1)
    ) u_col_rsp_skid (
      .clk       (clk),
      .rst       (engine_rst[local_engine]),
      .scan_en   (scan_en),
      .stop      (1'b0),
      .in_valid  (col_rsp_valid[local_engine]),
      .in_ready  (col_rsp_ready[local_engine]),
      .in_data   ({col_rsp_last[local_engine], col_rsp_data[local_engine][RECORD_BITS-1:0]}),
      .out_valid (eng_col_rsp_valid[local_engine]),
      .out_ready (eng_col_rsp_ready[local_engine]),
      .out_data  ({eng_col_rsp_last[local_engine], eng_col_rsp_data[local_engine][RECORD_BITS-1:0]})
    );

    assign eng_col_rsp_data[local_engine].reserved = '0;

    // IDLE
    // Formed from this cycle's state and the words that arrive in it, so the registered
    // flag is never idle while a word has just entered the pair.
    always_ff @(posedge clk) begin
      if (engine_rst[local_engine]) begin
        idle[local_engine] <= 1'b0;
      end else begin
        idle[local_engine] <= eng_idle[local_engine]
                           && !(syn_valid[local_engine] && syn_ready[local_engine])
                           && !(col_rsp_valid[local_engine] && col_rsp_ready[local_engine])
                           && !eng_col_rsp_valid[local_engine]
                           && !rec_held
                           && !col_req_held;
      end
    end
  end

  // HAND-OVER FROM THE FIRST ENGINE TO THE SECOND
  assign eng_in_valid[1]  = eng_out_valid[0];
  assign eng_in_addr[1]   = eng_out_addr[0];
  assign eng_in_mv[1]     = eng_out_mv[0];
  assign eng_in_ref[1]    = eng_out_ref[0];
  assign eng_in_half[1]   = eng_handover_half[0];
  assign eng_in_mark[1]   = eng_out_mark[0];
  assign eng_out_ready[0] = eng_in_ready[1];

  // ROUTE OF THE SECOND ENGINE'S LINES
  // pair_alone is registered here as the output slice and the input skid take it. A line
  // leaves the second engine only while that route is the one its own picture asks for, so
  // a picture taken before the top has switched the route waits for the switch, and no line
  // of it ever reaches the wrong engine.
  logic route_alone;
  logic route_match;
  logic second_valid;
  logic out_ready_slice;
  logic loop_ready;

  always_ff @(posedge clk) begin
    if (engine_rst[1]) begin
      route_alone <= 1'b0;
    end else begin
      route_alone <= pair_alone;
    end
  end

  assign route_match      = eng_handover_half[1] == route_alone;

  // The top sets pair_alone from this register, so the route follows the picture that the
  // second engine runs and not the PIC words on their way to it. A picture of a few words
  // would otherwise pass before the route had switched to it, and its mark would never leave.
  always_ff @(posedge clk) begin
    if (engine_rst[1]) begin
      route_loop <= 1'b0;
    end else begin
      route_loop <= eng_handover_half[1];
    end
  end

  // LINK INTO THE OTHER PAIR OVER ITS RESETS
  // The other pair's first engine loses its lead in each of its resets. This pair keeps
  // that lead, with the marks still on their way, as the second engine's marks toward it
  // less the pictures that the other pair reports opening on the link. In the first cycle
  // of such a reset the output slice is emptied and the second engine offers nothing on the
  // link. A negative count becomes the number of the second engine's next marks that are
  // dropped, each with the lines that follow it, because the other pair had already started
  // those pictures. A positive count becomes the number of marks that are sent again, with
  // no line, once the reset has ended and ahead of any later entry of the second engine.
  // Lines are dropped only up to the next mark, and only when the other pair had opened
  // the second engine's current picture.
  localparam int CROSS_BITS = LEAD_BITS + 2;

  logic                  restart_held;
  logic                  restart_seen;
  logic                  restart_begin;
  logic                  open_in_held;
  logic                  cross_mark;
  logic                  drop_entry;
  logic [CROSS_BITS-1:0] cross_lead;
  logic [CROSS_BITS-1:0] cross_next;
  logic [CROSS_BITS-2:0] marks_to_drop;
  logic [CROSS_BITS-2:0] marks_to_send;
  logic                  lines_to_drop;
  logic                  hold_second;
  logic                  send_mark;

  always_ff @(posedge clk) begin
    if (engine_rst[1]) begin
      restart_held <= 1'b1;
      restart_seen <= 1'b1;
      open_in_held <= 1'b0;
    end else begin
      restart_held <= link_restart;
      restart_seen <= restart_held;
      open_in_held <= link_open_in;
    end
  end

  assign restart_begin = restart_held && !restart_seen;
  assign hold_second   = !eng_handover_half[1] && (restart_begin || marks_to_send != '0);
  assign send_mark     = marks_to_send != '0 && !restart_held && !route_alone;
  assign drop_entry    = !eng_handover_half[1] && (eng_out_mark[1] ? (marks_to_drop != '0) : lines_to_drop);
  assign cross_mark    = eng_out_valid[1] && eng_out_ready[1] && eng_out_mark[1] && !eng_handover_half[1];
  assign cross_next    = cross_lead + CROSS_BITS'(cross_mark) - CROSS_BITS'(open_in_held);

  always_ff @(posedge clk) begin
    if (engine_rst[1]) begin
      cross_lead    <= '0;
      marks_to_drop <= '0;
      marks_to_send <= '0;
      lines_to_drop <= 1'b0;
    end else begin
      cross_lead <= cross_next;
      if (restart_begin) begin
        marks_to_drop <= cross_next[CROSS_BITS-1] ? (CROSS_BITS-1)'(-cross_next) : '0;
        marks_to_send <= cross_next[CROSS_BITS-1] ? '0 : (CROSS_BITS-1)'(cross_next);
        lines_to_drop <= cross_next[CROSS_BITS-1] || cross_next == '0;
      end else begin
        if (cross_mark) begin
          marks_to_drop <= marks_to_drop - (CROSS_BITS-1)'(marks_to_drop != '0);
          lines_to_drop <= marks_to_drop != '0;
        end
        if (send_mark && out_ready_slice) begin
          marks_to_send <= marks_to_send - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst[0]) begin
      link_open <= 1'b0;
    end else begin
      link_open <= eng_link_open[0];
    end
  end

  assign second_valid     = eng_out_valid[1] && route_match && !drop_entry && !hold_second;
  assign eng_out_ready[1] = route_match && (drop_entry || (out_ready_slice && !hold_second) || loop_ready);

  // HAND-OVER OUT
  // pair_alone stops the slice from taking a line while the second engine's lines loop
  // back to the first. The top can switch the route one cycle after the slice took the
  // mark or line of a picture over all engines, and that entry must still leave.
  logic                     out_held;
  logic [HANDOVER_BITS-1:0] out_entry;

  assign out_entry = send_mark ? HANDOVER_BITS'(1)
                               : {eng_out_addr[1], eng_out_mv[1], eng_out_ref[1], eng_out_mark[1]};

  mvr_slice #(
    .WIDTH     (HANDOVER_BITS),
    .GATE_DATA (1'b1)
  ) u_handover_out (
    .clk       (clk),
    .rst       (engine_rst[1] || restart_begin),
    .scan_en   (scan_en),
    .stop      (pair_alone),
    .in_valid  (second_valid || send_mark),
    .in_ready  (out_ready_slice),
    .in_data   (out_entry),
    .out_valid (handover_out_valid),
    .out_ready (handover_out_ready),
    .out_data  ({handover_out_addr, handover_out_mv, handover_out_ref, handover_out_mark}),
    .full      (out_held)
  );

  // HAND-OVER IN AND LOOP-BACK
  // While pair_alone is high the skid takes the second engine's line whenever there is one,
  // and the port otherwise, so a line of either source never waits for a picture of its own
  // kind. The first engine sorts the entries by row_half and by the marks. The skid's two readies
  // come from one sample of that choice, so the second engine sees exactly one of them, or
  // neither, as its ready.
  logic in_held;
  logic take_loop;

  assign take_loop = pair_alone && (second_valid || !handover_in_valid);

  mvr_handover_skid #(
    .WIDTH (HANDOVER_BITS + 1)
  ) u_handover_in (
    .clk        (clk),
    .rst        (engine_rst[0]),
    .scan_en    (scan_en),
    .loop       (take_loop),
    .port_valid (handover_in_valid),
    .port_ready (handover_in_ready),
    .port_data  ({1'b0, handover_in_addr, handover_in_mv, handover_in_ref, handover_in_mark}),
    .loop_valid (second_valid),
    .loop_ready (loop_ready),
    .loop_data  ({eng_handover_half[1], eng_out_addr[1], eng_out_mv[1], eng_out_ref[1], eng_out_mark[1]}),
    .out_valid  (eng_in_valid[0]),
    .out_ready  (eng_in_ready[0]),
    .out_data   ({eng_in_half[0], eng_in_addr[0], eng_in_mv[0], eng_in_ref[0], eng_in_mark[0]}),
    .held       (in_held)
  );

  // HAND-OVER BUSY
  // Set while the second engine has a row-mode picture open on the route that pair_alone
  // gives, and while the output slice or the input skid holds a line. A picture that waits
  // for the other route does not count, so the top can switch to it. A line that the skid
  // takes from the port in the cycle before a switch needs no cover: the skid still takes
  // the port whenever the loop-back offers nothing, and the flag, read from the ports,
  // missed the 30% input budget. An entry that waits in the output slice while the other
  // pair is in reset does not count either, so the route can loop back meanwhile.
  always_ff @(posedge clk) begin
    if (engine_rst[1]) begin
      handover_busy <= 1'b0;
    end else begin
      handover_busy <= (eng_handover_busy[1] && route_match) || (out_held && !restart_held) || in_held;
    end
  end

endmodule
