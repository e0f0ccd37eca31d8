Compact derivative (release 1.6)
================================

Release 1.6 is release 1.5's function at clk_core 1.0 GHz in a die of 156.762 x 188.114 um, 15.2 %
smaller than the earlier releases' 34,787 um2. It is laid out from synthesis of release 1.5's patched
sources, with its own floorplan, release 1.4's spare groups and tree stage, and the SRAM lead rule read
over each macro's input registers (kde_engine specification, section Compact derivative). This
record gives the findings on release 1.5, the floorplan derivation against the measured densities,
each floorplan attempt, the figures of release 1.6 against releases 1.2 and 1.5, the CI time and what
went unchecked. Every SRAM timing, power and drop figure is an estimate, because the fakeram views
are typical only and have no GDS.

.. image:: compact_layout.png

The picture (``make compact-picture``) shows the final layout with the spare cells in red: the three
split macro columns, the west band, update channel, lookup channel and flag strip, and the 54 groups
in six columns and nine rows.

Release runs
------------

* **Clean clone of 5ef3147** (empty build folder, empty HOME): ``make signoff
  SIGNOFF_OPTIONS=--record THREADS=8`` ran from 10:19 to 12:50 (9,044 s) without a stop.

  * It rebuilt releases 1.0 to 1.5 to their recorded checksums (twelve files).
  * It built release 1.6 from synthesis. The global-route judge ran before the stitch (0 edges over
    capacity), and the final netlist and DEF equal the working build's (sha256 0bd95e78... and
    7f4d1395...). They are now in runs/release_checksums.sha256.
  * All seven configurations gave SIGNOFF PASS (28, 29, 29, 29, 29, 29 and 29 passed), and every
    own check passed on all seven layouts.
  * The placement checks that left CI passed: releases 1.0 and 1.4 EQUIVALENT at placement, their
    early sign-off runs, floorplan checks and release 1.4's spare check.

* **Release run at c1fa759** (adds only the recorded figures): ``signoff run
  signoff/kde_engine_compact.toml --release`` gave SIGNOFF PASS, 30 passed, record 22 of 22.
* **Hand-off, in the same clone:** ``make handoff`` (release 1.6 by default) built and read back all
  eleven views from the derivative's final database, ``make handoff-fails`` failed as it should, and
  ``make compact-abstract-compare`` found the abstract 156.762 x 188.114 um with release 1.5's 477 pin
  names, edges, layers and order; the copy with two swapped pins failed.

Findings on release 1.5
-----------------------

* The reset-length and SRAM-gating checks now run on release 1.5's RTL, which release 1.6
  synthesizes (``make compact-reset-length``, ``make compact-sram-gating``). The reset-length bench
  takes the clk_core period as a parameter and runs at 1.0 ns with the interface's minimum lengths
  for that period (9 clk_core and 3 clk_fab cycles): RESET LENGTH PASS on seeds 1 to 4, and the
  bench fails with 4 and 1 cycles as it should. Every SRAM is clocked only with ce_in high at the
  workload (SRAM GATING PASS), and a copy with the count banks' gates held open fails. Both run in
  CI in place of release 1.3's runs.
* runs/release_checksums.sha256 now holds release 1.5's final netlist and DEF (commit c25e72d,
  sha256 9dba5a43... and ae746aa0...). make signoff builds release 1.5 before the checksum step.
* The shared layout stages were opened to a release's own settings (the spare rows, the placement's
  settings file and the SRAM lead target). Releases 1.2 to 1.5 were rebuilt after the edits and gave
  their recorded checksums, all twelve files.
* The README was cut to the design, one picture, the results of releases 1.0, 1.5 and 1.6, the
  limitations, building and testing and the hand-off views. The history of releases 1.1 to 1.4 is in
  the document Releases of kde_engine.

Floorplan derivation against the layout
---------------------------------------

The widths come from release 1.2's routed band loads at the target densities (specification,
section Band widths). The table sets the plan beside the placed and the final layout
(``make compact-judge``, scripts/region_area.py), in standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - band
     - width (um)
     - planned area, routed (um2)
     - target density
     - placed (um2, density)
     - final (um2, density)
   * - west band
     - 33.48
     - 4,020
     - 67 %
     - 3,650, 60.8 %
     - 4,076, 67.9 %
   * - update channel
     - 27.02
     - 3,207
     - 67 %
     - 2,925, 60.4 %
     - 3,103, 64.1 %
   * - lookup channel
     - 17.51
     - 2,016
     - 64 %
     - 1,984, 63.2 %
     - 2,028, 64.6 %
   * - flag strip
     - 7.96
     - 907
     - 64 %
     - 710, 49.7 %
     - 734, 51.4 %
   * - in the columns' gaps
     - \-
     - \-
     - \-
     - 260
     - 277

The standard cells end at 10,217 um2 against the planned 10,150 um2, and the utilization at 70.85 %
(63 % at the start). Over the placeable area (the core less the macros and their halos, 15,840 um2)
the standard cells fill 60.2 % after placement (59.4 % without the 115 um2 of spares) and 64.5 % at
the end (63.8 % without). The west band ends 0.9 points over its target and the flag strip 12 points
under it. The placer did not keep release 1.2's split there: 81 % of the percentile unit's registers
now stand in the lookup channel (release 1.2: 80 % in the flag strip), and 33 % of the smoothing
engine's in the flag strip (release 1.2: 90 % in the lookup channel), so the two swapped places
across the copies' column while the band totals stayed near the plan. No band came near its routing
limit (below).

Floorplan attempts
------------------

Attempt 1 (09:21 to 09:27). The first floorplan placed each macro where the column placement
asked, and place_macro moved it onto the M4 track grid (0.048 um): the north pairs ended 0.240 um
apart, under one row. The pin mapping put a pin on the nearest track of its layer, which could lie
below a pin of the other layer just placed, so the order changed on every edge, and five lkp pins
near the middle of the west edge were pushed into the north half. The floorplan check caught all of
it on the placed layout (10 failures, among them ``FAIL macros g_set[0].g_bank[1].u_bank.u_ram and
g_set[0].g_bank[0].u_bank.u_ram stand 0.240 um apart, less than a row`` and ``FAIL pins on the west
edge differ from the reference at position 5``). The layout itself was judged as well: global route
without overflow (tightest spot 103 % of what detailed routing can fill, at 117.4, 47.9 um in the
lookup channel, 0.0 % of the die above 100 %), placed setup +46.9 ps at SS, and after routing +13.6 ps
in the flow's timing with 0 router violations. It was not signed off.

Fix: each macro's y is rounded on the track grid away from its neighbour, which makes a pair's gap
0.288 um, and each half of an edge is filled from its middle outward, every pin beyond the pin of any
layer before it and two tracks from the pin of its own layer. The floorplan check passed with gaps of
0.288, 10.704 and 0.288 um in the bank columns and 11.28 um in the copies' column.

Attempt 2 (the release layout, 09:27 to 09:30, built again from the floorplan at 09:52 to 09:55 with
the same final netlist and DEF, sha256 0bd95e78... and 7f4d1395...). Its flow ran from placement to
the finish in one make call, so its placed layout was judged at global route only afterwards
(09:55, the same placed layout). Since then the judge is a stage of its own: the stitch waits for
it, and it fails on any global-route overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - clk_core +53.8 ps, clk_fab +903.4 ps at SS (ideal clocks, scan flops, clock gates, OCV and
       uncertainty); 51,973 cells, 68.3 % utilization, 9.9 % SLVT
   * - global route of the placed layout (taken after the route, see above)
     - 0 edges over capacity; tightest spot 99 % at 130.0, 4.6 um; usage 16.6 % (M2) to 29.1 % (M3);
       +50.7 ps at SS; densest 10 um bin 74 % of its placeable area (x 14 to 24, y 64 to 74 um)
   * - clock tree
     - SRAM leads over the input registers 48.2 to 88.4 ps at SS on the tree stage's database
       (floor 35)
   * - routing
     - +22.5 ps at SS, hold -5.8 ps at FF before the ECO stage; 0 router violations, detailed route
       7 s
   * - hold and last-violation ECO
     - 323 cells changed, 645 nets touched; +22.5 ps at SS, hold +10.0 ps at FF
   * - sign-off (whole run, 09:30 to 09:49)
     - 29 passed, record failed (no recorded figures yet)

The sign-off run read::

  PASS  slack        45 of 45 items passed, 282 s
  PASS  lvs          7 of 7 items passed, 416 s
  PASS  routing      5 of 5 items passed, 531 s
  PASS  drc          3 of 3 items passed, 799 s
  PASS  power        4 of 4 items passed, 804 s
  PASS  ir           2 of 2 items passed, 875 s
  PASS  gatesim      24 of 24 items passed, 1118 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... die_area_um2=29489 core_area_um2=26555 cell_area_um2=10217 power_mw=64.444
    period_ns=1 setup_slack_ns=0.030186 hold_slack_ns=0.009172 ... frame_overhead_cycles=53

The first well-founded floorplan met every target, so no second or third floorplan was needed.

Static IR drop
--------------

The sign-off drop check needs extracted wires and failed on the placed layout (``error run:
extraction found no routed net``). The estimate before routing therefore used the router's own drop
analysis at a flat activity (``make compact-ir-estimate``) on the derivative's placed layout and on
release 1.2's, whose grid is the same and whose sign-off drop is 2.31 %. The derivative's mean drop
per milliwatt came out 1.213 times release 1.2's, an estimate of 2.80 %, so the strap pitches stayed
as they were. The sign-off run measured 2.50 % (17.5 mV). The analysis' worst node (70.4 mV at
53.2 mW on the derivative, 82.9 mV at 52.9 mW on release 1.2's placed layout) lies far above the
sign-off figures of both layouts and was not used.

Release 1.6 against releases 1.2 and 1.5
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.0 GHz)
     - release 1.5 (1.1 GHz)
     - release 1.6 (1.0 GHz)
   * - die
     - 170.262 x 204.314 um
     - 170.262 x 204.314 um
     - 156.762 x 188.114 um (29,489 um2)
   * - utilization at the end
     - 58.97 %
     - 59.69 %
     - 70.85 %
   * - setup SS / TT / FF
     - +28.4 / +185.2 / +248.3 ps
     - +19.5 / +141.2 / +192.1 ps
     - +30.2 / +215.8 / +268.0 ps
   * - hold SS / TT / FF
     - +26.4 / +15.3 / +8.5 ps
     - +22.7 / +15.8 / +9.4 ps
     - +25.6 / +15.1 / +9.2 ps
   * - shift setup at SS
     - +6,039.7 ps
     - +6,062.2 ps
     - +6,133.0 ps
   * - insertion delay at SS (FF)
     - 317.6 ps (196.0)
     - 303.4 ps (186.2)
     - 282.6 ps (171.5)
   * - clock-path slew clk_core / clk_fab at SS
     - 73.2 / 33.5 ps
     - 71.5 / 35.5 ps
     - 75.6 / 38.8 ps
   * - SLVT
     - 9.2 %
     - 10.9 %
     - 12.5 %
   * - static IR drop
     - 2.31 %
     - 2.47 %
     - 2.50 % (17.5 mV)
   * - stage spread
     - 32.4 ps
     - 16.2 ps
     - 6.7 ps
   * - hold buffers
     - 1,732
     - 1,564
     - 1,743
   * - SRAM leads at SS
     - 22.7 to 85.8 ps
     - 42.6 to 101.9 ps
     - 43.9 to 90.8 ps
   * - power over release 1.2's window
     - 63.84 mW
     - \- (67.69 mW on release 1.3's window)
     - 64.44 mW (goal 64.7)
   * - wire length
     - not read
     - 432,284 um
     - 424,621 um
   * - cells placed
     - 55,656
     - 56,591 (864 spares)
     - 56,717 (864 spares)
   * - largest distance to a spare of each kind
     - \-
     - 18.39 um (24.12 um where a kind is used up)
     - 16.58 um

Lookup latency 5 on every beat, frame overhead 53 cycles, DRC 0 violations, LVS pass, coverage 99.6 %
of lines and 99.5 % of branches, mutants 29 of 30 and 20 of 20 (the old survivor), 8 chains and
14,006 scan flops with the shift simulation passing, and the four-state checks of the RTL and the
netlist: all as in release 1.5. Release 1.2's window (22,409 to 56,305 ns) holds on release 1.5's
RTL: ``make compact-grants`` gives the grants of frames 0 to 3 at 22,408.5, 39,356.5, 56,304.5 and
73,253.5 ns.

Own checks
----------

The first runs of both targets each missed one item: the floorplan check counted the final
layout's fill cells (``FAIL placed utilization 91.2% is outside 62% to 77%``), and its failure test
needed an awk function that the machine's awk lacks. Both were fixed (review row R16-2), and at
commit d1c99d2 the two targets ran from end to end on the release layout (10:19 to 10:25):

* ``make compact-own-checks``: OWN CHECKS PASS. Outline (62.95 % at the start against 63 %), SLVT
  (12.5 %), insertion delay (282.6 ps), stage balance (spread 6.7 ps), clock slew in both modes
  (75.6 ps), the four-state checks of the RTL and the netlist, scan shift (8 chains, 14,006 flops),
  hold buffers (1,743), the SRAM lead floor on the final layout (43.9 ps and up) and on the tree
  stage's database (48.2 ps and up), the derivative's floorplan check on the final layout, the spare
  check (16.58 um at most), SRAM gating and reset lengths.
* ``make compact-own-checks-fail``: every own check failed on its damaged input, 30 damages in all.
  The floorplan check failed on a macro moved onto its neighbour, two swapped west pins, a copy moved
  off the core's north edge, a window from 53 % and routing up to M8; the hold-buffer check on the
  final netlist's repair buffers renamed as hold buffers; the lead floor on thirty buffers ahead of a
  copy's clock pin (final) and a bank's (after the tree); the spare check on its eleven damages.
  The outline check's damage is the die height alone, so the starting utilization is not shown
  failing (review row R16-7).

The outline check's failure tests later gained the starting utilization (check-outline-start-fails,
which release 1.6 names in its own-check variables). On release 1.6's files the outline check passes
(``OUTLINE PASS``, 62.95 % at the start against 63 +- 1 %), and both damages fail on the starting
utilization alone:

* the synthesized netlist with every tenth standard cell left out (43,855 of 48,727 cells):
  ``FAIL starting utilization 59.88 % is not 63 +- 1 %``
* the true files held to a target three points higher: ``FAIL starting utilization 62.95 % is not
  66 +- 1 %``

The die-height damage still fails as before. These were run through own-checks-fail with release
1.6's variables and the outline check alone, so the other failure tests were not repeated.

Worst paths of the final layout
-------------------------------

``make compact-worst-paths`` times the final database (eco.odb) in both modes and writes
build/compact/checks/worst_paths.txt: the five worst setup paths at SS and hold paths at FF, one per
endpoint, and the worst path of each class (register to register, each port group against its
budget, SRAM reads and inputs, bounded crossings). Port budgets count from the mean clock arrival,
as the SDC sets them. The script (scripts/worst_paths.tcl) takes DATABASE, SDC and TABLE with the
parasitics of the other timing checks, so a later release can call the target worst-paths with its
own database.

The table was read at 7bd01e6, with the script and targets not yet committed, and with the sign-off
run's parasitics. The sign-off run was started at 0c990d7. The commits between them change nothing
that release 1.6's timing reads, except that the SRAM derate now names both macro families, which
gives the same ten macros here.

::

  signoff run signoff/kde_engine_compact.toml --only timing --out build/compact/checks/signoff_timing
  make compact-worst-paths COMPACT_CHECKS_DIR=build/compact/checks/signoff_parasitics \
    FINAL_SPEF_SS=build/compact/checks/signoff_timing/parasitics/SS.spef \
    FINAL_SPEF_FF=build/compact/checks/signoff_timing/parasitics/FF.spef

The sign-off run passed all eight timing groups (SIGNOFF PARTIAL, as --only gives) with the
release's figures, setup +30.2 ps at SS and hold +9.2 ps at FF. The sign-off figures below come from
its path reports and endpoint table (timing/MODE/CORNER), and they are authoritative. The session's
figures stand beside them. Register names are given without their cell suffix (such as
``$_DFF_P_``).

.. list-table::
   :header-rows: 1

   * - mode, check
     - start
     - end
     - class
     - sign-off (ps)
     - session (ps)
   * - func, setup SS
     - u_smooth.pct_level[7]
     - u_pctl.merge_count[31]/D
     - register to register (percentile merge)
     - +30.2
     - +28.8
   * - func, setup SS
     - u_smooth.pct_level[7]
     - u_pctl.merge_count[15]/D
     - register to register
     - +30.4
     - +30.1
   * - func, setup SS
     - u_smooth.pct_level[7]
     - u_pctl.merge_count[14]/D
     - register to register
     - +37.6
     - +37.3
   * - func, setup SS
     - u_smooth.pct_level[34]
     - u_pctl.merge_count[47]/D
     - register to register
     - +42.2
     - +41.8
   * - func, setup SS
     - u_smooth.pct_level[34]
     - u_pctl.merge_count[46]/D
     - register to register
     - +48.0
     - +47.8
   * - func, hold FF
     - u_pctl.mul_bits[2]
     - u_smooth.copy_wdata[99]/SI
     - scan input
     - +9.2
     - +9.2
   * - func, hold FF
     - u_pctl.total_work[10]
     - u_pctl.stage_high[5]/SI
     - scan input
     - +9.2
     - +9.3
   * - func, hold FF
     - u_smooth.raw[3][59]
     - u_smooth.raw[4][59]/D
     - register to register
     - +9.3
     - +9.3
   * - func, hold FF
     - u_accum.g_unit[1].u_unit.g_queue[1].slot[18]
     - u_accum.g_unit[1].u_unit.g_queue[1].slot[2]/SI
     - scan input
     - +9.3
     - +9.3
   * - func, hold FF
     - u_accum.g_unit[1].u_unit.issue_entry[5]
     - u_accum.g_unit[1].u_unit.return_entry[5]/D
     - register to register
     - +9.3
     - +9.4
   * - shift, setup SS
     - rst_core_n
     - acc_ready
     - input rst_core_n (3,000 ps budget) to output acc_ready (400 ps)
     - +6,133.0
     - +6,088.1
   * - shift, setup SS
     - rst_core_n
     - lkp_open
     - input rst_core_n to output lkp_open (500 ps)
     - +6,172.8
     - +6,127.7
   * - shift, setup SS
     - rst_core_n
     - u_accum.empty/D
     - input rst_core_n, 3,000 ps budget
     - +6,241.7
     - +6,242.5
   * - shift, setup SS
     - rst_core_n
     - u_accum.seg_pixels[27]/D
     - input rst_core_n, 3,000 ps budget
     - +6,248.7
     - +6,249.1
   * - shift, setup SS
     - rst_core_n
     - u_accum.seg_pixels[13]/D
     - input rst_core_n, 3,000 ps budget
     - +6,250.0
     - +6,250.3

In the shift mode the five worst hold paths at FF are the functional ones above at the same slacks,
and the removal check from rst_core_n to the reset synchronizer's first flop follows at +10.0 ps.
The lookup pipeline's worst stage path (lkp_test_r0[48] to u_lkp_norm.r1_sum[11] of g_pixel[1],
g_detector[1]) is the sixth setup path at +48.1 ps.

The worst path of each class in the functional mode, from the same session, gives what is left of
each port budget. The sign-off figure is given where the sign-off's endpoint table holds the same
path, and the session's otherwise (marked s).

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at SS
     - slack (ps)
     - worst hold at FF
     - slack (ps)
   * - register to register
     - u_smooth.pct_level[7] to u_pctl.merge_count[31]
     - +30.2
     - u_pctl.mul_bits[2] to u_smooth.copy_wdata[99]/SI
     - +9.2
   * - input lkp_*, 500 ps
     - lkp_valid to u_frame_ctrl.pending[1]
     - +115.1
     - lkp_test[5] to lkp_test_r0[5]
     - +16.9
   * - input acc_*, 400 ps
     - acc_valid to u_frame_ctrl.acc_left[7]
     - +163.8
     - acc_ref[42] to acc_ref_r0[42]
     - +17.9
   * - output acc_ready, 400 ps
     - u_reset_sync.reset_sync to acc_ready
     - +167.3
     - u_frame_ctrl.acc_ready_q to acc_ready
     - +137.0
   * - output lkp_open, 500 ps
     - u_reset_sync.reset_sync to lkp_open
     - +207.4
     - u_frame_ctrl.lkp_open_q to lkp_open
     - +62.2
   * - output flg_*, 450 ps
     - u_lookup.flg_tag[15] to flg_tag[15]
     - +314.3
     - u_lookup.flg_code[2] to flg_code[2]
     - +44.9
   * - SRAM read
     - g_copy[0] rd_out[3] to u_lookup.flg_flag[0]
     - +232.3 s
     - g_set[0].g_bank[1] rd_out[2] to u_accum.g_unit[1].u_unit.read_data[2]
     - +131.3 s
   * - SRAM input
     - u_frame_ctrl.sweep_active to g_set[1].g_bank[3] addr_in[1]
     - +331.8
     - u_smooth.copy_wdata[10] to g_copy[0] wd_in[10]
     - +11.0
   * - scan ports, 400 ps
     - scan_in[6] to u_lookup.flg_flag[0]/SI
     - +375.0
     - scan_in[3] to u_lookup.read_tag[0]/SI
     - +19.1
   * - input ahb_*, 1,250 ps
     - ahb_haddr[0] to u_ahb.req_start
     - +940.2
     - ahb_haddr[7] to u_ahb.req_addr[7]
     - +10.6
   * - output ahb_*, 1,250 ps
     - u_ahb.ahb_hrdata[1] to ahb_hrdata[1]
     - +1,001.6
     - u_ahb.ahb_hresp to ahb_hresp
     - +42.4
   * - crossings, 1,000 ps bound
     - u_handshake.resp_error_q to f_error (clk_core to clk_fab)
     - +844.9
     - not checked (false hold paths)
     - \-
   * - rst_core_n, 1,000 ps bound
     - rst_core_n to u_reset_sync.u_stage2 (recovery)
     - +868.6
     - not checked (false hold path)
     - \-

With the same parasitics the session agrees with the sign-off within 1.4 ps on register paths,
crossings and SRAM inputs, and within 1 ps on the input ports but for rst_fab_n (3.8 ps). It reads
every path that ends at an output port 7 to 45 ps lower than the sign-off. The cause was not traced,
and the session errs to the safe side there. Without the sign-off run's parasitics, ``make
compact-worst-paths`` extracts its own, as the other timing checks do (FINAL_SPEF_SS and
FINAL_SPEF_FF are empty for release 1.6). Its five worst setup paths then read +22.5 to +35.9 ps,
5 to 12 ps under the sign-off's figures for the same endpoints, and its worst hold path reads
+10.0 ps (u_acc_norm.r1_sum[22] scan input of g_pixel[1], g_detector[0]) against +9.2 ps at
sign-off. The flow's own figures are therefore estimates, pessimistic for setup and up to 0.8 ps
optimistic for hold.

CI time
-------

CI (``.ci/run`` on a fresh clone with an empty HOME) passed at commit f024b50 in 1,017 s (17.0 min),
against 1,364 s for release 1.5's CI at 5d94ba5, on an otherwise idle machine (a few checks of some
seconds each ran beside it). Release 1.6's flow through placement with its equivalence (EQUIVALENT),
early sign-off, floorplan, scan and spare checks, and the SRAM gating and reset lengths of release
1.5's RTL took the place of the placement flows of releases 1.0 and 1.4 and of release 1.3's RTL
checks (review row RV16-4). The later commits add the judge before the stitch and checks outside
CI, and documents. CI passed again at 9b62f61, the release's documents, in 1,071 s (17.8 min).

What was not run
----------------

* No crosstalk analysis, as in the earlier releases.
* The sign-off DRC deck samples windows of the die (61 of 304 in the first run); the router's own
  check covers the whole layout.
* The fakeram views have no GDS, so the abutment rule between a pair's supply pins (review row
  RV16-5) is kept by the column placement and the floorplan check, not by DRC.
* The IR estimate before routing rests on the router's analysis at a flat activity, calibrated on
  release 1.2; it was made beside the first route, not before it.
