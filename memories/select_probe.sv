// Checks in every clock cycle which macros of a memory wrapper have ce_in high.
package macro_select_pkg;
  bit enabled [string];     // ce_in of every macro, by the path of its probe
endpackage

module macro_enable_probe (
  input logic ce_in
);
  always_comb
    macro_select_pkg::enabled[$sformatf("%m")] = ce_in === 1'b1;
endmodule

// An access that is not whole enables the one macro of its part, a whole access enables every
// macro of the wrapper, and an idle cycle none. The macro of each part is learnt at its first
// access and must stay the same.
module macro_select_probe #(
  parameter int PARTS = 2
) (
  input logic       clk,
  input logic       scan_en,
  input logic       access,
  input logic       whole,
  input logic [1:0] part
);
  timeunit 1ns;
  timeprecision 1ps;

  string   own;
  string   scope;
  string   macros [$];
  int      part_macro [PARTS];
  longint  cycles = 0;
  longint  idle = 0;
  longint  single = 0;
  longint  every = 0;
  longint  faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 5)
      $display("FAIL SELECT %s at %0.1f ns: %s", scope, $realtime, text);
  endfunction

  // The macros are found by the paths of their probes, below the wrapper that holds this probe
  function automatic void find_macros();
    string prefix;
    int    last;

    last = own.len() - 1;
    while (last > 0 && own[last] != ".")
      last--;
    scope = own.substr(0, last - 1);
    prefix = {scope, "."};
    foreach (macro_select_pkg::enabled[path])
      if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
        macros.push_back(path);
    for (int index = 0; index < PARTS; index++)
      part_macro[index] = -1;
  endfunction

  initial
    own = $sformatf("%m");

  always @(posedge clk) begin
    int count;
    int which;
    int slot;

    if (cycles == 0)
      find_macros();
    cycles++;
    count = 0;
    which = -1;
    slot = int'(part);
    foreach (macros[index])
      if (macro_select_pkg::enabled[macros[index]]) begin
        count++;
        which = index;
      end
    if (macros.size() != PARTS) begin
      if (cycles == 1)
        fault($sformatf("%0d macros found, the wrapper has %0d", macros.size(), PARTS));
    end else if (scan_en !== 1'b0) begin
      ;
    end else if (access !== 1'b1) begin
      if (count != 0)
        fault($sformatf("%0d macros enabled in an idle cycle", count));
      else
        idle++;
    end else if (whole === 1'b1) begin
      if (count != PARTS)
        fault($sformatf("a whole access enabled %0d of %0d macros", count, PARTS));
      else
        every++;
    end else if (count != 1) begin
      fault($sformatf("an access of part %0d enabled %0d of %0d macros", slot, count, PARTS));
    end else if (slot >= PARTS) begin
      fault($sformatf("an access of part %0d, the wrapper has %0d", slot, PARTS));
    end else if (part_macro[slot] == -1) begin
      foreach (part_macro[other])
        if (part_macro[other] == which)
          fault($sformatf("part %0d enabled the macro of part %0d", slot, other));
      part_macro[slot] = which;
      single++;
    end else if (part_macro[slot] != which) begin
      fault($sformatf("an access of part %0d enabled %s, before %s", slot, macros[which], macros[part_macro[slot]]));
    end else begin
      single++;
    end
  end

  final
    $display("SELECT %s macros %0d cycles %0d idle %0d single %0d whole %0d faults %0d",
             scope, macros.size(), cycles, idle, single, every, faults);
endmodule

// MACROS
bind fakeram7_128x64 macro_enable_probe u_enable (.ce_in(ce_in));
bind fakeram7_256x32 macro_enable_probe u_enable (.ce_in(ce_in));

// WRAPPERS
// A count bank's part is the half that holds the word, and a lookup copy's the quarter of the code
// that is read; a line write is whole.
bind kde_count_bank macro_select_probe #(.PARTS(2)) u_select (
  .clk     (clk),
  .scan_en (scan_en),
  .access  (sweep | (owner_smooth ? sm_ce : acc_ce)),
  .whole   (1'b0),
  .part    ({1'b0, sweep ? sweep_addr[7] : owner_smooth ? sm_addr[7] : acc_addr[7]})
);

bind kde_lookup_bank macro_select_probe #(.PARTS(4)) u_select (
  .clk     (clk),
  .scan_en (scan_en),
  .access  (we | re),
  .whole   (we),
  .part    (rquarter)
);
