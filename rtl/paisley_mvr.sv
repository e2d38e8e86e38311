// Top level of the Paisley-MVR motion-vector pre-resolver.
module paisley_mvr
  import mvr_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  parameter int NUM_CHAINS  = 30
) (
  // CLOCKS AND RESETS
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,

  // SYNTAX INPUT
  input  logic [NUM_ENGINES-1:0]    syn_valid,
  output logic [NUM_ENGINES-1:0]    syn_ready,
  input  logic [64*NUM_ENGINES-1:0] syn_data,

  // RECORD OUTPUT
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [127:0]              rec_data,

  // AXI4 READ
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [39:0]               axi_araddr,
  output logic [3:0]                axi_arid,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [127:0]              axi_rdata,
  input  logic [3:0]                axi_rid,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // REGISTER RING
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,

  // POWER CONTROL
  input  logic                      pwr_sw_off_req,
  output logic                      pwr_sw_off_ack,

  // SCAN
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CHAINS-1:0]     scan_in,    // the shared section's chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_CHAINS-1:0]     scan_out
);

  localparam int HALF = NUM_ENGINES / 2;
  localparam int PAIR_CHAINS = 14;

  // The engines stand in two hardened pairs, whose pins fix both counts.
  if (NUM_ENGINES != 4 || NUM_CHAINS != 2 * PAIR_CHAINS + 2) begin : g_size_check
    $error("paisley_mvr holds two engine pairs: NUM_ENGINES must be 4 and NUM_CHAINS 30");
  end

  // RESETS
  logic rst_sync_n;
  logic rst_port;
  logic rst_core;
  logic ring_rst_sync_n;
  logic ring_port_rst;
  logic ring_rst;

  mvr_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  mvr_reset_ctrl u_rst_ctrl (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst_port   (rst_port),
    .rst_core   (rst_core)
  );

  mvr_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_sync_n)
  );

  mvr_reset_ctrl u_ring_rst_ctrl (
    .clk        (ring_clk),
    .rst_sync_n (ring_rst_sync_n),
    .rst_port   (ring_port_rst),
    .rst_core   (ring_rst)
  );

  // ENGINE SIGNALS ON THE ALWAYS-ON SIDE OF THE CLAMPS
  logic [NUM_ENGINES-1:0]        engine_syn_valid;
  logic [NUM_ENGINES-1:0]        engine_syn_ready;
  logic [NUM_ENGINES-1:0][63:0]  engine_syn_data;

  logic [NUM_ENGINES-1:0]        engine_rec_valid;
  logic [NUM_ENGINES-1:0]        engine_rec_ready;
  logic [NUM_ENGINES-1:0][127:0] engine_rec_data;

  logic [NUM_ENGINES-1:0]        col_req_valid;
  logic [NUM_ENGINES-1:0]        col_req_ready;
  logic [NUM_ENGINES-1:0][39:0]  col_req_addr;
  logic [NUM_ENGINES-1:0][1:0]   col_req_len;
  logic [NUM_ENGINES-1:0]        col_rsp_valid;
  logic [NUM_ENGINES-1:0]        col_rsp_ready;
  col_t [NUM_ENGINES-1:0]        col_rsp_data;
  logic [NUM_ENGINES-1:0]        col_rsp_last;

  logic [NUM_ENGINES-1:0]        reg_valid;
  logic [NUM_ENGINES-1:0]        reg_write;
  logic [NUM_ENGINES-1:0][1:0]   reg_addr;
  logic [NUM_ENGINES-1:0][31:0]  reg_wdata;
  logic [NUM_ENGINES-1:0]        reg_done;
  logic [NUM_ENGINES-1:0][31:0]  reg_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]        engine_idle;   // only the upper engines' flags are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                    pair_handover_busy;

  // HAND-OVER LINKS BETWEEN THE PAIRS
  logic         low_out_valid;
  logic         low_out_ready;
  logic [7:0]   low_out_addr;
  logic [255:0] low_out_mv;
  logic [63:0]  low_out_ref;
  logic         low_out_mark;
  logic         high_out_valid;
  logic         high_out_ready;
  logic [7:0]   high_out_addr;
  logic [255:0] high_out_mv;
  logic [63:0]  high_out_ref;
  logic         high_out_mark;
  logic         low_in_ready;
  logic         high_in_ready;
  logic         high_link_open;

  // POWER CONTROL
  logic       upper_idle;
  logic       upper_fetch_idle;
  logic       upper_ring_idle;
  logic       handover_idle;
  logic       upper_stop;
  logic       upper_off;
  logic       sw_rst;
  logic       sw_clk;
  logic [4:0] power_status;

  // Clamp groups of the upper pair, each closed by its own copy of iso_on. The 1- and
  // 2-bit groups and the chain ends share one.
  localparam int CLAMP_FLAGS = 0;               // syn_ready, col_rsp_ready, handover_in_ready, status, scan_out
  localparam int CLAMP_REC_FIRST = 1;
  localparam int CLAMP_REC_SECOND = 2;
  localparam int CLAMP_COL_REQ = 3;
  localparam int CLAMP_HANDOVER_OUT = 4;
  localparam int CLAMP_REG = 5;
  localparam int CLAMP_GROUPS = 6;

  logic [CLAMP_GROUPS-1:0] clamp_pass;

  assign upper_idle = &engine_idle[NUM_ENGINES-1:HALF];

  mvr_power_ctrl #(
    .CLAMP_GROUPS (CLAMP_GROUPS)
  ) u_power (
    .clk                    (clk),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .pwr_sw_off_req         (pwr_sw_off_req),
    .pwr_sw_off_ack         (pwr_sw_off_ack),
    .upper_idle             (upper_idle),
    .upper_fetch_idle       (upper_fetch_idle),
    .upper_ring_idle        (upper_ring_idle),
    .handover_to_upper_idle (handover_idle),
    .upper_stop             (upper_stop),
    .upper_off              (upper_off),
    .clamp_pass             (clamp_pass),
    .sw_rst                 (sw_rst),
    .sw_clk                 (sw_clk),
    .power_status           (power_status)
  );

  // SYNTAX SKIDS
  // All four stand in the west strip on VDD. The upper engines' skids stop accepting
  // before their rail goes off.
  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_syntax
    localparam bit UPPER = k >= HALF;

    mvr_skid #(
      .WIDTH     (64),
      .GATE_DATA (1'b1)
    ) u_syntax_skid (
      .clk       (clk),
      .rst       (rst_port),
      .scan_en   (scan_en),
      .stop      (UPPER && upper_stop),
      .in_valid  (syn_valid[k]),
      .in_ready  (syn_ready[k]),
      .in_data   (syn_data[64*k +: 64]),
      .out_valid (engine_syn_valid[k]),
      .out_ready (engine_syn_ready[k]),
      .out_data  (engine_syn_data[k])
    );
  end

  // HAND-OVER ROUTE
  // Engine 1 hands over to engine 2 when all engines share the rows and back to engine 0
  // when only the lower pair does. The route follows the picture that engine 1 runs, as
  // the lower pair reports it, and changes only while the lower pair reports engine 1's
  // link empty, so a picture still open finishes on the old route. A line already in the
  // upper pair's skid reaches engine 2 whatever the route.
  logic low_route_loop;
  logic link_half;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      link_half <= 1'b0;
    end else if (!pair_handover_busy[0]) begin
      link_half <= low_route_loop;
    end
  end

  // Nothing is in flight to the upper pair once the lower pair's link is empty or loops
  // back, and the upper pair's own link and skid are empty.
  assign handover_idle = (link_half || !pair_handover_busy[0]) && !pair_handover_busy[1];

  // LOWER PAIR
  logic [PAIR_CHAINS-1:0] low_scan_out;

  mvr_engine_pair u_pair_low (
    .clk                (clk),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .scan_in            (scan_in[PAIR_CHAINS-1:0]),
    .scan_out           (low_scan_out),
    .pair_id            (1'b0),
    .syn_valid          (engine_syn_valid[HALF-1:0]),
    .syn_ready          (engine_syn_ready[HALF-1:0]),
    .syn_data           (engine_syn_data[HALF-1:0]),
    .rec_valid          (engine_rec_valid[HALF-1:0]),
    .rec_ready          (engine_rec_ready[HALF-1:0]),
    .rec_data           (engine_rec_data[HALF-1:0]),
    .col_req_valid      (col_req_valid[HALF-1:0]),
    .col_req_ready      (col_req_ready[HALF-1:0]),
    .col_req_addr       (col_req_addr[HALF-1:0]),
    .col_req_len        (col_req_len[HALF-1:0]),
    .col_rsp_valid      (col_rsp_valid[HALF-1:0]),
    .col_rsp_ready      (col_rsp_ready[HALF-1:0]),
    .col_rsp_data       (col_rsp_data[HALF-1:0]),
    .col_rsp_last       (col_rsp_last[HALF-1:0]),
    .reg_valid          (reg_valid[HALF-1:0]),
    .reg_write          (reg_write[HALF-1:0]),
    .reg_addr           (reg_addr[HALF-1:0]),
    .reg_wdata          (reg_wdata[HALF-1:0]),
    .reg_done           (reg_done[HALF-1:0]),
    .reg_rdata          (reg_rdata[HALF-1:0]),
    .idle               (engine_idle[HALF-1:0]),
    .handover_busy      (pair_handover_busy[0]),
    .route_loop         (low_route_loop),
    .handover_out_valid (low_out_valid),
    .handover_out_ready (low_out_ready),
    .handover_out_addr  (low_out_addr),
    .handover_out_mv    (low_out_mv),
    .handover_out_ref   (low_out_ref),
    .handover_out_mark  (low_out_mark),
    .handover_in_valid  (high_out_valid),
    .handover_in_ready  (low_in_ready),
    .handover_in_addr   (high_out_addr),
    .handover_in_mv     (high_out_mv),
    .handover_in_ref    (high_out_ref),
    .handover_in_mark   (high_out_mark),
    .pair_alone         (link_half),
    .link_restart       (sw_rst),
    .link_open          (),                     // the upper pair keeps no lead over a reset
    .link_open_in       (high_link_open)
  );

  assign low_out_ready = high_in_ready;
  assign high_out_ready = low_in_ready;

  // UPPER PAIR
  // Every output leaves VDD_SW through a clamp in the always-on region. Its inputs need none.
  logic                   high_rst;
  logic [PAIR_CHAINS-1:0] high_scan_out;
  logic [PAIR_CHAINS-1:0] high_scan_out_clamped;
  logic [1:0]             high_syn_ready;
  logic [1:0]             high_rec_valid;
  logic [1:0][127:0]      high_rec_data;
  logic [1:0]             high_col_req_valid;
  logic [1:0][39:0]       high_col_req_addr;
  logic [1:0][1:0]        high_col_req_len;
  logic [1:0]             high_col_rsp_ready;
  logic [1:0]             high_reg_done;
  logic [1:0][31:0]       high_reg_rdata;
  logic [1:0]             high_idle;
  logic                   high_handover_busy;
  logic                   high_raw_out_valid;
  logic [7:0]             high_raw_out_addr;
  logic [255:0]           high_raw_out_mv;
  logic [63:0]            high_raw_out_ref;
  logic                   high_raw_out_mark;
  logic                   high_raw_in_ready;
  logic                   high_raw_link_open;

  assign high_rst = rst_core || sw_rst;

  mvr_engine_pair u_pair_high (
    .clk                (sw_clk),
    .rst                (high_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*PAIR_CHAINS-1:PAIR_CHAINS]),
    .scan_out           (high_scan_out),
    .pair_id            (1'b1),
    .syn_valid          (engine_syn_valid[NUM_ENGINES-1:HALF]),
    .syn_ready          (high_syn_ready),
    .syn_data           (engine_syn_data[NUM_ENGINES-1:HALF]),
    .rec_valid          (high_rec_valid),
    .rec_ready          (engine_rec_ready[NUM_ENGINES-1:HALF]),
    .rec_data           (high_rec_data),
    .col_req_valid      (high_col_req_valid),
    .col_req_ready      (col_req_ready[NUM_ENGINES-1:HALF]),
    .col_req_addr       (high_col_req_addr),
    .col_req_len        (high_col_req_len),
    .col_rsp_valid      (col_rsp_valid[NUM_ENGINES-1:HALF]),
    .col_rsp_ready      (high_col_rsp_ready),
    .col_rsp_data       (col_rsp_data[NUM_ENGINES-1:HALF]),
    .col_rsp_last       (col_rsp_last[NUM_ENGINES-1:HALF]),
    .reg_valid          (reg_valid[NUM_ENGINES-1:HALF]),
    .reg_write          (reg_write[NUM_ENGINES-1:HALF]),
    .reg_addr           (reg_addr[NUM_ENGINES-1:HALF]),
    .reg_wdata          (reg_wdata[NUM_ENGINES-1:HALF]),
    .reg_done           (high_reg_done),
    .reg_rdata          (high_reg_rdata),
    .idle               (high_idle),
    .handover_busy      (high_handover_busy),
    .route_loop         (),                     // the upper pair never loops back
    .handover_out_valid (high_raw_out_valid),
    .handover_out_ready (high_out_ready),
    .handover_out_addr  (high_raw_out_addr),
    .handover_out_mv    (high_raw_out_mv),
    .handover_out_ref   (high_raw_out_ref),
    .handover_out_mark  (high_raw_out_mark),
    .handover_in_valid  (low_out_valid),
    .handover_in_ready  (high_raw_in_ready),
    .handover_in_addr   (low_out_addr),
    .handover_in_mv     (low_out_mv),
    .handover_in_ref    (low_out_ref),
    .handover_in_mark   (low_out_mark),
    .pair_alone         (1'b0),
    .link_restart       (1'b0),                 // the lower pair is never reset alone
    .link_open          (high_raw_link_open),
    .link_open_in       (1'b0)
  );

  // ISOLATION CLAMPS
  mvr_clamp #(
    .WIDTH (8)
  ) u_clamp_flags (
    .pass     (clamp_pass[CLAMP_FLAGS]),
    .data_in  ({high_syn_ready, high_col_rsp_ready, high_raw_in_ready, high_idle, high_handover_busy}),
    .data_out ({engine_syn_ready[NUM_ENGINES-1:HALF], col_rsp_ready[NUM_ENGINES-1:HALF], high_in_ready,
                engine_idle[NUM_ENGINES-1:HALF], pair_handover_busy[1]})
  );

  mvr_clamp #(
    .WIDTH (PAIR_CHAINS)
  ) u_clamp_scan (
    .pass     (clamp_pass[CLAMP_FLAGS]),
    .data_in  (high_scan_out),
    .data_out (high_scan_out_clamped)
  );

  mvr_clamp #(
    .WIDTH (129)
  ) u_clamp_rec_first (
    .pass     (clamp_pass[CLAMP_REC_FIRST]),
    .data_in  ({high_rec_valid[0], high_rec_data[0]}),
    .data_out ({engine_rec_valid[HALF], engine_rec_data[HALF]})
  );

  mvr_clamp #(
    .WIDTH (129)
  ) u_clamp_rec_second (
    .pass     (clamp_pass[CLAMP_REC_SECOND]),
    .data_in  ({high_rec_valid[1], high_rec_data[1]}),
    .data_out ({engine_rec_valid[HALF+1], engine_rec_data[HALF+1]})
  );

  mvr_clamp #(
    .WIDTH (86)
  ) u_clamp_col_req (
    .pass     (clamp_pass[CLAMP_COL_REQ]),
    .data_in  ({high_col_req_valid, high_col_req_addr, high_col_req_len}),
    .data_out ({col_req_valid[NUM_ENGINES-1:HALF], col_req_addr[NUM_ENGINES-1:HALF], col_req_len[NUM_ENGINES-1:HALF]})
  );

  mvr_clamp #(
    .WIDTH (331)
  ) u_clamp_handover_out (
    .pass     (clamp_pass[CLAMP_HANDOVER_OUT]),
    .data_in  ({high_raw_out_valid, high_raw_out_addr, high_raw_out_mv, high_raw_out_ref, high_raw_out_mark,
                high_raw_link_open}),
    .data_out ({high_out_valid, high_out_addr, high_out_mv, high_out_ref, high_out_mark, high_link_open})
  );

  mvr_clamp #(
    .WIDTH (66)
  ) u_clamp_reg (
    .pass     (clamp_pass[CLAMP_REG]),
    .data_in  ({high_reg_done, high_reg_rdata}),
    .data_out ({reg_done[NUM_ENGINES-1:HALF], reg_rdata[NUM_ENGINES-1:HALF]})
  );

  // SCAN CHAIN ENDS
  // The pairs' chains run straight between the top's scan pins and the pairs' pins; the
  // shared section's two chains are stitched in the layout.
  assign scan_out = {2'b00, high_scan_out_clamped, low_scan_out};

  // COLLOCATED FETCH
  logic       fetch_error_set;
  logic [3:0] fetch_error_id;

  mvr_col_fetch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_fetch (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .req_valid        (col_req_valid),
    .req_ready        (col_req_ready),
    .req_addr         (col_req_addr),
    .req_len          (col_req_len),
    .rsp_valid        (col_rsp_valid),
    .rsp_ready        (col_rsp_ready),
    .rsp_data         (col_rsp_data),
    .rsp_last         (col_rsp_last),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .fetch_error_set  (fetch_error_set),
    .fetch_error_id   (fetch_error_id),
    .upper_fetch_idle (upper_fetch_idle)
  );

  // RECORD PACKER
  mvr_record_packer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_packer (
    .clk           (clk),
    .rst_port      (rst_port),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .eng_rec_valid (engine_rec_valid),
    .eng_rec_ready (engine_rec_ready),
    .eng_rec_data  (engine_rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

  // REGISTER RING
  mvr_ring #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_port_rst   (ring_port_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst             (rst_core),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .power_status    (power_status),
    .fetch_error_set (fetch_error_set),
    .fetch_error_id  (fetch_error_id),
    .upper_off       (upper_off),
    .upper_ring_idle (upper_ring_idle)
  );

endmodule
