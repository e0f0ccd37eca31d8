First whole sign-off run
========================

Run: ``signoff run signoff/kde_engine.toml`` on the first routed layout (RTL of 03:59, SMOOTH_WIDTH 8,
constraints before the scan-port and crossing changes), 04:30 to 04:55.

Verdict FAIL. DRC, LVS, grid, IR drop (2.13 % against 3 %), power (76.4 mW, of which 58.4 mW are the
SRAM macros at 3 mW each and their own activity), routing, equivalence, the RTL check and the bench
passed. These failed:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - report line
     - cause and fix
   * - crossings
     - ``4305 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
       u_smooth.position[9] (clk_core), ...``
     - Synthesis built the reset synchronizer's scan bypass as an OA222 with a consensus term, so the
       raw reset reached 4,224 core registers structurally with scan_mode held at 0. The bypass is
       now an instantiated AND-OR cell, and the crossings are listed in the configuration.
   * - structure
     - ``1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]``
     - HTRANS[0] only tells SEQ from NONSEQ; listed with that reason.
   * - gatesim
     - ``synth/test=reset_both,seed=1 | ... BENCH FAIL 0.500 ns [reset] flag beat (tag c656) with no
       accepted lookup beat in flight``
     - The bench judged flg_valid before the core reset had acted, from a random start state. The
       bench now starts judging core outputs once the reset has taken hold.
   * - slack
     - ``setup/shift/SS | -2.6398 ns, scan_en to clockgate$_257/SE``
     - scan_en has a 3 ns delay against each clock, and its paths into the other domain met the 1 ns
       crossing bound. The shift mode now bounds crossings by its own 10 ns period.
   * - slack
     - ``hold/func/FF | -0.000895 ns, u_smooth.raw[2][53]$_DFF_P_/QN to
       u_accum.g_unit[2].u_unit.read_data[43]$_DFFE_PP_/SI``
     - A scan link between flops on different clock leaves; the later layouts repair hold on scan
       links at both corners.
   * - electrical
     - ``port_buffers | 130 ports meet logic with no buffer or pad between``
     - The stitch stage now buffers every port.
   * - sdc, constrained
     - ``scan_in[0] ... no set_driving_cell``, ``8 inputs have no set_input_delay: scan_in[0] ...``,
       and shift-mode ports with no [[timing.port]] entry
     - The functional constraints give the scan ports a core-port budget, and the configuration
       gives every port a budget in both modes.
   * - record
     - ``runs/signoff.csv has no row for kde_engine``
     - Recorded once the layout signs off.

The run also measured the clock: latency 282 ps, skew 37 ps, port skew 19 ps.
