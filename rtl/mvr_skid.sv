// Two-entry skid buffer with its ready output taken straight from a register.
module mvr_skid #(
  parameter int WIDTH      = 64,
  parameter bit CLEAR_DATA = 1'b0,              // clear the output data in reset
  parameter bit GATE_DATA  = 1'b0,              // data registers behind their own clock gates
  parameter bit PORT_GATES = 1'b0               // gates open on the registered ready alone
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stop,                // neither accept nor deliver
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic accept;
  logic deliver;
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;

  // HANDSHAKES
  // in_ready is low whenever the spare entry is full, so an accepted word always has a place.
  assign accept = in_valid && in_ready;
  assign deliver = head_valid && out_ready && !stop;
  assign head_free = !head_valid || deliver;

  assign out_valid = head_valid && !stop;
  assign out_data = head_data;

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
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !stop && !spare_valid_next;
    end
  end

  // DATA
  logic head_load;
  logic spare_load;

  // With PORT_GATES the incoming valid reaches no gate enable, since it comes from a
  // port with 30% of the period left. An empty entry then also loads while nothing
  // arrives, which its valid bit ignores.
  logic head_gate;
  logic spare_gate;

  assign head_load  = head_free && (spare_valid || accept);
  assign spare_load = accept && !head_free;
  assign head_gate  = PORT_GATES ? head_free && (spare_valid || in_ready) : head_load;
  assign spare_gate = PORT_GATES ? in_ready && head_valid : spare_load;

  if (GATE_DATA) begin : g_gated
    // Each entry loads only under its own gates, so the data needs no hold multiplexer.
    mvr_gated_register #(
      .WIDTH (WIDTH)
    ) u_head (
      .clk     (clk),
      .enable  (head_gate || (CLEAR_DATA && rst)),
      .scan_en (scan_en),
      .d       ((CLEAR_DATA && rst) ? '0 : (spare_valid ? spare_data : in_data)),
      .q       (head_data)
    );

    mvr_gated_register #(
      .WIDTH (WIDTH)
    ) u_spare (
      .clk     (clk),
      .enable  (spare_gate),
      .scan_en (scan_en),
      .d       (in_data),
      .q       (spare_data)
    );
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (CLEAR_DATA && rst) begin
        head_data <= '0;
      end else if (head_load && spare_valid) begin
        head_data <= spare_data;
      end else if (head_load) begin
        head_data <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (spare_load) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
