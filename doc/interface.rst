kde_engine interface
====================

kde_engine takes pixel pairs from the die-to-die aligner on its accumulate stream, replays of the same
frames from the frame buffer on its lookup stream, and sends one flag beat for each replayed pair to the
defect-merge block. Software configures it over AHB-Lite. This document gives everything that is seen
at the ports and registers. The function itself (normalizer, quantizer, smoothing, log code, threshold)
is defined in the kde_engine specification, section Function.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - notes
   * - acc_valid, acc_first, acc_last
     - in
     - 1, 1, 1
     - west
     - clk_core
     - acc_first marks the first pair of a frame, acc_last the last
   * - acc_ready
     - out
     - 1
     - west
     - clk_core
     - registered, low while in reset
   * - acc_test, acc_ref
     - in
     - 72, 72
     - west
     - clk_core
     - pixel p, detector d at bits ``36p + 12d +: 12``
   * - acc_seg
     - in
     - 6
     - west
     - clk_core
     - pixel p at bits ``3p +: 3``
   * - lkp_valid, lkp_first, lkp_last
     - in
     - 1, 1, 1
     - west
     - clk_core
     - no ready; lkp_first marks the first beat of a replay, lkp_last the last
   * - lkp_tag
     - in
     - 16
     - west
     - clk_core
     - one tag per pair
   * - lkp_test, lkp_ref, lkp_seg
     - in
     - 72, 72, 6
     - west
     - clk_core
     - as on the accumulate stream
   * - lkp_open
     - out
     - 1
     - west
     - clk_core
     - registered grant for one replay
   * - flg_valid, flg_first, flg_last
     - out
     - 1, 1, 1
     - east
     - clk_core
     - from the flag register
   * - flg_flag, flg_code, flg_seg, flg_tag
     - out
     - 2, 16, 6, 16
     - east
     - clk_core
     - pixel p: flag at bit p, code at ``8p +: 8``, segment at ``3p +: 3``; the pair's tag
   * - clk_core, rst_core_n
     - in
     - 1, 1
     - south
     -
     - core clock, asynchronous active-low core reset
   * - clk_fab, rst_fab_n
     - in
     - 1, 1
     - south
     -
     - fabric clock, AHB bus reset (active low, synchronous to clk_fab)
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - 52
     - south
     - clk_fab
     - HBURST and HPROT are not used and not ported
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     - 34
     - south
     - clk_fab
     -
   * - scan_en, scan_mode, scan_in[7:0]
     - in
     - 1, 1, 8
     - south
     -
     - seven chains on clk_core, one on clk_fab
   * - scan_out[7:0]
     - out
     - 8
     - south
     -
     -

Streams
-------

A transfer on the accumulate stream is a cycle with acc_valid and acc_ready both high. acc_valid may
rise at any time and need not wait for acc_ready. It may also fall again before a transfer, because
the engine acts only on cycles with acc_valid and acc_ready both high. Every cycle with lkp_valid high
is a lookup beat. Both streams carry one pair (two pixels) a transfer.

Frames
~~~~~~

A frame is FRAME_PAIRS pairs (register, 1 to 16,384, reset value 16,384).

* A frame opens at a transferred pair that carries acc_first while no frame is open, or later at a
  pair that was held while CTRL.enable was 0 (see below). Frame n is counted in count set n mod 2.
* A frame closes at the pair that carries acc_last or at its FRAME_PAIRS-th pair, whichever comes first.
  If the two do not coincide, ERROR.acc_length is set.
* A pair that is transferred while no frame is open and does not carry acc_first is discarded and sets
  ERROR.acc_discard. After a frame closed early or by count, the rest of the source frame is therefore
  discarded up to the next first marker, so the frame count stays aligned with the frame buffer.
* A pair with acc_first inside an open frame closes the open frame as its last pair (release 1.5),
  exactly as an acc_last on that pair would: it is counted in the closing frame, sets
  ERROR.acc_length, moves FRAMES[15:0] at the edge that ends cycle c + 1, and the frame is smoothed,
  granted and replayed like any closed frame. This holds at any pair of the open frame, its
  FRAME_PAIRS-th pair and a pair that also carries acc_last included. Up to release 1.4 such a pair
  set ERROR.acc_length and belonged to the open frame.
* Such a closing pair sets one state bit, first pending (release 1.5). While it is set, the next
  transferred pair starts the next frame as if it carried acc_first, whether or not it does: it opens
  the frame under the usual conditions for opening below, and while CTRL.enable is 1 acc_ready stays
  low until they hold, as after an acc_last. While CTRL.enable is 0 that pair is taken and held
  instead (below). A pair without acc_first is therefore not discarded while first pending is set.
  First pending is cleared by the next transfer and by the core reset, so across a reconfiguration
  the pair that opens the next frame is still the one that follows the closing pair in the stream.
  No frame is open while it is set. It is not readable.
* The cost of this rule, after a marker fault only: the pair with acc_first (two pixels of the next
  source frame) is counted in the closing frame's histogram and SEG_PIXELS, and is missing from those
  of the next frame. The frame buffer replays it with the next frame, in whose replay it is looked up
  like every other beat. Only the faulty frame and the one after it differ, each by that one pair.

acc_ready is high only when the engine is out of reset and has swept its count banks, every update unit
has room for the pairs in flight, no pair is held (below), and either a frame is open, a new frame may
open, or CTRL.enable is 0. A new frame may open only while CTRL.enable is 1, the count set of that
frame is clear, and at most one earlier frame has not yet finished its replay. This holds for the
pair that opens a frame by first pending too. acc_ready falls for one cycle after a frame that opens
and closes on one pair. Because acc_ready is registered, a pair that starts a frame (acc_first, or any
pair while first pending is set) still opens one in the cycle after CTRL.enable is cleared, if a new
frame could open in the cycle before; that frame is then completed and replayed like any other.

While CTRL.enable is 0 and no frame is open, the engine still takes pairs (from release 2.0), so
that the frame buffer sees where each source frame ends and can replay the last one. A pair that
does not start a frame is discarded as above. A pair that starts a frame at a time when no new frame
may open is held instead:

* It stays in the input register, opens no frame, sets no error and moves no count, and acc_ready
  stays low while it is held. Its transfer clears first pending.
* It opens the next frame in the cycle after a new frame may open again, as a pair with acc_first
  transferred in that cycle would, with its own acc_last and under the configuration of that time.
  acc_ready can rise in the cycle after.
* It does not hold off STATUS.idle, it is not readable, and it is lost with a core reset.

Replays and grants
~~~~~~~~~~~~~~~~~~

lkp_open is a grant for exactly one replay. It rises when the copies hold the codes and thresholds of
the next frame to be replayed, no replay of that frame has started, and no dropped replay is in
progress. It falls in the cycle after the first beat of an accepted replay.

* A replay begins at a beat with lkp_first while no replay is in progress. It is accepted if lkp_open
  is high in that cycle, and dropped otherwise. A dropped replay sets ERROR.drop, counts in DROPPED and
  gives no flags. The decision holds to the replay's last beat, so a replay is never accepted in part.
* A replay ends at the beat with lkp_last or at its FRAME_PAIRS-th beat, whichever comes first. If they
  do not coincide, ERROR.lkp_length is set. A beat with lkp_first inside a replay sets ERROR.lkp_length
  and belongs to the replay.
* A replay counts to the value that FRAME_PAIRS holds at its first beat. A dropped replay does not hold
  off idle, so FRAME_PAIRS can be written during one, and that replay keeps its count.
* A beat outside a replay that does not carry lkp_first is discarded and sets ERROR.lkp_discard.
* The frame buffer starts a replay only while it sees lkp_open high, and at most one replay for each
  rise of lkp_open. If lkp_open rose again while its replay was still running (after an early
  lkp_last, for example), the next replay may start right after that replay's last beat. Replays
  follow the order in which frames were accumulated, and the k-th accepted replay is looked up in the
  histogram of the k-th closed frame.

Flags
~~~~~

Every beat of an accepted replay gives one beat on the flag stream exactly L = 5 register stages after
the input register, that is, a beat on the ``lkp_`` ports in cycle c gives flg_valid in cycle c + 6.
flg_first marks the replay's first beat and flg_last the beat that ended it (by marker or by count).
flg_tag is the beat's tag. Dropped and discarded beats give nothing. The latency is the same for every
pixel and is fixed at RTL freeze. The defect-merge block aligns flags to tags by count.

Throughput
~~~~~~~~~~

With both streams offered continuously and no bank conflicts, one 32,768-pixel frame passes every
16,384 + turnaround cycles (turnaround by width in the kde_engine specification, section Smoothing
engine and turnaround). Accumulation of frame k+1 runs during the replay of frame k, and stalls when
the count set of frame k+1 is not yet clear or frame k-1 has not yet been replayed. The figure assumes
that the frame buffer sends the first beat of a replay within two cycles of the rise of lkp_open, as the
testbench's frame buffer does. Each further cycle of reaction adds one cycle to the frame period.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pixels of one pair on one bin
     - the count grows by 2
   * - two pixels of one pair on one bank, different words
     - both are counted; the bank's update unit takes them in order, and acc_ready falls if its queue
       fills
   * - an increment on a word whose SRAM read is outstanding
     - held in the buffer entry and added to the word when the read data returns; no count is lost
   * - an increment on a word that was just evicted
     - the re-read follows the write-back of the same word in the bank's port queue
   * - smoothing writes against lookup reads of the copies
     - cannot meet: smoothing starts only while the copies are free (no accepted replay has beats before
       the copies), and lkp_open rises only after smoothing has written both copies
   * - a replay started while lkp_open is low
     - dropped as a whole (see Replays and grants); lkp_open does not rise before its last beat
   * - a dropped replay whose first beat falls in the cycle after the clk_core edge at which a write of
       FRAME_PAIRS takes effect
     - it counts to the new value, but to the old value if that is 1 or 2. If only the new value is 1
       or 2, it ends at its lkp_last (or after more than 32,768 beats)
   * - acc_first inside an open frame (release 1.5)
     - the pair closes the open frame, with a length error, and the next transferred pair opens the
       next frame (first pending, section Frames), also across CTRL.enable cleared and set again
   * - acc_first on two pairs in a row inside an open frame (release 1.5)
     - the first closes the open frame, and the second opens the next frame; the frame buffer stores
       a frame of one pair between them, so the frame count is left one behind (D = 1, integration
       notes, section Recovery from marker faults)
   * - acc_first and acc_last on one pair inside an open frame (release 1.5)
     - the pair closes the open frame, and the next transferred pair opens the next frame; the frame
       buffer stores that pair as a frame of its own, so the frame count is left one behind (D = 1)
   * - a core reset while first pending is set
     - first pending is cleared; after the reset a pair without acc_first is discarded again
   * - acc_last or lkp_last before the FRAME_PAIRS-th pair
     - the frame or replay closes at the marker, with a length error
   * - no acc_last or lkp_last by the FRAME_PAIRS-th pair
     - the frame or replay closes at the FRAME_PAIRS-th pair, with a length error; later pairs are
       discarded until the next first marker
   * - a configuration write, or a write that sets CTRL.enable from 0 to 1, while the engine is not
       idle
     - ERROR response, no change; writing CTRL.enable = 1 while it is already 1 is answered OKAY
   * - clearing CTRL.enable in mid-frame
     - the open frame completes, the rest of its source frame is taken and discarded, and the next pair
       that starts a frame is held; every closed frame is smoothed, granted and replayed, then the
       engine is idle; the held pair opens the next frame once enable is set again (from release 2.0)
   * - a pair that starts a frame while CTRL.enable is 0 and no frame is open (from release 2.0)
     - held, with no error; it opens the next frame, under the configuration written in between, once
       enable is set again and a new frame may open
   * - an AHB access while the core is in reset
     - ERROR response
   * - accumulate or lookup traffic while the core is in reset
     - acc_ready and lkp_open are low, so no transfer is accepted; lookup beats are ignored
   * - an access in the first cycle after a reset ends
     - see Resets
   * - a write clearing an ERROR bit in the cycle that the same error occurs again
     - the bit stays set, so no error is lost
   * - a read of THRESHOLD or SEG_PIXELS while smoothing runs or a frame closes
     - the order is free: a read of one register returns either the old or the new value, and reads of
       several registers can mix two frames
   * - clearing CTRL.enable in the cycle that a pair with acc_first is transferred
     - the frame opens if a new frame could open in the cycle before, and is then completed and
       replayed; otherwise the pair is held

Configuration and enable
------------------------

Configuration (GAIN, BP, FRACTION, FRAME_PAIRS) can be written only while the engine is idle
(STATUS.idle = 1), and CTRL.enable can be set only while the engine is idle. A write at any other time
gets an AHB ERROR response and changes nothing. Clearing CTRL.enable and clearing ERROR bits are
accepted at any time. The engine is idle when CTRL.enable is 0, no accumulate frame is open, every
accumulated frame has been replayed and its last beat has read the lookup copies, the update units are
empty and the reset sweep is done. A dropped replay in progress does not hold off idle. Software
clears enable, polls STATUS.idle, writes the new configuration and sets enable again. The next frame
opens with the held pair (section Frames), or, if none is held, at the next transferred pair that
starts a frame. The held pair is the next pair that starts a frame after the disable (the first pair
of the next source frame, or the pair after a closing acc_first if first pending was set), so
software that moves to an unrelated stream stops the source first, or applies a core reset with the
frame-buffer flush.

If the frame buffer never replays an accumulated frame, acc_ready stays low from the third frame on
while CTRL.enable is 1, and the engine never becomes idle. The same holds when the aligner stops inside a frame after enable
was cleared. There is no abort, so a core reset (with the frame-buffer flush of section Resets) is then
the only way back to idle.

Register map
------------

Registers are 32 bits wide at word addresses of the AHB slave. Only word accesses are supported.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - [7:0] SMOOTH_WIDTH, [15:8] lookup latency L, [31:16] 0x4B44
     - 0x4B44_05WW
   * - 0x004
     - CTRL
     - RW
     - [0] enable
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0] idle, [1] lkp_open, [2] accumulate frame open, [3] replay in progress (accepted or dropped)
     - 0 until the sweep ends, then 0x1
   * - 0x00C
     - ERROR
     - W1C
     - [0] acc_length, [1] lkp_length, [2] drop, [3] acc_discard, [4] lkp_discard (sticky)
     - 0
   * - 0x010
     - FRAME_PAIRS
     - RW, idle only
     - [14:0], 1 to 16,384
     - 16,384
   * - 0x014
     - DROPPED
     - RO
     - [15:0] dropped replays, saturating
     - 0
   * - 0x018
     - FRAMES (release 1.1)
     - RO
     - [15:0] frames closed, [31:16] accepted replays ended, both since the core reset and wrapping at
       2^16 (section Alignment with the frame buffer)
     - 0
   * - 0x020 + 4d
     - GAIN[d], d = 0 to 2
     - RW, idle only
     - [11:0] unsigned Q2.10
     - 0x400
   * - 0x040 + 4s
     - FRACTION[s], s = 0 to 7
     - RW, idle only
     - [15:0]
     - 0
   * - 0x080 + 4s
     - SEG_PIXELS[s]
     - RO
     - [15:0] pixels of segment s in the last closed frame
     - 0
   * - 0x0C0 + 4s
     - THRESHOLD[s]
     - RO
     - [5:0] threshold of segment s from the last smoothing
     - 0
   * - 0x100 + 4(24s + 8a + i)
     - BP[s][a][i], a = 0 to 2 (x, y, z), i = 0 to 6
     - RW, idle only
     - [9:0] signed breakpoint
     - (i - 3) x 64

The slave answers ERROR, with the two-cycle AHB error response, and changes nothing for: a write that
the idle rule refuses, a write to a read-only register, a FRAME_PAIRS write whose whole 32-bit data
word is 0 or above 16,384 (0x0000_8001 and 0x0001_0001 are refused), slot 7 of a breakpoint group,
any unmapped offset, ahb_hsize other than a word, and ahb_haddr[1:0] not zero. Reads of mapped
registers return OKAY, with unused bits as 0. IDLE and BUSY transfers get a zero-wait OKAY.
An access crosses to clk_core by a four-phase handshake, so the data phase takes several clk_fab cycles.
In release 1.0, 0x018 is unmapped and answers ERROR.

Alignment with the frame buffer
-------------------------------

FRAMES (release 1.1) lets software check that the engine and the frame buffer still agree on the
frame count. Its low half counts the frames that the engine has closed and its high half the accepted
replays that have ended. The frame buffer keeps counts of its own, so a frame that the engine lost or
merged shows as a lasting difference. The frame buffer's counting rule, the few cases in which the
engine counts a frame before the frame buffer does, and the check that software makes are given in the
integration notes, section Recovery from marker faults.

The counts move as follows. Cycles are clk_core cycles, and cycle c is the cycle of the transfer or
beat named.

.. list-table::
   :header-rows: 1

   * - event
     - FRAMES[15:0]
     - FRAMES[31:16]
   * - a pair in cycle c closes a frame, by acc_last, by acc_first inside the open frame (release 1.5)
       or as its FRAME_PAIRS-th pair (a frame of one pair included)
     - +1 at the edge that ends cycle c + 1
     - unchanged
   * - a held pair (from release 2.0) opens and closes its frame in its release cycle c, by its
       acc_last or at FRAME_PAIRS = 1
     - +1 at the edge that ends cycle c + 1, after CTRL.enable was set, not at its transfer
     - unchanged
   * - a beat in cycle c ends an accepted replay, by lkp_last or as its FRAME_PAIRS-th beat
     - unchanged
     - +1 at the edge that ends cycle c + 1
   * - any other pair or beat: a discarded one, or one that does not end its frame or replay
     - unchanged
     - unchanged
   * - every beat of a dropped replay (counted in DROPPED only)
     - unchanged
     - unchanged
   * - CTRL.enable cleared
     - unchanged; frames that are open still close and count, and no new frame opens
     - unchanged; granted replays still end and count
   * - core reset
     - 0 from the edge at which the reset reaches the logic
     - 0 from the same edge
   * - fabric reset alone
     - unchanged
     - unchanged

* Both halves wrap from 0xFFFF to 0 after 65,536 counts, about 1.1 s of frames at the frame period of
  section Throughput (1.0 s at the 1.1 GHz speed grade).
* A close or an end whose count would move at or after the edge at which a core reset reaches the logic
  is lost with the reset. Counting starts again with the first frame that closes, and the first
  replay that ends, after the reset. A frame that was open at the reset is not counted.
* A read takes both halves at one clk_core edge, the edge at which the core executes the request. It
  lies between the address phase and the response at the AHB ports, so the two halves always belong
  together. A read whose edge is also the edge of an increment returns the count before that
  increment. That edge is not visible at the ports, so software takes a read near an increment as
  either count.
* A write to FRAMES answers ERROR and changes nothing, as for every read-only register.
* Scan shift changes the counts like every other register, and a core reset after test clears them.
* From release 1.5 the frame count also stays aligned after a source frame that lost its last pairs
  together with acc_last, and after a spurious acc_first inside an open frame (section Frames). A lost
  acc_first, an acc_last on a pair after the frame has closed, acc_first on two pairs in a row
  inside an open frame, and acc_first with acc_last on one pair inside an open frame still leave the
  frame buffer one frame ahead (D = 1), and a replay that loses
  its last beats together with lkp_last still leaves E = 1 and stops the engine with the replay open
  (integration notes, section Recovery from marker faults). The software check is the same for
  releases 1.1 to 1.5.
* ID does not change in release 1.1. Software tells the releases apart by a read of 0x018, which is
  answered OKAY in release 1.1 and ERROR in release 1.0.

SRAM clocks
-----------

The ten SRAMs run on clk_core. Up to release 1.1 every SRAM sees every clk_core edge. From release 1.2
each SRAM's clock is gated, and it sees only the edges of the cycles in which it is read or written.
In scan shift (scan_en high) every SRAM sees every edge. Nothing changes at the ports: every access
falls in the same cycle as before, so the lookup latency, the frame period and every register read
stay as they are. Between accesses an SRAM keeps its last read data, and no part of the engine uses
that data outside the cycle after the access.

Resets
------

Core reset
~~~~~~~~~~

rst_core_n resets all of the clk_core domain: configuration registers return to their reset values
(CTRL.enable = 0), the frame state, queues, buffers, counters and sticky errors are cleared, and
acc_ready, lkp_open and flg_valid are low. The reset reaches the logic at the second clk_core edge after
rst_core_n falls, so a transfer in the cycle before that is accepted and lost with the reset.
acc_ready and lkp_open are low from the cycle after that edge, and flg_valid from the cycle after the
third edge, so a flag beat due in the cycle after the second edge still leaves. The reset is released
at the fourth or fifth edge after rst_core_n rises (five when the first synchronizer stage resolves
late). The count banks are then swept to zero (256 cycles) before acc_ready can rise and
before the engine is idle, so software polls STATUS.idle before it writes the configuration. The lookup
copies are not cleared, because no replay is granted before smoothing has written them. From the end
of the sweep CTRL.enable is 0, so pairs are taken: those without acc_first are discarded, and the
first pair with acc_first is held and opens the first frame once enable is set (section Frames).

While the core is in reset, every AHB access is answered ERROR. The fabric side sees the core reset
through a two-flop synchronizer, so an access up to three clk_fab cycles after the core's own release
can still be answered ERROR. Software retries it, or waits that long. A request that was raised before the core reset is never executed after it.

A core reset alone discards the rest of the frame that was accumulating and any replay in progress,
but the frame buffer still holds its frames. The system must therefore flush the frame buffer and
restart both streams at a frame boundary together with a core reset, or later replays meet the wrong
histograms. A flush of the frame buffer without a core reset misaligns them in the same way, so the
frame buffer is flushed only together with a core reset.

Fabric reset
~~~~~~~~~~~~

rst_fab_n resets the AHB slave and the fabric half of the handshake. While it is low, ahb_hreadyout is
high with an OKAY response, and the first address phase after its release is captured. The core keeps
streaming. An access that was in its data phase when the fabric reset came is abandoned: it may or may
not have taken effect in the core, and no response is given.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - rst_core_n
     - 9 clk_core cycles
     - the internal reset lasts at least 10 cycles, long enough for the fabric side to see it through
       its synchronizer (3 clk_fab edges) and for a request raised on that edge to reach the core
       (3 more clk_core edges) while the core still treats it as stale
   * - rst_fab_n
     - 3 clk_fab cycles
     - the core can still act on a request for 3 clk_core edges after it falls, and the fabric side
       must not take that acknowledge as the answer to its first access after the reset

The lengths assume that a two-flop synchronizer shows a change within three edges of its clock. With
Tc the period of clk_core and Tf that of clk_fab, they are floor(3 Tf / Tc) + 2 and
floor(6 Tc / Tf) + 1 cycles, which give 9 and 3 at 1.0 ns and 2.5 ns. The handshake between the
clocks works at any ratio of the two, but timing is signed off only at the rated periods (clk_core at
1.0 ns, or 0.909 ns for the 1.1 GHz speed grade, and clk_fab at 2.5 ns). Either clock may therefore
run slower, with the lengths that the two formulas give, but not faster. Four-state simulation with
random synchronizer outcomes failed at 5 clk_core cycles and at 1 clk_fab cycle.

The 1.1 GHz speed grade (release 1.3, clk_core at 0.909 ns) needs a longer core reset. The rule for
rst_core_n is the least N with N Tc > 3 Tf + Tc. At 0.909 ns, 9 cycles give 8.18 ns against 8.41 ns,
and the rule gives floor(8.25) + 2 = 10, so rst_core_n is held for at least 10 clk_core cycles
(9.09 ns). rst_fab_n keeps 3 clk_fab cycles, since floor(2.18) + 1 = 3.

Both resets may be applied together and in any order. An access or a stream transfer in the first
cycle after a reset ends is handled as in normal operation, subject to acc_ready and lkp_open.
