Clone list
==========

No register has been cloned: every register that the specification names as a clone candidate
meets timing on the routed layout with over 100 ps of setup slack at SS, because placement repair
buffers their nets. The table is the starting point of the list; a register that later limits timing
is cloned and gets its slack before and after here.

Run: ``make clone-candidates`` (scripts/fanout_registers.tcl) on the routed layout of commit 6759ea9
with its hold ECO, SS corner, propagated clocks, parasitics extracted from the routing.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - largest fan-out of one register
     - worst setup slack through the group (ps)
     - worst register
   * - segment select, accumulate
     - 6
     - 9
     - 146.2
     - acc_seg_r2[1]
   * - segment select, lookup
     - 6
     - 11
     - 115.5
     - lkp_seg_r2[5]
   * - frame parity
     - 1
     - 6
     - 659.2
     - u_frame_ctrl.acc_next_set
   * - configuration, enable
     - 1
     - 5
     - 240.7
     - u_regs.cfg_enable
   * - configuration, gains
     - 36
     - 9
     - 114.6
     - u_regs.g_gain[2].value[7]
   * - configuration, breakpoints
     - 1,680
     - 11
     - 100.4
     - u_regs.g_bp[27].value[0]
   * - acc_ready
     - 1
     - 2
     - 107.1
     - u_frame_ctrl.acc_ready_q

The fan-out is counted on the register's own output net, after the buffers that placement repair
inserted.
