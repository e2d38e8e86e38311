// Control of one record-buffer bank, used as a FIFO of record pairs.
module mvr_record_fifo #(
  parameter int NUM_INPUTS = 2
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // RECORDS FROM THE ENGINES
  input  logic [NUM_INPUTS-1:0]           rec_valid,
  output logic [NUM_INPUTS-1:0]           rec_ready,
  input  logic [NUM_INPUTS-1:0][127:0]    rec_data,

  // SRAM BANK
  output logic                            sram_ce,
  output logic                            sram_we,
  output logic [5:0]                      sram_addr,
  output logic [255:0]                    sram_wdata,
  input  logic [255:0]                    sram_rdata,

  // RECORDS TOWARD THE OUTPUT
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [127:0]                    out_data
);

  localparam int WORDS = 64;

  // INPUT ARBITRATION
  // The grant is a register and serves as rec_ready. It is given one cycle ahead to an
  // engine that is not transferring now, and only while the pair will have a free half.
  logic [NUM_INPUTS-1:0] grant;
  logic [NUM_INPUTS-1:0] taken;
  logic [NUM_INPUTS-1:0] candidate;
  logic [NUM_INPUTS-1:0] pick;
  logic                  record_valid;
  logic [127:0]          record;
  logic                  space_next;

  assign rec_ready = grant;
  assign taken = rec_valid & grant;
  assign candidate = rec_valid & ~taken;
  assign record_valid = taken != '0;

  always_comb begin
    record = '0;
    for (int input_index = 0; input_index < NUM_INPUTS; input_index++) begin
      if (taken[input_index]) begin
        record = record | rec_data[input_index];
      end
    end
  end

  mvr_round_robin #(
    .WIDTH (NUM_INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (candidate),
    .advance (space_next),
    .grant   (pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= space_next ? pick : '0;
    end
  end

  // WORD ASSEMBLY
  // Records fill the lower half of a word first. A word with only its lower half is
  // written only when the FIFO is empty, so a backed-up bank still holds two records a word.
  logic [1:0]        pair_valid;
  logic [1:0][127:0] pair_data;
  logic [1:0]        pair_base;
  logic [1:0]        pair_valid_next;
  logic              write_go;

  assign pair_base = write_go ? 2'b00 : pair_valid;

  always_comb begin
    pair_valid_next = pair_base;
    if (record_valid && !pair_base[0]) begin
      pair_valid_next[0] = 1'b1;
    end else if (record_valid) begin
      pair_valid_next[1] = 1'b1;
    end
  end

  assign space_next = pair_valid_next != 2'b11;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 2'b00;
    end else begin
      pair_valid <= pair_valid_next;
    end
  end

  // Each half loads under its own gate, so the data needs no hold multiplexer.
  logic [1:0] pair_load;

  assign pair_load[0] = record_valid && !pair_base[0];
  assign pair_load[1] = record_valid && pair_base[0];

  for (genvar half = 0; half < 2; half++) begin : g_pair
    mvr_gated_register #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .enable  (pair_load[half]),
      .scan_en (scan_en),
      .d       (record),
      .q       (pair_data[half])
    );
  end

  // FIFO STATE
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       word_count;
  logic [WORDS-1:0] upper_half_valid;         // the word holds a second record
  logic             read_go;
  logic             read_pending;
  logic             read_pending_upper;
  logic             last_was_write;
  logic             write_want;
  logic             read_want;
  logic [1:0]       buffer_valid;
  logic [1:0][127:0] buffer_data;

  assign write_want = word_count != 7'(WORDS)
                   && (pair_valid == 2'b11 || (pair_valid == 2'b01 && word_count == '0));
  assign read_want = word_count != '0 && !read_pending && buffer_valid == 2'b00;

  // The single port alternates when both sides want it.
  assign write_go = write_want && (!read_want || !last_was_write);
  assign read_go = read_want && !write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
      read_pending <= 1'b0;
      last_was_write <= 1'b0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_go) begin
        word_count <= word_count + 1'b1;
      end else if (read_go) begin
        word_count <= word_count - 1'b1;
      end
      read_pending <= read_go;
      if (write_go || read_go) begin
        last_was_write <= write_go;
      end
    end
  end

  // Sixteen words share a clock gate, opened by a wanted write to one of them.
  for (genvar group = 0; group < WORDS / 16; group++) begin : g_upper_half
    logic        half_clk;
    logic [15:0] halves;

    mvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_want && (write_pointer[5:4] == 2'(group))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (write_go) begin
        halves[write_pointer[3:0]] <= pair_valid[1];
      end
    end

    assign upper_half_valid[16*group +: 16] = halves;
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_pending_upper <= upper_half_valid[read_pointer];
    end
  end

  // SRAM ACCESS
  assign sram_ce = write_go || read_go;
  assign sram_we = write_go;
  assign sram_addr = write_go ? write_pointer : read_pointer;
  assign sram_wdata = {pair_data[1], pair_data[0]};

  // READ BUFFER
  // The macro data is valid the cycle after the read and is taken without logic in front.
  logic out_take;

  assign out_valid = buffer_valid != 2'b00;
  assign out_data = buffer_valid[0] ? buffer_data[0] : buffer_data[1];
  assign out_take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 2'b00;
    end else if (read_pending) begin
      buffer_valid <= {read_pending_upper, 1'b1};
    end else if (out_take && buffer_valid[0]) begin
      buffer_valid[0] <= 1'b0;
    end else if (out_take) begin
      buffer_valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer_data <= sram_rdata;
    end
  end

endmodule
