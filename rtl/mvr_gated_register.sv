// Data register that loads in slices of bits, each slice behind its own clock gate.
module mvr_gated_register #(
  parameter int WIDTH = 64,
  parameter int SLICE = 32                      // bits behind one gate
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Slices of neighbouring bits keep each gate's tree local, so the gated branches stay as
  // shallow as those of the gates that synthesis adds.
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW  = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic            slice_clk;
    logic [BITS-1:0] bits;

    mvr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      bits <= d[LOW +: BITS];
    end

    assign q[LOW +: BITS] = bits;
  end

endmodule
