# Kampar-KDE: kde_engine

kde_engine is the kernel-density outlier engine of a wafer-inspection image processor, hardened as
one flat macro on ASAP7 at 1.0 GHz. It bins every pixel of a frame into a 3-D grid of normalized
detector differences per care-area segment, smooths the frame's histogram with a 1-2-1 kernel,
turns it into 8-bit log codes, and flags the pixels of the same frame whose smoothed density falls
below a per-segment percentile. It takes two pixels a cycle on each of its two streams (accumulate
and lookup), flags each looked-up pixel five cycles after its input register, and is configured
over AHB-Lite. The block holds about 50,000 cells, eight count-bank SRAMs and two lookup-copy SRAMs;
release 1.7 builds them from 24 smaller macros of the kit's fakeram7 family. The RTL is frozen at
SMOOTH_WIDTH 8 (width 16 is not built), a lookup latency of 5 and an outline of 170.262 x 204.314 um
(kde_engine specification, section RTL freeze); release 1.6 has an outline of its own,
156.762 x 188.114 um.

<img src="runs/memories_layout.png" width="320" alt="Routed layout of release 1.7, spare cells in red">

| release | what it is |
|---|---|
| 1.0 | the frozen design, laid out from synthesis |
| 1.1 | adds the FRAMES register by an ECO of 236 cells on release 1.0's routed database |
| 1.2 | gates the clock of each SRAM, laid out anew with release 1.1's outline and pins |
| 1.3 | the 1.1 GHz speed grade of release 1.2 (clk_core at 0.909 ns), same RTL, outline and pins |
| 1.4 | release 1.3 laid out again with 54 groups of spare cells for metal-only ECOs |
| 1.5 | ends a frame where the frame buffer ends it (review row T3), built in metal from twelve of release 1.4's spares |
| 1.6 | compact derivative with release 1.5's function at 1.0 GHz on a die of 156.762 x 188.114 um, laid out from synthesis |
| 1.7 | memory derivative: release 1.5's function at 1.0 GHz on 24 fakeram7 macros in release 1.5's outline and pins, laid out from synthesis (picture above) |

The folder `doc/` holds the kde_engine specification, the kde_engine interface (ports, registers and
frame protocol), the design review, the integration notes for the chip team and the history of
releases 1.0 to 1.7 (`doc/releases.rst`). The runs that decided something are recorded in `runs/`.

## Targets and results

Release 1.0 figures come from its release layout, rebuilt from a clean clone at commit ecb39c1 by
`make signoff SIGNOFF_OPTIONS=--record`, and from its release run at commit 54a4362
(`runs/release_1_0.rst`). Release 1.6 figures come from its layout, built from synthesis in a clean
clone at commit 5ef3147 by the same command, its whole sign-off run against
`signoff/kde_engine_compact.toml`, its release run at commit c1fa759 and `make compact-own-checks`
(`runs/compact.rst`). Release 1.7 figures come from its layout, built from synthesis in a clean clone
at commit 07a124b by the same command, its whole sign-off run against
`signoff/kde_engine_memories.toml`, its release run at commit 7135c47 and `make memories-own-checks`
(`runs/memories.rst`). The figures of releases 1.1 to 1.5 are in `doc/releases.rst`.

| target | limit | release 1.0 (ecb39c1, release run 54a4362) | release 1.6 (5ef3147, release run c1fa759) | release 1.7 (07a124b, release run 7135c47) | check |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; release run 29 | SIGNOFF PASS, 29 checks passed; release run 30 | SIGNOFF PASS, 29 checks passed; release run 30 | sign-off command |
| clock | 1.0 GHz at SS | setup +31.9 ps (SS), +189.7 (TT), +249.6 (FF) | +30.2 ps (SS), +215.8 (TT), +268.0 (FF) | +29.4 ps (SS), +178.3 (TT), +239.5 (FF) | slack |
| hold | at least 0 | +25.9 ps (SS), +13.6 (TT), +7.5 (FF) in func; +22.8 (SS) in shift | +25.6 (SS), +15.1 (TT), +9.2 (FF) in both modes | +21.8 (SS), +14.9 (TT), +9.2 (FF) in both modes | slack |
| shift mode | 100 MHz | setup +5,984.8 ps (SS) | +6,133.0 ps (SS) | +6,065.1 ps (SS) | slack |
| frame rate | frame_cycles - 16384 - 4096/W <= 200 | 16,949 - 16,384 - 512 = 53 | 53 (bench at 1.0 ns) | 53 (bench at 1.0 ns) | bench workload |
| lookup latency | <= 11, identical for every pixel (releases 1.6 and 1.7: exactly 5) | 5 on every beat | 5 on every beat (goal: exactly 5) | 5 on every beat (goal: exactly 5) | bench workload |
| cells | about 50,000 | 48,699 synthesized, 56,779 placed | 48,737 synthesized, 56,717 placed, of which 864 spares | 49,100 synthesized, 56,976 placed, of which 864 spares | goals, eco-diff |
| ECO size | cells added <= 2 x estimate (552), none moved or removed | - | - (laid out from synthesis) | - (laid out from synthesis) | frozen |
| outline | height 1.2 x width, 53 % at the start (releases 1.6 and 1.7: their own) | 170.262 x 204.314 um, 52.88 % at the start, 59.52 % final | 63 % at the start (62.95 % counted), 70.85 % final; 64.5 % of the placeable area (63.8 % without spares) | 53.69 % at the start (its own), 60.32 % final; 54.0 % of the placeable area (53.4 % without spares) | make check-outline |
| die area | 170.262 x 204.314 um, 34,786 to 34,788 um2 (releases 1.0 to 1.5 and 1.7); 156.762 x 188.114 um, 29,488 to 29,490.5 um2 (release 1.6) | 170.262 x 204.314 um (34,787 um2) | 156.762 x 188.114 um (29,489 um2) | 170.262 x 204.314 um (34,787 um2), release 1.5's pins and M9 stripes | goals (die_area_um2) |
| routing layers | M1 to M7, M8/M9 power only | signals on M2 to M7, 0 router violations | same, 0 router violations | same, 0 router violations | routing |
| insertion delay | <= 350 ps at SS | 305.8 ps at SS (184.8 at FF) | 282.6 ps at SS (171.5 at FF), spare flops included | 322.0 ps at SS (200.1 at FF), spare flops included | make insertion-delay |
| clock-path slew | 80 ps clk_core, 160 ps clk_fab | 68.2 / 34.3 ps at SS | 75.6 / 38.8 ps at SS | 63.0 / 34.6 ps at SS | make clock-slew |
| SLVT share | <= 35 % of cells | 10.6 % | 12.5 % | 9.8 % | make check-slvt |
| static IR drop | <= 3 % per rail, 3 mW per SRAM | 2.25 % (15.8 mV) | 2.50 % (17.5 mV); 2.8 % estimated on the placed layout | 1.82 % (12.76 mV) with 3 mW on each of the 24 macros; 2.36 % estimated before routing | ir |
| stage balance | within 150 ps of the slowest | 861.1 / 862.1 / 858.4 ps, spread 3.7 ps | 864.4 / 865.7 / 859.0 ps, spread 6.7 ps | 877.0 / 862.3 / 859.7 ps, spread 17.4 ps | make stage-balance |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | drc, lvs |
| coverage | 90 % of lines and branches | 99.6 % lines, 99.5 % branches | 99.6 % lines, 99.5 % branches (release 1.5 RTL) | 99.6 % lines, 99.5 % branches (release 1.7 RTL) | coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 (the same survivor) | 30 of 30, 20 of 20; three drawn in the wrappers and their gates, all caught | mutants |
| scan | 8 chains, no chain ending on a synchronizer | 13,865 flops, shift simulation passes | 14,006 flops (108 spares), shift simulation passes | 14,014 flops (108 spares), shift simulation passes | make scan-shift |
| power, steady state | release 1.1 less 11.0 mW (67.693 mW) on its window; releases 1.6 and 1.7: their goals (64.7 and 109.5 mW) | - | 64.44 mW on release 1.2's window (estimate), goal 64.7 mW | 109.40 mW on release 1.2's window (estimate), goal 109.5 mW | power, goals |
| hold buffers | at most 2,000 (releases 1.2 to 1.7) | 2,628 | 1,743 | 1,384 | make hold-buffer-limit, make compact-hold-buffer-limit, make memories-hold-buffer-limit |
| SRAM clock lead | at least 35 ps over the registers that drive the SRAM's inputs, at SS (releases 1.3 to 1.7) | - | 43.9 to 90.8 ps; 48.2 to 88.4 ps after the tree stage | 42.1 to 99.7 ps; 39.1 to 93.7 ps after the tree stage | make sram-lead-floor, make compact-sram-lead-cts, make memories-sram-lead-cts |
| reset lengths | 10 clk_core and 3 clk_fab cycles at 0.909 ns (releases 1.3 and 1.4), 9 and 3 at 1.0 ns (releases 1.6 and 1.7) | - | 9 clk_core and 3 clk_fab cycles at 1.0 ns pass on release 1.5's RTL | 9 clk_core and 3 clk_fab cycles at 1.0 ns pass on release 1.7's RTL | make fast-reset-length, make compact-reset-length, make memories-reset-length |
| SRAM clock gating | every SRAM clocked only with ce_in high | - | passes on release 1.5's RTL at the workload | passes on release 1.7's RTL, with one macro a count-bank access, one quarter a lookup read and all four a line write | make sram-gating, make compact-sram-gating, make memories-sram-gating |
| spare cells | every functional cell within 20 um of a spare of each kind (release 1.4); from release 1.5 not at the cells whose nearest spare of a kind is in a group that used it up | - | 54 groups; every functional cell within 16.58 um of a spare of each kind | 54 groups; every functional cell within 18.30 um of a spare of each kind | make spare-check |
| power | (no limit) | 75.73 mW at the workload, 58.33 mW in the SRAMs (estimates) | - (taken on the window) | - (taken on the window) | power |

The SRAM views are the kit's fakeram models, with a typical-only Liberty and no GDS, so every figure
that rests on the SRAMs (their timing, power and the IR drop they add) is an estimate. The SRAM power
includes the 3 mW that the specification adds for each SRAM.

## Known limitations

Releases 1.0 to 1.7 are signed off, and no item is pending. Each item below is given in full in
`doc/releases.rst`.

- A core reset alone (review row T1), a lost acc_first, and acc_first on two pairs in a row (AL4) or
  with acc_last on one pair inside an open frame leave the engine and the frame buffer a frame apart.
  A replay that loses lkp_last stops the engine with the replay open. Recovery is a core reset with
  the frame-buffer flush, which an aligner that stops inside a frame after enable is cleared also
  needs (T4).
- FRAMES cannot see a frame buffer that moves on after a dropped replay (F4), and only the
  reference model reaches a wrap of FRAMES (F9).
- Releases 1.0 and 1.1 keep about 2,630 hold buffers (4.6 % of the cells).
- Release 1.2's power goal is met by the SRAM gates alone, so the tree, hold and sizing work is
  not checked (L2).
- From release 1.2 an SRAM gate's enable stuck at 1 survives the sign-off mutant draw, and the SRAM
  gating check catches it in its place.
- Release 1.3 needs a core reset of 10 clk_core cycles, but the locked testbench applies 9 and
  `make fast-reset-length` passes with 4 too.
- From release 1.4 the spare gates are enabled and the spare flops clocked (0.25 mW), and no ECO
  has yet moved a gate's enable (R14-4).
- Release 1.5 used up group 20's INV, NAND2 and AOI22, so about 1,230 cells are beyond 20 um from an
  unused spare of those kinds.
- Release 1.5's acc_first path is the block's worst path, and no crosstalk analysis of its rerouted
  nets was run (R15-3). The sign-off DRC samples windows that need not hold them (R15-4).
- Every layout stamp hashes `tools/tools.mk`, so a tool option reruns every release's layout (R14-13).
- Release 1.6 keeps small margins on clk_core's clock-path slew (75.6 ps against 80) and on power
  (64.44 mW against 64.7, an estimate). The gap between the two macros of a pair is held by the
  column placement and the floorplan check, since the fakeram views have no GDS for DRC (RV16-5).
- Release 1.7 meets its power goal by 0.10 mW (109.40 mW against 109.5, an estimate on the fakeram7
  views, 88.93 mW of it in the macros). It draws about 109 mW against release 1.5's 67.7 mW, so it is
  a drop-in for release 1.5's abstract, not for its power: its drop (1.82 %) leaves 1.18 % of the 3 %
  to the chip's grid, which must be checked for it (RV17-4).
- Release 1.7's column of set 1 and lane 0's copy holds no cells, and its gaps serve routing only.
  The fakeram7 views have no GDS, so the gap between the two macros of a bank is held by the column
  placement and the floorplan check, not by DRC.
- Release 1.7's drop estimate reads the tree stage's database: on placed layouts one clock gate,
  whose gated tree is not yet built, dominates its rail (3.55 % on the released floorplan's placed
  layout against 1.82 % at sign-off).
- The check rules of every release pass the simulator's own options (`--timescale`, `--top`) outside
  `tools/` (R17-15), and the own clock-path slew check reads SS and FF only, leaving TT to the
  sign-off run (R17-17).
- The hand-off timing models leave out the bounds and false hold paths between the two clocks.
- The lookup stream's pins are on the west edge, where the aligner abuts.
- The flow's equivalence checker did not decide release 1.1's routed ECO netlist.

## Building and testing

CI runs `make ci` through `.ci/run` and took 704 s on a fresh clone at commit 55527ff on an otherwise idle machine. It checks the newest RTL and layouts. Its
function groups are the sign-off command's lock, design, bench, mutant and coverage checks, and it
runs:

- the reference model's tests of release 1.0 and of the ECO patches (`make model-test`,
  `make eco-model-test`) and release 1.5's model tests (`make align-model-test`)
- release 1.1's function groups on its patched sources (`make signoff-function-frames`)
- release 1.6's flow through placement, the equivalence of its placed netlist, the early sign-off
  check and the floorplan, scan and spare checks (`make compact-ci`)
- release 1.7's function groups, wrapper test, SRAM gating and reset-length checks on its RTL, and
  its flow through placement with the equivalence of its placed netlist, the early sign-off check
  and the floorplan, scan and spare checks (`make memories-ci`)

`make signoff` rebuilds releases 1.0 to 1.7 from a clean checkout to GDS and checks the final
netlists and DEFs of the released layouts against the recorded checksums
(`runs/release_checksums.sha256`). It runs the sign-off command and the project's own checks on
every release, and the checks that left CI:

- release 1.0's function groups, which its whole sign-off run holds
- the flows through placement of releases 1.0, 1.2 and 1.4, with the equivalence of the placed
  netlist, the early sign-off check and the floorplan check, and release 1.4's spare check
  (`make placement-checks`)
- release 1.2's function groups and SRAM gating check, release 1.5's function groups, and the SRAM
  gating and reset-length checks on release 1.5's RTL (`make rtl-checks`)
- the SRAM gating and reset-length runs on release 1.3's RTL, in release 1.3's own checks

It fails if any step fails. `make bench` runs the testbench alone. The make targets of each release,
with their sign-off configurations and failure tests, are listed in `doc/releases.rst`. `build/` is a
link to a folder outside the checkout.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
synthesis, place-and-route, four-state simulation and equivalence tools listed with their versions in
`tools/README.rst` (everything that names them is in `tools/`), Verilator 5, OpenROAD (pictures),
KLayout (GDS merge), Python 3.11 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make handoff` builds the views of the latest release, 1.7, and `make handoff RELEASE=1.6` (or 1.5
down to 1.0) those of the release named, in the folder that `doc/releases.rst` gives. It reads every view
back and writes `manifest.txt`, and `make handoff-fails` (with the same choice of release) shows that
check failing on a damaged copy.

| view | corner, mode |
|---|---|
| kde_engine.gds, kde_engine.v (netlist) | - |
| kde_engine.lef (abstract) | - |
| kde_engine.ss.lib, kde_engine.ff.lib | SS, FF, functional |
| kde_engine.shift_ss.lib, kde_engine.shift_ff.lib | SS, FF, scan shift |
| kde_engine.ss.spef, kde_engine.ff.spef | SS, FF |
| kde_engine.func.sdc, kde_engine.shift.sdc | one per mode, written by the timer |

The stage-balance table (`runs/stage_balance.txt`, `make stage-balance-table`) and the clone list
(`runs/clone_list.rst`) go with the views of release 1.0. The kde_engine integration notes give the
pin map, clocks, resets, scan, spare cells, power and the limits of the models.
