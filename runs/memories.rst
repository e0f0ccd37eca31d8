Memory derivative (release 1.7)
===============================

Release 1.7 is release 1.5's function built on the kit's fakeram7 memory views: each count bank is two
fakeram7_128x64 macros split by the top bit of the word address, and each lookup copy four
fakeram7_256x32 quarters split by code, 24 macros in all. It runs clk_core at 1.0 GHz in release
1.5's outline with release 1.5's ports, pin shapes and places, pin order and M9 supply stripes, with
release 1.2's SRAM clock gates (one a macro), release 1.4's spare groups and release 1.6's tree stage
(kde_engine specification, section Memory derivative). This record gives the findings on release 1.6,
the floorplan and grid derivation against the measured densities and drop, the IR estimate beside
the sign-off figure, each attempt, the worst paths, release 1.7 against releases 1.5 and 1.6, the CI
time and what went unchecked. Every SRAM timing, power and drop figure is an estimate, because the
fakeram views are typical only and have no GDS.

.. image:: memories_layout.png

The picture (``make memories-picture``) shows the final layout with the spare cells in red: the bank
columns of set 0 and set 1 with their four pairs each, lane 0's copy against set 1's back, lane 1's
copy west of the flag strip, and the 54 groups in six columns and nine rows. The column of set 1 and
lane 0's copy holds no cells.

Release runs
------------

* **Clean clone of 07a124b** (empty build folder, empty HOME): ``make signoff
  SIGNOFF_OPTIONS=--record THREADS=8`` ran from 16:00 to 18:51 without a stop.

  * It rebuilt releases 1.0 to 1.6 to their recorded checksums (fourteen files) and built release
    1.7 from synthesis to the checksums of its working build (final netlist 9fb65d1a..., DEF
    b32c3bb7...), which were recorded before the run so that it had to reproduce them. Detailed
    routing waited for the IR estimate (2.36 %).
  * All eight configurations gave SIGNOFF PASS (28 and seven times 29 passed), and every own check
    passed on all eight layouts, release 1.7's grants among them.
  * The checks that left CI passed: the placement flows of releases 1.0, 1.2 and 1.4 (all three
    EQUIVALENT at placement, their early sign-off runs and floorplan checks, release 1.4's spare
    check), and release 1.2's function groups and SRAM gating, release 1.5's function groups and the
    SRAM gating and reset lengths of release 1.5's RTL.
  * An earlier clean clone of 8242c36, started at 15:43, was stopped at 16:00 during release 1.7's
    layout and before its checksum check, once the review's fixes to the models, the wrapper test and
    the checks were in.

* **Release run at 7135c47** (adds only the recorded figures to 07a124b): ``signoff run
  signoff/kde_engine_memories.toml --release`` gave SIGNOFF PASS, 30 passed, record 22 of 22.
* **In the same clone:** ``make handoff`` (release 1.7 by default) built and read back all eleven
  views from the derivative's final database, and ``make handoff-fails`` failed as it should. ``make
  memories-abstract-compare`` found the abstract equal to release 1.5's (170.262 x 204.314 um, 477 pins
  with the M9 supply stripes, the same names, layers, shapes and places), and its copy with two pins
  swapped failed. ``make memories-pin-map`` found the pin map equal to that of releases 1.0 to 1.5,
  and release 1.6's pins failed it; ``make memories-ir-estimate-fails`` failed as it should.
  ``make memories-own-checks-fail`` saw every own check fail on its damaged input.

Findings on release 1.6
-----------------------

* **Worst paths.** release 1.6's record (section Worst paths of the final layout) now names the worst
  setup paths at SS and hold paths at FF of its final layout, with their classes and the port budgets
  that are left (``make compact-worst-paths``, ``scripts/worst_paths.tcl``). The worst setup path is
  u_smooth.pct_level[7] to u_pctl.merge_count[31] (+30.2 ps at sign-off), and the worst hold paths
  are scan inputs and register pairs at +9.2 ps.
* **R16-7.** The outline check is now seen failing on a wrong starting utilization
  (``check-outline-start-fails``): a synthesized netlist with every tenth standard cell left out gives
  59.88 % against 63 %, and the true files held to 66 % give 62.95 %. Release 1.7's own failure tests
  name the same test with its own files (53.69 % against 57 %).
* **IR estimate.** Release 1.6's came after its first routes. Release 1.7's estimate and strap choice
  were taken on the first placed layout at 14:41, before its first detailed route at 14:44 (commit
  7bd01e6 holds the straps and the estimate's target). The specification's text on them was written
  after that route. On the released floorplan (attempts 2 and 3) the estimate was taken only at 15:27
  and 15:28, after attempt 3's detailed route (15:22): the placed analysis read 3.55 %, and the
  tree-stage analysis, now the estimate, 2.36 %. Since then detailed routing waits for the
  tree-stage estimate, which fails above 3 % (``make memories-ir-estimate``, with its failure test).

Floorplan derivation against the layout
---------------------------------------

The widths come from release 1.2's routed band loads applied to this netlist's expected routed
area, 10,245 um2, at one density of 54.9 % over the 95.46 um left by the four columns (specification,
section Memory derivative). The final layout holds 10,284.1 um2 of standard cells (taps and fill left
out), 0.4 % over the plan.

.. list-table::
   :header-rows: 1

   * - band
     - width (um)
     - planned share
     - placed share, density
     - final share, density
   * - west band
     - 37.9
     - 39.7 %
     - 39.6 %, 51.4 %
     - 40.9 %, 56.7 %
   * - update channel
     - 30.2
     - 31.6 %
     - 30.4 %, 49.5 %
     - 30.5 %, 53.2 %
   * - lookup channel
     - 19.0
     - 19.9 %
     - 20.6 %, 53.4 %
     - 19.7 %, 54.6 %
   * - flag strip
     - 8.38
     - 8.8 %
     - 7.4 %, 43.6 %
     - 7.1 %, 44.5 %

The shares and densities are those of ``scripts/region_area.py`` on the placed and the final DEF
(cells in a column's gaps count to the column; set 0's column holds 0.7 % and lane 1's copy column
1.1 % of the cells, the column of set 1 and lane 0's copy none). The placeable density is 50.4 %
placed and 54.0 % final with the spare groups, 49.8 % and 53.4 % without. The starting utilization
is 53.69 % (8,189.4 um2 of synthesized cells, 186.7 um2 of taps, 8,587.4 um2 of macros over the
31,594 um2 core) and the final 60.32 %.

Grid and IR drop
----------------

The grid was chosen on the first placed layout (attempt 1) by the router's drop analysis with 3 mW
on each macro and 37.5 mW of cells at a flat activity, against the same analysis of release 1.2's
placed layout (specification, section Memory derivative, Power grid):

.. list-table::
   :header-rows: 1

   * - grid on the first placed layout
     - worst node (mV)
     - 99.9th percentile (mV)
     - worst macro pin (mV)
     - estimate
   * - release 1.5's grid
     - 82.6
     - 23.1
     - 34.6
     - 4.7 %
   * - M8 straps at 10.8 um
     - 79.5
     - 15.4
     - 24.8
     - 3.4 %
   * - M8 at 10.8 um and M7 straps over the macro columns (chosen)
     - 79.3
     - 14.9
     - 14.3
     - 2.19 %

The first two rows were trial floorplans of the same netlist with the settings of commit 7bd01e6
changed in those two lines (M8 pitch 21.6 um, no macro-column M7 straps; then M7 straps off), run by
hand in a scratch folder; the third is ``make memories-ir-estimate`` at that commit. Release 1.2's
analysis read 83.6 mV worst, 17.0 mV at the 99.9th percentile, 10.7 mV at the worst macro pin.

The worst node of every placed analysis is one cell, the smoothing engine's datapath clock gate: on
a placed layout the gated tree is not yet built, so the gate drives every flop of its branch and
draws that branch's power at its own rail. On the released floorplan (attempt 2 and on), whose
placer put that gate and a cluster of the smoothing engine's counters on one rail segment of the
update channel, the placed analysis read 86.3 mV worst and 26.1 mV at the 99.9th percentile on VSS,
an estimate of 3.55 %. The estimate therefore moved to the tree stage's databases of both releases,
still before detailed routing, where the gated trees are built:

.. list-table::
   :header-rows: 1

   * - tree stage (make memories-ir-estimate)
     - worst node (mV)
     - 99.9th percentile (mV)
     - worst macro pin (mV)
   * - release 1.7 (attempt 3)
     - 17.7 (VSS)
     - 14.2 (VSS)
     - 12.6 (VDD), 14.3 (VSS)
   * - release 1.2
     - 17.3 (VDD)
     - 14.7 (VSS)
     - (10 macros)

which gives 2.36 % by the worst node (1.024 times release 1.2's), 2.23 % by the 99.9th percentile and
2.25 % by the worst macro pin. Sign-off measured 2.14 % (14.97 mV) on attempt 1 and 1.82 % (12.76 mV)
on the release layout, at 109.40 mW. Release 1.2's tree-stage worst node (17.3 mV) lies within 7 %
of its sign-off drop (16.2 mV), against five times it on its placed layout.

Attempts
--------

IR figures are the sign-off command's; timing figures are the flow's unless named sign-off.

Attempt 1 (commit 7bd01e6, flow 14:42 to 14:45, sign-off 14:47 to 15:04). The first floorplan: columns at x = 44.226, 95.148,
115.884 and 147.258 um, M8 at 10.8 um and M7 straps over the macro columns.

* Judge: global route 0 edges over capacity, tightest 96 % at (147.1, 91.2) um; placed setup +36.1 ps
  at SS; IR estimate 2.19 %.
* Routed: 0 router violations; final setup +22.3 ps (flow), insertion delay 338.0 ps at SS, 1,363
  hold buffers.
* Sign-off: 28 passed; ``frozen`` stopped with an error, since release 1.5's final DEF names the
  fakeram_256x64 and fakeram_256x128 views, which the configuration did not list; ``record`` had no row
  yet. Figures: setup +34.1 / +184.0 / +243.0 ps (SS/TT/FF), hold +22.9 / +13.9 / +6.5 ps, power
  109.01 mW, IR 2.14 %.
* Spare check of the placed layout: 11 failures. The column of set 1 and lane 0's copy is 33 um wide
  with its halos, and cells in the gaps between its macros (u_smooth.raw[6][69] at (110.5, 50.6) um,
  rebuffer1080 at (109.7, 153.8) um) lay 20.1 to 21.4 um from the nearest spare of a kind.
* Fix: the configuration lists release 1.5's two views with a reason (a probe of frozen, macros, grid
  and power with them passed), and the gaps of that column hold no cells: the rows are cut at its
  edges and a placement blockage covers it. The spare check counts columns whose halos meet as one.

Attempt 2 (placed and judged at 14:52 to 14:53, routed by 15:18). The floorplan of attempt 1 with
the column of set 1 and lane 0's copy empty; lane 0's copy moved one site west, so that the two
halos meet, and lane 1's copy with it (x = 115.830 and 147.204 um).

* Judge: 0 edges over capacity, tightest 91 % at (23.9, 78.7) um; placed setup +39.5 ps at SS.
* Spare check of the placed layout: every functional cell within 18.21 um of a spare of each kind.
* Tree stage: insertion delay 352.1 ps at SS, over the 350 ps limit; final 348.5 ps. The worst sink's
  clock path showed the one level-1 buffer, through which every clk_core sink passes, built as a
  BUFx4 that took 61.1 ps over about 70 um of wire and two BUFx16f inputs (release 1.4, same die: a
  BUFx16f there).
* Fix: the tree hook gives each buffer of the common trunk (from the root to the first net with more
  than one load) the root buffer's cell, which moves every sink alike.

Attempt 3 (the release layout, commit 8242c36, tree stage to final 15:18 to 15:22, sign-off 15:26 to
15:41). Floorplan and placement as in attempt 2. The later commits up to 07a124b, the release build,
change no stage's output: the working build ran the stitch to the finish twice more (settings and a
comment of the tree hook moved) and gave the same final netlist and DEF.

* Tree stage: insertion delay 322.7 ps at SS; SRAM leads 39.1 to 93.7 ps over the registers that
  drive each macro.
* Routed: 0 router violations; final setup +21.3 ps (flow), insertion 322.0 ps at SS.
* Sign-off of the working build: 29 passed, ``record`` failed (no row yet). The figures are in the
  table below.

No target was missed on the release layout, so no further floorplan was needed.

Pin access at the count-bank macros (138 pins on a 21.6 um edge, 0.144 um apart on M4) gave no
trouble: every attempt routed with 0 router violations. The tightest global-route spot of attempt 1
(96 %) lay at the pin edge of lane 1's copy column, and that of attempts 2 and 3 (91 %) in the west
band, not at a bank pair.

Worst paths of the final layout
-------------------------------

From the sign-off run's timing reports of the release layout (slack in ps):

.. list-table::
   :header-rows: 1

   * - mode, check
     - start -> end
     - class
     - slack
   * - func setup SS
     - u_smooth.pct_level[0] -> u_pctl.merge_count[14]
     - register to register
     - +29.4
   * -
     - u_smooth.pct_level[14] -> u_pctl.merge_count[47]
     - register to register
     - +33.1
   * -
     - u_smooth.pct_level[0] -> u_pctl.merge_count[15]
     - register to register
     - +34.0
   * -
     - u_smooth.pct_level[14] -> u_pctl.merge_count[46]
     - register to register
     - +34.0
   * -
     - acc_ref_r0[60] -> g_pixel[1].g_detector[2].u_acc_norm.r1_sum[12]
     - register to register (accumulate lane R0 to R1)
     - +36.8
   * - func hold FF
     - u_accum.g_unit[2].u_unit.port_slot[2][53] -> g_entry[6].entry_data[19]/SI
     - scan input
     - +9.2
   * -
     - u_smooth.copy_wdata[23] -> g_copy[0].u_copy.g_quarter[0].u_ram/wd_in[23]
     - SRAM input
     - +9.2
   * -
     - u_smooth.raw[7][96] -> u_smooth.raw[8][96]
     - register to register
     - +9.2
   * -
     - u_accum.g_unit[1].u_unit.lookup_delta[5] -> apply_delta[5]
     - register to register
     - +9.3
   * -
     - u_smooth.raw[11][65] -> u_smooth.raw[12][65]
     - register to register
     - +9.4
   * - shift setup SS
     - rst_core_n -> lkp_open
     - input rst_core_n (3,000 ps budget) to output lkp_open (500 ps budget)
     - +6,065.1
   * -
     - rst_core_n -> acc_ready
     - input rst_core_n to output acc_ready (400 ps budget)
     - +6,160.8
   * -
     - rst_core_n -> u_pctl.g_level[4].work[0]
     - input rst_core_n, 3,000 ps budget
     - +6,166.8

In the shift mode the worst hold paths at FF are the functional ones above at the same slacks. The
worst path of each class in the functional mode, from ``make memories-worst-paths`` with the
sign-off run's parasitics (the session reads register paths within 1.7 ps of sign-off), leaves
+60.1 ps of the lkp_* input budget (lkp_valid), +149.4 ps of acc_* (acc_first), +102.1 ps of the
lkp_open output, +198.9 ps of acc_ready and +213.9 ps of flg_*; an SRAM read +260.6 ps
(g_copy[1] quarter 0 to u_lookup.flg_flag[1]) and an SRAM input +305.0 ps at SS. The worst hold at a
macro input is +9.2 ps (u_smooth.copy_wdata[23] into lane 0's quarter 0).

Release 1.7 against releases 1.5 and 1.6
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (c25e72d)
     - release 1.6 (5ef3147)
     - release 1.7 (07a124b)
   * - memories
     - 8 x 256 x 64, 2 x 256 x 128
     - same
     - 16 x fakeram7_128x64, 8 x fakeram7_256x32 (8,587 um2)
   * - clk_core
     - 0.909 ns
     - 1.0 ns
     - 1.0 ns
   * - die
     - 170.262 x 204.314 um
     - 156.762 x 188.114 um
     - 170.262 x 204.314 um, release 1.5's pins and M9 stripes
   * - utilization, start / final
     - 52.88 % / 59.69 %
     - 62.95 % / 70.85 %
     - 53.69 % / 60.32 %
   * - cells placed (spares)
     - 56,591 (864)
     - 56,717 (864)
     - 56,976 (864)
   * - setup SS / TT / FF (ps)
     - +19.5 / +141.2 / +192.1
     - +30.2 / +215.8 / +268.0
     - +29.4 / +178.3 / +239.5
   * - hold SS / TT / FF (ps)
     - +22.7 / +15.8 / +9.4
     - +25.6 / +15.1 / +9.2
     - +21.8 / +14.9 / +9.2
   * - shift setup SS (ps)
     - +6,062.2
     - +6,133.0
     - +6,065.1
   * - insertion delay SS (ps)
     - 303.4
     - 282.6
     - 322.0
   * - clock-path slew clk_core / clk_fab SS (ps)
     - 71.5 / 35.5
     - 75.6 / 38.8
     - 63.0 / 34.6
   * - SLVT share
     - 10.9 %
     - 12.5 %
     - 9.8 %
   * - stage spread (ps)
     - 16.2
     - 6.7
     - 17.4
   * - hold buffers
     - 1,564
     - 1,743
     - 1,384
   * - SRAM leads after the tree / final (ps)
     - - / 42.6 to 101.9
     - 48.2 to 88.4 / 43.9 to 90.8
     - 39.1 to 93.7 / 42.1 to 99.7
   * - spares, largest distance (um)
     - 24.12 (group 20 used up)
     - 16.58
     - 18.30
   * - power (mW, window)
     - 67.69 (release 1.3's)
     - 64.44 (release 1.2's)
     - 109.40 (release 1.2's), goal 109.5
   * - static IR drop
     - 2.47 %
     - 2.50 %
     - 1.82 % (12.76 mV)
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Lookup latency 5 on every beat and frame overhead 53 cycles (16,949 cycles a frame), as in release
1.5. Coverage passes (three items). The scan chains hold 14,014 flops and the shift simulation passes
(8 chains, 2,047 cycles). ``make memories-grants`` gives the grants of frames 0 to 3 at 22,408.5,
39,356.5, 56,304.5 and 73,253.5 ns on release 1.7's RTL, the same as on release 1.5's, so release
1.2's power window (22,409 to 56,305 ns) holds.

The hold buffers (1,384) came in well under the plan's 1,830 to 1,930. The plan counted on buffers at
the 1,504 macro input pins, but only 12 of the hold buffers serve macro inputs: each macro's clock
leads the registers that drive it by 42 to 100 ps, which gives those pins their hold margin.

Of the 109.40 mW, 88.93 mW is the macros' (72 mW of it the 3 mW that the limits add to each macro).
The margin to the 109.5 mW goal is 0.10 mW; attempt 1 drew 109.01 mW, and the common trunk's larger
buffers and the moved cells of attempts 2 and 3 took most of the difference.

RTL checks
----------

* Wrapper test (``make memories-wrapper-test``): seeds 1 to 4, 20,000 random cycles each, every new
  wrapper beside release 1.5's. Per seed about 13,700 count-bank cycles compared after an access and
  8,000 between accesses; for the lookup copies about 4,050 after a line write, 9,050 after a read (its
  quarter) and 8,450 between accesses; 0 mismatches, every word and every quarter read back after a
  write. Its failure test (half select from address bit 6, half select loaded every cycle, quarters 1
  and 2 swapped) fails each copy with 5,000 to 7,350 faults.
* SRAM gating (``make memories-sram-gating``): all 24 macros clocked only with ce_in high; 204,900
  count-bank accesses each enabled one macro, 131,072 lookup reads one quarter, 2,048 line writes all
  four. The halves add up to release 1.5's per-bank counts. Failure tests: gates held open (24 of
  24), both halves on a read (8 of 10 wrappers), all quarters on a read (2 of 10).
* Reset lengths at 1.0 ns (9 clk_core and 3 clk_fab cycles) pass for seeds 1 to 4; 4 and 1 cycles
  fail.
* Function groups (``make memories-function``): lock, design, bench, coverage and mutants pass; 30 of
  30 mutants and 20 of 20 control mutants caught. Three drawn mutants lie in the wrappers or their
  clock gates (in kde_lookup_bank, kde_count_bank and kde_sram_icg; a fourth, first counted with
  them, sits at the clock pin of the reset synchronizer's first stage). The bench caught all of them,
  so no wrapper test had to be added.

Own checks
----------

``make memories-own-checks`` passed every check on the release layout: outline (53.69 % at the
start), SLVT 9.8 %, insertion delay 322.0 ps, stage balance (spread 17.4 ps), clock-path slew, both
four-state checks, scan shift, hold buffers (1,384), SRAM leads after the tree stage and on the final
layout, the floorplan check (four columns spanning the core with three gaps, pairs of halves,
orientations, release 1.5's outline and pin order), the spare check, the wrapper test, SRAM gating
and reset lengths. ``make memories-own-checks-fail`` saw every check fail on its damaged input,
including the starting utilization (53.69 % against 57 %) and, in the floorplan check, a pair moved
together, two halves of different banks swapped, two pins swapped, a quarter moved off the core, a
low starting utilization and signal routing on M8. ``make memories-pin-map`` finds the pin map of the
final layout equal to the integration notes' map of releases 1.0 to 1.5; release 1.6's pins fail it.

CI time
-------

CI (``.ci/run`` on a fresh clone with an empty HOME) passed at commit 55527ff in 704 s (11.7 min)
on an otherwise idle machine; release 1.6's took 1,071 s. It passed before at 8242c36 in 750 s and
at 143e984 in 817 s, both beside a clean-clone release build. Release 1.2's flow through placement
and the RTL checks of releases 1.2 and 1.5 left CI for make signoff, and release 1.7's RTL checks and
flow through placement came in.

What was not run
----------------

* The first two rows of the grid table were trial floorplans run by hand, not by a make target.
* The estimate gives each macro the 3 mW that sign-off adds and the cells the rest of the goal at a
  flat activity. Sign-off also gives the macros their modelled power at the workload (16.9 mW, about
  0.7 mW each), which the estimate spreads over the cells instead; at a flat activity the timer would
  give each macro 2.83 mW, four times the workload's. The macro columns therefore get about 19 % less
  current in the estimate than at sign-off. The estimate still read above the sign-off drop.
* The floorplan's grid leaves one VSS M2 rail segment (x = 39.48 to 71.76 um, y = 52.91 um, beside
  set 0's bank 2) without a via up over two strap pitches (PDN-0257). Sign-off reads 6.0 mV on that
  row, against 12.3 mV at the worst VSS node.
* The own clock-path slew check reads SS and FF only; the TT corner is left to the sign-off run.
* The simulator's options in the RTL checks' make rules (``--timescale``, ``--top``) stand outside
  ``tools/``, as in the earlier releases' check rules.
* The tree-stage IR estimate of attempt 1 was not taken (its tree-stage database was replaced).
* No crosstalk analysis; the sign-off DRC deck samples windows of the layout, and the router's own
  check covers the whole of it.
* The fakeram7 views have no GDS, so the pair-gap rule (never abutted) is held by the floorplan and
  its check, not by DRC.
* The flow's own timing checks (insertion, leads, stage balance) extract their own parasitics and
  read the SDC before the tree is known to be built, so their port budgets count from the ideal
  clock edge; sign-off's figures are the authority.
