`timescale 1ns/1ps

module power_down_tb;

  localparam int  ENGINES = 4;
  localparam int  HALF = ENGINES / 2;           // engines HALF and up are on VDD_SW
  localparam real CLK_PERIOD = 0.833;
  localparam real RING_PERIOD = 5.0;
  localparam int  OFF_CYCLES = 600;             // clk cycles with the rail off
  localparam int  TIMEOUT_CYCLES = 40000;

  logic                  clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [ENGINES-1:0]    syn_valid = '0;
  wire  [ENGINES-1:0]    syn_ready;
  logic [64*ENGINES-1:0] syn_data = '0;
  wire                   rec_valid;
  logic                  rec_ready = 1'b1;
  wire  [127:0]          rec_data;
  wire                   axi_arvalid;
  wire                   axi_arready;
  wire  [39:0]           axi_araddr;
  wire  [3:0]            axi_arid;
  wire  [7:0]            axi_arlen;
  wire  [2:0]            axi_arsize;
  wire  [1:0]            axi_arburst;
  wire  [3:0]            axi_arcache;
  wire  [2:0]            axi_arprot;
  wire                   axi_rvalid;
  wire                   axi_rready;
  wire  [127:0]          axi_rdata;
  wire  [3:0]            axi_rid;
  wire  [1:0]            axi_rresp;
  wire                   axi_rlast;
  wire                   ring_out_valid;
  wire  [31:0]           ring_out_data;
  logic                  pwr_sw_off_req = 1'b0;
  wire                   pwr_sw_off_ack;
  wire  [29:0]           scan_out;
  logic                  rail_off = 1'b0;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_sw_off_req (pwr_sw_off_req),
    .pwr_sw_off_ack (pwr_sw_off_ack),
    .scan_en        (1'b0),
    .scan_in        (30'd0),
    .scan_out       (scan_out)
  );

  mvr_tb_axi_slave #(
    .ENGINES (ENGINES)
  ) u_axi (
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // FAILURES
  int errors;
  longint unsigned cycle;
  bit checking;                                  // outputs are watched from the end of the first reset

  // A run with a thousand errors has shown its fault, so it stops there.
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("%0t ERROR: %s", $time, message);
    end
    if (errors == 1000) begin
      $error("POWER DOWN FAIL: stopped at %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE FILES
  string case_dir;
  logic [63:0]  words [ENGINES][$];
  logic [127:0] expected [ENGINES][$];
  int           received [ENGINES];

  task automatic read_words(int engine, string path);
    int fd;
    logic [63:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%h\n", word) == 1) begin
      words[engine].push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic read_records(int engine, string path);
    int fd;
    logic [127:0] record;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%h\n", record) == 1) begin
      expected[engine].push_back(record);
    end
    $fclose(fd);
  endtask

  // The second case's collocated buffers and pictures are added to the first's. An address
  // that both hold with different records would make one of them wrong, so it stops the run.
  task automatic add_collocated(string directory);
    int fd;
    int pictures;
    logic [39:0] address;
    logic [127:0] record;
    fd = $fopen({directory, "/col.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/col.hex", directory);
    end
    while ($fscanf(fd, "%h %h\n", address, record) == 2) begin
      if (u_axi.memory.exists(longint'(address)) && u_axi.memory[longint'(address)] !== record) begin
        $fatal(1, "collocated address %010h differs between the cases", address);
      end
      u_axi.memory[longint'(address)] = record;
    end
    $fclose(fd);
    fd = $fopen({directory, "/axi_err.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/axi_err.hex", directory);
    end
    while ($fscanf(fd, "%h\n", address) == 1) begin
      u_axi.error_address[longint'(address)] = 1;
    end
    $fclose(fd);
    u_axi.add_pictures(directory, pictures);
    if (pictures <= 0) begin
      $fatal(1, "no PIC word in %s", directory);
    end
  endtask

  // SYNTAX DRIVERS

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < ENGINES; k++) begin
      if (syn_valid[k] && syn_ready[k] === 1'b1) begin
        void'(words[k].pop_front());
      end
      if (words[k].size() > 0 && rst_n) begin
        syn_valid[k] <= 1'b1;
        syn_data[64*k +: 64] <= words[k][0];
      end else begin
        syn_valid[k] <= 1'b0;
        syn_data[64*k +: 64] <= '0;
      end
    end
  end

  // RECORD CHECK
  always @(posedge clk) begin
    int engine;
    if (checking && rec_valid === 1'b1 && rec_ready) begin
      engine = rec_data[126:124];
      if (engine >= ENGINES) begin
        fail($sformatf("record of engine %0d: %032h", engine, rec_data));
      end else if (expected[engine].size() == 0) begin
        fail($sformatf("engine %0d: record %032h beyond the expected ones", engine, rec_data));
      end else begin
        if (rec_data !== expected[engine][0]) begin
          fail($sformatf("engine %0d record %0d: %032h, expected %032h", engine, received[engine],
                         rec_data, expected[engine][0]));
        end
        void'(expected[engine].pop_front());
        received[engine]++;
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Control outputs are checked on every edge, and a data bus while its valid is high.
  // Data registers without a reset may hold X from the unknown start until their first
  // transfer, so a bus is checked on every edge only once it has been fully known.
  int unknown_samples;
  bit rec_data_known;
  bit araddr_known;
  bit ring_data_known;

  function automatic void unknown(string what, string clock_name);
    unknown_samples++;
    fail($sformatf("unknown %s at a %s edge", what, clock_name));
  endfunction

  function automatic void check_bus(string what, string clock_name, bit valid, bit is_unknown, ref bit known);
    if (is_unknown && (valid || known)) begin
      unknown(what, clock_name);
    end
    known |= !is_unknown;
  endfunction

  function automatic void check_outputs(string clock_name);
    if ($isunknown(syn_ready)) unknown($sformatf("syn_ready %b", syn_ready), clock_name);
    if ($isunknown(rec_valid)) unknown("rec_valid", clock_name);
    if ($isunknown(axi_arvalid)) unknown("axi_arvalid", clock_name);
    if ($isunknown(axi_rready)) unknown("axi_rready", clock_name);
    if ($isunknown(pwr_sw_off_ack)) unknown("pwr_sw_off_ack", clock_name);
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", clock_name);
    if ($isunknown(scan_out)) unknown($sformatf("scan_out %h", scan_out), clock_name);
    check_bus($sformatf("rec_data %032h", rec_data), clock_name, rec_valid === 1'b1, $isunknown(rec_data),
              rec_data_known);
    check_bus($sformatf("axi_ar fields %010h", axi_araddr), clock_name, axi_arvalid === 1'b1,
              $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}),
              araddr_known);
    check_bus($sformatf("ring_out_data %08h", ring_out_data), clock_name, ring_out_valid === 1'b1,
              $isunknown(ring_out_data), ring_data_known);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      check_outputs("clk");
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      check_outputs("ring_clk");
    end
  end

  // RAIL OFF
  // Every output of the upper pair is unknown and its SRAMs lose their contents while
  // the rail is off. On a netlist the outputs are the nets that leave the domain, listed
  // by the clamp check in switched_outputs.svh.
`ifdef GATE_LEVEL
  `include "switched_outputs.svh"

  task automatic clear_memories();
    for (int address = 0; address < 256; address++) begin
      dut.u_pair_high.\g_engine[0].u_engine.u_above_mv0.u_macro .mem[address] = lost_word(128);
      dut.u_pair_high.\g_engine[0].u_engine.u_above_mv1.u_macro .mem[address] = lost_word(128);
      dut.u_pair_high.\g_engine[0].u_engine.u_above_ref.u_macro .mem[address] = lost_word(64);
      dut.u_pair_high.\g_engine[0].u_engine.u_col_window.u_macro .mem[address] = lost_word(128);
      dut.u_pair_high.\g_engine[1].u_engine.u_above_mv0.u_macro .mem[address] = lost_word(128);
      dut.u_pair_high.\g_engine[1].u_engine.u_above_mv1.u_macro .mem[address] = lost_word(128);
      dut.u_pair_high.\g_engine[1].u_engine.u_above_ref.u_macro .mem[address] = lost_word(64);
      dut.u_pair_high.\g_engine[1].u_engine.u_col_window.u_macro .mem[address] = lost_word(128);
    end
  endtask
`else
  // The upper pair's ports are forced, not its engines' outputs, because the pair's boundary
  // registers would hold an engine's forced value back from the clamps.
  task automatic force_switched_outputs();
    force dut.u_pair_high.scan_out = 'x;
    force dut.u_pair_high.syn_ready = 'x;
    force dut.u_pair_high.rec_valid = 'x;
    force dut.u_pair_high.rec_data = 'x;
    force dut.u_pair_high.col_req_valid = 'x;
    force dut.u_pair_high.col_req_addr = 'x;
    force dut.u_pair_high.col_req_len = 'x;
    force dut.u_pair_high.col_rsp_ready = 'x;
    force dut.u_pair_high.reg_done = 'x;
    force dut.u_pair_high.reg_rdata = 'x;
    force dut.u_pair_high.idle = 'x;
    force dut.u_pair_high.handover_busy = 'x;
    force dut.u_pair_high.handover_out_valid = 'x;
    force dut.u_pair_high.handover_out_addr = 'x;
    force dut.u_pair_high.handover_out_mv = 'x;
    force dut.u_pair_high.handover_out_ref = 'x;
    force dut.u_pair_high.handover_out_mark = 'x;
    force dut.u_pair_high.handover_in_ready = 'x;
  endtask

  task automatic release_switched_outputs();
    release dut.u_pair_high.scan_out;
    release dut.u_pair_high.syn_ready;
    release dut.u_pair_high.rec_valid;
    release dut.u_pair_high.rec_data;
    release dut.u_pair_high.col_req_valid;
    release dut.u_pair_high.col_req_addr;
    release dut.u_pair_high.col_req_len;
    release dut.u_pair_high.col_rsp_ready;
    release dut.u_pair_high.reg_done;
    release dut.u_pair_high.reg_rdata;
    release dut.u_pair_high.idle;
    release dut.u_pair_high.handover_busy;
    release dut.u_pair_high.handover_out_valid;
    release dut.u_pair_high.handover_out_addr;
    release dut.u_pair_high.handover_out_mv;
    release dut.u_pair_high.handover_out_ref;
    release dut.u_pair_high.handover_out_mark;
    release dut.u_pair_high.handover_in_ready;
  endtask

  task automatic force_clamps_open();
    force dut.clamp_pass = '1;
  endtask

  task automatic release_clamps();
    release dut.clamp_pass;
  endtask

  for (genvar k = 0; k < 2; k++) begin : g_upper
    task automatic clear_memories();
      for (int address = 0; address < 256; address++) begin
        dut.u_pair_high.g_engine[k].u_engine.u_above_mv0.u_macro.mem[address] = lost_word(128);
        dut.u_pair_high.g_engine[k].u_engine.u_above_mv1.u_macro.mem[address] = lost_word(128);
        dut.u_pair_high.g_engine[k].u_engine.u_above_ref.u_macro.mem[address] = lost_word(64);
        dut.u_pair_high.g_engine[k].u_engine.u_col_window.u_macro.mem[address] = lost_word(128);
      end
    endtask
  end

  task automatic clear_memories();
    g_upper[0].clear_memories();
    g_upper[1].clear_memories();
  endtask
`endif

  // LOST STATE
  // With +lost_state=x every register, latch and SRAM word of VDD_SW becomes unknown when
  // the rail drops, and again as it returns, since the state at power-up need not be the
  // one left at power-down. +lost_state=random draws a 0 or 1 for each bit instead, from
  // +lost_seed. The elements come from lost_state.svh, which the domain query writes.
  bit lost_random;
  bit lost_state;

`ifdef LOST_STATE
  `include "lost_state.svh"
`else
  localparam int LOST_COUNT = 0;
  localparam int WATCH_COUNT = 1;
  wire [0:0] watch_state = 1'b0;

  task automatic lose_elements(input bit random_values);
    $fatal(1, "+lost_state needs a build with LOST_STATE");
  endtask

  function automatic string watch_name(int index);
    return "";
  endfunction
`endif

  function automatic logic [127:0] lost_word(int width);
    logic [127:0] word;
    word = 'x;
    if (lost_random) begin
      word = {$urandom, $urandom, $urandom, $urandom};
    end
    return width == 128 ? word : {64'd0, word[63:0]};
  endfunction

  task automatic lose_state(string when);
    lose_elements(lost_random);
    $display("%0t %s: %0d elements of VDD_SW and its SRAM words set to %s", $time, when, LOST_COUNT,
             lost_random ? "random values" : "unknown");
  endtask

  // ALWAYS-ON ELEMENTS AFTER THE WAKE-UP
  // From the rail's return on, every always-on register and clock-gate latch that turns
  // unknown is listed once. Elements already unknown at the return, such as data
  // registers never written since the start, are counted apart. An element fails the run
  // unless the file given by +unknown_allowed names it by prefix, with the reason that
  // its value is never used while unknown.
  bit watching;
  longint unsigned return_cycle;
  logic [WATCH_COUNT-1:0] watch_at_return;
  bit watch_reported [int];
  int watch_new;
  int watch_before;
  string allowed [$];
  int allowed_hits [$];

  task automatic read_allowed();
    string path;
    string line;
    string prefix;
    int fd;
    if (!$value$plusargs("unknown_allowed=%s", path)) begin
      $fatal(1, "no +unknown_allowed=FILE given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s", prefix) == 1) begin
        allowed.push_back(prefix);
        allowed_hits.push_back(0);
      end
    end
    $fclose(fd);
  endtask

  function automatic int allowed_index(string name);
    foreach (allowed[item]) begin
      if (name.len() > allowed[item].len() && name.substr(0, allowed[item].len() - 1) == allowed[item]
          && name[allowed[item].len()] inside {"[", "$", " ", "."}) begin
        return item;
      end
    end
    return -1;
  endfunction

  task automatic start_watch();
    read_allowed();
    watch_at_return = watch_state;
    watch_before = 0;
    for (int index = 0; index < WATCH_COUNT; index++) begin
      if ($isunknown(watch_at_return[index])) begin
        watch_before++;
      end
    end
    return_cycle = cycle;
    watching = 1;
  endtask

  always @(posedge clk) begin
    int item;
    if (watching && $isunknown(watch_state)) begin
      for (int index = 0; index < WATCH_COUNT; index++) begin
        if ($isunknown(watch_state[index]) && !$isunknown(watch_at_return[index]) && !watch_reported.exists(index)) begin
          watch_reported[index] = 1;
          watch_new++;
          item = allowed_index(watch_name(index));
          if (item < 0) begin
            fail($sformatf("always-on element turned unknown %0d cycles after the rail returned: %s",
                           cycle - return_cycle, watch_name(index)));
          end else begin
            allowed_hits[item]++;
          end
        end
      end
    end
  end

  // +open_clamps holds the clamps open over the off period, which must fail the run.
  task automatic rail_down();
    rail_off = 1'b1;
    force_switched_outputs();
    clear_memories();
    if (lost_state) begin
      lose_state("rail down");
    end
    if ($test$plusargs("open_clamps")) begin
      force_clamps_open();
    end
  endtask

  task automatic rail_up();
    if (lost_state) begin
      clear_memories();
      lose_state("rail up");
    end
`ifdef LOST_STATE
    start_watch();
`endif
    release_switched_outputs();
    if ($test$plusargs("open_clamps")) begin
      release_clamps();
    end
    rail_off = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_empty(int engine, string what);
    longint unsigned start = cycle;
    while (expected[engine].size() > 0 && cycle - start < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    if (expected[engine].size() > 0) begin
      fail($sformatf("engine %0d: %0d records of %s still missing after %0d cycles", engine,
                     expected[engine].size(), what, TIMEOUT_CYCLES));
    end
  endtask

  // UPPER PORTS THROUGH THE WAKE-UP
  // While the acknowledge is high the upper engines are off or in their wake-up reset, so
  // their syntax ports must not be ready. From the rail's return the bench offers each
  // upper engine's first word, so it is taken in the first cycle that the port is ready.
  bit wake_watch;
  bit rail_off_seen;
  longint unsigned first_ready_cycle [ENGINES];
  longint unsigned ack_fall_cycle;

  always @(posedge clk) begin
    for (int k = HALF; k < ENGINES; k++) begin
      if (checking && pwr_sw_off_ack === 1'b1 && rail_off_seen && syn_ready[k] !== 1'b0) begin
        fail($sformatf("syn_ready[%0d] is %b while the acknowledge is high", k, syn_ready[k]));
      end
      if (wake_watch && first_ready_cycle[k] == 0 && syn_ready[k] === 1'b1) begin
        first_ready_cycle[k] = cycle;
        if (syn_valid[k] !== 1'b1) begin
          fail($sformatf("engine %0d's first word was not offered in the first cycle of syn_ready", k));
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int count;
    int lower_during_off [HALF];
    longint unsigned start;
    string variant;
    int seed;
    bit reset_while_off;

    errors = 0;
    checking = 0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $fatal(1, "no +cases=DIR given");
    end
    if ($value$plusargs("lost_state=%s", variant)) begin
      if (variant != "x" && variant != "random") begin
        $fatal(1, "+lost_state=%s: expected x or random", variant);
      end
      lost_state = 1;
      lost_random = variant == "random";
      if (lost_random && !$value$plusargs("lost_seed=%d", seed)) begin
        $fatal(1, "+lost_state=random needs +lost_seed=N");
      end
      if (lost_random) begin
        void'($urandom(seed));
      end
    end
    reset_while_off = $test$plusargs("reset_while_off");
    $display("variant: lost state %s%s%s", lost_state ? variant : "kept", lost_random ? $sformatf(", seed %0d", seed) : "",
             reset_while_off ? ", rst_n while the rail is off" : "");

    u_axi.load({case_dir, "/power_before"}, count);
    if (count <= 0) begin
      $fatal(1, "no collocated memory in %s/power_before", case_dir);
    end
    add_collocated({case_dir, "/power_after"});

    // The lower engines run both cases back to back without a reset. The upper engines run
    // power_before, are turned off, and run power_after from their wake-up reset. With
    // +reset_while_off, rst_n is pulsed while the rail is off, so the lower engines run
    // power_after from that reset.
    for (int k = 0; k < HALF; k++) begin
      read_words(k, $sformatf("%s/power_before/syn%0d.hex", case_dir, k));
      read_records(k, $sformatf("%s/power_before/rec%0d.hex", case_dir, k));
      count = expected[k].size();
      if (!reset_while_off) begin
        read_words(k, $sformatf("%s/power_after/syn%0d.hex", case_dir, k));
        read_records(k, $sformatf("%s/power_after/rec%0d.hex", case_dir, k));
        // The engine is not reset between the cases, so its serial numbers go on.
        if (expected[k][count][79:64] == 16'd0) begin
          for (int index = count; index < expected[k].size(); index++) begin
            expected[k][index][79:64] = expected[k][index][79:64] + 16'(count);
          end
        end else if (expected[k][count][79:64] != 16'(count)) begin
          $fatal(1, "power_after serial numbers of engine %0d start at %0d", k, expected[k][count][79:64]);
        end
      end
    end
    for (int k = HALF; k < ENGINES; k++) begin
      read_words(k, $sformatf("%s/power_before/syn%0d.hex", case_dir, k));
      read_records(k, $sformatf("%s/power_before/rec%0d.hex", case_dir, k));
    end

    // Resets at their minimum lengths from the unknown start
    wait_cycles(2);
    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        wait_cycles(8);
        rst_n = 1'b1;
      end
    join
    @(posedge ring_clk);
    wait_cycles(2);
    checking = 1;

    // Workload until the upper engines' end records have left. Words still in a skid buffer
    // at the request would be held over the off period and discarded at the wake-up.
    for (int k = HALF; k < ENGINES; k++) begin
      wait_until_empty(k, "power_before");
    end

    // Off request while the lower engines are still decoding
    for (int k = 0; k < HALF; k++) begin
      if (words[k].size() == 0) begin
        fail($sformatf("engine %0d had no words left when the off request was raised", k));
      end
    end
    pwr_sw_off_req = 1'b1;
    start = cycle;
    while (pwr_sw_off_ack !== 1'b1 && cycle - start < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    if (pwr_sw_off_ack !== 1'b1) begin
      $fatal(1, "pwr_sw_off_ack did not rise");
    end
    $display("%0t power off: ack after %0d cycles, engines 0 and 1 have %0d and %0d words left", $time,
             cycle - start, words[0].size(), words[1].size());
    rail_down();
    rail_off_seen = 1;
    for (int k = 0; k < HALF; k++) begin
      lower_during_off[k] = received[k];
    end
    wait_cycles(OFF_CYCLES);
    for (int k = 0; k < HALF; k++) begin
      lower_during_off[k] = received[k] - lower_during_off[k];
      if (lower_during_off[k] == 0) begin
        fail($sformatf("engine %0d gave no record while VDD_SW was off", k));
      end
    end

    // Both resets: rst_n at its minimum length once the lower engines have finished
    // power_before, with the rail still off. Power control then acknowledges the request again.
    if (reset_while_off) begin
      for (int k = 0; k < HALF; k++) begin
        wait_until_empty(k, "power_before");
      end
      wait_cycles(4);
      rst_n = 1'b0;
      wait_cycles(8);
      rst_n = 1'b1;
      start = cycle;
      while (pwr_sw_off_ack !== 1'b1 && cycle - start < 1000) begin
        @(posedge clk);
      end
      if (pwr_sw_off_ack !== 1'b1) begin
        $fatal(1, "pwr_sw_off_ack did not rise again after rst_n");
      end
      wait_cycles(8);
      $display("%0t rst_n pulsed for 8 cycles with the rail off, ack high again after %0d cycles", $time, cycle - start);
      for (int k = 0; k < HALF; k++) begin
        read_words(k, $sformatf("%s/power_after/syn%0d.hex", case_dir, k));
        read_records(k, $sformatf("%s/power_after/rec%0d.hex", case_dir, k));
        received[k] = 0;
      end
    end

    // Wake-up with fresh streams for the upper engines, whose first words wait at the ports
    for (int k = HALF; k < ENGINES; k++) begin
      read_words(k, $sformatf("%s/power_after/syn%0d.hex", case_dir, k));
      read_records(k, $sformatf("%s/power_after/rec%0d.hex", case_dir, k));
      received[k] = 0;
      first_ready_cycle[k] = 0;
    end
    rail_up();
    wake_watch = 1;
    start = cycle;
    pwr_sw_off_req = 1'b0;
    while (pwr_sw_off_ack !== 1'b0 && cycle - start < 1000) begin
      @(posedge clk);
    end
    if (pwr_sw_off_ack !== 1'b0) begin
      $fatal(1, "pwr_sw_off_ack did not fall after the request dropped");
    end
    ack_fall_cycle = cycle;
    rail_off_seen = 0;
    $display("%0t power on: ack fell after %0d cycles, engines 0 and 1 gave %0d and %0d records while off",
             $time, cycle - start, lower_during_off[0], lower_during_off[1]);

    for (int k = 0; k < HALF; k++) begin
      wait_until_empty(k, "power_before and power_after");
    end
    for (int k = HALF; k < ENGINES; k++) begin
      wait_until_empty(k, "power_after");
    end
    wait_cycles(50);

    for (int k = HALF; k < ENGINES; k++) begin
      if (first_ready_cycle[k] == 0) begin
        fail($sformatf("syn_ready of engine %0d never rose after the wake-up", k));
      end else begin
        $display("engine %0d: first word taken %0d cycles after the request fell, %0d after the acknowledge fell",
                 k, first_ready_cycle[k] - start, first_ready_cycle[k] - ack_fall_cycle);
      end
    end
    if (watching) begin
      $display("always-on elements: %0d watched, %0d unknown already at the rail's return, %0d turned unknown after it",
               WATCH_COUNT, watch_before, watch_new);
      foreach (allowed[item]) begin
        $display("  %5d bits under %s", allowed_hits[item], allowed[item]);
      end
    end
    $display("engines 0 to 3: %0d, %0d, %0d and %0d records, the last two after the wake-up, %0d unknown output samples, %0d errors",
             received[0], received[1], received[2], received[3], unknown_samples, errors);
    if (errors != 0 || u_axi.errors != 0) begin
      $error("POWER DOWN FAIL: %0d errors, %0d from the AXI slave", errors, u_axi.errors);
    end else begin
      $display("POWER DOWN PASS");
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 200000);
    $fatal(1, "simulation time limit reached");
  end

endmodule
