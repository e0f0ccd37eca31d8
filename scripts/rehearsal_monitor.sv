// Checks that the spare flop of the metal-only rehearsal follows its register every clk_core cycle.
module rehearsal_monitor #(
  parameter string REGISTER = "",
  parameter string SOURCE = "",
  parameter string FLOP = "",
  parameter int    MIN_CYCLES = 1000,
  parameter int    MIN_TOGGLES = 20,
  parameter int    SHOWN_MISMATCHES = 5
) (
  input logic clk,
  input logic reset_n,
  input logic source,           // QN net of the register
  input logic flop_qn           // QN of the spare flop
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned checked = 0;
  int unsigned mismatches = 0;
  int unsigned toggles = 0;
  int unsigned unknown = 0;
  bit          reset_seen = 1'b0;
  bit          armed = 1'b0;
  logic        previous_source;
  bit          previous_known = 1'b0;

  // SAMPLING
  // Both nets are read on the falling edge, half a period away from the edge that moves them, so
  // the check does not depend on the order of events at the rising edge.
  always @(negedge clk) begin
    if (reset_n !== 1'b1) begin
      reset_seen = reset_seen | (reset_n === 1'b0);
      armed = 1'b0;
    end else if (reset_seen) begin
      if (armed) begin
        if (previous_source === 1'b0 || previous_source === 1'b1) begin
          checked++;
          if (flop_qn !== ~previous_source) begin
            mismatches++;
            if (mismatches <= SHOWN_MISMATCHES)
              $display("REHEARSAL MISMATCH at %0.3f ns: %s QN was %b before the edge, %s QN is %b, expected %b",
                       $realtime, REGISTER, previous_source, FLOP, flop_qn, ~previous_source);
          end
        end else begin
          unknown++;
        end
        if ((source === 1'b0 || source === 1'b1) && previous_known && source !== previous_source)
          toggles++;
      end
      armed = 1'b1;
    end
    previous_source = source;
    previous_known = (source === 1'b0 || source === 1'b1);
  end

  // VERDICT
  final begin
    if (mismatches > 0)
      $display("REHEARSAL FAIL: %0d of %0d cycles mismatched (%s QN against %s QN), %0d toggles of %s",
               mismatches, checked, FLOP, REGISTER, toggles, SOURCE);
    else if (checked < MIN_CYCLES || toggles < MIN_TOGGLES)
      $display("REHEARSAL FAIL: %0d cycles checked and %0d toggles of %s, at least %0d and %0d needed (%0d cycles with %s unknown)",
               checked, toggles, SOURCE, MIN_CYCLES, MIN_TOGGLES, unknown, SOURCE);
    else
      $display("REHEARSAL PASS: %0d cycles checked, %0d toggles of %s", checked, toggles, SOURCE);
  end
endmodule
