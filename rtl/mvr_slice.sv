// One-entry register slice with registered valid, data and ready, taking a word every second cycle.
module mvr_slice #(
  parameter int WIDTH     = 64,
  parameter bit GATE_DATA = 1'b0                // data register behind its own clock gates
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stop,                // from the next cycle on, accept nothing
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             full                 // an entry is held
);

  logic accept;
  logic deliver;
  logic full_next;

  // HANDSHAKES
  // in_ready is only high while the entry is empty, so a word is never taken and given in
  // one cycle, and both handshakes see nothing but registers on this side.
  assign accept    = in_valid && in_ready;
  assign deliver   = out_valid && out_ready;
  assign full_next = accept || (full && !deliver);

  always_ff @(posedge clk) begin
    if (rst) begin
      full      <= 1'b0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      full      <= full_next;
      in_ready  <= !stop && !full_next;
      out_valid <= full_next;
    end
  end

  // DATA
  if (GATE_DATA) begin : g_gated
    mvr_gated_register #(
      .WIDTH (WIDTH)
    ) u_data (
      .clk     (clk),
      .enable  (accept),
      .scan_en (scan_en),
      .d       (in_data),
      .q       (out_data)
    );
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (accept) begin
        out_data <= in_data;
      end
    end
  end

endmodule
