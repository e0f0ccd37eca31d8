Spare cells for metal-only ECOs (release 1.4)
==============================================

Release 1.4 is release 1.3 (same RTL, synthesized netlist, constraints, outline, pins, macro
placement and power grid) laid out again with spare cell groups among the logic, so that a logic fix
found after tape-out can be made in metal alone. This record gives the findings on release 1.3, the
plan's estimates against the measured figures, every run that decided something, the metal-only
rehearsal and the release figures against release 1.3. Every SRAM timing and power figure is an
estimate, because the fakeram views are typical only.

.. image:: spares_layout.png

The picture (``make spares-picture``) shows release 1.4's final layout with the spare cells in red.

Findings on release 1.3
-----------------------

* runs/release_checksums.sha256 held releases 1.0 to 1.2. It now holds release 1.3's final netlist
  and DEF too (commit b3022fd, sha256 4ba45d98... and eff6a039...), and make signoff checks all four
  releases against it before it builds release 1.4.
* Release 1.3's clock-tree stage had no guard on the slew at an SRAM gate's clock pin. Release 1.4's
  own settings feed each SRAM gate's clock pin through a BUFx4f of its own beside the gate
  (``sram_gate_driver``), so the tree net above carries one small input and the gate's pin sees the
  slew of a short wire. The option is unset for releases 1.2 and 1.3, and their clock-tree databases
  and final netlists and DEFs rebuild unchanged.
* A partial rebuild could leave a stale chain record: the stitch stage writes the chain record, and
  the clock-tree stage, which wires the chains again, writes it over. When the stitch ran again
  with an unchanged database, the clock-tree stage did not, and the record kept the stitch's order
  (6,936 scan-shift mismatches on release 1.4's working build, none of them in the layout). Release
  1.4's make rules run the clock-tree stage again whenever the stitch runs. Releases 1.0 to 1.3 keep
  their rules, and a clean build is not affected.

Plan against measured figures
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan's estimate
     - measured on release 1.4
   * - groups
     - about 40 in five columns of eight
     - 54 in six columns of nine (see run 2 and run 3)
   * - spare cells and area
     - about 640 cells (1.1 %), 85 um2
     - 864 cells (1.5 % of 56,591), 114.95 um2 (1.12 % of the standard-cell area)
   * - utilization with and without spares
     - about 0.3 points above release 1.3
     - 59.69 % with spares, 59.33 % without (release 1.3: 59.45 %)
   * - hold buffers added
     - about 25
     - 573 hold buffers of scan cause against release 1.3's 557 (+16); 1,564 in all against 1,634
   * - power of the spares with their clock nets
     - 0.1 to 0.15 mW, gates held off
     - 0.247 mW by instance (flops 0.146, gates 0.101, logic under 0.001) and about 0.01 mW for the
       tree wire and pin load of the gates, with the gates enabled (see run 4)
   * - largest distance from a functional cell to a spare of each kind
     - about 18.5 um
     - 16.4 to 18.4 um (AOI22 18.39 um), bound 20 um

The power share is read from the sign-off power check's per-instance table at 0.910 ns on release
1.3's window. The wire share is each spare gate's part of the capacitance of the leaf net that feeds
it, from the typical-corner parasitics, so it is an estimate.

Runs
----

Every run below used release 1.3's synthesized netlist and floorplan with the settings of
spares/settings.tcl as they stood, and ran the whole flow to the final layout in about three
minutes.

Run 1: the plan as written
~~~~~~~~~~~~~~~~~~~~~~~~~~

Forty groups in five columns of eight rows, each gate's enable on the tie-low, the leaves balanced
to release 1.3's 20 ps. The tree came out a level deeper than release 1.3's (path depth 7 to 9)::

    [INFO CTS-0901]  Latency 314.0 - 331.2 ps, skew 17.2 ps, largest slew at a register 59.7 ps
    [INFO CTS-0901]  Latency 116.8 - 121.8 ps, skew 5.0 ps, largest slew at a register 23.5 ps

against 260.9 to 280.6 and 69.9 to 87.5 ps for release 1.3. The final layout's insertion delay was
346.4 ps by the flow's report, 3.6 ps under the limit. The builder also made copies of two spare
gates (clone_1_spare_g11_icg, clone_1_spare_g22_icg), whose enables it left unconnected.

Trials on run 1's stitched database, with the clock-tree stage alone (about a minute each):

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core latency (ps)
     - clk_fab latency (ps)
   * - gates held low (run 1)
     - 314.0 to 331.2
     - 116.8 to 121.8
   * - every gate enabled from its tie-high during the build
     - 266.7 to 286.1
     - 68.1 to 90.0
   * - spare flops on the clock net, no gate
     - 313.3 to 329.3
     - 114.8 to 119.2
   * - only the two clk_fab gates enabled
     - 266.7 to 286.1
     - 68.1 to 90.0

Run 2: gates enabled during the build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree was built with every spare gate enabled and the enables put back on the tie-low after it,
and the SRAM gates got their driver buffers. Latency was 266.7 to 286.1 ps, insertion delay 305.0 ps
and setup +14.7 ps by the flow. The sign-off command's structure, equivalence and timing checks on
it::

    FAIL  structure  fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven":
          clone_1_spare_g11_icg.ENA, clone_1_spare_g22_icg.ENA
    ERROR equiv      error registers: 34 of 13944 registers' next states are undecided:
          spare_g00_flop1, spare_g01_flop1, spare_g02_flop0, spare_g03_flop0, spare_g04_flop0 and 29 more
    PASS  rtl        note: not a full proof: 34 of 42699 compare points rest on 20000 random cycles

Fixes: the builder's copies of a spare gate are folded back into the group's gate after the build
(spares/tree_hooks.tcl), and the equivalence reference is release 1.3's netlist at the floorplan
with the spare groups added, unplaced, by a stage of its own (spares/netlist.tcl, netlist_spares.v),
so that every spare flop has its counterpart. The groups are made by the same script
(spares/create.tcl) there and in the placement stage.

The own spare check on runs 1 and 2 measured the plan's positions: every kind had cells 24.2 to
25.2 um from its nearest spare (394 to 612 cells over 20 um). They lie in the south band under the macro columns,
in the strips over them and in the gaps between the stacked count banks. The plan's 18.5 um counted
the logic regions alone. Five columns cannot reach those gaps from both sides: a column between two
macro columns would have to stand within 20 um of both (49 um apart). With the rows at the gaps'
heights, the best five-column positions found left 19.8 um before legalization, and the plan's rows
22.5 um.

Run 3 and the tree
~~~~~~~~~~~~~~~~~~

Six columns (two in the update channel, 28.4 um wide) and nine rows at the heights of the gaps below,
between and above the stacked count banks and halfway between them (23.75 um apart), 54 groups.
Distances fell to 19.6 um at most, but the tree was deep again (324.0 to 351.4 ps) and the final
insertion delay missed the limit::

    insertion_ps 367.7 (target 350, missed)

Trials on run 3's stitched database showed the tree's depth following small changes of the
placement (groups of the top and bottom rows removed: 252.9 to 273.3 ps; bottom row alone removed:
316.3 to 343.5 ps), and the builder's own line gave the cause::

    [INFO CTS-0911] The tree is balanced: 49 ps are kept back for what cells, legalizing and routing may add
    to a tree with skew on purpose (they mostly add less), which takes up the limit of 20 ps.
    A limit of about 61 ps leaves room.

Run 4 held the inner levels of the tree to BUFx16f (-tree_buf): latency 299.5 to 323.8 ps,
insertion delay 338.5 ps, and the ECO stage stopped on its setup guard. Rejected. With the leaves
balanced to 30 ps instead, the tree came out at 264.4 to 289.5 ps (skew 25.1 ps) on run 4's
stitched database, and at 40 ps alike; with 30 ps and the gates held low during the build it was 311.0 to
328.2 ps again. So release 1.4 balances its leaves to 30 ps and builds the tree with the spare gates
enabled. The limit of 20 ps had been release 1.3's answer to 2,123 hold buffers at 40 ps; release
1.4 needs 1,564 at 30 ps.

Run 5: the sign-off on gates held low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tree settled (insertion 310.6 ps, setup +16.2 ps by the flow), the whole sign-off run
passed every check but two::

    FAIL  constrained  fail endpoints/func: 44 endpoints are unconstrained:
          g_pixel[1].g_detector[0].u_acc_norm.r1_sum[19]$_DFFE_PP_/SI, ..., scan_out[0], ... and 39 more
          fail endpoints/shift: 44 endpoints are unconstrained: (the same)
    ERROR record       error run: runs/signoff.csv has no row for kde_engine_spares

A spare flop behind a gate held low receives no clock, so every scan input that follows one is
unconstrained, in both modes. The own insertion-delay check failed for the same reason (104 clock
pins with no clk_core edge), and the spare check found one cell 20.04 um from its nearest ICG.

Run 6: the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~

* Each spare gate is enabled from its group's tie-high, so the spare flops are clocked and load the
  tie-low every cycle, and every scan link is timed. The tree is built as it stands, and only the
  builder's copies of spare gates are folded back (21 of them).
* A region's columns divide its span taken halfway into each neighbouring macro column, whose gaps
  they reach, and stay half a group inside the region: columns at 16.1, 38.8, 64.1, 87.9, 119.4 and
  152.1 um. The kinds with one cell in a group sit in its middle.
* The ECO stage's setup guard (20 ps) holds only where less than 1 ns of slack is left. Its hold
  repair took 21.2 ps of the shift mode's 6,032 ps on one run, which stopped the stage.

The sign-off run passed every check but the record, which has no row before the release run::

    PASS  slack        45 of 45 items passed
    PASS  constrained  19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL kde_engine_spares (not signed off): 29 passed; failed: record

and every own check passed, the spare check among them (largest distance 18.39 um, AOI22).

Metal-only rehearsal
--------------------

On a copy of run 6's routed database (``make spares-rehearsal``, spares/rehearsal.tcl), the spare
buffer of group spare_g04, 8.5 um from the register lkp_test_r0[0], takes the register's QN net at
its input and drives the D pin of spare_g04_flop0, which leaves the tie-low. The gate is already
enabled, and the flop's QN stays on its scan link alone. Three nets were routed again incrementally
(the register's QN, the tie-low and the new net), with no cell added, moved or resized::

    touched_nets 3
    router_violations 0

Its own sign-off configuration (signoff/kde_engine_spares_rehearsal.toml: the locked limits of
release 1.4 and a [frozen] table against release 1.4's final DEF that keeps the base layers, ports,
pins, pin order and outline) passed every check it ran::

    PASS  frozen       5 of 5 items passed        base_layers: 0 changes
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed        opens: 0 of 59622 nets open
    PASS  slack        45 of 45 items passed      setup/func/SS: 0.024801 ns, hold/func/FF: 0.009371 ns
    PASS  constrained  19 of 19 items passed
    SIGNOFF PARTIAL kde_engine_spares_rehearsal (not signed off): 11 passed

The run checks only what the frozen check, DRC, LVS and timing need, so its verdict is PARTIAL by
design; the rehearsal is not a release.

``make spares-rehearsal`` then runs a gate-level simulation of the changed netlist (the bench's
uniform run at 0.909 ns in the four-state simulator, with scripts/rehearsal_monitor.sv bound into
the design), which shows the spare flop loading the register's value every cycle::

    BENCH PASS
    REHEARSAL PASS: 23071 cycles checked, 5549 toggles of _013000_

On release 1.4's own netlist the same run fails as it should, and the target fails unless it does::

    REHEARSAL FAIL: 8494 of 23071 cycles mismatched (spare_g04_flop0 QN against lkp_test_r0[0]$_DFFE_PP_ QN)

There the flop loads the tie-low every cycle, so it mismatches in each cycle after the register's
output was high.

The rehearsal needed the dont_touch of the buffer and the tie-low net lifted for the change and set
again after it. It changed nothing in the mix or placement. Its script is the start of the next
ECO's stage. It runs outside CI.

Checks, views and CI
--------------------

* ``make spares-own-checks`` runs release 1.3's own checks on release 1.4's layout with the spare
  check on top, and leaves the checks that read only release 1.3's RTL to release 1.3's set. All
  passed on run 6. ``make spares-own-checks-fail`` showed each failing on a damaged copy, the spare
  check on eleven damages of its own (a group removed, an input untied, an output connected, a gate
  off the tree, an enable on the tie-low, a flop clocked from the tree, a scan enable taken off, an
  extra QN load, an inverted gate clock, a flop in the other clock's chain and two flops swapped in
  the chain record).
* ``make handoff`` (release 1.4 by default) wrote and read back all eleven views, and
  ``make handoff-fails`` failed on the damaged copy. ``make spares-abstract-compare`` gave::

      size 170.262 x 204.314 and 170.262 x 204.314 um, pins 477 and 477
      ABSTRACTS EQUAL in size, pin names, layers and shapes

  and ``make spares-abstract-compare-fails`` failed on a moved pin.
* ``make spares-equivalence`` proved the placed netlist with its 108 spare flops equal to the RTL
  (EQUIVALENT, scan_en held at 0).
* CI keeps release 1.3's checks that read only its RTL and constraints, and runs release 1.4's flow
  through placement, the equivalence of its placed netlist, ``--early`` on it, and the floorplan,
  scan and spare checks in place of release 1.3's (``make spares-ci``). CI passed on a fresh clone
  with an empty HOME at commit 021b236 in 1,442 s beside the clean-clone release build, and at
  commit 42ecc38 in 1,158 s (19.3 min) on an otherwise idle machine, against release 1.3's 1,055 s.

Release runs
------------

From a clean clone of commit 021b236 with an empty build folder and an empty HOME,
``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` first ran from 00:45, rebuilt releases 1.0 to 1.3
to their recorded checksums, built release 1.4 and passed the sign-off and own checks of releases
1.0 and 1.1. It then stopped inside release 1.2's sign-off with an OSError, because the machine's disk
had filled with old build folders. Those were removed, and make signoff ran again in the same clone
and build folder from 01:48 to 03:11. It rebuilt nothing and gave::

    build/fast/flow/final/kde_engine.v: OK
    build/fast/flow/final/kde_engine.def: OK
    SIGNOFF PASS kde_engine: 28 passed
    SIGNOFF PASS kde_engine_frames: 29 passed
    SIGNOFF PASS kde_engine_lp: 29 passed
    SIGNOFF PASS kde_engine_fast: 29 passed
    SIGNOFF PASS kde_engine_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    releases 1.0 to 1.4 signed off, 1.0 to 1.3 as released, and every own check passed on all five layouts

Release 1.4's final DEF, netlist and equivalence reference in the clone equal the working build's
(sha256 0fc2cbc2..., 2379a623... and b1434650...). At commit 5a965e9, which adds the recorded figures,
the same clone gave::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS kde_engine_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 against release 1.3
-------------------------------

Figures of release 1.4 come from run 6 (the layout of commit 021b236, which the clean clone rebuilt bit for bit), its whole sign-off run
and its own checks. Release 1.3's come from its release record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS / TT / FF (ps)
     - +24.5 / +126.4 / +177.9
     - +24.8 / +141.7 / +192.0
   * - hold at SS / TT / FF (ps)
     - +23.9 / +15.5 / +9.1
     - +22.7 / +15.8 / +9.4
   * - shift setup at SS (ps)
     - +6,166.5
     - +6,112.6
   * - cells (spares)
     - 56,086
     - 56,591 (864)
   * - cell area (spares), um2
     - 10,172
     - 10,246 (115)
   * - utilization
     - 59.45 %
     - 59.69 % (59.33 % without spares)
   * - SLVT share
     - 16.5 %
     - 10.9 %
   * - hold buffers (scan, SRAM, functional)
     - 1,634 (557, 223, 854)
     - 1,564 (573, 122, 869)
   * - insertion delay at SS / FF (ps)
     - 319.1 / 195.5
     - 303.2 / 186.1 (spare clock pins included)
   * - clock slew at SS, clk_core / clk_fab (ps)
     - 59.9 / 33.7
     - 71.5 / 35.5
   * - SRAM leads over their input registers at SS (ps)
     - 39.8 to 98.0
     - 42.6 to 101.9
   * - power on the window (goal 68.849 mW)
     - 67.63 mW
     - 67.69 mW
   * - static IR drop
     - 2.41 % (16.9 mV)
     - 2.47 % (17.3 mV)
   * - stage balance (ps)
     - 784.8 / 793.8 / 741.9, spread 51.9
     - 798.5 / 809.2 / 792.9, spread 16.3
   * - wire
     - 433,280 um
     - 431,960 um
   * - frame cycles, lookup latency
     - 16,949, 5
     - 16,949, 5
   * - DRC, LVS
     - clean
     - clean

What went unchecked
-------------------

* The rehearsal added no cell, so an ECO that needs a hold buffer on a spare's path (an x1 buffer
  of a group standing in for the flow's HB cells) was not tried.
* The spare cells' logic inputs are all on one tie-low net of up to 25 pins, which an ECO cuts
  pin by pin. No ECO was tried that uses the tie-high for a logic input.
* The dont_touch of the spare logic is lifted by the ECO script for each change. No flow step was
  tried that would size or remove a spare once its dont_touch is gone.
* The power share of the spares rests on the workload's activity at the typical corner, and the wire
  share on the typical parasitics; both are estimates.
