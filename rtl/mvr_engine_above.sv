// Above-row control: full bits, bank prefetch, bottom-line write-back and the row-mode hand-over.
module mvr_engine_above
  import mvr_pkg::*;
  import mvr_engine_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // PICTURE
  input  logic [1:0]     ctu_size,
  input  logic           row_mode,
  input  logic           row_half,
  input  logic [8:0]     ctus_wide,
  input  logic [8:0]     ctus_high,
  input  logic [8:0]     row_step,
  input  logic           in_picture,
  input  logic           pic_start,
  input  logic           above_clear,
  input  logic [7:0]     last_entry,            // entries beyond it lie right of the picture edge
  input  ctu_pos_t       first_pos,

  // CTU ORDER
  input  logic           ctu_start,
  output logic           bank,                  // bank of the running CTU
  output logic           load_ready,            // the next CTU's bank is loaded
  input  logic           reseed,
  input  ctu_pos_t       reseed_pos,
  output logic           quiet,

  // BOTTOM LINE OF A CTU
  input  logic           line_write,
  input  ctu_pos_t       line_pos,
  output logic           line_busy,
  output logic           handover_wait,

  // STORES
  output logic           load_valid,
  output logic           load_bank,
  output logic [2:0]     load_entry,
  output logic           line_bank,
  output logic [1:0]     line_entry,
  input  logic [127:0]   line_mv0,
  input  logic [127:0]   line_mv1,
  input  logic [63:0]    line_ref,

  // ABOVE-ROW SRAMS
  output logic           sram_ce,
  output logic           sram_we,
  output logic [7:0]     sram_addr,
  output logic [127:0]   sram_wmv0,
  output logic [127:0]   sram_wmv1,
  output logic [63:0]    sram_wref,

  // HAND-OVER
  output logic           handover_out_valid,
  input  logic           handover_out_ready,
  output logic [7:0]     handover_out_addr,
  output logic [255:0]   handover_out_mv,
  output logic [63:0]    handover_out_ref,
  output logic           handover_out_mark,     // the transfer opens a picture and carries no line
  input  logic           handover_in_valid,
  output logic           handover_in_ready,
  input  logic [7:0]     handover_in_addr,
  input  logic [255:0]   handover_in_mv,
  input  logic [63:0]    handover_in_ref,
  input  logic           handover_in_half,      // row_half of the entry's picture
  input  logic           handover_in_mark,
  output logic           link_open,             // a row_half 0 picture that takes lines starts
  output logic [1:0]     pic_hold               // a row-mode PIC of that row_half must wait
);

  localparam logic [1:0] LOAD_IDLE    = 2'd0;
  localparam logic [1:0] LOAD_READING = 2'd1;
  localparam logic [1:0] LOAD_DONE    = 2'd2;

  logic [255:0] full;
  logic [255:0] empty;
  logic [2:0]   entries;                        // above-row entries per CTU
  logic [7:0]   write_addr;                     // entry of the own line or of the hand-over
  logic         write_full;
  logic         load_full;

  assign entries = 3'd1 << ctu_size;

  // ENTRY OF A CTU COLUMN
  function automatic logic [7:0] entry_of(input logic [8:0] ctu_x, input logic [1:0] size,
                                          input logic [2:0] offset);
    return 8'((ctu_x << size) + {6'd0, offset});
  endfunction

  // WRITE-BACK QUEUE
  // The bottom line of the next CTU can end while the previous one still waits for its
  // hand-over, so one more line is held. Entries right of the picture edge are stepped over
  // here and in the prefetch, so their full bits stay clear.
  logic       line_valid;
  logic       queue_valid;
  logic [7:0] queue_addr;
  logic       queue_bank;
  logic       line_needed;
  logic [7:0] line_addr;
  logic       line_step;
  logic       line_last;
  logic       line_skip;
  logic       own_line;                         // a line waits for the engine's own SRAMs
  logic       own_write;
  logic       mark_pending;                     // the running picture's mark has not left

  assign line_needed = (line_pos.y + 9'd1) < ctus_high;
  assign line_last   = ({1'b0, line_entry} == entries - 3'd1);
  assign line_skip   = line_valid && (line_addr > last_entry);
  assign own_line    = line_valid && !row_mode;
  assign own_write   = own_line && !line_skip && !write_full;
  assign line_step   = own_write || line_skip || (handover_out_valid && handover_out_ready && !mark_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid  <= 1'b0;
      queue_valid <= 1'b0;
      line_entry  <= '0;
      line_bank   <= 1'b0;
      line_addr   <= '0;
      queue_addr  <= '0;
      queue_bank  <= 1'b0;
    end else begin
      if (line_step) begin
        line_entry <= line_entry + 2'd1;
        line_addr  <= line_addr + 8'd1;
        if (line_last) begin
          line_entry  <= '0;
          line_valid  <= queue_valid;
          line_addr   <= queue_addr;
          line_bank   <= queue_bank;
          queue_valid <= 1'b0;
        end
      end
      if (line_write && line_needed) begin
        if (!line_valid || (line_step && line_last && !queue_valid)) begin
          line_valid <= 1'b1;
          line_addr  <= entry_of(line_pos.x, ctu_size, 3'd0);
          line_bank  <= bank;
        end else begin
          queue_valid <= 1'b1;
          queue_addr  <= entry_of(line_pos.x, ctu_size, 3'd0);
          queue_bank  <= bank;
        end
      end
    end
  end

  assign handover_out_valid = mark_pending || (line_valid && !line_skip && row_mode);
  assign handover_out_mark  = mark_pending;
  assign handover_out_addr  = line_addr;
  assign handover_out_mv    = {line_mv1, line_mv0};
  assign handover_out_ref   = line_ref;

  // PICTURE MARKS
  // A row-mode picture in which a line leaves the engine opens with a mark on the link,
  // ahead of its lines. The receiver counts the marks against its own pictures in which a
  // line reaches it, for row_half 0 and 1 apart, so the lead tells in link order how many
  // pictures the sender is ahead (above zero) or behind (below zero) of the receiver.
  logic [9:0]                 first_row;
  logic                       link_out;         // the picture's first row hands its line on
  logic                       link_in;          // a row of the picture takes a line
  logic [1:0]                 in_link;          // the running picture takes lines, by row_half
  logic [1:0][LEAD_BITS-1:0]  lead;
  logic [1:0]                 lead_top;         // a further mark would overflow the lead
  logic                       mark_take;

  assign first_row = {1'b0, first_pos.y};
  assign link_out  = row_mode && (first_row + 10'd1 < {1'b0, ctus_high});
  assign link_in   = row_mode && ((first_row == 10'd0) ? (row_step < ctus_high) :
                                                      (first_row < {1'b0, ctus_high}));

  // A PIC waits for line_busy, so the mark always follows the last line of the picture before,
  // and leaves before the next PIC word, on its own picture's route and row_half.
  assign line_busy = line_valid || queue_valid || mark_pending || (pic_start && link_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pending <= 1'b0;
    end else if (pic_start && link_out) begin
      mark_pending <= 1'b1;
    end else if (handover_out_ready) begin
      mark_pending <= 1'b0;
    end
  end

  // The lead is kept over a reset of the other pair. Its engines sent the marks of every
  // picture they started before the power-off, and this engine catches up on them later.
  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        lead[half] <= lead[half] + LEAD_BITS'(mark_take && (handover_in_half == 1'(half)))
                                 - LEAD_BITS'(pic_start && (row_half == 1'(half)) && link_in);
      end
    end
  end

  assign link_open = pic_start && !row_half && link_in;

  // The running picture stops taking lines at its PIC word, and the next one starts a
  // cycle after pic_start, with its lead.
  always_ff @(posedge clk) begin
    if (rst || above_clear) begin
      in_link <= '0;
    end else if (pic_start) begin
      in_link[row_half] <= link_in;
    end
  end

  // A row-mode PIC waits while the engine is LINK_AHEAD pictures ahead of its sender, so
  // the lead stays within its range however many pictures the route drops. It also waits
  // in the cycle of pic_start, which is when the lead and the mark take the picture before.
  localparam logic signed [LEAD_BITS-1:0] LEAD_WAIT = LEAD_BITS'(-LINK_AHEAD);
  localparam logic [LEAD_BITS-1:0]        LEAD_TOP  = LEAD_BITS'((1 << (LEAD_BITS - 1)) - 1);

  for (genvar half = 0; half < 2; half++) begin : g_hold
    assign lead_top[half] = lead[half] == LEAD_TOP;
    assign pic_hold[half] = pic_start || ($signed(lead[half]) <= LEAD_WAIT);
  end

  // HAND-OVER IN
  // A mark is taken unless the lead is at its top. A line of the running picture is written,
  // one of a picture that the engine has left is taken and discarded, and one of a picture
  // ahead is held. The compares read registers only and stand beside the full-bit read,
  // which is the longer path.
  logic [LEAD_BITS-1:0] entry_lead;
  logic                 entry_current;
  logic                 entry_stale;
  logic                 handover_write;

  assign entry_lead    = lead[handover_in_half];
  assign entry_current = in_picture && in_link[handover_in_half] && (entry_lead == '0);
  assign entry_stale   = entry_lead[LEAD_BITS-1] || ((entry_lead == '0) && !entry_current);
  assign mark_take     = handover_in_valid && handover_in_mark && !lead_top[handover_in_half];

  // In stream mode the port belongs to the engine's own write-back, so a hand-over is only
  // written while no line is waiting. The two writes are never open together, so they share
  // one full-bit read and one set.
  assign write_addr        = own_line ? line_addr : handover_in_addr;
  assign write_full        = full[write_addr];
  assign handover_in_ready = !rst && (handover_in_mark ? !lead_top[handover_in_half] :
                                      (entry_stale || (entry_current && !write_full && !own_line)));
  assign handover_write    = handover_in_valid && !handover_in_mark && entry_current && !write_full &&
                             !own_line;

  // PREFETCH
  logic [1:0] load_state;
  ctu_pos_t   load_ctu;
  logic [2:0] load_offset;
  logic [7:0] load_addr;
  logic       load_exists;
  logic       load_last;
  logic       load_read;
  logic       load_skip;
  logic       target_free;
  logic       sram_read;                        // a load read is at the macros
  logic       read_bank;
  logic [2:0] read_entry;
  logic       capture;
  logic       capture_bank;
  logic [2:0] capture_entry;

  assign load_addr   = entry_of(load_ctu.x, ctu_size, load_offset);
  assign load_exists = load_ctu.y < ctus_high;
  assign load_last   = (load_ctu.x + 9'd1 < ctus_wide) ? (load_offset == entries) :
                                                                 (load_offset == entries - 3'd1);
  assign target_free = !((line_valid && (line_bank == !bank)) || (queue_valid && (queue_bank == !bank)));
  assign load_skip   = (load_state == LOAD_READING) && in_picture && (load_addr > last_entry);
  assign load_full   = full[load_addr];
  assign load_read   = (load_state == LOAD_READING) && in_picture && !load_skip && load_full &&
                       !own_write && !handover_write;
  assign sram_read   = sram_ce && !sram_we;
  assign load_ready  = (load_state == LOAD_DONE) && !sram_read && !capture;
  assign quiet       = !sram_read && !capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state  <= LOAD_IDLE;
      load_ctu    <= '0;
      load_offset <= '0;
      bank        <= 1'b1;
    end else if (pic_start) begin
      load_state <= LOAD_IDLE;
      load_ctu   <= first_pos;
      bank       <= 1'b1;
    end else if (reseed) begin
      load_state <= LOAD_IDLE;
      load_ctu   <= reseed_pos;
    end else if (ctu_start) begin
      bank       <= !bank;
      load_state <= LOAD_IDLE;
      load_ctu   <= next_ctu(load_ctu, ctus_wide, row_step);
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (in_picture && load_exists && target_free) begin
            load_offset <= '0;
            load_state  <= (load_ctu.y == 9'd0) ? LOAD_DONE : LOAD_READING;
          end
        end
        LOAD_READING: begin
          if (!in_picture) begin
            load_state <= LOAD_IDLE;
          end else if (load_read || load_skip) begin
            load_offset <= load_offset + 3'd1;
            if (load_last) begin
              load_state <= LOAD_DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // A read reaches the macros a cycle after it is chosen and returns its data a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      read_bank  <= !bank;
      read_entry <= (load_offset == entries) ? 3'd4 : load_offset;
    end
    if (sram_read) begin
      capture_bank  <= read_bank;
      capture_entry <= read_entry;
    end
  end

  assign load_valid    = capture;
  assign load_bank     = capture_bank;
  assign load_entry    = capture_entry;
  assign handover_wait = row_mode && (load_state == LOAD_READING) && !load_skip && !load_full;

  // FULL BITS
  // A load of the CTU's own columns empties the entry, and the above-right load leaves it full.
  // A picture dropped early can leave entries full, so every PIC empties them all, also over
  // a hand-over written in the same cycle.
  // The flops hold the empty state, so that their inverted output is the full bit itself.
  // Sixteen entries share a clock gate. It opens in reset and on a PIC, and whenever a write
  // or a load may reach its entries: the full-bit read that decides the write or load itself
  // is too late for a gate enable.
  localparam int FLAG_GROUPS = 16;

  logic write_open;
  logic load_open;

  assign write_open = own_line || handover_in_valid;
  assign load_open  = load_state == LOAD_READING;

  for (genvar group = 0; group < FLAG_GROUPS; group++) begin : g_flags
    logic        flag_clk;
    logic [15:0] flags;

    mvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || above_clear || (write_open && (write_addr[7:4] == 4'(group))) ||
                    (load_open && (load_addr[7:4] == 4'(group)))),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (rst) begin
        flags <= '1;
      end else begin
        if ((own_write || handover_write) && (write_addr[7:4] == 4'(group))) begin
          flags[write_addr[3:0]] <= 1'b0;
        end
        if (load_read && (load_offset != entries) && (load_addr[7:4] == 4'(group))) begin
          flags[load_addr[3:0]] <= 1'b1;
        end
        if (above_clear) begin
          flags <= '1;
        end
      end
    end

    assign empty[16*group +: 16] = flags;
  end

  assign full = ~empty;

  // SRAM PORT
  // The macros and their clock gates are clocked early, so every port pin comes from a flop.
  // Each register holds its pin inverted because the flops that synthesis may use have only
  // a QN output, and this leaves no inverter in front of the pin. The address loads in
  // every cycle to avoid an inferred clock gate whose enable carries the arbitration.
  logic         ce_n;
  logic         we_n;
  logic [7:0]   addr_n;
  logic [127:0] wmv0_n;
  logic [127:0] wmv1_n;
  logic [63:0]  wref_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_n <= 1'b1;
      we_n <= 1'b1;
    end else begin
      ce_n <= !(own_write || handover_write || load_read);
      we_n <= !(own_write || handover_write);
    end
  end

  // The write data is chosen by own_line alone, which keeps the full bits and the hand-over
  // handshake off the wide multiplexer. No hand-over is taken while an own line waits.
  always_ff @(posedge clk) begin
    addr_n <= ~load_addr;
    if (own_write) begin
      addr_n <= ~line_addr;
    end else if (handover_write) begin
      addr_n <= ~handover_in_addr;
    end
  end

  // The data registers load whenever a write may follow, so they hold between lines.
  mvr_gated_register #(
    .WIDTH (128)
  ) u_wmv0 (
    .clk     (clk),
    .enable  (write_open),
    .scan_en (scan_en),
    .d       (own_line ? ~line_mv0 : ~handover_in_mv[127:0]),
    .q       (wmv0_n)
  );

  mvr_gated_register #(
    .WIDTH (128)
  ) u_wmv1 (
    .clk     (clk),
    .enable  (write_open),
    .scan_en (scan_en),
    .d       (own_line ? ~line_mv1 : ~handover_in_mv[255:128]),
    .q       (wmv1_n)
  );

  mvr_gated_register #(
    .WIDTH (64)
  ) u_wref (
    .clk     (clk),
    .enable  (write_open),
    .scan_en (scan_en),
    .d       (own_line ? ~line_ref : ~handover_in_ref),
    .q       (wref_n)
  );

  assign sram_ce   = !ce_n;
  assign sram_we   = !we_n;
  assign sram_addr = ~addr_n;
  assign sram_wmv0 = ~wmv0_n;
  assign sram_wmv1 = ~wmv1_n;
  assign sram_wref = ~wref_n;

endmodule
