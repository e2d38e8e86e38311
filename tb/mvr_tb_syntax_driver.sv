`timescale 1ns/1ps

module mvr_tb_syntax_driver #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  output logic [ENGINES-1:0]    syn_valid,
  output logic [64*ENGINES-1:0] syn_data,
  input  logic [ENGINES-1:0]    syn_ready
);

  localparam logic [2:0] TYPE_PU = 3'd5;

  // A held word waits until engine source has delivered the given number of records and
  // gap cycles have passed since the edge on which the last of them left. A quiet hold
  // waits instead until no engine has taken a word for gap cycles, and an event hold
  // until the bench signals its event.
  typedef struct {
    longint unsigned position;                  // words accepted before the held one
    bit              quiet;
    int              event_number;              // -1 for a hold on records or on quiet
    int              source;
    longint unsigned records;
    int unsigned     gap;
    longint unsigned start;                     // cycle in which a quiet hold was set
    longint unsigned met;                       // cycle in which the records were complete, 0 before
  } hold_t;

  // STATE
  hold_t           holds [ENGINES][$];
  logic [63:0]     words [ENGINES][$];
  bit              offered [ENGINES];
  longint unsigned limit [ENGINES];           // words offered before the engine is held
  longint unsigned accepted [ENGINES];        // words taken since the last clear
  longint unsigned pu_words [ENGINES];
  longint unsigned first_pu_cycle [ENGINES];
  longint unsigned last_pu_cycle [ENGINES];
  longint unsigned case_start [ENGINES];        // words accepted or pending when the last file was loaded
  longint unsigned records_left [ENGINES];      // records of each engine that have left the block
  int unsigned     gap_percent = 0;
  int unsigned     rng = 32'h1234_5679;
  longint unsigned cycle = 0;
  longint unsigned last_taken = 0;              // cycle of the last word that any engine took
  int              errors = 0;

  initial begin
    syn_valid = '0;
    syn_data = '0;
    for (int k = 0; k < ENGINES; k++) begin
      offered[k] = 0;
      limit[k] = 64'hffff_ffff_ffff_ffff;
      accepted[k] = 0;
      case_start[k] = 0;
      records_left[k] = 0;
      pu_words[k] = 0;
      first_pu_cycle[k] = 0;
      last_pu_cycle[k] = 0;
    end
  end

  function automatic int unsigned random_number();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR syntax: %s", $time, message);
    end
  endfunction

  // CONTROL
  task automatic set_seed(int unsigned seed);
    rng = (seed * 32'h9e37_79b9) ^ 32'h5bd1_e995;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  task automatic set_gaps(int unsigned percent);
    gap_percent = percent;
  endtask

  // The engine is offered this many more words and then held.
  task automatic hold_after(int engine, longint unsigned words_offered);
    limit[engine] = accepted[engine] + words_offered;
  endtask

  task automatic release_engine(int engine);
    limit[engine] = 64'hffff_ffff_ffff_ffff;
  endtask

  // Word index of the file last loaded for the engine waits for records of engine source,
  // counted from now. The holds of an engine are kept in word order.
  task automatic hold_word(int engine, longint unsigned index, int source, longint unsigned records,
                           int unsigned gap);
    hold_t entry;
    entry.position = case_start[engine] + index;
    entry.quiet = 0;
    entry.event_number = -1;
    entry.source = source;
    entry.records = records_left[source] + records;
    entry.gap = gap;
    entry.start = cycle;
    entry.met = records == 0 ? cycle + 1 : 0;
    insert_hold(engine, entry);
  endtask

  // Word index waits until no engine has taken a word for the given number of cycles,
  // counted from now at the earliest.
  task automatic hold_until_quiet(int engine, longint unsigned index, int unsigned cycles);
    hold_t entry;
    entry.position = case_start[engine] + index;
    entry.quiet = 1;
    entry.event_number = -1;
    entry.source = engine;
    entry.records = 0;
    entry.gap = cycles;
    entry.start = cycle;
    entry.met = 0;
    insert_hold(engine, entry);
  endtask

  // Word index waits until signal_event is called with the same number.
  task automatic hold_until_event(int engine, longint unsigned index, int event_number);
    hold_t entry;
    entry.position = case_start[engine] + index;
    entry.quiet = 0;
    entry.event_number = event_number;
    entry.source = -1;
    entry.records = 0;
    entry.gap = 0;
    entry.start = cycle;
    entry.met = 0;
    insert_hold(engine, entry);
  endtask

  // Called half a cycle ahead of an edge, so the word is offered from that edge.
  task automatic signal_event(int event_number);
    for (int k = 0; k < ENGINES; k++) begin
      foreach (holds[k][i]) begin
        if (holds[k][i].event_number == event_number && holds[k][i].met == 0) begin
          holds[k][i].met = cycle + 1;
        end
      end
    end
  endtask

  task automatic insert_hold(int engine, hold_t entry);
    int place;
    place = holds[engine].size();
    while (place > 0 && holds[engine][place - 1].position > entry.position) begin
      place--;
    end
    holds[engine].insert(place, entry);
  endtask

  // The bench calls this half a cycle ahead of the edge on which a record leaves, so the
  // count is complete when that edge decides the next offer, and the gaps of the holds
  // that it completes count from that edge.
  task automatic record_left(int engine);
    records_left[engine]++;
    for (int k = 0; k < ENGINES; k++) begin
      foreach (holds[k][i]) begin
        if (!holds[k][i].quiet && holds[k][i].met == 0 && holds[k][i].source == engine &&
            records_left[engine] >= holds[k][i].records) begin
          holds[k][i].met = cycle + 1;
        end
      end
    end
  endtask

  // Called while the engine's port is in reset or idle, so no word is lost half-offered.
  task automatic clear(int engine);
    words[engine].delete();
    holds[engine].delete();
    offered[engine] = 0;
    accepted[engine] = 0;
    case_start[engine] = 0;
    records_left[engine] = 0;
    pu_words[engine] = 0;
    first_pu_cycle[engine] = 0;
    last_pu_cycle[engine] = 0;
  endtask

  task automatic push(int engine, logic [63:0] word);
    words[engine].push_back(word);
  endtask

  // Returns the number of words read, or -1 when the file is missing.
  task automatic load(int engine, string path, output int count);
    int fd;
    int items;
    logic [63:0] word;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      count = -1;
      return;
    end
    case_start[engine] = accepted[engine] + words[engine].size();
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%h\n", word);
      if (items != 1) begin
        break;
      end
      words[engine].push_back(word);
      count++;
    end
    $fclose(fd);
  endtask

  function automatic int pending(int engine);
    return words[engine].size();
  endfunction

  function automatic logic [63:0] word_at(int engine, int index);
    return index < words[engine].size() ? words[engine][index] : 64'd0;
  endfunction

  function automatic bit held(int engine);
    foreach (holds[engine][i]) begin
      if (holds[engine][i].position != accepted[engine]) begin
        break;
      end
      if (holds[engine][i].quiet) begin
        if (holds[engine][i].met == 0) begin
          return 1;
        end
      end else if (holds[engine][i].met == 0 || cycle < holds[engine][i].met + holds[engine][i].gap) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A quiet hold is met once and stays met, so its word is never withdrawn.
  task automatic update_quiet_holds(int engine);
    longint unsigned since;
    foreach (holds[engine][i]) begin
      if (holds[engine][i].position != accepted[engine]) begin
        break;
      end
      since = holds[engine][i].start > last_taken ? holds[engine][i].start : last_taken;
      if (holds[engine][i].quiet && holds[engine][i].met == 0 && cycle >= since + holds[engine][i].gap) begin
        holds[engine][i].met = cycle;
      end
    end
  endtask

  // TRANSFER AND OFFER
  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < ENGINES; k++) begin
      if (syn_valid[k] === 1'b1 && syn_ready[k] === 1'b1) begin
        if (words[k].size() == 0) begin
          fail($sformatf("engine %0d took a word that was withdrawn", k));
        end else begin
          if (words[k][0][63:61] == TYPE_PU) begin
            if (pu_words[k] == 0) begin
              first_pu_cycle[k] = cycle;
            end
            last_pu_cycle[k] = cycle;
            pu_words[k]++;
          end
          void'(words[k].pop_front());
        end
        accepted[k]++;
        last_taken = cycle;
        offered[k] = 0;
        while (holds[k].size() > 0 && holds[k][0].position < accepted[k]) begin
          void'(holds[k].pop_front());
        end
      end
    end

    // A word once offered stays until taken, so gaps only open between words.
    for (int k = 0; k < ENGINES; k++) begin
      update_quiet_holds(k);
      if (words[k].size() == 0 || accepted[k] >= limit[k] || held(k)) begin
        offered[k] = 0;
      end else if (!offered[k]) begin
        offered[k] = !(gap_percent != 0 && random_number() % 100 < gap_percent);
      end

      syn_valid[k] <= offered[k];
      syn_data[64*k +: 64] <= offered[k] ? words[k][0] : 64'd0;
    end
  end

endmodule
