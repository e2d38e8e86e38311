// Collocated motion vector of one list, bottom-right block first, then the centre.
module mvr_resolve_col
  import mvr_pkg::*;
#(
  parameter bit LIST = 1'b0
) (
  input  logic              enable,            // TMVP on and the list in use
  input  logic              no_backward,
  input  logic              col_from_l0,
  input  col_t              bottom_right,
  input  logic              bottom_right_avail,
  input  col_t              centre,            // arrives late in the cycle
  input  logic              centre_avail,
  input  logic              target_long_term,
  output logic              avail,
  output logic [31:0]       mv,                // {y, x}
  output logic [15:0]       tx,
  output logic [7:0]        distance
);

  logic       br_list;
  logic       br_ok;
  logic       centre_list;
  logic       centre_ok;
  logic       unused_fields;

  // LIST OF THE COLLOCATED MOTION
  always_comb begin
    if (!bottom_right.pf0) begin
      br_list = 1'b1;
    end else if (!bottom_right.pf1) begin
      br_list = 1'b0;
    end else if (no_backward) begin
      br_list = LIST;
    end else begin
      br_list = col_from_l0;
    end
  end

  always_comb begin
    if (!centre.pf0) begin
      centre_list = 1'b1;
    end else if (!centre.pf1) begin
      centre_list = 1'b0;
    end else if (no_backward) begin
      centre_list = LIST;
    end else begin
      centre_list = col_from_l0;
    end
  end

  // INTER AND OF MATCHING LONG-TERM KIND
  assign br_ok = enable
               & bottom_right_avail
               & !bottom_right.err
               & (bottom_right.pf0 | bottom_right.pf1)
               & ((br_list ? bottom_right.lt1 : bottom_right.lt0) == target_long_term);
  assign centre_ok = enable
                   & centre_avail
                   & !centre.err
                   & (centre.pf0 | centre.pf1)
                   & ((centre_list ? centre.lt1 : centre.lt0) == target_long_term);

  // CHOICE
  // The bottom-right test settles early, so only the centre's own list choice lies behind
  // the late centre record.
  always_comb begin
    avail = br_ok | centre_ok;
    if (br_ok) begin
      mv = br_list ? {bottom_right.mv1y, bottom_right.mv1x} : {bottom_right.mv0y, bottom_right.mv0x};
      tx = br_list ? bottom_right.tx1 : bottom_right.tx0;
      distance = br_list ? bottom_right.dist1 : bottom_right.dist0;
    end else begin
      mv = centre_list ? {centre.mv1y, centre.mv1x} : {centre.mv0y, centre.mv0x};
      tx = centre_list ? centre.tx1 : centre.tx0;
      distance = centre_list ? centre.dist1 : centre.dist0;
    end
  end

  assign unused_fields = ^{bottom_right.reserved, bottom_right.col_zero, centre.reserved, centre.col_zero};

endmodule
