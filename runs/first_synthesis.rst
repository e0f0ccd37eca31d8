First synthesis and the choice of SMOOTH_WIDTH
==============================================

Run: ``make synth units place`` at SMOOTH_WIDTH 4 and 8, RTL of commit 0efac37 (the accumulator,
the last unit, landed then). SS corner, LVT with SLVT allowed, ideal clocks at placement.

The per-unit count comes from a second synthesis that keeps each module, so its totals lie 5 to 7 %
above the flat netlist, where logic is optimized across module borders.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - instances
     - W = 4
     - W = 8
   * - kde_accum
     - 1
     - 15,957
     - 15,919
   * - kde_norm
     - 12
     - 6,585
     - 6,519
   * - kde_regs
     - 1
     - 5,886
     - 6,084
   * - kde_pctl
     - 1
     - 5,116
     - 8,329
   * - kde_smooth
     - 1
     - 5,051
     - 6,515
   * - kde_quant
     - 4
     - 4,684
     - 4,676
   * - top's own logic
     - 1
     - 1,345
     - 1,346
   * - kde_count_bank
     - 8
     - 632
     - 632
   * - kde_frame_ctrl
     - 1
     - 445
     - 440
   * - kde_lookup
     - 1
     - 416
     - 420
   * - kde_handshake
     - 1
     - 395
     - 395
   * - kde_ahb
     - 1
     - 151
     - 151
   * - kde_lookup_bank
     - 2
     - 22
     - 22
   * - kde_reset_sync
     - 1
     - 10
     - 10
   * - total by unit
     -
     - 46,695
     - 51,458
   * - flat netlist
     -
     - 43,639
     - 48,709

W = 8 lies 1,458 cells from the planned 50,000 by unit (1,291 flat) and W = 4 lies 3,305 (6,361
flat), so SMOOTH_WIDTH is set to 8. W = 16 was not synthesized: the smoothing engine and the
percentile unit do not build at that width. Their W = 4 to W = 8 growth (about 4,700 cells) suggests
roughly 60,000 cells at W = 16, an estimate only.

The accumulator is the largest unit at a third of the block. Its four update units hold 16-pair
increment queues, which a sweep of queue depth against frame time set (see the accumulator's notes in
the specification). The plan's unit lower bound of 60,000 to 65,000 cells at W = 8 did not hold,
mainly because the percentile unit merges equal levels before updating the histogram and keeps only
levels 8 to 38.

.. list-table:: Placed at SS (ideal clocks, 5 % derates, uncertainty)
   :header-rows: 1

   * - W
     - die (um)
     - utilization after placement
     - clk_core worst slack
     - R0-R1 / R1-R2 / R2-R3 (ps)
   * - 4
     - 167.292 x 200.750
     - 56.8 %
     - +49.5 ps
     - 836 / 886 / 881
   * - 8
     - 170.262 x 204.314
     - 56.8 %
     - +61.8 ps
     - 850 / 833 / 832

The die is sized from the synthesized netlist at 53 %; the scan swap and placement repair then
raise utilization to 56.8 %. The stage figures are arrival times at the capturing register.
