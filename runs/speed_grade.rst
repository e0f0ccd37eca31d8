1.1 GHz speed grade (release 1.3)
=================================

Release 1.3 is release 1.2's engine with clk_core at 1.1 GHz (period 0.909 ns) at the same corner,
uncertainty and OCV, with release 1.2's function, outline and pins. Every other target stays as it
is. This record gives the analysis of release 1.2 at the new period, the levers chosen from it, every
run that decided something and the release figures against release 1.2. Every SRAM timing and power
figure is an estimate, because the fakeram views are typical only.

Findings on release 1.2
-----------------------

The comment of release 1.2's clock-tree stage that still described each SRAM gate as fed from the
net two levels above the flops now says how the net is chosen (commit e663d8d). The stage ran again
and wrote the same clock-tree database, so the later stages did not run, and the final netlist and
DEF kept their checksums (sha256 02f489fe... and a91ed8e8...). Both are now in
runs/release_checksums.sha256, and make signoff checks releases 1.0, 1.1 and 1.2 against it.

Analysis of release 1.2 at 0.909 ns
-----------------------------------

Release 1.2's routed layout was timed by the sign-off command at the new period with its own
extracted parasitics, in both modes at SS and FF (``make fast-analysis``, configuration
fast/release_1_2.toml, which includes the locked limits of the speed grade). The failing endpoints
were grouped by path class with scripts/timing_classes.py, and the cells on the worst path into each
failing end were read by threshold voltage with scripts/failing_cones.tcl. The sign-off line::

    FAIL  slack        44 of 45 items passed
        fail setup/func/SS: -0.062631 ns (at least 0), u_smooth.pct_level[3]$_DFF_P_/QN to
        u_pctl.merge_count[15]$_DFF_P_/D; 294 of 30781 endpoints miss, by 5.979 ns in all

Only functional setup at SS fails. Setup at FF (+157.3 ps) and in the shift mode pass, and so does
hold at both corners, which does not depend on the core period. By class, at SS in the functional
mode:

.. list-table:: Setup at SS, functional mode, release 1.2 at 0.909 ns
   :header-rows: 1

   * - class
     - failing ends
     - worst (ps)
     - TNS (ps)
     - SLVT share of the failing cones
     - worst path and cause
   * - turnaround
     - 147
     - -62.6
     - -3,626.5
     - 66.5 %
     - u_smooth.pct_level to u_pctl.merge_count: the level compare of all eight lanes and the
       sum of up to eight 16-bit counts, 35 cells deep, all SLVT but the capture flop. The
       smoothing engine's 22-bit ripple adders (row_new to density, -58.6 ps) are mostly LVT.
   * - accumulate stages
     - 72
     - -57.9
     - -1,326.7
     - 72.4 %
     - acc_ref_r0 to u_acc_norm.r1_sum: the gain multiplier, whose last 380 ps (a carry chain
       of FAx1) are LVT
   * - lookup R0 to R1
     - 20
     - -36.5
     - -252.6
     - 61.6 %
     - lkp_test_r0 to u_lkp_norm.r1_sum, the same multiplier
   * - lookup R1 to R2
     - 41
     - -34.9
     - -511.4
     - 73.6 %
     - u_lkp_norm.r1_sum to u_lkp_norm.value: rounding and saturation
   * - lookup R2 to R3
     - 0
     - +1.7
     - 0
     - 
     - lkp_seg_r2 to u_lkp_quant.bin: the breakpoint select, from a segment-select register
   * - count banks and forwarding
     - 6
     - -45.2
     - -173.8
     - 24.1 %
     - u_accum unit read_ptr to queue_count: the forwarding queue's count, LVT
   * - fan-out registers
     - 6
     - -23.0
     - -61.6
     - 25.9 %
     - acc_seg_r2 to u_acc_quant.bin: segment select, driving the breakpoint muxes of every lane
   * - port paths
     - 2
     - -25.4
     - -26.9
     - 10.9 %
     - lkp_valid to u_frame_ctrl.pending: a hold buffer (30 ps), the input buffer, an enable
       buffer at fanout 9 (44 ps) and five LVT gates, over 107 um from the west pin
   * - SRAM inputs
     - 0
     - +218.6
     - 0
     - 
     - u_frame_ctrl.owner_smooth to a count bank's wd_in
   * - SRAM gate enables
     - 0
     - +322.8
     - 0
     - 
     - u_frame_ctrl.owner_smooth to a count bank's gate ENA

The stages after R3 pass (+89.0 ps worst). Hold at FF is
+8.5 ps on the SRAM inputs and +86.9 ps on the SRAM gate enables, as in release 1.2. The SRAM inputs
keep +218.6 ps of setup with leads of 37 to 103 ps, and the gate enables +322.8 ps, so the
concern of the plan (review row S3) does not bind here: the enables are early in the cycle, and
each gate's ENA setup of 85 to 92 ps is inside that figure, since the sign-off timer checks the
gate's own setup arc.

SLVT is 9.2 % of the cells, against a cap of 35 %. The failing cones hold 62 to 74 % SLVT on the
datapath classes and about 25 % on the control classes.

Port registers stay within sign-off's window at the new period. Their clock arrivals spread 15.3 ps
from the mean at SS (11.6 ps at TT, 11.3 ps at FF) on clk_core, where the window is 5 % of the
period, 45.5 ps. On clk_fab the spread is 9.5 ps against 125 ps.

Static IR drop is 2.31 % in release 1.2 at 1.0 GHz. The SRAMs' 3 mW each does not scale with the
clock, and the rest of the block's power scales with it, so at 0.909 ns the drop would be about
2.31 x (31.3 + 1.1 x 26.4) / 57.7 = 2.42 % (whole-run power of release 1.2, 57.71 mW, of which 31.29
mW is constant). The review's estimate was 2.4 to 2.5 %. The grid stays as it is.

Reset lengths
~~~~~~~~~~~~~

The interface specification gives the minimum reset lengths in clock cycles with the rule
9 = floor(3 Tf / Tc) + 2 for rst_core_n and 3 = floor(6 Tc / Tf) + 1 for rst_fab_n. At Tc = 0.909 ns
and Tf = 2.5 ns the rule gives floor(8.25) + 2 = 10 clk_core cycles and floor(2.18) + 1 = 3 clk_fab
cycles. The core reset must last long enough for the fabric side to see it through its synchronizer
(three clk_fab edges) and for a request raised at that edge to reach the core (three clk_core edges)
while the core's internal reset still holds. The rule is the least N with N Tc > 3 Tf + Tc: at 1.0 ns
9 cycles give 9 ns against 8.5 ns, and at 0.909 ns they give 8.18 ns against 8.41 ns. Release 1.3's minimum for rst_core_n is therefore 10 clk_core cycles
(9.09 ns). The fabric reset keeps 3 clk_fab cycles.

The testbench is locked and applies 9 clk_core cycles in every run, one cycle below release 1.3's
minimum. All twelve of its runs pass at 0.909 ns on release 1.3's RTL, its synthesized netlist and
its final netlist (reset_core, reset_fab and reset_both among them), but the simulator resolves every
synchronizer in one fixed way, so a pass there does not show that 9 cycles suffice, and the shorter
reset is not a test of the minimum.

An own check therefore tests release 1.3's lengths (``make fast-reset-length``, scripts/reset_length_tb.sv,
written from the interface specification, with the RTL read only for port names). It runs the
RTL at exactly 0.909 ns with clk_fab at a phase that changes by trial, from a random start state, and
replaces kde_sync by a model whose first stage takes a change one edge late at random. In each trial
a core reset, a fabric reset or both fall at every clk_core offset of an AHB write and read across
the handshake, and the bench checks ERROR during the core reset, that no request raised before it is
executed after it, the fabric reset's rules, the first access after each reset and that nothing
hangs. Results, four seeds of 60 trials each (about 4,300 reset shots a seed)::

    make fast-reset-length              RESET LENGTH PASS: seeds 1 2 3 4            (10 and 3 cycles)
    make fast-reset-length-fails        RESET LENGTH FAIL: 11 failures              (4 and 1 cycles)
    +core_reset_cycles=9, seeds 1 to 4  RESET LENGTH PASS

The failures at 4 and 1 cycles are all from the 1-cycle fabric reset (a stale acknowledge answers the
first read after it), and a 2-cycle fabric reset passes. A core reset of 4 cycles alone passes at
the ports. A probe inside the handshake, not kept, saw the core execute requests after core resets
of 8 cycles or fewer (34 times in 24 trials at 4 cycles, once at 8) and never at 9 or 10. Those are
configuration writes that the engine refuses during its 256-cycle sweep, so they do not show at the
ports. The check stays as it is and this weakness is listed (section Unchecked).

Levers and estimates
~~~~~~~~~~~~~~~~~~~~

The timing analysis above was made before the first run of release 1.3, and these levers were
written down from it while that run went on; the synthesis figure in the first row is read from run
1's synthesis report. An LVT cell swapped for its SLVT twin is taken as 15 % faster at SS (the
review's figure), and a run's measured figure stands beside each estimate in section Before and
after.

.. list-table::
   :header-rows: 1

   * - class
     - lever
     - estimate
   * - every class
     - synthesis at the new period, since release 1.2's netlist was mapped for 1.0 ns
     - not estimated; synthesis alone put the merge path's arrival 80 ps earlier (994 to 914 ps,
       synthesis's own estimate with ideal clocks)
   * - turnaround, percentile merge
     - none by cell choice (its cells are SLVT already); synthesis, and if that is not enough, one
       more register stage in the percentile unit with the level compare ahead of it
     - the compare is 145 ps of the 816 ps path, so the stage would give about 85 ps after the
       register's own clock-to-output and setup, for one more cycle of frame overhead
   * - turnaround, smoothing adders
     - SLVT on the LVT carry chains
     - 15 % of about 700 ps of LVT chain, 105 ps, against a miss of 58.6 ps
   * - accumulate stages and lookup R0 to R1
     - SLVT on the LVT tail of the multiplier, and sizing for the rest
     - 15 % of 380 ps, 57 ps, against 57.9 and 36.5 ps, so the accumulate stage needs about 1 ps
       more from sizing
   * - lookup R1 to R2
     - SLVT and sizing
     - the cones are 74 % SLVT; 15 % of the rest of a 780 ps path is about 30 ps against 34.9 ps,
       so sizing must close the rest
   * - count banks and forwarding
     - SLVT
     - the cones are 24 % SLVT; 15 % of about 600 ps, 90 ps against 45.2 ps
   * - fan-out registers
     - cloning of segment select by lane where the flow's repair does not close it, and SLVT
     - 23.0 ps to close; a clone halves the load of a 30 to 40 ps net
   * - port paths
     - SLVT and sizing on lkp_valid's path into the frame controller
     - the path holds 150 ps of LVT gates (23 ps by SLVT) against 25.4 ps, so sizing must give
       about 3 ps; its 30 ps hold buffer stays, since the input's minimum delay is 0
   * - SRAM inputs and gate enables
     - none: release 1.2's leads of 37 to 103 ps over the flop mean are kept by the same rule
     - +218.6 and +322.8 ps stay

Runs
----

Each run starts from release 1.2's floorplan script (release 1.1's die, core and pin shapes, the same
macro placement and power grid) with a netlist synthesized at 0.909 ns. Runs 1 and 2 went through
the whole sign-off command; the trials between them stopped at the flow's own reports.

Run 1: synthesis at the new period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's scripts and settings, with the constraints of the new period (commit db9be70). At
placement the flow saw +48.9 ps on clk_core with ideal clocks. The sign-off run passed every check but
the record, which has no row before the release run. The log's verdict and two items of its
report::

    PASS  slack        45 of 45 items passed, 200 s
    SIGNOFF FAIL kde_engine_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

    setup/func/SS: 0.020164 ns (at least 0), u_smooth.pct_level[1]$_DFF_P_/QN to u_pctl.merge_count[15]$_DFF_P_/D
    hold/func/FF: 0.007253 ns (at least 0), u_accum.g_unit[2].u_unit.port_slot[0][38]$_DFF_P_/QN to g_set[1].g_bank[2].u_bank.u_ram/wd_in[38]

Power was 67.53 mW on the window and static IR drop 2.58 %. Synthesis at the new period closed the
percentile merge that cell choice could not (+20.2 ps, against -62.6 ps on release 1.2's netlist), so
the register stage that the plan allows was not needed and the RTL stays as it is. Two of the
project's own checks failed::

    FAIL func ss clk_core: g_set[0].g_bank[2].u_bank.u_clock_gate.u_icg/CLK rise slew 84.4 ps over 80 ps
    FAIL hold buffers: 2123, over the goal of 2000

The slew miss is at an SRAM gate's clock pin on a tree net (clknet_3_2__f_clk_core) that carried four
of the ten gates. Hold buffers were scan 624, SRAM 326 and functional 1,173, against 599, 257 and 876
in release 1.2. The functional rise lies in the smoothing engine's line shift registers (raw to raw,
228 padded ends against 149) and the percentile unit's histogram, both flop to flop across leaves
of one gated clock. SLVT rose from 9.2 to 16.9 % of the cells and SLVT flops from 213 to 378, so
more short paths start on fast cells, and the same leaf skew leaves less hold slack.

Trial A: SRAM lead of 60 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM hold buffers rose by 69, and at FF the macros' clocks came closer to the flop mean (178.8
against 184.3 ps). The SRAM input paths had +203 ps of setup and the read paths +570 ps, so the
clock-tree stage's lead was raised from 40 to 60 ps. The gates then hung one or two levels higher,
eight of them with a buffer at the pin, and the added load slowed the whole tree: insertion delay
350.2 ps (over the limit), 2,139 hold buffers (1,580 at the tree stage, 529 at the ECO stage), and
the ECO stage stopped on its own guard (setup at FF fell 21.1 ps). Rejected; the lead stays 40 ps.

Trial B: power recovery before hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slower cells on short paths need fewer hold buffers, so the tree stage ran the router's power
recovery (all spare slack, 20 ps setup margin) ahead of hold repair. The router took the recovery
back as a whole (it saved no area, or cost slack), and the hold repair inserted the same 1,598
buffers. No effect; dropped.

Run 2: leaves balanced to 20 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffers of run 1 pad flop-to-flop paths between leaves of one clock, so the tree builder's
skew target went from 40 to 20 ps (fast/settings.tcl, commit 98c9297). Insertion fell from 332.6 to
319.1 ps, hold buffers from 2,123 to 1,634 (1,331 at the tree stage, 264 at the ECO stage), and the
clock slew to 59.9 ps. The first try of this run stopped in the final stage on the flow's own
scan-link check::

    chain scan_in[1]: u_regs.g_bp\[165\].value\[4\]$_SDFF_PP0_/SI comes from logic CKINVDCx20_ASAP7_75t_L rebuffer625 with 1 inversions

Setup repair had driven one scan link through a clock inverter, which the check did not count as an
inverter. With CKINV cells counted (flow/back_check_chains.tcl) the link has two inversions and
passes, and releases 1.0 to 1.2 still rebuild to their checksums. Run 2 is the release candidate.

Before and after
----------------

Release 1.2 from its release build (runs/power_recovery.rst) at 1.0 ns, and timed at 0.909 ns in the
analysis above; release 1.3 from run 2's whole sign-off run and own checks (the layout of commit
98c9297, rebuilt unchanged at b3022fd). Setup and hold are in ps, at the functional mode unless
named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.0 ns
     - release 1.2 at 0.909 ns
     - release 1.3 at 0.909 ns
   * - setup at SS, TT, FF
     - +28.4, +185.2, +248.3
     - -62.6 at SS
     - +24.5, +126.4, +177.9
   * - TNS at SS
     - 0
     - -5,979 ps, 294 ends
     - 0
   * - setup in the shift mode (SS)
     - +6,039.7
     - passes
     - +6,166.5
   * - hold at SS, TT, FF (both modes)
     - +26.4, +15.3, +8.5
     - +8.5 at FF
     - +23.9, +15.5, +9.1
   * - turnaround, worst at SS
     - 
     - -62.6
     - +24.5
   * - accumulate stages
     - 
     - -57.9
     - +37.2
   * - lookup R0 to R1, R1 to R2
     - 
     - -36.5, -34.9
     - +55.7, +58.5
   * - count banks and forwarding
     - 
     - -45.2
     - +84.1
   * - fan-out registers (segment select)
     - 
     - -23.0
     - +90.2
   * - port paths
     - 
     - -25.4
     - +28.8
   * - SRAM inputs, SRAM gate enables
     - 
     - +218.6, +322.8
     - +223.0, +206.5
   * - SLVT share
     - 9.2 %
     - 
     - 16.5 %
   * - cells, cell area
     - 55,656, 10,018 um2
     - 
     - 56,086, 10,172 um2
   * - hold buffers (scan, SRAM, functional)
     - 1,732 (599, 257, 876)
     - 
     - 1,634 (557, 223, 854)
   * - insertion delay at SS, FF
     - 317.6, 196.0 ps
     - 
     - 319.1, 195.5 ps
   * - clock-path slew, clk_core at SS and FF; clk_fab
     - 73.2, 62.6; 33.5, 24.2 ps
     - 
     - 59.9, 55.0; 33.7, 18.7 ps
   * - SRAM leads over their input registers at SS
     - 22.7 to 85.8 ps
     - 
     - 39.8 to 98.0 ps
   * - power on the steady-state window (estimate)
     - 63.84 mW
     - 67.04 mW
     - 67.63 mW (goal 68.849)
   * - part that scales with the clock
     - 32.55 mW
     - 35.75 mW
     - 36.34 mW (+11.6 %)
   * - static IR drop, worst rail
     - 2.31 % (16.2 mV)
     - 
     - 2.41 % (16.9 mV)
   * - stage balance R0-R1, R1-R2, R2-R3
     - 873.3, 874.9, 842.5 ps (spread 32.4)
     - 
     - 784.8, 793.8, 741.9 ps (spread 51.9)
   * - wire length
     - 426,416 um
     - 
     - 433,280 um
   * - frame period
     - 16,949 cycles, 16.95 us
     - 
     - 16,949 cycles, 15.41 us
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.6 / 99.5 %
     - 
     - 29 of 30 and 20 of 20; 99.6 / 99.5 %

Against the estimates: synthesis at the new period closed every class on its own, including the
percentile merge for which the estimates saw no lever but a register stage. No SLVT swap, clone or
RTL change was made beyond what synthesis and the flow's repairs chose, and the SLVT share rose to
16.5 % of the cells, within the cap of 35 %. The power's scaling part rose 11.6 % for a clock 9.9 %
faster, against an allowance of 15.4 %: the sizing, the SLVT cells and the faster tree cost about
1.7 % and 0.6 mW over the unchanged netlist at the new period (67.04 mW). The static drop rose to
2.41 %, near the estimate of 2.42 %.

The hold margin of 10 ps was kept and checked again on release 1.3 (``make hold-correlation``). From
placement the flow is at most 23.8 ps optimistic on the 12,947 ends that sign-off passes by under
20 ps, and 14 of them exceed 10 ps; on extracted wires it is at most 3.1 ps optimistic and none
exceeds 4 ps, so the ECO stage on extracted wires repairs what the tree stage leaves.

Release build
-------------

Release 1.3 is the layout of commit b3022fd, which equals run 2's (final DEF sha256 eff6a039...,
netlist 4ba45d98...). From a clean clone of b3022fd with an empty build folder,
``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` ran from 19:05 to 20:16::

    build/lp/flow/final/kde_engine.def: OK         (and the five other recorded checksums)
    SIGNOFF PASS kde_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kde_engine_frames: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kde_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kde_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    releases 1.0 to 1.3 signed off, 1.0, 1.1 and 1.2 as released, and every own check passed on all four layouts

At commit 5664322, which adds the recorded figures, the reset-length check and documents, the same
clone gave::

    RESET LENGTH PASS: seeds 1 2 3 4
    OWN CHECKS PASS                                 (make fast-own-checks, twelve checks)
    PASS  record       22 of 22 items passed
    SIGNOFF PASS kde_engine_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` (release 1.3 by default) built and read back the eleven views at the new period,
``make handoff-fails`` failed on the damaged copy as it should, and ``make fast-abstract-compare``
found the abstract equal to release 1.2's (170.262 x 204.314 um, 477 pins, same layers and shapes),
on the working build of the same layout. ``make fast-own-checks-fail`` at commit 258dede showed each
of the twelve own checks failing on its damaged input.

CI (``.ci/run`` on a fresh clone of commit fe130b5 with an empty home folder, on an otherwise idle
machine) passed in 1,067 s, 17.8 minutes, with release 1.3's checks added. The landing of release 1.2
had taken 743 s.

Clone list
----------

No register limits the placed or routed timing of release 1.3, so none was cloned and the clone list
is unchanged. By the sign-off timer at SS on run 2, the ends whose worst path starts at a fan-out
register pass with +90.2 ps (segment select), +768.8 ps (frame parity), +112.0 ps (configuration) and
+753.4 ps (acc_ready), and the acc_ready port itself with +180.5 ps.

The layout picture is runs/fast_layout.png (``make fast-picture``).

Unchecked
---------

* The core reset's minimum at the new period is tested by an own check only at the ports
  (``make fast-reset-length``, section Reset lengths), which passes at 10 and 3 cycles but also
  with a 4-cycle core reset, so it does not show that 10 cycles are needed or enough. The locked
  testbench applies 9 cycles.
* The four-state check (make xcheck, xcheck-netlist) runs its locked bench with clk_core at 1.0 ns,
  not at 0.909 ns. It checks that no control output is unknown after reset, which does not depend on
  the period in a simulation without delays.
* The SRAM gating check runs the workload at 1.0 ns over release 1.2's window. Its result counts
  cycles and does not depend on the period.
* One mutant of the sign-off draw survives (an SRAM gate's enable stuck at 1, mutant 17, as in
  release 1.2). The testbench is locked, and make fast-sram-gating catches that class in its place.
* The goals of kde_engine_fast run only in make signoff, not in CI, since the power goal needs the
  routed layout's power check (review row F13-6).
* Every SRAM timing and power figure rests on the fakeram views and is an estimate.
* The clock-tree stage puts no guard on the slew at an SRAM gate's clock pin; run 1 failed the own
  clock-slew check there (84.4 ps), and run 2 passes it with 59.9 ps.
