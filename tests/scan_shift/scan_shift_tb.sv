`timescale 1ns/1ps

// The hand-written scan cases are of the two-engine build with 16 chains, and give
// SCAN_ENGINES and SCAN_CHAINS to match.
`ifndef SCAN_ENGINES
`define SCAN_ENGINES 4
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 30
`endif

module scan_shift_tb;

  localparam int ENGINES = `SCAN_ENGINES;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;                // scan_shift mode, both clocks
  localparam int MAX_CYCLES = 8192;
  localparam int SETTLE_CYCLES = 4;             // edges with the request low before the shift

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          scan_en = 1'b1;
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
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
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
    .pwr_sw_off_req (1'b0),
    .pwr_sw_off_ack (pwr_sw_off_ack),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // CHAIN TABLE
  int length [CHAINS];
  bit inverts [CHAINS];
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
        $fatal(1, "bad table line: %0d %0d %0d", index, chain_length, chain_inverts);
      end
      length[index] = chain_length;
      inverts[index] = chain_inverts != 0;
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

  // PATTERN
  // Each chain gets its own maximal-length sequence, so a swapped or shortened chain
  // shows up as a mismatch within a few bits.
  bit pattern [CHAINS][MAX_CYCLES];

  task automatic make_pattern();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1021 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // SHIFT
  initial begin
    int cycles;
    int checked [CHAINS];
    int errors [CHAINS];
    int unknown [CHAINS];
    int failed;
    logic expected;

    failed = 0;
    read_table();
    make_pattern();
    cycles = longest + 64;

    // The unscanned rail_off starts at random and closes every clamp until it clears.
    repeat (SETTLE_CYCLES) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle - 1 >= length[chain] - 1) begin
            expected = pattern[chain][cycle - length[chain]] ^ inverts[chain];
            checked[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end else if (scan_out[chain] !== expected) begin
              errors[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inverts %0d: %0d bits checked, %0d wrong, %0d unknown",
               chain, length[chain], inverts[chain], checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0 || checked[chain] < 64) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
