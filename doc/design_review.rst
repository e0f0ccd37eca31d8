kde_engine design review
========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second review of the plan followed (rows S1 to S6). Each row gives the failing case, its
severity, the fix that is now in the design or the reason for none, and the bench run or layout run
that covers it. Bench runs are named as in the testbench's run list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - lkp_open as a level let the frame buffer start the next replay right after lkp_last. Its beats
       were dropped until lkp_open rose mid-replay, so about 1,200 pixels a frame lost their flags and
       later flags were misaligned.
     - lkp_open grants exactly one replay and falls after its first beat. Accept or drop is decided at
       the first beat and kept to the last.
     - bench run replays
   * - R2
     - high
     - After reset or enable, smoothing of frame 0 waited for a replay of a frame that never came, and
       the engine deadlocked from frame 2 on.
     - A "copies free" state, set by reset and idle and by the last replay beat passing the copies.
     - bench runs workload, enable
   * - R3
     - high
     - A missing lkp_last left lkp_open high, a missing acc_last merged frames until counts saturated,
       and a disable at pair 8,000 followed by enable accumulated the remainder as a frame.
     - FRAME_PAIRS register, close at the marker or the count, sticky length error. Frames now open
       only at a first marker (S4).
     - bench runs markers, enable
   * - R4
     - high
     - The AHB slave held HREADYOUT low in fabric reset and lost the first address phase after release.
       A request raised before a core reset could run after it.
     - rst_fab_n is a synchronous reset timed like an AHB input, HREADYOUT high with OKAY in reset.
       Each handshake side acts on the other's level only once it has seen it idle.
     - bench runs reset_fab, reset_core, reset_both
   * - R5
     - high
     - The lookup split put 335 ps in R0 to R1 and 525 ps in R1 to R2, and the wire to the copies fell
       in a balanced stage.
     - Stage 1 takes the subtract, partial products and compression, stage 2 the add, rounding and
       saturation, stage 3 the segment select, compares and address. R3 stays in the west band.
     - routed stage-balance table (make stage-balance): 850.0, 849.0 and 798.2 ps, spread 51.8 ps
   * - R6
     - medium-high
     - The write-back buffer could evict an entry with a pending read or one hit in the same cycle, and
       it had no room for the pairs in flight behind acc_ready.
     - Victims only among entries that hold data and were not hit. A write-back per queued write. An
       increment queue sized for the pairs in flight.
     - bench runs workload, hot, uniform (counts checked through the flags and SEG_PIXELS)
   * - R7
     - medium-high
     - The cell estimate was 60,000 to 65,000 at W = 8, above the planned 50,000, and the histogram
       update was in no budget.
     - Cell count by unit at the first synthesis, W then set to come nearest 50,000.
     - first synthesis cell report (runs table)
   * - R8
     - medium
     - With N = 4 the sustained workload needed 17,038 cycles to accumulate, which set the frame
       period.
     - Workload defined, N = 8, the uniform case reported as the bank-conflict case.
     - bench runs workload, uniform
   * - R9
     - medium
     - At W = 16 a segment streamed in 32 cycles but its scan took 64, and the scanned histogram was
       overwritten.
     - Scan only levels 0 to 45 at max(1, W/8) levels a cycle, budget by width.
     - bench run workload at the selected width
   * - R10
     - medium
     - Synchronous reset did not reach registers behind a closed clock gate. SDFL is a falling-edge
       flop.
     - Clock gates of groups with reset flops are enabled during reset. Rising flops map to SDFH only.
     - bench run reset_both; four-state check after reset on the RTL and the final netlist (make xcheck,
       make xcheck-netlist)
   * - R11
     - medium
     - The estimate for the 350 ps insertion cap was about 343 ps with LVT cells (430 ps with RVT).
     - LVT clock cells, M5 wire estimate, clock gates as leaf drivers, a trial tree.
     - insertion-delay script on the routed tree (make insertion-delay): 307.3 ps at SS
   * - R12
     - medium-low
     - The 868 fakeram inputs need 50 ps of hold and were about 30 ps short, which meant about 4,300
       hold buffers.
     - SRAM clock pins one tree level early, and the R3 wire used as hold delay.
     - hold at FF in the whole sign-off runs: -1.8 ps before the hold ECO stage, +8.3 ps after it

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Accumulation takes about 16,676 cycles and replay with turnaround about 16,965, so
       accumulation gains about 289 cycles a frame. After some 56 frames only the clearing of a set held
       back frame k+2, which then arrived before frame k was replayed and overwrote it in the two-frame
       buffer.
     - A new accumulate frame opens only while at most one earlier frame has not finished its replay.
       The first two frames need no wait.
     - bench run enable (slow frame buffer)
   * - S2
     - high
     - Clearing enable while frame k accumulated and frame k-1 replayed discarded frame k, and every
       later replay was looked up in the next frame's histogram.
     - After enable is cleared no new frame opens, and every closed frame is still smoothed, granted and
       replayed before the engine is idle.
     - bench run enable
   * - S3
     - high
     - Configuration could be written while enable was 0 but the last frames were still in progress, so
       part of a frame was binned with the new breakpoints.
     - Configuration writes and setting enable are accepted only while idle (STATUS.idle), otherwise
       answered ERROR.
     - bench runs errors, enable
   * - S4
     - high
     - With no first marker, one frame-length error (an extra pair, or a false early last) made a stray
       frame, and every later replay met the wrong histogram.
     - acc_first and lkp_first ports. A frame or replay opens only at a first marker, and pairs between
       a close and the next first marker are discarded.
     - bench run markers
   * - S5
     - high
     - A false lkp_last dropped the rest of a replay as a new replay, lkp_open rose during it and could
       never fall, and both streams stopped.
     - lkp_open does not rise while a dropped replay is in progress.
     - bench run replays
   * - S6
     - medium
     - The core reset synchronizer's output cleared the port flops asynchronously with respect to the
       clock, so acc_ready or flg_valid could change inside a neighbour's setup window.
     - Two more clk_core flops without reset after the synchronizer. Their output is the only reset of
       the core logic, clock-gate enables and port gates. The minimum reset length covers them.
     - bench runs reset_core, reset_both; static timing of the released reset

Review of the changed protocol
------------------------------

The changes of the second review (first markers, the pending-frame rule, drain on disable, idle-only
configuration, the held lkp_open and the registered core reset) were reviewed in the same way, by a
reviewer who had no part in them and who had the requirements, the plan and the changed
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - T1
     - high
     - A core reset alone in mid-traffic discards the rest of the accumulating frame while the frame
       buffer keeps it, so every later replay meets the next frame's histogram and the buffer can be
       overrun again.
     - None in the block: the engine cannot see which frames the buffer holds. The interface now
       requires the frame buffer to be flushed and both streams restarted at a frame boundary with a
       core reset. A frame number on both streams would make the block robust, and is left open.
       Release 1.1 detects a core reset alone: FRAMES restarts from 0 while the frame buffer keeps
       its count, and the software check sees the lasting difference (kde_engine integration notes,
       section Recovery from marker faults). The engine still does not recover by itself, the streams
       still carry no frame number, and recovery is still a core reset with the flush.
     - open; bench run reset_core follows the stated procedure; release 1.1: the reference model's
       FRAMES test of a core reset alone, and bench run reset_core, where FRAMES restarts from 0
   * - T2
     - medium-high
     - After a false lkp_last, lkp_open could rise during the rest of the buffer's replay, and a buffer
       that waits for lkp_open to fall after its last beat then waits for ever.
     - The grant rule is one replay for each rise of lkp_open, and a replay may start right after the
       previous one's last beat when lkp_open rose during it.
     - bench run replays
   * - T3
     - high
     - A source frame that loses its last pairs and its acc_last merges with the next frame, so the
       engine runs one frame behind the buffer and either deadlocks or misaligns every later replay.
     - Closed by release 1.5 (below). Before it: no marker rule survives every single fault; the
       frame number of T1 is the robust fix.
       The interface lists the marker faults that keep alignment. Release 1.1 detects the fault: the
       frame buffer's count of frames stored then stays exactly one above FRAMES[15:0], which the
       software check reports as a loss of alignment (kde_engine integration notes, section Recovery
       from marker faults). Up to release 1.4 the engine does not recover by itself, and recovery is
       the core reset with the flush of T1.
     - closed in release 1.5; bench run markers covers the faults that keep alignment; release 1.1: the reference
       model's FRAMES test of a merged frame, and the T3 case of bench run markers, where the
       software check reports the loss; release 1.5: the engine ends the frame at that acc_first,
       so the fault keeps alignment (D = 0; review of the frame-alignment ECO, rows AL1 to AL4),
       covered by the T3 case and the alignment cases of bench run markers. A lost acc_first and two
       acc_first pairs in a row (AL4) still leave D = 1.
   * - T4
     - medium
     - If the aligner stops inside a frame after enable is cleared, the engine never becomes idle and
       only a core reset helps.
     - None: the interface states it, and a core reset with the flush of T1 is the way back.
     - open (documented)
   * - T5
     - medium
     - The interface said an access right after a core reset is handled normally, but the fabric side
       still answers ERROR for up to three clk_fab cycles, configuration waits for the 256-cycle sweep,
       and transfers in the two cycles before the reset takes hold are lost.
     - The interface now gives these windows and tells software to poll STATUS.idle after a core reset.
     - bench run reset_core
   * - T6
     - medium-low
     - A clearing write against a new error, reads of thresholds during smoothing, and an enable clear
       against an opening pair had no stated outcome, and STATUS had no reset value.
     - Outcomes added to the interface: the error bit stays set, the two reads are order-free, the frame
       may open.
     - bench run errors
   * - T7
     - low
     - Idle did not cover beats still in the lookup pipeline, so a breakpoint write could reach the last
       beats of a replay.
     - Idle requires the last beat to have read the copies, which is after its R3 stage.
     - bench run enable
   * - T8
     - low
     - The frame-rate budget depends on how fast the frame buffer reacts to lkp_open.
     - The interface states the assumed reaction of two cycles.
     - bench run workload

Review of the frame-count ECO (release 1.1)
-------------------------------------------

Release 1.1 adds the read-only register FRAMES, with which software finds the faults of rows T1 and
T3. The plan of the ECO was reviewed before the change in the same way, by a reviewer who had no part
in it and who had the requirements, the plan, the released documents and the RTL (rows E1 to E4).
The changed interface was then reviewed by one engineer who had no part in the change and who had
the requirements, the plan and the changed interface. The reviewer worked cases through it by
reading and ran nothing (rows F1 to F11). Rows B1 and B2 are weaknesses that the testbench's author
found in the bench's own coverage of the change.

A row is closed when its fix is in and a test or run covers it, and closed in part when the tests
cover only some of its cases. It is untested when the fix is in but nothing tests it, and open when
part of the case has no fix, named in the status.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - E1
     - high
     - With FRAME_PAIRS = 16,384, a source frame that loses its last pairs and acc_last takes the
       first pairs of the next source frame and closes by count, and the rest of that frame is
       discarded. The frame buffer's count then stays one above FRAMES[15:0] for good, but the plan
       took a difference of one for the frame in flight, so T3 still looked like a harmless length
       error.
     - The frame buffer counts each stored frame at the transfer of its last pair, and a lasting
       difference on two samples a frame apart, each taken between two FRAMES reads that agree, is a
       loss (kde_engine integration notes, section Recovery from marker faults, refined by F1 and F2).
     - bench run markers (the T3 case: FRAMES reads 0x00050005, D = 1 on both samples, the loss is
       reported); bench run workload (four checks, no loss)
     - closed
   * - E2
     - medium
     - The read-data and read-error next states of the register slave change. Copying their cones
       over and sweeping the dead gates removes cells of the released layout, which the frozen
       placement check counts, and keeping the dead gates leaves cells without a function.
     - The change only adds logic: the FRAMES read term is ORed into each read-data bit and its hit
       masks the read error, both ahead of the response registers (kde_engine specification).
     - sign-off frozen check of the ECO configuration (236 cells added, 0 moved or removed);
       equivalence of the ECO netlist with the resynthesized patched RTL
     - closed
   * - E3
     - low
     - Synthesis gates every enabled group of four bits or more. The 32 counter flops tied straight
       to leaf buffers would be two enabled 16-bit groups without a clock gate, and equivalence
       proves gates as enables, so no check would see it.
     - One clock gate for each counter, enabled by its increment or the reset, driven from the
       nearest leaf that drives clock gates.
     - the ECO's run record (one clock gate per counter, each driving its 16 flops through one clock
       buffer); four-state check and scan shift on the ECO netlist
     - closed
   * - E4
     - low
     - The release testbench probes 0x018 as an unmapped offset (a read, a write and transfer 6 of its
       pipelined sequence) and expects ERROR, so the errors run fails on the patched RTL, and every
       check that runs the bench with it.
     - The testbench patch moves those probes to other unmapped offsets (0x01C, 0x038, 0x418) and adds
       FRAMES to the reset values and to the write test of read-only registers.
     - bench run errors on the patched RTL
     - closed
   * - F1
     - high
     - The frame buffer's count "at the last pair" was undefined for a frame that lost its last
       pair. A frame buffer that counts only pairs with acc_last counts a T3 merge once, as the
       engine does, so the fault goes unseen, and it shows a lost acc_last alone, which is harmless,
       as a difference of one for good. One that counts at acc_first leads by a whole frame.
     - The integration notes (section Recovery from marker faults) define the count: one for each
       frame stored for replay, at the transfer of its pair with acc_last or, when acc_last never
       comes, of the next acc_first. The frame buffer stores frames by its own markers and never
       applies FRAME_PAIRS, so T3 leaves a difference of exactly one for good.
     - reference model's FRAMES test of a merged frame (D of 0, 0, then 1 for good); bench run
       markers (the T3 case). No test of a lost acc_last alone, an acc_first inside a frame or a
       lost acc_first under this rule (see B2).
     - closed in part
   * - F2
     - high
     - The plain rule of a difference of one or more resets a healthy system. With FRAME_PAIRS = 1
       and source frames of 16,384 pairs the engine counts at the first pair and the frame buffer at
       the last, so D = 0xFFFF for about 16,383 of every 16,950 cycles, and samples a period apart
       see it both times. Clearing CTRL.enable after an early close holds D at 0xFFFF for the whole
       reconfiguration.
     - The integration notes (section Recovery from marker faults) read D as a signed number. 0 is
       aligned, and so is 0xFFFF while the frame buffer has not yet counted a frame that the engine
       closed, as when the rest of a source frame closed early is still arriving. Any other value on
       two bracketed samples at least one source frame and its gap apart is a loss.
     - bench run markers: a source frame closed early by count holds D at 0xFFFF on both samples and
       the check reports no loss; a copy of the bench that takes only 0 as aligned fails there. The
       reference model has no case with an early close.
     - closed
   * - F3
     - high
     - The interface pointed to a software check that the integration notes did not have. The notes
       still treated every length error as a loss, which is the harmless case that the ECO is meant to
       tell from T3, and row T3 still read "None yet".
     - The integration notes (section Recovery from marker faults) give the frame buffer's counts,
       the sampling, the signed reading and the recovery, and keep the error bits for release 1.0
       only. Rows T1 and T3 name the detection of release 1.1.
     - bench run markers carries out the check in its T3 case, after an early close and after an
       early acc_last, and bench run workload in every one of its checks, all with the signed reading
     - closed
   * - F4
     - medium
     - The high half had no frame-buffer count and was in no check. A replay shorter than
       FRAME_PAIRS that loses lkp_last stays open, so the engine stops with STATUS 0x8 and its replay
       count stays one behind for good. After a drop, a frame buffer that moves on to the next frame misaligns every
       later replay while both low halves agree.
     - The frame buffer counts the replays it sent, at their last beat. In an aligned system that
       count less FRAMES[31:16] equals DROPPED while DROPPED has not saturated, and any other
       difference is a replay merged or lost (kde_engine integration notes, section Recovery from
       marker faults). None for a move-on after a drop: the counts cannot see it, and the drop itself
       shows as ERROR.drop.
     - bench runs replays (the high half counts none of the dropped replays) and errors (FRAMES after
       65,540 dropped replays); reference model's test that a dropped replay is not counted. Every
       sample of the bench's check also computes E = R - FRAMES[31:16] - DROPPED, which stays 0 in
       the workload, the T3 case and the early closes. No run loses an lkp_last or lkp_first across
       a check.
     - open (move-on after a drop)
   * - F5
     - medium
     - A flush of the frame buffer without a core reset, or an overrun, loses frames that both sides
       have already counted, so the counts stay equal while the next replays meet old histograms.
     - The integration notes (section Recovery from marker faults) state that FRAMES sees only losses
       inside the engine, and allow the flush only together with a core reset.
     - no test; the fault lies in the frame buffer, and the bench's frame buffer flushes only with a
       core reset
     - untested
   * - F6
     - medium
     - Nothing said that the frame buffer's counts restart with the flush. If they do not, an aligned
       system shows the old count after the recovery of T1, and software resets it in a loop. The
       frame buffer could also count the closes of the two cycles before the reset takes hold, which
       the engine loses.
     - The frame buffer clears both counts with the flush, before the first transfer after the core
       reset, and counts only frames that it keeps, so the closes lost at the reset are lost on both
       sides (kde_engine integration notes, section Recovery from marker faults).
     - bench runs reset_core (FRAMES 0 after each reset, 0x00000001 after the first frame),
       reset_both (0 after both resets from a random start) and markers (the T3 case after a core
       reset with the flush); reference model's core reset test (closes pending at the reset are
       lost). No test places a close in each of the two cycles before the reset takes hold.
     - closed in part
   * - F7
     - low
     - The interface fixed the order of a read against an increment while the plan left it free, and
       gave no bound on the edge at which a read executes, so a testbench could not tell which reads
       must be exact.
     - A read takes both halves at one clk_core edge between its address phase and its response, and
       software takes a read near an increment as either count (kde_engine interface, section
       Alignment with the frame buffer).
     - the bench's window check on every FRAMES read of every run; bench run enable (a read against
       each forced close and replay end at delays of 2 to 16 cycles)
     - closed
   * - F8
     - low
     - The row "a pair or beat inside an open frame or replay: unchanged" also matched the
       FRAME_PAIRS-th pair, which closes the frame, and an acc_first pair that is also the
       FRAME_PAIRS-th. The plan counted in the cycle of the pair, the interface at the edge that ends
       cycle c + 1.
     - The row now reads "any other pair or beat", and the increment at the edge that ends cycle c + 1
       is the only timing given (kde_engine interface, section Alignment with the frame buffer).
     - bench run markers (a frame closed by count must count); reference model's count of closes,
       with frames of one pair at FRAME_PAIRS = 1
     - closed
   * - F9
     - low
     - A wrap needs 65,536 closes, about 37 million cycles even with frames of one pair, which the
       bench cannot reach, so a counter that saturated would pass it. "About every 1.1 s" held only
       for full frames.
     - The interface gives the wrap as 65,536 counts and the 1.1 s at the frame period of section
       Throughput (section Alignment with the frame buffer). No preset or formal property was added.
     - reference model's wrap test (both halves from 0xFFFF to 0, and D across the wrap). The bench
       does not reach the wrap.
     - open (bench)
   * - F10
     - low
     - "scan_en has no effect on the counts in functional operation" said nothing, since scan_en is
       low in operation. The 32 new scan flops change the chains, and the counts are undefined after
       scan until a core reset.
     - Scan shift changes the counts like every other register, and a core reset after test clears
       them (kde_engine interface, section Alignment with the frame buffer). The integration notes
       (section Scan) give the chain of release 1.1 that takes the 32 new flops and its length.
     - scan shift simulation through every chain of the ECO netlist (8 chains, 13,897 flops);
       four-state check on the ECO netlist
     - closed
   * - F11
     - low
     - ID is unchanged, so software can tell release 1.1 from release 1.0 only by the answer to a
       read of 0x018.
     - The interface states that probe: OKAY in release 1.1, ERROR in release 1.0 (section Alignment
       with the frame buffer, and the Register map).
     - bench run errors (FRAMES reads OKAY on the patched RTL); the patched bench fails every run on
       the release 1.0 RTL, where 0x018 answers ERROR
     - closed
   * - B1
     - low
     - Which count a read returns at an increment cannot be seen from the ports, so the bench accepts
       either, and an increment one cycle late would mostly pass.
     - None: the order at the ports is free by the interface. The bench bounds the window of each
       read but cannot place the increment within it.
     - bench run enable (reads at delays of 2 to 16 cycles: 2 to 6 return the new count, 7 to 16 the
       old)
     - open
   * - B2
     - low
     - The bench's frame-buffer count first took a source frame's last pair as the frame's end,
       which is right for the workload and the T3 case but not for a missing or doubled acc_last.
     - The bench now counts by the rule of the integration notes (one at each acc_last, and at an
       acc_first while a frame is open). The alignment check runs at three points of the markers
       case (the early close, the early acc_last and the T3 case), not after every marker fault.
     - bench runs markers and workload
     - closed in part

The reviewer found these cases sound:

* A close by acc_last, and a close by count when FRAME_PAIRS equals the source frame, count once at
  the edge that ends cycle c + 1. A frame of one pair counts once, and acc_ready falls for a cycle
  after it, so no increment is lost.
* Pairs discarded after an early or counted close, and a short source frame that ends in acc_last,
  do not count and keep alignment. An acc_first inside an open frame is counted right by the
  engine's own rules.
* T3 under the frame-buffer rule of F1 gives D = 1 at the next acc_first, 0 until the next source
  frame ends, then 1 for good.
* A replay ended by lkp_last or by count counts once. An early end shows only as a passing -1.
* CTRL.enable cleared in mid-frame, or in the cycle of an acc_first, lets the open frame and the
  granted replays count and then stops the counts. T4 shows in STATUS, not in FRAMES.
* A core reset alone, in mid-frame or mid-replay, clears FRAMES, leaves the open frame uncounted and
  loses a close that would count at or after the reset edge. Without a flush the difference is large
  and shows.
* A fabric reset alone, also during a read, keeps the counts. Both resets together give 0, a read
  during the core reset answers ERROR, and a read during the sweep returns 0.
* Both halves of a read come from one edge. A write answers ERROR, as 0x018 did in release 1.0. The
  modulo difference is safe across the wrap because the real difference stays small.
* A replay that never comes stops both counts where they agree. It is a stall, shown in STATUS.

Review of the power recovery (release 1.2)
------------------------------------------

Release 1.2 gates the clock of each SRAM by its ce_in term and builds the whole layout again with the
function, pins and outline of release 1.1. The plan of the change was reviewed before design work by
one reviewer who had no part in it and who had the requirements, the plan, the earlier review and
the released design (rows P1 to P3). The changed design (the RTL patch, the flow of release 1.2, its
settings and sign-off configuration) was then reviewed by one engineer who had no part in the change
and who had the requirements, the plan and the changed design. The reviewer worked cases by reading,
ran the bench on both releases' RTL and read the hold correlation tables, and ran no flow (rows L1 to
L5). The status words are those of the frame-count ECO's table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - P1
     - high
     - A single-drive clock gate at the macro's 25 fF clock pin gives about 290 ps of slew and 100 ps
       more delay at SS. That breaks the 80 ps clock-path limit and the macro's 227 ps limit, moves
       the latest SRAM clock pin past 350 ps and turns the hold at the SRAM inputs negative.
     - The ten SRAM gates are ICGx8DC_ASAP7_75t_L behind kde_sram_icg, allowed by release 1.2's flow
       for those instances alone (dont-touch). The gate stands at the sink of its clock net nearest
       the macro, and where that is over 30 um from the pin a clock buffer at the pin drives the pin
       from the gate (two of the ten).
     - own clock-slew check (73.2 ps at SS, 62.6 ps at FF, limit 80) and insertion-delay check
       (317.6 ps at SS); setup at SS and hold at FF in the sign-off run of kde_engine_lp
     - closed
   * - P2
     - medium
     - Over the whole workload run the fill and drain make the gates look better than in continuous
       use, and the goal would be met without any other work.
     - Power is taken over a window of whole frames in steady state, release 1.1 is measured over
       the same window, and the goal is 11.0 mW below it. The hold-buffer goal checks the hold work
       on its own.
     - power check of kde_engine_lp; before-and-after table of the power recovery's run record
     - closed
   * - P3
     - medium
     - Release 1.0's clock-tree stage hangs every macro clock pin on a new buffer of the ungated tree,
       which would bypass the new gates.
     - Release 1.2 has a clock-tree stage of its own (lp/cts.tcl) that takes the gates' clock pins
       off the net for the build and hangs them back on the tree, and leaves each macro pin on its
       gate. Releases 1.0 and 1.1 keep their stage.
     - make signoff checks releases 1.0 and 1.1 against their recorded checksums; equivalence of the
       placed netlist of release 1.2 with its RTL, and the sign-off equiv and rtl checks
     - closed
   * - L1
     - medium
     - The first flow of release 1.2 lowered the hold margin from 10 to 8 ps, reading the
       correlation the wrong way round. On release 1.1's layout the flow's estimate from placement
       is up to 19.5 ps more optimistic than sign-off on the endpoints that sign-off passes by under
       20 ps, and 26 of them exceed 8 ps.
     - The margin stays at 10 ps. The correlation script now counts the endpoints near the edge on
       which the flow is optimistic by more than each margin (7 at 10 ps from placement, none above
       6 ps on extracted wires), and the ECO stage on extracted wires repairs what is left.
     - make hold-correlation on release 1.1; hold at FF in the sign-off run of kde_engine_lp
     - closed
   * - L2
     - medium
     - The SRAM gates alone save about 13.7 mW over the window, more than the 11.0 mW goal, so the
       power goal no longer checks the clock-tree, hold and sizing work.
     - None in the goal, which is the one that the plan sets. The hold work has a goal of its own,
       and the run record gives each lever's estimate and measured figure.
     - the power recovery's run record (power by group on both windows)
     - open
   * - L3
     - low
     - The trunk rule (double width and spacing) is given to nets that drive only tree buffers. A
       net that also drives an SRAM gate counted as a leaf and lost the rule.
     - The trunk test leaves the SRAM gates out. 26 trunk nets carry the rule.
     - clock-tree stage log; clock-slew check; sign-off routing check
     - closed
   * - L4
     - low
     - The first window (grants 0 to 3) ended with about 960 cycles in which no frame accumulates,
       because the workload run has no fifth frame. That credits the gates with about 0.15 mW that
       they would not save in continuous use.
     - The window runs from the grant of frame 0 to that of frame 2 (22,409 to 56,305 ns), in which
       one frame accumulates while the one before it is replayed. Release 1.1 was measured again on
       it.
     - power check of kde_engine_lp on the window
     - closed
   * - L5
     - low
     - Release 1.2's settings could not reach the ECO stage's hold margin or setup tolerance, which
       the ECO stage's own settings set after the settings hook.
     - The ECO stage's settings read release 1.2's settings after their own. The ECO stage's margin
       stays at 10 ps, 3.6 ps over the largest difference seen on extracted wires.
     - make signoff (release 1.0 and 1.1 checksums unchanged); flow log of the ECO stage
     - closed

The reviewer found these cases sound:

* Every cycle type of the count bank (read-modify-write, turnaround read and zero write, sweep,
  smoothing read) and of the lookup copy (read, and a write that takes the port over a read) clocks
  the macro in the same cycles as before, so the latency stays 5 and the frame period 16,949.
* A gated macro holds its last output where the behavioural model gave X. No reader samples it
  outside the cycle after a read, and the bench passes with idle read data randomized.
* The gate's latch closes on the rising edge of its own clock, which comes early. The enable paths
  and the SRAM input setup had at least 354 ps of slack in release 1.1, and the read paths 640 ps.
* SE opens every gate in scan shift, an unknown enable at power-up leaves the memory uncorrupted in
  the model, and the reset sweep holds the gates open.
* The flow edits of release 1.2 cannot change releases 1.0 and 1.1.

Not checked by the reviewer: the final gate placement's slew, insertion and lead (measured since by
the own checks), equivalence with the gate proved as an enable (run since), the skew cost of L3
after routing, four-state runs, and the SLVT share with the SLVT hold cells freed (9.2 %).

Review of the 1.1 GHz speed grade (release 1.3)
-----------------------------------------------

Release 1.3 runs release 1.2's engine with clk_core at 0.909 ns. The plan of the speed grade was
reviewed before design work by one reviewer who had no part in it, with the requirements, the plan,
the earlier reviews, the locked limits and the sign-off command's help (rows S1 to S3). The changed
design (the constraints of the new period, release 1.3's flow settings and sign-off configuration,
the make and check changes, the analysis in the run record and the interface's reset section) was
then reviewed by one engineer who had no part in the change and who had the requirements, the plan
and the changed design. That reviewer worked cases by reading and arithmetic and ran no flow,
sign-off or simulation (rows F13-1 to F13-10). Release 1.3 changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - S1
     - medium
     - A power bound of release 1.2's window energy plus 5 % would let the part of the power that
       scales with the clock grow by about 18 %, since 31.3 mW of power_mw does not scale.
     - The goal bounds power_mw less the constant terms by 1.05 times the clock ratio times release
       1.2's same figure over its own window, at the clock that the bench runs (0.910 ns):
       68.849 mW. The window is re-derived from the same grants at the new period.
     - power check and goal of kde_engine_fast (67.63 mW); release 1.2's netlist over the new window
       gave 67.04 mW
     - closed
   * - S2
     - medium
     - A retiming that adds a register after R3 and sets the ID register to 6 would pass a latency
       limit of 11 while the chip counts 5.
     - The locked limits hold bench_lookup_latency at exactly 5, and release 1.3 changes no RTL.
     - goals of kde_engine_fast (5); bench on the RTL and both netlists at 0.909 ns
     - closed
   * - S3
     - medium
     - An SRAM clock lead cut below about 35 ps brings back hold buffers at the SRAM inputs, and the
       gate enables need the gate's ENA setup on top of the lead.
     - The leads stay set by release 1.2's rule (at least 40 ps ahead of the nearest leaf); the SRAM
       inputs keep +223.0 ps of setup and the gate enables +206.5 ps, which the sign-off timer
       checks with the gate's own setup arc. An own check holds each macro's lead over the
       registers that drive its inputs at 35 ps or more at SS (39.8 to 98.0 ps).
     - make sram-lead-floor (fails on release 1.2's layout, 22.7 ps); setup at SS and hold at FF of
       the whole sign-off run; hold-buffer goal (1,634)
     - closed
   * - F13-1
     - medium
     - No run tests release 1.3's core reset minimum of 10 cycles. The locked testbench applies 9
       cycles, and its synchronizers resolve one fixed way.
     - An own check runs release 1.3's RTL at exactly 0.909 ns with a synchronizer model whose first
       stage takes a change one edge late at random, from random start states, with both resets at
       10 and 3 cycles, alone and together, at every clk_core offset of an AHB write and read across
       the handshake. It passes on four seeds and fails with a 1-cycle fabric reset. At the ports it
       cannot tell a core reset of 4 cycles from one of 10: a probe inside the handshake saw requests
       executed after core resets of 8 cycles or fewer and none at 9 or 10, and the engine refuses
       those writes during its sweep, so they never show at the ports.
     - make fast-reset-length and its failure test; run record of the speed grade
     - partly closed
   * - F13-2
     - low
     - The record's reasoning for the 10-cycle core reset compared 9 cycles with 3 clk_fab plus 3
       clk_core periods, a test that 10 cycles and release 1.2's 9 cycles at 1.0 ns would fail too.
     - The record and the interface state the rule as the least N with N Tc > 3 Tf + Tc (8.18 ns
       against 8.41 ns for 9 cycles).
     - kde_engine interface, section Resets
     - closed
   * - F13-3
     - low
     - The bench's 1 ps steps round the half period, so clk_core runs at 0.910 ns and the power is
       measured 0.11 % slow.
     - The goal is taken at 0.910 ns (68.849 mW instead of 68.890 mW), and the configuration and
       record say so.
     - power item of the sign-off run ("runs clk_core at 0.91 ns")
     - closed
   * - F13-4
     - low
     - Release 1.3's hand-off stamps did not hash its functional SDC, so a constraint edit that left
       the layout alone left stale views.
     - The hand-off targets of release 1.3 hash the constraints of the new period.
     - make handoff (release 1.3)
     - closed
   * - F13-5
     - low
     - A plain make handoff built release 1.2's views, while fast/fast.mk said release 1.3.
     - The default release is 1.3, and the comments say which release each value builds.
     - make handoff
     - closed
   * - F13-6
     - low
     - CI judges neither release 1.3's goals nor its SRAM gating, so a latency change shows only in
       make signoff.
     - The SRAM gating check runs in CI. The goals stay in make signoff, because the power goal
       needs the routed layout's power check and a sign-off run with a goal it cannot measure fails.
     - make fast-ci; make signoff
     - partly closed
   * - F13-7
     - low
     - make signoff took release 1.3's flow as a prerequisite, so a failure of that flow stopped the
       judgement of releases 1.0 to 1.2.
     - Release 1.3's flow runs inside the recipe, and its failure is listed like any other step.
     - make signoff
     - closed
   * - F13-8
     - low
     - The runs behind the 20 ps leaf skew were not recorded, nor the clock-slew miss of the 40 ps
       layout.
     - The run record gives run 1, trials A and B and run 2, with their figures, and the slew of run
       2 (59.9 ps).
     - run record of the speed grade
     - closed
   * - F13-9
     - low
     - Two lever estimates fell short of their miss (the accumulate stage and the lkp_valid port
       path) and gave the chain as 340 and 380 ps.
     - The record uses 380 ps and names sizing for the rest. Synthesis at the new period closed both
       before any other lever (+37.2 and +28.8 ps).
     - run record of the speed grade
     - closed
   * - F13-10
     - low
     - Nothing enforced the 35 ps floor of the SRAM leads; the clock-tree stage only prints them.
     - The own check sram-lead-floor fails under 35 ps at SS on the final layout.
     - make sram-lead-floor and its failure test
     - closed

The reviewer found these sound: the constraints of the new period (only the period, the crossing
bound and the core reset's bound change), the port budgets of 509, 409 and 459 ps, the crossing
exceptions between a 0.909 ns and a 2.5 ns clock, the clock-path slew limit, the port-register window
of 45.5 ps, the power arithmetic and window, the IR estimate, the reset rule's values (10 and 3), the
analysis tables' totals, and that none of the edits changes releases 1.0 to 1.2 in content (their
rebuild to the recorded checksums was run since). Not checked by the reviewer: any path delay of the
release 1.3 layout, synchronizer MTBF at 1.1 GHz, and the CI time.

Review of the spare cells (release 1.4)
---------------------------------------

Release 1.4 lays release 1.3 out again with spare cells for metal-only ECOs. The plan's section on
spare cells was reviewed before design work by one reviewer who had no part in it, with the
requirements, the whole plan, the earlier reviews, release 1.3's run record and flow settings, the
kit's views and the sign-off command's help (rows SP1 to SP5). The changed design (the release's
flow folder, the clock-tree and ECO stage options, the spare check, the rehearsal, the sign-off
configurations, make and CI, and the specification's section Spare cells) was then reviewed by one
engineer who had no part in the change, with the requirements, the plan and the working build's
results. That reviewer worked by reading and arithmetic and ran no flow, sign-off or simulation
(rows R14-1 to R14-14). Release 1.4 changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - SP1
     - medium
     - A check that fails on every spare input not tied and every spare output that drives
       anything fails about 440 times on the spare flops and gates, whose clock, scan and enable pins
       are connected by plan.
     - The tie and open-output rule holds for the spare logic cells. The flops and gates are
       checked pin by pin against the specification's table.
     - make spare-check on the placed and final layouts; make spare-check-fails
     - closed
   * - SP2
     - medium
     - A dont_touch spare clock gate stops the tree builder from moving its clock pin.
     - Only the spare logic cells and ties are dont_touch. The builder moves the gates' and flops'
       clock pins, and the copies that it makes of a spare gate are folded back into the group's
       gate after the build.
     - clock-tree stage of release 1.4 (21 copies folded); make spare-check (every gate on the tree,
       no copy left)
     - closed
   * - SP3
     - medium
     - A regular grid of about 40 groups leaves cells 27 to 34 um from a spare.
     - The plan's five columns of eight rows left 24.2 to 25.2 um as built, because the cells in the
       gaps between stacked macros and in the strips under and over the macro columns were not in
       its estimate. Release 1.4 has six columns (two in the update channel) whose spans reach
       halfway into the neighbouring macro columns, and nine rows at the heights of those gaps and
       halfway between them: 54 groups, largest distance 18.39 um.
     - make spare-check (distance by kind, bound 20 um)
     - closed
   * - SP4
     - medium
     - A rehearsal with the gate's enable left low passes the frozen check, DRC and LVS although
       the flop never loads.
     - In release 1.4 every spare gate is enabled from its group's tie-high (a gate held low left
       44 scan inputs unconstrained at sign-off), so the rehearsal moves a flop's D onto a register's
       output through a spare buffer. It is judged by the frozen base layers, DRC, LVS and timing in
       both modes, and by a gate-level simulation in which the spare flop must follow the register
       every cycle and must not on release 1.4's own netlist.
     - make spares-rehearsal (its sign-off configuration and both simulations)
     - closed
   * - SP5
     - low
     - Unused spares are said to draw no clock power, yet each gate's clock pin and the tree wire
       to it switch every cycle.
     - With the gates enabled the flops' clock pins switch too. The spares' share is taken from the
       power check's per-instance table: 0.247 mW (flops 0.146, gates 0.101), and about 0.01 mW
       for the tree wire and pins that feed the gates (estimate). Power stays under the goal.
     - power check and goal of kde_engine_spares (67.69 mW against 68.849 mW)
     - closed
   * - R14-1
     - medium
     - The measured figures of the spares (cells, area, hold buffers, distance, power) and the runs
       behind the changes from the plan were in no document.
     - The run record of release 1.4 gives the plan's estimates beside the measured figures and
       each run that decided a change, with its report lines.
     - runs/spares.rst
     - closed
   * - R14-2
     - medium
     - The equivalence reference was written after timing-driven global placement and held its
       2,707 buffers, so the recorded synthesized cell count carried them.
     - The reference is written by a stage of its own from the floorplan with the spare groups
       added, unplaced, by the same script as the placement stage uses; the layout is unchanged.
     - equiv and size of kde_engine_spares
     - closed
   * - R14-3
     - medium
     - make spares-rehearsal ran the sign-off checks alone, which pass when the spare flop never
       loads; the simulations were separate targets.
     - The rehearsal target runs both simulations after its sign-off run and fails unless the
       rehearsal netlist passes and release 1.4's own netlist fails.
     - make spares-rehearsal
     - closed
   * - R14-4
     - low
     - With every enable already on the tie-high, no rehearsal moves a gate's enable, the ECO that a
       gated register needs.
     - Not rehearsed. The integration notes describe the move; the next ECO will be its first
       use.
     - none
     - open
   * - R14-5
     - low
     - The spare check's damage tests covered 4 of its rules.
     - Damages added for an enable moved to the tie-low, a flop clocked from the tree, a scan enable
       taken off, an extra load on a QN, a flop recorded in the other clock's chain, a gate clock
       behind an inverter and two flops swapped in the chain record; the removed group must show the
       distance failure too. Each of the eleven fails on its own damage.
     - make spare-check-fails
     - closed
   * - R14-6
     - low
     - A spare gate under an odd number of tree inverters only gave a note.
     - It fails the check.
     - make spare-check
     - closed
   * - R14-7
     - low
     - A spare flop's SI was only required to have one driver.
     - The check follows each spare flop's SI back to its chain predecessor in the chain record.
     - make spare-check
     - closed
   * - R14-8
     - low
     - Folding a spare gate's copy stopped the clock-tree stage when the copy was alone on its leaf,
       and a copy of a copy was not folded.
     - A leaf left with no load loses its buffer, and so on up the tree; every copy prefix is
       stripped. Neither case occurs on release 1.4's placement.
     - clock-tree stage of release 1.4
     - closed
   * - R14-9
     - low
     - The ECO setup floor of 1,000 ps left clk_fab at FF (1,034 ps) out of the tolerance.
     - The floor is 2,000 ps, which holds both functional clocks to it.
     - ECO stage of release 1.4
     - closed
   * - R14-10
     - low
     - The specification put each spare flop in the chain of its column; the chains are stitched
       by place and spread a column over several chains.
     - The specification says so.
     - kde_engine specification, section Spare cells
     - closed
   * - R14-11
     - medium
     - The equivalence of release 1.4's placed netlist, with 108 flops that the RTL lacks, and CI
       with release 1.4's targets had not run.
     - make spares-equivalence gave EQUIVALENT; CI ran on a clean clone (README, section Building
       and testing).
     - make spares-ci; CI
     - closed
   * - R14-12
     - low
     - make signoff ran release 1.3's RTL-only checks twice.
     - Release 1.4's own checks leave out the four-state check of the RTL, SRAM gating and the
       reset lengths, which release 1.3's set runs on the same RTL.
     - make spares-own-checks
     - closed
   * - R14-13
     - low
     - Every layout stamp hashes tools/tools.mk, so a simulator option reruns every release's
       layout.
     - Kept: the stamps follow the tool commands as a whole, and the releases rebuilt to their
       checksums after the change.
     - make signoff (checksums)
     - open
   * - R14-14
     - low
     - The README described release 1.3 as the default of make handoff and left release 1.4 out of
       make signoff and CI.
     - Updated with release 1.4.
     - README
     - closed

The reviewer found these sound: the clock-tree options leave releases 1.2 and 1.3 unchanged (their
rebuild to the checksums was run since), the mix and every pin's connection against the
specification, the timing, hold, insertion delay and hold-buffer figures with the spare flops
clocked, the power against its goal, the rehearsal's change being metal-only, and the monitor's
logic. Not checked by the reviewer: the rehearsal's sign-off verdict and simulations, release 1.4's
hand-off views and abstract, and whether a group's BUFx2 can stand in for the flow's HB cells in a
hold ECO.

Review of the frame-alignment ECO (release 1.5)
-----------------------------------------------

Release 1.5 makes the engine end a frame where the frame buffer ends it, as a metal-only ECO on
release 1.4's routed database (row T3). The plan's section on frame alignment was reviewed before
design work by one reviewer who had no part in it, with the requirements, the whole plan and the
released interface, integration notes, frame control and sign-off configuration. That reviewer
worked the rule cycle by cycle by reading and arithmetic and ran no flow (rows AL1 to AL4).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - AL1
     - medium
     - A frame closes at acc_first with first pending set while an earlier replay still runs, and
       software clears CTRL.enable to reconfigure. If clearing enable cleared the bit, the rest of
       the source frame would arrive with no frame open and be discarded, while the frame buffer
       stored it (D = 1 for good).
     - The bit is cleared only when a frame opens and by the core reset. While the opening is
       refused acc_ready is low, so the pair that opens the frame is the one after the closing pair,
       across a reconfiguration too.
     - bench case align_enable (in run markers, and alone as +test=align_enable): enable cleared
       with the bit set, new configuration, enable set again, D = 0 and flags against the model;
       the model's test of the same case
     - closed
   * - AL2
     - medium
     - The change uses up some kinds in a group, whose place is then farther than 20 um from the
       next spare of that kind, and the spare check's bound fails on the ECO layout.
     - The spare check reads the ECO's list of used spares. The bound holds at every cell whose
       nearest spare of a kind is not in a group that used that kind up; at the others the check
       reports the largest distance (review row R15-10). A moved gate enable lists both flops.
       Release 1.5 used up INV, NAND2 and AOI22 in group 20 (largest distances 21.17, 21.09 and
       24.12 um, at about 1,230 cells whose nearest spare of the kind was there).
     - make align-spare-check; make align-spare-check-fails (eleven damages, a used spare missing
       from the list among them)
     - closed
   * - AL3
     - medium
     - The markers case has a source frame with acc_first at pairs 0 and 50, replayed as one frame.
       Under the new rule the engine closes a 51-pair frame and opens a 205-pair frame, and the
       bench's tracker and replays expect one.
     - The markers case's lookup stream replays that source frame as the frame buffer stores it, as
       two frames, with expected files from the patched model, and the bench's accumulate tracker
       follows the new rule.
     - bench run markers
     - closed
   * - AL4
     - low
     - Pairs j and j+1 both carry acc_first inside an open frame. The frame buffer ends a frame at j
       and a frame of one pair at j+1, while the engine closes at j and opens at j+1, so D = 1. The
       same holds for acc_first with acc_last on one pair inside an open frame.
     - None in metal: it needs a frame number on the streams. The interface and the integration
       notes give D = 1 for both.
     - bench case align_twice (D = 1); the model's tests of both cases
     - open

The changed design (the patches, the ECO stage, the spare check, the mutant and gate-level targets,
make, CI and the documents) was then reviewed by one engineer who had no part in the change, with the
requirements, the plan and the working build's results. That reviewer worked by reading and
arithmetic and ran no flow, sign-off or simulation (rows R15-1 to R15-13). It found the ECO's gate
equations equal to the RTL patch in every state, the unreachable ones included, and the rule, the
model and the bench's tracker in agreement at every case it worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - R15-1
     - medium
     - One own mutant survived: without the length error's acc_first term, a pair with acc_first on
       the FRAME_PAIRS-th pair sets no error, but the sticky bit was already set.
     - The bench clears ERROR before that pair and expects acc_length from it alone, at FRAME_PAIRS
       256 and 2.
     - make align-mutants (12 of 12 killed)
     - closed
   * - R15-2
     - medium
     - The whole sign-off run had not yet seen the final bench, with the alignment cases in the
       markers run.
     - Release 1.5's release build runs the whole sign-off on the final sources.
     - make signoff, release run
     - closed
   * - R15-3
     - low
     - acc_first's setup slack fell from about 123 ps to 19 ps at SS, and the block's worst path is
       now this port path; the new nets are long and driven by x1 cells, and no crosstalk analysis
       was run.
     - Accepted and stated: the run record and the integration notes give the margin, and the
       hand-off timing views carry it.
     - run record; integration notes, section Timing models and their limits
     - open (no crosstalk analysis)
   * - R15-4
     - low
     - The sign-off DRC deck runs on a sample of windows, which need not hold the rerouted nets.
     - Stated in the run record; the router's check of the whole layout and LVS cover the new wires.
     - run record
     - open (documented)
   * - R15-5
     - low
     - Row T3 still read open, and the integration notes gave T3's signature and the engine's old
       behaviour as current.
     - T3 is closed by release 1.5; the notes give the release 1.5 signature (acc_length, then
       lkp_length) and mark the old behaviour as up to release 1.4.
     - this review; integration notes
     - closed
   * - R15-6
     - low
     - The interface said that only a pair with acc_first can open a frame in the cycle after enable
       is cleared, and the specification's wording of acc_end was ambiguous.
     - Both sentences are corrected.
     - interface, section Frames; specification, section Frame sequencing
     - closed
   * - R15-7
     - low
     - The run record miscounted the rerouted nets, gave no mutant result and left out what went
       unchecked.
     - Corrected.
     - run record
     - closed
   * - R15-8
     - low
     - The README described the old CI and make signoff and had no release 1.5 column.
     - Updated with the release figures.
     - README
     - closed
   * - R15-9
     - low
     - No hand-off views of release 1.5 had been built, and the changed acc_first timing needs new
       timing models.
     - make handoff (release 1.5 by default) built and read back all eleven views, and the abstract
       equals release 1.4's. The integration notes tell the chip team to take the new timing models,
       and that ID does not change.
     - make handoff, make handoff-fails, make align-abstract-compare
     - closed
   * - R15-10
     - low
     - Once a group used up a kind, the spare check dropped that kind's bound over the whole die.
     - Only cells whose nearest spare of the kind is in the used-up group are exempt; the bound holds
       everywhere else. The nearest spare is found on the layout under check, so a group removed
       next to group 20 would move some of its cells' nearest spare into group 20 and exempt them;
       in an ECO layout no spare can be removed, because the sign-off's frozen check holds the base
       layers to release 1.4's.
     - make align-spare-check; make align-spare-check-fails (a removed neighbour group fails the bound
       for the used-up kinds too); frozen of kde_engine_align
     - closed
   * - R15-11
     - low
     - The own mutants had none for review row AL1, and ran every alignment case twice.
     - A mutant that clears the bit while CTRL.enable is 0 is added, and the mutants run the markers
       run alone, which holds every case.
     - make align-mutants
     - closed
   * - R15-12
     - low
     - The ECO stage told a clk_fab group by its clock net's name, and did not check that a spare was
       still free.
     - It traces each group's clock to its port, and refuses a spare whose inputs or D are off the
       tie-low.
     - ECO stage of release 1.5
     - closed
   * - R15-13
     - low
     - CI dropped the function groups of release 1.3's RTL, and its time with release 1.5's targets
       was not measured.
     - Release 1.5's RTL is release 1.4's with the frame-control change, and CI runs the function
       groups on the newest RTL; the SRAM gating and reset-length checks of release 1.3's RTL stay.
       CI passed in 1,364 s (release 1.5's run record).
     - CI
     - closed

Review of the compact derivative (release 1.6)
----------------------------------------------

Release 1.6 lays release 1.5's function out again at 1.0 GHz in a smaller outline of its own
(kde_engine specification, section Compact derivative). The plan's section on the derivative was
reviewed before design work by reviewers who had no part in it, with the requirements and the whole
plan. They worked its budgets, column heights and tree rules through by arithmetic and from the
earlier releases' run records (rows RV16-1 to RV16-5).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - RV16-1
     - high
     - The plan built the tree as release 1.2 did, the one layout at 1.0 GHz. That rule put each
       macro 40 ps ahead of its nearest leaf, with leaves balanced to 40 ps, and two leads over the
       registers that drive a macro's inputs came out at 22.7 and 32.4 ps, under the 35 ps floor.
       Release 1.2's tree stage also lacks the BUFx4f ahead of each SRAM gate (release 1.3 missed
       the clock-path slew at 84.4 ps on a net with four gates) and the fold-back of the tree
       builder's copies of spare gates (release 1.4 failed the structure check on a copy's
       undriven enable).
     - The tree is built by release 1.4's tree stage at 1.0 ns: leaves at 30 ps, a BUFx4f ahead of
       each SRAM gate, spare gates enabled and copies folded back. Each gate's rule reads the lead
       over the mean arrival of the macro's input registers, and the 35 ps floor is checked on the
       tree stage's database as well as on the final layout.
     - make compact-sram-lead-cts and sram-lead-floor in make compact-own-checks (with their
       failure tests); make clock-slew; structure in the sign-off run
     - closed
   * - RV16-2
     - medium
     - The lookup copies were kept as laid out, and the column placement puts n + 1 equal gaps of at
       least 4 um around a column: 168 + 3 x 4 = 180 um against a core of 179.28 um, so the
       floorplan stops on the copies' column. The bank pairs fail the same way as two 84 um items.
     - Every column spans the core from its south to its north edge with one gap in its middle
       (10.704 um for the banks, 11.28 um for the copies), placed by the derivative's own column
       placement. The AHB slave, handshake and scan-port buffers move into the south ends of the
       bands.
     - the floorplan stage's macro check; make compact-check-floorplan and compact-floorplan-final
       (columns that span the core with one gap)
     - closed
   * - RV16-3
     - medium
     - The plan claimed every target of the mission while the outline's rule (53 % at the start)
       cannot hold: (8,280 + 115 + 8,427) / 26,594 = 63.3 %, which fails the outline check and sits
       at the edge of the placement check's window. Only a maximum of 29,500 um2 was to be locked, so
       each floorplan attempt could hand the chip another abstract, and whole-site rounding of the
       plan's largest outline gives 2,744 sites and 29,510 um2, over the goal.
     - The outline is fixed before layout: die 156.762 x 188.114 um (2,743 sites of core width,
       29,489 um2), locked as 29,488 to 29,490.5 um2. The outline is the one target that the
       derivative replaces, and its floorplan checks take its own starting utilization (63 %).
     - die_area_um2 goal of kde_engine_compact; make check-outline and the floorplan checks in make
       compact-own-checks and compact-ci
     - closed
   * - RV16-4
     - medium
     - CI took 1,364 s on release 1.5, 164 s over 20 minutes, with three placement flows. The
       derivative's flow in place of one at best keeps that time, and reset-length and gating runs
       on release 1.5's RTL beside release 1.3's make it longer.
     - The derivative's flow takes the place of the placement flows of releases 1.0 and 1.4, which
       make signoff still runs with their checks, and its reset-length and gating runs take the
       place of release 1.3's. CI is timed on a fresh clone before landing.
     - CI time in the derivative's run record
     - closed
   * - RV16-5
     - low
     - In an abutted pair of like orientation, the lower macro's top VDD pin on M4 (y 41.856 to
       41.952 um) and the upper macro's bottom VSS pin (42.000 to 42.096 um) stand 0.048 um apart,
       under M4's 0.072 um spacing. The fakeram views have no GDS, so sign-off DRC would not see it.
     - The macros of a pair stand at least one row apart (0.288 um on the M4 track grid) with a
       placement blockage between them.
     - the derivative's column placement; the floorplan check's macro spacing (make
       compact-floorplan-final-fails moves one macro onto its neighbour)
     - closed

The changed design (the flow, floorplan and pin scripts, the shared stages it opened, the checks and
their failure tests, the sign-off configuration, make, CI and the documents) was then reviewed by
one engineer who had no part in the change, with the requirements, the plan, the working build's
reports and its sign-off run. That reviewer worked by reading, arithmetic and short scripts on the
reports and DEFs, and ran no flow, sign-off or simulation (rows R16-1 to R16-9). It recomputed the
outline, column positions and gaps, band areas and densities, and found them as recorded; it found
the same 475 ports on the same edges and layers in the same order as release 1.5's final DEF, the
lead rule as specified, and every figure of release 1.6 in the documents equal to its report.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - R16-1
     - high
     - The documents held placeholders for release 1.6's commit, run, CI time and review status,
       and the README did not say that release 1.6 was not yet signed off.
     - Filled from the CI run and the release run; the README gives release 1.6's sign-off state.
     - README; runs/compact.rst
     - closed
   * - R16-2
     - medium
     - Neither own-check target had passed in one run: the floorplan check counted the fill cells
       of the final layout (91.2 % placed utilization), and its failure test needed an awk function
       that the machine's awk lacks.
     - The floorplan check leaves fill and decap cells out, and the failure test damages the DEF in
       Python. Both targets were run again from end to end on the release layout.
     - make compact-own-checks, make compact-own-checks-fail
     - closed
   * - R16-3
     - medium
     - The band widths did not come from the unit areas, and the band contents that the
       specification named (percentile unit in the update channel, byte select alone in the lookup
       channel) matched neither layout.
     - The specification gives each unit to the band where release 1.2 placed its registers, its
       share of the unit areas beside the measured routed split, and why the widths follow the
       latter. The run record says that the percentile unit and the smoothing engine swapped places
       in release 1.6.
     - specification, section Band widths; runs/compact.rst
     - closed
   * - R16-4
     - medium
     - The release layout's floorplan was judged at global route only after it had been routed, and
       the judge gave no density map or picture of the placed layout.
     - The judge is a stage between placement and the stitch, fails on overflow and prints a
       density map; make compact-placed-picture draws the placed layout. The record states the
       order of attempt 2.
     - make compact-judge (before every stitch)
     - closed
   * - R16-5
     - low
     - The specification said that the IR drop was estimated before routing and the pitch set from
       it, while the estimate came after the first routes, and it did not give the method's reason.
     - The specification states the order and why the mean drop per milliwatt is scaled. The pitch
       stays; the sign-off run measured 2.50 %.
     - make compact-ir-estimate; ir of kde_engine_compact
     - closed
   * - R16-6
     - low
     - The placeable density with and without spares was not reported.
     - The band report gives it: 60.2 % (59.4 % without spares) placed, 64.5 % (63.8 %) final.
     - scripts/region_area.py in make compact-judge; runs/compact.rst
     - closed
   * - R16-7
     - low
     - The failure tests of the hold-buffer and lead-floor checks damaged releases 1.1's and 1.2's
       files, and the starting utilization, the placed window, the column span and the routing-layer
       rule were never shown failing.
     - Release 1.6's own checks of hold buffers and leads fail on its own renamed netlist and
       delayed database. The floorplan check's failure test also moves a copy off the core's edge,
       narrows the window and widens the routing layers. The outline check's failure tests now also
       fail on the starting utilization: a synthesized netlist with every tenth standard cell left
       out gives 59.88 % against 63 %, and the true files held to 66 % give 62.95 %. The test takes
       a release's own starting files and utilization, so a later release can name it too.
     - make compact-own-checks-fail
     - closed
   * - R16-8
     - low
     - compact-floorplan-final and compact-sram-lead-cts took their files from the own-check run, and
       alone read release 1.0's layout.
     - Both take release 1.6's files and checks folder of their own.
     - make compact-floorplan-final, make compact-sram-lead-cts
     - closed
   * - R16-9
     - low
     - Figures and words: flat synthesis 3.5 % smaller (a Liberty against a layout count), 48,737
       cells with the macros, the update channel's computed width, "built again from synthesis",
       and the README's limits of the hold-buffer and lead rows without release 1.6.
     - Corrected to 1.4 %, 48,727 cells, 26.70 um computed (27.0 used), built again from the
       floorplan, and releases 1.2 to 1.6 and 1.3 to 1.6.
     - specification; runs/compact.rst; README
     - closed

Review of the memory derivative (release 1.7)
---------------------------------------------

Release 1.7 builds release 1.5's function on the kit's fakeram7 memories in release 1.5's outline and
pins (kde_engine specification, section Memory derivative). The plan's section on the derivative was
reviewed before design work by reviewers who had no part in it, with the requirements and the whole
plan (rows RV17-1 to RV17-6).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - RV17-1
     - medium
     - The lookup wrapper got only the word address, so with its ports kept it would enable all four
       quarters on every read: about 15.7 mW over the power goal, and the one-quarter gating rule
       fails.
     - kde_lookup_bank gains the read's quarter (bits 3 and 2 of the lane's bin), wired through
       kde_engine from the same bin register as the word address. Only the quarter read is defined
       after a lookup read; the wrapper test compares that quarter after a read and the whole line
       after a line write.
     - make memories-wrapper-test (and its failure test with two quarters swapped); make
       memories-sram-gating (one quarter a read, all four a line write; its failure test enables all
       quarters on a read); power in the sign-off run
     - closed
   * - RV17-2
     - high
     - Release 1.6's IR estimate never sees the 3 mW per macro and has no power ratio in it.
     - The estimate sets 3 mW on each macro as its own power, gives the cells the rest of the power
       goal at one flat activity, and scales release 1.2's sign-off drop by the ratio of the worst
       nodes (and of the 99.9th percentiles and the worst macro pin) against the same analysis of
       release 1.2. On the first placed layout it read 2.19 %, before the first detailed route. On
       the placed layout of the released floorplan it read 3.55 %, driven by one clock gate whose
       whole gated tree, not yet built, draws its power at the gate; on the tree stage's database,
       still before detailed routing, it reads 2.36 %.
     - make memories-ir-estimate; ir of kde_engine_memories
     - closed
   * - RV17-3
     - high
     - Adding or widening M9 straps would change the pin shapes that the drop-in keeps, and sign-off
       treats every M9 stripe as an ideal source.
     - M9 stays exactly as in release 1.5. M8 has twice the straps (1.6 um at 10.8 um), and M7
       straps of 0.544 um every 5.4 um stand over each macro column, where the drop map put the worst
       macro pins.
     - frozen (pins, outline) in the sign-off run; make memories-abstract-compare; ir
     - closed
   * - RV17-4
     - medium
     - A release 1.7 on a chip built for release 1.5's share of the 3 % would see more than 3 %
       while every check of the block passes.
     - The integration notes name release 1.7 a drop-in for release 1.5's abstract, not for its
       power, give its own drop and the share that it leaves to the chip's grid, and say that the
       chip's grid must be checked for it.
     - integration notes, section Memory derivative
     - closed
   * - RV17-5
     - low
     - A 109.0 mW goal would leave about 0.15 mW of the split's fan-out, multiplexers and longer
       wires uncovered.
     - The goal is 109.5 mW.
     - power goal of kde_engine_memories
     - closed
   * - RV17-6
     - low
     - The shared grid stage builds the macro grid for masters matching ``fakeram_.*``, which no fakeram7
       master matches.
     - Release 1.7's grid finds the masters of the block instances by query.
     - grid in the sign-off run; the floorplan stage's count of macros in the grid
     - closed

The changed design (the patch, the models, the floorplan, grid, estimate and tree scripts, the shared
scripts it opened, the checks and their failure tests, the sign-off configuration, make, CI and the
documents) was then reviewed by one engineer who had no part in the change, with the requirements,
the plan, the working build's reports and its sign-off run. That reviewer worked by reading,
arithmetic and short scripts on the reports, and ran no flow, sign-off or simulation (rows R17-1 to
R17-17). It found the wrapper patch sound against the plan and release 1.5's wrappers, recomputed the
column positions, gaps, band widths and densities, the starting utilization and the IR ratios, found
every stage stamp of the working build equal to one recomputed from the committed files, the abstract
equal to release 1.5's, and the sign-off figures in the documents equal to the report.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - R17-1
     - medium
     - The IR estimate neither gated nor preceded detailed routing: the stitch waited only for the
       global-route judge, the estimate never failed above 3 %, and on the released floorplan it was
       taken after attempt 3's route, once attempt 1's sign-off drop was known.
     - The estimate now fails above 3 % (with a failure test at 2 %), and detailed routing waits for
       it (order-only). The run record and RV17-2 give the order of events as it was.
     - make memories-ir-estimate, memories-ir-estimate-fails; runs/memories.rst
     - closed in part (the release layout was routed before the wait existed)
   * - R17-2
     - low
     - The specification read as if the estimate and straps had been written into it before the
       first detailed route.
     - The specification says that the straps and the estimate's target were committed before the
       first detailed route and the text written after it.
     - specification, section Memory derivative
     - closed
   * - R17-3
     - medium
     - The README stated a clean-clone build and a release run before they had happened.
     - The README's release 1.7 column and the verdicts are filled from the clean-clone build and the
       release run once they have run.
     - README
     - closed
   * - R17-4
     - low
     - The new models ignored an unknown ce_in, which the 256 x 128 model turns into an unknown
       array; with the quarter select from the bin, an unknown bin no longer poisons a copy.
     - Both new models spoil the array and the read data on an unknown ce_in, as the 256 x 128 model
       does, and their headers say what they model.
     - memories-wrapper-test, xcheck, bench in the sign-off run
     - closed
   * - R17-5
     - low
     - The run record gave the flag strip's placed share and density as 7.9 % and 38.6 %; the judge
       reads 7.4 % and 43.6 %.
     - Corrected.
     - runs/memories.rst
     - closed
   * - R17-6
     - low
     - Four drawn mutants were said to lie in the wrappers; one is at the reset synchronizer's clock
       pin.
     - Three, named by module.
     - runs/memories.rst; README
     - closed
   * - R17-7
     - low
     - The grants check, on which the power window rests, ran nowhere automatically, and a document
       said CI ran it.
     - The grants check joined release 1.7's own checks (with its failure test); the releases
       document says so.
     - make memories-own-checks, memories-own-checks-fail
     - closed
   * - R17-8
     - low
     - The wrapper test counted a count-bank word as read back after a write when the write was the
       sweep's zeros, which cannot tell the halves apart.
     - Only an accumulator write of non-zero data marks a word; any other write clears the mark. The
       run is 40,000 cycles a seed, and every word and quarter is read back after such a write.
     - make memories-wrapper-test
     - closed
   * - R17-9
     - low
     - The abstract comparison and the pin-map failure test named no prerequisite for the views they
       read, and the abstract's failure test matched any FAIL.
     - Prerequisites added; the failure test expects the swapped pin's line.
     - make memories-abstract-compare-fails, memories-pin-map-fails
     - closed
   * - R17-10
     - low
     - memories-worst-paths was defined twice.
     - One definition removed.
     - make memories-worst-paths
     - closed
   * - R17-11
     - low
     - The tree hook's comment put the weak trunk buffer on the first layout, the record called
       attempt 2 the same floorplan although the copies moved a site, and attempt 2's times did not
       match the logs.
     - Comment and record corrected, with times from the logs.
     - runs/memories.rst
     - closed
   * - R17-12
     - low
     - Hold buffers came in at 1,384 against 1,830 to 1,930 planned, with no cause given.
     - The record gives it: only 12 hold buffers serve macro inputs, whose clocks lead their drivers
       by 42 to 100 ps.
     - runs/memories.rst
     - closed
   * - R17-13
     - low
     - A PDN-0257 warning (one VSS M2 rail beside set 0's bank 2 without a via up over two pitches) was
       not reported.
     - Recorded with sign-off's drop on that row (6.0 mV against 12.3 mV at the worst VSS node). The
       grid was left as it is.
     - runs/memories.rst
     - stated
   * - R17-14
     - low
     - The estimate gives the macros exactly 3 mW each and spreads their modelled power (16.9 mW at
       sign-off) over the cells, so the macro columns get about 19 % less current than at sign-off.
     - Not changed: the macros' modelled power depends on the workload's access rates, which the
       estimate before routing does not have, and a flat activity gives 2.83 mW a macro, four times
       the workload's. The estimate read 2.36 % against 1.82 % at sign-off. Stated in the record.
     - runs/memories.rst
     - stated
   * - R17-15
     - low
     - A comment cited a document by file name, the M7 macro straps stood under the spare settings,
       the specification called the macro straps 2.16 um wide, and the RTL checks' rules hold the
       simulator's own options outside tools/.
     - The first three corrected. The simulator options follow the earlier releases' check rules and
       stay; the record lists them.
     - memories/memories.mk, memories/settings.tcl, specification
     - closed in part
   * - R17-16
     - low
     - release 1.1's function run in CI had no output folder of its own and emptied the sign-off
       folder of kde_engine_frames.
     - It writes to its own folder.
     - make signoff-function-frames
     - closed
   * - R17-17
     - low
     - The own clock-path slew check reads SS and FF only (earlier releases too).
     - Left as it is: the sign-off run judges the clock slew at every corner. Stated in the record.
     - runs/memories.rst
     - stated

Review of the enable rule (releases 2.0 to 2.2)
-----------------------------------------------

The frame sequencer's rule while CTRL.enable is 0, the crossing exceptions that now start at the
registers of one clock, the model and testbench patches, the spare check's scan-input tracing and the
documents were reviewed by a reviewer who had no part in the change, with the requirements, the
issue and the working build. The review traced the held pair cycle by cycle against every condition
of a frame opening, simulated the bench on the patched RTL and on release 1.5's frame sequencer,
proved with a model checker that the patched sequencer equals release 1.5's in every cycle while
CTRL.enable stays 1 and that a held pair never meets a transfer or an open frame, and timed release
2.2's routed database in both modes. It found the RTL and the exceptions sound, and seven faults in
the documents and comments, all fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 29 20 8

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - R20-1
     - medium
     - With first pending set when CTRL.enable is cleared, the next pair is taken and held, and first
       pending is cleared, while the interface, the specification and a comment of the patch said that
       acc_ready stays low and that only an opening clears the bit.
     - The texts say that the next transfer clears first pending and that the pair opens the frame
       or, while no frame may open, is held; the held pair is named as the next pair that starts a
       frame.
     - held_pending case of the enable run
     - closed
   * - R20-2
     - medium
     - acc_ready now rises at the end of the reset sweep with CTRL.enable at 0, so a frame-buffer
       flush after software has polled STATUS.idle would drop a pair that the engine already holds.
     - The integration notes' power-up sequence gives the rise (about 261 cycles after rst_core_n
       rises) and asks for the flush, or a held aligner, before it.
     - reset-length bench (edge 260 and later); integration notes, section Resets
     - closed
   * - R20-3
     - medium
     - The timing-model section kept a placeholder where the shift-mode hold of scan_en at the fabric
       flops belongs.
     - The section says that the sign-off runs time these paths at SS and FF from release 2.0; the
       figures of each release stand in its record.
     - sign-off timing; runs/reconfig.rst
     - closed
   * - R20-4
     - low
     - A held pair that closes its frame at once moves FRAMES at its release, after enable is set,
       which the FRAMES table did not cover; the integration notes spoke of a source frame of one
       pair only.
     - New row of the FRAMES table; the D = 1 allowance speaks of any held pair with acc_last.
     - held_single case of the enable run
     - closed
   * - R20-5
     - low
     - "acc_ready stays low from the third frame on" no longer holds while CTRL.enable is 0.
     - Qualified with "while CTRL.enable is 1".
     - interface, section Configuration and enable
     - closed
   * - R20-6
     - low
     - The specification counted three registers for the rule; the patch adds four beside acc_ready.
     - The section names the ready register and the four added ones.
     - specification, section Frame sequencing
     - closed
   * - R20-7
     - low
     - The false hold also covers the core reset's level into the fabric synchronizer, which the
       comment did not name and whose reason it did not give.
     - The comment names it and gives a synchronizer's reason.
     - exceptions check of the sign-off run
     - closed
