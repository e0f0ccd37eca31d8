Clone list
==========

No register has been cloned. On the release layout every register that the specification names as
a clone candidate meets timing with at least 52.9 ps of setup slack at SS, because placement repair
buffers their nets, and none of them is on the block's worst path (+31.9 ps, from the smoothing
engine's pct_level registers into the percentile unit's merge_count). A register that later limits
timing is cloned and gets its slack before and after here.

Run: ``make clone-candidates`` (scripts/fanout_registers.tcl) on the release layout of commit
9734bef with its hold ECO, SS corner, propagated clocks, parasitics extracted from the routing. The
slack fell from the previous layout (commit 6759ea9, 100.4 ps at worst) because the clock tree and
the hold repair changed with the rewired scan chains.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - largest fan-out of one register
     - worst setup slack through the group (ps)
     - worst register
   * - segment select, accumulate
     - 6
     - 10
     - 66.8
     - acc_seg_r2[1]
   * - segment select, lookup
     - 6
     - 10
     - 52.9
     - lkp_seg_r2[2]
   * - frame parity
     - 1
     - 6
     - 657.9
     - u_frame_ctrl.acc_next_set
   * - configuration, enable
     - 1
     - 5
     - 247.7
     - u_regs.cfg_enable
   * - configuration, gains
     - 36
     - 7
     - 85.0
     - u_regs.g_gain[1].value[1]
   * - configuration, breakpoints
     - 1,680
     - 11
     - 58.4
     - u_regs.g_bp[48].value[3]
   * - acc_ready
     - 1
     - 2
     - 115.0
     - u_frame_ctrl.acc_ready_q

The fan-out is counted on the register's own output net, after the buffers that placement repair
inserted.

Release 1.3
-----------

At the speed grade's period of 0.909 ns no register limits timing either, so none was cloned. By the
sign-off timer at SS on release 1.3's layout, the ends whose worst path starts at a segment-select
register pass with +90.2 ps, at the frame-parity register with +768.8 ps, at a configuration
register with +112.0 ps and at acc_ready_q with +753.4 ps; the acc_ready port passes with +180.5 ps
(run record of the speed grade, section Clone list). On release 1.2's layout timed at 0.909 ns the
segment select had missed by 23.0 ps, and synthesis at the new period closed it.

