// Round-robin arbiter that gives priority to the requesters after the last grant.
module mvr_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,             // the current grant is taken
  output logic [WIDTH-1:0] grant                // one-hot, zero without a request
);

  logic [WIDTH-1:0] after_last;                 // requesters above the last grant
  logic [WIDTH-1:0] masked_request;

  // LOWEST REQUEST FIRST, ABOVE THE LAST GRANT BEFORE ALL OTHERS
  assign masked_request = request & after_last;

  always_comb begin
    if (masked_request != '0) begin
      grant = masked_request & (~masked_request + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  // PRIORITY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (advance && grant != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
