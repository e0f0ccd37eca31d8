Second whole sign-off run
=========================

Run: ``make final`` then ``signoff run signoff/kde_engine.toml`` at commit 6759ea9 (the reset bypass
as an instantiated cell, STATUS.idle with enable, the scan-port budgets, the crossing entries and the
shift-mode crossing bound), 06:02 to 06:26.

Verdict FAIL with 27 checks passed. Every failure of the first whole run is gone: crossings (10 of
10), structure, electrical, sdc, constrained and gatesim (24 of 24) now pass, as do DRC (0 markers
beyond a stock block's), LVS, routing (0 router violations), grid, IR drop (2.40 % against 3 %),
coverage, mutants and equivalence. Two items remain::

    FAIL  slack        40 of 42 items passed, 356 s
          fail hold/func/FF: -0.001784 ns (at least 0), u_smooth.copy_wdata[57]$_DFFE_PP_/QN to
          g_copy[0].u_copy.u_ram/wd_in[57]; 1 of 30831 endpoints miss, by 0.001784 ns in all
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kde_engine: run once with --record, and commit it

The hold miss is one write-data pin of a lookup copy, fed from the smoothing engine's word register.
The fakeram inputs need about 50 ps of hold, and the flow repaired hold at global route with a 10 ps
margin; detailed routing then took 1.8 ps. It is fixed by an ECO stage on the routed database, and
the record follows once the layout passes.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +16.8 / +190.1 / +247.5 ps
   * - hold slack, SS / TT / FF (func)
     - +17.6 / +10.0 / -1.8 ps
   * - setup slack, shift, SS
     - +2,209.5 ps
   * - clock latency, skew, port skew, clock slew
     - 260.5 ps, 40.1 ps, 24.9 ps, 29.4 ps
   * - die, core
     - 170.262 x 204.314 um (34,787 um2), core 31,594 um2
   * - utilization
     - 61.0 % (cells, taps and macros over the core)
   * - cells
     - 48,699 synthesized, 62,155 placed
   * - power, IR drop
     - 75.9 mW (58.3 mW in the ten SRAMs), 2.40 % (16.8 mV)
