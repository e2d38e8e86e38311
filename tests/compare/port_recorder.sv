// Port trace of paisley_mvr at every rising edge of clk and ring_clk, for the comparison of two RTL versions.
module mvr_port_recorder #(
  parameter int NUM_ENGINES = 2,
  parameter int NUM_CHAINS  = 16
) (
  // CLOCKS AND RESETS
  input logic                      clk,
  input logic                      ring_clk,
  input logic                      rst_n,
  input logic                      ring_rst_n,

  // SYNTAX INPUT
  input logic [NUM_ENGINES-1:0]    syn_valid,
  input logic [NUM_ENGINES-1:0]    syn_ready,
  input logic [64*NUM_ENGINES-1:0] syn_data,

  // RECORD OUTPUT
  input logic                      rec_valid,
  input logic                      rec_ready,
  input logic [127:0]              rec_data,

  // AXI4 READ
  input logic                      axi_arvalid,
  input logic                      axi_arready,
  input logic [39:0]               axi_araddr,
  input logic [3:0]                axi_arid,
  input logic [7:0]                axi_arlen,
  input logic [2:0]                axi_arsize,
  input logic [1:0]                axi_arburst,
  input logic [3:0]                axi_arcache,
  input logic [2:0]                axi_arprot,
  input logic                      axi_rvalid,
  input logic                      axi_rready,
  input logic [127:0]              axi_rdata,
  input logic [3:0]                axi_rid,
  input logic [1:0]                axi_rresp,
  input logic                      axi_rlast,

  // REGISTER RING
  input logic                      ring_in_valid,
  input logic [31:0]               ring_in_data,
  input logic                      ring_out_valid,
  input logic [31:0]               ring_out_data,

  // POWER CONTROL
  input logic                      pwr_sw_off_req,
  input logic                      pwr_sw_off_ack,

  // SCAN
  input logic                      scan_en,
  input logic [NUM_CHAINS-1:0]     scan_in,
  input logic [NUM_CHAINS-1:0]     scan_out
);

  int          trace = 0;
  longint      clk_edges = 0;
  longint      ring_edges = 0;
  string       path;

  // Both clocking blocks sample in the preponed region, so every line holds the values that
  // the design's registers saw at that edge, whatever order the bench drives its inputs in.
  clocking at_clk @(posedge clk);
    input rst_n, ring_rst_n, syn_valid, syn_data, rec_ready, axi_arready, axi_rvalid, axi_rdata, axi_rid,
          axi_rresp, axi_rlast, ring_in_valid, ring_in_data, pwr_sw_off_req, scan_en, scan_in;
    input syn_ready, rec_valid, rec_data, axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize,
          axi_arburst, axi_arcache, axi_arprot, axi_rready, ring_out_valid, ring_out_data, pwr_sw_off_ack,
          scan_out;
  endclocking

  clocking at_ring @(posedge ring_clk);
    input rst_n, ring_rst_n, syn_valid, syn_data, rec_ready, axi_arready, axi_rvalid, axi_rdata, axi_rid,
          axi_rresp, axi_rlast, ring_in_valid, ring_in_data, pwr_sw_off_req, scan_en, scan_in;
    input syn_ready, rec_valid, rec_data, axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize,
          axi_arburst, axi_arcache, axi_arprot, axi_rready, ring_out_valid, ring_out_data, pwr_sw_off_ack,
          scan_out;
  endclocking

  // HEADER
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $display("BENCH FAIL: port trace %s can't be written", path);
        $fatal(1);
      end
      $fwrite(trace, "ports out syn_ready %0d rec_valid 1 rec_data 128 axi_arvalid 1 axi_araddr 40 axi_arid 4",
              NUM_ENGINES);
      $fwrite(trace, " axi_arlen 8 axi_arsize 3 axi_arburst 2 axi_arcache 4 axi_arprot 3 axi_rready 1");
      $fwrite(trace, " ring_out_valid 1 ring_out_data 32 pwr_sw_off_ack 1 scan_out %0d", NUM_CHAINS);
      $fwrite(trace, " in rst_n 1 ring_rst_n 1 syn_valid %0d syn_data %0d rec_ready 1 axi_arready 1",
              NUM_ENGINES, 64 * NUM_ENGINES);
      $fwrite(trace, " axi_rvalid 1 axi_rdata 128 axi_rid 4 axi_rresp 2 axi_rlast 1 ring_in_valid 1");
      $fwrite(trace, " ring_in_data 32 pwr_sw_off_req 1 scan_en 1 scan_in %0d\n", NUM_CHAINS);
    end
  end

  // EDGES
  // Outputs are written bit by bit, so that every unknown bit is compared. Inputs are
  // context only and go in hex.
  always @(at_clk) begin
    clk_edges++;
    if (trace != 0) begin
      $fwrite(trace, "clk %0d %0t %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", clk_edges, $realtime,
              at_clk.syn_ready, at_clk.rec_valid, at_clk.rec_data, at_clk.axi_arvalid, at_clk.axi_araddr,
              at_clk.axi_arid, at_clk.axi_arlen, at_clk.axi_arsize, at_clk.axi_arburst, at_clk.axi_arcache,
              at_clk.axi_arprot, at_clk.axi_rready, at_clk.ring_out_valid, at_clk.ring_out_data,
              at_clk.pwr_sw_off_ack, at_clk.scan_out);
      $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", at_clk.rst_n, at_clk.ring_rst_n,
              at_clk.syn_valid, at_clk.syn_data, at_clk.rec_ready, at_clk.axi_arready, at_clk.axi_rvalid,
              at_clk.axi_rdata, at_clk.axi_rid, at_clk.axi_rresp, at_clk.axi_rlast, at_clk.ring_in_valid,
              at_clk.ring_in_data, at_clk.pwr_sw_off_req, at_clk.scan_en, at_clk.scan_in);
    end
  end

  always @(at_ring) begin
    ring_edges++;
    if (trace != 0) begin
      $fwrite(trace, "ring_clk %0d %0t %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", ring_edges, $realtime,
              at_ring.syn_ready, at_ring.rec_valid, at_ring.rec_data, at_ring.axi_arvalid, at_ring.axi_araddr,
              at_ring.axi_arid, at_ring.axi_arlen, at_ring.axi_arsize, at_ring.axi_arburst, at_ring.axi_arcache,
              at_ring.axi_arprot, at_ring.axi_rready, at_ring.ring_out_valid, at_ring.ring_out_data,
              at_ring.pwr_sw_off_ack, at_ring.scan_out);
      $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", at_ring.rst_n, at_ring.ring_rst_n,
              at_ring.syn_valid, at_ring.syn_data, at_ring.rec_ready, at_ring.axi_arready, at_ring.axi_rvalid,
              at_ring.axi_rdata, at_ring.axi_rid, at_ring.axi_rresp, at_ring.axi_rlast, at_ring.ring_in_valid,
              at_ring.ring_in_data, at_ring.pwr_sw_off_req, at_ring.scan_en, at_ring.scan_in);
    end
  end

  // A trace without this line was cut short.
  final begin
    if (trace != 0) begin
      $fwrite(trace, "end clk %0d ring_clk %0d\n", clk_edges, ring_edges);
      $fclose(trace);
    end
  end

endmodule

bind paisley_mvr mvr_port_recorder #(.NUM_ENGINES(NUM_ENGINES), .NUM_CHAINS(NUM_CHAINS)) u_port_recorder (.*);
