// Collocated motion fetch over the AXI4 read port, shared by every engine.
module mvr_col_fetch
  import mvr_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                              clk,
  input  logic                              rst_port,
  input  logic                              rst_core,
  input  logic                              scan_en,

  // ENGINE REQUESTS
  input  logic [NUM_ENGINES-1:0]            req_valid,
  output logic [NUM_ENGINES-1:0]            req_ready,
  input  logic [NUM_ENGINES-1:0][39:0]      req_addr,
  input  logic [NUM_ENGINES-1:0][1:0]       req_len,

  // ENGINE RESPONSES
  output logic [NUM_ENGINES-1:0]            rsp_valid,
  input  logic [NUM_ENGINES-1:0]            rsp_ready,
  output col_t [NUM_ENGINES-1:0]            rsp_data,
  output logic [NUM_ENGINES-1:0]            rsp_last,

  // AXI4 READ ADDRESS
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [39:0]                       axi_araddr,
  output logic [3:0]                        axi_arid,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  output logic [3:0]                        axi_arcache,
  output logic [2:0]                        axi_arprot,

  // AXI4 READ DATA
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                      axi_rdata,      // bits 127:88 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                        axi_rid,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // STATUS
  output logic                              fetch_error_set,
  output logic [3:0]                        fetch_error_id,
  output logic                              upper_fetch_idle
);

  localparam int HALF = NUM_ENGINES / 2;
  localparam int AR_WIDTH = 40 + 4 + 2;
  localparam int R_WIDTH = 4 + 2 + 1 + 88;

  // REQUEST REGISTERS
  // One request is held per engine. Its ready is the inverted full flag, so the long
  // wires to the far engines carry register outputs both ways.
  logic [NUM_ENGINES-1:0]       held;
  logic [NUM_ENGINES-1:0][39:0] held_addr;
  logic [NUM_ENGINES-1:0][1:0]  held_len;
  logic [NUM_ENGINES-1:0]       taken;
  logic [NUM_ENGINES-1:0]       grant;
  logic [NUM_ENGINES-1:0]       issued;
  logic [NUM_ENGINES-1:0]       held_next;
  logic                         ar_space;

  assign req_ready = ~held;
  assign taken = req_valid & ~held;
  assign issued = ar_space ? grant : '0;
  assign held_next = (held & ~issued) | taken;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_request
    always_ff @(posedge clk) begin
      if (taken[engine]) begin
        held_addr[engine] <= req_addr[engine];
        held_len[engine] <= req_len[engine];
      end
    end
  end

  // ARBITRATION
  mvr_round_robin #(
    .WIDTH (NUM_ENGINES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst_core),
    .request (held),
    .advance (ar_space),
    .grant   (grant)
  );

  logic [39:0] grant_addr;
  logic [3:0]  grant_id;
  logic [1:0]  grant_len;

  always_comb begin
    grant_addr = '0;
    grant_id = '0;
    grant_len = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (grant[engine]) begin
        grant_addr = grant_addr | held_addr[engine];
        grant_id = grant_id | 4'(engine);
        grant_len = grant_len | held_len[engine];
      end
    end
  end

  // ADDRESS CHANNEL
  logic [1:0] ar_len;

  mvr_skid #(
    .WIDTH      (AR_WIDTH),
    .CLEAR_DATA (1'b1)
  ) u_ar_skid (
    .clk       (clk),
    .rst       (rst_port),
    .scan_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (held != '0),
    .in_ready  (ar_space),
    .in_data   ({grant_addr, grant_id, grant_len}),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_araddr, axi_arid, ar_len})
  );

  // Fixed fields also leave from flops, like every other output port.
  logic [5:0] ar_len_upper;

  always_ff @(posedge clk) begin
    ar_len_upper <= 6'd0;
    axi_arsize <= 3'd4;
    axi_arburst <= 2'b01;
    axi_arcache <= 4'd0;
    axi_arprot <= 3'd0;
  end

  assign axi_arlen = {ar_len_upper, ar_len};

  // DATA CHANNEL
  logic               beat_valid;
  logic               beat_take;
  logic [3:0]         beat_id;
  logic [1:0]         beat_resp;
  logic               beat_last;
  logic [87:0]        beat_data;
  logic [NUM_ENGINES-1:0] channel_space;
  logic               beat_known;

  mvr_skid #(
    .WIDTH (R_WIDTH)
  ) u_r_skid (
    .clk       (clk),
    .rst       (rst_port),
    .scan_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rid, axi_rresp, axi_rlast, axi_rdata[87:0]}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_id, beat_resp, beat_last, beat_data})
  );

  // A beat with an ID that no engine has is dropped rather than left to block the port.
  assign beat_known = 32'(beat_id) < NUM_ENGINES;
  assign beat_take = beat_valid && (!beat_known || channel_space[beat_id[$clog2(NUM_ENGINES)-1:0]]);

  // RECORD CONVERSION
  /* verilator lint_off UNUSEDSIGNAL */
  col_t beat_record;                            // the reserved field is not stored
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reciprocal_l0;
  logic [15:0] reciprocal_l1;

  mvr_reciprocal u_reciprocal_l0 (
    .distance   (beat_data[71:64]),
    .reciprocal (reciprocal_l0)
  );

  mvr_reciprocal u_reciprocal_l1 (
    .distance   (beat_data[79:72]),
    .reciprocal (reciprocal_l1)
  );

  always_comb begin
    beat_record.reserved = '0;
    beat_record.err = beat_resp != 2'b00;
    beat_record.col_zero = beat_data[87:84];
    beat_record.pf1 = beat_data[83];
    beat_record.pf0 = beat_data[82];
    beat_record.lt1 = beat_data[81];
    beat_record.lt0 = beat_data[80];
    beat_record.dist1 = beat_data[79:72];
    beat_record.dist0 = beat_data[71:64];
    beat_record.tx1 = reciprocal_l1;
    beat_record.tx0 = reciprocal_l0;
    beat_record.mv1y = beat_data[63:48];
    beat_record.mv1x = beat_data[47:32];
    beat_record.mv0y = beat_data[31:16];
    beat_record.mv0x = beat_data[15:0];
  end

  // RETURN CHANNELS
  // The reserved field is constant, so it is left out of the channel registers.
  localparam int RECORD_BITS = $bits(col_t) - $bits(beat_record.reserved);

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_channel
    mvr_skid #(
      .WIDTH     (RECORD_BITS + 1),
      .GATE_DATA (1'b1)
    ) u_channel_skid (
      .clk       (clk),
      .rst       (rst_core),
      .scan_en   (scan_en),
      .stop      (1'b0),
      .in_valid  (beat_valid && beat_id == 4'(engine)),
      .in_ready  (channel_space[engine]),
      .in_data   ({beat_last, beat_record[RECORD_BITS-1:0]}),
      .out_valid (rsp_valid[engine]),
      .out_ready (rsp_ready[engine]),
      .out_data  ({rsp_last[engine], rsp_data[engine][RECORD_BITS-1:0]})
    );

    assign rsp_data[engine].reserved = '0;
  end

  // ERROR RESPONSES
  always_ff @(posedge clk) begin
    if (rst_core) begin
      fetch_error_set <= 1'b0;
      fetch_error_id <= '0;
    end else begin
      fetch_error_set <= beat_take && beat_resp != 2'b00;
      if (beat_take && beat_resp != 2'b00) begin
        fetch_error_id <= beat_id;
      end
    end
  end

  // OUTSTANDING BURSTS OF THE UPPER ENGINES
  // A burst counts from its grant until its last beat reaches the engine. Power control
  // reads the flag, so it is formed from the next state and shows no stale idle cycle.
  logic [NUM_ENGINES-1:HALF] upper_busy_next;

  for (genvar engine = HALF; engine < NUM_ENGINES; engine++) begin : g_outstanding
    logic [8:0] count;
    logic [8:0] count_next;

    always_comb begin
      count_next = count;
      if (issued[engine]) begin
        count_next = count_next + 1'b1;
      end
      if (rsp_valid[engine] && rsp_ready[engine] && rsp_last[engine]) begin
        count_next = count_next - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_core) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign upper_busy_next[engine] = held_next[engine] || count_next != '0;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      upper_fetch_idle <= 1'b0;
    end else begin
      upper_fetch_idle <= upper_busy_next == '0;
    end
  end

endmodule
