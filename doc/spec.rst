kde_engine specification
========================

kde_engine is the kernel-density outlier engine of the wafer-inspection image processor. It bins every
pixel of a frame into a 3-D grid of normalized detector differences per care-area segment, smooths the
frame's histogram, and flags the pixels of the same frame whose smoothed density falls below a
per-segment percentile. The chip carries eight copies, each between the die-to-die aligner (west) and
the defect-merge block (east). We harden it as one flat macro on ASAP7 at 1.0 GHz, and release 1.3
is a 1.1 GHz speed grade of the same engine with the same ports, pins and outline. The delivered
releases are 2.0 (the 1.1 GHz speed grade in release 1.5's outline), 2.1 (the compact derivative)
and 2.2 (the memory derivative), all three from release 1.5's sources with the enable rule of
section Frame sequencing.

The ports, the register map and the frame protocol are specified in the interface specification
(kde_engine interface). This document gives the function, the micro-architecture, the clocking and the
floorplan. Release 1.1 adds the read-only register FRAMES at 0x018, which counts closed frames and
accepted replays that ended (kde_engine interface, section Alignment with the frame buffer). Its two
counters sit in kde_frames inside the register unit. A read of FRAMES is ORed into the slave's read
data and masks its read error, both ahead of the response registers.

Data flow
---------

Both streams carry two pixels a cycle. A pixel has test and reference samples of three detectors
(12 bits each, unsigned) and a 3-bit segment. Detectors 0, 1 and 2 give the grid axes x, y and z.

* The accumulate stream carries frame k. Its pixels are normalized, quantized to a bin and counted in
  count set k mod 2.
* When frame k is closed, the smoothing engine reads and clears its set, smooths it, writes the log
  codes to both lookup copies and feeds the percentile unit, which computes one threshold per segment.
* The lookup stream replays frame k from the frame buffer. Its pixels are normalized and quantized in
  the same way, their codes are read from the lookup copies, and each pixel is flagged against its
  segment's threshold.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - instances
   * - normalizer
     - kde_norm
     - 12 (2 streams x 2 pixels x 3 detectors)
   * - quantizer
     - kde_quant
     - 4 (2 streams x 2 pixels)
   * - accumulator with four update units
     - kde_accum, kde_accum_unit
     - 1, 4
   * - count banks (fakeram_256x64)
     - kde_count_bank
     - 8
   * - smoothing engine
     - kde_smooth
     - 1
   * - percentile unit
     - kde_pctl
     - 1
   * - lookup and flag
     - kde_lookup
     - 1
   * - lookup copies (fakeram_256x128)
     - kde_lookup_bank
     - 2
   * - frame sequencer
     - kde_frame_ctrl
     - 1
   * - registers, with the FRAMES counters from release 1.1
     - kde_regs, kde_frames
     - 1, 1
   * - AHB-Lite slave and clock-domain handshake
     - kde_ahb, kde_handshake
     - 1, 1
   * - clock gate, synchronizer, reset synchronizer
     - kde_icg, kde_sync, kde_reset_sync
     - wrappers

Function
--------

All arithmetic below is exact. The Python reference model (model/kde_model.py) implements it bit for
bit, and the testbench's expected results come from it.

Normalizer
~~~~~~~~~~

For detector d the difference ``diff = test - ref`` is a 13-bit signed value. It is multiplied by
``gain[d]``, an unsigned 12-bit Q2.10 value (0x400 is 1.0). The product is rounded half up and
saturated::

    v = clamp((diff * gain[d] + 512) >> 10, -512, 511)

where ``>>`` is an arithmetic shift, so the rounding is toward plus infinity at exactly one half.

Quantizer
~~~~~~~~~

Each segment has seven signed 10-bit breakpoints per axis. The index on axis a is the number of the
segment's breakpoints on that axis that are less than or equal to the value, so it lies in 0 to 7 and
no order of the breakpoints is assumed. The bin is::

    bin = {seg[2:0], z[2:0], y[2:0], x[2:0]}      (4,096 bins per frame, 512 per segment)

Count banks
~~~~~~~~~~~

Counts are 16 bits. Bin b is held in bank ``{y[0], x[2]}``, word ``{seg, z, y[2:1]}`` and count lane
``x[1:0]`` (bits ``16*lane +: 16`` of the 64-bit word). A frame uses one count set of four banks, and
the set is the frame's parity. A frame holds at most 16,384 pairs, so no count exceeds 32,768 and
nothing saturates.

Smoothing
~~~~~~~~~

The smoothed value of a bin is the separable 1-2-1 kernel on x, y and z within the bin's segment::

    S(z, y, x) = sum over dz, dy, dx in {-1, 0, 1} of w(dz) w(dy) w(dx) C(z+dz, y+dy, x+dx)
    w(0) = 2, w(-1) = w(1) = 1, C = 0 outside the 8 x 8 x 8 grid of the segment

The kernel's weights add up to 64, so S is at most 64 x 32,768 = 2^21 and fits 22 bits.

Log code
~~~~~~~~

The code of S is 8 bits. It is 0 for S = 0. Otherwise, with ``e = floor(log2 S)``, it is
``{e + 1 (5 bits), m (3 bits)}``, where m is bits e-1 to e-3 of S. When e < 3, the places below bit 0
are filled with zeros (S = 3 gives m = 100b). Since e + 1 is at most 22, the level ``code[7:2]`` lies
in 0 to 45.

Percentile and threshold
~~~~~~~~~~~~~~~~~~~~~~~~

For each segment s the percentile unit builds a histogram of the level, weighted by the raw count of
each bin: ``hist[L]`` is the sum of C over the segment's bins whose level is L, and ``cum(L)`` is
``hist[0] + ... + hist[L]``. ``N_s = cum(45)`` is the number of the segment's pixels in the frame. With
``F_s`` the segment's 16-bit fraction register, the threshold is the lowest level L with::

    cum(L) * 65536 > F_s * N_s

The threshold is 0 when N_s is 0, so nothing in an empty segment is flagged. Both sides fit 31 bits.

A segment holds at most 32,768 pixels and the largest kernel weight is 8, so S is at most 2^18 and
the level of any bin is at most 38. A bin with a count C of 1 or more has S of at least 8C, so its level
is at least 8. Only levels 8 to 38 can therefore carry weight in the histogram, and the percentile unit
keeps just those, which gives the same threshold as the rule above for every frame that the engine
can accumulate. When N_s is not 0 the threshold lies in 8 to 38.

Lookup and flag
~~~~~~~~~~~~~~~

The lookup word at address ``{seg, z, y[2:1]}`` holds 16 codes, one byte each, at byte index
``{y[0], x}``. A pixel is flagged when the level of its bin's code is below its segment's threshold.
The flag leaves with the code, the segment and the pair's tag.

Micro-architecture
------------------

Lookup pipeline
~~~~~~~~~~~~~~~

The latency from the lookup input register to the flag register is fixed at L = 5 cycles for every
pixel. The limit of the specification is 11. The split is chosen so that the three balanced stages each
carry about 360 to 500 ps at SS before placement.

.. list-table::
   :header-rows: 1

   * - register
     - cycle
     - logic before it
   * - R0 input
     - 0
     - port
   * - R1
     - 1
     - test minus ref, radix-4 Booth partial products, compression to two rows
   * - R2
     - 2
     - carry-propagate add with the rounding constant 2^9, saturation to 10 bits
   * - R3 address
     - 3
     - the segment's 21 breakpoints selected by the registered segment, 7 compares per axis, word
       address and byte select
   * - lookup copy
     - 4
     - wire to the copy, which samples the address (218 ps clock to data at SS)
   * - R4 flag
     - 5
     - 16-way byte select, level compare with the segment's threshold; the ``flg_`` ports come straight
       from these flops

R0 to R1, R1 to R2 and R2 to R3 are the balanced stages. R3 to the copy and the copy to R4 are the
SRAM access and are excluded from the stage balance, as are port paths. The accumulate lanes use the
same three stages and end in the update units.

Update units
~~~~~~~~~~~~

Each bank has an update unit with an increment queue, a write-back buffer of N = 8 words, forwarding
around the SRAM read, and an in-order port queue. Every bank is a single-port SRAM, so an update of a
word that is not buffered costs a read and a later write-back.

* The increment queue holds every increment that can be in flight behind the acc_ready flop. acc_ready
  is high only while every increment queue and port queue has room for six more pairs.
* An increment that hits a buffered word adds to it without an SRAM access. Two increments to one bin
  in a cycle add 2.
* A miss takes a victim only among entries that hold their data and were not hit in that cycle. If none
  qualifies, the increment waits in its queue. The victim's data moves to the port queue as a
  write-back, and the new word is read.
* Increments that meet an entry whose read is outstanding are held in the entry and added when the data
  returns, one cycle after the read. This is the forwarding around the 218 ps access.
* Port operations of one bank stay in order, so a re-read always follows the write-back of the same
  word.
* After the closing pair of a frame, each unit writes back its buffer. The set is closed when all four
  units are empty.

N is sized from the sustained workload of the testbench. Each pixel takes one of the eight segments at
random. One pixel in 128 lies off the cluster, and each of its three differences is uniform over the
signed 10-bit range. For every other pixel, the difference on each axis is the middle of the segment's
bin 3 or 4 on that axis plus the sum of four integers drawn uniformly from -0.65 to +0.65 bin widths.
That bell has a standard deviation of 0.75 to 0.77 bin widths and reaches 2.6 bin widths either side
of the middle. The bins are 40 to 80 units of the normalized difference wide. A queue model gave an
accumulate time of 17,038 cycles a frame at N = 4 and 16,676 at N = 8, and the workload run measures
524 stall cycles in its four frames at N = 8, about 16,515 cycles a frame. Uniformly random bins miss
on almost every pixel and load each bank port at about 0.98 operations a cycle. That is the
bank-conflict case, which the frame-rate target excludes, and the bench reports its rate and stall
cycles without a bound.

Smoothing engine and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SMOOTH_WIDTH (W) is the number of bins smoothed a cycle. The engine walks the closed set segment by
segment, plane z by plane and row y by row, reading W bins a cycle, and writes zero to each word in the
cycle after reading it, while the other banks are read. The x filter works within the line, the y
filter uses a two-line buffer and the z filter a two-plane buffer. A 128-bit lookup word holds two lines
and is written to both copies at the count word's address. The raw count of each bin travels with its
level to the percentile unit, which keeps one histogram per segment being streamed and scans the
previous segment's histogram for its threshold at max(1, W/8) levels a cycle.

Turnaround is counted from the later of "set closed" and "copies free" to the rise of lkp_open. With
both streams offered continuously and no bank conflicts, the frame period is 16,384 cycles of replay
plus the turnaround, and the goal of the specification is::

    frame_cycles - 16384 - 4096 / W <= 200

.. list-table:: Turnaround budget by width (plan figures, in cycles)
   :header-rows: 1

   * - W
     - reads
     - filter latency
     - last scan
     - interlock
     - turnaround
     - allowed
     - frame period
   * - 4
     - 1,024
     - about 25
     - 46
     - about 10
     - about 1,105
     - 1,224
     - about 17,490
   * - 8
     - 512
     - about 13
     - 46
     - about 10
     - about 581
     - 712
     - about 16,965
   * - 16
     - 256
     - about 8
     - 23
     - about 10
     - about 297
     - 456
     - about 16,681

The measured figures are in the README's results table. Width 16 is not built: the smoothing engine
and the percentile unit refuse it at elaboration, because a segment then streams in 32 cycles while
its threshold scan takes up to 42, and the zero writes would become a sweep that outlasts the
turnaround. The growth of those two units from width 4 to width 8 suggests about 60,000 cells at
width 16, an estimate that puts it furthest from the planned count.

Frame sequencing
~~~~~~~~~~~~~~~~

The frame sequencer keeps the parity of the accumulate frames, the state of each count set (free,
filling, draining, closed, smoothing), the "copies free" state and the number of frames that have
opened but not finished their replay. A new accumulate frame may open only while at most one earlier
frame is pending. The frame buffer holds two frames, so this keeps accumulation from running two
frames ahead of the replay (see the design review). The rules seen at the ports are in the interface
specification.

From release 1.5 the sequencer ends a frame where the frame buffer ends it. A transferred pair with
acc_first while a frame is open closes that frame as its last pair, exactly as an acc_last on it
would, and sets one state bit, first pending. While the bit is set the next transferred pair opens
the next frame as if it carried acc_first, under the usual conditions for opening, and acc_ready is
low until they hold. The bit is cleared when a frame opens and by the core reset, and CTRL.enable
does not clear it. No frame is open while it is set, so the bit is ORed into acc_first wherever the
sequencer reads the port bit (start = acc_first OR first pending), and the frame ends at
end = acc_last OR (acc_open AND start). The pair with acc_first is
counted in the closing frame's histogram and SEG_PIXELS and looked up in the next frame's replay.
Release 1.5 builds this in metal from release 1.4's spare cells (section Spare cells).

From release 2.0 the sequencer takes pairs while CTRL.enable is 0 and no frame is open, and holds the
next pair that starts a frame. The ready register and four added registers carry the rule:

* acc_ready is decided one cycle ahead, as before, and high also while CTRL.enable is 0, unless a pair
  is held or will be held after this cycle.
* An open-allowed register, loaded with the frame-may-open term at the same edge, qualifies each
  taken pair. A pair that starts a frame while it is low sets the held bit, and its acc_last goes to
  a register beside it. The input registers load only on a transfer, so the pair itself waits there.
  That transfer clears first pending.
* A release register gives the held pair a slot in the cycle after a new frame may open again. The
  slot takes the place of a transfer, with start forced and the kept acc_last, so the frame opens
  under the configuration of that cycle.

While CTRL.enable stays 1 every cycle of acc_ready is as in release 1.5.

Sizes
-----

* Count banks: 8 x 256 words x 64 bits hold two sets of 4,096 16-bit counts.
* Lookup copies: 2 x 256 words x 128 bits hold 4,096 8-bit codes each, one copy per lookup lane.
* Breakpoints: 8 segments x 3 axes x 7 x 10 bits = 1,680 configuration bits, selected by segment in
  each of the four lanes.
* Macro area: 8 x (16.72 x 42.0) + 2 x (16.72 x 84.0) = 8,427 um2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - clk_core
     - 1.0 ns (0.909 ns in release 1.3)
     - everything but the AHB slave and the fabric half of the handshake
   * - clk_fab
     - 2.5 ns, asynchronous to clk_core
     - AHB slave, fabric half of the handshake

* rst_core_n is asynchronous. It passes a reset synchronizer of two DFFASRHQNx1 cells (asynchronous
  assert, synchronous release, not scanned) and then two more clk_core flops without reset. Their output
  is the only reset of the core logic, so every synchronous reset, clock-gate enable and port gate
  changes on a clock edge. In scan mode the reset port is selected over the synchronizer.
* rst_fab_n is the AHB bus reset, released in step with clk_fab by the system. The fabric domain uses
  it as a synchronous reset timed like an AHB input.
* Every other flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
  reset. A clock gate whose group holds reset flops is enabled during reset.
* The minimum length of each reset is given in the interface specification.

Every register group with an enable is clock gated. Configuration groups, the update buffers, the
smoothing engine and the histogram use instantiated gates (ICGx1_ASAP7_75t_L behind kde_icg, with SE
tied to scan_en). The lane stages are written with load enables, and synthesis infers their gates.

From release 1.2 the clock pin of each SRAM is gated as well. Each count bank and lookup copy drives
its macro's clock through a gate of its own (kde_sram_icg), enabled by the term that drives the
macro's ce_in and opened by scan_en. The macro's clock then runs only in the cycles in which it is
read or written, and every access falls in the same cycle as before. The gate drives the macro's
25 fF clock pin, so it is the kit's large gate cell (ICGx8DC_ASAP7_75t_L), the one place where a
gate larger than ICGx1 is used. The reason is the power report of release 1.1 (run record of the
power recovery): the fakeram views charge 2.69 mW a macro for the clock whatever ce_in does, and
the banks of the closed set are idle in about 99 % of the cycles of a frame.

Clock tree
~~~~~~~~~~

The insertion delay from the clk_core pin to every flop and SRAM clock pin must be 350 ps or less at
SS. An estimate from the south-edge pin to the far north corners is about 343 ps with LVT cells, so the
tree uses LVT buffers and clock gates, a trunk on M6/M7 under a double-width rule to the die centre,
and clock gates as the leaf drivers of their groups. The SRAM clock pins hang one level above the flops
(about 40 ps early), which gives the 50 ps of hold that the SRAM inputs need at every corner as setup
margin and lengthens the SRAM read paths by 40 ps.

In release 1.2 the SRAM gate takes the place of the buffer at the macro's pin. Its clock comes from
the lowest tree net above the macro's nearest leaf that puts the macro's clock at least 40 ps ahead of
that leaf's flops at SS, timed with the gate in place, and the gate stands at that net's sink nearest
the macro. Where that sink is more than 30 um from the pin, a clock buffer at the pin drives it from
the gate, which keeps the pin's slew within the limit. The gate's enable must settle before the
gate's own early clock edge, which is about the gate's delay and the 40 ps lead ahead of a flop's.

Both modes limit the slew on clock paths with set_max_transition -clock_path. The kit characterizes
the clock pins of its flops and clock gates for input transitions of 5, 10, 20, 40, 80, 160 and
320 ps, and the SRAM clock pins for 9 to 227 ps. We take the largest of those table points that is at
most a tenth of the functional period, so that the edge stays short against the clock's high and low
phases and every clock pin is timed inside its tables, not beyond the last point.

.. list-table::
   :header-rows: 1

   * - clock
     - tenth of the period
     - limit
   * - clk_core
     - 100 ps
     - 80 ps
   * - clk_fab
     - 250 ps
     - 160 ps

The shift mode keeps these limits, since it runs on the same tree. The tree builder aims at the
limit, and a check on the final layout reads the slew at every pin of both trees (buffers, clock
gates and the clock pins of flops and SRAMs) at SS and FF in both modes. At release 1.3's period a
tenth is 90.9 ps, and 80 ps stays the largest table point below it.

Release 1.3 builds the tree as release 1.2 does, with the SRAM gates at least 40 ps ahead of their
nearest leaf, but balances the leaves to 20 ps rather than 40 ps. At 0.909 ns setup repair leaves
faster cells on short paths, and with 40 ps of leaf skew the layout needed 2,123 hold buffers
(release 1.3's run record).

Release 1.4 keeps release 1.3's tree with three changes. Each SRAM gate's clock pin is fed through a
BUFx4f of its own beside the gate, so that the tree net above carries one small input and the gate's
pin sees the slew of a short wire. Release 1.3 met the slew limit at those pins by its tree shape
alone (run 1 missed it with 84.4 ps). The leaves are balanced to 30 ps rather than 20 ps, because at
20 ps the builder's own reserve for legalizing and routing took up the whole limit, and on release
1.4's placements it built the tree a level deeper and 40 to 60 ps later. The spare gates are sinks
of the tree, and a copy that the builder makes of a spare gate is folded back into its group's gate.

Test
~~~~

Scan uses mux-D SDFH flops, which have only an inverting output, so a chain inverts at each flop.
There are eight chains, seven on clk_core and one on clk_fab, with no lockup latches and no chain
ending on a synchronizer's first stage. Each core chain covers a column of the core, and each chain's
scan_in and scan_out sit side by side on the south edge below its column. The chains are first
stitched by place after placement, and wired again once the clock tree stands, so that a scan link
joins flops under one leaf buffer wherever the equal chain lengths allow. In the shift mode both clocks run at 10 ns, scan_en is free and
timed, and scan_mode is 1.

Floorplan and power
-------------------

The outline is a rectangle with a height of 1.2 times its width. It is set from the first full
netlist at 53 % utilization (cells, taps and macros over the core) and fixed at RTL freeze.

* West band: port registers at the edge, the accumulate lanes in the north half, the lookup lanes in
  the south half, and the configuration registers with their segment multiplexers between them. R3 of
  the lookup lanes stays in this band, so the long wire to the copies falls in the excluded SRAM stage
  and adds hold margin at the SRAM pins.
* Count banks: two columns of four 16.7 x 42 um macros, set 0 facing east and set 1 facing west, with
  the update units and the smoothing engine in the channel between them.
* Lookup copies: a column of two 16.7 x 84 um macros facing west, with the byte select at their pins
  and the flag registers in a strip at the east edge.
* South band: AHB slave, handshake and registers, with the clock, reset, AHB and scan pins.
* Macros keep M4 horizontal, so they are placed R0, MX, MY or R180, never rotated by 90 degrees.
  The fakeram pins are all on one long side, and that side faces the logic that uses it.
* Pins: west and east on M4/M6, south on M5/M7. Signals route on M1 to M7.
* Power: M1/M2 rails, M5/M6/M7 straps, and M8/M9 straps that carry power only, with the block's
  supply pins on M9. The macros' M4 power pins are tied in by M5 straps over each macro. Static IR drop
  is at most 3 % per rail, with 3 mW added for each SRAM.

Spare cells
-----------

Release 1.4 carries spare cells, so that a logic fix found after tape-out can be made in metal alone.
The spares are the block's ECO reserve. They take no part in the function until an ECO uses them, so
the documents count them apart from the functional cells. The mix follows the fixes that this engine
is likely to need: a few gates and a mux term in a lane, a register or counter bit in the control
logic, and buffers for hold.

Each group holds 16 cells (2.13 um2):

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - count
   * - logic
     - INVx1, BUFx2, NAND2x1, NOR2x1
     - two each
   * - logic
     - AOI22x1, OAI22x1, XOR2x1
     - one each
   * - ties
     - TIELOx1, TIEHIx1
     - one each
   * - clock gate
     - ICGx1, the kind that synthesis uses
     - one
   * - scan flops
     - SDFHx1, the design's own scan flop
     - two

All are LVT cells at x1 or larger, so the flow's dont-use list stays as it is. The logic cells and
ties are dont_touch, so that no repair sizes, moves or removes them. The clock gate and the flops
stay free, because the tree builder must move their clock pins. The scan chain and the gate's clock
keep them from any removal of unloaded logic.

The groups stand in columns by logic region, found from the placed macros and their halos: two
columns in the west band, two in the update channel, one in the lookup channel and one in the east
strip. A region's columns divide its span taken halfway into each neighbouring macro column, whose
gaps they must reach, and stay half a group's width inside the region. The rows stand at the heights of the gaps
below, between and above the stacked count banks and halfway between them, nine rows 23.75 um
apart. That gives 54 groups (864 cells, 115 um2). No group falls in a macro halo or in the gaps
between stacked macros, but the cells in those gaps and in the strips under and over the macro
columns are reached from the side. The plan had five columns of eight rows (40 groups), which left
cells in those gaps up to 25 um from a spare (release 1.4's run record). The groups are created after
global placement, each in two rows around its place with the kinds of one cell in the middle, and
legalized with the design by detailed placement. Fill goes in around them.

The two groups nearest the clk_fab pin, at the south edge beside the AHB slave and the fabric side
of the synchronizers, are clocked by clk_fab and sit in chain 7. The other 52 are on
clk_core, and their flops are stitched into the core chains by place, like the design's own flops.

Every spare pin is connected as follows.

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - connection
   * - logic cells
     - every input
     - the group's tie-low net
   * - logic cells
     - output
     - open
   * - tie-low
     - L
     - the group's tie-low net, which holds only pins of its own group
   * - tie-high
     - H
     - the gate's ENA alone
   * - clock gate
     - ENA
     - the group's tie-high
   * - clock gate
     - SE
     - scan_en
   * - clock gate
     - CLK
     - the clock tree of the group's clock
   * - clock gate
     - GCLK
     - the group's clock net, with the group's two flops alone
   * - scan flops
     - D
     - the group's tie-low net
   * - scan flops
     - SE
     - scan_en
   * - scan flops
     - CLK
     - the group's clock net
   * - scan flops
     - SI, QN
     - the scan chain: QN feeds only the next scan input

The gate is enabled from the group's tie-high, so the spare flops are clocked every cycle and load
the tie-low, and they shift with their chain in the shift mode. The plan held the enable low, so
that unused flops draw no clock power. The flops then receive no clock in the functional mode, and
the sign-off timing found every scan input that follows a spare flop unconstrained in both modes
(44 endpoints, release 1.4's run record), so the enable stands high and the flops' clock pins cost
their share of the power. An ECO uses a flop by moving its D from the tie-low to a logic term, and
a gated register by moving the gate's enable from the tie-high to its enable term.

The plan's estimates for 40 groups, which release 1.4's run record sets beside the measured figures:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - spare cells and area
     - 640 cells (1.1 % of the cells), 85 um2
   * - utilization
     - about 0.3 points above release 1.3's
   * - hold buffers added
     - about 25, at 0.3 for each of about 80 new scan links between clock nets
   * - power of the spares with their clock nets
     - 0.1 to 0.15 mW, most of it the gates' clock pins (about 2.3 uW for each ICGx1 at 1.1 GHz)
   * - largest distance from a functional cell to a spare of each kind
     - about 18.5 um (bound 20 um)

Release 1.5 is the first ECO on the spares. It uses 11 logic cells and one flop from three groups for
the frame-alignment change of section Frame sequencing, and adds, moves, removes and resizes no cell.
The ECO takes the nearest groups by query: the one nearest the middle of acc_first's loads builds the
start term, the one nearest the acc_valid input buffer the transfer term, and the one nearest the
acc_open register the end term and the new bit, which is that group's first flop. The flop stays on
its scan link and its group's gate, whose enable stays on the tie-high. A group holds one AOI22,
OAI22, XOR2 and gate and two of each other kind, so an ECO of this size uses up some kinds in a group,
and that place is then farther than 20 um from the next spare of the kind. The bound therefore holds
at every functional cell whose nearest spare of a kind is not in a group that used that kind up. For
the others the spare check reports the largest distance, and release 1.5's run record names the
group and kind as the reserve that is gone.
A group whose gate enable is moved counts both its flops as used.

Compact derivative (release 1.6)
--------------------------------

Release 1.6 is release 1.5's function (release 1.4's sources with the frame-alignment patches, now
synthesized) at clk_core 1.0 GHz in a smaller outline of its own, so that the chip's eight engines
take less area. It keeps release 1.2's SRAM clock gates, release 1.4's spare groups and tree stage,
and every target of this specification except the outline, which it replaces with its own. Releases
1.0 to 1.5 are built as before. Release 2.1 is this derivative built again, with every rule of this
section, from release 1.5's sources with the enable rule (section Frame sequencing).

Outline and budget
~~~~~~~~~~~~~~~~~~

The die is 156.762 x 188.114 um (29,489 um2, 15.2 % less than 34,787 um2), with a height of 1.2 times
its width. The core is 2,743 sites (148.122 um) wide and 664 rows (179.28 um) tall, inside the
4.32 um margin, so 0.194 um of the die's height is left above the core.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - ten macros (8 x 16.72 x 42 um, 2 x 16.72 x 84 um)
     - 8,427 um2
   * - standard cells of the synthesized netlist at 1.0 ns (48,727 cells, by their layout size)
     - 8,118 um2
   * - 5,873 taps
     - 171 um2
   * - core
     - 26,555 um2
   * - starting utilization (cells, taps and macros over the core)
     - 63 %
   * - 54 spare groups, added at placement
     - 115 um2

Release 1.2, the same function at the same period, grew from 7,933 um2 of synthesized cells (by
their Liberty area) to 10,018 um2 after routing, 1.263 times. The derivative's netlist has 7,947 um2
by the same count, so it is expected to end at about 10,150 um2 of standard cells with its spares,
and at about 70 % utilization with the taps and macros. The floorplan checks take 63 % as the
derivative's starting utilization, and 63 % to 78 % as the window of the placed layout.

Cell area of each unit
~~~~~~~~~~~~~~~~~~~~~~

Synthesis that keeps the hierarchy (``make compact-units``) gives each unit's cells, counted by their
layout size. Flat synthesis, which the layout uses, merges across the boundaries and ends 1.4 %
smaller (8,118 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
   * - update units and their buffers (kde_accum)
     - 1
     - 15,884
     - 2,823.4
   * - smoothing engine (kde_smooth)
     - 1
     - 6,557
     - 1,295.1
   * - percentile unit (kde_pctl)
     - 1
     - 8,327
     - 1,156.6
   * - configuration registers (kde_regs)
     - 1
     - 6,101
     - 941.3
   * - normalizers (kde_norm)
     - 12
     - 6,517
     - 928.8
   * - quantizers (kde_quant)
     - 4
     - 4,670
     - 607.8
   * - port registers and flag logic (top level)
     - 1
     - 1,375
     - 204.4
   * - handshake, AHB slave, reset synchronizer
     - 3
     - 554
     - 91.1
   * - count-bank and lookup-copy wrappers
     - 10
     - 654
     - 68.6
   * - byte select (kde_lookup), frame control
     - 2
     - 860
     - 115.3
   * - total
     -
     - 51,499
     - 8,232.3

Band widths
~~~~~~~~~~~

Each unit is given to the band where release 1.2, which has this function at the same period and
the same data flow, placed most of its registers: the lanes, the port registers, the configuration
registers, the frame control, the handshake and the AHB slave in the west band (with 28 % of the
update units' registers, at the accumulate lanes), the update units in the update channel, the
smoothing engine in the lookup channel, and the percentile unit with the byte select in the flag
strip. The unit areas then split as in the second column below. The placer mixes the units at their
boundaries, though, and repair, hold buffers and the tree add about 21 % to the routed area where
the paths are. Release 1.2's routed layout put the cells in the bands as in the third column, with
the percentile unit's logic spread into the lookup channel and the update units' buffers into the
west band. The band loads are taken from that measured split, with the cells in a column's span
counted to the band west of it: that share of the derivative's expected routed area (10,035 um2)
and the band's spare groups is what the band must hold. Its width follows from a target density
over the core's height (179.28 um).

.. list-table::
   :header-rows: 1

   * - band
     - units (share of the unit areas)
     - share of release 1.2's routed cells
     - area to hold (um2)
     - target density
     - width (um)
   * - west band
     - lanes, port, configuration and frame registers, handshake, AHB slave; at its south end the
       scan-port buffers (44.0 %)
     - 39.7 %
     - 4,020
     - 67 %
     - 33.47
   * - update channel
     - update units, count-bank wrappers (25.5 %)
     - 31.6 %
     - 3,207
     - 67 %
     - 26.70
   * - lookup channel
     - smoothing engine (15.7 %)
     - 19.9 %
     - 2,016
     - 64 %
     - 17.57
   * - flag strip at the east edge
     - percentile unit, byte select, lookup-copy wrappers (14.8 %)
     - 8.8 %
     - 907
     - 64 %
     - 7.90

The lookup channel gets the lower density because the copies' read and address pins meet there,
and the first global route found its tightest spot in that channel. The three columns take
3 x (16.72 + 2 x 2) = 62.16 um of the width, and the bands the other 85.96 um. The computed widths
add up to 85.64 um, and the update channel takes the 0.32 um left over: the layout uses 33.5, 27.0
and 17.5 um between the macros' 2 um halos, rounded to whole sites, which puts the columns at
x = 39.798, 87.534 and 125.766 um and leaves 7.96 um to the flag strip.

Macro columns
~~~~~~~~~~~~~

Four 42 um count banks with 2 um halos and gaps need about 188 um, and two 84 um copies about 180 um,
against a core of 179.28 um, so no column fits with gaps all round. Every column therefore spans the
core from its south edge to its north edge with one gap in its middle: the count banks of a set in
two pairs, one against each edge, and the two copies flush with the two edges. The gap leaves
horizontal M2 and M4 tracks through the column.

The two macros of a pair stand at least one row apart, never abutted, because the lower macro's top
VDD pin and the upper macro's bottom VSS pin on M4 would stand 0.048 um apart, under M4's 0.072 um
spacing, and the fakeram views have no GDS for DRC to see it. The macro pins must stand on M4 tracks
(0.048 um pitch), so each macro's y is rounded away from its neighbour, and a pair's gap is 0.288 um.
The halos of a pair overlap, so the placement blockage covers the gap. The middle gap is then
10.704 um in the bank columns and 11.28 um in the copies' column, of which 6.7 um and 7.3 um are
free of the halos.

Orientations stay as in release 1.0: set 0 MY (pins east, toward the update channel), set 1 R0
(pins west), the copies R0 (pins west, toward the lookup channel). Banks 0 to 3 of a set stand from
north to south, copy 0 north and copy 1 south. Nothing is placed under or over the columns, so the
AHB slave, the handshake and the scan-port buffers move into the south ends of the bands, next to
their pins.

Pins
~~~~

Every port keeps release 1.5's edge, layer and shape, and the order along its edge, so that the
chip's neighbours keep their pin order: west (``acc_`` in the north half, ``lkp_`` in the south half) and
east (``flg_``) on M4/M6, south (AHB, clocks, resets, scan) on M5/M7, supplies on M9. The span of each old
edge between its 5 um corner margins is mapped onto the same span of the new edge, and each pin is
then put on the nearest free track of its layer, two tracks from the pin of the same layer before it
and beyond the pin of any layer before it. Each half of an edge is filled from its middle outward, so
that no pin crosses the middle, and the two ports of a scan chain keep their spacing. No pin centre
is within 5 um of a corner. The integration notes give the pin map of the final layout.

Power grid
~~~~~~~~~~

The grid keeps release 1.0's structure and pitches: M1/M2 rails, M5 and M6 straps at 10.8 um, M7 at
21.6 um, M8 and M9 at 21.6 um for power only, the block's supply pins on M9, and M5 straps at 2.16 um
over each macro's M4 supply pins. The block draws about release 1.2's power in 15 % less area, so
the static drop is estimated on the placed layout (make compact-ir-estimate). The sign-off drop check
needs extracted wires, so the router's own drop analysis is run at a flat activity on the
derivative's placed layout and on release 1.2's, whose grid is the same and whose sign-off drop is
known (2.31 %). The analysis' worst node lies far above the sign-off figure (82.9 mV on release
1.2's placed layout, against 16.2 mV at sign-off), so the ratio of the mean drops per milliwatt is
taken: the derivative's is 1.21
times release 1.2's, which puts its drop at about 2.8 %, under the 3 % limit. A denser strap pitch
would take routing tracks at a higher cell density, so the pitches stay as they are. The estimate
was taken after the first layouts had been routed, and the sign-off drop of the routed layout is
checked against the limit.

Clock tree
~~~~~~~~~~

The tree is built by release 1.4's tree stage at 1.0 ns: leaves balanced to 30 ps, a BUFx4f ahead of
each SRAM gate's clock pin, spare gates enabled and the tree builder's copies of spare gates folded
back. Release 1.2's rule placed each macro 40 ps ahead of its nearest leaf, and two of its leads over
the registers that drive the macro's inputs came out at 22.7 and 32.4 ps, under the 35 ps floor. The
derivative's rule reads the lead over those registers instead: a gate hangs on the lowest tree net
that clocks its macro at least 40 ps ahead of the mean late arrival of the registers that drive the
macro's inputs at SS. The 35 ps floor is checked right after the clock-tree stage and on the final
layout.

Spare groups
~~~~~~~~~~~~

The spare groups keep release 1.4's mix and columns (two in the west band, two in the update channel,
one in the lookup channel, one in the flag strip, each region's span taken halfway into the
neighbouring macro columns). No column leaves a strip under or over its macros, so the nine rows are
spread evenly over the core (every 19.92 um from 14.28 um). A cell is then at most 9.96 um from a row
vertically, and at most 19.1 um horizontally from its group column where a column's middle gap is
reached from the lookup channel, which keeps every functional cell within 20 um of a spare of each
kind. The two groups nearest the clk_fab pin take clk_fab.

Memory derivative (release 1.7)
-------------------------------

Release 1.7 is release 1.5's function (release 1.5's patched sources, as in release 1.6) built on
the kit's fakeram7 memory views, which offer neither the 256 x 64 count bank nor the 256 x 128
lookup copy. It runs clk_core at 1.0 GHz in release 1.5's outline with release 1.5's ports, pin
shapes and places, pin order and M9 supply stripes, so that it drops into release 1.5's abstract (not
into its power), and it keeps release 1.2's SRAM clock gates, release 1.4's spare groups and release
1.6's tree stage. Only the memories change. Releases 1.0 to 1.6 are built as before. Release 2.2
is this derivative built again, with every rule of this section, from release 2.1's sources (the
enable rule of section Frame sequencing) and the same memory patch.

Memories and wrappers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - split
     - enabled by
   * - count bank (8), 256 x 64
     - two fakeram7_128x64 (16.72 x 21.6 um)
     - lower macro words 0 to 127, upper macro words 128 to 255 (word address bit 7)
     - an access: only the macro that holds its word
   * - lookup copy (2), 256 x 128
     - four fakeram7_256x32 (8.36 x 42 um)
     - quarter q holds codes 4q to 4q + 3 of every line (bits 32q to 32q + 31)
     - a lookup read: only the quarter that holds its code; a line write: all four

The 24 macros take 8,587 um2 (16 x 361.15 + 8 x 351.12), 160 um2 more than release 1.5's ten. Both
views have the old views' pins (clk, ce_in, we_in, addr_in, wd_in, rd_out), all on the west long side
on M4, with M1 to M4 obstructed, and the old views' Liberty figures (218 ps access, 1.345 pJ a clock
edge, 0.1289 mW leakage). The kit's Verilog views of this family are empty, so the project has a
behavioural model of each, written like those of the old macros: rd_out is unknown after a clock edge
with ce_in low, a write returns the old word, and an unknown write enable or address spoils the whole
memory.

kde_count_bank keeps its ports. Its ce_in term (sweep, smoothing owner or accumulator) is split by
bit 7 of the word address into one enable a macro, and a register, loaded only in a cycle with
ce_in high, keeps the half that answered the last access; it selects the read data from then on.
Since each macro's clock is gated by its own enable, the read data holds between accesses as the
gated 256 x 64 macro's did, and an access to the other half changes it only from the next cycle, as
before. The 512 read multiplexers are the only logic on the read path.

kde_lookup_bank gains one input, the read's quarter (bits 3 and 2 of the lane's bin), which
kde_engine wires from the same bin register as the word address: the wrapper had only the word
address, and the byte index reached only the byte select, one cycle later. A write still takes the
port over a read in the same cycle. Each quarter drives its own 32 bits of the line, so the lookup
wrapper needs no registered select: after a lookup read the quarter that was read holds the new data
and the other three hold their last data, and the byte select reads only the quarter that was read.
Only that quarter is defined after a lookup read; after a line write the whole line is.

No cycle is added on any path: the lookup latency stays exactly 5 and the ports behave cycle for
cycle as release 1.5's. One SRAM clock gate (ICGx8DC) stands in front of each of the 24 macros, gated
by that macro's ce_in. The change is a patch on release 1.5's patched sources, applied to a copy by
make; the frozen design and releases 1.1 to 1.6 keep their sources.

Outline and budget
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 24 macros
     - 8,587 um2
   * - standard cells of the synthesized netlist at 1.0 ns (49,100 cells, by their layout size)
     - 8,189 um2
   * - 6,392 taps
     - 186 um2
   * - core (release 1.5's, 161.622 x 195.480 um)
     - 31,594 um2
   * - starting utilization (cells, taps and macros over the core)
     - 53.7 %
   * - 54 spare groups, added at placement
     - 115 um2

The floorplan checks take 53.7 % as the derivative's own starting utilization. The die stays release
1.5's, 170.262 x 204.314 um (34,787 um2).

Cell area of each unit
~~~~~~~~~~~~~~~~~~~~~~

Synthesis that keeps the hierarchy (``make memories-units``) gives 52,056 cells and 8,309.9 um2 by
layout size. Against release 1.6 (section Compact derivative) only the wrappers change: the count
banks from 65.1 to 135.4 um2 (their read multiplexers and half registers), the lookup copies from
3.5 to 8.7 um2; every other unit is within 1 % of release 1.6's.

Band widths
~~~~~~~~~~~

The data flow is release 1.5's: west band, count-bank set 0 facing east, update channel, set 1
facing west, lane 0's copy facing east with its back against set 1's, the lookup channel with both
byte selects, lane 1's copy facing west, and the flag strip at the east edge. The four columns take
2 x (16.72 + 4) + 2 x (8.36 + 4) = 66.16 um of the core's 161.622 um, and leave 95.46 um to the bands.
The band loads are release 1.6's (release 1.2's measured split of its routed cells) applied to this
netlist's expected routed area, 10,245 um2 (release 1.6's 10,035 um2 times the ratio of the unit
totals, 8,309.9 / 8,232.3, and the spare groups). With the whole width given to the bands, the target
density is the same in each, 10,245 / (95.46 x 195.48) = 54.9 %:

.. list-table::
   :header-rows: 1

   * - band
     - share of release 1.2's routed cells
     - area to hold (um2)
     - target density
     - width (um)
   * - west band
     - 39.7 %
     - 4,067
     - 54.9 %
     - 37.9
   * - update channel
     - 31.6 %
     - 3,237
     - 54.9 %
     - 30.2
   * - lookup channel
     - 19.9 %
     - 2,039
     - 54.9 %
     - 19.0
   * - flag strip
     - 8.8 %
     - 902
     - 54.9 %
     - 8.4

The layout uses 37.9, 30.2 and 19.0 um between the halos, rounded to whole sites, which puts the
columns at x = 44.226 (set 0), 95.148 (set 1), 115.830 (lane 0's copy) and 147.204 um (lane 1's
copy) and leaves 8.38 um to the flag strip. Lane 0's copy stands one site closer to set 1 than the
halos ask, so that the two halos meet and leave no strip between the columns. The gaps between the
macros of set 0's and lane 1's columns add placeable area to the band west of them, which is margin
on these densities.

Macro columns
~~~~~~~~~~~~~

A count bank's two macros stand one row apart, never abutted (the pair-gap rule of release 1.6, since
the fakeram7 views have no GDS either), the lower half south; with the y of each macro rounded to the
M4 track pitch the pair is 43.488 um tall. A bank column holds four pairs, banks 0 to 3 from north to
south, the north pair flush with the core's north edge and the south pair with its south edge, with
7.15 um between pairs. A copy column holds four quarters, 0 to 3 from north to south, with 9.17 um
between them. The halos and the pair gaps are placement blockages. The floorplan finds the macros by
their masters and orders them by the indices in their names.

The column of set 1 and lane 0's copy is 33.04 um wide with its halos, and the middle of its gaps
lies 19.8 um from the nearest spare column in either channel. On the first layout cells placed in
those gaps lay up to 21.4 um from a spare of a kind, over the 20 um bound. That column therefore
holds no cells: the rows are cut at its edges, so that no tap or endcap stands in it, and a placement
blockage covers it. Its gaps still carry routing. The spare and floorplan checks count it as one
column, since the two halos meet.

Pins
~~~~

Every port keeps release 1.5's shape, layer and place, the scan ports too, taken from the same table
as releases 1.2 to 1.5; the supply pins are release 1.5's M9 stripes (below).

Power grid
~~~~~~~~~~

The block draws about 109 mW over release 1.2's window, 72 mW of it the 3 mW that sign-off assumes for
each of the 24 macros, against 63.84 mW on release 1.2 (2.31 % drop). The macro current is denser:
24 mW in a bank column, where release 1.5 had 12 mW. The grid was therefore designed on the placed
layout before the first detailed route.

Release 1.6's estimate (mean drop per milliwatt at a flat activity) never sees the macros' own power.
The derivative's estimate (``make memories-ir-estimate``) runs the router's drop analysis before
detailed routing with 3 mW set on each macro as its own power and the cells at one flat activity that
gives the rest of the power goal (37.5 mW), and the same analysis on release 1.2's placed layout with
its ten macros at 3 mW and its cells at 33.84 mW (its sign-off power less 30 mW). Release 1.2's
sign-off drop (2.31 %) is scaled by the largest of three ratios: of the worst nodes, of the 99.9th
percentiles of the nodes, and of the worst macro pin to release 1.2's 99.9th percentile. On the
placed layouts the worst node of both is the same cell, the smoothing engine's datapath clock gate:
its gated tree is not yet built, so it drives every flop of its branch and draws that branch's power
at its own rail. The grid below was chosen on the first placed layout by the other two ratios, which
see the grid and the macros. On the released floorplan the placed analysis put that gate beside a
cluster of the smoothing engine's counters on one rail segment (3.55 % by the 99.9th percentile), so
the estimate now reads the tree stage's databases of both releases, where the gated trees are built
and release 1.2's worst node (17.3 mV) lies within 7 % of its sign-off drop (16.2 mV): 2.36 % by the
worst node, 2.23 % by the 99.9th percentile and 2.25 % by the worst macro pin.

.. list-table::
   :header-rows: 1

   * - grid on release 1.7's first placed layout
     - worst node (mV)
     - 99.9th percentile (mV)
     - worst macro pin (mV)
     - estimate
   * - release 1.2's analysis, for reference
     - 83.6
     - 17.0
     - 10.7
     - 2.31 % (sign-off)
   * - release 1.5's grid
     - 82.6
     - 23.1
     - 34.6
     - 4.7 %
   * - M8 straps at 10.8 um
     - 79.5
     - 15.4
     - 24.8
     - 3.4 %
   * - M8 straps at 10.8 um and M7 straps over the macro columns (chosen)
     - 79.3
     - 14.9
     - 14.3
     - 2.19 %

The M9 stripes are the block's supply pins, where the chip's grid lands, so they stay exactly as in
release 1.5 (1.6 um at 21.6 um, offset 5.4 um from the core's edge). M8 carries power alone, and the
kit caps its width at 2.0 um, so it gets twice the straps (1.6 um at 10.8 um): that took the cells'
drop below release 1.2's, but left the worst macro pin at 24.8 mV. The drop map put it over the bank
columns, where each macro's M5 straps reach the M8 straps only through the core's M6 and M7 straps,
and the M7 straps (21.6 um apart) miss some 16.72 um columns. M7 straps of 0.544 um every 5.4 um over
each macro column, in the macro grid and joined to M6 and M8, halve the macro pins' drop. The M1, M2,
M5 and M6 rails and straps and the 0.12 um M5 straps at a 2.16 um pitch over each macro's M4 supply
pins stay as in release 1.5. The macro grid finds its masters by query (the masters of the block instances), not by
the old views' name pattern. The estimate was 2.19 % against the 3 % limit on the first placed
layout, and 2.36 % on the released floorplan's tree stage. Detailed routing waits for the estimate,
which fails above 3 %. The straps and the estimate's target were committed before the first detailed
route; this text was written after it, and the released floorplan's estimate was taken after its
route, before that wait was added. The grid analysis of the
floorplan leaves 16 M5-to-M6 vias out at the north pairs of the bank columns, where an M6 strap
straddles the edge of the lower macro's grid; the other M6 straps join those M5 straps.

Clock tree
~~~~~~~~~~

The tree is release 1.6's stage at 1.0 ns: leaves balanced to 30 ps, a BUFx4f ahead of each of the 24
SRAM gates' clock pins, spare gates enabled and the builder's copies of spare gates folded back, and
each SRAM gate hung on the lowest tree net that clocks its macro at least 40 ps ahead of the mean late
arrival of the registers that drive the macro's inputs at SS. The 35 ps floor is checked right after
the tree stage and on the final layout, and the insertion delay of at most 350 ps at SS to every
flop and macro clock pin.

Every clk_core sink passes through the buffers of the common trunk, from the root down to the first
net with more than one load. With the empty column, the builder made the one level-1 buffer a BUFx4
that took 61 ps over about 70 um of wire, and the insertion delay came out at 352 ps at the tree
stage. The tree hook gives each buffer of the common trunk the root buffer's cell (BUFx16f), which
moves every sink alike and leaves the skew as built: 322.7 ps at the tree stage.

Spare groups
~~~~~~~~~~~~

The spare groups keep release 1.4's mix and release 1.6's six columns (two in the west band, two in
the update channel, one in the lookup channel, one in the flag strip, each region's span taken halfway
into the neighbouring macro columns) and nine rows spread evenly over the core. Set 1 and lane 0's
copy count as one macro column, since their halos meet.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The frozen figures are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - SMOOTH_WIDTH
     - 8
   * - lookup latency L
     - 5 cycles from the input register to the flag register, as the testbench measures it on every
       beat
   * - outline
     - die 170.262 x 204.314 um (34,787 um2), core 161.622 x 195.480 um, from the synthesized
       netlist at 53 % utilization (52.88 % counted), height 1.2 times the width

From here on a change of the RTL needs a reason from a report, a review or a failing test, written
in the runs records, and the outline stays as given.

Release 1.1 changes the RTL once, by the frame-count ECO. Its reason is review row T3, which release
1.0 left open, and its record is the run record of the ECO in ``runs/``. The change is a patch on the
frozen sources, and release 1.0 is still built from them unchanged. The outline, SMOOTH_WIDTH and L
stay as given.

Release 1.2 changes the RTL once more, by the SRAM clock gates (section Clocks and resets). Its reason
is the power report of release 1.1 in the run record of the power recovery in ``runs/``. The change
is a patch in ``lp/`` on release 1.1's patched sources, and releases 1.0 and 1.1 are still built from
theirs unchanged. The layout of release 1.2 is built anew from synthesis with release 1.1's outline,
pins, macro placement and power grid. The outline, SMOOTH_WIDTH and L stay as given.

Release 1.3, the 1.1 GHz speed grade, does not change the RTL. Release 1.2 timed at 0.909 ns missed
setup by 62.6 ps in the percentile unit's merge, whose cells were already SLVT, so the plan allowed one
more register stage there. Synthesis at the new period closed that path and every other class before
any RTL change (release 1.3's run record), so the sources are release 1.2's, copied to a build
folder of release 1.3 with no patch. The outline, SMOOTH_WIDTH and L stay as given, and so does the
frame overhead of 53 cycles.

Release 1.5 changes the RTL by the frame-alignment patch, built in metal from release 1.4's spares
(section Spare cells). Release 1.6, the compact derivative, synthesizes release 1.5's patched
sources without a further change and replaces the outline by its own, which its own sign-off limits
fix at 29,488 to 29,490.5 um2 (section Compact derivative). Release 1.7, the memory derivative,
changes the RTL by one more patch on release 1.5's patched sources, which builds the count banks and
lookup copies from the fakeram7 macros (section Memory derivative); its reason is the chip's memory
family. Releases 1.0 to 1.5 and 1.7 keep the outline as given, and SMOOTH_WIDTH, L and the frame
overhead of 53 cycles stay as given in every release.

Releases 2.0 to 2.2 change the RTL by one more patch on release 1.5's patched sources, the enable
rule of the frame sequencer (section Frame sequencing), in ``reconfig/``. Its reason is that
clearing CTRL.enable could leave the engine and the frame buffer waiting for each other for good.
Release 2.0 is laid out from synthesis at 0.909 ns by release 1.4's flow, with release 1.5's
outline, pins, macro placement and power grid. Release 2.1 is the compact derivative and release 2.2
the memory derivative built again from these sources, each with the floorplan of its section.
Releases 1.0 to 1.7 are withdrawn.
