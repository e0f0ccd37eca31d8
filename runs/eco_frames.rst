Frame-count ECO (release 1.1)
=============================

Release 1.1 adds the FRAMES register (kde_engine interface, section Alignment with the frame buffer)
as a functional ECO on the routed database of release 1.0. The frozen sources of release 1.0 stay
as they are. The RTL, model and testbench changes are patches in ``eco/``, which ``make
eco-sources`` applies to a copy. The ECO stage (``eco/frames_eco.tcl``, ``make eco-layout``) reads
the released database and chain record, adds the cells of the new unit from the patched RTL's
netlist by unit, and routes only the nets it touched. The flow's finish stage then writes the
netlist, DEF and GDS (``make eco-final``). The sections up to Failed or unchecked describe the
working build of commit 7607561. The release build of commit c876c9c made the same ECO layout (equal
final DEF and netlist) and is in the section Release 1.1.

Size estimate
-------------

We bounded the ECO before the first run from its parts, with a goal of twice the estimate
(``cells_added`` at most 552 in the sign-off configuration of release 1.1).

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - added
   * - kde_frames from the patched RTL, synthesized by unit (32 flops, 2 clock gates, counters, decode, read term)
     - 190
     - 190
   * - splice at the response registers (32 OR2, one inverter and one AND2 for the error)
     - 34
     - 34
   * - one clock buffer behind each clock gate
     - 2
     - 2
   * - inverters for inputs without a true-polarity copy nearby (at most one per input bit, 17)
     - 17
     - 6
   * - hold buffers, at most one per new scan link (33)
     - 33
     - 3
   * - slew repair
     - 0
     - 1
   * - total
     - 276
     - 236

The unit's inputs come from the nearest copy of each source that already feeds logic: the R0
registers of a closing pair (acc_r0_close) and of an ending replay beat (lkp_r0_last), the core-side
request registers of the handshake, the core reset and scan_en. Six had no true-polarity copy near
the unit and got an inverter: replay_ended and req_addr bits 0, 1, 6, 10 and 11. The longest input
wire is frame_closed, 82.6 um, since acc_r0_close sits in the frame sequencer.

Netlist difference
------------------

``make eco-diff`` compares the final netlists of both releases, with fill and tap cells left out::

    cells before 56789, after 57025 (fill and tap cells left out)
    added 236, removed 0, resized 0, pins reconnected 34
    added by cell:
      AND2x2_ASAP7_75t_L           57
      AO33x2_ASAP7_75t_L           3
      AOI211x1_ASAP7_75t_L         2
      BUFx2_ASAP7_75t_L            2
      BUFx3_ASAP7_75t_L            1
      BUFx4_ASAP7_75t_L            3
      ICGx1_ASAP7_75t_L            2
      INVx1_ASAP7_75t_L            65
      NOR2x1_ASAP7_75t_L           6
      OA211x2_ASAP7_75t_L          25
      OR2x2_ASAP7_75t_L            34
      OR4x1_ASAP7_75t_L            2
      OR5x1_ASAP7_75t_L            2
      SDFHx1_ASAP7_75t_L           32
    pins of released cells reconnected:
      u_accum.pixels1[0][12]$_SDFFE_PP0P_/SI: _002387_ -> \u_regs.u_frames._032_
      u_regs.resp_error$_SDFFE_PP0P_/D: _039834_ -> \u_regs.u_frames.splice_read_error_y
      u_regs.resp_rdata[0]$_SDFFE_PP0P_/D: _018020_ -> \u_regs.u_frames.splice_read_data_0_y
      ... (resp_rdata[1] to [31] alike)

The 34 reconnected pins are the 32 read-data registers and the read-error register, whose D pins
now take the splice, and the scan input of the flop that follows the new flops in their chain. No
released cell was removed, moved or resized.

Placement and clock
-------------------

The unit was placed around (62.0, 27.9) um, the centre of the read-data registers, east of the count
bank SRAM g_set[0].g_bank[3]. The legalizer, with every released cell locked, moved 153 new cells up
to 11.3 um to find free sites. The splice gates sit beside their registers. ``runs/eco_cells.png``
shows the ECO cells highlighted around that area, without wires, and ``runs/eco_layout.png`` the
whole block (``make eco-picture``).

Each counter has one clock gate (ICGx1, enable = increment or reset) on clknet_leaf_281_clk_core,
the nearest leaf (9.9 um) that already drives clock gates, and each gate drives its 16 flops through
one BUFx4 at their centre. Two earlier runs of the stage tried the nearest leaf of any kind
(clknet_leaf_306, which drives plain flops and arrives 40 ps later than the gate leaves):

.. list-table::
   :header-rows: 1

   * - clock connection
     - latest flop at SS
   * - gate on the nearest leaf, 16 flops on the gate
     - 385.1 ps (limit 350)
   * - gate on the nearest leaf, one buffer behind the gate
     - 371.8 ps
   * - gate on the nearest leaf that drives gates, one buffer behind it
     - 309.6 ps (release 1.0: 305.8)

Scan
----

The 32 new flops join core chain 2 after u_accum.pixels1[7][15], the chain flop nearest to them, in
a nearest-neighbour order. The old link's hold buffers stay in front of the first new flop. Chain 2
now holds 1,993 flops. The scan shift simulation on the ECO netlist passes through all 8 chains
(13,897 flops, 2,057 cycles).

Repair and routing
------------------

Released cells were held as they are during repair (dont_touch, cleared afterwards), after the first
run of the stage showed the design repair resizing a released buffer (rebuffer5579) and the stage
stopped on the moved cell. Repair then added one slew buffer (on the read hit) and three hold buffers
on the new scan links. After routing, the stage's own timing on extracted wires shows hold at 10.1 ps
(FF) and setup at +27.4 ps (SS, func), both as before the ECO. The router worked the 289 touched nets
again and ended with 0 violations. Sign-off's frozen check counts 313 rerouted nets; the 24 beyond the
stage's list were not traced.

Frozen check
------------

From ``signoff run signoff/kde_engine_frames.toml --only equiv,frozen,structure,crossings``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 236 (goal at most 552)
   * - cells_removed
     - 0
   * - cells_moved
     - 0
   * - cells_resized
     - 0
   * - nets_rerouted
     - 313

Equivalence with the resynthesized patched RTL passed (6 of 6 items, scan_en held at 0).

Before and after
----------------

Release 1.0 from its release build (commit ecb39c1); release 1.1 from the sign-off command's layout
and timing groups and the own checks on the ECO layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, func, SS / TT / FF
     - +31.9 / +189.7 / +249.6 ps
     - +31.9 / +189.4 / +249.4 ps
   * - hold, func, SS / TT / FF
     - +25.9 / +13.6 / +7.5 ps
     - +26.0 / +13.6 / +7.4 ps
   * - setup and hold, shift, SS
     - +5,984.8 / +22.8 ps
     - +5,955.7 / +22.7 ps
   * - placed cells, cell area
     - 56,779, 10,193 um2
     - 57,015, 10,221 um2
   * - final utilization
     - 59.52 %
     - 59.61 %
   * - hold buffers
     - 2,628
     - 2,631
   * - power at the workload
     - 75.73 mW
     - 75.74 mW
   * - static IR drop
     - 2.25 % (15.8 mV)
     - 2.25 % (15.7 mV)
   * - insertion delay, SS / FF
     - 305.8 / 184.8 ps
     - 309.6 / 184.9 ps
   * - clock-path slew at SS, clk_core / clk_fab
     - 68.2 / 34.3 ps
     - 68.2 / 34.3 ps
   * - stage balance, R0->R1 / R1->R2 / R2->R3
     - 861.1 / 862.1 / 858.4 ps
     - 861.1 / 862.1 / 859.5 ps
   * - SLVT share
     - 10.6 %
     - 10.6 %
   * - scan chains
     - 8, 13,865 flops
     - 8, 13,897 flops
   * - timed endpoints
     - 77,773
     - 77,939

Failed or unchecked
-------------------

- The equivalence checker of the flow did not decide the routed ECO netlist against the patched RTL
  (INCONCLUSIVE after 18 minutes, 3,849 registers without partner). It proves placed netlists
  before the clock tree clones the clock gates. The sign-off command's equivalence check against
  the resynthesized patched RTL stands in, and passes.
- The first frozen run could not read the ECO netlist, because the stage gave three splice nets the
  names of their cells. The nets now end in ``_y``.
- The bench never reaches a wrap of FRAMES (65,536 frames); the reference model's test covers it.
- The inputs' wires are not balanced: frame_closed runs 82.6 um from the frame sequencer. Its path
  has ample slack at 1 GHz, so nothing was done.

Release 1.1
-----------

Build: a clean clone of commit c876c9c with an empty build folder, then
``make signoff SIGNOFF_OPTIONS=--record THREADS=8``, 12:03 to 12:53. The flow rebuilt release 1.0
(synthesis 9.7 s, clock tree 91.3 s, routing 85.9 s, hold ECO 21.7 s, finish 26.7 s) and the ECO stage
and its finish ran on it (31.6 s and 35.8 s). Both sign-off runs passed and recorded their
figures in runs/signoff.csv (commit 658d093, records only), and every own check passed on both
layouts::

    SIGNOFF PASS kde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS
    SIGNOFF PASS kde_engine_frames: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS
    both releases signed off, and every own check passed on both layouts

Release 1.0 came out bit for bit: its final DEF (sha256 1462b3f6...) and netlist (e1afd7e1...) equal
those of the release 1.0 build. Its GDS differs in bytes from that build's but not in content: KLayout's
layout comparison found every cell and shape equal. The ECO layout's DEF (70b5484d...) and netlist
(97ada04f...) equal those of the working build.

In the same clone, at commit 658d093, ``signoff run signoff/kde_engine_frames.toml --release`` then
passed with the recorded figures compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  slack        45 of 45 items passed, 279 s
    PASS  frozen       5 of 5 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  routing      5 of 5 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 839 s
    PASS  gatesim      24 of 24 items passed, 849 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  clocks       16 of 16 items passed, 1100 s
    PASS  sdc          21 of 21 items passed, 1101 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kde_engine_frames: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the other passing checks are left out above). Its figures: setup +31.9 ps (SS), +189.4 (TT),
+249.4 (FF); hold +26.0 (SS), +13.6 (TT), +7.4 (FF) in func and +22.7 (SS) in shift; shift setup
+5,955.7 ps; power 75.74 mW (58.33 in the SRAMs); IR drop 2.25 % (15.7 mV); 57,015 placed cells,
10,221 um2; coverage 99.6 % of lines and 99.5 % of branches and mutants 30 of 30 and 20 of 20 on the
patched RTL; cells added 236, removed, moved and resized 0, nets rerouted 313. The resynthesized
patched RTL, which serves only as the equivalence reference, has 48,259 cells against 48,699 in the
synthesis of release 1.0.

Also in that clone: ``make eco-handoff`` built the eleven views of release 1.1 from the ECO database
and read each back, ``make eco-handoff-fails`` showed that check failing on a damaged LEF and SPEF,
and ``make handoff`` built those of release 1.0. (From commit 53a2b13 on, ``make handoff`` builds the
views of release 1.1 and takes ``RELEASE=1.0`` for those of release 1.0.) The abstracts of both releases have equal pins and
size and differ only in their obstructions. In the working build, ``make eco-own-checks-fail``
showed every own check failing on its damaged copy of the ECO layout.
