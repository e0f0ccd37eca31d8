Final whole sign-off run
========================

Run: ``make final`` then ``signoff run signoff/kde_engine.toml --record`` at commit 5b9800e, which
adds the hold ECO stage to the layout of the second whole run, 06:45 to 07:02.

The second run had failed on one hold miss of 1.8 ps at FF, at a write-data pin of a lookup copy.
The ECO stage on the routed database added 129 hold buffers and resized 12 cells, re-routed 274 nets
incrementally and left setup unchanged. The run then gave SIGNOFF PASS, and its figures are in
runs/signoff.csv.

Report, verdict lines (notes left out)::

    signoff 1.6d: kde_engine (block, asap7); logs in build/signoff/kde_engine
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  macros       11 of 11 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  crossings    10 of 10 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  corners      11 of 11 items passed, 235 s
    PASS  slack        42 of 42 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  routing      5 of 5 items passed, 376 s
    PASS  rtl          6 of 6 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 964 s
    PASS  clocks       16 of 16 items passed, 964 s
    PASS  constrained  19 of 19 items passed, 965 s
    PASS  sdc          21 of 21 items passed, 965 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    DONE 0

.. list-table:: Before and after the ECO stage (sign-off figures, ps)
   :header-rows: 1

   * - figure
     - second run (06:26)
     - final run
   * - setup slack SS / TT / FF, func
     - 16.8 / 190.1 / 247.5
     - 16.8 / 190.1 / 247.8
   * - hold slack SS / TT / FF, func and shift
     - 17.6 / 10.0 / -1.8
     - 19.5 / 12.4 / 8.3
   * - placed cells
     - 62,155
     - 62,284
   * - cell area
     - 10,646 um2
     - 10,657 um2
   * - IR drop
     - 2.40 %
     - 2.41 %

Not checked by the command and covered by the project's own scripts on the same layout
(``make own-checks``, all pass): insertion delay 307.3 ps at SS, SLVT share 11.4 %, stage balance
spread 51.8 ps, outline and starting utilization, the four-state check after reset on the RTL and the
final netlist, and the scan shift through all eight chains (13,865 flops). The constraints set no
clock-path slew limit, so the clock-slew script only reports that. The block is one flat level, so
flat timing across levels does not arise. The SRAM figures rest on the kit's typical-only fakeram
views and are estimates.
