`timescale 1ns/1ps

module mvr_tb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // HEADER FIELDS
  localparam int RESPONSE = 31;
  localparam int WRITE = 30;
  localparam int ERROR = 29;
  localparam int RETRY = 28;
  localparam int BUSY = 23;

  localparam int RESPONSE_WAIT = 64;               // ring cycles before a packet is lost
  localparam int MAX_TRIES = 100;                  // repeats before an access is taken as hung

  // STATE
  logic [31:0]     send_queue [$];
  logic [31:0]     received_header [$];
  logic [31:0]     received_data [$];
  longint unsigned received_cycle [$];
  bit              have_header = 0;
  logic [31:0]     header_flit = '0;
  int              next_ticket = 0;
  int              serving = 0;
  longint unsigned cycle = 0;
  int              errors = 0;
  int              data_errors = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR ring: %s", $time, message);
    end
  endfunction

  // Response data faults repeat on every access, so only the first few are printed.
  function automatic void fail_data(string message);
    errors++;
    data_errors++;
    if (data_errors <= 3) begin
      $display("%0t ERROR ring: %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] header(int node, bit write, logic [7:0] address);
    return {1'b0, write, 2'b00, 4'(node), 16'h0000, address};
  endfunction

  // FLITS
  always @(posedge ring_clk) begin
    cycle++;
    if (send_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end

    if (ring_rst_n !== 1'b1) begin
      have_header = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (!have_header) begin
        header_flit = ring_out_data;
        have_header = 1;
      end else begin
        received_header.push_back(header_flit);
        received_data.push_back(ring_out_data);
        received_cycle.push_back(cycle);
        have_header = 0;
      end
    end else if (have_header) begin
      fail($sformatf("packet cut after its header %08h", header_flit));
      have_header = 0;
    end
  end

  // CONTROL
  // Users are served in the order they asked, so a loop that releases and takes the master
  // again in one time step cannot starve the others.
  task automatic lock();
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic unlock();
    serving++;
  endtask

  // Drops every flit not yet sent and every packet not yet read, as after a ring reset.
  task automatic flush();
    send_queue.delete();
    received_header.delete();
    received_data.delete();
    received_cycle.delete();
  endtask

  task automatic send(logic [31:0] header_word, logic [31:0] data_word);
    send_queue.push_back(header_word);
    send_queue.push_back(data_word);
  endtask

  task automatic receive(output logic [31:0] header_word, output logic [31:0] data_word,
                         output bit ok);
    int waited = 0;
    while (received_header.size() == 0 && waited < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = received_header.size() > 0;
    if (ok) begin
      header_word = received_header.pop_front();
      data_word = received_data.pop_front();
      void'(received_cycle.pop_front());
    end else begin
      header_word = '0;
      data_word = '0;
    end
  endtask

  // One packet out and its response back, with no repeat.
  task automatic exchange(logic [31:0] header_word, logic [31:0] data_word,
                          output logic [31:0] response, output logic [31:0] response_data);
    bit ok;
    lock();
    send(header_word, data_word);
    receive(response, response_data, ok);
    unlock();
    if (!ok) begin
      fail($sformatf("no response to %08h %08h", header_word, data_word));
    end
  endtask

  // Repeats the request while retry is set. Checks the fields that a response carries back.
  task automatic access(int node, bit write, logic [7:0] address, logic [31:0] data_word,
                        output logic [31:0] response, output logic [31:0] response_data,
                        output int tries);
    logic [31:0] request;
    request = header(node, write, address);
    tries = 0;
    do begin
      exchange(request, data_word, response, response_data);
      tries++;
      if (response[RESPONSE] !== 1'b1 || response[WRITE] !== write ||
          response[27:24] !== 4'(node) || response[7:0] !== address) begin
        fail($sformatf("request %08h answered by %08h", request, response));
        return;
      end
      if ((response[RETRY] === 1'b1 || response[ERROR] === 1'b1) && response_data !== 32'd0) begin
        fail_data($sformatf("request %08h answered by %08h with data %08h, not 0", request, response,
                            response_data));
      end else if (write && response[RETRY] === 1'b0 && response[ERROR] === 1'b0 && response_data !== data_word) begin
        fail_data($sformatf("write %08h %08h answered with data %08h", request, data_word, response_data));
      end
    end while (response[RETRY] === 1'b1 && tries < MAX_TRIES);
    if (response[RETRY] === 1'b1) begin
      fail($sformatf("request %08h still retried after %0d tries", request, tries));
    end
  endtask

  task automatic read(int node, logic [7:0] address, output logic [31:0] value,
                      output logic [31:0] response);
    int tries;
    access(node, 0, address, 32'd0, response, value, tries);
  endtask

  task automatic write(int node, logic [7:0] address, logic [31:0] value,
                       output logic [31:0] response);
    logic [31:0] ignored;
    int tries;
    access(node, 1, address, value, response, ignored, tries);
  endtask

  task automatic expect_read(int node, logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                             string name);
    logic [31:0] response;
    logic [31:0] data_word;
    read(node, address, data_word, response);
    if (response[ERROR] !== 1'b0) begin
      fail($sformatf("%s (node %0d address %02h) read with error, header %08h", name, node, address,
                     response));
    end else if ((data_word & mask) !== (value & mask)) begin
      fail($sformatf("%s (node %0d address %02h) read %08h, expected %08h under mask %08h", name,
                     node, address, data_word, value, mask));
    end
  endtask

  task automatic expect_write(int node, logic [7:0] address, logic [31:0] value, string name);
    logic [31:0] response;
    write(node, address, value, response);
    if (response[ERROR] !== 1'b0) begin
      fail($sformatf("%s (node %0d address %02h) write with error, header %08h", name, node,
                     address, response));
    end
  endtask

endmodule
