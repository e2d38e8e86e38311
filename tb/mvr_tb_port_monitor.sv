`timescale 1ns/1ps

module mvr_tb_port_monitor #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               ring_clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  input  logic               armed,               // the first resets are over
  input  logic               upper_off,           // VDD_SW is off as far as the bench knows
  input  logic [ENGINES-1:0] syn_ready,
  input  logic               rec_valid,
  input  logic [127:0]       rec_data,
  input  logic               axi_arvalid,
  input  logic [3:0]         axi_arid,
  input  logic               axi_rready,
  input  logic               ring_out_valid,
  input  logic               pwr_sw_off_ack
);

  // STATE
  int edges_in_reset = 0;                         // clk edges since rst_n fell
  int edges_after_reset = 99;                     // clk edges since rst_n rose
  int ring_edges_in_reset = 0;
  int ring_edges_after_reset = 99;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR ports: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset++;
      edges_after_reset = 0;
    end else begin
      edges_in_reset = 0;
      if (edges_after_reset < 99) begin
        edges_after_reset++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_edges_in_reset++;
      ring_edges_after_reset = 0;
    end else begin
      ring_edges_in_reset = 0;
      if (ring_edges_after_reset < 99) begin
        ring_edges_after_reset++;
      end
    end
  end

  // Outputs are sampled half a cycle after the edge that set them. From the fourth edge of a
  // reset, and at the first edge after it, the logic behind each port is still in reset.
  always @(negedge clk) begin
    if ((rst_n === 1'b0 && edges_in_reset >= 4) || (armed && edges_after_reset == 1)) begin
      if (syn_ready !== '0) begin
        fail($sformatf("syn_ready %b in reset", syn_ready));
      end
      if (rec_valid !== 1'b0) begin
        fail("rec_valid in reset");
      end
      if (axi_arvalid !== 1'b0) begin
        fail("axi_arvalid in reset");
      end
      if (axi_rready !== 1'b0) begin
        fail("axi_rready in reset");
      end
    end

    if (armed && rst_n === 1'b1 && edges_after_reset >= 8) begin
      if ($isunknown({syn_ready, rec_valid, axi_arvalid, axi_rready, pwr_sw_off_ack})) begin
        fail($sformatf("unknown control output: syn_ready %b rec_valid %b arvalid %b rready %b ack %b",
                       syn_ready, rec_valid, axi_arvalid, axi_rready, pwr_sw_off_ack));
      end
      if (rec_valid === 1'b1 && $isunknown(rec_data)) begin
        fail($sformatf("unknown bits in rec_data %032h", rec_data));
      end
    end

    // Nothing of the upper engines leaves the block while VDD_SW is off
    if (upper_off) begin
      if (syn_ready[ENGINES-1:ENGINES/2] !== '0) begin
        fail($sformatf("syn_ready %b while VDD_SW is off", syn_ready));
      end
      if (rec_valid === 1'b1 && rec_data[126:124] >= 3'(ENGINES / 2)) begin
        fail($sformatf("record of engine %0d while VDD_SW is off", rec_data[126:124]));
      end
      if (axi_arvalid === 1'b1 && axi_arid >= 4'(ENGINES / 2)) begin
        fail($sformatf("read request of engine %0d while VDD_SW is off", axi_arid));
      end
    end
  end

  always @(negedge ring_clk) begin
    if ((ring_rst_n === 1'b0 && ring_edges_in_reset >= 4) || (armed && ring_edges_after_reset == 1)) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid in reset");
      end
    end
    if (armed && ring_rst_n === 1'b1 && ring_edges_after_reset >= 4 && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
  end

endmodule
