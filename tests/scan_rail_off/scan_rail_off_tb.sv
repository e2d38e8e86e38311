`timescale 1ns/1ps

// The hand-written scan cases are of the two-engine build with 16 chains, and give
// SCAN_ENGINES and SCAN_CHAINS to match.
`ifndef SCAN_ENGINES
`define SCAN_ENGINES 4
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 30
`endif

module scan_rail_off_tb;

  localparam int ENGINES = `SCAN_ENGINES;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;                // scan_shift mode, both clocks
  localparam int MAX_CYCLES = 8192;
  localparam int RESET_CYCLES = 8;
  localparam int OFF_CYCLES = 16;               // reset release to the check of pwr_sw_off_ack

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          pwr_sw_off_req = 1'b1;
  logic          scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // UNUSED OUTPUTS
  wire  [ENGINES-1:0] syn_ready;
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

  paisley_mvr dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .syn_valid      ({ENGINES{1'b0}}),
    .syn_ready      (syn_ready),
    .syn_data       ({64*ENGINES{1'b0}}),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b0),
    .rec_data       (rec_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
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
    .pwr_sw_off_req (pwr_sw_off_req),
    .pwr_sw_off_ack (pwr_sw_off_ack),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Nets leaving VDD_SW and the clamp outputs, from the clamp check
  `include "switched_outputs.svh"

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("%0t ERROR: %s", $time, message);
    end
  endfunction

  // CHAIN TABLE
  int length [CHAINS];
  bit inverts [CHAINS];
  bit switched [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int fd;
    int index;
    int chain_length;
    int chain_inverts;
    int chain_switched;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%d %d %d %d\n", index, chain_length, chain_inverts, chain_switched) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_CYCLES / 2) begin
        $fatal(1, "bad table line: %0d %0d %0d %0d", index, chain_length, chain_inverts, chain_switched);
      end
      length[index] = chain_length;
      inverts[index] = chain_inverts != 0;
      switched[index] = chain_switched != 0;
      seen[index] = 1'b1;
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(fd);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $fatal(1, "chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  // PATTERNS
  // One maximal-length sequence for each chain and each of the two shifts.
  bit pattern [2][CHAINS][MAX_CYCLES];

  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int shift = 0; shift < 2; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = 16'hace1 ^ (16'h1021 * (chain + 1)) ^ (16'h5a5a * shift);
        for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
          pattern[shift][chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ALWAYS-ON MACROS
  // The kit's memories read X while disabled, which a capture would take in like an
  // unknown from VDD_SW. Their read data is held at 0 so that every unknown captured in
  // the always-on chains has come through a clamp.
  task automatic hold_macros();
    force dut.u_pair_low.\g_engine[0].u_engine.u_above_mv0.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[0].u_engine.u_above_mv1.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[0].u_engine.u_above_ref.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[0].u_engine.u_col_window.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[1].u_engine.u_above_mv0.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[1].u_engine.u_above_mv1.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[1].u_engine.u_above_ref.u_macro .rd_out = '0;
    force dut.u_pair_low.\g_engine[1].u_engine.u_col_window.u_macro .rd_out = '0;
    force dut.\u_packer.u_bank_lower.u_macro .rd_out = '0;
    force dut.\u_packer.u_bank_upper.u_macro .rd_out = '0;
  endtask

  // CLAMP OUTPUTS
  // Sampled on both clock edges from the moment the rail goes off.
  bit watching = 1'b0;
  int clamp_samples = 0;
  int open_samples = 0;

  always @(clk) begin
    string first;
    int count;
    if (watching) begin
      count = clamps_not_low(first);
      clamp_samples++;
      if (count != 0) begin
        open_samples++;
        if (open_samples <= 10) begin
          fail($sformatf("%0d clamp outputs not 0 with scan_en %b, such as %s", count, scan_en, first));
        end
      end
    end
  end

  // SHIFT
  int cycles;
  int checked [2][CHAINS];
  int wrong [2][CHAINS];
  int unknown [2][CHAINS];
  int captured [CHAINS];
  int captured_unknown [CHAINS];
  int switched_not_low [CHAINS];

  // Starts on a falling edge with scan_en high. Bits that leave a chain before the new
  // pattern has filled it are its earlier contents, the captured ones in the second shift.
  task automatic shift(int set);
    logic expected;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (switched[chain]) begin
          if (scan_out[chain] !== 1'b0) begin
            switched_not_low[chain]++;
          end
        end else if (cycle >= length[chain]) begin
          expected = pattern[set][chain][cycle - length[chain]] ^ inverts[chain];
          checked[set][chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[set][chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[set][chain]++;
          end
        end else if (set == 1) begin
          captured[chain]++;
          if ($isunknown(scan_out[chain])) begin
            captured_unknown[chain]++;
          end
        end
        scan_in[chain] = pattern[set][chain][cycle];
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int on_chains;
    int failed;

    read_table();
    make_patterns();
    cycles = longest + 64;

    // Reset with the request high, as the chip leaves it while the rail is off
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (OFF_CYCLES) @(posedge clk);
    if (pwr_sw_off_ack !== 1'b1) begin
      fail($sformatf("pwr_sw_off_ack is %b after the reset with the request high", pwr_sw_off_ack));
    end

    // Rail off, then scan
    @(negedge clk);
    force_switched_outputs();
    hold_macros();
    watching = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    shift(0);

    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    shift(1);
    @(negedge clk);
    watching = 1'b0;

    // RESULTS
    on_chains = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (switched[chain]) begin
        $display("chain %2d VDD_SW length %5d: scan_out not 0 in %0d samples", chain, length[chain],
                 switched_not_low[chain]);
        if (switched_not_low[chain] != 0) begin
          failed++;
        end
        continue;
      end
      on_chains++;
      $display("chain %2d VDD    length %5d: in %0d checked %0d wrong %0d unknown, captured %0d with %0d unknown, out %0d checked %0d wrong %0d unknown",
               chain, length[chain], checked[0][chain], wrong[0][chain], unknown[0][chain], captured[chain],
               captured_unknown[chain], checked[1][chain], wrong[1][chain], unknown[1][chain]);
      if (wrong[0][chain] != 0 || unknown[0][chain] != 0 || wrong[1][chain] != 0 || unknown[1][chain] != 0
          || checked[0][chain] < 64 || checked[1][chain] < 64 || captured_unknown[chain] != 0) begin
        failed++;
      end
    end
    $display("clamp outputs sampled %0d times, %0d samples with an output not 0", clamp_samples, open_samples);
    if (on_chains == 0) begin
      fail("no always-on chain in the table");
    end
    if (clamp_samples == 0) begin
      fail("clamp outputs never sampled");
    end
    if (failed != 0 || errors != 0 || open_samples != 0) begin
      $error("SCAN RAIL OFF FAIL: %0d of %0d chains, %0d clamp samples not 0, %0d errors", failed, CHAINS,
             open_samples, errors);
    end else begin
      $display("SCAN RAIL OFF PASS: %0d always-on chains shifted and captured, clamps held", on_chains);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 4 * MAX_CYCLES);
    $fatal(1, "simulation time limit reached");
  end

endmodule
