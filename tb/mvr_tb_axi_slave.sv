`timescale 1ns/1ps

module mvr_tb_axi_slave #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upper_off,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [3:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam logic [1:0]   RESP_OKAY = 2'b00;
  localparam logic [1:0]   RESP_SLVERR = 2'b10;

  // Returned for blocks outside col.hex, with both lists inter and colZeroFlag set, so a
  // design that uses such a block gives a record that differs from the model's.
  localparam logic [127:0] OUTSIDE_RECORD = 128'h00000000_00fc0303_0123_0456_0789_0abc;

  // STATE
  logic [127:0]    memory [longint unsigned];
  bit              error_address [longint unsigned];
  logic [3:0]      page_lengths [longint unsigned];  // arlen values allowed on each 4 KB page, one bit each
  longint unsigned burst_address [16][$];
  int unsigned     burst_beats [16][$];
  longint unsigned burst_due [16][$];
  int unsigned     beat [16];                     // next beat of each ID's head burst
  int unsigned     latency_min = 4;
  int unsigned     latency_max = 4;
  int unsigned     arready_percent = 100;
  bit              interleave = 0;
  int              locked_id = -1;                // burst in progress when not interleaving
  int              current_id = 0;
  bit              holding = 0;                   // beat offered and not yet taken
  int unsigned     rng = 32'h27d4_eb2f;
  longint unsigned cycle = 0;
  int              outstanding = 0;
  longint unsigned requests = 0;
  longint unsigned outside_reads = 0;
  longint unsigned error_beats = 0;
  int              last_error_id = -1;
  int              errors = 0;
  bit              ar_waiting = 0;
  logic [63:0]     ar_fields = '0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    for (int id = 0; id < 16; id++) begin
      beat[id] = 0;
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
      $display("%0t ERROR axi: %s", $time, message);
    end
  endfunction

  // CONTROL
  task automatic set_seed(int unsigned seed);
    rng = (seed * 32'hcc9e_2d51) ^ 32'h1b87_3593;
    if (rng == 0) begin
      rng = 1;
    end
  endtask

  task automatic set_timing(int unsigned minimum, int unsigned maximum, bit mix_ids,
                            int unsigned ready_percent);
    latency_min = minimum;
    latency_max = maximum;
    interleave = mix_ids;
    arready_percent = ready_percent;
  endtask

  // Each 4 KB page of a picture's buffer holds one block row, and a read there must carry
  // the arlen of that picture's CTU size. A PIC word that the engine refuses (Error
  // outcomes) fetches nothing and is skipped.
  function automatic void add_picture(logic [63:0] word);
    int unsigned ctu_size;
    int unsigned width;
    int unsigned height;
    longint unsigned base;
    int unsigned pages;
    if (word[63:61] != 3'd1) begin
      return;
    end
    width = int'(word[57:46]) + 1;
    height = int'(word[45:34]) + 1;
    if (word[59:58] == 2'd3 || (word[60] && word[59:58] != 2'd0) || width % 8 != 0 || height % 8 != 0 ||
        width < 16 || height < 16) begin
      return;
    end
    ctu_size = 16 << word[59:58];
    base = longint'(word[33:6]);
    pages = (height + ctu_size - 1) / ctu_size * (ctu_size / 16);
    for (longint unsigned page = base; page < base + pages; page++) begin
      if (!page_lengths.exists(page)) begin
        page_lengths[page] = 4'd0;
      end
      page_lengths[page][ctu_size / 16 - 1] = 1'b1;
    end
  endfunction

  // Reads the PIC words of every engine's stream in the folder. Returns the number of PIC
  // words, or -1 when a stream file is missing.
  task automatic add_pictures(string directory, output int count);
    int fd;
    logic [63:0] word;
    count = 0;
    for (int k = 0; k < ENGINES; k++) begin
      fd = $fopen($sformatf("%s/syn%0d.hex", directory, k), "r");
      if (fd == 0) begin
        count = -1;
        return;
      end
      while ($fscanf(fd, "%h\n", word) == 1) begin
        if (word[63:61] == 3'd1) begin
          add_picture(word);
          count++;
        end
      end
      $fclose(fd);
    end
  endtask

  // Returns the number of records, or -1 when a file is missing.
  task automatic load(string directory, output int count);
    int fd;
    int items;
    int pictures;
    logic [39:0] address;
    logic [127:0] record;
    count = 0;
    memory.delete();
    error_address.delete();
    page_lengths.delete();
    add_pictures(directory, pictures);
    if (pictures < 0) begin
      count = -1;
      return;
    end
    fd = $fopen({directory, "/col.hex"}, "r");
    if (fd == 0) begin
      count = -1;
      return;
    end
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%h %h\n", address, record);
      if (items != 2) begin
        break;
      end
      memory[longint'(address)] = record;
      count++;
    end
    $fclose(fd);
    fd = $fopen({directory, "/axi_err.hex"}, "r");
    if (fd == 0) begin
      count = -1;
      return;
    end
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%h\n", address);
      if (items != 1) begin
        break;
      end
      error_address[longint'(address)] = 1;
    end
    $fclose(fd);
  endtask

  function automatic longint unsigned beat_address(int id);
    return burst_address[id][0] + 16 * beat[id];
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    int candidates [$];
    int chosen;
    longint unsigned address;

    cycle++;

    if (rst_n !== 1'b1) begin
      for (int id = 0; id < 16; id++) begin
        burst_address[id].delete();
        burst_beats[id].delete();
        burst_due[id].delete();
        beat[id] = 0;
      end
      outstanding = 0;
      holding = 0;
      locked_id = -1;
      ar_waiting = 0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      // Read data handshake
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rresp != RESP_OKAY) begin
          error_beats++;
          last_error_id = current_id;
        end
        beat[current_id]++;
        if (beat[current_id] == burst_beats[current_id][0]) begin
          void'(burst_address[current_id].pop_front());
          void'(burst_beats[current_id].pop_front());
          void'(burst_due[current_id].pop_front());
          beat[current_id] = 0;
          outstanding--;
          locked_id = -1;
        end
        holding = 0;
      end

      // Address rule: a raised arvalid holds with its fields until taken
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1) begin
          fail("axi_arvalid fell before the request was taken");
        end else if ({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                      axi_arprot} !== ar_fields[62:0]) begin
          fail("read request changed while waiting");
        end
      end

      // Address handshake
      if (axi_arvalid === 1'b1 && axi_arready) begin
        requests++;
        if (axi_arid >= ENGINES) begin
          fail($sformatf("arid %0d", axi_arid));
        end
        if (upper_off && axi_arid >= ENGINES / 2) begin
          fail($sformatf("read request of engine %0d while VDD_SW is off", axi_arid));
        end
        if (!(axi_arlen inside {8'd0, 8'd1, 8'd3})) begin
          fail($sformatf("arlen %0d is not a CTU size / 16 - 1", axi_arlen));
        end else if (!page_lengths.exists(longint'(axi_araddr[39:12]))) begin
          fail($sformatf("read at %010h of engine %0d lies in no picture's buffer", axi_araddr, axi_arid));
        end else if (!page_lengths[longint'(axi_araddr[39:12])][axi_arlen[1:0]]) begin
          fail($sformatf("read at %010h of engine %0d has arlen %0d, not that of its picture's CTU size",
                         axi_araddr, axi_arid, axi_arlen));
        end
        if (axi_arsize != 3'd4 || axi_arburst != 2'b01 || axi_arcache != 4'd0 || axi_arprot != 3'd0) begin
          fail($sformatf("arsize %0d arburst %0d arcache %0d arprot %0d", axi_arsize, axi_arburst,
                         axi_arcache, axi_arprot));
        end
        if (axi_araddr[3:0] != 4'd0) begin
          fail($sformatf("araddr %010h not on a record", axi_araddr));
        end
        if (axi_araddr[11:0] + 16 * (axi_arlen + 1) > 4096) begin
          fail($sformatf("burst at %010h of %0d beats crosses 4 KB", axi_araddr, axi_arlen + 1));
        end
        burst_address[axi_arid].push_back(longint'(axi_araddr));
        burst_beats[axi_arid].push_back(int'(axi_arlen) + 1);
        burst_due[axi_arid].push_back(cycle + latency_min + random_number() % (latency_max - latency_min + 1));
        outstanding++;
      end
      ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
      ar_fields = {1'b0, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
      axi_arready <= random_number() % 100 < arready_percent;

      // Next beat: one ID's head burst, in order within the ID
      if (!holding) begin
        candidates.delete();
        for (int id = 0; id < 16; id++) begin
          if (burst_due[id].size() > 0 && burst_due[id][0] <= cycle) begin
            if (locked_id < 0 || locked_id == id) begin
              candidates.push_back(id);
            end
          end
        end
        if (candidates.size() > 0) begin
          chosen = candidates[random_number() % candidates.size()];
          current_id = chosen;
          if (!interleave) begin
            locked_id = chosen;
          end
          address = beat_address(chosen);
          holding = 1;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(chosen);
          axi_rlast <= beat[chosen] + 1 == burst_beats[chosen][0];
          if (memory.exists(address)) begin
            axi_rdata <= memory[address];
          end else begin
            axi_rdata <= OUTSIDE_RECORD;
            outside_reads++;
          end
          axi_rresp <= error_address.exists(address) ? RESP_SLVERR : RESP_OKAY;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end
    end
  end

endmodule
