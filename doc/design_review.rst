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
       FRAMES test of a core reset alone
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
     - None yet. No marker rule survives every single fault; the frame number of T1 is the robust fix.
       The interface lists the marker faults that keep alignment. Release 1.1 detects the fault: the
       frame buffer's count of frames stored then stays exactly one above FRAMES[15:0], which the
       software check reports as a loss of alignment (kde_engine integration notes, section Recovery
       from marker faults). The engine still does not recover by itself, the streams still carry no
       frame number, and recovery is still the core reset with the flush of T1.
     - open; bench run markers covers the faults that keep alignment; release 1.1: the reference
       model's FRAMES test of a merged frame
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
