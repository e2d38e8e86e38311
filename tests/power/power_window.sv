`timescale 1ns/1ps

module power_window;

  localparam int         ENGINES = 2;
  localparam logic [2:0] TYPE_PU = 3'd5;

  longint unsigned first_ps = 0;
  longint unsigned last_ps = 0;
  longint unsigned end_ps = 0;
  int unsigned     pu_words = 0;
  int unsigned     taken = 0;

  // Valid, ready and data are read half a cycle before the edge that takes the word, where
  // none of them can be changing.
  always @(negedge paisley_mvr_tb.clk) begin
    taken = 0;
    for (int k = 0; k < ENGINES; k++) begin
      if (paisley_mvr_tb.syn_valid[k] === 1'b1 && paisley_mvr_tb.syn_ready[k] === 1'b1
          && paisley_mvr_tb.syn_data[64*k+61 +: 3] === TYPE_PU) begin
        taken++;
      end
    end
  end

  always @(posedge paisley_mvr_tb.clk) begin
    if (taken != 0) begin
      if (pu_words == 0) begin
        first_ps = longint'($floor($realtime * 1000.0 + 0.5));
      end
      last_ps = longint'($floor($realtime * 1000.0 + 0.5));
      pu_words += taken;
      taken = 0;
    end
  end

  // With +window_end_ps the run stops at the last accepted PU word of an earlier run.
  initial begin
    if ($value$plusargs("window_end_ps=%d", end_ps)) begin
      #(1ps * end_ps);
      $display("POWER WINDOW END %0d ps", end_ps);
      $finish;
    end
  end

  final begin
    $display("POWER WINDOW first_ps %0d last_ps %0d pu_words %0d end_ps %0d", first_ps, last_ps, pu_words,
             longint'($floor($realtime * 1000.0 + 0.5)));
  end

endmodule
