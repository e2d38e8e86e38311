// Behavioural model of the LVT kit cell that the RTL instantiates: the clamp AND2.
module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
