kde_engine releases
===================

kde_engine has eleven releases, of which releases 2.0, 2.1 and 2.2 are delivered. Release 2.0 is the
1.1 GHz speed grade in release 1.5's outline and pins, release 2.1 the compact derivative and
release 2.2 the memory derivative, all three built from synthesis of release 1.5's sources with the
enable rule of the frame sequencer. Releases 1.0 to 1.7 are withdrawn (section Withdrawn releases).
Release 1.0 is the frozen design, laid out from synthesis. Releases 1.1 and 1.5 change a routed
database by an ECO, and releases 1.2, 1.3 and 1.4 lay the design out anew with the same outline,
pins, macro placement and power grid. Releases 1.0 to 1.5 and 2.0 therefore have an abstract of the
same size and pins. Release 1.3 is the 1.1 GHz speed grade (clk_core at 0.909 ns), which releases
1.4, 1.5 and 2.0 keep. Releases 1.6 and 2.1 are the compact derivative with release 1.5's function
at 1.0 GHz on a smaller die of their own, with release 1.5's pin order. Releases 1.7 and 2.2 are the
memory derivative with release 1.5's function at 1.0 GHz on the kit's fakeram7 macros, in release
1.5's outline and with its pins and supply stripes: a drop-in for release 1.5's abstract, not for its
power.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 28 20 20

   * - release
     - layout commit
     - release run
     - sign-off configuration
     - own checks
     - run record
   * - 1.0
     - ecb39c1
     - 54a4362
     - signoff/kde_engine.toml
     - make own-checks
     - Release 1.0
   * - 1.1
     - c876c9c
     - 658d093
     - signoff/kde_engine_frames.toml
     - make eco-own-checks
     - Frame-count ECO (release 1.1)
   * - 1.2
     - 6a3e266
     - 9cda10b
     - signoff/kde_engine_lp.toml
     - make lp-own-checks
     - Power recovery (release 1.2)
   * - 1.3
     - b3022fd
     - 5664322
     - signoff/kde_engine_fast.toml
     - make fast-own-checks
     - 1.1 GHz speed grade (release 1.3)
   * - 1.4
     - 021b236
     - 5a965e9
     - signoff/kde_engine_spares.toml
     - make spares-own-checks
     - Spare cells for metal-only ECOs (release 1.4)
   * - 1.5
     - c25e72d
     - 5d94ba5
     - signoff/kde_engine_align.toml
     - make align-own-checks
     - Frame alignment by a metal-only ECO (release 1.5)
   * - 1.6
     - 5ef3147
     - c1fa759
     - signoff/kde_engine_compact.toml
     - make compact-own-checks
     - Compact derivative (release 1.6)
   * - 1.7
     - 07a124b
     - 7135c47
     - signoff/kde_engine_memories.toml
     - make memories-own-checks
     - Memory derivative (release 1.7)
   * - 2.0
     - 4c39751
     - 4c39751
     - signoff/kde_engine_align.toml
     - make grade-own-checks
     - Enable rule and shift-mode hold (releases 2.0 to 2.2)
   * - 2.1
     - 4c39751
     - 4c39751
     - signoff/kde_engine_compact.toml
     - make compact-own-checks
     - Enable rule and shift-mode hold (releases 2.0 to 2.2)
   * - 2.2
     - 4c39751
     - 4c39751
     - signoff/kde_engine_memories.toml
     - make memories-own-checks
     - Enable rule and shift-mode hold (releases 2.0 to 2.2)

The configurations of releases 1.5, 1.6 and 1.7 judge releases 2.0, 2.1 and 2.2 from commit e2662cc
on; each earlier release is judged by its configuration at the commit of its release run.

The run records named in the last column are kept in ``runs/``.

Builds and release runs
-----------------------

Releases 2.0 to 2.2 are built and judged together. The working build runs the whole sign-off of
each with ``--record``, which writes its figures to ``runs/signoff.csv``, and its own checks, and the
checksums of the three final netlists and DEFs go to ``runs/release_checksums.sha256``. The commit
that holds both is the layout commit. A clean clone of it with an empty build folder and an empty
HOME then runs ``make signoff SIGNOFF_OPTIONS=--release``, which rebuilds the three layouts, checks
them against the recorded checksums, and runs the sign-off at the release bars, which compare its
figures with the recorded ones, and every own check. Each release's own checks have a failure test
that shows every one of them failing on a damaged copy: ``make compact-own-checks-fail`` and ``make
memories-own-checks-fail`` for releases 2.1 and 2.2.

Up to release 1.7 each release was built from a clean clone by ``make signoff
SIGNOFF_OPTIONS=--record``, which rebuilt the earlier releases and checked them against their
checksums, and the release run was ``signoff run <configuration> --release`` on the same layout at a
later commit that added only the recorded figures. The failure tests of their own checks are ``make
own-checks-fail``, ``make eco-own-checks-fail``, ``make lp-own-checks-fail``, ``make
fast-own-checks-fail``, ``make spares-own-checks-fail`` and ``make align-own-checks-fail``.

Results of releases 1.1 to 1.5
------------------------------

The figures come from each release's clean-clone build, its whole sign-off run, its release run and
its own checks. Release 1.3 is judged against the limits of the speed grade
(``signoff/kde_engine_fast.toml``) and release 1.4 against the same limits
(``signoff/kde_engine_spares.toml``). Release 1.5 is judged against its own limits
(``signoff/kde_engine_align.toml``). The limit and the check of each row, and the figures of
releases 1.0, 1.6 and 1.7, are in the results table of the project overview (Kampar-KDE: kde_engine,
section Targets and results).

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - target
     - release 1.1 (c876c9c)
     - release 1.2 (6a3e266)
     - release 1.3 (b3022fd)
     - release 1.4 (021b236)
     - release 1.5 (c25e72d)
   * - sign-off
     - SIGNOFF PASS, 29 checks passed; release run 30
     - SIGNOFF PASS, 29 checks passed; release run 30
     - SIGNOFF PASS, 29 checks passed; release run 30
     - SIGNOFF PASS, 29 checks passed; release run 30
     - SIGNOFF PASS, 29 checks passed; release run 30
   * - clock
     - +31.9 ps (SS), +189.4 (TT), +249.4 (FF)
     - +28.4 ps (SS), +185.2 (TT), +248.3 (FF)
     - +24.5 ps (SS), +126.4 (TT), +177.9 (FF) at 0.909 ns (1.1 GHz, limits of kde_engine_fast)
     - +24.8 ps (SS), +141.7 (TT), +192.0 (FF) at 0.909 ns
     - +19.5 ps (SS), +141.2 (TT), +192.1 (FF) at 0.909 ns
   * - hold
     - +26.0 (SS), +13.6 (TT), +7.4 (FF) in func; +22.7 (SS) in shift
     - +26.4 (SS), +15.3 (TT), +8.5 (FF) in func; +26.4 (SS), +8.5 (FF) in shift
     - +23.9 (SS), +15.5 (TT), +9.1 (FF) in both modes
     - +22.7 (SS), +15.8 (TT), +9.4 (FF) in both modes
     - +22.7 (SS), +15.8 (TT), +9.4 (FF) in both modes
   * - shift mode
     - +5,955.7 ps (SS)
     - +6,039.7 ps (SS)
     - +6,166.5 ps (SS)
     - +6,112.6 ps (SS)
     - +6,062.2 ps (SS)
   * - frame rate
     - 53 (bench on the patched RTL)
     - 53 (bench on the release 1.2 RTL)
     - 53 (bench at 0.909 ns); 2.13 Gpixel/s
     - 53 (bench at 0.909 ns)
     - 53 (bench at 0.909 ns)
   * - lookup latency
     - 5 on every beat
     - 5 on every beat
     - 5 on every beat (goal: exactly 5)
     - 5 on every beat (goal: exactly 5)
     - 5 on every beat (goal: exactly 5)
   * - cells
     - 57,015 placed (236 added by the ECO)
     - 48,691 synthesized, 55,656 placed
     - 48,914 synthesized, 56,086 placed
     - 56,591 placed, of which 864 spares (55,727 functional)
     - 56,591 placed, of which 864 spares, 12 of them used by the ECO
   * - ECO size
     - 236 added, 0 moved, 0 removed, 0 resized
     - \-
     - \-
     - \-
     - metal only: 0 added, 0 moved, 0 removed, 0 resized; 21 nets rerouted (goal at most 50)
   * - outline
     - same outline, 59.61 % final
     - same outline and pins as release 1.1, 58.97 % final
     - same outline and pins as release 1.2, 59.45 % final
     - same outline and pins as release 1.3, 59.69 % final (59.33 % without the spares)
     - same outline, pins and cells as release 1.4 (frozen base layers), 59.69 % final
   * - routing layers
     - same, 0 router violations
     - same, 0 router violations
     - same, 0 router violations
     - same, 0 router violations
     - same, 0 router violations
   * - insertion delay
     - 309.6 ps at SS (184.9 at FF)
     - 317.6 ps at SS (196.0 at FF)
     - 319.1 ps at SS (195.5 at FF)
     - 303.2 ps at SS (186.1 at FF), spare flops included
     - 303.4 ps at SS (186.2 at FF), spare flops included
   * - clock-path slew
     - 68.2 / 34.3 ps at SS
     - 73.2 / 33.5 ps at SS
     - 59.9 / 33.7 ps at SS
     - 71.5 / 35.5 ps at SS
     - 71.5 / 35.5 ps at SS
   * - SLVT share
     - 10.6 %
     - 9.2 %
     - 16.5 %
     - 10.9 %
     - 10.9 %
   * - static IR drop
     - 2.25 % (15.7 mV)
     - 2.31 % (16.2 mV)
     - 2.41 % (16.9 mV)
     - 2.47 % (17.3 mV)
     - 2.47 % (17.3 mV)
   * - stage balance
     - 861.1 / 862.1 / 859.5 ps, spread 2.6 ps
     - 873.3 / 874.9 / 842.5 ps, spread 32.4 ps
     - 784.8 / 793.8 / 741.9 ps, spread 51.9 ps
     - 798.5 / 809.2 / 792.9 ps, spread 16.3 ps
     - 798.5 / 809.2 / 792.9 ps, spread 16.2 ps
   * - DRC, LVS
     - 0 violations, LVS pass
     - 0 violations, LVS pass
     - 0 violations, LVS pass
     - 0 violations, LVS pass
     - 0 violations, LVS pass
   * - coverage
     - 99.6 % lines, 99.5 % branches (patched RTL)
     - 99.6 % lines, 99.5 % branches (release 1.2 RTL)
     - 99.6 % lines, 99.5 % branches (release 1.3 RTL, that of 1.2)
     - 99.6 % lines, 99.5 % branches (release 1.3 RTL)
     - 99.6 % lines, 99.5 % branches (release 1.5 RTL)
   * - mutants
     - 30 of 30, 20 of 20 (patched RTL)
     - 29 of 30, 20 of 20 (one gate-enable mutant survives, see below)
     - 29 of 30, 20 of 20 (the same gate-enable mutant survives)
     - 29 of 30, 20 of 20 (the same survivor)
     - 29 of 30, 20 of 20 (the same survivor); 12 of 12 own mutants of the new logic (make align-
       mutants)
   * - scan
     - 13,897 flops, shift simulation passes
     - 13,897 flops, shift simulation passes
     - 13,897 flops, shift simulation passes
     - 14,005 flops (108 spares), shift simulation passes
     - 14,005 flops (108 spares, one used), shift simulation passes
   * - power, steady state
     - 78.69 mW on the window (estimate)
     - 63.84 mW on the window (estimate), 14.85 mW less, goal met by 3.85 mW
     - 67.63 mW on its window at 1.1 GHz (estimate), goal 68.849 mW
     - 67.69 mW on release 1.3's window (estimate), goal 68.849 mW; spares 0.25 mW
     - 67.69 mW on release 1.3's window (estimate), goal 68.849 mW
   * - hold buffers
     - 2,631
     - 1,732
     - 1,634
     - 1,564
     - 1,564
   * - SRAM clock lead
     - \-
     - 22.7 to 85.8 ps (not a target of release 1.2)
     - 39.8 to 98.0 ps
     - 42.6 to 101.9 ps
     - 42.6 to 101.9 ps
   * - reset lengths
     - \-
     - \-
     - passes on 4 seeds with synchronizers that resolve at random (see the limitations)
     - passes (release 1.3 RTL)
     - release 1.3's RTL passes; release 1.5's RTL passes at 1.0 ns (listed under release 1.6 in the
       project overview)
   * - SRAM clock gating
     - \-
     - passes at the workload
     - passes at the workload
     - passes at the workload
     - release 1.3's RTL passes; release 1.5's RTL passes (listed under release 1.6 in the project
       overview)
   * - spare cells
     - \-
     - \-
     - \-
     - 54 groups, 864 cells, 114.95 um2; largest distance 18.39 um (AOI22)
     - 12 used from 3 groups; group 20's INV, NAND2 and AOI22 used up (21.17, 21.09 and 24.12 um at
       the cells nearest them), elsewhere within 18.39 um
   * - power
     - 75.74 mW, 58.33 mW in the SRAMs (estimates)
     - 57.71 mW at the workload, 41.47 mW in the SRAMs (estimates)
     - \- (taken on the window)
     - \- (taken on the window)
     - - (taken on the window)

The SRAM views are the kit's fakeram models, with a typical-only Liberty and no GDS, so every figure
that rests on the SRAMs is an estimate. The saving of release 1.2 rests on the views' clock energy,
which they charge at every clock edge whatever ce_in does. A real macro's energy in a cycle without
an access is not known from them, so the saving is an estimate too.

Release 1.0
-----------

Release 1.0 is the layout of commit ecb39c1 (``runs/layout.png``, written by
``make layout-picture``). From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` rebuilt it to GDS and gave SIGNOFF PASS with every own
check passing. ``signoff run signoff/kde_engine.toml --release`` then gave SIGNOFF PASS (29 passed,
the recorded figures compared) on that layout at commit 54a4362, which adds only documents and run
records to ecb39c1. Its documents stand at commit 08622a8.

``make handoff RELEASE=1.0`` writes its views into ``build/flow/handoff/``. The stage-balance table
and the clone list go with them.

Limitations:

* Releases 1.0 and 1.1 keep about 2,630 hold buffers (4.6 % of the cells): 1,618 on short
  functional paths, about 720 on scan links at leaf-group boundaries, and 286 at SRAM inputs (run
  record Scan chains rewired by clock leaf, and paired scan ports).
* The block's static IR drop (2.25 %, an estimate) uses three quarters of the 3 % per rail.

Release 1.1
-----------

Release 1.1 is the layout of commit c876c9c. It adds the FRAMES register (kde_engine interface,
section Alignment with the frame buffer) by a functional ECO on the routed database of release 1.0,
with 236 cells added and none moved, removed or resized (``runs/eco_cells.png`` shows them). From a
clean clone with an empty build folder, ``make signoff SIGNOFF_OPTIONS=--record`` rebuilt release
1.0 bit for bit, applied the ECO, and gave SIGNOFF PASS for both configurations (28 and 29 passed)
with every own check passing on both layouts.
``signoff run signoff/kde_engine_frames.toml --release`` then gave SIGNOFF PASS (30 passed, 22
recorded figures compared) at commit 658d093, which adds only the recorded figures.

The ECO's sources are patches in ``eco/``:

* ``make eco-sources`` applies them to a copy of the frozen RTL, model and testbench in
  ``build/eco/src/``, and ``make eco-synth`` and ``make eco-units`` synthesize the copy.
* ``make eco-layout`` runs the ECO stage on the routed database of release 1.0, and
  ``make eco-final`` writes its netlist, DEF and GDS.
* ``make eco-diff`` and ``make eco-picture`` write the netlist difference and the pictures of the
  run record.
* ``make eco-model-test`` runs the patched model's tests, and ``make signoff-function-frames`` the
  sign-off command's lock, design, bench, mutant and coverage checks on the patched sources.
* ``make handoff RELEASE=1.1`` writes the views into ``build/eco/layout/handoff/`` from the ECO
  database.

Not run for this release: a bench run that reaches a wrap of FRAMES, a test of a frame buffer that
moves on after a dropped replay, and any check of the SRAMs beyond their fakeram views.

Limitations:

* The review of the ECO leaves open a frame buffer that moves on after a dropped replay (row F4),
  and the bench never reaches a wrap of FRAMES, which only the reference model tests (row F9).
* The flow's equivalence checker proves the placed netlist of release 1.0 but did not decide the
  routed ECO netlist (Tools, section Notes). The sign-off command's equivalence check against the
  resynthesized patched RTL stands for release 1.1.

Release 1.2
-----------

Release 1.2 is the layout of commit 6a3e266 (``runs/lp_layout.png``). It gates the clock of each
SRAM by its ce_in term (kde_engine specification, section Clocks and resets) and is laid out anew
from synthesis with the function, outline, pins, macro placement and power grid of release 1.1,
whose abstract it equals in size and pins. From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` rebuilt releases 1.0 and 1.1 to their recorded checksums,
built release 1.2, and gave SIGNOFF PASS for all three configurations (28, 29 and 29 passed) with
every own check passing on all three layouts. ``signoff run signoff/kde_engine_lp.toml --release``
then gave SIGNOFF PASS (30 passed, 22 recorded figures compared) at commit 9cda10b, which adds only
the recorded figures to the documents that followed 6a3e266.

Its RTL change is a patch in ``lp/``:

* ``make lp-sources`` applies it to a copy of the ECO's patched sources in ``build/lp/src/``.
* ``make lp-final`` runs the whole flow in ``build/lp/flow/`` with the stages and settings of
  ``lp/`` and release 1.1's outline and pins (``lp/release_1_1_floorplan.tcl``, generated by
  ``make lp-floorplan-copy``).
* ``make power-groups``, ``make sram-activity``, ``make gate-activity``, ``make hold-buffers`` and
  ``make hold-correlation`` write the tables of the run record.
* ``make lp-ci`` runs the sign-off command's lock, design, bench, mutant and coverage checks on its
  RTL, the SRAM gating check (``make sram-gating``), its flow through placement, the equivalence of
  the placed netlist, the early sign-off check and the floorplan check.
* ``make handoff RELEASE=1.2`` writes the views into ``build/lp/flow/handoff/``, and
  ``make lp-abstract-compare`` shows the abstract equal to release 1.1's in size and pins.

Not run for this release: any check of the SRAMs beyond their fakeram views, so the power saving is
an estimate, and a bench test of a gate enable held open, which the locked testbench lacks and
``make sram-gating`` stands in for.

Limitations:

* One mutant of the sign-off draw survives: an SRAM gate's enable stuck at 1, which costs power and
  changes no output. The testbench was locked for the power recovery, so ``make sram-gating``
  catches that fault in its place.
* The power goal is met by the SRAM gates alone, so it does not check the clock-tree, hold and
  sizing work (review row L2). No tree setting, sizing or threshold-voltage recovery was tried.
* The SRAM clocks lead the flop mean by 37 to 103 ps rather than about 40 ps, and the stage spread
  is 32.4 ps (2.6 ps in release 1.1), both within their limits. Measured over the registers that
  drive each macro's inputs, two of the leads are under the 35 ps floor that release 1.3 keeps
  (22.7 and 32.4 ps). The SRAM inputs still meet hold.

Release 1.3
-----------

Release 1.3 is the layout of commit b3022fd, the 1.1 GHz speed grade of release 1.2 (clk_core at
0.909 ns, ``runs/fast_layout.png``). It has release 1.2's RTL, outline, pins, macro placement and
power grid, and is laid out anew from synthesis at the new period. Its abstract equals release 1.2's
in size and pins. From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` rebuilt releases 1.0, 1.1 and 1.2 to their recorded
checksums, built release 1.3, and gave SIGNOFF PASS for all four configurations (28, 29, 29 and 29
passed) with every own check passing on all four layouts.
``signoff run signoff/kde_engine_fast.toml --release`` then gave SIGNOFF PASS (30 passed, 22
recorded figures compared) at commit 5664322, which adds the recorded figures, the reset-length
check and documents to b3022fd, and ``make fast-own-checks`` passed there with the reset-length
check.

Release 1.3 copies release 1.2's sources with no patch:

* ``make fast-sources`` copies them to ``build/fast/src/``, and ``make fast-final`` runs release
  1.2's stages in ``build/fast/flow/`` with the constraints of the new period
  (``constraints/kde_engine_fast.func.sdc``) and the settings of ``fast/``.
* ``make fast-analysis`` times release 1.2's routed layout at the new period and groups its failing
  ends by class, and ``make fast-grants`` gives the power window at the new period.
  ``make hold-correlation`` and ``make hold-buffers`` write the hold tables of the run record.
* ``make fast-sram-gating`` and ``make fast-reset-length`` run the SRAM gating and reset-length
  checks on its RTL at the new period, and ``make signoff`` runs them.
* ``make fast-layout-checks`` runs its own layout checks, outside CI.
* ``make handoff RELEASE=1.3`` writes the views into ``build/fast/flow/handoff/`` at the new period,
  and ``make fast-abstract-compare`` shows the abstract equal to release 1.2's.

Not run for this release: a test at the ports that shows the 10-cycle core reset to be needed, the
four-state check at the new period, and any check of the SRAMs beyond their fakeram views.

Limitations:

* Release 1.3 needs a core reset of at least 10 clk_core cycles (9 at 1.0 GHz). The locked
  testbench applies 9 in every run. ``make fast-reset-length`` tests 10 and 3 cycles with
  synchronizers that resolve at random and passes, but it passes with a 4-cycle core reset too,
  because the late requests that a short reset lets through are refused during the bank sweep and
  never show at the ports.
* The sign-off draw keeps the same surviving mutant as release 1.2 (an SRAM gate's enable stuck at
  1), which ``make fast-sram-gating`` catches in its place.
* The testbench rounds the clock to 0.910 ns (1 ps steps), so the bench figures and power are taken
  at 0.910 ns. The power goal is set at that clock.

Release 1.4
-----------

Release 1.4 is the layout of commit 021b236, release 1.3 laid out again with 54 spare groups (864
cells) for metal-only ECOs (``runs/spares_layout.png``, spares in red). It has release 1.3's RTL,
synthesized netlist, constraints, outline, pins, macro placement and power grid, and its abstract
equals release 1.3's in size and pins. From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` rebuilt releases 1.0 to 1.3 to their recorded checksums,
built release 1.4 bit for bit as the working build, and gave SIGNOFF PASS for all five
configurations (28, 29, 29, 29 and 29 passed) with every own check passing on all five layouts. The
first such run stopped when the machine's disk filled during release 1.2's sign-off. The second, in
the same clone and build folder, rebuilt nothing and ran all five sign-offs again.
``signoff run signoff/kde_engine_spares.toml --release`` then gave SIGNOFF PASS (30 passed, 22
recorded figures compared) at commit 5a965e9, which adds only the recorded figures.

Release 1.4 starts from release 1.3's synthesized netlist and floorplan:

* ``make spares-floorplan`` takes them, and the flow runs in ``build/spares/flow/`` with the
  settings of ``spares/``. ``spares/create.tcl`` places and makes the spare groups after global
  placement.
* ``make spares-netlist`` writes the equivalence reference with the groups, and
  ``make spares-final`` writes the final layout.
* ``make spare-check`` checks the spares on the final layout, and ``make spares-picture`` writes
  ``runs/spares_layout.png``.
* ``make spares-rehearsal`` runs the metal-only rehearsal on a copy of the routed database with its
  own sign-off configuration (``signoff/kde_engine_spares_rehearsal.toml``) and its gate-level
  simulations.
* ``make spares-ci`` runs the lock check of its configuration, its flow through placement with the
  spare groups, the equivalence of that placed netlist, the early sign-off check, and the floorplan,
  scan and spare checks on it.
* ``make handoff RELEASE=1.4`` writes the views into ``build/spares/flow/handoff/``, and
  ``make spares-abstract-compare`` shows the abstract equal to release 1.3's.

Not run for this release: a metal-only change that moves a spare gate's enable or adds a hold
buffer from a group, and any check of the SRAMs beyond their fakeram views.

Limitations:

* The spare gates are enabled and the spare flops clocked, not held off as the plan had them,
  because a gate held low left 44 scan inputs unconstrained at sign-off. The spares take 0.25 mW.
  No rehearsal moves a gate's enable, the change that a gated register needs (review row R14-4).
* Release 1.4 has 54 spare groups rather than the plan's 40, because the plan's columns left cells
  in the gaps between stacked macros up to 25 um from a spare.

Release 1.5
-----------

Release 1.5 is the layout of commit c25e72d (``runs/align_layout.png``, used spares in yellow). It
ends a frame where the frame buffer ends it after a lost acc_last or a spurious acc_first (review
row T3). The change is built in metal on release 1.4's routed database from twelve of its spares
(eleven logic cells and one flop of groups 03, 04 and 20), with 21 nets rerouted and no cell added,
moved, removed or resized. Its abstract equals release 1.4's in size and pins, and its figures are
in the project overview's results table. From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` ran from 05:48 to 07:59 without a stop, rebuilt releases
1.0 to 1.4 to their recorded checksums, built release 1.5, and gave SIGNOFF PASS for all six
configurations (28, 29, 29, 29, 29 and 29 passed) with every own check passing on all six layouts.
``signoff run signoff/kde_engine_align.toml --release`` then gave SIGNOFF PASS (30 passed, 22
recorded figures compared) at commit 5d94ba5, which adds only the recorded figures. In the same
clean clone the views were built and read back, ``make handoff-fails`` failed as it should, and the
abstract compared equal to release 1.4's.

Its RTL, model and testbench changes are the patches ``eco/align_*.patch``:

* ``make align-sources`` applies them to a copy of release 1.4's sources in ``build/align/src/``,
  where the patched model writes the case vectors.
* ``make align-layout`` runs the metal-only ECO stage (``align/eco.tcl``) on release 1.4's routed
  database, and ``make align-final`` writes the netlist, DEF and GDS and the equivalence reference
  (``align/reference.py``, the synthesized patched RTL with the unused spares).
* ``make align-spare-check`` checks the spares with the ECO's list of used ones.
* ``make align-gatesim`` runs the alignment cases on the ECO's netlist, and
  ``make align-gatesim-fails`` on release 1.4's, where they must fail.
* ``make align-mutants`` runs the own mutants of the new logic, and ``make align-picture`` writes
  ``runs/align_layout.png``.
* ``make align-ci`` runs the sign-off command's lock, design, bench, mutant and coverage checks on
  the patched sources and the patched model's tests with its case vectors written twice.
* ``make handoff RELEASE=1.5`` writes the views into ``build/align/layout/handoff/`` from the ECO
  database, and ``make align-abstract-compare`` shows the abstract equal to release 1.4's.

Not run for this release: a metal-only change that moves a spare gate's enable or adds a hold
buffer from a group, a crosstalk analysis of the rerouted nets, and any check of the SRAMs beyond
their fakeram views.

Limitations:

* Release 1.5 uses up group 20's INV, NAND2 and AOI22, so about 1,230 cells around the frame
  control are up to 21.2, 21.1 and 24.1 um from an unused spare of those kinds, beyond the 20 um
  that holds everywhere else. It moves no gate enable (review row R14-4 stays open) and took no hold
  buffer from a spare group.
* acc_first passes three spare cells before the frame control and keeps about 19 ps of setup slack
  beyond its 400 ps budget at SS (about 120 ps in release 1.4). The block's worst path is now this
  port path, and its hand-off timing models must be taken anew. No crosstalk analysis of the
  rerouted nets was run (review row R15-3). The sign-off DRC deck samples windows that need not hold
  them (R15-4), and the router's check of the whole layout and LVS cover them.
* The sign-off mutant draw holds no mutant of the new logic. ``make align-mutants`` stands in with
  twelve changes of it, all killed by the markers run. The bench's twelve runs are the most the
  sign-off allows, so the alignment cases run inside the markers run.

Release 1.6
-----------

Release 1.6 is the compact derivative (``runs/compact_layout.png``, spare cells in red): release
1.5's patched sources synthesized at 1.0 ns and laid out from synthesis in a die of 156.762 x
188.114 um (kde_engine specification, section Compact derivative). Its figures are in the project
overview's results table and its run record. From a clean clone with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record`` ran from 10:19 to 12:50 without a stop, rebuilt releases
1.0 to 1.5 to their recorded checksums, built release 1.6 from synthesis, and gave SIGNOFF PASS for
all seven configurations (28 and six times 29 passed) with every own check passing on all seven
layouts and the placement checks of releases 1.0 and 1.4 passing. ``signoff run
signoff/kde_engine_compact.toml --release`` then gave SIGNOFF PASS (30 passed, 22 recorded figures
compared) at commit c1fa759, which adds only the recorded figures.

Its targets are in ``compact/compact.mk``:

* ``make compact-synth`` synthesizes ``make align-sources``' RTL at 1.0 ns, and ``make compact-units``
  writes the cell area of each unit for the band widths.
* ``make compact-floorplan``, ``compact-place``, ``compact-stitch``, ``compact-cts``,
  ``compact-route``, ``compact-eco`` and ``compact-final`` run the stages, and ``make
  compact-netlist`` writes the equivalence reference with the spare groups.
* ``make compact-judge`` routes the placed layout globally and reports the band densities, and
  ``make compact-ir-estimate`` estimates the static drop on the placed layout.
* ``make compact-ci`` runs the flow through placement with its equivalence, early sign-off,
  floorplan, scan and spare checks. The SRAM gating and reset lengths of its RTL (release 1.5's)
  moved from CI to ``make rtl-checks`` in make signoff with release 1.7.
* ``make compact-grants`` shows release 1.2's power window on this RTL, ``make compact-picture``
  writes the picture, and ``make compact-pin-map`` the pin map of the integration notes.
* ``make handoff`` (release 1.6 by default) writes the views into ``build/compact/flow/handoff/``,
  and ``make compact-abstract-compare`` holds the abstract to the derivative's size and to release
  1.5's pin names, edges, layers and order.

Not run for this release: a crosstalk analysis, and any check of the SRAMs beyond their fakeram
views. The abutment rule between the supply pins of a pair of macros is held by the column placement
and the floorplan check, since the fakeram views have no GDS for DRC to see it.

Release 1.7
-----------

Release 1.7 is the memory derivative (``runs/memories_layout.png``, spare cells in red): release
1.5's patched sources with ``memories/rtl.patch``, which builds each count bank from two
fakeram7_128x64 macros and each lookup copy from four fakeram7_256x32 quarters, synthesized at 1.0 ns
and laid out from synthesis in release 1.5's outline with its pins and M9 stripes (kde_engine
specification, section Memory derivative). Its figures are in the project overview's results table
and its run record. From a clean clone with an empty build folder and an empty HOME, ``make
signoff SIGNOFF_OPTIONS=--record`` ran from 16:00 to 18:51 without a stop at commit 07a124b. It
rebuilt releases 1.0 to 1.6 to their recorded checksums, built release 1.7 from synthesis to the
checksums of its working build, and gave SIGNOFF PASS for all eight configurations (28 and seven
times 29 passed), with every own check passing on all eight layouts and the placement and RTL checks
that left CI passing. ``signoff run signoff/kde_engine_memories.toml --release`` then gave
SIGNOFF PASS (30 passed, 22 recorded figures compared) at commit 7135c47, which adds only the recorded figures.

Its targets are in ``memories/memories.mk`` and ``memories/rtl_checks.mk``:

* ``make memories-sources`` applies the patch to a copy of release 1.5's sources; ``make
  memories-synth`` synthesizes them at 1.0 ns, and ``make memories-units`` writes the cell area of
  each unit for the band widths.
* ``make memories-floorplan``, ``memories-place``, ``memories-stitch``, ``memories-cts``,
  ``memories-route``, ``memories-eco`` and ``memories-final`` run the stages, and ``make
  memories-netlist`` writes the equivalence reference with the spare groups.
* ``make memories-judge`` routes the placed layout globally and reports the band densities, and
  ``make memories-ir-estimate`` estimates the static drop with 3 mW on each macro before detailed
  routing, against release 1.2.
* ``make memories-wrapper-test``, ``memories-sram-gating``, ``memories-reset-length``,
  ``memories-grants`` and ``memories-function`` check the RTL. ``make memories-ci`` runs them but
  the grants with the flow through placement, its equivalence, early sign-off, floorplan, scan and
  spare checks, and the grants run in the own checks.
* ``make memories-worst-paths`` lists the worst paths of the final layout, ``make memories-picture``
  writes the picture, and ``make memories-pin-map`` holds the final pin map to the integration notes'
  map of releases 1.0 to 1.5.
* ``make handoff`` (release 1.7 by default) writes the views into ``build/memories/flow/handoff/``,
  and ``make memories-abstract-compare`` holds the abstract equal to release 1.5's in size, pin
  names, shapes, places, layers and order, supply stripes included.

Not run for this release: a crosstalk analysis, and any check of the SRAMs beyond their fakeram7
views. The gap between the two macros of a bank is held by the column placement and the floorplan
check, since the fakeram7 views have no GDS for DRC to see it.

Releases 2.0 to 2.2
-------------------

Releases 2.0, 2.1 and 2.2 are release 1.5's patched sources with the patches in ``reconfig/``: the
frame sequencer takes pairs while CTRL.enable is 0 and holds the next start pair (kde_engine
interface, section Frames), with the reference model and the testbench to match. Their crossing
exceptions start at the registers of one clock, so scan_en and rst_core_n keep setup and hold at
the fabric flops in the shift mode. All three are laid out from synthesis, so each layout is new
(``runs/reconfig.rst``):

* Release 2.0 is the 1.1 GHz speed grade: synthesized at 0.909 ns and laid out by release 1.4's flow
  with release 1.5's outline, pins, macro placement and power grid and 54 spare groups
  (``make grade-final``, folders ``build/grade/synth`` and ``build/grade/layout``). It replaces
  releases 1.3 to 1.5.
* Release 2.1 is the compact derivative built again (``make compact-final``). It replaces release 1.6.
* Release 2.2 is the memory derivative built again (``make memories-final``). It replaces release 1.7.

The working build's whole sign-off runs with ``--record`` gave SIGNOFF PASS (29 passed) for all
three at commit 4c39751, which records their figures and checksums, and every own check passed on
all three layouts (``make grade-own-checks``, ``compact-own-checks``, ``memories-own-checks``).
``make compact-own-checks-fail`` and ``make memories-own-checks-fail`` saw every own check fail on its
damaged input. A clean clone of commit 4c39751 with an empty build folder and an empty HOME ran
``make signoff SIGNOFF_OPTIONS=--release`` from 05:42 to 07:26. It rebuilt the three layouts to the
recorded checksums, gave SIGNOFF PASS at the release bars for each (30 passed, record 22 of 22), and
every own check passed. Their figures are in the project overview's results table and in
``runs/reconfig.rst``.

Their targets:

* ``make reconfig-sources`` applies the patches to a copy of release 1.5's sources and writes the case
  vectors again; ``make reconfig-model-test`` runs the model's tests and writes the vectors twice;
  ``make reconfig-test-fails`` shows the enable run failing on release 1.5's frame sequencer.
* ``make grade-synth``, ``grade-place`` and ``grade-final`` run release 1.4's stages for release 2.0
  in its own folders, and ``make grade-own-checks`` runs release 1.4's own checks on its layout with
  the four-state check, SRAM gating and reset lengths of its RTL (``make grade-worst-paths`` lists its
  worst paths). ``make handoff RELEASE=2.0`` writes its views.
* Releases 2.1 and 2.2 keep the targets of releases 1.6 and 1.7 below, on the patched sources. ``make
  handoff`` builds the views of release 2.2 by default, and ``make handoff RELEASE=2.1`` those of
  release 2.1.

Their abstracts were compared with release 1.5's, rebuilt at commit bc6a0d5 to its recorded
checksum: releases 2.0 and 2.2 equal it, and release 2.1 agrees in pin names, edges, layers and order
(``runs/reconfig.rst``). ``make memories-abstract-compare`` and ``compact-abstract-compare`` name
release 1.5's views in ``build/align/layout``, which the head builds only with the constraints of
releases 2.0 to 2.2.

Not run for these releases: a crosstalk analysis, any check of the SRAMs beyond their fakeram views,
and the own checks' failure tests of release 2.0 (the same checks are seen failing on releases 2.1
and 2.2).

Withdrawn releases
------------------

Releases 1.0 to 1.7 are withdrawn, for two faults that none of them can be rid of in metal:

* With CTRL.enable cleared, acc_ready stayed low once the engine's frame had closed. A frame closed by
  count before the end of its source frame, or a frame that lost its acc_last, then waited for pairs
  that the frame buffer had to send before it could end and replay the frame, and STATUS.idle never
  came. The way out was a core reset with the frame-buffer flush, which loses every stored frame.
* Their crossing exceptions ran from clock to clock, so in the shift mode the hold of scan_en and
  rst_core_n at the fabric flops and clock gates was not checked, in the flow's repair or at
  sign-off.

Their scripts, patches and ECO scripts stay in the tree, outside ``make signoff`` and CI. They are
built and signed off at commit bc6a0d5, whose ``make signoff`` rebuilds all eight to the checksums in
its ``runs/release_checksums.sha256``. Sections Release 1.0 to Release 1.7 describe them as released.

Limitations of every release
----------------------------

* The review of the changed frame protocol left rows T1, T3 and T4 open. A core reset alone, or up
  to release 1.4 a source frame that loses its last pairs and its last marker, leaves the engine and
  the frame buffer a frame apart. Release 1.1 makes both visible to software through FRAMES
  (kde_engine integration notes, section Recovery from marker faults), and release 1.5 keeps
  alignment after the second (row T3 closed).
* A core reset alone (T1), a lost acc_first, and acc_first on two pairs in a row (AL4) or with
  acc_last on one pair inside an open frame still leave the two a frame apart, and a replay that loses
  lkp_last stops the engine with the replay open. Recovery from them is a core reset with the
  frame-buffer flush. A frame number on both streams is not built.
* If the aligner stops inside a frame after enable is cleared, the engine never becomes idle and
  only a core reset with the flush brings it back (T4).
* From release 2.0 acc_ready rises at the end of the reset sweep with CTRL.enable at 0, so the
  frame-buffer flush that goes with a core reset must come within about 261 clk_core cycles of the
  reset's end (R20-2), and a held pair with acc_last leaves D = 1 while enable stays 0.
* SMOOTH_WIDTH 16 is not built, and the width is frozen at 8.
* Every layout stamp hashes ``tools/tools.mk``, so a change of any tool option there reruns every
  release's layout (review row R14-13). The checksums in ``make signoff`` show the result unchanged.
* The hand-off timing models leave out the bounds and false hold paths between the two clocks,
  because the model writer drops exceptions with ``-to``. The integration notes give the arcs that
  differ from the block's own sign-off (kde_engine integration notes, section Timing models and
  their limits).
* The lookup stream's pins are on the west edge, where the aligner abuts. The chip floorplan must
  bring the frame buffer's wires through or past the aligner (kde_engine integration notes, section
  Outline and pins).
