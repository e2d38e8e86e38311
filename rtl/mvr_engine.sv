// Motion resolution engine: syntax decode, neighbor stores, collocated window and the nine-cycle loop.
module mvr_engine
  import mvr_pkg::*;
  import mvr_engine_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,                     // gated clock for upper engines
  input  logic         rst,                     // synchronous, active high
  input  logic         scan_en,
  input  logic [2:0]   engine_id,               // tied at the pair's pins

  // SYNTAX FROM THE SKID BUFFER
  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [63:0]  syn_data,

  // RECORDS TO THE PACKER
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  // COLLOCATED FETCH
  output logic         col_req_valid,
  input  logic         col_req_ready,
  output logic [39:0]  col_req_addr,
  output logic [1:0]   col_req_len,             // beats less one: 0, 1 or 3
  input  logic         col_rsp_valid,
  output logic         col_rsp_ready,
  input  col_t         col_rsp_data,
  input  logic         col_rsp_last,

  // HAND-OVER TO THE NEXT ENGINE (ROW MODE)
  output logic         handover_out_valid,
  input  logic         handover_out_ready,
  output logic [7:0]   handover_out_addr,
  output logic [255:0] handover_out_mv,
  output logic [63:0]  handover_out_ref,
  output logic         handover_out_mark,

  // HAND-OVER FROM THE PREVIOUS ENGINE
  input  logic         handover_in_valid,
  output logic         handover_in_ready,
  input  logic [7:0]   handover_in_addr,
  input  logic [255:0] handover_in_mv,
  input  logic [63:0]  handover_in_ref,
  input  logic         handover_in_half,
  input  logic         handover_in_mark,
  output logic         link_open,               // a row_half 0 picture that takes lines starts

  // CORE-SIDE REGISTERS
  input  logic         reg_valid,               // one-cycle request
  input  logic         reg_write,
  input  logic [1:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,                // one cycle after reg_valid
  output logic [31:0]  reg_rdata,

  // STATUS
  output logic         idle,
  output logic         handover_busy,           // a row-mode picture may still hand a line over
  output logic         handover_half            // its lines go back within the lower half
);

  // SYNTAX INPUT
  // The engine's ready depends on the word type, so a skid buffer at the engine keeps that
  // loop local and gives the long route from the west strip a register at each end.
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;

  mvr_skid #(
    .WIDTH (64)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (syn_valid),
    .in_ready  (syn_ready),
    .in_data   (syn_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );


  // DECODE AND SEQUENCING
  logic               avc;
  logic [1:0]         ctu_size;
  logic [27:0]        col_base;
  logic               row_mode;
  logic               row_half;
  logic [8:0]         ctus_wide;
  logic [8:0]         ctus_high;
  logic [8:0]         row_step;
  logic               in_picture;
  logic               pic_take;
  logic               pic_start;
  logic               above_clear;
  logic [7:0]         last_entry;
  ctu_pos_t           first_pos;
  pu_ctx_t            pu_ctx;
  logic [2:0]         par_mrg_m2;
  scale_t [1:0][15:0] scale;
  logic               ctu_start;
  logic [3:0]         ctu_avail;
  logic               has_left;
  logic               has_above;
  logic [4:0]         limit_x4;
  logic [4:0]         limit_y4;
  logic               reseed;
  ctu_pos_t           reseed_pos;
  logic               load_ready;
  logic               above_quiet;
  logic               line_busy;
  logic [1:0]         pic_hold;
  logic               col_quiet;
  logic               arrived_one;
  logic               arrived_two;
  logic               line_write;
  ctu_pos_t           line_pos;
  logic               pu_load;
  logic               cu_first;
  logic               read_first;
  logic               read_second;
  logic               snap_first;
  logic               snap_second;
  logic               col_br_next;
  logic               col_ctr_next;
  logic               resolve_valid;
  logic               resolved_valid;
  motion_t            resolved_motion;
  logic               record_read;
  motion_t            record_motion;
  logic               write_enable;
  logic [3:0]         write_x4;
  logic [3:0]         write_y4;
  logic [3:0]         write_x_last;
  logic [3:0]         write_y_last;
  motion_t            write_motion;
  logic               decode_busy;
  logic [2:0]         decode_errors;
  logic               discard;
  logic               pu_record;

  mvr_engine_decode #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_decode (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .engine_id       (engine_id),
    .syn_valid       (word_valid),
    .syn_ready       (word_ready),
    .syn_data        (word_data),
    .avc             (avc),
    .ctu_size        (ctu_size),
    .col_base        (col_base),
    .row_mode        (row_mode),
    .row_half        (row_half),
    .ctus_wide       (ctus_wide),
    .ctus_high       (ctus_high),
    .row_step        (row_step),
    .in_picture      (in_picture),
    .pic_take        (pic_take),
    .pic_start       (pic_start),
    .above_clear     (above_clear),
    .last_entry      (last_entry),
    .first_pos       (first_pos),
    .pu_ctx          (pu_ctx),
    .par_mrg_m2      (par_mrg_m2),
    .scale           (scale),
    .ctu_start       (ctu_start),
    .ctu_avail       (ctu_avail),
    .has_left        (has_left),
    .has_above       (has_above),
    .limit_x4        (limit_x4),
    .limit_y4        (limit_y4),
    .reseed          (reseed),
    .reseed_pos      (reseed_pos),
    .load_ready      (load_ready),
    .above_quiet     (above_quiet),
    .line_busy       (line_busy),
    .pic_hold        (pic_hold),
    .col_quiet       (col_quiet),
    .arrived_one     (arrived_one),
    .arrived_two     (arrived_two),
    .line_write      (line_write),
    .line_pos        (line_pos),
    .pu_load         (pu_load),
    .cu_first        (cu_first),
    .read_first      (read_first),
    .read_second     (read_second),
    .snap_first      (snap_first),
    .snap_second     (snap_second),
    .col_br_next     (col_br_next),
    .col_ctr_next    (col_ctr_next),
    .resolve_valid   (resolve_valid),
    .resolved_valid  (resolved_valid),
    .resolved_motion (resolved_motion),
    .record_read     (record_read),
    .record_motion   (record_motion),
    .write_enable    (write_enable),
    .write_x4        (write_x4),
    .write_y4        (write_y4),
    .write_x_last    (write_x_last),
    .write_y_last    (write_y_last),
    .write_motion    (write_motion),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .busy            (decode_busy),
    .error_set       (decode_errors),
    .discard         (discard),
    .pu_record       (pu_record)
  );

  // NEIGHBOR POSITIONS
  logic [1:0][3:0] read_left;
  logic [1:0][4:0] read_top;
  logic [4:0]      read_diagonal;
  logic [1:0][3:0] snap_left;
  logic [1:0][4:0] snap_top;
  logic [4:0]      snap_diagonal;
  logic            use_snap;
  logic [4:0]      nb_avail;
  logic [4:0]      nb_merge_ok;
  logic [7:0]      col_br_addr;
  logic            col_br_ok;
  logic [7:0]      col_ctr_addr;
  logic [5:0]      window_col;

  mvr_engine_neighbors u_neighbors (
    .clk           (clk),
    .load          (pu_load),
    .x4            (word_data[59:56]),
    .y4            (word_data[55:52]),
    .w4_m1         (word_data[51:48]),
    .h4_m1         (word_data[47:44]),
    .cu_size       (word_data[43:42]),
    .part_idx      (word_data[41:40]),
    .merge         (word_data[39]),
    .cu_first      (cu_first),
    .avc           (avc),
    .ctu_size      (ctu_size),
    .slice_type    (pu_ctx.slice_type),
    .par_mrg_m2    (par_mrg_m2),
    .ctu_avail     (ctu_avail),
    .has_left      (has_left),
    .has_above     (has_above),
    .limit_x4      (limit_x4),
    .limit_y4      (limit_y4),
    .window_col    (window_col),
    .read_left     (read_left),
    .read_top      (read_top),
    .read_diagonal (read_diagonal),
    .snap_left     (snap_left),
    .snap_top      (snap_top),
    .snap_diagonal (snap_diagonal),
    .use_snap      (use_snap),
    .nb_avail      (nb_avail),
    .nb_merge_ok   (nb_merge_ok),
    .col_br_addr   (col_br_addr),
    .col_br_ok     (col_br_ok),
    .col_ctr_addr  (col_ctr_addr)
  );

  // NEIGHBOR STORES
  logic          bank;
  motion_t [4:0] nb_motion;
  logic          load_valid;
  logic          load_bank;
  logic [2:0]    load_entry;
  logic          line_bank;
  logic [1:0]    line_entry;
  logic [127:0]  line_mv0;
  logic [127:0]  line_mv1;
  logic [63:0]   line_ref;
  logic [127:0]  above_rmv0;
  logic [127:0]  above_rmv1;
  logic [63:0]   above_rref;

  mvr_engine_stores u_stores (
    .clk           (clk),
    .scan_en       (scan_en),
    .ctu_size      (ctu_size),
    .bank          (bank),
    .read_first    (read_first),
    .read_second   (read_second),
    .snap_first    (snap_first),
    .snap_second   (snap_second),
    .use_snap      (use_snap),
    .read_left     (read_left),
    .read_top      (read_top),
    .read_diagonal (read_diagonal),
    .snap_left     (snap_left),
    .snap_top      (snap_top),
    .snap_diagonal (snap_diagonal),
    .nb_motion     (nb_motion),
    .record_read   (record_read),
    .record_motion (record_motion),
    .write_enable  (write_enable),
    .write_x4      (write_x4),
    .write_y4      (write_y4),
    .write_x_last  (write_x_last),
    .write_y_last  (write_y_last),
    .write_motion  (write_motion),
    .ctu_start     (ctu_start),
    .load_valid    (load_valid),
    .load_bank     (load_bank),
    .load_entry    (load_entry),
    .load_mv0      (above_rmv0),
    .load_mv1      (above_rmv1),
    .load_ref      (above_rref),
    .line_bank     (line_bank),
    .line_entry    (line_entry),
    .line_mv0      (line_mv0),
    .line_mv1      (line_mv1),
    .line_ref      (line_ref)
  );

  // ABOVE ROW
  logic         above_ce;
  logic         above_we;
  logic [7:0]   above_addr;
  logic [127:0] above_wmv0;
  logic [127:0] above_wmv1;
  logic [63:0]  above_wref;
  logic         handover_wait;

  mvr_engine_above u_above (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ctu_size           (ctu_size),
    .row_mode           (row_mode),
    .row_half           (row_half),
    .ctus_wide          (ctus_wide),
    .ctus_high          (ctus_high),
    .row_step           (row_step),
    .in_picture         (in_picture),
    .pic_start          (pic_start),
    .above_clear        (above_clear),
    .last_entry         (last_entry),
    .first_pos          (first_pos),
    .ctu_start          (ctu_start),
    .bank               (bank),
    .load_ready         (load_ready),
    .reseed             (reseed),
    .reseed_pos         (reseed_pos),
    .quiet              (above_quiet),
    .line_write         (line_write),
    .line_pos           (line_pos),
    .line_busy          (line_busy),
    .handover_wait      (handover_wait),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_entry         (load_entry),
    .line_bank          (line_bank),
    .line_entry         (line_entry),
    .line_mv0           (line_mv0),
    .line_mv1           (line_mv1),
    .line_ref           (line_ref),
    .sram_ce            (above_ce),
    .sram_we            (above_we),
    .sram_addr          (above_addr),
    .sram_wmv0          (above_wmv0),
    .sram_wmv1          (above_wmv1),
    .sram_wref          (above_wref),
    .handover_out_valid (handover_out_valid),
    .handover_out_ready (handover_out_ready),
    .handover_out_addr  (handover_out_addr),
    .handover_out_mv    (handover_out_mv),
    .handover_out_ref   (handover_out_ref),
    .handover_out_mark  (handover_out_mark),
    .handover_in_valid  (handover_in_valid),
    .handover_in_ready  (handover_in_ready),
    .handover_in_addr   (handover_in_addr),
    .handover_in_mv     (handover_in_mv),
    .handover_in_ref    (handover_in_ref),
    .handover_in_half   (handover_in_half),
    .handover_in_mark   (handover_in_mark),
    .link_open          (link_open),
    .pic_hold           (pic_hold)
  );

  mvr_sram_256x128 u_above_mv0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (above_ce),
    .we      (above_we),
    .addr    (above_addr),
    .wdata   (above_wmv0),
    .rdata   (above_rmv0)
  );

  mvr_sram_256x128 u_above_mv1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (above_ce),
    .we      (above_we),
    .addr    (above_addr),
    .wdata   (above_wmv1),
    .rdata   (above_rmv1)
  );

  mvr_sram_256x64 u_above_ref (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (above_ce),
    .we      (above_we),
    .addr    (above_addr),
    .wdata   (above_wref),
    .rdata   (above_rref)
  );

  // COLLOCATED WINDOW
  logic       window_ce;
  logic       window_we;
  logic [7:0] window_addr;
  col_t       window_wdata;
  logic       col_error;
  col_t       window_rdata;

  mvr_engine_collocated u_collocated (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ctu_size      (ctu_size),
    .col_base      (col_base),
    .ctus_wide     (ctus_wide),
    .ctus_high     (ctus_high),
    .row_step      (row_step),
    .in_picture    (in_picture),
    .pic_take      (pic_take),
    .pic_start     (pic_start),
    .first_pos     (first_pos),
    .ctu_start     (ctu_start),
    .reseed        (reseed),
    .reseed_pos    (reseed_pos),
    .quiet         (col_quiet),
    .arrived_one   (arrived_one),
    .arrived_two   (arrived_two),
    .window_col    (window_col),
    .br_next       (col_br_next),
    .br_addr       (col_br_addr),
    .ctr_next      (col_ctr_next),
    .ctr_addr      (col_ctr_addr),
    .window_ce     (window_ce),
    .window_we     (window_we),
    .window_addr   (window_addr),
    .window_wdata  (window_wdata),
    .error_seen    (col_error),
    .col_req_valid (col_req_valid),
    .col_req_ready (col_req_ready),
    .col_req_addr  (col_req_addr),
    .col_req_len   (col_req_len),
    .col_rsp_valid (col_rsp_valid),
    .col_rsp_ready (col_rsp_ready),
    .col_rsp_data  (col_rsp_data),
    .col_rsp_last  (col_rsp_last)
  );

  mvr_sram_256x128 u_col_window (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_wdata),
    .rdata   (window_rdata)
  );

  // RESOLVER
  // The resolver starts in cycle 3 and answers in cycle 8. From its start until its answer
  // in_pu, in_nb, in_nb_avail, in_nb_merge_ok and in_scale hold: the decode and neighbor
  // registers change in cycles 0 and 1 of the next PU, the reads in its cycles 1 and 2,
  // and PIC, SLICE and SCALE words are taken only while the loop is empty. The window holds
  // each read until its next access, so the bottom-right record is valid in cycle 3 only
  // and the centre record in cycle 4 only, each with its own error bit.
  mvr_resolver u_resolver (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (resolve_valid),
    .in_pu            (pu_ctx),
    .in_nb            (nb_motion),
    .in_nb_avail      (nb_avail),
    .in_nb_merge_ok   (nb_merge_ok),
    .in_col_br        (window_rdata),
    .in_col_br_avail  (col_br_ok && !window_rdata.err),
    .in_scale         (scale),
    .in_col_ctr       (window_rdata),
    .in_col_ctr_avail (!window_rdata.err),
    .out_valid        (resolved_valid),
    .out_motion       (resolved_motion)
  );

  // REGISTERS
  assign idle          = !word_valid && !decode_busy && !line_busy && col_quiet;
  assign handover_busy = row_mode && (in_picture || decode_busy || line_busy);
  assign handover_half = row_mode && row_half;

  mvr_engine_registers u_registers (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_done  (reg_done),
    .reg_rdata (reg_rdata),
    .status    ({handover_wait, row_mode, in_picture, idle}),
    .error_set ({col_error, decode_errors}),
    .discard   (discard),
    .pu_record (pu_record)
  );


endmodule
