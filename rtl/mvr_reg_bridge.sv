// Core side of a ring node's register handshake.
module mvr_reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold_off,                 // start no new access

  input  logic        req,                      // from the ring domain
  input  logic        req_write,                // held by the ring side while req is high
  input  logic [1:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  output logic        active,                   // register access under way
  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic req_sync;
  logic start;

  mvr_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign start = req_sync && !active && !ack && !hold_off;

  // CONTROL
  // A request that falls before the access is done was abandoned by a ring reset,
  // so the access ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= start;

      if (start) begin
        active <= 1'b1;
      end else if (active && access_done) begin
        active <= 1'b0;
        ack <= req_sync;
      end else if (active && !req_sync) begin
        active <= 1'b0;
      end

      if (ack && !req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end

    if (active && access_done) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule
