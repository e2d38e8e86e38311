`timescale 1ns/1ps

module mvr_tb_record_checker #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready
);

  // READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;                // long stretches low

  // STATE
  logic [127:0]    expected [ENGINES][$];
  int unsigned     emitted [ENGINES];             // records since the engine's own reset
  longint unsigned pu_received [ENGINES];         // PU records over the whole run
  longint unsigned records_received = 0;
  int              ready_policy = READY_ALWAYS;
  int unsigned     ready_percent = 100;
  int unsigned     stall_low_min = 500;
  int unsigned     stall_low_max = 3000;
  int unsigned     stall_high_min = 100;
  int unsigned     stall_high_max = 400;
  int unsigned     stall_left = 0;
  bit              stall_low = 0;
  int unsigned     rng = 32'h2545_f491;
  int              errors = 0;
  bit              was_offered = 0;               // valid high and not taken at the last edge
  logic [127:0]    offered_data = '0;

  initial begin
    rec_ready = 1'b0;
    for (int k = 0; k < ENGINES; k++) begin
      emitted[k] = 0;
      pu_received[k] = 0;
    end
  end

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
      $display("%0t ERROR records: %s", $time, message);
    end
  endfunction

  // Two literal formats, since one built by concatenation lost its text in the simulator
  // that sign-off runs.
  function automatic string describe(logic [127:0] record);
    return {$sformatf("end %0d engine %0d ctu (%0d,%0d) pu (%0d,%0d) size (%0d,%0d) ",
                      record[127], record[126:124], record[123:116], record[115:108],
                      record[107:104], record[103:100], record[99:96], record[95:92]),
            $sformatf("pred %b%b ref %0d/%0d serial %0d mv0 (%0d,%0d) mv1 (%0d,%0d) [%032h]",
                      record[91], record[90], record[89:86], record[85:82], record[79:64],
                      $signed(record[63:48]), $signed(record[47:32]),
                      $signed(record[31:16]), $signed(record[15:0]), record)};
  endfunction

  // CONTROL
  task automatic set_seed(int unsigned seed);
    rng = (seed * 32'h85eb_ca6b) ^ 32'hc2b2_ae35;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  task automatic ready_random(int unsigned percent);
    ready_policy = READY_RANDOM;
    ready_percent = percent;
  endtask

  task automatic ready_stalls();
    ready_policy = READY_STALLS;
    stall_left = 0;
  endtask

  task automatic restart_serial(int engine);
    emitted[engine] = 0;
  endtask

  task automatic clear(int engine);
    expected[engine].delete();
  endtask

  // Serial numbers in the file count from the case start, so they are moved on by what
  // the engine has emitted since its reset, including records still expected. A file
  // that goes on from an earlier case without a reset is taken as it stands.
  task automatic load(int engine, string path, output int count, input bit continued = 0);
    int fd;
    int items;
    logic [127:0] record;
    logic [15:0] base;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      count = -1;
      return;
    end
    base = continued ? 16'd0 : 16'(emitted[engine] + expected[engine].size());
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%h\n", record);
      if (items != 1) begin
        break;
      end
      record[79:64] = record[79:64] + base;
      expected[engine].push_back(record);
      count++;
    end
    $fclose(fd);
  endtask

  function automatic int pending(int engine);
    return expected[engine].size();
  endfunction

  // TRANSFERS
  always @(posedge clk) begin
    logic [127:0] wanted;
    int engine;

    // Output rule: a raised valid holds with its data until taken
    if (rst_n === 1'b1 && was_offered) begin
      if (rec_valid !== 1'b1) begin
        fail("rec_valid fell before the record was taken");
      end else if (rec_data !== offered_data) begin
        fail($sformatf("rec_data changed while waiting: %032h to %032h", offered_data, rec_data));
      end
    end

    // A record taken in the first edges of a reset is lost with the reset, and before the
    // first reset the port holds whatever the start state gave it.
    if (rst_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      engine = int'(rec_data[126:124]);
      records_received++;
      if (engine >= ENGINES) begin
        fail($sformatf("record of engine %0d: %s", engine, describe(rec_data)));
      end else if (expected[engine].size() == 0) begin
        fail($sformatf("unexpected record: %s", describe(rec_data)));
        emitted[engine]++;
      end else begin
        wanted = expected[engine].pop_front();
        if (rec_data !== wanted) begin
          fail($sformatf("engine %0d record mismatch\n    got      %s\n    expected %s",
                         engine, describe(rec_data), describe(wanted)));
        end
        if (rec_data[127] == 1'b0) begin
          pu_received[engine]++;
        end
        emitted[engine]++;
      end
    end

    was_offered = rst_n === 1'b1 && rec_valid === 1'b1 && rec_ready !== 1'b1;
    offered_data = rec_data;

    // Next ready
    case (ready_policy)
      READY_RANDOM: rec_ready <= random_number() % 100 < ready_percent;
      READY_STALLS: begin
        if (stall_left == 0) begin
          stall_low = !stall_low;
          stall_left = stall_low ? random_range(stall_low_min, stall_low_max)
                                 : random_range(stall_high_min, stall_high_max);
        end
        stall_left--;
        rec_ready <= !stall_low;
      end
      default: rec_ready <= 1'b1;
    endcase
  end

endmodule
