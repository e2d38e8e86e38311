// Top level of the Paisley-MVR motion-vector pre-resolver.
module paisley_mvr
  import mvr_pkg::*;
#(
  parameter int NUM_ENGINES = 2,
  parameter int NUM_CHAINS  = 16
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
  input  logic [NUM_CHAINS-1:0]     scan_in,    // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_CHAINS-1:0]     scan_out
);

  localparam int HALF = NUM_ENGINES / 2;

  assign scan_out = '0;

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

  logic [NUM_ENGINES-1:0]        handover_out_valid;
  logic [NUM_ENGINES-1:0]        handover_out_ready;
  logic [NUM_ENGINES-1:0][7:0]   handover_out_addr;
  logic [NUM_ENGINES-1:0][255:0] handover_out_mv;
  logic [NUM_ENGINES-1:0][63:0]  handover_out_ref;
  logic [NUM_ENGINES-1:0]        handover_in_valid;
  logic [NUM_ENGINES-1:0]        handover_in_ready;
  logic [NUM_ENGINES-1:0][7:0]   handover_in_addr;
  logic [NUM_ENGINES-1:0][255:0] handover_in_mv;
  logic [NUM_ENGINES-1:0][63:0]  handover_in_ref;

  logic [NUM_ENGINES-1:0]        reg_valid;
  logic [NUM_ENGINES-1:0]        reg_write;
  logic [NUM_ENGINES-1:0][1:0]   reg_addr;
  logic [NUM_ENGINES-1:0][31:0]  reg_wdata;
  logic [NUM_ENGINES-1:0]        reg_done;
  logic [NUM_ENGINES-1:0][31:0]  reg_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]        engine_idle;   // only the upper engines' flags are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0]        handover_busy;

  // POWER CONTROL
  logic       upper_idle;
  logic       upper_fetch_idle;
  logic       upper_ring_idle;
  logic       upper_stop;
  logic       upper_off;
  logic       sw_rst;
  logic       sw_clk;
  logic [4:0] power_status;

  // Clamp groups of the upper engine, each closed by its own copy of iso_on. The 1- and
  // 2-bit groups share one.
  localparam int CLAMP_FLAGS = 0;               // syn_ready, col_rsp_ready, handover_in_ready, status
  localparam int CLAMP_REC = 1;
  localparam int CLAMP_COL_REQ = 2;
  localparam int CLAMP_HANDOVER_OUT = 3;
  localparam int CLAMP_REG = 4;
  localparam int CLAMP_GROUPS = 5;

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
    .handover_to_upper_idle (!handover_busy[HALF-1]),
    .upper_stop             (upper_stop),
    .upper_off              (upper_off),
    .clamp_pass             (clamp_pass),
    .sw_rst                 (sw_rst),
    .sw_clk                 (sw_clk),
    .power_status           (power_status)
  );

  // ENGINES
  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_engine
    localparam bit UPPER = k >= HALF;

    logic         engine_clk;
    logic         engine_rst;
    logic         raw_syn_ready;
    logic         raw_rec_valid;
    logic [127:0] raw_rec_data;
    logic         raw_col_req_valid;
    logic [39:0]  raw_col_req_addr;
    logic [1:0]   raw_col_req_len;
    logic         raw_col_rsp_ready;
    logic         raw_handover_out_valid;
    logic [7:0]   raw_handover_out_addr;
    logic [255:0] raw_handover_out_mv;
    logic [63:0]  raw_handover_out_ref;
    logic         raw_handover_in_ready;
    logic         raw_reg_done;
    logic [31:0]  raw_reg_rdata;
    logic         raw_idle;
    logic         raw_handover_busy;

    if (UPPER) begin : g_switched
      assign engine_clk = sw_clk;
      assign engine_rst = rst_core || sw_rst;
    end else begin : g_always_on
      assign engine_clk = clk;
      assign engine_rst = rst_core;
    end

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

    mvr_engine #(
      .ENGINE      (k),
      .NUM_ENGINES (NUM_ENGINES)
    ) u_engine (
      .clk                (engine_clk),
      .rst                (engine_rst),
      .scan_en            (scan_en),
      .syn_valid          (engine_syn_valid[k]),
      .syn_ready          (raw_syn_ready),
      .syn_data           (engine_syn_data[k]),
      .rec_valid          (raw_rec_valid),
      .rec_ready          (engine_rec_ready[k]),
      .rec_data           (raw_rec_data),
      .col_req_valid      (raw_col_req_valid),
      .col_req_ready      (col_req_ready[k]),
      .col_req_addr       (raw_col_req_addr),
      .col_req_len        (raw_col_req_len),
      .col_rsp_valid      (col_rsp_valid[k]),
      .col_rsp_ready      (raw_col_rsp_ready),
      .col_rsp_data       (col_rsp_data[k]),
      .col_rsp_last       (col_rsp_last[k]),
      .handover_out_valid (raw_handover_out_valid),
      .handover_out_ready (handover_out_ready[k]),
      .handover_out_addr  (raw_handover_out_addr),
      .handover_out_mv    (raw_handover_out_mv),
      .handover_out_ref   (raw_handover_out_ref),
      .handover_in_valid  (handover_in_valid[k]),
      .handover_in_ready  (raw_handover_in_ready),
      .handover_in_addr   (handover_in_addr[k]),
      .handover_in_mv     (handover_in_mv[k]),
      .handover_in_ref    (handover_in_ref[k]),
      .reg_valid          (reg_valid[k]),
      .reg_write          (reg_write[k]),
      .reg_addr           (reg_addr[k]),
      .reg_wdata          (reg_wdata[k]),
      .reg_done           (raw_reg_done),
      .reg_rdata          (raw_reg_rdata),
      .idle               (raw_idle),
      .handover_busy      (raw_handover_busy)
    );

    // ISOLATION CLAMPS
    if (UPPER) begin : g_clamp
      mvr_clamp #(
        .WIDTH (1)
      ) u_clamp_syn_ready (
        .pass     (clamp_pass[CLAMP_FLAGS]),
        .data_in  (raw_syn_ready),
        .data_out (engine_syn_ready[k])
      );

      mvr_clamp #(
        .WIDTH (129)
      ) u_clamp_rec (
        .pass     (clamp_pass[CLAMP_REC]),
        .data_in  ({raw_rec_valid, raw_rec_data}),
        .data_out ({engine_rec_valid[k], engine_rec_data[k]})
      );

      mvr_clamp #(
        .WIDTH (43)
      ) u_clamp_col_req (
        .pass     (clamp_pass[CLAMP_COL_REQ]),
        .data_in  ({raw_col_req_valid, raw_col_req_addr, raw_col_req_len}),
        .data_out ({col_req_valid[k], col_req_addr[k], col_req_len[k]})
      );

      mvr_clamp #(
        .WIDTH (1)
      ) u_clamp_col_rsp_ready (
        .pass     (clamp_pass[CLAMP_FLAGS]),
        .data_in  (raw_col_rsp_ready),
        .data_out (col_rsp_ready[k])
      );

      mvr_clamp #(
        .WIDTH (329)
      ) u_clamp_handover_out (
        .pass     (clamp_pass[CLAMP_HANDOVER_OUT]),
        .data_in  ({raw_handover_out_valid, raw_handover_out_addr, raw_handover_out_mv, raw_handover_out_ref}),
        .data_out ({handover_out_valid[k], handover_out_addr[k], handover_out_mv[k], handover_out_ref[k]})
      );

      mvr_clamp #(
        .WIDTH (1)
      ) u_clamp_handover_in_ready (
        .pass     (clamp_pass[CLAMP_FLAGS]),
        .data_in  (raw_handover_in_ready),
        .data_out (handover_in_ready[k])
      );

      mvr_clamp #(
        .WIDTH (33)
      ) u_clamp_reg (
        .pass     (clamp_pass[CLAMP_REG]),
        .data_in  ({raw_reg_done, raw_reg_rdata}),
        .data_out ({reg_done[k], reg_rdata[k]})
      );

      mvr_clamp #(
        .WIDTH (2)
      ) u_clamp_status (
        .pass     (clamp_pass[CLAMP_FLAGS]),
        .data_in  ({raw_idle, raw_handover_busy}),
        .data_out ({engine_idle[k], handover_busy[k]})
      );
    end else begin : g_direct
      assign engine_syn_ready[k] = raw_syn_ready;
      assign engine_rec_valid[k] = raw_rec_valid;
      assign engine_rec_data[k] = raw_rec_data;
      assign col_req_valid[k] = raw_col_req_valid;
      assign col_req_addr[k] = raw_col_req_addr;
      assign col_req_len[k] = raw_col_req_len;
      assign col_rsp_ready[k] = raw_col_rsp_ready;
      assign handover_out_valid[k] = raw_handover_out_valid;
      assign handover_out_addr[k] = raw_handover_out_addr;
      assign handover_out_mv[k] = raw_handover_out_mv;
      assign handover_out_ref[k] = raw_handover_out_ref;
      assign handover_in_ready[k] = raw_handover_in_ready;
      assign reg_done[k] = raw_reg_done;
      assign reg_rdata[k] = raw_reg_rdata;
      assign engine_idle[k] = raw_idle;
      assign handover_busy[k] = raw_handover_busy;
    end
  end

  // HAND-OVER ROUTE
  // Engine HALF-1 hands over to engine HALF when all engines share the rows and to
  // engine 0 when only the lower half does. The route follows row_mode and row_half of
  // the last PIC word that engine took, and changes only while its link is quiet, so a
  // hand-over still open from the previous picture finishes on the old route.
  localparam int LINK_SOURCE = HALF - 1;

  logic link_picture;
  logic link_half_pending;
  logic link_half;

  assign link_picture = engine_syn_valid[LINK_SOURCE]
                     && engine_syn_ready[LINK_SOURCE]
                     && engine_syn_data[LINK_SOURCE][63:61] == WORD_PIC;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      link_half_pending <= 1'b0;
      link_half <= 1'b0;
    end else begin
      if (link_picture) begin
        link_half_pending <= engine_syn_data[LINK_SOURCE][5] && engine_syn_data[LINK_SOURCE][4];
      end
      if (!handover_busy[LINK_SOURCE] && !handover_out_valid[LINK_SOURCE]) begin
        link_half <= link_half_pending;
      end
    end
  end

  // HAND-OVER LINKS
  always_comb begin
    for (int target = 0; target < NUM_ENGINES; target++) begin
      if (target == 0) begin
        if (link_half) begin
          handover_in_valid[target] = handover_out_valid[LINK_SOURCE];
          handover_in_addr[target] = handover_out_addr[LINK_SOURCE];
          handover_in_mv[target] = handover_out_mv[LINK_SOURCE];
          handover_in_ref[target] = handover_out_ref[LINK_SOURCE];
        end else begin
          handover_in_valid[target] = handover_out_valid[NUM_ENGINES-1];
          handover_in_addr[target] = handover_out_addr[NUM_ENGINES-1];
          handover_in_mv[target] = handover_out_mv[NUM_ENGINES-1];
          handover_in_ref[target] = handover_out_ref[NUM_ENGINES-1];
        end
      end else begin
        handover_in_valid[target] = handover_out_valid[target-1] && !(target == HALF && link_half);
        handover_in_addr[target] = handover_out_addr[target-1];
        handover_in_mv[target] = handover_out_mv[target-1];
        handover_in_ref[target] = handover_out_ref[target-1];
      end
    end
  end

  always_comb begin
    for (int source = 0; source < NUM_ENGINES; source++) begin
      if (source == LINK_SOURCE && link_half) begin
        handover_out_ready[source] = handover_in_ready[0];
      end else if (source == NUM_ENGINES - 1 && link_half) begin
        handover_out_ready[source] = 1'b0;
      end else if (source == NUM_ENGINES - 1) begin
        handover_out_ready[source] = handover_in_ready[0];
      end else begin
        handover_out_ready[source] = handover_in_ready[source+1];
      end
    end
  end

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
