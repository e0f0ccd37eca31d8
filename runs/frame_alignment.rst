Frame alignment by a metal-only ECO (release 1.5)
=================================================

Release 1.5 makes the engine end a frame where the frame buffer ends it. A pair with acc_first
inside an open frame closes that frame, and a new state bit, first pending, makes the next pair open
the next frame (kde_engine interface, section Frames). The change is built on release 1.4's routed
database from its spare cells, in metal alone: no cell is added, moved, removed or resized. This
record gives the findings on release 1.4, the plan's estimates against the measured figures, the
spares used, the acc_first path slacks before and after, every run that decided something and what
went unchecked. Every SRAM timing and power figure is an estimate, because the fakeram views are
typical only.

.. image:: align_layout.png

The picture (``make align-picture``) shows release 1.5's final layout with the spare cells in red and
the twelve used ones in yellow, in groups 03 and 04 of the west band and group 20 of the update
channel.

Findings on release 1.4
-----------------------

* runs/release_checksums.sha256 held releases 1.0 to 1.3. It now holds release 1.4's final netlist
  and DEF too (commit 021b236, sha256 2379a623... and 0fc2cbc2...), and make signoff builds release
  1.4 before it checks all five releases against it.
* spares/create.tcl opened with a summary header, which is dropped. The spare layout was built again
  after the edit and gave the same checksums.
* The first clean-clone release run of 1.4 stopped on a full disk. Stale build folders were cleared
  before this release's run.
* Review row R14-4 stays open: release 1.5 moves no gate enable. Group 20's gate keeps its enable on
  the tie-high, and the used flop is clocked every cycle like the unused ones.

Change
------

The RTL patch (eco/align_rtl.patch on release 1.4's RTL) adds first_pending to the frame control
and reads acc_start = acc_first | first_pending and acc_end = acc_last | (acc_open & acc_start)
wherever the sequencer read acc_first and acc_last. The bit takes acc_open & acc_start at every
transfer and is cleared by the core reset. No frame is open while the bit is set, so the bit can
stand in for acc_first everywhere, and the ECO can move every load of the two input nets instead of
changing the synthesized frame control. The ECO stage (align/eco.tcl) finds the nets by query (the
input buffers of acc_first, acc_last and acc_valid, the net that drives the acc_ready port's buffer,
the acc_open register's output and its inverter, and the nearest net of the core reset tree with the
reset's polarity), takes the nearest clk_core groups, and wires:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - group's distance from its anchor
   * - spare_g03_inv0
     - INVx1
     - acc_first inverted
     - 12.5 um from the centre of acc_first's loads
   * - spare_g03_nand0
     - NAND2x1
     - start = NAND(acc_first inverted, first_pending inverted)
     -
   * - spare_g03_buf0
     - BUFx2
     - start for the loads nearer the east group
     -
   * - spare_g04_nand0
     - NAND2x1
     - transfer inverted = NAND(acc_valid, acc_ready)
     - 9.2 um from the acc_valid input buffer
   * - spare_g04_inv0
     - INVx1
     - transfer
     -
   * - spare_g20_inv0
     - INVx1
     - acc_last inverted
     - 10.6 um from the acc_open register
   * - spare_g20_nand0
     - NAND2x1
     - close at acc_first, inverted = NAND(acc_open, start)
     -
   * - spare_g20_nand1
     - NAND2x1
     - end = NAND(close inverted, acc_last inverted)
     -
   * - spare_g20_aoi22
     - AOI22x1
     - next state before the reset = transfer ? acc_open & start : first_pending
     -
   * - spare_g20_inv1
     - INVx1
     - next state inverted
     -
   * - spare_g20_nor0
     - NOR2x1
     - first_pending D = NOR(next state inverted, reset)
     -
   * - spare_g20_flop0
     - SDFHx1
     - first_pending (QN is first_pending inverted, and stays on its scan link)
     -

The rerouted nets are the three input nets (acc_first, acc_last, acc_valid), the net that drives
the acc_ready port's buffer, the acc_open inverter's output, the flop's QN, the reset net, the
tie-low nets of the three groups and the eleven new nets of the change: 7 + 3 + 11 = 21, listed in
the ECO's align_nets.txt.

Plan against measured figures
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - plan's estimate
     - measured on release 1.5
   * - spare flops
     - one
     - one (spare_g20_flop0), on its scan link and its group's gate
   * - spare logic cells
     - about nine to eleven
     - eleven (four INV, four NAND2, one BUF, one AOI22, one NOR2)
   * - groups
     - two
     - three: the start term needs a group near acc_first's loads (see attempt 1)
   * - rerouted nets
     - 20 to 25
     - 21 (goal at most 50)
   * - cells added, moved, removed, resized
     - none
     - none (sign-off goals, frozen base layers)
   * - delay of the spares on a port path
     - 20 to 40 ps at SS for each spare in series
     - start arrives 36 ps later than acc_first did at its west loads (INV and NAND), and 98 ps
       later at its east loads (with the BUFx2 and 60 um of wire)
   * - gate enable moved
     - only where it saves logic cells
     - none (R14-4 stays open)

Timing of the port paths
------------------------

acc_first enters with 400 ps of input delay and meets the registered terms late in the frame
control. On release 1.4 its worst path had 123.0 ps of setup slack at SS, which allows the start term
ahead of the port net's loads. acc_last had 159.5 ps and acc_valid 95.7 ps.

.. list-table:: Worst setup slack at SS from each port, flow's timing after the ECO stage
   :header-rows: 1

   * - port
     - release 1.4
     - attempt 1
     - release 1.5
   * - acc_first
     - +123.0 ps (set_state[1][0])
     - -10.5 ps (acc_left[8], 10 ends fail)
     - +17.5 ps (acc_left[8])
   * - acc_last
     - +159.5 ps
     - +117.2 ps
     - +116.8 ps
   * - acc_valid
     - +95.7 ps
     - +88.4 ps
     - +89.8 ps
   * - first_pending D (from acc_valid)
     - -
     - +104.0 ps
     - +97.6 ps

Hold at FF from the same ports is +29.6 ps (acc_first), +38.8 ps (acc_last) and +33.7 ps
(acc_valid), and +36.7 ps at first_pending's D, so no spare buffer was needed for hold.

Attempt 1 built start, transfer and acc_first inverted in group 04, the group nearest the acc_first
input buffer, and used start in the east group as well:

::

     4   18.6  258.0  102.8  834.5 ^ spare_g04_nand0/Y (NAND2x1_ASAP7_75t_L)
     2    2.7   73.4   54.5  888.9 v spare_g20_nand0/Y (NAND2x1_ASAP7_75t_L)
     2    3.0   58.1   46.4  935.4 ^ spare_g20_nand1/Y (NAND2x1_ASAP7_75t_L)
     ...
                             -10.5   slack (VIOLATED)

The x1 NAND drove 18.6 fF of wire to loads 25 um south and 60 um east, with a 258 ps slew. Attempt 2
(the release) takes start from group 03, the group nearest the middle of acc_first's loads, and
gives the two loads nearer the east group a copy through the group's BUFx2, so the NAND drives short
wires alone:

::

     3    4.3   88.8   34.9  774.7 ^ spare_g03_nand0/Y (NAND2x1_ASAP7_75t_L)
     2   11.5   77.4   61.6  836.3 ^ spare_g03_buf0/Y (BUFx2_ASAP7_75t_L)
     2    2.7   40.8   35.7  872.0 v spare_g20_nand0/Y (NAND2x1_ASAP7_75t_L)
     2    3.0   49.2   37.0  909.0 ^ spare_g20_nand1/Y (NAND2x1_ASAP7_75t_L)
     ...
                              17.5   slack (MET)

The worst path now runs from acc_first through start, the close term and end into the acc_last
loads of the count. The sign-off timing gives +19.5 ps at SS for the whole block, against +24.8 ps
on release 1.4, and the block's worst path is now this port path rather than a path inside the
block. acc_first keeps about 19 ps beyond its 400 ps input budget at SS, which the integration notes
give the chip team, and the hand-off timing views of release 1.5 carry the new arcs. The new nets are
up to 96 um long and driven by x1 cells; no crosstalk analysis was run on them.

Release runs
------------

From a clean clone of commit c25e72d with an empty build folder and an empty HOME,
``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` ran from 05:48 to 07:59 without a stop, after the
stale build folders of earlier releases had been removed. It rebuilt releases 1.0 to 1.4 to their
recorded checksums (release 1.4's now among them), built release 1.5 from release 1.4's routed
database, and gave SIGNOFF PASS for all six configurations (28, 29, 29, 29, 29 and 29 passed), with
every own check passing on all six layouts. Release 1.5's final DEF and netlist (sha256
ae746aa0... and 9dba5a43...) equal the working build's. ``signoff run
signoff/kde_engine_align.toml --release`` at commit 5d94ba5, which adds only the recorded figures,
gave SIGNOFF PASS with 30 checks passed and 22 of 22 recorded figures compared.

In the same clean clone, ``make handoff`` (release 1.5 by default) built and read back all eleven
views from the ECO database, ``make handoff-fails`` failed on the damaged views as it should, and
``make align-abstract-compare`` found the abstract equal to release 1.4's in size, pin names, layers
and shapes. CI (.ci/run on a fresh clone with an empty HOME) passed at commit 5d94ba5 in 1,364 s
(22.7 min) on an otherwise idle machine, against release 1.4's 1,158 s; release 1.5's function
groups take the place of release 1.3's, and its markers run is longer by the alignment cases.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup SS / TT / FF
     - +24.8 / +141.7 / +192.0 ps
     - +19.5 / +141.2 / +192.1 ps
   * - hold SS / TT / FF, both modes
     - +22.7 / +15.8 / +9.4 ps
     - +22.7 / +15.8 / +9.4 ps
   * - shift setup at SS
     - +6,112.6 ps
     - +6,062.2 ps
   * - insertion delay SS / FF
     - 303.2 / 186.1 ps
     - 303.4 / 186.2 ps
   * - clock-path slew clk_core / clk_fab at SS
     - 71.5 / 35.5 ps
     - 71.5 / 35.5 ps
   * - SLVT share, hold buffers
     - 10.9 %, 1,564
     - 10.9 %, 1,564
   * - SRAM clock leads
     - 42.6 to 101.9 ps
     - 42.6 to 101.9 ps
   * - stage balance, spread
     - 798.5 / 809.2 / 792.9 ps, 16.3 ps
     - 798.5 / 809.2 / 792.9 ps, 16.2 ps
   * - power on release 1.3's window, goal 68.849 mW
     - 67.69 mW
     - 67.69 mW
   * - static IR drop
     - 2.47 % (17.3 mV)
     - 2.47 % (17.3 mV)
   * - wire length
     - 431,963 um
     - 432,284 um
   * - cells, utilization
     - 56,591, 59.69 %
     - 56,591, 59.69 %
   * - lookup latency, frame overhead
     - 5, 53 cycles
     - 5, 53 cycles
   * - coverage, sign-off mutants
     - 99.6 / 99.5 %, 29 of 30 and 20 of 20
     - 99.6 / 99.5 %, 29 of 30 and 20 of 20
   * - scan shift, four-state check of the netlist
     - pass (14,005 flops)
     - pass (14,005 flops)
   * - DRC, LVS
     - clean
     - clean

Frozen figures and sign-off of the working build
------------------------------------------------

The whole sign-off run on the working build (before the bench's cases were folded into twelve runs)
passed every check but the record, which needs the release's --record run: frozen 5 of 5 (base
layers, ports, pins, pin order, outline against release 1.4's final DEF), equiv 6 of 6 against the
resynthesized patched RTL with release 1.4's 852 unused spares, rtl 6 of 6, DRC and LVS, goals 11 of
11 (cells added, moved, removed and resized 0, nets rerouted 21, power 67.69 mW against 68.849 mW).

Spare reserve
-------------

The change used up three kinds in group 20. The spare check (``make align-spare-check``, with the
ECO's list of used spares) applies the 20 um bound at every functional cell whose nearest spare of a
kind is not in a group that used that kind up, and reports the others:

::

   RESERVE GONE spare_g20 inv: largest distance 21.17 um to the next unused inv (spare_g29_inv0
     from _074592_) at the 1239 cells whose nearest inv is in spare_g20 (87 over 20 um)
   RESERVE GONE spare_g20 nand: largest distance 21.09 um to the next unused nand (spare_g11_nand1
     from _074672_) at the 1242 cells whose nearest nand is in spare_g20 (85 over 20 um)
   RESERVE GONE spare_g20 aoi22: largest distance 24.12 um to the next unused aoi22 (spare_g19_aoi22
     from _055496_) at the 1220 cells whose nearest aoi22 is in spare_g20 (254 over 20 um)

Group 20's INV, NAND2 and AOI22 are the reserve that is gone. Every other cell keeps the bound for
those kinds too (17.32, 17.01 and 18.39 um at most). BUF stays at 16.47 um and every other
kind at its release 1.4 distance (18.36 um at most). Groups 03 and 04 keep one INV and one NAND2
each, and group 03 one BUFx2.

Tests
-----

The patched bench (eco/align_tb.patch) keeps every check of the locked one and runs the new cases
inside the markers run, after its T3 case, each from a core reset with the frame buffer flushed;
each also runs alone as +test=align_inside, align_enable, align_twice, align_reset and
align_workload. The T3 case now expects alignment (D = 0) with flags, codes and frame registers
against the patched model. The markers case's source frame with a second acc_first is replayed as
two frames (review row AL3). The bench runs twelve runs, the most the sign-off allows.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5 RTL
     - release 1.4 RTL
   * - markers (T3 case and the alignment cases)
     - pass
     - fails: background FRAMES read 00040004 against 00040005
   * - align_inside: acc_first at the 2nd, 129th and 256th pair (FRAME_PAIRS 256), then FRAME_PAIRS
       2 and 1; opening held back by a busy count set and by an unreplayed frame
     - pass
     - fails: frame 3 opened with 2 earlier frames not yet replayed
   * - align_enable: enable cleared with the bit set, reconfiguration, enable set again (AL1)
     - pass, D = 0
     - fails: FRAMES reads 00010002 against 00010003
   * - align_twice: two acc_first pairs in a row (AL4)
     - pass, D = 1 as the interface states
     - fails: frame 2 opened with 2 earlier frames not yet replayed
   * - align_reset: core reset with the bit set, an access and a stray pair in the first cycle after
     - pass
     - fails before the reset: FRAMES reads 00000001 against 00000002
   * - align_workload: T3 in mid-traffic at the workload's rate
     - pass, 4 checks, no loss
     - fails: frame 2 opened with 2 earlier frames not yet replayed

The FRAME_PAIRS = 1 part of align_inside cannot fail on release 1.4, since a frame of one pair is
closed before the next pair and the bit never sets; it guards against a rule that sets the bit too
often. The part of align_reset after the reset cannot fail there either, as release 1.4 has no bit
to clear.

The reference model has 70 tests (16 new), and each new one fails with the old rule swapped back in
a scratch copy, except the FRAME_PAIRS = 1 test. The cases are written by the patched model at build
time (``make align-model-test`` writes them twice and compares).

The gate-level simulation (``make align-gatesim``) runs the five alignment cases on the ECO's final
netlist in the four-state simulator and passes; on release 1.4's netlist all five fail
(``make align-gatesim-fails``).

The sign-off draw holds no mutant of the new logic (its 50 mutants are elsewhere; 29 of 30 and 20
of 20 caught, the survivor being release 1.2's SRAM gate enable). ``make align-mutants`` builds each
change of align/mutants.txt into the bench on its own, and every one must fail the markers run,
which ends with all the alignment cases. The first run of eleven mutants left one alive: with the
length error's acc_first term dropped, a pair with acc_first on the FRAME_PAIRS-th pair of an open
frame sets no length error, but the sticky ERROR bit was already set by the case's earlier faults.
The bench now clears ERROR before that pair and reads it after. That first run also showed that
acc_last in place of acc_end in the length error is an equivalent change (the acc_open & acc_start
term sets the error by itself); it was taken out of the table with that reason. A mutant for review
row AL1 (the bit cleared while CTRL.enable is 0) was added.

What went unchecked
-------------------

* The sign-off draw has no mutant of the new logic; our own mutants stand in.
* The sign-off DRC deck ran on a sample of windows (76 of the die's 378), which need not hold the
  rerouted nets. The router's own check found no violation on the whole layout after the ECO, and
  LVS traced every net.
* No crosstalk or signal-integrity analysis of the new nets.
* acc_first with acc_last on one pair inside an open frame leaves D = 1; the model tests it, the
  bench does not.
* The four-state check runs its locked bench at 1.0 ns, not 0.909 ns, and the locked bench resets
  the core for 9 cycles where 10 are required at 0.909 ns (as in releases 1.3 and 1.4).
* No gate enable was moved (R14-4), and no hold buffer came from a spare group.
