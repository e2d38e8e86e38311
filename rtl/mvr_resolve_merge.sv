// HEVC spatial merge candidates with pruning, packed into list order.
module mvr_resolve_merge
  import mvr_pkg::*;
(
  input  motion_t [4:0]    nb,
  input  logic [4:0]       nb_avail,
  input  logic [4:0]       nb_merge_ok,
  output logic [3:0][4:0]  slot_select,      // [list position][candidate], candidates in order A1, B1, B0, A0, B2
  output logic [2:0]       spatial_count
);

  logic [4:0] usable;
  logic       a1;
  logic       b1;
  logic       b0;
  logic       a0;
  logic       b2;
  logic [4:0] found;
  logic [2:0] position;

  // AVAILABILITY
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      usable[k] = nb_avail[k] & nb_merge_ok[k] & (nb[k].pf0 | nb[k].pf1);
    end
  end

  // PRUNING
  // Stored motion has zero fields for an unused list, so whole words are compared.
  assign a1 = usable[NB_A1];
  assign b1 = usable[NB_B1] & !(usable[NB_A1] & (nb[NB_A1] == nb[NB_B1]));
  assign b0 = usable[NB_B0] & !(usable[NB_B1] & (nb[NB_B1] == nb[NB_B0]));
  assign a0 = usable[NB_A0] & !(usable[NB_A1] & (nb[NB_A1] == nb[NB_A0]));
  assign b2 = usable[NB_B2]
            & !(usable[NB_A1] & (nb[NB_A1] == nb[NB_B2]))
            & !(usable[NB_B1] & (nb[NB_B1] == nb[NB_B2]))
            & !(a1 & b1 & b0 & a0);

  assign found = {b2, a0, b0, b1, a1};

  // LIST POSITIONS
  always_comb begin
    slot_select = '0;
    position = 3'd0;
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < 4; i++) begin
        slot_select[i][j] = found[j] & (position == 3'(i));
      end
      position = position + {2'd0, found[j]};
    end
    spatial_count = position;
  end

endmodule
