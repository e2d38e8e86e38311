`timescale 1ns/1ps

module paisley_mvr_tb;

  localparam int ENGINES = 4;                      // the design's default NUM_ENGINES
  localparam int CHAINS = 30;
  localparam int ALL = (1 << ENGINES) - 1;
  localparam int LOWER = (1 << (ENGINES / 2)) - 1;
  localparam int UPPER = ALL & ~LOWER;

  // RING NODES AND REGISTERS
  localparam int         BLOCK_NODE = 0;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_POWER = 8'h02;
  localparam logic [7:0] REG_FETCH_ERROR = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_ERROR = 8'h01;
  localparam logic [7:0] REG_DISCARDS = 8'h02;
  localparam logic [7:0] REG_PU_COUNT = 8'h03;

  localparam logic [31:0] BLOCK_ID = 32'h4d56_5231;
  localparam logic [31:0] POWER_RUNNING = 32'h04;  // clock running, isolation off, ack low
  localparam logic [31:0] POWER_OFF = 32'h1b;      // isolation, reset, request and ack, clock stopped

  localparam int HEADER_RESPONSE = 31;
  localparam int HEADER_ERROR = 29;
  localparam int HEADER_RETRY = 28;
  localparam int HEADER_BUSY = 23;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_EDGE = 4;              // first ring_clk edge after ring_rst_n that takes a flit
  localparam logic [2:0] TYPE_CTU = 3'd4;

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
  string           start_point = "";             // reset or wake: the case starts there
  int unsigned     seed = 1;
  real             period_ns = 0.833;
  real             ring_phase_ns = 1.3;
  int unsigned     rng = 32'h6c07_8965;
  int              errors = 0;
  bit              armed = 0;
  bit              rail_off = 0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  int              ack_high_ring_cycles = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("start=%s", start_point));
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

  // STEADY-STATE PU COUNT
  // The port buffers take the first PU words while the engine still waits for the picture's
  // first collocated blocks, so the throughput count of an engine starts with the first PU
  // word accepted after that engine's first record has left the block.
  logic [ENGINES-1:0] record_seen = '0;
  longint unsigned    steady_first_cycle [ENGINES];
  longint unsigned    steady_last_cycle [ENGINES];
  int unsigned        steady_pu_words [ENGINES];

  task automatic clear_steady_count();
    record_seen = '0;
    for (int k = 0; k < ENGINES; k++) begin
      steady_first_cycle[k] = 0;
      steady_last_cycle[k] = 0;
      steady_pu_words[k] = 0;
    end
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (record_seen[k] && syn_valid[k] === 1'b1 && syn_ready[k] === 1'b1 &&
          syn_data[64*k+61 +: 3] == 3'd5) begin
        if (steady_pu_words[k] == 0) begin
          steady_first_cycle[k] = cycle;
        end
        steady_last_cycle[k] = cycle;
        steady_pu_words[k]++;
      end
    end
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && int'(rec_data[126:124]) < ENGINES) begin
      record_seen[int'(rec_data[126:124])] = 1'b1;
    end
  end

  // Records that will leave on the next edge, for the words that wait on them
  always @(negedge clk) begin
    if (rst_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b1 && int'(rec_data[126:124]) < ENGINES) begin
      u_syntax.record_left(int'(rec_data[126:124]));
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ack_high_ring_cycles = pwr_sw_off_ack === 1'b1 ? ack_high_ring_cycles + 1 : 0;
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

  function automatic int total_errors();
    return errors + u_syntax.errors + u_records.errors + u_axi.errors + u_ring.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    $display("errors: bench %0d, syntax %0d, records %0d, axi %0d, ring %0d, ports %0d",
             errors, u_syntax.errors, u_records.errors, u_axi.errors, u_ring.errors, u_monitor.errors);
    $display("records %0d, read requests %0d, error beats %0d, reads outside col.hex %0d, ring data faults %0d",
             u_records.records_received, u_axi.requests, u_axi.error_beats, u_axi.outside_reads,
             u_ring.data_errors);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", count);
      $fatal(1);
    end
    $finish;
    forever @(posedge clk);
  endtask

  task automatic note(string message);
    $display("%0t %s", $time, message);
  endtask

  task automatic abort(string message);
    $display("%0t ERROR %s: %s", $time, test_name, message);
    $display("BENCH FAIL");
    $fatal(1);
    forever @(posedge clk);
  endtask

  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic int engine_node(int engine);
    return engine + 1;
  endfunction

  // WATCHDOG
  initial begin
    real limit_ns;
    #0;
    limit_ns = 2.0e5;
    if (test_name == "ring" || test_name == "axi" || test_name == "stalls" || test_name == "col_window_wrap" ||
        test_name == "handover_stale") begin
      limit_ns = 4.0e5;
    end else if (test_name == "resets") begin
      limit_ns = 1.0e6;
    end
    #(limit_ns);
    for (int k = 0; k < ENGINES; k++) begin
      note($sformatf("engine %0d: %0d words and %0d records left", k, u_syntax.pending(k), u_records.pending(k)));
    end
    abort($sformatf("watchdog after %0.0f ns", limit_ns));
  end

  // RESETS
  // The bench's own state for the core is dropped once the ports have closed, and the
  // replay is loaded while the design is still in reset, so the first word is offered
  // in the first cycle that syn_ready is high.
  task automatic core_reset(int cycles, string replay, int mask);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < ENGINES; k++) begin
      u_syntax.clear(k);
      u_records.clear(k);
      u_records.restart_serial(k);
    end
    if (replay != "") begin
      start_case(replay, mask);
    end
    repeat (cycles - 4) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  bit core_reset_busy = 0;

  task automatic core_reset_later(int delay, int cycles, string replay, int mask);
    core_reset_busy = 1;
    fork
      begin
        repeat (delay) @(posedge clk);
        core_reset(cycles, replay, mask);
        core_reset_busy = 0;
      end
    join_none
  endtask

  task automatic ring_reset(int cycles);
    u_ring.lock();
    @(posedge ring_clk);
    ring_reset_locked(cycles);
  endtask

  // A read of the block ID enters in the first ring cycle after the ring logic leaves reset.
  // ring_in has no ready, so that cycle is taken as the fourth edge that samples ring_rst_n
  // high, after the synchronizer and the reset register.
  task automatic ring_reset_locked(int cycles);
    logic [31:0] response;
    logic [31:0] value;
    bit ok;
    ring_rst_n <= 1'b0;
    repeat (cycles - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.flush();
    if (RING_FIRST_EDGE == 1) begin
      u_ring.send(u_ring.header(BLOCK_NODE, 0, REG_ID), 32'd0);
    end
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    for (int edge_count = 2; edge_count <= RING_FIRST_EDGE; edge_count++) begin
      @(negedge ring_clk);
      if (edge_count == RING_FIRST_EDGE) begin
        u_ring.send(u_ring.header(BLOCK_NODE, 0, REG_ID), 32'd0);
      end
      @(posedge ring_clk);
    end
    u_ring.receive(response, value, ok);
    u_ring.unlock();
    if (!ok) begin
      fail("no response to a request in the first ring cycle after ring_rst_n");
    end else if (response[HEADER_RESPONSE] !== 1'b1 || response[HEADER_RETRY] !== 1'b0 ||
                 response[HEADER_ERROR] !== 1'b0 || value !== BLOCK_ID) begin
      fail($sformatf("ID read in the first ring cycle after ring_rst_n gave %08h %08h", response, value));
    end
  endtask

  task automatic initial_reset();
    fork
      begin
        repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (2 * RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    armed = 1;
    repeat (64) @(posedge clk);
    if (pwr_sw_off_ack !== 1'b0) begin
      fail("pwr_sw_off_ack high after reset with the request low");
    end
  endtask

  // CASES
  task automatic start_case(string name, int mask);
    load_memory(name);
    start_engines(name, mask);
  endtask

  task automatic load_memory(string name);
    int count;
    u_axi.load({"tests/cases/", name}, count);
    if (count < 0) begin
      abort($sformatf("missing case file %s or %s", case_file(name, "col.hex"), case_file(name, "axi_err.hex")));
    end
  endtask

  task automatic start_engines(string name, int mask);
    int count;
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[k]) begin
        u_syntax.load(k, case_file(name, $sformatf("syn%0d.hex", k)), count);
        if (count < 0) begin
          abort($sformatf("missing case file %s", case_file(name, $sformatf("syn%0d.hex", k))));
        end
        u_records.load(k, case_file(name, $sformatf("rec%0d.hex", k)), count);
        if (count < 0) begin
          abort($sformatf("missing case file %s", case_file(name, $sformatf("rec%0d.hex", k))));
        end
      end
    end
    load_holds(name, mask);
    load_quiet_holds(name, mask);
  endtask

  // hold.hex is written only for cases in which a word waits for records.
  task automatic load_holds(string name, int mask);
    int fd;
    int items;
    int engine;
    int source;
    longint unsigned index;
    longint unsigned records;
    int unsigned gap;
    string line;
    fd = $fopen(case_file(name, "hold.hex"), "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h %h", engine, index, source, records, gap);
      if (items != 5 || engine < 0 || engine >= ENGINES || source < 0 || source >= ENGINES) begin
        abort($sformatf("unreadable line in %s: %s", case_file(name, "hold.hex"), line));
      end
      if (mask[engine]) begin
        if (!mask[source]) begin
          abort($sformatf("%s holds engine %0d for engine %0d, which does not run", name, engine, source));
        end
        u_syntax.hold_word(engine, index, source, records, gap);
      end
    end
    $fclose(fd);
  endtask

  // quiet.hex holds a word until every engine has stopped taking words.
  task automatic load_quiet_holds(string name, int mask);
    int fd;
    int items;
    int engine;
    longint unsigned index;
    int unsigned cycles;
    string line;
    fd = $fopen(case_file(name, "quiet.hex"), "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h", engine, index, cycles);
      if (items != 3 || engine < 0 || engine >= ENGINES) begin
        abort($sformatf("unreadable line in %s: %s", case_file(name, "quiet.hex"), line));
      end
      if (mask[engine]) begin
        u_syntax.hold_until_quiet(engine, index, cycles);
      end
    end
    $fclose(fd);
  endtask

  // A case whose first record of the engine has a serial number other than 0 counts from an
  // earlier case without a reset between them.
  function automatic bit continues_serials(string name, int engine);
    int fd;
    logic [127:0] record;
    bit result;
    result = 0;
    fd = $fopen(case_file(name, $sformatf("rec%0d.hex", engine)), "r");
    if (fd != 0) begin
      if ($fscanf(fd, "%h\n", record) == 1) begin
        result = record[79:64] != 16'd0;
      end
      $fclose(fd);
    end
    return result;
  endfunction

  task automatic wait_case(string name, int mask, longint unsigned timeout);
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
    end while (!done && cycle - start < timeout);
    if (!done) begin
      for (int k = 0; k < ENGINES; k++) begin
        if (mask[k]) begin
          fail($sformatf("case %s engine %0d not finished after %0d cycles: %0d words and %0d records left",
                         name, k, timeout, u_syntax.pending(k), u_records.pending(k)));
        end
      end
      finish_run();
    end
    repeat (20) @(posedge clk);
  endtask

  // STATUS
  logic [31:0] written_values [4] = '{32'ha5a5_5a5a, 32'hffff_ffff, 32'h0000_0001, 32'h1357_9bdf};
  logic [7:0]  unknown_addresses [3] = '{8'h04, 8'h80, 8'hff};
  logic [31:0] discards_before [ENGINES];
  logic [31:0] pu_count_before [ENGINES];

  // Counters are kept from the case start, and ERROR is cleared before it.
  task automatic snapshot_status(int mask);
    logic [31:0] value;
    logic [31:0] response;
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[k]) begin
        u_ring.expect_write(engine_node(k), REG_ERROR, 32'h0000_000f, "ERROR");
        u_ring.read(engine_node(k), REG_DISCARDS, value, response);
        discards_before[k] = value;
        u_ring.read(engine_node(k), REG_PU_COUNT, value, response);
        pu_count_before[k] = value;
      end
    end
  endtask

  task automatic status_from_reset(int mask);
    for (int k = 0; k < ENGINES; k++) begin
      if (mask[k]) begin
        discards_before[k] = 0;
        pu_count_before[k] = 0;
      end
    end
  endtask

  task automatic wait_idle(int engine);
    logic [31:0] value;
    logic [31:0] response;
    int tries = 0;
    do begin
      u_ring.read(engine_node(engine), REG_STATUS, value, response);
      tries++;
    end while (value[0] !== 1'b1 && tries < 50);
    if (value[0] !== 1'b1) begin
      fail($sformatf("engine %0d not idle, STATUS %08h", engine, value));
    end
  endtask

  task automatic check_status(string name, int mask);
    int fd;
    int items;
    int engine;
    logic [7:0] error_bits;
    logic [15:0] discards;
    logic [31:0] pu_count;
    logic [31:0] wanted;
    longint unsigned sum;
    fd = $fopen(case_file(name, "status.hex"), "r");
    if (fd == 0) begin
      abort($sformatf("missing case file %s", case_file(name, "status.hex")));
    end
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%d %h %h %h\n", engine, error_bits, discards, pu_count);
      if (items != 4) begin
        break;
      end
      if (engine >= 0 && engine < ENGINES && mask[engine]) begin
        wait_idle(engine);
        u_ring.expect_read(engine_node(engine), REG_ERROR, {24'd0, error_bits}, 32'hffff_ffff,
                           $sformatf("%s engine %0d ERROR", name, engine));
        sum = longint'(discards_before[engine]) + longint'(discards);
        wanted = sum > 64'hffff ? 32'h0000_ffff : 32'(sum);
        u_ring.expect_read(engine_node(engine), REG_DISCARDS, wanted, 32'hffff_ffff,
                           $sformatf("%s engine %0d DISCARDS", name, engine));
        u_ring.expect_read(engine_node(engine), REG_PU_COUNT, pu_count_before[engine] + pu_count,
                           32'hffff_ffff, $sformatf("%s engine %0d PU_COUNT", name, engine));
      end
    end
    $fclose(fd);
  endtask

  task automatic run_case(string name, int mask, longint unsigned timeout);
    note($sformatf("case %s", name));
    snapshot_status(mask);
    start_case(name, mask);
    wait_case(name, mask, timeout);
    check_status(name, mask);
  endtask

  // POWER CONTROL
  // The request moves at a random point of the clk period, since it is asynchronous.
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
      if (cycle - start >= 4 && syn_ready[ENGINES-1:ENGINES/2] !== '0) begin
        fail($sformatf("syn_ready %b after the off request was synchronized", syn_ready));
      end
    end while (pwr_sw_off_ack !== 1'b1 && cycle - start < 20000);
    if (pwr_sw_off_ack !== 1'b1) begin
      abort("pwr_sw_off_ack did not rise within 20000 cycles");
    end
    if (cycle - start < 5) begin
      fail($sformatf("pwr_sw_off_ack rose %0d cycles after the request", cycle - start));
    end
    note($sformatf("power off: ack %0d cycles after the request", cycle - start));
    rail_off = 1;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      u_records.restart_serial(k);
    end
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_OFF, 32'h1f, "POWER while off");
  endtask

  task automatic power_on();
    longint unsigned start;
    set_request(1'b0);
    start = cycle;
    do begin
      @(negedge clk);
    end while (pwr_sw_off_ack !== 1'b0 && cycle - start < 1000);
    if (cycle - start < 19 || cycle - start > 32) begin
      fail($sformatf("pwr_sw_off_ack fell %0d cycles after the request, not 19 to 32", cycle - start));
    end
    note($sformatf("power on: ack fell %0d cycles after the request", cycle - start));
    rail_off = 0;
    status_from_reset(UPPER);
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_RUNNING, 32'h1f, "POWER after wake-up");
  endtask

  // Reads of the upper engines' STATUS in back-to-back packets. From the off request until
  // the acknowledge falls, each must be answered at once with error set. A request counts
  // when the acknowledge had been high for 4 ring cycles when it was sent and still was at
  // its response, which covers the crossings between the domains.
  bit hammer_on = 0;
  bit hammer_done = 0;
  int hammer_answers_after_wake [ENGINES];

  task automatic hammer();
    logic [31:0] response;
    logic [31:0] value;
    bit ok;
    bit expect_error;
    bit settled;
    int retries [ENGINES];
    for (int k = 0; k < ENGINES; k++) begin
      retries[k] = 0;
      hammer_answers_after_wake[k] = 0;
    end
    hammer_done = 0;
    while (hammer_on) begin
      settled = ack_high_ring_cycles >= 4;
      u_ring.lock();
      for (int k = ENGINES / 2; k < ENGINES; k++) begin
        u_ring.send(u_ring.header(engine_node(k), 0, REG_STATUS), 32'd0);
      end
      for (int k = ENGINES / 2; k < ENGINES; k++) begin
        u_ring.receive(response, value, ok);
        expect_error = settled && pwr_sw_off_ack === 1'b1;
        if (!ok) begin
          fail($sformatf("engine %0d: no response during the power sequence", k));
        end else if (expect_error && (response[HEADER_ERROR] !== 1'b1 || response[HEADER_RETRY] !== 1'b0)) begin
          fail($sformatf("engine %0d answered %08h with VDD_SW off, not error at once", k, response));
        end else if (response[HEADER_RETRY] === 1'b1) begin
          retries[k]++;
          if (retries[k] == 60) begin
            fail($sformatf("engine %0d access retried 60 times during the power sequence", k));
          end
        end else begin
          retries[k] = 0;
          if (!rail_off && pwr_sw_off_ack === 1'b0 && response[HEADER_ERROR] === 1'b0) begin
            hammer_answers_after_wake[k]++;
          end
        end
      end
      u_ring.unlock();
    end
    hammer_done = 1;
  endtask

  task automatic start_hammer();
    hammer_on = 1;
    fork
      hammer();
    join_none
  endtask

  task automatic stop_hammer(bit expect_answers);
    if (expect_answers) begin
      repeat (400) @(posedge clk);
    end
    hammer_on = 0;
    wait (hammer_done);
    if (expect_answers) begin
      for (int k = ENGINES / 2; k < ENGINES; k++) begin
        if (hammer_answers_after_wake[k] == 0) begin
          fail($sformatf("engine %0d gave no register data after the wake-up", k));
        end
      end
    end
  endtask

  // The upper engines' nodes answer at once with error while VDD_SW is off.
  task automatic check_upper_nodes_off();
    logic [31:0] response;
    logic [31:0] value;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      u_ring.exchange(u_ring.header(engine_node(k), 0, REG_PU_COUNT), 32'd0, response, value);
      if (response[HEADER_ERROR] !== 1'b1 || response[HEADER_RETRY] !== 1'b0 || value !== 32'd0) begin
        fail($sformatf("engine %0d read with VDD_SW off gave %08h %08h", k, response, value));
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    real worst;
    real per_pu;
    u_axi.set_timing(4, 4, 0, 100);
    clear_steady_count();
    run_case("workload", ALL, 400000);
    worst = 0.0;
    for (int k = 0; k < ENGINES; k++) begin
      $display("engine %0d: %0d PU words from the first to the last acceptance in %0d cycles", k,
               u_syntax.pu_words[k], u_syntax.last_pu_cycle[k] - u_syntax.first_pu_cycle[k]);
      if (steady_pu_words[k] < 256) begin
        fail($sformatf("engine %0d took %0d PU words after its first record", k, steady_pu_words[k]));
      end else begin
        per_pu = real'(steady_last_cycle[k] - steady_first_cycle[k]) / real'(steady_pu_words[k] - 1);
        $display("engine %0d: %0d PU words after its first record in %0d cycles, %0.3f cycles per PU", k,
                 steady_pu_words[k], steady_last_cycle[k] - steady_first_cycle[k], per_pu);
        if (per_pu > worst) begin
          worst = per_pu;
        end
      end
    end
    if (worst > 0.0) begin
      $display("FIGURE cycles_per_pu %0.3f", worst);
      $display("FIGURE mpu_per_s %0.1f", real'(ENGINES) * 1000.0 / (worst * period_ns));
    end
  endtask

  task automatic test_random_case(string name);
    u_syntax.set_gaps(30);
    u_records.ready_random(70);
    u_axi.set_timing(2, 60, 1, 70);
    run_case(name, ALL, 400000);
  endtask

  // No syntax gaps, rec_ready high and reads answered within a few cycles, so the words of
  // a case arrive as fast as the engines take them and its holds set the timing.
  task automatic test_steady_case(string name);
    u_syntax.set_gaps(0);
    u_axi.set_timing(2, 6, 1, 100);
    run_case(name, ALL, 400000);
  endtask

  // Long record stalls fill the record buffers, and beats of one burst are not interleaved
  // with other IDs.
  task automatic test_stalls(string name);
    u_records.ready_stalls();
    u_axi.set_timing(1, 80, 0, 30);
    run_case(name, ALL, 4000000);
  endtask

  // Engine 0 is held back, so engine 1 waits for the hand-over of row 0. Before that the
  // rail goes off and on with the engines idle, so the upper engine joins row mode after a
  // wake-up.
  task automatic test_row(string name);
    logic [31:0] response;
    logic [31:0] value;
    u_syntax.set_gaps(10);
    u_records.ready_random(90);
    u_axi.set_timing(2, 30, 1, 90);
    power_off();
    check_upper_nodes_off();
    power_on();
    note($sformatf("case %s with engine 0 held", name));
    snapshot_status(ALL);
    u_syntax.hold_after(0, 0);
    start_case(name, ALL);
    repeat (3000) @(posedge clk);
    if (u_syntax.pending(1) > 0) begin
      u_ring.read(engine_node(1), REG_STATUS, value, response);
      if (value[3:1] !== 3'b111) begin
        fail($sformatf("engine 1 STATUS %08h while waiting for row 0, expected bits 3 to 1 set", value));
      end
    end else begin
      fail($sformatf("%s gives engine 1 no words", name));
    end
    u_syntax.release_engine(0);
    wait_case(name, ALL, 400000);
    check_status(name, ALL);
  endtask

  task automatic test_power();
    longint unsigned start;
    bit continued;
    u_axi.set_timing(2, 20, 1, 100);

    // Upper streams end first, then the lower engines decode through the off sequence
    note("power_before on the upper engines");
    snapshot_status(ALL);
    for (int k = 0; k < ENGINES / 2; k++) begin
      u_syntax.hold_after(k, 0);
    end
    start_case("power_before", ALL);
    wait_case("power_before", UPPER, 400000);
    for (int k = 0; k < ENGINES / 2; k++) begin
      u_syntax.release_engine(k);
    end
    check_status("power_before", UPPER);
    note("off sequence");
    start_hammer();
    power_off();
    stop_hammer(0);
    check_upper_nodes_off();

    // A new stream waits at the upper ports while they are off
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      int count;
      u_syntax.load(k, case_file("power_after", $sformatf("syn%0d.hex", k)), count);
      if (count < 0) begin
        abort("missing case file in power_after");
      end
    end
    note("power_before on the lower engines");
    wait_case("power_before", LOWER, 400000);
    check_status("power_before", LOWER);

    // Wake-up, then power_after everywhere. The lower engines were not reset, and when the
    // case's serial numbers go on from power_before, so do its counters and ERROR bits.
    continued = continues_serials("power_after", 0);
    if (continued) begin
      status_from_reset(LOWER);
    end else begin
      snapshot_status(LOWER);
    end
    for (int k = 0; k < ENGINES; k++) begin
      int count;
      if (k == 0) begin
        u_axi.load("tests/cases/power_after", count);
        if (count < 0) begin
          abort("missing case file in power_after");
        end
      end
      if (k < ENGINES / 2) begin
        u_syntax.load(k, case_file("power_after", $sformatf("syn%0d.hex", k)), count);
      end
      u_records.load(k, case_file("power_after", $sformatf("rec%0d.hex", k)), count,
                     continued && k < ENGINES / 2);
      if (count < 0) begin
        abort("missing case file in power_after");
      end
    end
    note("on sequence");
    start_hammer();
    power_on();
    stop_hammer(1);
    note("power_after");
    wait_case("power_after", ALL, 400000);
    check_status("power_after", ALL);

    // rst_n while VDD_SW is off and the request high
    note("rst_n with VDD_SW off");
    start_hammer();
    power_off();
    stop_hammer(0);
    // The acknowledge is not valid until 8 cycles after rst_n rises
    core_reset(CORE_RESET_CYCLES, "", 0);
    start = cycle;
    repeat (8) @(negedge clk);
    while (pwr_sw_off_ack !== 1'b1 && cycle - start < 100) begin
      @(negedge clk);
    end
    if (cycle - start > 16) begin
      fail($sformatf("pwr_sw_off_ack rose %0d cycles after rst_n with the request high, not by 16",
                     cycle - start));
    end
    repeat (64) begin
      @(negedge clk);
      if (pwr_sw_off_ack !== 1'b1) begin
        fail("pwr_sw_off_ack fell after rst_n with the request high");
      end
    end
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_OFF, 32'h1f, "POWER after rst_n with VDD_SW off");
    check_upper_nodes_off();
    status_from_reset(LOWER);
    start_case("resets", LOWER);
    wait_case("resets", LOWER, 400000);
    check_status("resets", LOWER);
    start_hammer();
    power_on();
    stop_hammer(1);

    // rst_n with the request low: the on sequence runs by itself
    note("rst_n with the request low");
    core_reset(CORE_RESET_CYCLES, "", 0);
    repeat (8) @(negedge clk);
    repeat (64) begin
      @(negedge clk);
      if (pwr_sw_off_ack !== 1'b0) begin
        fail("pwr_sw_off_ack high after rst_n with the request low");
      end
    end
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_RUNNING, 32'h1f, "POWER after rst_n with the request low");
    status_from_reset(ALL);
    start_case("resets", ALL);
    wait_case("resets", ALL, 400000);
    check_status("resets", ALL);
  endtask

  // Waits until records flow, reads are open and a read request is waiting, so a reset
  // lands with rec_valid and axi_arvalid high.
  task automatic wait_mid_traffic(string name);
    longint unsigned start;
    longint unsigned first;
    start = cycle;
    first = u_records.records_received;
    while (!(u_records.records_received > first && u_axi.outstanding > 0 && rec_valid === 1'b1 &&
             axi_arvalid === 1'b1 && syn_ready !== '0) && cycle - start < 20000) begin
      @(posedge clk);
    end
    if (cycle - start >= 20000) begin
      abort($sformatf("%s: no point with records flowing and reads open", name));
    end
    note($sformatf("%s: %0d records, %0d reads open", name, u_records.records_received - first,
                   u_axi.outstanding));
  endtask

  task automatic test_resets();
    logic [31:0] response;
    logic [31:0] value;
    logic [31:0] response_data;
    logic [31:0] original;
    logic [31:0] written;
    int tries;
    bit ok;
    int delay_core;
    int delay_ring;
    u_syntax.set_gaps(0);
    u_records.ready_random(80);
    u_axi.set_timing(40, 160, 1, 50);

    // rst_n alone, with a read of PU_COUNT that reaches the core during the reset
    note("rst_n alone");
    start_case("hevc_mix", ALL);
    wait_mid_traffic("rst_n alone");
    u_ring.expect_write(engine_node(1), REG_PU_COUNT, 32'h7000_0000, "PU_COUNT");
    wait_mid_traffic("rst_n alone");
    u_ring.lock();
    u_ring.send(u_ring.header(engine_node(1), 0, REG_PU_COUNT), 32'd0);
    core_reset_later(0, CORE_RESET_CYCLES, "resets", ALL);
    u_ring.receive(response, value, ok);
    u_ring.unlock();
    u_ring.access(engine_node(1), 0, REG_PU_COUNT, 32'd0, response, value, tries);
    wait (!core_reset_busy);
    if (response[HEADER_ERROR] !== 1'b0 || value >= 32'h0000_1000) begin
      fail($sformatf("PU_COUNT read across rst_n gave %08h %08h, not the reset value", response, value));
    end
    status_from_reset(ALL);
    wait_case("resets", ALL, 400000);
    check_status("resets", ALL);

    // ring_rst_n alone, with a core-side access open
    note("ring_rst_n alone");
    snapshot_status(ALL);
    u_ring.expect_write(BLOCK_NODE, REG_SCRATCH, 32'h5a5a_1234, "SCRATCH");
    start_case("resets", ALL);
    wait_mid_traffic("ring_rst_n alone");
    u_ring.exchange(u_ring.header(engine_node(0), 0, REG_PU_COUNT), 32'd0, response, value);
    if (response[HEADER_RETRY] !== 1'b1) begin
      fail($sformatf("first read of a core-side register answered %08h without retry", response));
    end
    ring_reset(RING_RESET_CYCLES);
    u_ring.expect_read(BLOCK_NODE, REG_SCRATCH, 32'd0, 32'hffff_ffff, "SCRATCH after ring_rst_n");
    u_ring.read(engine_node(0), REG_STATUS, value, response);
    if (response[HEADER_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS read after ring_rst_n gave %08h", response));
    end
    wait_case("resets", ALL, 400000);
    check_status("resets", ALL);

    // Both resets from a random point of the traffic
    note("both resets");
    start_case("hevc_mix", ALL);
    repeat (random_range(50, 20000)) @(posedge clk);
    delay_core = random_range(0, 12);
    delay_ring = random_range(0, 12);
    fork
      begin
        repeat (delay_core) @(posedge clk);
        core_reset(CORE_RESET_CYCLES + random_range(0, 4), "resets", ALL);
      end
      begin
        repeat (delay_ring) @(posedge clk);
        ring_reset(RING_RESET_CYCLES + random_range(0, 2));
      end
    join
    status_from_reset(ALL);
    wait_case("resets", ALL, 400000);
    check_status("resets", ALL);

    // rst_n in each clk cycle of a write of PU_COUNT. Carried out after the reset, or done
    // before it and then cleared.
    note("rst_n across a register write");
    for (int offset = 0; offset < 48; offset++) begin
      original = 32'h0bad_0000 + offset;
      written = 32'h5eed_0000 + offset;
      u_ring.expect_write(engine_node(1), REG_PU_COUNT, original, "PU_COUNT");
      u_ring.lock();
      @(negedge ring_clk);
      u_ring.send(u_ring.header(engine_node(1), 1, REG_PU_COUNT), written);
      @(posedge ring_clk);
      core_reset_later(offset, CORE_RESET_CYCLES, "", 0);
      u_ring.receive(response, response_data, ok);
      u_ring.unlock();
      u_ring.access(engine_node(1), 1, REG_PU_COUNT, written, response, response_data, tries);
      wait (!core_reset_busy);
      repeat (40) @(posedge clk);
      u_ring.read(engine_node(1), REG_PU_COUNT, value, response);
      if (value !== written && value !== 32'd0) begin
        fail($sformatf("rst_n %0d cycles into a PU_COUNT write left %08h", offset, value));
      end
      snapshot_status(ALL);
      start_case("resets", ALL);
      wait_case("resets", ALL, 400000);
      check_status("resets", ALL);
    end

    // ring_rst_n in each ring cycle of the same write. The write is done or not at all.
    note("ring_rst_n across a register write");
    for (int offset = 0; offset < 12; offset++) begin
      original = 32'h0bad_1000 + offset;
      written = 32'h5eed_1000 + offset;
      u_ring.expect_write(engine_node(1), REG_PU_COUNT, original, "PU_COUNT");
      u_ring.lock();
      @(negedge ring_clk);
      u_ring.send(u_ring.header(engine_node(1), 1, REG_PU_COUNT), written);
      repeat (offset + 1) @(posedge ring_clk);
      ring_reset_locked(RING_RESET_CYCLES);
      u_ring.read(engine_node(1), REG_PU_COUNT, value, response);
      if (response[HEADER_ERROR] !== 1'b0 || (value !== written && value !== original)) begin
        fail($sformatf("ring_rst_n %0d ring cycles into a PU_COUNT write left %08h %08h", offset,
                       response, value));
      end
      snapshot_status(ALL);
      start_case("resets", ALL);
      wait_case("resets", ALL, 400000);
      check_status("resets", ALL);
    end
  endtask

  task automatic test_ring();
    logic [31:0] response;
    logic [31:0] value;
    logic [31:0] written;
    longint unsigned started;
    longint unsigned finished;
    int tries;
    int discard_words;
    int count;

    // Block node, ring-side registers answer at once
    u_ring.exchange(u_ring.header(BLOCK_NODE, 0, REG_ID), 32'd0, response, value);
    if ((response & 32'hff80_00ff) !== 32'h8000_0000 || value !== BLOCK_ID) begin
      fail($sformatf("ID read gave %08h %08h", response, value));
    end
    u_ring.exchange(u_ring.header(BLOCK_NODE, 0, REG_SCRATCH), 32'd0, response, value);
    if (response[HEADER_RETRY] !== 1'b0 || response[HEADER_ERROR] !== 1'b0 || value !== 32'd0) begin
      fail($sformatf("SCRATCH reset read gave %08h %08h", response, value));
    end
    foreach (written_values[i]) begin
      u_ring.exchange(u_ring.header(BLOCK_NODE, 1, REG_SCRATCH), written_values[i], response, value);
      if (response[HEADER_RETRY] !== 1'b0 || response[HEADER_ERROR] !== 1'b0) begin
        fail($sformatf("SCRATCH write answered %08h", response));
      end
      u_ring.expect_read(BLOCK_NODE, REG_SCRATCH, written_values[i], 32'hffff_ffff, "SCRATCH");
    end

    // Block node, core-side registers: retry, then the result
    u_ring.access(BLOCK_NODE, 0, REG_POWER, 32'd0, response, value, tries);
    if (tries < 2 || (value & 32'h1f) !== POWER_RUNNING) begin
      fail($sformatf("POWER read gave %08h after %0d tries", value, tries));
    end
    u_ring.expect_read(BLOCK_NODE, REG_FETCH_ERROR, 32'd0, 32'hffff_ffff, "FETCH_ERROR after reset");

    // Writes to read-only registers are ignored without error
    u_ring.expect_write(BLOCK_NODE, REG_ID, 32'h0, "ID");
    u_ring.expect_read(BLOCK_NODE, REG_ID, BLOCK_ID, 32'hffff_ffff, "ID after a write");
    u_ring.expect_write(BLOCK_NODE, REG_POWER, 32'h1f, "POWER");
    u_ring.expect_read(BLOCK_NODE, REG_POWER, POWER_RUNNING, 32'h1f, "POWER after a write");
    for (int k = 0; k < ENGINES; k++) begin
      u_ring.expect_write(engine_node(k), REG_STATUS, 32'hffff_fffe, "STATUS");
      u_ring.expect_write(engine_node(k), REG_DISCARDS, 32'hffff, "DISCARDS");
    end

    // Unknown addresses
    for (int node = 0; node <= ENGINES; node++) begin
      foreach (unknown_addresses[i]) begin
        u_ring.access(node, 0, unknown_addresses[i], 32'd0, response, value, tries);
        if (response[HEADER_ERROR] !== 1'b1 || value !== 32'd0) begin
          fail($sformatf("node %0d read of address %02h gave %08h %08h", node, unknown_addresses[i],
                         response, value));
        end
        u_ring.access(node, 1, unknown_addresses[i], 32'hffff_ffff, response, value, tries);
        if (response[HEADER_ERROR] !== 1'b1) begin
          fail($sformatf("node %0d write of address %02h answered %08h", node, unknown_addresses[i],
                         response));
        end
      end
    end
    u_ring.expect_read(BLOCK_NODE, REG_SCRATCH, written_values[3], 32'hffff_ffff,
                       "SCRATCH after writes elsewhere");

    // Engine nodes at reset, and PU_COUNT loads
    for (int k = 0; k < ENGINES; k++) begin
      u_ring.expect_read(engine_node(k), REG_STATUS, 32'h1, 32'hffff_ffff, $sformatf("engine %0d STATUS", k));
      u_ring.expect_read(engine_node(k), REG_ERROR, 32'h0, 32'hffff_ffff, $sformatf("engine %0d ERROR", k));
      u_ring.expect_read(engine_node(k), REG_DISCARDS, 32'h0, 32'hffff_ffff, $sformatf("engine %0d DISCARDS", k));
      u_ring.expect_read(engine_node(k), REG_PU_COUNT, 32'h0, 32'hffff_ffff, $sformatf("engine %0d PU_COUNT", k));
      u_ring.expect_write(engine_node(k), REG_PU_COUNT, 32'h89ab_cdef ^ k, "PU_COUNT");
      u_ring.expect_read(engine_node(k), REG_PU_COUNT, 32'h89ab_cdef ^ k, 32'hffff_ffff,
                         $sformatf("engine %0d PU_COUNT written", k));
      u_ring.expect_write(engine_node(k), REG_PU_COUNT, 32'h0, "PU_COUNT");
    end

    // A different request while an access is open, then while its result is unclaimed
    u_ring.exchange(u_ring.header(engine_node(1), 0, REG_STATUS), 32'd0, response, value);
    if (response[HEADER_RETRY] !== 1'b1 || response[HEADER_BUSY] !== 1'b0) begin
      fail($sformatf("first STATUS read answered %08h, expected retry", response));
    end
    u_ring.exchange(u_ring.header(engine_node(1), 0, REG_ERROR), 32'd0, response, value);
    if (response[HEADER_RETRY] !== 1'b1 || response[HEADER_BUSY] !== 1'b1) begin
      fail($sformatf("ERROR read during an open STATUS read answered %08h, expected retry and busy", response));
    end
    repeat (60) @(posedge ring_clk);
    u_ring.exchange(u_ring.header(engine_node(1), 1, REG_PU_COUNT), 32'h1, response, value);
    if (response[HEADER_RETRY] !== 1'b1 || response[HEADER_BUSY] !== 1'b1) begin
      fail($sformatf("write during an unclaimed STATUS read answered %08h, expected retry and busy", response));
    end
    u_ring.exchange(u_ring.header(engine_node(1), 0, REG_STATUS), 32'd0, response, value);
    if (response[HEADER_RETRY] !== 1'b0 || response[HEADER_ERROR] !== 1'b0 || value !== 32'h1) begin
      fail($sformatf("repeat of the unclaimed STATUS read gave %08h %08h", response, value));
    end
    u_ring.expect_read(engine_node(1), REG_PU_COUNT, 32'h0, 32'hffff_ffff, "PU_COUNT after a busy write");

    // A write with other data is a different request
    u_ring.exchange(u_ring.header(engine_node(0), 1, REG_PU_COUNT), 32'h11, response, value);
    u_ring.exchange(u_ring.header(engine_node(0), 1, REG_PU_COUNT), 32'h22, response, value);
    if (response[HEADER_RETRY] !== 1'b1 || response[HEADER_BUSY] !== 1'b1) begin
      fail($sformatf("write with other data during an open write answered %08h", response));
    end
    u_ring.expect_write(engine_node(0), REG_PU_COUNT, 32'h11, "PU_COUNT");
    u_ring.expect_read(engine_node(0), REG_PU_COUNT, 32'h11, 32'hffff_ffff, "PU_COUNT after busy");
    u_ring.expect_write(engine_node(0), REG_PU_COUNT, 32'h0, "PU_COUNT");

    // Packets to every node back to back, and one to a node that does not exist
    begin
      logic [31:0] headers [$];
      logic [31:0] answers [$];
      logic [31:0] data_words [$];
      bit pending;
      bit ok;
      headers.push_back(u_ring.header(BLOCK_NODE, 0, REG_ID));
      for (int k = 0; k < ENGINES; k++) begin
        headers.push_back(u_ring.header(engine_node(k), 0, REG_STATUS));
      end
      headers.push_back(u_ring.header(9, 1, 8'h42));
      tries = 0;
      do begin
        u_ring.lock();
        foreach (headers[i]) begin
          u_ring.send(headers[i], 32'hc0de_0000 + i);
        end
        answers.delete();
        data_words.delete();
        foreach (headers[i]) begin
          u_ring.receive(response, value, ok);
          if (!ok) begin
            fail("back-to-back packet lost");
          end
          answers.push_back(response);
          data_words.push_back(value);
        end
        u_ring.unlock();
        tries++;
        pending = 0;
        if (answers[0][HEADER_RETRY] !== 1'b0 || data_words[0] !== BLOCK_ID) begin
          fail($sformatf("ID in a back-to-back train gave %08h %08h", answers[0], data_words[0]));
        end
        for (int k = 1; k <= ENGINES; k++) begin
          if (answers[k][HEADER_RESPONSE] !== 1'b1 || answers[k][27:24] !== 4'(k)) begin
            fail($sformatf("node %0d answered %08h in a back-to-back train", k, answers[k]));
          end else if (answers[k][HEADER_RETRY] === 1'b1) begin
            pending = 1;
          end else if (data_words[k] !== 32'h1) begin
            fail($sformatf("node %0d STATUS %08h in a back-to-back train", k, data_words[k]));
          end
        end
        if (answers[ENGINES + 1] !== headers[ENGINES + 1] || data_words[ENGINES + 1] !== 32'hc0de_0000 + ENGINES + 1) begin
          fail($sformatf("packet to node 9 came back as %08h %08h", answers[ENGINES + 1], data_words[ENGINES + 1]));
        end
      end while (pending && tries < 50);
      if (pending) begin
        fail("back-to-back reads still retried after 50 trains");
      end
    end

    // ERROR is set by discards in every cycle while a write of one clears it
    discard_words = 3000;
    for (int i = 0; i < discard_words; i++) begin
      u_syntax.push(1, {TYPE_CTU, 61'(i)});
    end
    repeat (200) @(posedge clk);
    u_ring.expect_write(engine_node(1), REG_ERROR, 32'h1, "ERROR");
    u_ring.expect_read(engine_node(1), REG_ERROR, 32'h1, 32'hffff_ffff, "ERROR cleared while discards go on");
    while (u_syntax.pending(1) > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    u_ring.expect_read(engine_node(1), REG_DISCARDS, discard_words, 32'hffff_ffff, "DISCARDS");
    u_ring.expect_write(engine_node(1), REG_ERROR, 32'h1, "ERROR");
    u_ring.expect_read(engine_node(1), REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR cleared");

    // STATUS inside a picture: words up to the first CTU only
    u_axi.set_timing(4, 12, 1, 100);
    u_axi.load("tests/cases/resets", count);
    if (count < 0) begin
      abort("missing case file in resets");
    end
    u_syntax.load(1, case_file("resets", "syn1.hex"), count);
    u_records.load(1, case_file("resets", "rec1.hex"), count);
    if (count < 0) begin
      abort("missing case file in resets");
    end
    begin
      int header_words = 0;
      logic [63:0] word;
      for (int i = 0; i < u_syntax.pending(1); i++) begin
        word = u_syntax.word_at(1, i);
        if (word[63:61] == TYPE_CTU) begin
          break;
        end
        header_words++;
      end
      u_syntax.hold_after(1, header_words);
      repeat (200) @(posedge clk);
      if (header_words > 0 && u_syntax.pending(1) > 0) begin
        u_ring.expect_read(engine_node(1), REG_STATUS, 32'h2, 32'h2, "engine 1 STATUS inside a picture");
      end
      u_syntax.release_engine(1);
    end

    // PU_COUNT writes while PU records are counted. A read after the write lies between the
    // written value and that value plus the records that left since the write started.
    u_syntax.load(0, case_file("resets", "syn0.hex"), count);
    u_records.load(0, case_file("resets", "rec0.hex"), count);
    if (count < 0) begin
      abort("missing case file in resets");
    end
    for (int i = 0; i < 8 && u_records.pending(0) > 8; i++) begin
      written = 32'h4000_0000 + 32'h0100_0000 * i;
      started = u_records.pu_received[0];
      u_ring.expect_write(engine_node(0), REG_PU_COUNT, written, "PU_COUNT");
      u_ring.read(engine_node(0), REG_PU_COUNT, value, response);
      finished = u_records.pu_received[0];
      if (value < written || value > written + 32'(finished - started) + 4) begin
        fail($sformatf("PU_COUNT %08h after a write of %08h with %0d records since", value, written,
                       finished - started));
      end
      repeat (random_range(1, 40)) @(posedge clk);
    end
    wait_case("resets", ALL, 400000);
    finished = u_records.pu_received[0];
    u_ring.read(engine_node(0), REG_PU_COUNT, value, response);
    if (value < written || value > written + 32'(finished - started) + 4) begin
      fail($sformatf("final PU_COUNT %08h after a write of %08h", value, written));
    end

    // DISCARDS saturates
    for (int i = 0; i < 66000; i++) begin
      u_syntax.push(1, {TYPE_CTU, 61'(i)});
    end
    while (u_syntax.pending(1) > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    u_ring.expect_read(engine_node(1), REG_DISCARDS, 32'hffff, 32'hffff_ffff, "DISCARDS saturated");
    u_ring.expect_read(engine_node(1), REG_ERROR, 32'h1, 32'hffff_ffff, "ERROR after discards");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] response;
    u_records.ready_stalls();
    u_axi.set_timing(200, 900, 1, 60);
    run_case("axi", ALL, 4000000);
    u_ring.read(BLOCK_NODE, REG_FETCH_ERROR, value, response);
    if (u_axi.error_beats == 0) begin
      fail("the axi case gave no error response");
    end else if (value[0] !== 1'b1 || value[7:4] !== 4'(u_axi.last_error_id)) begin
      fail($sformatf("FETCH_ERROR %08h, expected bit 0 and rid %0d", value, u_axi.last_error_id));
    end
    u_ring.expect_write(BLOCK_NODE, REG_FETCH_ERROR, 32'h1, "FETCH_ERROR");
    u_ring.expect_read(BLOCK_NODE, REG_FETCH_ERROR, 32'h0, 32'h1, "FETCH_ERROR cleared");
  endtask

  // FIRST WORDS AFTER A RESET OR A WAKE-UP
  longint unsigned first_taken [ENGINES];        // cycle of the engine's first word since the mark, 0 before
  longint unsigned ready_seen [ENGINES];         // first cycle with syn_ready high since the mark, 0 before

  task automatic mark_first_words();
    for (int k = 0; k < ENGINES; k++) begin
      first_taken[k] = 0;
      ready_seen[k] = 0;
    end
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (ready_seen[k] == 0 && syn_ready[k] === 1'b1) begin
        ready_seen[k] = cycle;
      end
      if (first_taken[k] == 0 && syn_valid[k] === 1'b1 && syn_ready[k] === 1'b1) begin
        first_taken[k] = cycle;
      end
    end
  end

  task automatic wait_first_words(int mask);
    longint unsigned start;
    bit waiting;
    start = cycle;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int k = 0; k < ENGINES; k++) begin
        if (mask[k] && first_taken[k] == 0) begin
          waiting = 1;
        end
      end
    end while (waiting && cycle - start < 2000);
  endtask

  // The case is loaded during rst_n, so every engine takes its first word in the first
  // cycle of its syn_ready, the lower engines while the switchable reset still holds the
  // upper ones.
  task automatic test_from_reset(string name);
    longint unsigned released;
    u_syntax.set_gaps(0);
    u_axi.set_timing(2, 6, 1, 100);
    note($sformatf("case %s from rst_n", name));
    core_reset(CORE_RESET_CYCLES, name, ALL);
    released = cycle;
    mark_first_words();
    status_from_reset(ALL);
    wait_first_words(ALL);
    for (int k = 0; k < ENGINES; k++) begin
      note($sformatf("engine %0d: syn_ready %0d cycles and first word %0d cycles after rst_n", k,
                     ready_seen[k] - released, first_taken[k] - released));
    end
    for (int k = 0; k < ENGINES / 2; k++) begin
      for (int upper = ENGINES / 2; upper < ENGINES; upper++) begin
        if (first_taken[k] == 0 || first_taken[k] >= ready_seen[upper]) begin
          fail($sformatf("engine %0d took its first word in cycle %0d, not before engine %0d's syn_ready rose in %0d",
                         k, first_taken[k], upper, ready_seen[upper]));
        end
      end
    end
    wait_case(name, ALL, 400000);
    check_status(name, ALL);
  endtask

  // The lower engines are offered the case as soon as the off request falls and the upper
  // engines once the acknowledge has fallen, as the On sequence allows.
  task automatic test_from_wake(string name);
    longint unsigned request_fell;
    longint unsigned ack_fell;
    u_syntax.set_gaps(0);
    u_axi.set_timing(2, 6, 1, 100);
    snapshot_status(LOWER);
    power_off();
    check_upper_nodes_off();
    note($sformatf("case %s from a wake-up", name));
    fork
      power_on();
      begin
        wait (pwr_sw_off_req === 1'b0);
        request_fell = cycle;
        mark_first_words();
        load_memory(name);
        start_engines(name, LOWER);
        wait (pwr_sw_off_ack === 1'b0);
        ack_fell = cycle;
        start_engines(name, UPPER);
      end
    join
    wait_first_words(ALL);
    for (int k = 0; k < ENGINES; k++) begin
      note($sformatf("engine %0d: first word %0d cycles after the request fell, acknowledge after %0d", k,
                     first_taken[k] - request_fell, ack_fell - request_fell));
      if (k < ENGINES / 2 && (first_taken[k] == 0 || first_taken[k] >= ack_fell)) begin
        fail($sformatf("engine %0d took its first word in cycle %0d, not before the acknowledge fell in %0d",
                       k, first_taken[k], ack_fell));
      end
    end
    wait_case(name, ALL, 400000);
    check_status(name, ALL);
  endtask

  // POWER-OFFS INSIDE A CASE
  // The off request rises in the cycle in which a given word is taken, as the chip's
  // controller would raise it at once, and the words that must not meet the off rail
  // wait for the acknowledge. No register is read inside the sequence, because a ring
  // access would stretch the off time that the case sets.
  typedef struct {
    int              engine;
    longint unsigned index;
    int unsigned     cycles;
    int              source;
    longint unsigned records;
  } power_off_t;

  // A request that waits for records rises only once engine source has delivered them and
  // the given cycles have passed, so it need not rise with its word.
  typedef struct {
    int              number;
    int              source;
    longint unsigned records;
    int unsigned     cycles;
    longint unsigned met;                          // cycle in which the records were complete, 0 before
  } off_wait_t;

  localparam longint unsigned RAIL_LIMIT = 40000;  // cycles to wait for a word or a record of a rail case

  bit              rail_case = 0;
  power_off_t      case_offs [$];
  off_wait_t       case_off_waits [$];
  longint unsigned case_words [ENGINES];
  longint unsigned case_records [ENGINES];
  longint unsigned words_before_wake [ENGINES];    // words of an upper engine ahead of its first rail hold
  longint unsigned records_ahead_of_wake [ENGINES];
  longint unsigned records_ahead_of_off [$];

  // A PIC word over all engines must not be sent between the off request and the fall of
  // the acknowledge, so a case that sends one there is itself wrong.
  always @(posedge clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      if (rail_case && (pwr_sw_off_req === 1'b1 || pwr_sw_off_ack === 1'b1) && syn_valid[k] === 1'b1 &&
          syn_ready[k] === 1'b1 && syn_data[64*k+61 +: 3] == 3'd1 && syn_data[64*k+4 +: 2] == 2'b10) begin
        fail($sformatf("engine %0d took a PIC word over all engines with VDD_SW off", k));
      end
    end
  end

  function automatic bit has_case_file(string name, string file);
    int fd;
    fd = $fopen(case_file(name, file), "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic longint unsigned delivered(int engine);
    return case_records[engine] - longint'(u_records.pending(engine));
  endfunction

  function automatic longint unsigned taken(int engine);
    return case_words[engine] - longint'(u_syntax.pending(engine));
  endfunction

  // One record for each PU and END word, as in every case without malformed words.
  // Called before the engine takes a word of the case.
  function automatic longint unsigned records_ahead(int engine, longint unsigned index);
    longint unsigned count;
    logic [63:0] word;
    count = 0;
    for (longint unsigned i = 0; i < index; i++) begin
      word = u_syntax.word_at(engine, int'(i));
      if (word[63:61] == 3'd5 || word[63:61] == 3'd7) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic load_offs(string name);
    int fd;
    int items;
    power_off_t entry;
    string line;
    case_offs.delete();
    fd = $fopen(case_file(name, "off.hex"), "r");
    if (fd == 0) begin
      abort($sformatf("missing case file %s", case_file(name, "off.hex")));
    end
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h %h", entry.engine, entry.index, entry.cycles, entry.source, entry.records);
      if (items != 5 || entry.engine < 0 || entry.engine >= ENGINES || entry.source < 0 ||
          entry.source >= ENGINES || entry.index >= case_words[entry.engine]) begin
        abort($sformatf("unreadable line in %s: %s", case_file(name, "off.hex"), line));
      end
      case_offs.push_back(entry);
    end
    $fclose(fd);
    if (case_offs.size() == 0) begin
      abort($sformatf("%s holds no power-off", case_file(name, "off.hex")));
    end
  endtask

  task automatic load_off_waits(string name);
    int fd;
    int items;
    off_wait_t entry;
    string line;
    case_off_waits.delete();
    fd = $fopen(case_file(name, "off_wait.hex"), "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h", entry.number, entry.source, entry.records, entry.cycles);
      if (items != 4 || entry.number < 0 || entry.number >= case_offs.size() || entry.source < 0 ||
          entry.source >= ENGINES || entry.records > case_records[entry.source]) begin
        abort($sformatf("unreadable line in %s: %s", case_file(name, "off_wait.hex"), line));
      end
      entry.met = 0;
      case_off_waits.push_back(entry);
    end
    $fclose(fd);
  endtask

  function automatic bit off_waits_met(int number);
    bit met;
    met = 1;
    foreach (case_off_waits[i]) begin
      if (case_off_waits[i].number != number) begin
        continue;
      end
      if (case_off_waits[i].met == 0 && delivered(case_off_waits[i].source) >= case_off_waits[i].records) begin
        case_off_waits[i].met = cycle;
      end
      if (case_off_waits[i].met == 0 || cycle < case_off_waits[i].met + case_off_waits[i].cycles) begin
        met = 0;
      end
    end
    return met;
  endfunction

  // Event 2n is the rise of the acknowledge of power-off n, event 2n + 1 its fall.
  task automatic load_rail_holds(string name);
    int fd;
    int items;
    int engine;
    longint unsigned index;
    int number;
    int level;
    string line;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      words_before_wake[k] = case_words[k];
    end
    fd = $fopen(case_file(name, "rail.hex"), "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h", engine, index, number, level);
      if (items != 4 || engine < 0 || engine >= ENGINES || number < 0 || number >= case_offs.size() ||
          level < 0 || level > 1 || index >= case_words[engine]) begin
        abort($sformatf("unreadable line in %s: %s", case_file(name, "rail.hex"), line));
      end
      u_syntax.hold_until_event(engine, index, 2 * number + 1 - level);
      if (engine >= ENGINES / 2 && index < words_before_wake[engine]) begin
        words_before_wake[engine] = index;
      end
    end
    $fclose(fd);
  endtask

  task automatic rail_stall(string what);
    for (int k = 0; k < ENGINES; k++) begin
      note($sformatf("engine %0d: %0d words and %0d records left", k, u_syntax.pending(k), u_records.pending(k)));
    end
    fail(what);
    finish_run();
  endtask

  // The request rises in the cycle after the edge that takes the word, or at once where the
  // word went in before, which then repeats the power-off directly after the last one. Where
  // the power-off also waits for records, it rises once they have left, and the check on the
  // engine that took the word is left out unless the request still rises with the word.
  task automatic power_off_in_case(int number);
    power_off_t entry;
    longint unsigned start;
    longint unsigned rose;
    longint unsigned ahead;
    bit at_word;
    entry = case_offs[number];
    ahead = records_ahead_of_off[number];
    at_word = 0;
    start = cycle;
    forever begin
      @(negedge clk);
      if (taken(entry.engine) > entry.index) begin
        break;
      end
      if (taken(entry.engine) == entry.index && syn_valid[entry.engine] === 1'b1 && syn_ready[entry.engine] === 1'b1) begin
        at_word = 1;
        break;
      end
      if (cycle - start > RAIL_LIMIT) begin
        rail_stall($sformatf("engine %0d did not take word %0d for power-off %0d", entry.engine, entry.index, number));
      end
    end
    while (!off_waits_met(number)) begin
      at_word = 0;
      @(negedge clk);
      if (cycle - start > RAIL_LIMIT) begin
        rail_stall($sformatf("records for power-off %0d did not leave", number));
      end
    end
    set_request(1'b1);
    start = cycle;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      if (taken(k) != words_before_wake[k] || delivered(k) != records_ahead_of_wake[k]) begin
        abort($sformatf("off request %0d with engine %0d not ended: %0d of %0d words taken, %0d of %0d records left the block",
                        number, k, taken(k), words_before_wake[k], delivered(k), records_ahead_of_wake[k]));
      end
    end
    do begin
      @(negedge clk);
      if (cycle - start >= 4 && syn_ready[ENGINES-1:ENGINES/2] !== '0) begin
        fail($sformatf("syn_ready %b after the off request was synchronized", syn_ready));
      end
    end while (pwr_sw_off_ack !== 1'b1 && cycle - start < 20000);
    if (pwr_sw_off_ack !== 1'b1) begin
      rail_stall($sformatf("pwr_sw_off_ack did not rise within 20000 cycles of off request %0d", number));
    end
    if (cycle - start < 5) begin
      fail($sformatf("pwr_sw_off_ack rose %0d cycles after the request", cycle - start));
    end
    u_syntax.signal_event(2 * number);
    rail_off = 1;
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      u_records.restart_serial(k);
    end
    rose = cycle;
    note($sformatf("power-off %0d: ack %0d cycles after the request, engine %0d with %0d of the %0d records ahead of word %0d",
                   number, cycle - start, entry.engine, delivered(entry.engine), ahead, entry.index));

    // The case needs the engine still in the words ahead of the one that raised the request.
    if (at_word && delivered(entry.engine) >= ahead) begin
      fail($sformatf("engine %0d had delivered the %0d records ahead of word %0d when the acknowledge rose",
                     entry.engine, ahead, entry.index));
    end

    while (cycle - rose < longint'(entry.cycles) || delivered(entry.source) < entry.records) begin
      @(negedge clk);
      if (cycle - rose > RAIL_LIMIT) begin
        rail_stall($sformatf("engine %0d gave %0d of %0d records with VDD_SW off", entry.source,
                             delivered(entry.source), entry.records));
      end
    end
    set_request(1'b0);
    start = cycle;
    do begin
      @(negedge clk);
    end while (pwr_sw_off_ack !== 1'b0 && cycle - start < 1000);
    if (cycle - start < 19 || cycle - start > 32) begin
      fail($sformatf("pwr_sw_off_ack fell %0d cycles after the request, not 19 to 32", cycle - start));
    end
    u_syntax.signal_event(2 * number + 1);
    rail_off = 0;
    status_from_reset(UPPER);
    note($sformatf("power-on %0d: off for %0d cycles, ack fell %0d cycles after the request, engine %0d with %0d of %0d records",
                   number, start - rose, cycle - start, entry.engine, delivered(entry.engine), ahead));
  endtask

  // The case runs with steady traffic and its own power-offs from a start with every engine
  // powered and idle.
  task automatic test_rail_case(string name);
    u_syntax.set_gaps(0);
    u_axi.set_timing(2, 6, 1, 100);
    note($sformatf("case %s with power-offs", name));
    rail_case = 1;
    snapshot_status(ALL);
    start_case(name, ALL);
    for (int k = 0; k < ENGINES; k++) begin
      case_words[k] = longint'(u_syntax.pending(k));
      case_records[k] = longint'(u_records.pending(k));
    end
    load_offs(name);
    load_off_waits(name);
    load_rail_holds(name);
    records_ahead_of_off.delete();
    foreach (case_offs[i]) begin
      records_ahead_of_off.push_back(records_ahead(case_offs[i].engine, case_offs[i].index));
    end
    for (int k = ENGINES / 2; k < ENGINES; k++) begin
      records_ahead_of_wake[k] = records_ahead(k, words_before_wake[k]);
    end
    foreach (case_offs[i]) begin
      power_off_in_case(i);
    end
    wait_case(name, ALL, RAIL_LIMIT);
    check_status(name, ALL);
  endtask

  task automatic test_errors();
    u_syntax.set_gaps(10);
    u_records.ready_random(80);
    u_axi.set_timing(2, 40, 1, 80);
    run_case("errors", ALL, 400000);
  endtask

  // SEQUENCE
  initial begin
    #0;
    u_syntax.set_seed(seed);
    u_records.set_seed(seed);
    u_axi.set_seed(seed);
    $display("test %s seed %0d clk period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns,
             ring_phase_ns);
    initial_reset();
    if (start_point != "" && has_case_file(test_name, "off.hex")) begin
      abort($sformatf("%s has power-offs of its own and plays from no other start point", test_name));
    end
    if (start_point == "reset") begin
      test_from_reset(test_name);
    end else if (start_point == "wake") begin
      test_from_wake(test_name);
    end else if (start_point != "") begin
      abort($sformatf("unknown start point %s", start_point));
    end else begin
      case (test_name)
        "workload": test_workload();
        "row2":     test_row("row2");
        "stalls":   test_stalls("hevc_mix");
        "power":    test_power();
        "resets":   test_resets();
        "ring":     test_ring();
        "axi":      test_axi();
        "errors":   test_errors();
        "col_window_wrap", "pic_drop_fetch", "handover_stale", "drop_run", "drop_run_late_receiver",
        "drop_run_half", "drop_run_long": test_steady_case(test_name);
        default: begin
          if (has_case_file(test_name, "off.hex")) begin
            test_rail_case(test_name);
          end else begin
            test_random_case(test_name);
          end
        end
      endcase
    end
    repeat (100) @(posedge clk);
    finish_run();
  end

endmodule
