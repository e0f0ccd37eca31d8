Enable rule and shift-mode hold (releases 2.0 to 2.2)
=====================================================

Releases 2.0, 2.1 and 2.2 mend two faults of every earlier release. Clearing CTRL.enable could leave
the engine and the frame buffer waiting for each other for good, and the shift mode's false hold
between the clocks also covered scan_en and rst_core_n at the fabric flops. Both need the RTL or the
constraints, so all three layouts are new: release 2.0 is the 1.1 GHz speed grade in release 1.5's
outline, release 2.1 the compact derivative and release 2.2 the memory derivative. Releases 1.0 to
1.7 are withdrawn. This record gives the two faults as the bench and the reports showed them, the
fixes, each release's runs with the attempts that failed, the figures against the releases they
replace, the review and what went unchecked. Every SRAM timing, power and drop figure is an
estimate, because the fakeram views are typical only and have no GDS.

.. image:: release_2_2_layout.png

The picture (``make memories-picture``) shows release 2.2's final layout with the spare cells in red;
``make grade-picture`` and ``make compact-picture`` draw those of releases 2.0 and 2.1
(``release_2_0_layout.png``, ``release_2_1_layout.png``).

The hang
--------

With CTRL.enable at 0, acc_ready stayed low once the engine's frame had closed, so nothing after the
close could transfer. A frame closed by count before the end of its source frame then waited for the
rest of that source frame, and a frame that lost its acc_last for the next acc_first: the frame
buffer needs either to end the frame and put lkp_last on its replay. The engine waited for the
replay, the frame buffer for pairs that the engine would not take, and STATUS.idle never came. The
patched testbench's enable run shows it on release 1.5's frame sequencer (``make
reconfig-test-fails``)::

    BENCH FAIL 54929.120 ns [held_count drain] held_count: STATUS.idle not set 1704 cycles after the
      disable (bound 849), STATUS 00000002, 16 of 120 pairs and 0 of 40 beats taken, 1 grants
    BENCH FAIL 61896.620 ns [held_lost_last drain] held_lost_last: STATUS.idle not set 1594 cycles
      after the disable (bound 793), STATUS 00000002, 16 of 80 pairs and 0 of 16 beats taken, 1 grants

The fix (``reconfig/rtl.patch``, kde_engine specification, section Frame sequencing) lets acc_ready
rise while CTRL.enable is 0 and no frame is open, so the rest of the source frame is taken and
discarded, and holds the next pair that starts a frame in the input registers until a frame may open
again. It costs four flops and a few gates in the frame sequencer, and while CTRL.enable stays 1 the
sequencer's outputs equal release 1.5's in every cycle (the review's proof, row R20 of the design
review). With the patch the same run passes, and the engine is idle 604 to 659 cycles after the
disable in the five held cases, against bounds of 787 to 849.

The shift-mode hold
-------------------

The crossing exceptions of the shared constraints ran from clock to clock. In the shift mode scan_en
and rst_core_n are timed against clk_core, so their paths to the fabric flops, the fabric spare flops
and the fabric clock gates counted as crossings, and the false hold took them out of the hold check
of the flow's repair and of sign-off: 213 endpoints from clk_core to clk_fab in the shift mode against
the handshake's 35 in the functional mode. The exceptions now start at ``all_registers`` of one clock.
The tester gives both clocks the same edges, so the two ports are timed at the fabric flops as paths
of one clock. The audit of the sign-off run reads:

.. list-table:: Endpoints that the false holds cover (release 2.2, sign-off timing at SS)
   :header-rows: 1

   * - mode
     - clk_core to clk_fab
     - clk_fab to clk_core
   * - functional
     - 35 (the handshake and the core reset's synchronizer)
     - 46
   * - shift
     - 34 (213 before)
     - 46

The hold of scan_en at the fabric flops came out met right after the tree in every layout, with no
repair: the port's delay counts from the mean clock arrival, and the scan enable tree is slower than
the fabric clock tree. The review timed release 2.2 at +207.2 ps (SS) and +124.0 ps (FF) from scan_en
to the fabric flops, +286.8 ps (SS) to the fabric clock gates and +338.1 ps (SS) from rst_core_n to
the fabric's reset synchronizer.

The narrower exceptions also changed synthesis. With the old ones, the synthesis estimate's latest path
ran from rst_fab_n to u_handshake.f_rdata and missed 1,000 ps by 52 ps; with the new ones it runs
from u_smooth.pct_level to u_pctl.merge_count and meets 1,000 ps with 38 ps to spare, with 2,545 more
cells (51,091 against 48,546) and 1.3 % more area. The two syntheses of release 2.1's RTL were run by
hand with the constraints of commit bc6a0d5 and of the head; they are not a make target.

Releases and attempts
---------------------

Every layout is built from synthesis with the flow of the release that it replaces: release 1.4's
stages for release 2.0 (``grade/grade.mk``, in folders of its own) and the derivatives' own flows for
releases 2.1 and 2.2. The flows repeat exactly at eight threads. A comment-only change of the patch
and the constraints after the review reran every stage and gave the same final layouts.

* **Release 2.2** went through at the first attempt: setup +29.2 ps at SS, hold +8.2 ps at FF, drop
  2.05 %, power 108.81 mW against the goal of 109.5. Its first whole sign-off failed only the record
  check, against release 1.7's figures (synthesized cells 53,172 against 49,964, excepted endpoints
  328 against 694, timed endpoints 77,401 against 79,703).
* **Release 2.1**, attempt 1, stopped at the ECO stage's own check: setup at FF fell from 282.7 to
  260.9 ps, more than the 20 ps tolerance, on a path from lkp_valid through the hold buffer that the
  ECO put on that input (22 ps). The tolerance was meant for the binding corner, so release 2.1 holds
  it only where less than 250 ps is left (``compact/settings.tcl``). Attempt 2 is the release layout.
* **Release 2.0**, attempt 1 (setup +28.0 ps at SS in the flow's timing):

  * The spare check failed at spare_g41_flop0/SI, which repair had put behind an inverter, a buffer
    and a second inverter on the QN net of its predecessor, u_smooth.plane_has_prev, whose QN also
    drives logic. The check now follows buffers and inverter pairs with other loads too, and fails
    on an odd count of inverters (new damage si-inverted).
  * The SRAM gating check of release 1.3 ran release 1.1's testbench, whose acc_ready check the new
    rule breaks; release 2.0 runs release 2.1's check, which has the same RTL. The reset-length bench
    failed on every run for the same reason, and now lets acc_ready rise once the sweep is over.
  * The whole sign-off failed the drop on VSS, 3.90 % (27.3 mV) at clkbuf_gate_g_set_0_g_bank_2
    (62.2, 126.36 um). Three SRAM gates with their drivers and two tree buffers stood at the west end
    of a rail that is fed from its east end alone: 27.3 mV at x = 61.9 um falling to 8.8 mV at
    x = 71.5 um, against about 7 mV on the rails above and below. Its gate-level simulation also lost
    two case files, which a make of the flow with overridden folders had copied again while the run
    read them; the own checks now run that copy outside the flow's make.

  Attempt 2 keeps the SRAM gates 6 um apart (``grade/tree_hooks.tcl``): six gates moved, and the
  drop is 2.16 % on VDD and 2.33 % on VSS, with setup +22.2 ps at SS in the flow's timing.

Figures
-------

Sign-off figures of the release layouts (the ``--record`` runs of the working build) against the
releases that they replace (release runs of commits 5d94ba5, c1fa759 and 7135c47). Slack in ps,
setup at SS in the functional mode, hold at FF over both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5
     - 2.0
     - 1.6
     - 2.1
     - 1.7
     - 2.2
   * - setup
     - +19.5
     - +30.9
     - +30.2
     - +27.9
     - +29.4
     - +29.2
   * - hold
     - +9.4
     - +7.5
     - +9.2
     - +8.7
     - +9.2
     - +8.2
   * - synthesized cells
     - 49,903
     - 53,428
     - 49,591
     - 51,945
     - 49,964
     - 53,172
   * - cell area, um2
     - 10,246
     - 10,398
     - 10,217
     - 10,306
     - 10,284
     - 10,357
   * - power, mW (goal)
     - 67.69 (68.849)
     - 68.43 (68.849)
     - 64.44 (64.7)
     - 63.83 (64.7)
     - 109.40 (109.5)
     - 108.81 (109.5)
   * - excepted endpoints
     - 718
     - 328
     - 718
     - 328
     - 694
     - 328
   * - static drop
     - 2.47 %
     - 2.33 %
     - 2.50 %
     - 2.17 %
     - 1.82 %
     - 2.05 %

Release 1.5's figures are those of release 1.4's layout with the frame-alignment ECO; release 2.0
is synthesized again and laid out anew, so its cells and paths are new. The narrower exceptions
account for most of the added cells (section The shift-mode hold); the enable rule adds four flops
and a few gates.

Own checks (``make grade-own-checks``, ``compact-own-checks``, ``memories-own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - 2.0
     - 2.1
     - 2.2
   * - insertion delay at SS (limit 350 ps)
     - 329.3 ps
     - 295.7 ps
     - 336.6 ps
   * - clock-path slew at SS, clk_core / clk_fab (80 / 160 ps)
     - 64.9 / 33.9 ps
     - 73.0 / 34.9 ps
     - 63.0 / 34.7 ps
   * - SLVT share (35 %)
     - 10.8 %
     - 7.6 %
     - 10.7 %
   * - stage spread (150 ps)
     - 39.8 ps
     - 44.1 ps
     - 20.6 ps
   * - hold buffers (2,000)
     - 1,183
     - 1,292
     - 1,435
   * - SRAM clock lead at SS (35 ps)
     - 40.0 to 76.7 ps
     - 43.9 to 75.8 ps
     - 35.2 to 95.9 ps
   * - spare distance (20 um)
     - 18.6 um
     - 16.6 um
     - 18.32 um
   * - starting utilization
     - 53.97 %
     - 63.71 %
     - 54.34 %

The scan-shift simulation, the four-state checks of the RTL and of the final netlist, the reset
lengths, the SRAM gating and, for release 2.2, the wrapper test, the macro select and the grants
pass on all three. Release 2.2's smallest SRAM clock lead is 35.2 ps, 0.2 ps over the floor.

Review
------

A reviewer who had no part in the change gave rows R20-1 to R20-7 (kde_engine design review,
section Review of the enable rule). It found the RTL and the exceptions sound, and seven faults in
the documents and comments, all fixed before the release layouts were judged.

Release runs
------------

* **Working build**, one whole sign-off at a time with ``--record`` at eight threads: release 2.0
  SIGNOFF PASS (29 passed), release 2.1 SIGNOFF PASS (29 passed), release 2.2 SIGNOFF PASS (29
  passed). Commit 4c39751 holds their figures (``runs/signoff.csv``) and the checksums of their final
  netlists and DEFs (``runs/release_checksums.sha256``).
* **Own checks** on the same layouts: ``make grade-own-checks``, ``compact-own-checks`` and
  ``memories-own-checks`` pass; ``make compact-own-checks-fail`` and ``memories-own-checks-fail`` see
  every own check fail on its damaged input.
* **Clean clone of 4c39751** (empty build folder, empty HOME): ``make signoff
  SIGNOFF_OPTIONS=--release THREADS=8`` ran from 05:42 to 07:26 without a stop. It built release 1.2's
  floorplan and the three layouts from synthesis, and all six final netlists and DEFs equal the
  recorded checksums. kde_engine_align, kde_engine_compact and kde_engine_memories each gave SIGNOFF
  PASS at the release bars, 30 passed, record 22 of 22. Every own check passed on the three
  layouts.
* **Hand-off, in the working build:** ``make handoff`` (release 2.2), ``make handoff RELEASE=2.0``
  and ``RELEASE=2.1`` built and read back all eleven views of each, and ``make handoff-fails`` failed
  as it should on release 2.2's damaged views. The integration notes' model table takes the scan_en
  and rst_core_n arcs from release 2.2's shift-mode views.
* **Abstracts against release 1.5's:** release 1.5 was rebuilt in a clone of commit bc6a0d5 to its
  recorded final DEF (ae746aa0...), with its views. ``scripts/compare_abstracts.py`` found the
  abstracts of releases 2.0 and 2.2 equal to release 1.5's (170.262 x 204.314 um, 477 pins with the
  M9 stripes, the same names, layers and shapes), and release 2.1's in agreement in pin names, edges,
  layers and order at its own size (``--order-only --size 156.762x188.114``), as ``make
  memories-abstract-compare`` and ``compact-abstract-compare`` do on a build that holds release 1.5.
* **CI** (``.ci/run`` on a fresh clone with an empty HOME) passed at 20527fc in 1,003 s and at
  6a6cab1 in 1,187 s, each beside a whole sign-off run.

Not run or not checked
----------------------

* The own checks' failure tests of release 2.0 were not run; the same checks are seen failing in
  ``make compact-own-checks-fail`` and ``make memories-own-checks-fail``.
* The reset-length bench passes with a core reset of 4 cycles at 1.0 ns as well, so it shows the
  minimum lengths sufficient, not necessary, and its failure test fails on the short fabric reset
  alone. Until this change the failure test's own core length came after the default one and was
  never applied.
* ``make handoff-fails`` ran for release 2.2 alone, and the abstracts' own failure tests were not run
  again.
* No crosstalk analysis was run, and no check of the SRAMs goes beyond their fakeram views.
