Runs
====

One row for each run that decided something. Slack figures are in ps: setup at SS in the functional
mode, hold at the worst corner. Layout figures before routing use ideal clocks. Records of the runs
are in the files named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 13 9 6 9 8 6 16 21

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - W = 4, RTL of 03:59
     - placement
     - 0 (+49.5)
     - 0
     - not timed
     - not routed
     - not run
     - die 167.3 x 200.8 um, 45,834 cells
     - first_synthesis.rst
   * - W = 8, RTL of 03:59
     - placement
     - 0 (+61.8)
     - 0
     - not timed
     - not routed
     - not run
     - die 170.3 x 204.3 um, 51,069 cells
     - first_synthesis.rst
   * - W = 8, first whole sign-off, 04:30
     - GDS, sign-off FAIL
     - 0 (+34.3)
     - 0
     - -0.9 (FF)
     - 0
     - 0
     - cell area 10,861 um2, 61,687 cells
     - first_full_signoff.rst
   * - W = 8, commit 6759ea9, 06:01
     - GDS, sign-off FAIL (slack, record)
     - 0 (+16.8)
     - 0
     - -1.8 (FF)
     - 1 edge over adjusted capacity (5 before repair)
     - 0
     - cell area 10,646 um2, 62,155 cells
     - second_full_signoff.rst
   * - W = 8, commit 5b9800e (hold ECO), 06:45
     - GDS, SIGNOFF PASS
     - 0 (+16.8)
     - 0
     - +8.3 (FF)
     - 1 edge over adjusted capacity (5 before repair)
     - 0
     - cell area 10,657 um2, 62,284 cells
     - final_signoff.rst
   * - W = 8, chains rewired by clock leaf, commit b1ef99d, 07:53
     - GDS, flow reports only
     - 0 (+26.6)
     - 0
     - +10.1 (FF, flow)
     - not read
     - 0
     - cell area 10,189 um2, 56,784 cells, 2,645 hold buffers
     - scan_restitch.rst
   * - W = 8, commit 3776ceb (slew limit, narrower exceptions), 07:58
     - GDS, sign-off FAIL (sdc, record)
     - 0 (+31.9)
     - 0
     - +7.5 (FF)
     - 1 edge over adjusted capacity
     - 0
     - cell area 10,193 um2, 56,779 cells, 2,628 hold buffers
     - third_full_signoff.rst, clock_slew_limit.rst, exception_count.rst
   * - W = 8, release build of commit ecb39c1, 08:52
     - GDS, SIGNOFF PASS
     - 0 (+31.9)
     - 0
     - +7.5 (FF)
     - 1 edge over adjusted capacity (5 before repair)
     - 0
     - cell area 10,193 um2, 56,779 cells, 2,628 hold buffers
     - release_1_0.rst
   * - frame-count ECO on release 1.0, gate on the nearest leaf, commit 22a4ebf, 10:57
     - routed ECO, flow reports only
     - 0 (+27.4, flow)
     - 0
     - +10.1 (FF, flow)
     - not read
     - 0
     - 238 cells added, insertion 385.1 then 371.8 ps (missed)
     - eco_frames.rst
   * - frame-count ECO, gate on the nearest gate leaf, commits 2c9b883 to 7607561, 11:40
     - GDS, sign-off groups logic, layout, timing, decks pass (goals not judged by --only)
     - 0 (+31.9)
     - 0
     - +7.4 (FF)
     - not read
     - 0
     - cell area 10,221 um2, 57,015 cells, 236 added, 0 moved or removed
     - eco_frames.rst
   * - W = 8, release build of release 1.1 (ECO on release 1.0), commit c876c9c, 12:53
     - GDS, SIGNOFF PASS for both configurations; release run SIGNOFF PASS at 658d093
     - 0 (+31.9)
     - 0
     - +7.4 (FF)
     - not read
     - 0
     - cell area 10,221 um2, 57,015 cells, 236 added, 0 moved or removed
     - eco_frames.rst
   * - release 1.2, SRAM gates two levels above the flops, 14:22
     - GDS, whole sign-off: 29 passed, record failed (no row yet)
     - 0 (+27.3)
     - 0
     - +8.4 (FF)
     - not read
     - 0
     - cell area 10,316 um2, 58,374 cells, 4,133 hold buffers; 64.67 mW on the first window
     - power_recovery.rst
   * - release 1.2, gates timed in place, kit hold cells freed, 8 ps margin, 14:44
     - GDS, whole sign-off: 29 passed, record failed
     - 0 (+28.4)
     - 0
     - +6.0 (FF)
     - not read
     - 0
     - cell area 10,022 um2, 55,769 cells, 1,804 hold buffers; 63.65 mW on the first window
     - power_recovery.rst
   * - release 1.2, gates at the tap's sink, 10 ps margin, flow only, 15:01
     - GDS, flow reports; clock-slew check failed at 109.4 ps before the buffer at far pins
     - 0 (+23.6, flow)
     - 0
     - +10.1 (FF, flow)
     - not read
     - 0
     - 2,254 hold buffers
     - power_recovery.rst
   * - release 1.2, hold left to the ECO stage, commit 6a3e266, 15:10
     - GDS, whole sign-off: 29 passed, record failed (no row yet)
     - 0 (+28.4)
     - 0
     - +8.5 (FF)
     - not read
     - 0
     - cell area 10,018 um2, 55,656 cells, 1,732 hold buffers; 63.84 mW on the window
     - power_recovery.rst
   * - release 1.2 timed at 0.909 ns (analysis of the speed grade), 17:48
     - timing of the routed layout only
     - -62.6
     - -5,979
     - +8.5 (FF)
     - not read
     - not run
     - 294 of 30,781 ends fail setup at SS; 67.04 mW on the new window
     - speed_grade.rst
   * - release 1.3 run 1, synthesis at 0.909 ns, commit db9be70, 18:00
     - GDS, whole sign-off: 29 passed, record failed (no row yet)
     - 0 (+20.2)
     - 0
     - +7.3 (FF)
     - not read
     - 0
     - cell area 10,201 um2, 56,263 cells, 2,123 hold buffers; own clock-slew check failed (84.4 ps)
     - speed_grade.rst
   * - release 1.3 trial A, SRAM lead 60 ps, 18:14
     - ECO stage, stopped on its setup guard
     - 0 (+0.9, flow)
     - 0
     - +9.9 (FF, flow)
     - not read
     - 0
     - insertion 350.2 ps, 2,139 hold buffers
     - speed_grade.rst
   * - release 1.3 trial B, power recovery before hold repair, 18:20
     - GDS, flow reports
     - 0 (flow)
     - 0
     - flow only
     - not read
     - 0
     - recovery taken back by the router; 1,598 hold buffers at the tree stage as in run 1
     - speed_grade.rst
   * - release 1.3 run 2, leaves balanced to 20 ps, commit 98c9297, 18:40
     - GDS, whole sign-off: 29 passed, record failed (no row yet)
     - 0 (+24.5)
     - 0
     - +9.1 (FF)
     - not read
     - 0
     - cell area 10,172 um2, 56,086 cells, 1,634 hold buffers; 67.63 mW on the window
     - speed_grade.rst
   * - release 1.3, clean clone of commit b3022fd, 19:05 to 20:16; release run at 5664322
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - 0 (+24.5)
     - 0
     - +9.1 (FF)
     - not read
     - 0
     - same layout as run 2; all four configurations SIGNOFF PASS, every own check passed
     - speed_grade.rst
   * - release 1.4 run 1, plan's 40 groups, gates held low, 22:43
     - GDS, flow reports
     - 0 (+20.2, flow)
     - 0
     - flow only
     - not read
     - 0
     - tree a level deeper (314 to 331 ps); insertion 346.4 ps by the flow
     - spares.rst
   * - release 1.4 run 2, gates enabled during the build, SRAM gate drivers, 22:48
     - GDS, sign-off timing and logic
     - 0 (+14.7, flow)
     - 0
     - flow only
     - not read
     - 0
     - structure failed (copies of two spare gates), equiv undecided on 34 spare flops; spare distance 25 um
     - spares.rst
   * - release 1.4 run 3, 54 groups in six columns of nine rows, 22:59
     - GDS, flow reports
     - 0 (+16.2, flow)
     - 0
     - flow only
     - not read
     - 0
     - tree deep again; insertion 367.7 ps, over the limit
     - spares.rst
   * - release 1.4 run 4, inner tree levels held to BUFx16f, 23:03
     - ECO stage, stopped on its setup guard
     - 0 (+17.7, flow)
     - 0
     - +10.1 (FF, flow)
     - not read
     - 0
     - insertion 338.5 ps; rejected
     - spares.rst
   * - release 1.4 run 5, leaves balanced to 30 ps, gates held low, 23:11
     - GDS, whole sign-off: 28 passed, constrained and record failed
     - 0 (+21.7)
     - 0
     - +8.9 (FF)
     - not read
     - 0
     - 44 scan inputs unconstrained in each mode; 67.56 mW
     - spares.rst
   * - release 1.4 run 6, gates enabled from the tie-high, columns reaching into the macro columns, 23:48
     - GDS, whole sign-off: 29 passed, record failed (no row yet)
     - 0 (+24.8)
     - 0
     - +9.4 (FF)
     - not read
     - 0
     - cell area 10,246 um2 (spares 115), 56,591 cells (spares 864), 1,564 hold buffers; 67.69 mW
     - spares.rst
   * - release 1.4, clean clone of commit 021b236, 01:48 to 03:11 (a first run stopped on a full disk); release run at 5a965e9
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - 0 (+24.8)
     - 0
     - +9.4 (FF)
     - not read
     - 0
     - same layout as run 6; all five configurations SIGNOFF PASS, every own check passed
     - spares.rst
   * - release 1.5 attempt 1, start term in the group nearest the acc_first input buffer, 04:37
     - metal-only ECO on release 1.4's routed database, flow's timing
     - -10.5
     - -38.4
     - +10.0 (FF)
     - not read
     - 0 (router)
     - 11 spares used; the x1 NAND of the start term drove 18.6 fF (258 ps slew); rejected
     - frame_alignment.rst
   * - release 1.5 attempt 2, start term in the group nearest acc_first's loads, buffered to the east loads, 04:38
     - GDS, whole sign-off of the working build: 29 passed, record failed (no row yet)
     - 0 (+19.5)
     - 0
     - +9.4 (FF)
     - not read
     - 0
     - 12 spares used from 3 groups, 21 nets rerouted, no cell added, moved, removed or resized; 67.69 mW
     - frame_alignment.rst
   * - release 1.5, clean clone of commit c25e72d, 05:48 to 07:59; release run at 5d94ba5
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - 0 (+19.5)
     - 0
     - +9.4 (FF)
     - not read
     - 0
     - same layout as attempt 2; all six configurations SIGNOFF PASS, every own check passed
     - frame_alignment.rst
   * - release 1.6 attempt 1, floorplan with macros 0.240 um apart and pins out of order
     - route (flow timing); floorplan check 10 failures
     - 0 (+13.6)
     - 0
     - not read
     - 0 (tightest 103 %)
     - 0 (router)
     - die 156.762 x 188.114 um, 68.2 % placed
     - compact.rst
   * - release 1.6 attempt 2, working build of 09:27 (same checksums at 09:52)
     - GDS, whole sign-off: 29 passed, record pending
     - 0 (+30.2)
     - 0
     - +9.2 (FF)
     - 0 (tightest 99 %)
     - 0
     - 10,217 um2 of cells, 70.85 %; 64.44 mW; IR 2.50 %
     - compact.rst
   * - release 1.6, clean clone of commit 5ef3147, 10:19 to 12:50; release run at c1fa759
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - 0 (+30.2)
     - 0
     - +9.2 (FF)
     - 0 (tightest 99 %)
     - 0
     - same layout as attempt 2; all seven configurations SIGNOFF PASS, every own check passed
     - compact.rst
   * - release 1.7 attempt 1, first floorplan (commit 7bd01e6)
     - GDS, whole sign-off: 28 passed, frozen error (release 1.5's views not listed), record pending
     - 0 (+34.1)
     - 0
     - +6.5 (FF)
     - 0 (tightest 96 %)
     - 0
     - 24 macros; 109.01 mW; IR 2.14 %; placed spare check 21.37 um, over 20
     - memories.rst
   * - release 1.7 attempt 2, column of set 1 and lane 0's copy left empty
     - GDS (flow timing); insertion delay 352.1 ps at the tree stage, 348.5 ps final
     - 0 (+24.2)
     - 0
     - +10.1 (FF)
     - 0 (tightest 91 %)
     - 0
     - placed spare check 18.21 um
     - memories.rst
   * - release 1.7 attempt 3, common trunk on the root buffer's cell (commit 8242c36)
     - GDS, whole sign-off of the working build: 29 passed, record pending
     - 0 (+29.4)
     - 0
     - +9.2 (FF)
     - 0 (tightest 91 %)
     - 0
     - 10,284 um2 of cells, 60.32 %; 109.40 mW; IR 1.82 %; insertion 322.0 ps
     - memories.rst
   * - release 1.7, clean clone of commit 07a124b, 16:00 to 18:51; release run at 7135c47
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; release run SIGNOFF PASS, 30 passed
     - 0 (+29.4)
     - 0
     - +9.2 (FF)
     - 0 (tightest 91 %)
     - 0
     - same layout as attempt 3; all eight configurations SIGNOFF PASS, every own check passed
     - memories.rst
   * - release 2.2, first layout of the enable rule (working build)
     - GDS, whole sign-off: 29 passed, record failed against release 1.7's figures
     - 0 (+29.2)
     - 0
     - +8.2 (FF)
     - 0 (tightest 94 %)
     - 0
     - 10,357 um2 of cells, 60.55 %; 108.81 mW; IR 2.05 %; insertion 336.6 ps
     - reconfig.rst
   * - release 2.1 attempt 1
     - ECO stage stopped: setup at FF 282.7 to 260.9 ps, over the 20 ps tolerance
     - 0 (+20.8, flow)
     - 0
     - +10.0 (FF, flow)
     - 0
     - not run
     - 58,433 cells
     - reconfig.rst
   * - release 2.1 attempt 2, tolerance held below 250 ps of slack
     - GDS, whole sign-off with --record: SIGNOFF PASS, 29 passed
     - 0 (+27.9)
     - 0
     - +8.7 (FF)
     - 0 (tightest 101 % at placement)
     - 0
     - 10,306 um2 of cells, 71.19 %; 63.83 mW; IR 2.17 %; insertion 295.7 ps
     - reconfig.rst
   * - release 2.0 attempt 1
     - GDS, whole sign-off: IR 3.90 % on VSS, gate-level simulation lost two case files; spare check failed
     - 0 (+28.0, flow)
     - 0
     - +10.1 (FF, flow)
     - 0 (tightest 97 %)
     - 0
     - SRAM gates side by side on a rail fed from one end
     - reconfig.rst
   * - release 2.0 attempt 2, SRAM gates 6 um apart
     - GDS, whole sign-off with --record: SIGNOFF PASS, 29 passed
     - 0 (+30.9 at 0.909 ns)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 10,398 um2 of cells, 60.17 %; 68.43 mW; IR 2.33 %; insertion 329.3 ps
     - reconfig.rst
   * - releases 2.0 to 2.2, clean clone of 4c39751 with --release, 05:42 to 07:26
     - GDS, three whole sign-offs: SIGNOFF PASS, 30 passed, record 22 of 22 each; every own check passed
     - as above
     - 0
     - as above
     - 0
     - 0
     - same layouts (checksums)
     - reconfig.rst
