// Register ring: port registers, block and engine nodes, and the core-side register handshakes.
module mvr_ring #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst,
  input  logic                        ring_port_rst,    // covers ring_rst one cycle either side

  input  logic                        ring_in_valid,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [31:0]                 ring_out_data,

  input  logic                        clk,
  input  logic                        rst,

  output logic [NUM_ENGINES-1:0]      reg_valid,
  output logic [NUM_ENGINES-1:0]      reg_write,
  output logic [NUM_ENGINES-1:0][1:0] reg_addr,
  output logic [NUM_ENGINES-1:0][31:0] reg_wdata,
  input  logic [NUM_ENGINES-1:0]      reg_done,
  input  logic [NUM_ENGINES-1:0][31:0] reg_rdata,

  input  logic [4:0]                  power_status,
  input  logic                        fetch_error_set,
  input  logic [3:0]                  fetch_error_id,

  input  logic                        upper_off,
  output logic                        upper_ring_idle
);

  localparam int NODES = NUM_ENGINES + 1;
  localparam int FIRST_UPPER_NODE = 1 + NUM_ENGINES / 2;

  // RING INPUT PORT
  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    port_data <= ring_in_data;
  end

  // FLIT FRAMING
  // Stage n feeds node n and stage n+1 is its output. A valid flit that does not
  // follow a header is a header.
  logic [NODES:0]       stage_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NODES:0]       stage_head;             // not needed past the last node
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NODES:0][31:0] stage_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_valid[0] <= 1'b0;
      stage_head[0] <= 1'b0;
    end else begin
      stage_valid[0] <= port_valid;
      stage_head[0] <= port_valid && !(stage_valid[0] && stage_head[0]);
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[0] <= port_data;
  end

  // CORE RESET SETTLING
  // Serve the ring only eight cycles after a core reset. The ring may still take an
  // acknowledge that the reset cut short, and the wait keeps the repeated access from
  // changing the read data while the ring samples it.
  logic [3:0] settle_count;
  logic       core_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!core_settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign core_settled = settle_count[3];

  // OFF REQUEST IN THE RING DOMAIN
  logic upper_off_ring;

  mvr_sync u_off_sync (
    .clk      (ring_clk),
    .async_in (upper_off),
    .sync_out (upper_off_ring)
  );

  // NODES
  logic [NODES-1:0]       node_req;
  logic [NODES-1:0]       node_req_write;
  logic [NODES-1:0][1:0]  node_req_addr;
  logic [NODES-1:0][31:0] node_req_wdata;
  logic [NODES-1:0]       node_ack;
  logic [NODES-1:0][31:0] node_ack_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NODES-1:0]       node_active;          // used for the upper engines only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NODES-1:0]       access_valid;
  logic [NODES-1:0]       access_write;
  logic [NODES-1:0][1:0]  access_addr;
  logic [NODES-1:0][31:0] access_wdata;
  logic [NODES-1:0]       access_done;
  logic [NODES-1:0][31:0] access_rdata;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    localparam bit UPPER = node >= FIRST_UPPER_NODE;

    logic [31:0] ahead_data;
    logic        node_off;
    logic        bridge_hold_off;

    if (node == 0) begin : g_first
      assign ahead_data = port_data;
    end else begin : g_next
      assign ahead_data = stage_data[node-1];
    end

    assign node_off = UPPER ? upper_off_ring : 1'b0;
    assign bridge_hold_off = !core_settled || (UPPER && upper_off);

    mvr_ring_node #(
      .NODE       (4'(node)),
      .BLOCK_NODE (node == 0)
    ) u_node (
      .ring_clk   (ring_clk),
      .ring_rst   (ring_rst),
      .in_valid   (stage_valid[node]),
      .in_head    (stage_head[node]),
      .in_data    (stage_data[node]),
      .ahead_data (ahead_data),
      .out_valid  (stage_valid[node+1]),
      .out_head   (stage_head[node+1]),
      .out_data   (stage_data[node+1]),
      .off        (node_off),
      .req        (node_req[node]),
      .req_write  (node_req_write[node]),
      .req_addr   (node_req_addr[node]),
      .req_wdata  (node_req_wdata[node]),
      .ack        (node_ack[node]),
      .ack_rdata  (node_ack_rdata[node])
    );

    mvr_reg_bridge u_bridge (
      .clk          (clk),
      .rst          (rst),
      .hold_off     (bridge_hold_off),
      .req          (node_req[node]),
      .req_write    (node_req_write[node]),
      .req_addr     (node_req_addr[node]),
      .req_wdata    (node_req_wdata[node]),
      .ack          (node_ack[node]),
      .ack_rdata    (node_ack_rdata[node]),
      .active       (node_active[node]),
      .access_valid (access_valid[node]),
      .access_write (access_write[node]),
      .access_addr  (access_addr[node]),
      .access_wdata (access_wdata[node]),
      .access_done  (access_done[node]),
      .access_rdata (access_rdata[node])
    );
  end

  // RING OUTPUT PORT
  always_ff @(posedge ring_clk) begin
    if (ring_port_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid[NODES];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= stage_data[NODES];
  end

  // BLOCK NODE CORE REGISTERS
  // Core address 2 is POWER and 3 is FETCH_ERROR. Only bit 0 of a write matters.
  logic       fetch_error_seen;
  logic [3:0] fetch_error_rid;
  logic       fetch_error_clear;

  assign fetch_error_clear = access_valid[0] && access_write[0] && access_addr[0] == 2'd3 && access_wdata[0][0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_error_seen <= 1'b0;
      fetch_error_rid <= '0;
      access_done[0] <= 1'b0;
    end else begin
      access_done[0] <= access_valid[0];

      if (fetch_error_set) begin
        fetch_error_seen <= 1'b1;
        fetch_error_rid <= fetch_error_id;
      end else if (fetch_error_clear) begin
        fetch_error_seen <= 1'b0;
      end
    end
  end

  logic [7:0] block_read;

  always_ff @(posedge clk) begin
    if (access_valid[0]) begin
      if (access_addr[0][0]) begin
        block_read <= {fetch_error_rid, 3'd0, fetch_error_seen};
      end else begin
        block_read <= {3'd0, power_status};
      end
    end
  end

  assign access_rdata[0] = {24'd0, block_read};

  // ENGINE REGISTER PORTS
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    assign reg_valid[engine] = access_valid[engine+1];
    assign reg_write[engine] = access_write[engine+1];
    assign reg_addr[engine] = access_addr[engine+1];
    assign reg_wdata[engine] = access_wdata[engine+1];
    assign access_done[engine+1] = reg_done[engine];
    assign access_rdata[engine+1] = reg_rdata[engine];
  end

  // UPPER ENGINE ACCESSES
  assign upper_ring_idle = !(|node_active[NODES-1:FIRST_UPPER_NODE]);

endmodule
