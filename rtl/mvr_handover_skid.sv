// Two-entry skid buffer at a pair's hand-over input, fed by the port or by the pair's own second engine.
module mvr_handover_skid #(
  parameter int WIDTH = 328
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             loop,                // from the next cycle on, take the loop-back

  // PORT FROM THE OTHER PAIR
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  // LOOP-BACK FROM THE SECOND ENGINE
  input  logic             loop_valid,
  output logic             loop_ready,
  input  logic [WIDTH-1:0] loop_data,

  // TO THE FIRST ENGINE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             held                 // an entry is held
);

  logic             looped;                     // loop as the readies were formed
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic             accept;
  logic             deliver;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic [WIDTH-1:0] in_data;

  // HANDSHAKES
  // Both readies are registers formed from the same sample of loop, so at most one source
  // can hand a word over in a cycle, and the source multiplexer follows that sample.
  assign accept    = (port_valid && port_ready) || (loop_valid && loop_ready);
  assign in_data   = looped ? loop_data : port_data;
  assign deliver   = head_valid && out_ready;
  assign head_free = !head_valid || deliver;

  assign out_valid = head_valid;
  assign out_data  = head_data;
  assign held      = head_valid || spare_valid;

  // OCCUPANCY
  always_comb begin
    if (head_free) begin
      head_valid_next = spare_valid || accept;
      spare_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      looped      <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      port_ready  <= 1'b0;
      loop_ready  <= 1'b0;
    end else begin
      looped      <= loop;
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      port_ready  <= !loop && !spare_valid_next;
      loop_ready  <= loop && !spare_valid_next;
    end
  end

  // DATA
  // Each entry loads only under its own gates, so the data needs no hold multiplexer.
  // The gates open on the registered readies, not on the port's valid: an input must
  // reach a register within 30% of the period, and a clock gate's enable, taken early on
  // the tree, did not. An entry then also loads while it is empty and nothing arrives,
  // which its valid bit ignores.
  logic can_take;
  logic head_load;
  logic spare_load;

  assign can_take   = port_ready || loop_ready;
  assign head_load  = head_free && (spare_valid || can_take);
  assign spare_load = can_take && head_valid;

  mvr_gated_register #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .d       (spare_valid ? spare_data : in_data),
    .q       (head_data)
  );

  mvr_gated_register #(
    .WIDTH (WIDTH)
  ) u_spare (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .d       (in_data),
    .q       (spare_data)
  );

endmodule
