# Kampar-KDE: kde_engine

kde_engine is the kernel-density outlier engine of a wafer-inspection image processor, hardened as
one flat macro on ASAP7 at 1.0 GHz. It bins every pixel of a frame into a 3-D grid of normalized
detector differences per care-area segment, smooths the frame's histogram with a 1-2-1 kernel,
turns it into 8-bit log codes, and flags the pixels of the same frame whose smoothed density falls
below a per-segment percentile. It takes two pixels a cycle on each of its two streams (accumulate
and lookup), flags each looked-up pixel five cycles after its input register, and is configured
over AHB-Lite. The block holds about 50,000 cells, eight count-bank SRAMs and two lookup-copy SRAMs;
release 2.2 builds them from 24 smaller macros of the kit's fakeram7 family. The RTL is frozen at
SMOOTH_WIDTH 8 (width 16 is not built), a lookup latency of 5 and an outline of 170.262 x 204.314 um
(kde_engine specification, section RTL freeze); release 2.1 has an outline of its own,
156.762 x 188.114 um.

<img src="runs/release_2_2_layout.png" width="320" alt="Routed layout of release 2.2, spare cells in red">

The project delivers three releases, all built from synthesis of the same RTL:

| release | what it is |
|---|---|
| 2.0 | the 1.1 GHz speed grade (clk_core at 0.909 ns) in release 1.5's outline, pins and ten SRAM macros, with 54 spare groups |
| 2.1 | the compact derivative: 1.0 GHz on a die of 156.762 x 188.114 um, with release 1.5's pin order |
| 2.2 | the memory derivative: 1.0 GHz on 24 fakeram7 macros in release 1.5's outline, pins and supply stripes (picture above) |

Their RTL is release 1.5's with the enable rule: while CTRL.enable is 0 the engine still takes pairs
and holds the next one that starts a frame, so that the frame buffer can end and replay the frames
that the engine closed (kde_engine interface, section Frames). Their crossing exceptions start at
the registers of one clock, so the shift mode checks scan_en and rst_core_n at the fabric flops.
Releases 1.0 to 1.7 are withdrawn for those two faults; they are built and signed off at commit
bc6a0d5, and `doc/releases.rst` gives their history.

The folder `doc/` holds the kde_engine specification, the kde_engine interface (ports, registers and
frame protocol), the design review, the integration notes for the chip team and the releases. The
runs that decided something are recorded in `runs/` (releases 2.0 to 2.2: `runs/reconfig.rst`).

## Targets and results

The figures come from the release layouts, built from synthesis in the working build and judged by
the whole sign-off run of each configuration with `--record` (`signoff/kde_engine_align.toml` for
release 2.0, `signoff/kde_engine_compact.toml` for 2.1, `signoff/kde_engine_memories.toml` for 2.2)
and by the own checks (`make grade-own-checks`, `make compact-own-checks`, `make
memories-own-checks`), at commit 4c39751. A clean clone of that commit, with an empty build folder
and an empty HOME, ran `make signoff SIGNOFF_OPTIONS=--release` from 05:42 to 07:26: it rebuilt the
three layouts to the recorded checksums and gave SIGNOFF PASS at the release bars for each (30
passed, record 22 of 22), and every own check passed (`runs/reconfig.rst`).

| target | limit | release 2.0 | release 2.1 | release 2.2 | check |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | sign-off command |
| clock | 1.0 GHz at SS (release 2.0: 1.1 GHz, 0.909 ns) | setup +30.9 ps (SS), +141.9 (TT), +194.6 (FF) at 0.909 ns | +27.9 ps (SS), +199.7 (TT), +260.3 (FF) | +29.2 ps (SS), +182.0 (TT), +245.4 (FF) | slack |
| hold | at least 0 | +24.3 ps (SS), +13.8 (TT), +7.5 (FF) in both modes | +23.1 ps (SS), +15.4 (TT), +8.7 (FF) in both modes | +19.5 ps (SS), +12.6 (TT), +8.2 (FF) in both modes | slack |
| shift mode | 100 MHz, with the hold of scan_en and rst_core_n at the fabric flops checked | setup +6,012.1 ps (SS) | +5,846.2 ps (SS) | +6,035.7 ps (SS) | slack |
| frame rate | frame_cycles - 16384 - 4096/W <= 200 | 16,949 - 16,384 - 512 = 53 (bench at 0.909 ns) | 53 (bench at 1.0 ns) | 53 (bench at 1.0 ns) | bench workload |
| lookup latency | exactly 5 | 5 on every beat | 5 on every beat | 5 on every beat | bench workload |
| cells | about 50,000 | 53,428 synthesized, 59,775 placed, of which 864 spares | 51,945 synthesized, 58,433 placed, of which 864 spares | 53,172 synthesized, 59,914 placed, of which 864 spares | size, goals |
| outline | height 1.2 x width; 53 % at the start (2.1 and 2.2: their own, 63 % and 53.7 %) | 170.262 x 204.314 um, 53.97 % at the start, 60.17 % final | 156.762 x 188.114 um, 63.71 % at the start, 71.19 % final | 170.262 x 204.314 um, 54.34 % at the start, 60.55 % final | make check-outline |
| die area | 34,786 to 34,788 um2 (2.0, 2.2); 29,488 to 29,490.5 um2 (2.1) | 34,787 um2, release 1.5's pins | 29,489 um2, release 1.5's pin order | 34,787 um2, release 1.5's pins and M9 stripes | goals, frozen |
| routing layers | M1 to M7, M8/M9 power only | signals on M2 to M7, 0 router violations | same | same | routing |
| insertion delay | <= 350 ps at SS | 329.3 ps at SS (204.8 at FF) | 295.7 ps at SS (175.6 at FF) | 336.6 ps at SS (202.5 at FF) | make insertion-delay |
| clock-path slew | 80 ps clk_core, 160 ps clk_fab | 64.9 / 33.9 ps at SS | 73.0 / 34.9 ps at SS | 63.0 / 34.7 ps at SS | make clock-slew |
| SLVT share | <= 35 % of cells | 10.8 % | 7.6 % | 10.7 % | make check-slvt |
| static IR drop | <= 3 % per rail, 3 mW per SRAM | 2.33 % (16.3 mV) | 2.17 % (15.2 mV) | 2.05 % (14.4 mV) with 3 mW on each of the 24 macros | ir |
| stage balance | within 150 ps of the slowest | spread 39.8 ps | spread 44.1 ps | spread 20.6 ps | make stage-balance |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass | drc, lvs |
| coverage | 90 % of lines and branches | 99.6 % lines, 99.5 % branches | 99.6 % lines, 99.5 % branches | 99.6 % lines, 99.5 % branches | coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the SRAM gate enable stuck at 1 survives) | 29 of 30, 20 of 20 (the SRAM gate enable stuck at 1 survives) | 30 of 30, 20 of 20 | mutants |
| scan | 8 chains, no chain ending on a synchronizer | 14,010 flops, shift simulation passes | 14,010 flops (108 spares), shift simulation passes | 14,018 flops (108 spares), shift simulation passes | make scan-shift |
| power, steady state | goals: 68.849 mW (2.0), 64.7 (2.1), 109.5 (2.2), on release 1.2's or 1.3's window | 68.43 mW (estimate) | 63.83 mW (estimate) | 108.81 mW (estimate) | power, goals |
| hold buffers | at most 2,000 | 1,183 | 1,292 | 1,435 | make hold-buffer-limit |
| SRAM clock lead | at least 35 ps over the registers that drive the SRAM's inputs, at SS | 40.0 to 76.7 ps | 43.9 to 75.8 ps; 43.8 to 74.8 ps after the tree stage | 35.2 to 95.9 ps; 35.5 to 90.6 ps after the tree stage | make sram-lead-floor |
| reset lengths | 10 clk_core and 3 clk_fab cycles at 0.909 ns, 9 and 3 at 1.0 ns | pass at 0.909 ns | pass at 1.0 ns | pass at 1.0 ns | make fast-reset-length, compact-reset-length, memories-reset-length |
| SRAM gating | every SRAM clocked only with ce_in high | passes on the RTL at the workload | passes | passes, one macro a count-bank access, one quarter a lookup read | make compact-sram-gating, memories-sram-gating |
| spare cells | every functional cell within 20 um of a spare of each kind | 54 groups; within 18.6 um | 54 groups; within 16.6 um | 54 groups; within 18.32 um | make spare-check |
| enable rule | STATUS.idle after CTRL.enable is cleared, frame count aligned | five held cases pass; idle 604 to 659 cycles after the disable (bounds 787 to 849) | same RTL | same RTL | bench enable run, make reconfig-test-fails |

The SRAM views are the kit's fakeram models, with a typical-only Liberty and no GDS, so every figure
that rests on the SRAMs (their timing, power and the IR drop they add) is an estimate. The SRAM power
includes the 3 mW that the specification adds for each SRAM. The figures of the withdrawn releases
1.0 to 1.7 are in `doc/releases.rst`.

## Known limitations

Releases 2.0, 2.1 and 2.2 are signed off, and no item is pending. Each item below is given in full in
`doc/releases.rst`.

- A core reset alone (review row T1), a lost acc_first, and acc_first on two pairs in a row (AL4) or
  with acc_last on one pair inside an open frame leave the engine and the frame buffer a frame apart.
  A replay that loses lkp_last stops the engine with the replay open. Recovery is a core reset with
  the frame-buffer flush, which an aligner that stops inside a frame after enable is cleared also
  needs (T4).
- acc_ready rises at the end of the reset sweep with CTRL.enable at 0, about 261 clk_core cycles
  after rst_core_n rises, so the frame-buffer flush that goes with a core reset must be done by then
  (R20-2). While CTRL.enable is 0, a held pair that carries acc_last leaves D = 1 until enable is set.
- FRAMES cannot see a frame buffer that moves on after a dropped replay (F4), and only the
  reference model reaches a wrap of FRAMES (F9).
- An SRAM gate's enable stuck at 1 survives the sign-off mutant draw of release 2.1, and the SRAM
  gating check catches it in its place.
- The reset-length bench passes with a core reset of 4 cycles as well as 9 or 10, so it shows the
  minimum lengths sufficient but not necessary; its failure test fails on the short fabric reset.
- From release 1.4 the spare gates are enabled and the spare flops clocked (about 0.25 mW), and no
  ECO has yet moved a gate's enable (R14-4).
- Every layout stamp hashes `tools/tools.mk`, so a tool option reruns every release's layout (R14-13).
- Release 2.1 keeps small margins on clk_core's clock-path slew (73.0 ps against 80) and
  on power (63.83 mW against 64.7, an estimate). The gap between the two macros of a pair
  is held by the column placement and the floorplan check, since the fakeram views have no GDS for
  DRC (RV16-5).
- Release 2.2 draws about 109 mW against release 2.0's 68 mW, so it is a drop-in for release 1.5's
  abstract, not for its power: its drop leaves the rest of the 3 % to the chip's grid, which must be
  checked for it (RV17-4). Its column of set 1 and lane 0's copy holds no cells, and its smallest
  SRAM clock lead is 35.2 ps against the floor of 35.
- The narrower crossing exceptions let synthesis work on the real critical path: releases 2.0 to 2.2
  have about 2,500 more synthesized cells than releases 1.5 to 1.7.
- The check rules of every release pass the simulator's own options (`--timescale`, `--top`) outside
  `tools/` (R17-15), and the own clock-path slew check reads SS and FF only (R17-17).
- The hand-off timing models leave out the bounds and false hold paths between the two clocks.
- The lookup stream's pins are on the west edge, where the aligner abuts.

## Building and testing

CI runs `make ci` through `.ci/run` and took 1,187 s on a fresh clone at commit 6a6cab1, beside a
whole sign-off run (1,003 s at 20527fc). Its
function groups are the sign-off command's lock, design, bench, mutant and coverage checks, and it
runs:

- the reference model's tests along the patch chain: release 1.0's, the ECO patches', release 1.5's
  and the enable rule's (`make model-test`, `make eco-model-test`, `make align-model-test`,
  `make reconfig-model-test`)
- the enable run of the patched testbench on release 1.5's frame sequencer, which must fail
  (`make reconfig-test-fails`)
- release 2.1's flow through placement, the equivalence of its placed netlist, the early sign-off
  check and the floorplan, scan and spare checks (`make compact-ci`)
- release 2.2's function groups, wrapper test, SRAM gating and reset-length checks on its RTL, and
  its flow through placement with the equivalence of its placed netlist, the early sign-off check
  and the floorplan, scan and spare checks (`make memories-ci`)

`make signoff` builds releases 2.0, 2.1 and 2.2 from a clean checkout to GDS, with release 1.2's
floorplan as the reference of their frozen ports and pins, and checks their final netlists and DEFs
against the recorded checksums (`runs/release_checksums.sha256`). It runs the sign-off command and
the project's own checks on each (`make grade-own-checks`, `make compact-own-checks`, `make
memories-own-checks`), and fails if any step fails. `make bench` runs the locked testbench alone.
The make targets of each release, with their sign-off configurations and failure tests, are listed
in `doc/releases.rst`. `build/` is a link to a folder outside the checkout.

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off), the
synthesis, place-and-route, four-state simulation and equivalence tools listed with their versions in
`tools/README.rst` (everything that names them is in `tools/`), Verilator 5, OpenROAD (pictures),
KLayout (GDS merge), Python 3.11 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make handoff` builds the views of release 2.2, and `make handoff RELEASE=2.1` or `RELEASE=2.0`
those of the release named, in the folder that `doc/releases.rst` gives. It reads every view back and
writes `manifest.txt`, and `make handoff-fails` (with the same choice of release) shows that check
failing on a damaged copy.

| view | corner, mode |
|---|---|
| kde_engine.gds, kde_engine.v (netlist) | - |
| kde_engine.lef (abstract) | - |
| kde_engine.ss.lib, kde_engine.ff.lib | SS, FF, functional |
| kde_engine.shift_ss.lib, kde_engine.shift_ff.lib | SS, FF, scan shift |
| kde_engine.ss.spef, kde_engine.ff.spef | SS, FF |
| kde_engine.func.sdc, kde_engine.shift.sdc | one per mode, written by the timer |

The kde_engine integration notes give the pin map, clocks, resets, scan, spare cells, power and the
limits of the models.
