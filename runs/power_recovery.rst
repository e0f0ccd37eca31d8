Power recovery (release 1.2)
============================

Release 1.2 gates the clock of each SRAM by its ce_in term and rebuilds the layout from synthesis
with release 1.1's function, outline, pins, macro placement and power grid. Over the steady-state
window of the workload it draws 63.84 mW against release 1.1's 78.69 mW, 14.85 mW less, where the
goal asks for 11.0 mW. The hold buffers fell from 2,631 to 1,732 (goal at most 2,000). Every SRAM
figure, and every saving that rests on one, is an estimate, because the fakeram views give the
SRAMs' power and a real macro's energy in an idle cycle is not known from them.

The release layout is that of commit 6a3e266. From a clean clone of that commit with an empty build
folder, ``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` gave SIGNOFF PASS for all three
configurations with every own check passing (section Release build).

Window
------

The workload run holds four frames. The lookup copies idle while frame 0 accumulates, and every bank
idles after frame 3 closes, so a figure over the whole run overstates what the gates save on a chip
in continuous use. The sign-off configuration of release 1.2 takes power from 22,409 to 56,305 ns,
from the grant of frame 0 to the grant of frame 2 (lkp_open rising, times from a probe on the
workload run). In those two frame periods one frame accumulates while the one before it is replayed.
The first window ran to the grant of frame 3, which left about 960 cycles at its end in which no
frame accumulates (review row L4), so it was replaced and release 1.1 measured again.

Release 1.1's figure over the window was taken with release 1.2's configuration and release 1.1's
files::

    signoff run signoff/kde_engine_lp.toml --only power --out build/so/r11_window2 \
      -D synth_v=build/eco/synth/kde_engine.v -D layout_def=build/eco/layout/final/kde_engine.def \
      -D layout_gds=build/eco/layout/final/kde_engine.gds
    figures: power_mw=78.693

The goal is therefore power_mw at most 78.693 - 11.0 = 67.693 mW.

Analysis of release 1.1
-----------------------

The tables come from ``make power-groups`` (scripts/power_groups.py) on the power check's
per-instance table and the final netlist, ``make sram-activity`` and ``make gate-activity`` (a
probe bound into the bench from outside, scripts/activity_probe.sv) and ``make hold-buffers``.
The group split equals the power check's own clock, sequential, combinational and macro figures.

.. table:: Release 1.1 by group (TT, functional mode, mW)

   =============  ======  ==========  ==========  ========  ======  ========
   group          cells   internal    switching   leakage   window  whole run
   =============  ======  ==========  ==========  ========  ======  ========
   SRAMs          10      26.986      0.107       1.289     28.382  28.334
   clock tree     2,917   3.151       4.512       0.011     7.674   7.359
   registers      13,899  5.654       0.481       0.050     6.185   5.031
   logic          40,199  2.661       3.687       0.104     6.452   5.012
   3 mW per SRAM                                            30.000  30.000
   total                                                    78.693  75.737
   =============  ======  ==========  ==========  ========  ======  ========

Switching and leakage are given for the window. By unit, the count banks take 11.4 mW a set and the
lookup copies 2.9 mW each, nearly all of it the SRAMs' clock, and u_accum is the largest logic unit
(6.1 mW, 1.3 mW of it in its clock gates and the buffers below them).

The fakeram views put 1.345 pJ on each edge of the clock pin with no condition on ce_in, 2.690 mW a
macro at 1 GHz. Over the window the count banks have ce_in high in 36.0 to 39.2 % of the cycles (each
set accumulates for one frame and stands closed for the other, where it is idle in about 99 % of
the cycles), and the lookup copies in 98.2 %. On the first window (to the grant of frame 3) the
netlist run of the probe gave the same counts as the RTL run.

.. table:: Release 1.1 clock tree by level (window, mW)

   ========================  =====  =====  ================================================
   level                     cells  total  note
   ========================  =====  =====  ================================================
   buffers above the gates   465    5.019  toggle every cycle; 67 % of their load is the
                                           clock pins of 2,120 gates
   clock gates               2,211  1.953  register-weighted enabled share 19.4 % (first
                                           window)
   buffers below the gates   231    0.547
   SRAM branches (BUFx6f)    10     0.155  one buffer at each macro pin
   ========================  =====  =====  ================================================

Of the 2,211 gates, 709 are never enabled over the first window (all in the register slave), and 1,827
clock four registers or fewer. The hold buffers were 2,631: 286 at SRAM inputs, 725 on scan links
and 1,618 on functional paths, of which about 840 pad the input-port registers, whose minimum input
delay is 0 against the registers' mean clock.

Levers and estimates
--------------------

The estimates were made on release 1.1's tables before the first run of release 1.2. The measured
figures are release 1.2's over the same window.

.. table:: Estimate and measured saving of each lever (window, mW)

   ==============================  ==================  =====================================
   lever                           estimate            measured
   ==============================  ==================  =====================================
   SRAM clock gates                13.57 (estimate)    13.62 in the SRAMs and 0.13 in the
                                                       SRAM branches (estimate)
   clock tree structure            0.4 to 0.6          not changed; the tree above the gates
                                                       came out 0.51 lower, the gates 0.16
                                                       and the buffers below them 0.07 higher
   hold buffers                    0.03 to 0.26        0.32 (0.449 to 0.130)
   sizing and threshold voltage    at most 0.07        not applied; SLVT leakage 0.083 to 0.068
   total                           13.6 to 13.8 for    14.85 (estimate); logic 0.81 lower
                                   the levers applied  with 1,359 fewer cells
   ==============================  ==================  =====================================

The SRAM estimate is 2.690 mW times the idle share of each macro, summed over the ten. The clock
tree's share above the gates is nearly all gate clock pins and wire, which no cluster or buffer
size moves, and the report's only sizeable item, pruning about 200 small gates that are nearly always
open, is a change of synthesis that we left alone. The tree keeps release 1.0's settings (cluster
size 64, diameter 30 um, LVT buffers BUFx4 to BUFx16f). Sizing and threshold voltage were not
applied: the SLVT cells leak 0.08 mW in all, and setup at SS stays at +28.4 ps with nothing traded
for power.

SRAM gates and their clock
--------------------------

The gates are ICGx8DC_ASAP7_75t_L behind kde_sram_icg (review row P1). The clock-tree stage of release
1.2 (lp/cts.tcl) takes their clock pins off the net before the tree is built and hangs each on the
tree afterwards (row P3).

The first run hung each gate's clock two tree levels above the flops, as release 1.0 did with its
buffers. The new tree is deeper than release 1.0's (nets up to clknet_6), and the gate with its long
input wire is slower than the buffer was, so the macros' clocks came at 212.8 to 292.1 ps against a
flop mean of 277.1 ps at SS (flow report), not 40 ps ahead. The hold buffers rose to 4,133, 814 of them
at SRAM inputs and 901 ahead of two-input NOR gates in the update units' port logic, against 256 in
release 1.1. The stage now times each gate in place and
climbs from the macro's nearest leaf until the macro's clock is at least 40 ps ahead of that leaf's
flops. Hanging the gates at the macro pins then broke the clock-path slew (101.9 ps at a gate's
clock pin, limit 80), so each gate stands at the sink of its tap net nearest the macro, and where
that is over 30 um from the pin, a BUFx12f at the pin drives it from the gate (two macros).

::

    g_copy\[0\].u_copy.u_ram/clk: gate ... on clknet_3_3__f_clk_core, 61.0 um from the pin through a buffer, 253.4 ps at the macro for a target of 260.3 ps
    g_set\[0\].g_bank\[1\].u_bank.u_ram/clk: gate ... on clknet_3_3__f_clk_core, 21.0 um from the pin, 235.9 ps at the macro for a target of 265.0 ps

The macros' clocks now arrive at 186.5 to 252.2 ps at SS against a flop mean of 289.6 ps, 37 to 103 ps
ahead of it, because a step up the tree moves the arrival by 20 to 30 ps. The SRAM read paths gain
that much and the write and enable paths lose it. Setup at SS is +28.4 ps, from u_smooth.pct_level[3]
to u_pctl.merge_count[15], a path that touches no SRAM. The check ``make sram-gating`` runs the workload on the RTL of release 1.2 with the probe and
finds every macro clocked only in cycles with ce_in high (12,786 edges of 33,896 for the first
count bank in the window).

Hold buffers
------------

.. table:: Hold buffers by attempt (flow layouts of release 1.2, ``make hold-buffers``)

   =========================================  =====  =====  ====  ==========  ===========
   flow                                       total  scan   SRAM  functional  hold FF ps
   =========================================  =====  =====  ====  ==========  ===========
   release 1.1 (for comparison)               2,631  725    286   1,618       +7.4 (s/o)
   gates two levels up                        4,133  832    814   2,487       +8.4 (s/o)
   1: gates timed in place                    3,001  810    425   1,766       +10.1 (flow)
   2: kit hold cells freed (margin 8 ps)      1,804  668    188   947         +6.0 (s/o)
   gates at the tap's sink, margin 10 ps      2,254  720    268   1,266       +10.1 (flow)
   3: hold left to the ECO stage (release)    1,732  599    257   876         +8.5 (s/o)
   =========================================  =====  =====  ====  ==========  ===========

"s/o" is the sign-off run's hold slack at FF, "flow" the flow's own final report. The three attempts
each act on a cause found in the reports:

1. SRAM clock late. Timing the gates in place (above) took the SRAM-input buffers from 814 to 425
   and those ahead of the NOR gates in the port logic from 901 to 193.
2. Buffer size. Every hold buffer was a BUFx2 or BUFx4, and most input-port bits took two or more.
   The kit's hold cells HB1xp67 to HB4xp67, which the platform's dont-use pattern ``*xp*`` bars with
   the small logic cells, give more delay a cell. Release 1.2's settings free them alone, and one of
   them now takes the place of two or three buffers (1,200 HB1, 312 HB2, 118 HB3 and 102 HB4 in the
   release). This run also lowered the flow's hold margin to 8 ps on a misreading of the correlation
   below (review row L1), and the margin went back to 10 ps.
3. Route-stage repair on global routes. With the margin at 10 ps the count came back to 2,254. The
   route stage's hold repair had padded 208 endpoints with 767 buffers, 3.7 an endpoint, on global
   route parasitics, where the ECO stage on the extracted wires of the same layout found 288 ends to
   pad with one buffer each. Release 1.2 leaves hold after the tree to the ECO stage. Its rerouting
   lowered setup at FF by 15.5 ps (267.1 to 251.6 ps in the flow), over release 1.0's 2 ps stage
   tolerance, so release 1.2's settings allow 20 ps there. Setup at SS did not move.

The flow's hold margin of 10 ps on top of the specification's 10 ps hold uncertainty was held
against sign-off on release 1.1's layout (``make hold-correlation``, scripts/hold_endpoints.tcl
against the fast functional timing table of sign-off). A positive difference is an endpoint that the
flow finds better than sign-off does.

.. table:: Flow against sign-off hold slack, release 1.1, fast corner (13,215 endpoints that sign-off passes by under 20 ps)

   ========================  ===============  =========================================
   flow's parasitics         flow minus s/o   endpoints optimistic by more than 6, 8, 10 ps
   ========================  ===============  =========================================
   estimate from placement   -7.7 to +19.5    85, 26, 7
   extracted wires           -6.8 to +4.9     0, 0, 0
   ========================  ===============  =========================================

The table justifies 10 ps where hold is repaired on estimated wires (the tree stage), and the ECO
stage on extracted wires repairs the few endpoints beyond it. On extracted wires 6 ps would do; the
ECO stage keeps 10 ps, since the goal is met.

Before and after
----------------

Release 1.1 from its release run (runs/eco_frames.rst) and own checks, release 1.2 from run 3 and
``make lp-own-checks`` on the same layout. Power is at TT in the functional mode.

.. table:: Release 1.1 against release 1.2

   ==================================  =============================  =============================
   figure                              release 1.1 (c876c9c)          release 1.2 (6a3e266)
   ==================================  =============================  =============================
   power, window                       78.69 mW (estimate)            63.84 mW (estimate)
   SRAM / tree / regs / logic, window  28.38 / 7.67 / 6.19 / 6.45 mW  14.77 / 7.26 / 6.17 / 5.64 mW
   power, whole run                    75.74 mW (estimate)            57.71 mW (estimate)
   SRAM / tree / regs / logic, whole   28.33 / 7.36 / 5.03 / 5.01 mW  11.47 / 6.91 / 5.01 / 4.32 mW
   hold buffers                        2,631                          1,732
   hold buffers scan / SRAM / other    725 / 286 / 1,618              599 / 257 / 876
   cells, cell area                    57,015, 10,221 um2             55,656, 10,018 um2
   synthesized cells                   48,699 (before the ECO)        48,691
   utilization                         59.61 %                        58.97 %
   setup func SS / TT / FF             +31.9 / +189.4 / +249.4 ps     +28.4 / +185.2 / +248.3 ps
   hold func SS / TT / FF              +26.0 / +13.6 / +7.4 ps        +26.4 / +15.3 / +8.5 ps
   setup, hold shift SS                +5,955.7, +22.7 ps             +6,039.7, +26.4 ps
   hold shift FF                       +7.4 ps                        +8.5 ps
   TNS, every corner and mode          0                              0
   insertion delay SS / FF             309.6 / 184.9 ps               317.6 / 196.0 ps
   clock-path slew clk_core SS / FF    68.2 / 56.7 ps                 73.2 / 62.6 ps
   clock-path slew clk_fab SS / FF     34.3 / 24.4 ps                 33.5 / 24.2 ps
   static IR drop                      2.25 % (15.7 mV)               2.31 % (16.2 mV)
   SLVT share                          10.6 %                         9.2 %
   stage balance, lookup stages        861.1 / 862.1 / 859.5 ps       873.3 / 874.9 / 842.5 ps
   stage spread (limit 150 ps)         2.6 ps                         32.4 ps
   signal wire length                  443,493 um                     426,416 um
   mutants                             30 of 30, 20 of 20             29 of 30, 20 of 20
   coverage, lines and branches        99.6 %, 99.5 %                 99.6 %, 99.5 %
   ==================================  =============================  =============================

Setup and hold at TT are not limits and are given for completeness. The frame period (16,949
cycles) and the lookup latency (5) are the bench's and did not change.

Runs
----

.. table:: Whole sign-off runs of release 1.2 (all at THREADS=8)

   =====  ======================================  =================================================
   run    layout                                  result
   =====  ======================================  =================================================
   1      gates two levels up, 4,133 hold         29 passed, record failed (no row yet); power
          buffers                                 64.67 mW on the first window
   2      attempt 2, 1,804 hold buffers           29 passed, record failed; power 63.65 mW on the
                                                  first window; hold FF +6.0 ps
   3      attempt 3 (release), 1,732 hold         29 passed, record failed; power 63.84 mW on the
          buffers                                 window; goal 67.693
   =====  ======================================  =================================================

Lines of run 3::

    PASS  frozen       4 of 4 items passed, 222 s
    PASS  slack        45 of 45 items passed, 258 s
    PASS  power        4 of 4 items passed
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kde_engine_lp: run once with --record, and commit it
    SIGNOFF FAIL kde_engine_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks of release 1.2 (``make lp-own-checks``: outline, SLVT, insertion delay, stage
balance, clock slew, four-state check on RTL and netlist, scan shift through 8 chains and 13,897
flops, the hold-buffer goal and the SRAM gating check) all passed, and ``make lp-own-checks-fail``
saw each of them fail on its damaged input, the hold-buffer goal on release 1.1's netlist and the
gating check on release 1.1's RTL and on RTL with the count banks' gates held open. The placed
netlist is equivalent to the RTL of release 1.2 (equivalence checker, 19 s, gates proved as enables).
The abstract of release 1.2 equals release 1.1's in size, pin names, layers and shapes
(``make lp-abstract-compare``).

.. image:: lp_layout.png
   :width: 60 %

Release build
-------------

A clean clone of commit 6a3e266 with an empty build folder
ran ``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` from 15:38 to 16:44. It rebuilt releases 1.0
and 1.1 to their recorded checksums, built release 1.2, and ran the three sign-offs and the three
sets of own checks::

    build/flow/final/kde_engine.def: OK
    build/flow/final/kde_engine.v: OK
    build/eco/layout/final/kde_engine.def: OK
    build/eco/layout/final/kde_engine.v: OK
    SIGNOFF PASS kde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS
    SIGNOFF PASS kde_engine_frames: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS
            note: survivor 17 (all): ../../rel12_build/lp/src/rtl/kde_sram_icg.sv:12: g_set[1].g_bank[2].u_bank.u_clock_gate.enable stuck at 1 ...
    SIGNOFF PASS kde_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    hold buffers 1732, within the goal of 2000
    SRAM GATING PASS: every macro is clocked only with ce_in high
    OWN CHECKS PASS
    releases 1.0, 1.1 and 1.2 signed off, 1.0 and 1.1 as released, and every own check passed on all three layouts

Release 1.2's final DEF and netlist (sha256 a91ed8e8... and 02f489fe...) equal those of run 3 in the
working build. The recorded figures were committed in 9cda10b, which adds only them to the documents
that followed 6a3e266. In the same clone at 9cda10b, ``signoff run signoff/kde_engine_lp.toml
--release`` then passed with the recorded figures compared::

    PASS  mutants      2 of 2 items passed, 751 s
            note: survivor 17 (all): ...kde_sram_icg.sv:12: g_set[1].g_bank[2].u_bank.u_clock_gate.enable stuck at 1 ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kde_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` wrote and read back the eleven views of release 1.2, and ``make handoff-fails``
failed on the damaged LEF and SPEF as it should. ``make lp-abstract-compare`` found the abstract equal
to release 1.1's::

    size 170.262 x 204.314 and 170.262 x 204.314 um, pins 477 and 477
    ABSTRACTS EQUAL in size, pin names, layers and shapes

Failed, open or unchecked
-------------------------

* One mutant of the sign-off draw survives: the enable of one count bank's SRAM gate stuck at 1. It
  only costs power, and the bench, which this job must not change, cannot see it. The SRAM gating
  check catches that class of fault and fails on it.
* The power goal no longer checks the clock-tree, hold and sizing work, since the gates alone meet
  it (review row L2, open).
* The stage spread rose from 2.6 to 32.4 ps (limit 150 ps): the lookup lanes were placed anew.
* No tree setting, gate pruning, sizing or threshold-voltage recovery was tried. The clock tree's
  own power fell 0.41 mW with the new tree alone.
* The SRAM clocks lead the flop mean by 37 to 103 ps rather than about 40 ps. The read paths gain
  it, the write paths lose it, and no SRAM path is the worst at SS.
* Every SRAM power figure and the savings that rest on them are estimates of the fakeram views. A
  real macro's energy in a cycle with ce_in low, and its behaviour with a gated clock, are not known
  from them.
