`timescale 1ns/1ps

module paisley_mvr_rail_tb;

  localparam int ENGINES = 4;                      // the design's default NUM_ENGINES
  localparam int CHAINS = 30;
  localparam int ALL = (1 << ENGINES) - 1;
  localparam int LOWER = (1 << (ENGINES / 2)) - 1;
  localparam int UPPER = ALL & ~LOWER;

  localparam int         BLOCK_NODE = 0;
  localparam logic [7:0] REG_POWER = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_ERROR = 8'h01;
  localparam logic [7:0] REG_DISCARDS = 8'h02;
  localparam logic [7:0] REG_PU_COUNT = 8'h03;

  localparam logic [31:0] POWER_RUNNING = 32'h04;
  localparam logic [31:0] POWER_OFF = 32'h1b;

  // STATES OF POWER CONTROL
  localparam logic [3:0] STATE_RUN = 4'd1;
  localparam logic [3:0] STATE_DRAIN = 4'd2;
  localparam logic [3:0] STATE_OFF = 4'd6;
  localparam logic [3:0] STATE_WAKE = 4'd7;
  localparam logic [3:0] STATE_RELEASED = 4'd8;
  localparam logic [3:0] STATE_OPENED = 4'd9;

  localparam int HEADER_ERROR = 29;
  localparam int HEADER_RETRY = 28;

  localparam logic [2:0] TYPE_PIC = 3'd1;
  localparam logic [2:0] TYPE_CTU = 3'd4;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int UPPER_PAIRS = 1;
  localparam int CLAMPS = 7;                       // clamp instances at the upper pair's outputs

  // PORTS
  logic                  clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [ENGINES-1:0]    syn_valid;
  logic [ENGINES-1:0]    syn_ready;
  logic [64*ENGINES-1:0] syn_data;
  logic                  rec_valid;
  logic                  rec_ready;
  logic [127:0]          rec_data;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [39:0]           axi_araddr;
  logic [3:0]            axi_arid;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic [3:0]            axi_arcache;
  logic [2:0]            axi_arprot;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [127:0]          axi_rdata;
  logic [3:0]            axi_rid;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic                  ring_in_valid;
  logic [31:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [31:0]           ring_out_data;
  logic                  pwr_sw_off_req = 1'b0;
  logic                  pwr_sw_off_ack;
  logic                  scan_en = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

  // RUN SETTINGS
  string           test_name = "";
  string           off_point = "before";        // before, during, wake, scan or again
  int unsigned     seed = 1;
  real             period_ns = 0.833;
  real             ring_phase_ns = 1.3;
  int unsigned     rng = 32'h6c07_8965;
  int              errors = 0;
  bit              armed = 0;
  bit              rail_off = 0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("off=%s", off_point));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = (seed * 32'h2c1b_3c6d) ^ 32'h297a_2d39;
    if (rng == 0) begin
      rng = 1;
    end
    ring_phase_ns = 0.25 + 0.001 * real'(seed * 739 % 4500);
  end

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    #0;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0;
    #(ring_phase_ns);
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // DESIGN
  paisley_mvr dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_sw_off_req (pwr_sw_off_req),
    .pwr_sw_off_ack (pwr_sw_off_ack),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH MODELS
  mvr_tb_syntax_driver #(.ENGINES(ENGINES)) u_syntax (
    .clk       (clk),
    .syn_valid (syn_valid),
    .syn_data  (syn_data),
    .syn_ready (syn_ready)
  );

  mvr_tb_record_checker #(.ENGINES(ENGINES)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready)
  );

  mvr_tb_axi_slave #(.ENGINES(ENGINES)) u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .upper_off   (rail_off),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  mvr_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mvr_tb_port_monitor #(.ENGINES(ENGINES)) u_monitor (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .armed          (armed),
    .upper_off      (rail_off),
    .syn_ready      (syn_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arid       (axi_arid),
    .axi_rready     (axi_rready),
    .ring_out_valid (ring_out_valid),
    .pwr_sw_off_ack (pwr_sw_off_ack)
  );

  // PORTS IN SCAN
  // With the rail off, nothing of the upper engines may leave the block in shift or capture.
  bit ports_watched = 0;
  bit scan_watched = 0;

  // The ring outputs are judged once the ring domain is out of reset, which the scan case
  // releases later than rst_n.
  always @(negedge clk) begin
    if (ports_watched && $isunknown({syn_ready, rec_valid, rec_data, axi_arvalid, axi_araddr, axi_arid, axi_arlen,
                                     axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_rready, pwr_sw_off_ack,
                                     scan_out})) begin
      fail($sformatf("unknown output: syn_ready %b rec_valid %b rec_data %h arvalid %b araddr %h rready %b ack %b",
                     syn_ready, rec_valid, rec_data, axi_arvalid, axi_araddr, axi_rready, pwr_sw_off_ack));
    end
    if (ports_watched && ring_rst_n === 1'b1 && $isunknown({ring_out_valid, ring_out_data})) begin
      fail($sformatf("unknown ring output: valid %b data %h", ring_out_valid, ring_out_data));
    end
    if (scan_watched && rec_valid === 1'b1 && rec_data[126:124] >= 3'(ENGINES / 2)) begin
      fail($sformatf("record of engine %0d in scan with VDD_SW off", rec_data[126:124]));
    end
    if (scan_watched && axi_arvalid === 1'b1 && axi_arid >= 4'(ENGINES / 2)) begin
      fail($sformatf("read request of engine %0d in scan with VDD_SW off", axi_arid));
    end
  end

  // REPORTING
  function automatic int unsigned random_number();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_number() % (high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s: %s", $time, test_name, message);
    end
  endfunction

  task automatic finish_run();
    int count;
    count = errors + u_syntax.errors + u_records.errors + u_axi.errors + u_ring.errors + u_monitor.errors +
            rail_scan_pkg::errors;
    $display("errors: bench %0d, syntax %0d, records %0d, axi %0d, ring %0d, ports %0d, inside %0d",
             errors, u_syntax.errors, u_records.errors, u_axi.errors, u_ring.errors, u_monitor.errors,
             rail_scan_pkg::errors);
    $display("records %0d, read requests %0d", u_records.records_received, u_axi.requests);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", count);
      $fatal(1);
    end
    $finish;
    forever @(posedge clk);
  endtask

  task automatic abort(string message);
    $display("%0t ERROR %s: %s", $time, test_name, message);
    $display("BENCH FAIL");
    $fatal(1);
    forever @(posedge clk);
  endtask

  task automatic note(string message);
    $display("%0t %s", $time, message);
  endtask

  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic int engine_node(int engine);
    return engine + 1;
  endfunction

  // WATCHDOG
  initial begin
    #(2.0e5);
    abort("watchdog after 200000 ns");
  end

  // RESETS
  task automatic initial_reset();
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    armed = 1;
    repeat (64) @(posedge clk);
    if (pwr_sw_off_ack !== 1'b0) begin
      fail("pwr_sw_off_ack high after reset with the request low");
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int k = 0; k < ENGINES; k++) begin
      u_records.restart_serial(k);
    end
    repeat (64) @(posedge clk);
    if (pwr_sw_off_ack !== 1'b0) begin
      fail("pwr_sw_off_ack high after rst_n with the request low");
    end
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_RUNNING, 32'h1f, "POWER after rst_n");
  endtask

  // CASE FILES
  task automatic load_engine(string name, int engine);
    int count;
    u_syntax.load(engine, case_file(name, $sformatf("syn%0d.hex", engine)), count);
    if (count < 0) begin
      abort($sformatf("missing case file %s", case_file(name, $sformatf("syn%0d.hex", engine))));
    end
    u_records.load(engine, case_file(name, $sformatf("rec%0d.hex", engine)), count);
    if (count < 0) begin
      abort($sformatf("missing case file %s", case_file(name, $sformatf("rec%0d.hex", engine))));
    end
  endtask

  task automatic load_memory(string name);
    int count;
    u_axi.load({"tests/cases/", name}, count);
    if (count < 0) begin
      abort($sformatf("missing case file %s", case_file(name, "col.hex")));
    end
  endtask

  task automatic wait_engines(string name, int mask);
    longint unsigned start;
    bit done;
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      for (int k = 0; k < ENGINES; k++) begin
        if (mask[k] && (u_syntax.pending(k) != 0 || u_records.pending(k) != 0)) begin
          done = 0;
        end
      end
    end while (!done && cycle - start < 200000);
    if (!done) begin
      for (int k = 0; k < ENGINES; k++) begin
        if (mask[k]) begin
          fail($sformatf("case %s engine %0d not finished: %0d words and %0d records left", name, k,
                         u_syntax.pending(k), u_records.pending(k)));
        end
      end
      finish_run();
    end
    repeat (20) @(posedge clk);
  endtask

  // Every engine in the mask starts this case from its reset or wake-up.
  task automatic check_status(string name, int mask);
    int fd;
    int engine;
    logic [7:0] error_bits;
    logic [15:0] discards;
    logic [31:0] pu_count;
    logic [31:0] value;
    logic [31:0] response;
    int tries;
    fd = $fopen(case_file(name, "status.hex"), "r");
    if (fd == 0) begin
      abort($sformatf("missing case file %s", case_file(name, "status.hex")));
    end
    while ($fscanf(fd, "%d %h %h %h\n", engine, error_bits, discards, pu_count) == 4) begin
      if (engine >= 0 && engine < ENGINES && mask[engine]) begin
        tries = 0;
        do begin
          u_ring.read(engine_node(engine), REG_STATUS, value, response);
          tries++;
        end while (value[0] !== 1'b1 && tries < 50);
        if (value[0] !== 1'b1) begin
          fail($sformatf("engine %0d not idle, STATUS %08h", engine, value));
        end
        u_ring.expect_read(engine_node(engine), REG_ERROR, {24'd0, error_bits}, 32'hffff_ffff,
                           $sformatf("%s engine %0d ERROR", name, engine));
        u_ring.expect_read(engine_node(engine), REG_DISCARDS, {16'd0, discards}, 32'hffff_ffff,
                           $sformatf("%s engine %0d DISCARDS", name, engine));
        u_ring.expect_read(engine_node(engine), REG_PU_COUNT, pu_count, 32'hffff_ffff,
                           $sformatf("%s engine %0d PU_COUNT", name, engine));
      end
    end
    $fclose(fd);
  endtask

  // POWER CONTROL
  task automatic set_request(logic value);
    @(posedge clk);
    #(period_ns * real'(random_range(5, 95)) / 100.0);
    pwr_sw_off_req = value;
  endtask

  task automatic power_off();
    longint unsigned start;
    set_request(1'b1);
    start = cycle;
    do begin
      @(negedge clk);
    end while (pwr_sw_off_ack !== 1'b1 && cycle - start < 20000);
    if (pwr_sw_off_ack !== 1'b1) begin
      abort("pwr_sw_off_ack did not rise within 20000 cycles");
    end
    note($sformatf("power off: ack %0d cycles after the request, engine 0 has %0d words and %0d records left",
                   cycle - start, u_syntax.pending(0), u_records.pending(0)));
    check_off("POWER while off");
  endtask

  task automatic check_off(string what);
    rail_off = 1;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      u_records.restart_serial(k);
    end
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_OFF, 32'h1f, what);
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      logic [31:0] response;
      logic [31:0] value;
      u_ring.exchange(u_ring.header(engine_node(k), 0, REG_PU_COUNT), 32'd0, response, value);
      if (response[HEADER_ERROR] !== 1'b1 || response[HEADER_RETRY] !== 1'b0) begin
        fail($sformatf("engine %0d read with VDD_SW off answered %08h", k, response));
      end
    end
  endtask

  task automatic power_on();
    longint unsigned start;
    set_request(1'b0);
    start = cycle;
    do begin
      @(negedge clk);
    end while (pwr_sw_off_ack !== 1'b0 && cycle - start < 1000);
    if (pwr_sw_off_ack !== 1'b0) begin
      abort("pwr_sw_off_ack did not fall within 1000 cycles");
    end
    note($sformatf("power on: ack fell %0d cycles after the request", cycle - start));
    rail_off = 0;
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_RUNNING, 32'h1f, "POWER after wake-up");
  endtask

  // TESTS
  // The rail goes off with the engines idle. The lower engines decode the case alone, while
  // the upper streams wait at their ports, and the upper engines decode them after the wake-up.
  task automatic test_off_before(string name);
    power_off();
    load_memory(name);
    for (int k = 0; k < ENGINES; k++) begin
      load_engine(name, k);
    end
    note($sformatf("case %s on the lower engines with VDD_SW off", name));
    wait_engines(name, LOWER);
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      if (u_records.pending(k) == 0) begin
        fail($sformatf("%s gives engine %0d no words", name, k));
      end
    end
    check_status(name, LOWER);
    power_on();
    note($sformatf("case %s on the upper engines after the wake-up", name));
    wait_engines(name, UPPER);
    check_status(name, UPPER);
    clear_errors(UPPER);
  endtask

  // ERROR CLEARED BY A WRITE
  // CTU words outside a picture are discarded and set ERROR bit 0. Once they have gone, a
  // write of one must clear it.
  task automatic clear_errors(int mask);
    longint unsigned start;
    bit done;
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[k]) begin
        for (int i = 0; i < 4; i++) begin
          u_syntax.push(k, {TYPE_CTU, 61'(i)});
        end
      end
    end
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      for (int k = 0; k < ENGINES; k++) begin
        if (mask[k] && u_syntax.pending(k) != 0) begin
          done = 0;
        end
      end
    end while (!done && cycle - start < 2000);
    if (!done) begin
      abort("stray CTU words not taken within 2000 cycles");
    end
    repeat (20) @(posedge clk);
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[k]) begin
        u_ring.expect_read(engine_node(k), REG_ERROR, 32'h1, 32'hffff_ffff,
                           $sformatf("engine %0d ERROR after stray words", k));
        u_ring.expect_write(engine_node(k), REG_ERROR, 32'h1, "ERROR");
        u_ring.expect_read(engine_node(k), REG_ERROR, 32'h0, 32'hffff_ffff, $sformatf("engine %0d ERROR cleared", k));
      end
    end
  endtask

  // The upper streams end first, and the off request then lands while engine 0 is inside its
  // pictures. The lower engines finish with VDD_SW off, and the upper engines replay their
  // streams after the wake-up.
  task automatic test_off_during(string name);
    load_memory(name);
    for (int k = 0; k < ENGINES; k++) begin
      load_engine(name, k);
    end
    note($sformatf("case %s on every engine", name));
    wait_engines(name, UPPER);
    check_status(name, UPPER);
    if (u_records.pending(0) == 0) begin
      fail("engine 0 finished before the off request");
    end
    power_off();
    wait_engines(name, LOWER);
    check_status(name, LOWER);
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      load_engine(name, k);
    end
    power_on();
    note($sformatf("case %s on the upper engines after the wake-up", name));
    wait_engines(name, UPPER);
    check_status(name, UPPER);
  endtask

  // HALF-ENGINE PICTURE ACROSS A WAKE-UP
  // PIC words still queued for the engine
  function automatic int pictures_left(int engine);
    int count;
    logic [63:0] word;
    count = 0;
    for (int i = 0; i < u_syntax.pending(engine); i++) begin
      word = u_syntax.word_at(engine, i);
      if (word[63:61] == TYPE_PIC) begin
        count++;
      end
    end
    return count;
  endfunction

  // The lower engines share the first row_half picture of the case while the upper engines
  // are idle. The rail goes off and comes back before that picture ends, and the upper
  // engines start their own streams at once, so their first words meet the lower engines'
  // hand-overs of the same picture.
  task automatic test_wake(string name);
    int pictures [ENGINES];
    int records;
    longint unsigned start;
    load_memory(name);
    for (int k = 0; k < ENGINES / 2; k++) begin
      load_engine(name, k);
      pictures[k] = pictures_left(k);
    end
    records = u_records.pending(ENGINES / 2 - 1);
    note($sformatf("case %s on the lower engines, the upper engines idle", name));
    start = cycle;
    while (u_records.pending(ENGINES / 2 - 1) == records && cycle - start < 50000) begin
      @(posedge clk);
    end
    if (u_records.pending(ENGINES / 2 - 1) == records) begin
      abort($sformatf("engine %0d gave no record of the first picture", ENGINES / 2 - 1));
    end
    check_first_picture(pictures, "at the off request");
    power_off();
    repeat (random_range(100, 400)) @(posedge clk);
    check_first_picture(pictures, "at the on request");
    power_on();
    check_first_picture(pictures, "after the wake-up");
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      load_engine(name, k);
    end
    note($sformatf("case %s on the upper engines after the wake-up", name));
    wait_engines(name, ALL);
    check_status(name, ALL);
  endtask

  function automatic void check_first_picture(int pictures [ENGINES], string when);
    for (int k = 0; k < ENGINES / 2; k++) begin
      if (pictures_left(k) != pictures[k] - 1) begin
        fail($sformatf("engine %0d is not inside the first picture %s: %0d of %0d PIC words left", k, when,
                       pictures_left(k), pictures[k]));
      end
    end
  endfunction

  // The case on every engine from a reset or a wake-up of both.
  task automatic test_all(string name);
    load_memory(name);
    for (int k = 0; k < ENGINES; k++) begin
      load_engine(name, k);
    end
    note($sformatf("case %s on every engine", name));
    wait_engines(name, ALL);
    check_status(name, ALL);
  endtask

  // A shift can leave the scanned registers of power control at any value, iso_on low
  // included, while rail_off and the request synchronizer keep theirs. Each pattern is held
  // for a few shift cycles and then captured once. The last is the off state, so that iso_on
  // is still high when the request falls.
  function automatic rail_scan_pkg::registers_t scan_pattern(int index);
    rail_scan_pkg::registers_t pattern;
    case (index)
      0: pattern = '0;
      1: pattern = '1;
      2: pattern = '{state: STATE_RUN, count: 4'd0, iso_on: 1'b0, ack: 1'b0, sw_clock_on: 1'b1,
                     sw_reset_on: 1'b0, domain_stopped: 1'b0};
      3: pattern = '{state: STATE_OPENED, count: 4'd0, iso_on: 1'b0, ack: 1'b1, sw_clock_on: 1'b1,
                     sw_reset_on: 1'b0, domain_stopped: 1'b0};
      4: pattern = '{state: STATE_DRAIN, count: 4'd5, iso_on: 1'b0, ack: 1'b0, sw_clock_on: 1'b0,
                     sw_reset_on: 1'b1, domain_stopped: 1'b1};
      5: pattern = '{state: STATE_WAKE, count: 4'd15, iso_on: 1'b1, ack: 1'b1, sw_clock_on: 1'b1,
                     sw_reset_on: 1'b1, domain_stopped: 1'b1};
      6: pattern = '{state: STATE_RELEASED, count: 4'd3, iso_on: 1'b1, ack: 1'b1, sw_clock_on: 1'b1,
                     sw_reset_on: 1'b0, domain_stopped: 1'b1};
      9: pattern = '{state: STATE_OFF, count: 4'd0, iso_on: 1'b1, ack: 1'b1, sw_clock_on: 1'b0,
                     sw_reset_on: 1'b1, domain_stopped: 1'b1};
      default: pattern = rail_scan_pkg::registers_t'(random_number());
    endcase
    return pattern;
  endfunction

  // rst_n is low and the request high on entry. The upper pair's outputs are forced once the
  // reset has closed the clamps, and shift starts at the first edge after rst_n rises.
  task automatic scan_session(logic fill, bit bound);
    longint unsigned start;
    int edges;
    rail_scan_pkg::registers_t pattern;

    // Reset with the request high
    repeat (4) @(posedge clk);
    rail_scan_pkg::fill = fill;
    rail_scan_pkg::hold_outputs = 1'b1;
    repeat (4) @(posedge clk);
    rail_scan_pkg::clamps_closed = 1'b1;
    repeat (2 * CORE_RESET_CYCLES - 8) @(posedge clk);
    rst_n <= 1'b1;
    armed = 1;
    start = cycle;

    // rail_off's rule holds in the functional modes only.
    power_rules_pkg::rail_off_rule_on = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    ports_watched = 1;
    scan_watched = 1;
    repeat (8) @(negedge clk);
    while (pwr_sw_off_ack !== 1'b1 && cycle - start < 100) begin
      @(negedge clk);
    end
    if (cycle - start > 16) begin
      fail($sformatf("pwr_sw_off_ack rose %0d cycles after rst_n with the request high, not by 16", cycle - start));
    end
    wait (ring_rst_n === 1'b1);
    repeat (8) @(posedge ring_clk);
    check_off("POWER after rst_n with the request high");

    // Shift and capture
    // The scanned values can open the upper syntax port, so the scan checks stand in for the
    // port rules of the off state here.
    rail_off = 0;
    for (int index = 0; index < 10; index++) begin
      pattern = scan_pattern(index);
      rail_scan_pkg::registers = pattern;
      rail_scan_pkg::hold_registers = 1'b1;
      repeat (4) @(negedge clk);
      if (bound && rail_scan_pkg::iso_on !== pattern.iso_on) begin
        fail($sformatf("pattern %0d: iso_on is %b, not the forced %b", index, rail_scan_pkg::iso_on, pattern.iso_on));
      end
      rail_scan_pkg::hold_registers = 1'b0;
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      repeat (2) @(negedge clk);
    end
    note({"10 patterns shifted and captured with VDD_SW off and the upper outputs at ", fill === 1'b1 ? "ones" : "'x"});

    // Request low with scan_en high
    rail_scan_pkg::hold_outputs = 1'b0;
    repeat (2) @(negedge clk);
    if (bound && rail_scan_pkg::clamp_pass !== 1'b0) begin
      fail("clamp_pass high in scan before the request fell");
    end
    set_request(1'b0);
    rail_scan_pkg::clamps_closed = 1'b0;
    ports_watched = 0;
    scan_watched = 0;
    if (bound) begin
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
        @(negedge clk);
      end while (rail_scan_pkg::clamp_pass !== 1'b1 && edges < 10);
      if (edges > 3) begin
        fail($sformatf("clamp_pass rose %0d clk edges after the request fell, not within 3", edges));
      end
      note($sformatf("clamp_pass rose %0d clk edges after the request fell in scan", edges));
    end
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    core_reset();
    power_rules_pkg::rail_off_rule_on = 1'b1;
  endtask

  // The first session starts at power-up. The second starts with the rail on, so only the reset
  // can set rail_off before the acknowledge. A two-state simulator turns 'x into 0 or 1, so the
  // second session forces ones.
  task automatic test_scan(string name);
    bit bound;
    pwr_sw_off_req = 1'b1;
    fork
      begin
        repeat (8) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join_none
    repeat (2) @(posedge clk);
    bound = rail_scan_pkg::power_bound;
    if (bound && (rail_scan_pkg::upper_pairs_bound != UPPER_PAIRS || rail_scan_pkg::clamps_bound != CLAMPS)) begin
      abort($sformatf("%0d upper pairs and %0d clamps are bound, not %0d and %0d", rail_scan_pkg::upper_pairs_bound,
                      rail_scan_pkg::clamps_bound, UPPER_PAIRS, CLAMPS));
    end
    if (!bound) begin
      note("power control is not bound (a flattened design), so the case runs without forces and checks only the ports");
    end
    scan_session(1'bx, bound);

    set_request(1'b1);
    @(posedge clk);
    rst_n <= 1'b0;
    scan_session(1'b1, bound);

    test_all(name);
  endtask

  // The request rises again after the switchable clock has restarted and before the
  // acknowledge falls. The wake-up finishes first, and the next power-off must drain and
  // isolate the domain as usual.
  task automatic test_again(string name);
    longint unsigned start;
    longint unsigned fall;
    int unsigned delay;
    initial_reset();
    power_off();
    set_request(1'b0);
    start = cycle;
    delay = random_range(6, 15);
    while (cycle - start < delay) begin
      @(posedge clk);
    end
    if (pwr_sw_off_ack !== 1'b1) begin
      fail("pwr_sw_off_ack fell before the request rose again");
    end
    rail_scan_pkg::clock_on_at_request = 1'bx;
    rail_scan_pkg::ack_at_request = 1'bx;
    set_request(1'b1);
    note($sformatf("request raised again %0d cycles after it fell", cycle - start));
    repeat (4) @(negedge clk);
    if (rail_scan_pkg::power_bound && (rail_scan_pkg::clock_on_at_request !== 1'b1 || rail_scan_pkg::ack_at_request !== 1'b1)) begin
      fail($sformatf("the request reached power control again with sw_clock_on %b and ack %b, not both high",
                     rail_scan_pkg::clock_on_at_request, rail_scan_pkg::ack_at_request));
    end

    while (pwr_sw_off_ack !== 1'b0 && cycle - start < 40) begin
      @(negedge clk);
    end
    if (pwr_sw_off_ack !== 1'b0) begin
      abort("pwr_sw_off_ack did not fall within 40 cycles of the request falling");
    end
    rail_off = 0;
    fall = cycle;
    note($sformatf("wake-up: ack fell %0d cycles after the request fell", fall - start));
    while (pwr_sw_off_ack !== 1'b1 && cycle - fall < 20000) begin
      @(negedge clk);
    end
    if (pwr_sw_off_ack !== 1'b1) begin
      abort("the power-off after the raised request gave no acknowledge within 20000 cycles");
    end
    note($sformatf("power off again: ack %0d cycles after it fell", cycle - fall));
    check_off("POWER after the request rose again");

    power_on();
    test_all(name);
  endtask

  // SEQUENCE
  initial begin
    #0;
    u_syntax.set_seed(seed);
    u_records.set_seed(seed);
    u_axi.set_seed(seed);
    u_syntax.set_gaps(20);
    u_records.ready_random(80);
    u_axi.set_timing(2, 40, 1, 80);
    $display("test %s off %s seed %0d clk period %0.3f ns ring phase %0.3f ns", test_name, off_point,
             seed, period_ns, ring_phase_ns);
    case (off_point)
      "before": begin
        initial_reset();
        test_off_before(test_name);
      end
      "during": begin
        initial_reset();
        test_off_during(test_name);
      end
      "wake": begin
        initial_reset();
        test_wake(test_name);
      end
      "scan":   test_scan(test_name);
      "again":  test_again(test_name);
      default:  abort($sformatf("unknown +off=%s", off_point));
    endcase
    repeat (100) @(posedge clk);
    finish_run();
  end

endmodule
