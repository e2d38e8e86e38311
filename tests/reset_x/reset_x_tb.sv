`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real RING_PERIOD = 5.0;
  localparam int  RUN_CYCLES = 400;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  wire  [3:0]    syn_ready;
  wire           rec_valid;
  wire  [127:0]  rec_data;
  wire           axi_arvalid;
  wire  [39:0]   axi_araddr;
  wire  [3:0]    axi_arid;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  wire  [3:0]    axi_arcache;
  wire  [2:0]    axi_arprot;
  wire           axi_rready;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  wire           pwr_sw_off_ack;
  wire  [29:0]   scan_out;

  paisley_mvr dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .syn_valid      (4'b0000),
    .syn_ready      (syn_ready),
    .syn_data       (256'd0),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .rec_data       (rec_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (128'd0),
    .axi_rid        (4'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_sw_off_req (1'b0),
    .pwr_sw_off_ack (pwr_sw_off_ack),
    .scan_en        (1'b0),
    .scan_in        (30'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RESETS
  // Both start low with the simulation. +rst_cycles and +ring_rst_cycles shorten them to
  // show that the check catches a reset that is too short.
  int rst_cycles = 8;
  int ring_rst_cycles = 4;
  bit core_checked = 0;
  bit ring_checked = 0;
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
        core_checked = 1;
      end
      begin
        repeat (ring_rst_cycles) @(posedge ring_clk);
        #(RING_PERIOD / 4) ring_rst_n = 1'b1;
        ring_checked = 1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%0d clk and %0d ring_clk samples after the resets, %0d with an unknown control output",
             core_samples, ring_samples, errors);
    if (errors != 0 || core_samples == 0 || ring_samples == 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({syn_ready, rec_valid, axi_arvalid, axi_rready, pwr_sw_off_ack})) begin
        errors++;
        if (errors <= 10) begin
          $display("%0t ERROR: syn_ready %b rec_valid %b axi_arvalid %b axi_rready %b pwr_sw_off_ack %b",
                   $time, syn_ready, rec_valid, axi_arvalid, axi_rready, pwr_sw_off_ack);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        if (errors <= 10) begin
          $display("%0t ERROR: ring_out_valid %b", $time, ring_out_valid);
        end
      end
    end
  end

endmodule
