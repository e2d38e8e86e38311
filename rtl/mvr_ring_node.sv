// Ring side of one register ring node: flit forwarding, responses and the request half of its handshake.
module mvr_ring_node #(
  parameter logic [3:0] NODE       = 4'd0,
  parameter bit         BLOCK_NODE = 1'b0       // holds ID and SCRATCH in the ring domain
) (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        in_valid,
  input  logic        in_head,
  input  logic [31:0] in_data,
  input  logic [31:0] ahead_data,               // one stage upstream: the data flit of a header at in_data
  output logic        out_valid,
  output logic        out_head,
  output logic [31:0] out_data,

  input  logic        off,                      // synchronized: the engine is powered down or waking

  output logic        req,
  output logic        req_write,
  output logic [1:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,                      // from the core domain
  input  logic [31:0] ack_rdata                 // held by the core side while ack is high
);

  localparam logic [31:0] BLOCK_ID = 32'h4D56_5231;

  localparam logic [1:0] DATA_ZERO    = 2'd0;
  localparam logic [1:0] DATA_ID      = 2'd1;
  localparam logic [1:0] DATA_SCRATCH = 2'd2;
  localparam logic [1:0] DATA_RESULT  = 2'd3;

  // HEADER DECODE
  logic       head_here;
  logic       head_write;
  logic [7:0] head_addr;
  logic       local_id;
  logic       local_scratch;
  logic       core_register;

  assign head_here = in_valid && in_head && !in_data[31] && in_data[27:24] == NODE;
  assign head_write = in_data[30];
  assign head_addr = in_data[7:0];

  if (BLOCK_NODE) begin : g_block_map
    assign local_id = head_addr == 8'h00;
    assign local_scratch = head_addr == 8'h01;
    assign core_register = head_addr == 8'h02 || head_addr == 8'h03;
  end else begin : g_engine_map
    assign local_id = 1'b0;
    assign local_scratch = 1'b0;
    assign core_register = head_addr < 8'h04;
  end

  // HELD ACCESS
  logic        held;                            // open or not yet claimed
  logic        finished;
  logic        held_write;
  logic [1:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] result;
  logic        same_request;

  assign same_request = held
                     && held_write == head_write
                     && held_addr == head_addr[1:0]
                     && (!head_write || held_wdata == ahead_data);

  // RESPONSE
  logic       answer_error;
  logic       answer_retry;
  logic       answer_busy;
  logic       start;
  logic       claim;
  logic [1:0] answer_source;

  always_comb begin
    answer_error = 1'b0;
    answer_retry = 1'b0;
    answer_busy = 1'b0;
    start = 1'b0;
    claim = 1'b0;
    answer_source = DATA_ZERO;

    if (off) begin
      answer_error = 1'b1;
    end else if (core_register) begin
      if (!held) begin
        start = 1'b1;
        answer_retry = 1'b1;
      end else if (same_request && finished) begin
        claim = 1'b1;
        answer_source = DATA_RESULT;
      end else if (same_request) begin
        answer_retry = 1'b1;
      end else begin
        answer_retry = 1'b1;
        answer_busy = 1'b1;
      end
    end else if (local_id) begin
      answer_source = DATA_ID;
    end else if (local_scratch) begin
      answer_source = DATA_SCRATCH;
    end else begin
      answer_error = 1'b1;
    end
  end

  // SCRATCH
  logic [31:0] scratch;

  if (BLOCK_NODE) begin : g_scratch
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        scratch <= '0;
      end else if (head_here && head_write && local_scratch && !off) begin
        scratch <= ahead_data;
      end
    end
  end else begin : g_no_scratch
    assign scratch = '0;
  end

  // FLIT PATH
  logic        replace_data;
  logic [1:0]  data_source;
  logic [31:0] read_data;

  always_comb begin
    case (data_source)
      DATA_ID:      read_data = BLOCK_ID;
      DATA_SCRATCH: read_data = scratch;
      DATA_RESULT:  read_data = result;
      default:      read_data = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      out_head <= 1'b0;
      replace_data <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_head <= in_head;
      replace_data <= head_here && (!head_write || answer_error || answer_retry);
    end
  end

  // A finished write keeps its data flit. A read, and any answer with error or retry, carries
  // the register or 0.
  always_ff @(posedge ring_clk) begin
    data_source <= answer_source;

    if (head_here) begin
      out_data <= {1'b1, head_write, answer_error, answer_retry, in_data[27:24],
                   answer_busy, in_data[22:8], head_addr};
    end else if (replace_data) begin
      out_data <= read_data;
    end else begin
      out_data <= in_data;
    end
  end

  // HANDSHAKE
  logic ack_sync;

  mvr_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // A new request waits for the previous acknowledge to fall, which a claim does not wait for.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || off) begin
      held <= 1'b0;
      finished <= 1'b0;
      req <= 1'b0;
    end else begin
      if (head_here && start) begin
        held <= 1'b1;
        finished <= 1'b0;
      end else if (head_here && claim) begin
        held <= 1'b0;
      end

      if (held && !finished && !req && !ack_sync) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // Held fields stay unchanged from the start until the claim, so they need no reset.
  always_ff @(posedge ring_clk) begin
    if (head_here && start) begin
      held_write <= head_write;
      held_addr <= head_addr[1:0];
      held_wdata <= ahead_data;
    end

    if (req && ack_sync) begin
      result <= ack_rdata;
    end
  end

  assign req_write = held_write;
  assign req_addr = held_addr;
  assign req_wdata = held_wdata;

endmodule
