// Rules between engine units that the stores and the resolver rely on.
module mvr_store_rules (
  input logic clk,
  input logic write_enable,
  input logic bank,
  input logic load_valid,
  input logic load_bank
);

  // The top-row banks share one write bus per block between the write-back and the load,
  // so a load into the bank that a PU writes back to would take the PU's columns.
  always @(posedge clk) begin
    if (load_valid && write_enable && (load_bank == bank)) begin
      $display("BENCH FAIL: a load and a write-back meet in top-row bank %0d at %0t", bank, $time);
      $fatal(1);
    end
  end

endmodule

module mvr_resolver_rules
  import mvr_pkg::*;
(
  input logic    clk,
  input logic    rst,
  input logic    in_valid,
  input pu_ctx_t in_pu
);

  // One scale-table lookup by ref_l0 and ref_l1 serves merge PUs too, whose target is
  // reference index 0 in both lists.
  always @(posedge clk) begin
    if (!rst && in_valid && in_pu.merge && (in_pu.ref_l0 != 4'd0 || in_pu.ref_l1 != 4'd0)) begin
      $display("BENCH FAIL: a merge PU enters the resolver with reference indices %0d and %0d at %0t",
               in_pu.ref_l0, in_pu.ref_l1, $time);
      $fatal(1);
    end
  end

endmodule

bind mvr_engine_stores mvr_store_rules u_store_rules (.*);
bind mvr_resolver mvr_resolver_rules u_resolver_rules (.*);
