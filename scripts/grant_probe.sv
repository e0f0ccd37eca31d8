// Prints the time of every lookup grant (lkp_open rising), from which the power window is taken.
module grant_probe (
  input logic clk,
  input logic lkp_open
);
  timeunit 1ns;
  timeprecision 1ps;

  logic open_before = 1'b0;
  int   grants = 0;

  always @(posedge clk) begin
    open_before <= lkp_open;
    if (lkp_open === 1'b1 && open_before !== 1'b1) begin
      $display("GRANT %0d at %0.1f ns", grants, $realtime);
      grants <= grants + 1;
    end
  end
endmodule

bind kde_engine grant_probe u_grant_probe (.clk(clk_core), .lkp_open(lkp_open));
