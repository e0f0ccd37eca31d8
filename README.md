# Kampar-KDE: kde_engine

kde_engine is the kernel-density outlier engine of a wafer-inspection image processor, hardened as
one flat macro on ASAP7 at 1.0 GHz. It bins every pixel of a frame into a 3-D grid of normalized
detector differences per care-area segment, smooths the frame's histogram with a 1-2-1 kernel,
turns it into 8-bit log codes, and flags the pixels of the same frame whose smoothed density falls
below a per-segment percentile. It takes two pixels a cycle on each of its two streams (accumulate
and lookup), flags each looked-up pixel exactly five cycles after its input register, and is
configured over AHB-Lite. The block holds about 50,000 cells, eight count-bank SRAMs and two
lookup-copy SRAMs.

![Routed layout of release 1.0](runs/layout.png)

Release 1.1 adds 236 cells to that layout by an ECO; `runs/eco_cells.png` shows them. Release 1.2
gates the clock of each SRAM and is laid out anew with the same outline and pins
(`runs/lp_layout.png`). Release 1.3 is the 1.1 GHz speed grade of release 1.2, with the same RTL,
outline and pins, laid out anew at a clk_core period of 0.909 ns (`runs/fast_layout.png`). Release 1.4
is release 1.3 laid out again with 54 groups of spare cells for metal-only ECOs
(`runs/spares_layout.png`, spares in red). Release 1.5 ends a frame where the frame buffer ends it
after a lost acc_last or a spurious acc_first (review row T3), built in metal alone from twelve of
release 1.4's spares (`runs/align_layout.png`, used spares in yellow).

The RTL is frozen at SMOOTH_WIDTH 8, a lookup latency of 5 and an outline of 170.262 x 204.314 um
(kde_engine specification, section RTL freeze). The folder `doc/` holds the kde_engine
specification, the kde_engine interface (ports, registers and frame protocol), the design review
and the integration notes for the chip team. The runs that decided something are recorded in
`runs/`.

## Targets and results

Release 1.0 figures come from its release layout, rebuilt from a clean clone at commit ecb39c1 by
`make signoff SIGNOFF_OPTIONS=--record` (record in `runs/release_1_0.rst`). Release 1.1 figures come
from the frame-count ECO applied to that layout, rebuilt with it from a clean clone at commit
c876c9c by the same command, and from its release run at commit 658d093 (record in
`runs/eco_frames.rst`). Both use the same own checks (`make own-checks`, `make eco-own-checks`).
Release 1.2 figures come from its layout, built from a clean clone at commit 6a3e266 by the same
command, its whole sign-off run, its release run at commit 9cda10b and `make lp-own-checks` (record in
`runs/power_recovery.rst`). Release 1.3 figures come from its layout, built from a clean clone at
commit b3022fd by the same command, its whole sign-off run against the limits of the speed grade
(`signoff/kde_engine_fast.toml`), its release run at commit 5664322 and `make fast-own-checks` (record in
`runs/speed_grade.rst`). Release 1.4 figures come from its layout, built from a clean clone at commit
021b236 by the same command, its whole sign-off run against the same limits
(`signoff/kde_engine_spares.toml`), its release run at commit 5a965e9 and `make spares-own-checks` (record in
`runs/spares.rst`). Release 1.5 figures come from its ECO layout on release 1.4's routed database,
built from a clean clone at commit c25e72d by the same command, its whole sign-off run against the
same limits (`signoff/kde_engine_align.toml`), its release run at commit 5d94ba5 and
`make align-own-checks` (record in `runs/frame_alignment.rst`).

| target | limit | release 1.0 (ecb39c1) | release 1.1 (c876c9c) | release 1.2 (6a3e266) | release 1.3 (b3022fd) | release 1.4 (021b236) | release 1.5 (c25e72d) | check |
|---|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release run 29 | SIGNOFF PASS, 29 checks passed; release run 30 | SIGNOFF PASS, 29 checks passed; release run 30 | SIGNOFF PASS, 29 checks passed; release run 30 | SIGNOFF PASS, 29 checks passed; release run 30 | SIGNOFF PASS, 29 checks passed; release run 30 | sign-off command |
| clock | 1.0 GHz at SS | setup +31.9 ps (SS), +189.7 (TT), +249.6 (FF) | +31.9 ps (SS), +189.4 (TT), +249.4 (FF) | +28.4 ps (SS), +185.2 (TT), +248.3 (FF) | +24.5 ps (SS), +126.4 (TT), +177.9 (FF) at 0.909 ns (1.1 GHz, limits of kde_engine_fast) | +24.8 ps (SS), +141.7 (TT), +192.0 (FF) at 0.909 ns | +19.5 ps (SS), +141.2 (TT), +192.1 (FF) at 0.909 ns | slack |
| hold | at least 0 | +25.9 ps (SS), +13.6 (TT), +7.5 (FF) in func; +22.8 (SS) in shift | +26.0 (SS), +13.6 (TT), +7.4 (FF) in func; +22.7 (SS) in shift | +26.4 (SS), +15.3 (TT), +8.5 (FF) in func; +26.4 (SS), +8.5 (FF) in shift | +23.9 (SS), +15.5 (TT), +9.1 (FF) in both modes | +22.7 (SS), +15.8 (TT), +9.4 (FF) in both modes | +22.7 (SS), +15.8 (TT), +9.4 (FF) in both modes | slack |
| shift mode | 100 MHz | setup +5,984.8 ps (SS) | +5,955.7 ps (SS) | +6,039.7 ps (SS) | +6,166.5 ps (SS) | +6,112.6 ps (SS) | +6,062.2 ps (SS) | slack |
| frame rate | frame_cycles - 16384 - 4096/W <= 200 | 16,949 - 16,384 - 512 = 53 | 53 (bench on the patched RTL) | 53 (bench on the release 1.2 RTL) | 53 (bench at 0.909 ns); 2.13 Gpixel/s | 53 (bench at 0.909 ns) | 53 (bench at 0.909 ns) | bench workload |
| lookup latency | <= 11, identical for every pixel | 5 on every beat | 5 on every beat | 5 on every beat | 5 on every beat (goal: exactly 5) | 5 on every beat (goal: exactly 5) | 5 on every beat (goal: exactly 5) | bench workload |
| cells | about 50,000 | 48,699 synthesized, 56,779 placed | 57,015 placed (236 added by the ECO) | 48,691 synthesized, 55,656 placed | 48,914 synthesized, 56,086 placed | 56,591 placed, of which 864 spares (55,727 functional) | 56,591 placed, of which 864 spares, 12 of them used by the ECO | goals, eco-diff |
| ECO size | cells added <= 2 x estimate (552), none moved or removed | - | 236 added, 0 moved, 0 removed, 0 resized | - | - | - | metal only: 0 added, 0 moved, 0 removed, 0 resized; 21 nets rerouted (goal at most 50) | frozen |
| outline | height 1.2 x width, 53 % at the start | 170.262 x 204.314 um, 52.88 % at the start, 59.52 % final | same outline, 59.61 % final | same outline and pins as release 1.1, 58.97 % final | same outline and pins as release 1.2, 59.45 % final | same outline and pins as release 1.3, 59.69 % final (59.33 % without the spares) | same outline, pins and cells as release 1.4 (frozen base layers), 59.69 % final | make check-outline |
| routing layers | M1 to M7, M8/M9 power only | signals on M2 to M7, 0 router violations | same, 0 router violations | same, 0 router violations | same, 0 router violations | same, 0 router violations | same, 0 router violations | routing |
| insertion delay | <= 350 ps at SS | 305.8 ps at SS (184.8 at FF) | 309.6 ps at SS (184.9 at FF) | 317.6 ps at SS (196.0 at FF) | 319.1 ps at SS (195.5 at FF) | 303.2 ps at SS (186.1 at FF), spare flops included | 303.4 ps at SS (186.2 at FF), spare flops included | make insertion-delay |
| clock-path slew | 80 ps clk_core, 160 ps clk_fab | 68.2 / 34.3 ps at SS | 68.2 / 34.3 ps at SS | 73.2 / 33.5 ps at SS | 59.9 / 33.7 ps at SS | 71.5 / 35.5 ps at SS | 71.5 / 35.5 ps at SS | make clock-slew |
| SLVT share | <= 35 % of cells | 10.6 % | 10.6 % | 9.2 % | 16.5 % | 10.9 % | 10.9 % | make check-slvt |
| static IR drop | <= 3 % per rail, 3 mW per SRAM | 2.25 % (15.8 mV) | 2.25 % (15.7 mV) | 2.31 % (16.2 mV) | 2.41 % (16.9 mV) | 2.47 % (17.3 mV) | 2.47 % (17.3 mV) | ir |
| stage balance | within 150 ps of the slowest | 861.1 / 862.1 / 858.4 ps, spread 3.7 ps | 861.1 / 862.1 / 859.5 ps, spread 2.6 ps | 873.3 / 874.9 / 842.5 ps, spread 32.4 ps | 784.8 / 793.8 / 741.9 ps, spread 51.9 ps | 798.5 / 809.2 / 792.9 ps, spread 16.3 ps | 798.5 / 809.2 / 792.9 ps, spread 16.2 ps | make stage-balance |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | drc, lvs |
| coverage | 90 % of lines and branches | 99.6 % lines, 99.5 % branches | 99.6 % lines, 99.5 % branches (patched RTL) | 99.6 % lines, 99.5 % branches (release 1.2 RTL) | 99.6 % lines, 99.5 % branches (release 1.3 RTL, that of 1.2) | 99.6 % lines, 99.5 % branches (release 1.3 RTL) | 99.6 % lines, 99.5 % branches (release 1.5 RTL) | coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | 29 of 30, 20 of 20 (one gate-enable mutant survives, see below) | 29 of 30, 20 of 20 (the same gate-enable mutant survives) | 29 of 30, 20 of 20 (the same survivor) | 29 of 30, 20 of 20 (the same survivor); 12 of 12 own mutants of the new logic (make align-mutants) | mutants |
| scan | 8 chains, no chain ending on a synchronizer | 13,865 flops, shift simulation passes | 13,897 flops, shift simulation passes | 13,897 flops, shift simulation passes | 13,897 flops, shift simulation passes | 14,005 flops (108 spares), shift simulation passes | 14,005 flops (108 spares, one used), shift simulation passes | make scan-shift |
| power, steady state | 11.0 mW below release 1.1 on the window (67.693 mW) | - | 78.69 mW on the window (estimate) | 63.84 mW on the window (estimate), 14.85 mW less, goal met by 3.85 mW | 67.63 mW on its window at 1.1 GHz (estimate), goal 68.849 mW | 67.69 mW on release 1.3's window (estimate), goal 68.849 mW; spares 0.25 mW | 67.69 mW on release 1.3's window (estimate), goal 68.849 mW | power, goals |
| hold buffers | at most 2,000 (releases 1.2 to 1.5) | 2,628 | 2,631 | 1,732 | 1,634 | 1,564 | 1,564 | make hold-buffer-limit |
| SRAM clock lead | at least 35 ps over the registers that drive the SRAM's inputs, at SS (releases 1.3 to 1.5) | - | - | 22.7 to 85.8 ps (not a target of release 1.2) | 39.8 to 98.0 ps | 42.6 to 101.9 ps | 42.6 to 101.9 ps | make sram-lead-floor |
| reset lengths | 10 clk_core and 3 clk_fab cycles at 0.909 ns (releases 1.3 and 1.4) | - | - | - | passes on 4 seeds with synchronizers that resolve at random (see the limitations) | passes (release 1.3 RTL) | not run on release 1.5's RTL, which changes only the frame control (release 1.3 RTL passes) | make fast-reset-length |
| SRAM clock gating | every SRAM clocked only with ce_in high | - | - | passes at the workload | passes at the workload | passes at the workload | not run on release 1.5's RTL, which changes only the frame control (release 1.3 RTL passes) | make sram-gating |
| spare cells | every functional cell within 20 um of a spare of each kind (release 1.4); from release 1.5 not at the cells whose nearest spare of a kind is in a group that used it up | - | - | - | - | 54 groups, 864 cells, 114.95 um2; largest distance 18.39 um (AOI22) | 12 used from 3 groups; group 20's INV, NAND2 and AOI22 used up (21.17, 21.09 and 24.12 um at the cells nearest them), elsewhere within 18.39 um | make spare-check |
| power | (no limit) | 75.73 mW at the workload, 58.33 mW in the SRAMs (estimates) | 75.74 mW, 58.33 mW in the SRAMs (estimates) | 57.71 mW at the workload, 41.47 mW in the SRAMs (estimates) | - (taken on the window) | - (taken on the window) | - (taken on the window) | power |

The SRAM views are the kit's fakeram models, with a typical-only Liberty and no GDS, so every figure
that rests on the SRAMs (their timing, power and the IR drop they add) is an estimate. The SRAM power
includes the 3 mW that the specification adds for each SRAM. The saving of release 1.2 rests on the
views' clock energy, which they charge at every clock edge whatever ce_in does; a real macro's energy
in a cycle without an access is not known from them, so the saving is an estimate too.

## Known limitations

- The review of the changed frame protocol left rows T1, T3 and T4 open (`doc/design_review.rst`). A
  core reset alone, or up to release 1.4 a source frame that loses its last pairs and its last
  marker, leaves the engine and the frame buffer a frame apart. Release 1.1 makes both visible to
  software through FRAMES (integration notes, section Recovery from marker faults), and release 1.5
  keeps alignment after the second (row T3 closed). A core reset alone (T1), a lost acc_first,
  acc_first on two pairs in a row (AL4) or with acc_last on one pair inside an open frame, and a
  replay that loses lkp_last still leave the two a frame apart, and recovery from them is a core
  reset with the frame-buffer flush. A frame number on both streams is not built.
- The review of the ECO leaves open a frame buffer that moves on after a dropped replay (row F4),
  and the bench never reaches a wrap of FRAMES, which only the reference model tests (row F9).
- SMOOTH_WIDTH 16 is not built; the width is frozen at 8.
- Releases 1.0 and 1.1 keep about 2,630 hold buffers (4.6 % of the cells): 1,618 on short
  functional paths, about 720 on scan links at leaf-group boundaries, and 286 at SRAM inputs
  (`runs/scan_restitch.rst`). Release 1.2 has 1,732 (`runs/power_recovery.rst`).
- One mutant of release 1.2's sign-off draw survives: an SRAM gate's enable stuck at 1, which costs
  power and changes no output. The testbench was locked for the power recovery, so `make sram-gating`
  catches that fault in its place.
- Release 1.2's power goal is met by the SRAM gates alone, so it does not check the clock-tree, hold
  and sizing work (review row L2). No tree setting, sizing or threshold-voltage recovery was tried.
- Release 1.2's SRAM clocks lead the flop mean by 37 to 103 ps rather than about 40 ps, and its
  stage spread is 32.4 ps (2.6 ps in release 1.1), both within their limits. Measured over the
  registers that drive each macro's inputs, two of its leads are under the 35 ps floor that release
  1.3 keeps (22.7 and 32.4 ps); its SRAM inputs still meet hold.
- Release 1.3 needs a core reset of at least 10 clk_core cycles (9 at 1.0 GHz). The locked testbench
  applies 9 in every run. `make fast-reset-length` tests 10 and 3 cycles with synchronizers that
  resolve at random and passes, but it passes with a 4-cycle core reset too, since the late requests
  that a short reset lets through are refused during the bank sweep and never show at the ports
  (`runs/speed_grade.rst`).
- Release 1.3's sign-off draw keeps the same surviving mutant as release 1.2 (an SRAM gate's enable
  stuck at 1), which `make fast-sram-gating` catches in its place.
- The testbench rounds release 1.3's clock to 0.910 ns (1 ps steps), so its bench figures and power
  are taken at 0.910 ns; the power goal is set at that clock.
- Release 1.4's spare gates are enabled and its spare flops clocked, not held off as the plan had
  them: a gate held low left 44 scan inputs unconstrained at sign-off. The spares take 0.25 mW.
  No rehearsal moves a gate's enable, the change that a gated register needs (review row R14-4).
- Release 1.4 has 54 spare groups rather than the plan's 40, because the plan's columns left cells
  in the gaps between stacked macros up to 25 um from a spare (`runs/spares.rst`).
- Release 1.5 uses up group 20's INV, NAND2 and AOI22, so about 1,230 cells around the frame control
  are up to 21.2, 21.1 and 24.1 um from an unused spare of those kinds, beyond the 20 um that holds
  everywhere else (`runs/frame_alignment.rst`). It moves no gate enable (review row R14-4 stays
  open) and took no hold buffer from a spare group.
- Release 1.5's acc_first passes three spare cells before the frame control and keeps about 19 ps
  of setup slack beyond its 400 ps budget at SS (about 120 ps in release 1.4); the block's worst
  path is now this port path, and its hand-off timing models must be taken anew. No crosstalk
  analysis of the rerouted nets was run, and the sign-off DRC deck samples windows that need not
  hold them (the router's check of the whole layout and LVS do).
- The sign-off mutant draw holds no mutant of release 1.5's new logic; `make align-mutants` stands in
  with twelve changes of it, all killed by the markers run. The bench's twelve runs are the most the
  sign-off allows, so the alignment cases run inside the markers run.
- Every layout stamp hashes `tools/tools.mk`, so a change of any tool option there reruns every
  release's layout (review row R14-13); the checksums in make signoff show the result unchanged.
- The hand-off timing models leave out the bounds and false hold paths between the two clocks,
  since the model writer drops exceptions with `-to`. The integration notes give the arcs that
  differ from the block's own sign-off.
- The lookup stream's pins are on the west edge, where the aligner abuts. The chip floorplan must
  bring the frame buffer's wires through or past the aligner (integration notes, section Outline
  and pins).
- The block's static IR drop (2.25 %, an estimate) uses three quarters of the 3 % per rail.
- The flow's equivalence checker proves the placed netlist of release 1.0 but did not decide the
  routed ECO netlist (`tools/README.rst`); the sign-off command's equivalence check against the
  resynthesized patched RTL stands for release 1.1.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests on the frozen and on the patched sources, the flow through
placement, the sign-off command's lock, design, bench, mutant and coverage checks on both
configurations (release 1.0 with its placement check and goals on that placed layout, release 1.1 on
the patched copy), the equivalence of the placed netlist with the RTL, the early sign-off check on
the placed layout, and the floorplan and scan checks. For release 1.2 it adds the sign-off command's
lock, design, bench, mutant and coverage checks on its RTL, the SRAM gating check, its flow through
placement, the equivalence of that placed netlist, the early sign-off check and the floorplan and
scan checks on it. For release 1.3 it adds the SRAM gating check and the reset-length check on its
RTL at the new period; release 1.4 has the same RTL. For release 1.5, the newest RTL, it adds the
sign-off command's lock, design, bench, mutant and coverage checks on the patched sources and the
patched model's tests with its case vectors written twice (`make align-ci`); these take the place
of the function checks of release 1.3's RTL, which release 1.5's RTL contains but for the frame
control. For release 1.4, whose layout release 1.5 changes in metal alone, CI adds the lock check of
its configuration, its flow through placement with the spare groups, the equivalence of that placed
netlist, the early sign-off check, and the floorplan, scan and spare checks on it
(`make spares-ci`). Release 1.3's own layout checks are kept as `make fast-layout-checks` and are not
in CI.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, applies the frame-count ECO to its
routed database, checks both against the recorded checksums of their final netlist and DEF
(`runs/release_checksums.sha256`), builds release 1.2 in its own folder and checks it against its
checksums too, builds release 1.3 in its own folder and checks it against its checksums, builds
release 1.4 in its own folder and checks it against its checksums too, builds release 1.5 from
release 1.4's routed database, and runs the whole sign-off and the project's own checks on all six
layouts (`signoff/kde_engine.toml` and `make own-checks`, `signoff/kde_engine_frames.toml` and
`make eco-own-checks`, `signoff/kde_engine_lp.toml` and `make lp-own-checks`,
`signoff/kde_engine_fast.toml` and `make fast-own-checks`, `signoff/kde_engine_spares.toml` and
`make spares-own-checks`, `signoff/kde_engine_align.toml` and `make align-own-checks`); it fails if
any step fails. `make bench` runs the testbench alone, and `make own-checks-fail`,
`make eco-own-checks-fail`, `make lp-own-checks-fail`, `make fast-own-checks-fail`,
`make spares-own-checks-fail` and `make align-own-checks-fail` show each own check failing on a
damaged copy.

The ECO's sources are patches in `eco/`: `make eco-sources` applies them to a copy of the frozen
RTL, model and testbench in `build/eco/src/`, `make eco-synth` and `make eco-units` synthesize the
copy, `make eco-layout` runs the ECO stage on the routed database of release 1.0, and
`make eco-final` writes its netlist, DEF and GDS. `make eco-diff` and `make eco-picture` write the
netlist difference and the pictures of the run record.

Release 1.2's RTL change is a patch in `lp/`, applied by `make lp-sources` to a copy of the ECO's
patched sources in `build/lp/src/`. `make lp-final` runs its whole flow in `build/lp/flow/` with the
stages and settings of `lp/`, and release 1.1's outline and pins (`lp/release_1_1_floorplan.tcl`,
generated by `make lp-floorplan-copy`). `make power-groups`, `make sram-activity`,
`make gate-activity`, `make hold-buffers` and `make hold-correlation` write the tables of the power
recovery's run record.

Release 1.3 copies release 1.2's sources to `build/fast/src/` with no patch (`make fast-sources`), and
`make fast-final` runs release 1.2's stages in `build/fast/flow/` with the constraints of the new
period (`constraints/kde_engine_fast.func.sdc`) and the settings of `fast/`. `make fast-analysis`
times release 1.2's routed layout at the new period and groups its failing ends by class,
`make fast-grants` gives the power window at the new period, and `make hold-correlation` and
`make hold-buffers` the hold tables of the speed grade's run record.

Release 1.4 starts from release 1.3's synthesized netlist and floorplan (`make spares-floorplan`)
and runs its flow in `build/spares/flow/` with the settings of `spares/`: `spares/create.tcl`
places and makes the spare groups after global placement, `make spares-netlist` writes the
equivalence reference with the groups, and `make spares-final` writes the final layout.
`make spare-check` checks the spares on the final layout, `make spares-rehearsal` runs the
metal-only rehearsal on a copy of the routed database with its own sign-off configuration
(`signoff/kde_engine_spares_rehearsal.toml`) and its gate-level simulations, and
`make spares-picture` writes `runs/spares_layout.png`.

Release 1.5's RTL, model and testbench changes are the patches `eco/align_*.patch`, which
`make align-sources` applies to a copy of release 1.4's sources in `build/align/src/`, where the
patched model writes the case vectors. `make align-layout` runs the metal-only ECO stage
(`align/eco.tcl`) on release 1.4's routed database, `make align-final` writes the netlist, DEF and
GDS and the equivalence reference (`align/reference.py`: the synthesized patched RTL with the unused
spares). `make align-spare-check` checks the spares with the ECO's list of used ones,
`make align-gatesim` runs the alignment cases on the ECO's netlist (and `make align-gatesim-fails`
on release 1.4's, where they must fail), `make align-mutants` runs the own mutants of the new logic,
and `make align-picture` writes `runs/align_layout.png`.

Required tools:

- `signoff`, the machine's sign-off command, which is the project's sign-off; only SIGNOFF PASS is
  signed off.
- The synthesis, place-and-route, four-state simulation and equivalence tools listed, with their
  versions and the step each runs, in `tools/README.rst`. Everything that names them is in `tools/`.
- Verilator 5, OpenROAD (pictures), KLayout (GDS merge), Python 3.11 with NumPy, and the ASAP7
  platform under `$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make handoff` writes the views of release 1.5 into `build/align/layout/handoff/` from its ECO
database, `make handoff RELEASE=1.4` those of release 1.4 into `build/spares/flow/handoff/`,
`make handoff RELEASE=1.3` those of release 1.3 into `build/fast/flow/handoff/`, at the new period,
`make handoff RELEASE=1.2` those of release 1.2 into `build/lp/flow/handoff/`,
`make handoff RELEASE=1.1` those of release 1.1 into `build/eco/layout/handoff/` from the ECO
database, and `make handoff RELEASE=1.0` those of release 1.0 into `build/flow/handoff/`.
`make lp-abstract-compare` shows release 1.2's abstract equal to release 1.1's in size and pins, and
`make fast-abstract-compare` release 1.3's equal to release 1.2's, `make spares-abstract-compare`
release 1.4's equal to release 1.3's, and `make align-abstract-compare` release 1.5's equal to
release 1.4's. Each reads
every view back and writes `manifest.txt`, and `make handoff-fails` (with the same choice of release)
shows that check failing on a damaged copy.

| view | corner, mode |
|---|---|
| kde_engine.gds, kde_engine.v (netlist) | - |
| kde_engine.lef (abstract) | - |
| kde_engine.ss.lib, kde_engine.ff.lib | SS, FF, functional |
| kde_engine.shift_ss.lib, kde_engine.shift_ff.lib | SS, FF, scan shift |
| kde_engine.ss.spef, kde_engine.ff.spef | SS, FF |
| kde_engine.func.sdc, kde_engine.shift.sdc | one per mode, written by the timer |

The stage-balance table (`runs/stage_balance.txt`, `make stage-balance-table`) and the clone list
(`runs/clone_list.rst`) go with the views of release 1.0. `doc/integration.rst` gives the pin map,
clocks, resets, streams, scan, spare cells, power and the limits of the models, with the figures of
releases 1.1 to 1.5 where they differ.

## Releases

Release 1.0 is the layout of commit ecb39c1. From a clean clone with an empty build folder,
`make signoff SIGNOFF_OPTIONS=--record` rebuilt it to GDS and gave SIGNOFF PASS with every own check
passing. `signoff run signoff/kde_engine.toml --release` then gave SIGNOFF PASS (29 passed, the
recorded figures compared) on that layout at commit 54a4362, which adds only documents and run
records to ecb39c1 (`runs/release_1_0.rst`). Its documents stand at commit 08622a8.

Release 1.1 is the layout of commit c876c9c. It adds the FRAMES register (kde_engine interface,
section Alignment with the frame buffer) by a functional ECO on the routed database of release 1.0,
with 236 cells added and none moved, removed or resized. From a clean clone with an empty build
folder, `make signoff SIGNOFF_OPTIONS=--record` rebuilt release 1.0 bit for bit, applied the ECO,
and gave SIGNOFF PASS for both configurations (28 and 29 passed) with every own check passing on both
layouts. `signoff run signoff/kde_engine_frames.toml --release` then gave SIGNOFF PASS (30 passed,
22 recorded figures compared) at commit 658d093, which adds only the recorded figures. The views of
release 1.1 come from `make handoff`. Not run for this release: a bench run that reaches a wrap
of FRAMES, a test of a frame buffer that moves on after a dropped replay, and any check of the SRAMs
beyond their fakeram views.

Release 1.2 is the layout of commit 6a3e266. It gates the clock of each SRAM by its ce_in term
(kde_engine specification, section Clocks and resets) and is laid out anew from synthesis with the
function, outline, pins, macro placement and power grid of release 1.1, whose abstract it equals in
size and pins. From a clean clone with an empty build folder, `make signoff SIGNOFF_OPTIONS=--record`
rebuilt releases 1.0 and 1.1 to their recorded checksums, built release 1.2, and gave SIGNOFF PASS
for all three configurations (28, 29 and 29 passed) with every own check passing on all three
layouts. `signoff run signoff/kde_engine_lp.toml --release` then gave SIGNOFF PASS (30 passed, 22
recorded figures compared) at commit 9cda10b, which adds only the recorded figures to the documents
that followed 6a3e266 (`runs/power_recovery.rst`). The views of release 1.2 come from `make handoff`. Not run for this
release: any check of the SRAMs beyond their fakeram views, so the power saving is an estimate, and a
bench test of a gate enable held open, which the locked testbench lacks and `make sram-gating`
stands in for.

Release 1.3 is the layout of commit b3022fd, the 1.1 GHz speed grade of release 1.2 (clk_core at
0.909 ns). It has release 1.2's RTL, outline, pins, macro placement and power grid, and is laid out
anew from synthesis at the new period; its abstract equals release 1.2's in size and pins. From a
clean clone with an empty build folder, `make signoff SIGNOFF_OPTIONS=--record` rebuilt releases 1.0,
1.1 and 1.2 to their recorded checksums, built release 1.3, and gave SIGNOFF PASS for all four
configurations (28, 29, 29 and 29 passed) with every own check passing on all four layouts.
`signoff run signoff/kde_engine_fast.toml --release` then gave SIGNOFF PASS (30 passed, 22 recorded
figures compared) at commit 5664322, which adds the recorded figures, the reset-length check and
documents to b3022fd, and `make fast-own-checks` passed there with the reset-length check
(`runs/speed_grade.rst`). The views of release 1.3 come from `make handoff`. Not run for this release:
a test at the ports that shows the 10-cycle core reset to be needed, the four-state check at the new
period, and any check of the SRAMs beyond their fakeram views.

Release 1.4 is the layout of commit 021b236: release 1.3 laid out again with 54 spare groups (864
cells) for metal-only ECOs, with release 1.3's RTL, synthesized netlist, constraints, outline, pins,
macro placement and power grid; its abstract equals release 1.3's in size and pins. From a clean clone with an empty build folder,
`make signoff SIGNOFF_OPTIONS=--record` rebuilt releases 1.0 to 1.3 to their recorded checksums,
built release 1.4 bit for bit as the working build, and gave SIGNOFF PASS for all five configurations
(28, 29, 29, 29 and 29 passed) with every own check passing on all five layouts. The first such run
stopped when the machine's disk filled during release 1.2's sign-off; the second, in the same clone
and build folder, rebuilt nothing and ran all five sign-offs again. `signoff run
signoff/kde_engine_spares.toml --release` then gave SIGNOFF PASS (30 passed, 22 recorded figures
compared) at commit 5a965e9, which adds only the recorded figures (`runs/spares.rst`).
The views of release 1.4 come from `make handoff`. Not run for this release: a metal-only change
that moves a spare gate's enable or adds a hold buffer from a group, and any check of the SRAMs
beyond their fakeram views.

Release 1.5 is the layout of commit c25e72d: release 1.4's routed database with the frame-alignment
change built in metal from twelve of its spares (eleven logic cells and one flop of groups 03, 04 and
20), 21 nets rerouted and no cell added, moved, removed or resized; its abstract equals release 1.4's
in size and pins. From a clean clone with an empty build folder, `make signoff
SIGNOFF_OPTIONS=--record` ran from 05:48 to 07:59 without a stop, rebuilt releases 1.0 to 1.4 to their
recorded checksums, built release 1.5, and gave SIGNOFF PASS for all six configurations (28, 29, 29,
29, 29 and 29 passed) with every own check passing on all six layouts. `signoff run
signoff/kde_engine_align.toml --release` then gave SIGNOFF PASS (30 passed, 22 recorded figures
compared) at commit 5d94ba5, which adds only the recorded figures (`runs/frame_alignment.rst`). The
views of release 1.5 come from `make handoff`; in the same clean clone they were built and read back,
`make handoff-fails` failed as it should, and the abstract compared equal to release 1.4's. Not run
for this release: a metal-only change that moves a spare gate's enable or adds a hold buffer from a
group, a crosstalk analysis of the rerouted nets, and any check of the SRAMs beyond their fakeram
views.

`build/` is a link to a folder outside the checkout, kept out of version control.
