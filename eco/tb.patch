diff --git a/tb/README.rst b/tb/README.rst
index 344a865..47c5edb 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,7 +11,8 @@ with the gate bit waits until lkp_open has risen again since the previous replay
 beats of a replay then follow one a cycle. Every flag beat is compared in order with the case's
 expected beats (flags, codes, segments, tag, first and last), and no flag beat may appear for a
 dropped or discarded beat. THRESHOLD and SEG_PIXELS are read over AHB while a grant is valid and
-compared with the case's frame results, and ERROR and DROPPED are compared at the end of each case.
+compared with the case's frame results, and ERROR, DROPPED and FRAMES are compared at the end of each
+case.
 
 Clocks and resets
 -----------------
@@ -47,6 +48,33 @@ event is 32 cycles old and no bit whose event has not happened. STATUS[3:1] must
 cycles before the read and until its answer. STATUS.idle must be clear while CTRL.enable is set, a
 frame is open or a frame waits for its replay.
 
+Frame counts
+------------
+
+The testbench keeps its own FRAMES from the ports: the frames closed (at acc_last or at the
+FRAME_PAIRS-th pair) and the accepted replays ended since the core reset took hold. Each count moves
+at the edge after the pair or beat that closes, as the interface specification gives (section
+Alignment with the frame buffer), and the value after every clk_core edge is kept for 1,024 edges.
+
+* At the end of every case, with the engine idle, FRAMES must equal these counts.
+* Any other FRAMES read must return the counts of one edge between its address phase and its
+  response. A read across an increment may return the old or the new count, never the halves of two
+  edges. FRAMES is read after each grant with the frame registers, nearly back to back in the
+  stalls, replays, markers and enable runs, and around each reset.
+* The testbench also keeps the two counts of the frame buffer. The frame count moves at the
+  transfer of every pair with acc_last, and at the transfer of an acc_first that follows pairs
+  without acc_last, because the frame buffer ends the frame that lost its acc_last there. It moves
+  also when the engine discards the pair. The replay count moves at the last beat of every replay
+  sent, dropped replays included, which is the beat with lkp_last or the beat before the next
+  lkp_first.
+* The alignment check of the integration notes (section Recovery from marker faults) is a task. It
+  samples both counts (B and R) between two pairs of FRAMES and DROPPED reads that agree, and takes
+  D = (B - FRAMES[15:0]) mod 2^16 and E = (R - FRAMES[31:16] - DROPPED) mod 2^16 as signed
+  numbers. It samples again at least a frame period later (16,949 clk_core cycles, or the period of
+  lkp_open when that is longer). A D or E of 0 or -1 (0xFFFF, the engine one frame ahead) is
+  aligned. Any other D on both samples, or any other E on both samples while DROPPED is below
+  0xFFFF, is a loss of alignment. Each check prints an ``ALIGNMENT`` line with both samples.
+
 Runs
 ----
 
@@ -59,7 +87,9 @@ Runs
      - The sustained workload (four frames of 16,384 pairs, both streams offered continuously). It
        prints the figures frame_cycles (the period of lkp_open in the last two frames),
        lookup_latency, smooth_width (ID[7:0]) and acc_stall_cycles (cycles with acc_valid high and
-       acc_ready low inside a frame). It also reads STATUS in mid-frame.
+       acc_ready low inside a frame). It also reads STATUS in mid-frame, and runs the alignment check
+       back to back from the start of the streams to the last grant. At least three checks must run,
+       and none may report a loss.
    * - ``+test=uniform``
      - Uniformly random bins, the bank-conflict case. Prints uniform_pixels_per_cycle and
        uniform_stall_cycles. Then the eviction case: words evicted and read again while their
@@ -72,41 +102,66 @@ Runs
        to 7 and exact powers of two are coded.
    * - ``+test=stalls +seed=1``, ``+seed=2``
      - The short case with random gaps on acc_valid, inside replays and before each replay. ID,
-       STATUS and ERROR are read in the background (see below).
+       STATUS, ERROR and FRAMES are read in the background (see above).
    * - ``+test=replays``
      - The replay case (dropped and back-to-back replays, marker faults on the lookup stream). The
        frame buffer measures the time from a replay's closing beat to the next rise of lkp_open and
        then starts two extra replays one and two cycles before lkp_open rises. Those must be dropped
        without locking the grant, and the next replay must still be flagged in order. The last
-       replay starts in the first cycle in which lkp_open is high and must be accepted.
+       replay starts in the first cycle in which lkp_open is high and must be accepted. FRAMES is read
+       in the background, and its upper half counts none of the dropped replays.
    * - ``+test=markers``
-     - Missing, early and extra markers on both streams, with STATUS and ERROR read in the background.
-       ERROR is cleared at the end.
+     - Missing, early and extra markers on both streams, with STATUS, ERROR and FRAMES read in the
+       background. Source frame 1 has 300 pairs and no acc_last, so the engine closes it by count at
+       its 256th pair and the frame buffer counts it only at the next acc_first. The source is held
+       at pair 540 for an alignment check, whose samples must both give D = -1 and which must not
+       report a loss. ERROR is cleared at the end. Then the merged frame of row T3 of the design
+       review, after a core reset with the frame buffer flushed, because the missing first marker
+       has already left the engine one source frame behind. The short case is played with the last
+       56 pairs of frame 1 removed, acc_last among them. The engine merges frames 1 and 2, so it
+       closes five frames while the frame buffer stores six and replays five. FRAMES must read
+       0x00050005, the last SEG_PIXELS and THRESHOLD must be those of source frame 5, and the
+       alignment check, started once the source has sent its last pair, must end at D = 1 with E
+       aligned and report the loss. Flag and code values are not compared here, because the cases
+       hold no results for a merged frame.
    * - ``+test=errors``
-     - Reset values of every register, read after the refused writes to unmapped offsets (every
-       breakpoint offset is also written 0x400, 0x800 or 0xC00 higher), BP slot 7 and read-only
-       registers, sizes other than a word, misaligned addresses, FRAME_PAIRS 0, 16,385 and 32,767,
-       field widths, bursts with BUSY and IDLE, a pipelined ERROR, transfers to another slave
+     - Reset values of every register, read after the refused writes to unmapped offsets (0x038 and
+       0x418 alias FRAMES in one address bit, and every breakpoint offset is also written 0x400,
+       0x800 or 0xC00 higher), BP slot 7 and read-only registers (FRAMES among them), sizes other
+       than a word, misaligned addresses, FRAME_PAIRS 0, 16,385 and 32,767, field widths, bursts
+       with BUSY and IDLE, a pipelined ERROR (a read of 0x01C), transfers to another slave
        (ahb_hsel low), an address phase held by another slave's wait states, configuration writes
        while enabled and while a frame waits for its replay, the W1C bits of ERROR, and DROPPED
-       saturating after 65,540 dropped replays.
+       saturating after 65,540 dropped replays. FRAMES must read 0 after the discards, 0x00010001
+       after one frame and its replay and after two refused writes to it, and 0x00010001 still
+       after the dropped replays.
    * - ``+test=enable``
      - A slow frame buffer (accumulation must wait and never run two frames ahead), a disable in
        mid-frame with configuration writes refused during the drain, a new configuration and a
-       disable in mid-replay, then one-pair frames at FRAME_PAIRS = 1.
+       disable in mid-replay, then one-pair frames at FRAME_PAIRS = 1 with FRAMES read in the
+       background. Last, the one-pair frames are played twice with each frame close on the same
+       edge as the end of the previous frame's replay. The source and the frame buffer hold both
+       until a FRAMES read has taken its address phase, then send them in one cycle, 2 to 16 cycles
+       later as the frames go on, so that the reads fall before, on and after the edge at which both
+       halves move. Every close must meet its replay end, and the run prints which reads returned
+       the old count.
    * - ``+test=reset_core``
-     - rst_core_n alone in mid-traffic, an AHB read during it (ERROR), an AHB read and an accumulate
-       pair in the first cycle after it, STATUS.idle clear for the 256 cycles of the count sweep,
-       and the reset values. A second core reset comes while the first frame is being smoothed, and
-       the short case is then played again in full.
+     - rst_core_n alone in mid-traffic (in the second replay, so that both halves of FRAMES are
+       above 0), an AHB read during it (ERROR), an AHB read and an accumulate pair in the first cycle
+       after it, STATUS.idle clear for the 256 cycles of the count sweep, and the reset values,
+       FRAMES 0 among them. FRAMES must read 0x00000001 once the first frame after the reset has
+       closed. A second core reset comes while that frame is being smoothed, FRAMES must read 0
+       again, and the short case is then played again in full.
    * - ``+test=reset_fab``
      - rst_fab_n alone during a read, during a write and with the bus idle, each followed by an ID
-       read in the first cycle after release, while the short case streams undisturbed.
+       read in the first cycle after release and a FRAMES read that must show the counts kept, while
+       the short case streams undisturbed.
    * - ``+test=reset_both +seed=1``
      - Random port activity without reset and both resets together. Then a core reset is started in
        each clk_core cycle of an AHB write, and again of an AHB read, until the transfer has
        completed ahead of it four times in a row. A read cut by the reset must return ERROR or the
-       value from before the reset. Two frames of the short case follow.
+       value from before the reset. Two frames of the short case follow. FRAMES must read 0 after
+       both resets and 0x00020002 at the end.
 
 Running
 -------
diff --git a/tb/kde_engine_tb.sv b/tb/kde_engine_tb.sv
index 7f91a4c..9996af1 100644
--- a/tb/kde_engine_tb.sv
+++ b/tb/kde_engine_tb.sv
@@ -10,6 +10,7 @@ module kde_engine_tb;
   localparam real FAB_PHASE_NS = 0.37;        // keeps every clk_fab edge off the clk_core edges
   localparam int MAX_LATENCY = 11;
   localparam real STALL_LIMIT_NS = 40000.0;   // time without any transfer, beat, flag or bus response
+  localparam int FRAME_PERIOD = 16949;        // clk_core cycles a frame of 16,384 pairs takes at full rate
 
   // STORAGE
   localparam int PAIR_SLOTS = 131072;
@@ -19,6 +20,7 @@ module kde_engine_tb;
   localparam int BEAT_SLOTS = 256;
   localparam int AHB_SLOTS = 1024;
   localparam int INJECT_SLOTS = 1024;
+  localparam int FRAMES_HISTORY = 1024;
 
   // REGISTER MAP
   localparam logic [11:0] REG_ID = 12'h000;
@@ -27,6 +29,7 @@ module kde_engine_tb;
   localparam logic [11:0] REG_ERROR = 12'h00C;
   localparam logic [11:0] REG_FRAME_PAIRS = 12'h010;
   localparam logic [11:0] REG_DROPPED = 12'h014;
+  localparam logic [11:0] REG_FRAMES = 12'h018;
   localparam logic [11:0] REG_GAIN = 12'h020;
   localparam logic [11:0] REG_FRACTION = 12'h040;
   localparam logic [11:0] REG_SEG_PIXELS = 12'h080;
@@ -264,6 +267,12 @@ module kde_engine_tb;
       if (config_mem[i][43:32] == REG_FRAME_PAIRS)
         case_frame_pairs = int'(config_mem[i][14:0]);
 
+    index_case();
+    $display("CASE %s: %0d pairs, %0d beats, %0d flag beats, %0d frames, FRAME_PAIRS %0d",
+             name, acc_total, lkp_total, expect_total, frame_total, case_frame_pairs);
+  endtask
+
+  function automatic void index_case();
     gated_total = 0;
     for (int i = 0; i < lkp_total; i++)
       if (lkp_mem[i][168] && gated_total < REPLAY_SLOTS) begin
@@ -277,9 +286,27 @@ module kde_engine_tb;
         expect_replays++;
       end
     expect_begin[expect_replays] = expect_total;
-    $display("CASE %s: %0d pairs, %0d beats, %0d flag beats, %0d frames, FRAME_PAIRS %0d",
-             name, acc_total, lkp_total, expect_total, frame_total, case_frame_pairs);
-  endtask
+  endfunction
+
+  // Plays a loaded case several times in a row. This holds only for cases whose flags depend on
+  // nothing but their own frame, such as one-pair frames.
+  function automatic void repeat_case(int times);
+    for (int copy = 1; copy < times; copy++) begin
+      for (int i = 0; i < acc_total; i++)
+        acc_mem[copy * acc_total + i] = acc_mem[i];
+      for (int i = 0; i < lkp_total; i++)
+        lkp_mem[copy * lkp_total + i] = lkp_mem[i];
+      for (int i = 0; i < expect_total; i++)
+        expect_mem[copy * expect_total + i] = expect_mem[i];
+      for (int i = 0; i < frame_total; i++)
+        frame_mem[copy * frame_total + i] = frame_mem[i];
+    end
+    acc_total *= times;
+    lkp_total *= times;
+    expect_total *= times;
+    frame_total *= times;
+    index_case();
+  endfunction
 
   // Value that the case's configuration writes last to an address
   function automatic logic [31:0] config_value(logic [11:0] addr);
@@ -327,6 +354,8 @@ module kde_engine_tb;
   logic acc_presented = 1'b0;
   int acc_gap_percent = 0;
   int acc_gap_left = 0;
+  int acc_hold_index = -1;                // this pair waits for acc_release_edge, and later pairs wait too
+  longint acc_release_edge = -1;
 
   // lookup source, acting as the frame buffer
   logic fb_run = 1'b0;
@@ -370,6 +399,7 @@ module kde_engine_tb;
   logic replay_accepted = 1'b0;
   int replay_count = 0;
   longint replay_begin_edge = -100;
+  longint replay_end_edge = -100;
   longint accept_edge = -100;
   int replays_accepted = 0;
   int replays_ended = 0;
@@ -387,6 +417,21 @@ module kde_engine_tb;
   int seg_pixel_checks = 0;
   logic frame_reader_on = 1'b1;
 
+  // FRAMES and the frame buffer's count
+  int frames_counted = 0;                 // frames closed since the core reset
+  int replays_counted = 0;                // accepted replays ended since the core reset
+  int buffer_frames = 0;                  // source frames that the frame buffer stored
+  logic buffer_open = 1'b0;               // a pair since the last acc_last
+  int buffer_replays = 0;                 // replays that the frame buffer sent
+  logic lkp_replay_end = 1'b0;            // the beat on the port is the last of its replay
+  logic [31:0] frames_history [FRAMES_HISTORY];  // FRAMES after each clk_core edge
+  int frames_reads = 0;
+  int frames_moving = 0;                  // reads whose window held more than one count
+  int frames_new = 0;                     // of those, reads that returned the last count
+  int frames_both = 0;                    // reads whose window saw both halves change
+  int frame_shift = 0;                    // engine frames behind the case's frames
+  logic flag_values_on = 1'b1;
+
   // flag checker
   longint beat_edge [BEAT_SLOTS];
   logic [15:0] beat_tag [BEAT_SLOTS];
@@ -405,6 +450,8 @@ module kde_engine_tb;
     lkp_index = 0;
     lkp_stop = lkp_total;
     acc_gap_left = 0;
+    acc_hold_index = -1;
+    acc_release_edge = -1;
     fb_gap_left = 0;
     inject_armed = 1'b0;
     force_index = -1;
@@ -424,6 +471,10 @@ module kde_engine_tb;
     threshold_checks = 0;
     seg_pixel_checks = 0;
     status_checks = 0;
+    frames_reads = 0;
+    frames_moving = 0;
+    frames_new = 0;
+    frames_both = 0;
   endtask
 
   // Drops what the core held when its reset took effect
@@ -437,6 +488,11 @@ module kde_engine_tb;
     open_prev = 1'b0;
     grant_used = 1'b0;
     open_edges = 0;
+    frames_counted = 0;
+    replays_counted = 0;
+    buffer_frames = 0;
+    buffer_open = 1'b0;
+    buffer_replays = 0;
   endfunction
 
   always @(negedge rst_core_n) begin
@@ -448,6 +504,10 @@ module kde_engine_tb;
     phase_id++;
   end
 
+  function automatic int history_slot(longint edge_index);
+    return int'(edge_index % longint'(FRAMES_HISTORY));
+  endfunction
+
   // CORE SIDE MONITOR AND SOURCES
   always @(posedge clk_core) begin
     core_edge = core_edge + 1;
@@ -459,6 +519,8 @@ module kde_engine_tb;
       core_checks_on = 1'b1;
     if (core_low_edges == CORE_RESET_ACTED)
       core_flush();
+    // A transfer tracked at this edge moves FRAMES at the next one
+    frames_history[history_slot(core_edge)] = {16'(replays_counted), 16'(frames_counted)};
 
     if (random_mode) begin
       drive_random_streams();
@@ -508,6 +570,13 @@ module kde_engine_tb;
     progress_time = $realtime;
     first = acc_first;
     last = acc_last;
+
+    // A frame whose acc_last never came ends at the next acc_first
+    if (first && buffer_open)
+      buffer_frames++;
+    if (last)
+      buffer_frames++;
+    buffer_open = !last;
     if (!acc_open) begin
       if (!first) begin
         expect_error |= ERR_ACC_DISCARD;
@@ -538,6 +607,7 @@ module kde_engine_tb;
       if (frames_closed < REPLAY_SLOTS)
         close_edge[frames_closed] = core_edge;
       frames_closed++;
+      frames_counted++;
     end
   endfunction
 
@@ -565,6 +635,8 @@ module kde_engine_tb;
     if (!lkp_valid || core_low_edges != 0)
       return;
     progress_time = $realtime;
+    if (lkp_replay_end)
+      buffer_replays++;
     if (!replay_active) begin
       if (!lkp_first) begin
         expect_error |= ERR_LKP_DISCARD;
@@ -600,8 +672,11 @@ module kde_engine_tb;
         phase_error |= ERR_LKP_LENGTH;
       end
       replay_active = 1'b0;
-      if (replay_accepted)
+      if (replay_accepted) begin
         replays_ended++;
+        replays_counted++;
+        replay_end_edge = core_edge;
+      end
     end
   endfunction
 
@@ -632,8 +707,9 @@ module kde_engine_tb;
         fail($sformatf("flag beat %0d (tag %h) beyond the %0d expected", expect_index, flg_tag, expect_total));
       end else begin
         expected = expect_mem[expect_index];
-        if (flg_flag !== expected[1:0] || flg_code !== expected[17:2] || flg_seg !== expected[23:18]
-            || flg_tag !== expected[39:24] || flg_first !== expected[40] || flg_last !== expected[41])
+        if ((flag_values_on && (flg_flag !== expected[1:0] || flg_code !== expected[17:2]))
+            || flg_seg !== expected[23:18] || flg_tag !== expected[39:24] || flg_first !== expected[40]
+            || flg_last !== expected[41])
           fail($sformatf("flag beat %0d: flag %b code %h seg %h tag %h first %b last %b, expected flag %b code %h seg %h tag %h first %b last %b",
                          expect_index, flg_flag, flg_code, flg_seg, flg_tag, flg_first, flg_last,
                          expected[1:0], expected[17:2], expected[23:18], expected[39:24],
@@ -659,7 +735,10 @@ module kde_engine_tb;
     end
     if (!acc_run)
       acc_presented = 1'b0;
-    if (!acc_presented && acc_run && acc_index < acc_stop) begin
+    if (!acc_presented && acc_run && acc_index < acc_stop
+        && !(acc_hold_index >= 0 && (acc_index > acc_hold_index
+                                     || (acc_index == acc_hold_index
+                                         && (acc_release_edge < 0 || core_edge < acc_release_edge))))) begin
       if (acc_gap_left > 0) begin
         acc_gap_left--;
       end else begin
@@ -683,8 +762,10 @@ module kde_engine_tb;
   function automatic void drive_lookup();
     logic drive;
     logic [179:0] beat;
+    logic replay_end;
     drive = 1'b0;
     beat = '0;
+    replay_end = 1'b0;
     if (!lkp_open) begin
       grant_used = 1'b0;
       open_edges = 0;
@@ -699,6 +780,7 @@ module kde_engine_tb;
         beat[151] = 1'b1;
         beat[167:152] = 16'hF000 | 16'(flood_left & 16'h0FFF);
         drive = 1'b1;
+        replay_end = 1'b1;
         flood_left--;
       end else if (inject_armed && lkp_index == inject_before) begin
         if (inject_edge >= 0 && core_edge >= inject_edge) begin
@@ -706,6 +788,7 @@ module kde_engine_tb;
             inject_begin_edge = core_edge;
           beat = inject_mem[inject_index];
           drive = 1'b1;
+          replay_end = beat[151];
           inject_index++;
           if (inject_index == inject_total)
             inject_armed = 1'b0;
@@ -718,6 +801,8 @@ module kde_engine_tb;
           if (!beat[168] || (open_edges > fb_wait && !grant_used)
               || (lkp_index == force_index && force_edge >= 0 && core_edge >= force_edge)) begin
             drive = 1'b1;
+            // The frame buffer knows where its replay ends, also when lkp_last is missing
+            replay_end = beat[151] || lkp_index + 1 >= lkp_total || lkp_mem[(lkp_index + 1) % PAIR_SLOTS][150];
             if (beat[168]) begin
               grant_used = 1'b1;
               open_edges = 0;
@@ -744,6 +829,7 @@ module kde_engine_tb;
     lkp_first <= beat[150];
     lkp_last <= beat[151];
     lkp_tag <= beat[167:152];
+    lkp_replay_end <= drive && replay_end;
   endfunction
 
   function automatic void drive_random_streams();
@@ -777,6 +863,7 @@ module kde_engine_tb;
   int ahb_res_status [AHB_SLOTS];
   logic [31:0] ahb_res_rdata [AHB_SLOTS];
   real ahb_res_address_time [AHB_SLOTS];  // when the slave sampled the address phase
+  longint ahb_res_address_edge [AHB_SLOTS];  // clk_core edges up to then
   int ahb_pushed = 0;
   int ahb_next = 0;
   int ahb_done = 0;
@@ -949,6 +1036,7 @@ module kde_engine_tb;
           ahb_hwdata <= ahb_req_write[address_id % AHB_SLOTS] ? ahb_req_wdata[address_id % AHB_SLOTS]
                                                                 : random_word();
           ahb_res_address_time[address_id % AHB_SLOTS] = $realtime;
+          ahb_res_address_edge[address_id % AHB_SLOTS] = core_edge;
           ahb_sampled++;
         end
         ahb_data_phase <= address_valid && ahb_req_select[address_id % AHB_SLOTS];
@@ -1140,6 +1228,7 @@ module kde_engine_tb;
     expect_read(REG_ERROR, 32'h0, what);
     expect_read(REG_FRAME_PAIRS, 32'h4000, what);
     expect_read(REG_DROPPED, 32'h0, what);
+    expect_read(REG_FRAMES, 32'h0, what);
     for (int d = 0; d < 3; d++)
       expect_read(REG_GAIN + 12'(4 * d), 32'h400, what);
     expect_read(REG_FRACTION, 32'h0, what);
@@ -1155,7 +1244,7 @@ module kde_engine_tb;
   // frame has not closed, because either may change after that.
 
   task automatic read_frame_registers(int frame, int phase);
-    int ids [16];
+    int ids [17];
     int status;
     logic [31:0] value;
     logic [31:0] expected;
@@ -1168,7 +1257,8 @@ module kde_engine_tb;
       ids[s] = ahb_push(1'b0, REG_THRESHOLD + 12'(4 * s), '0, WORD, NONSEQ);
     for (int s = 0; s < 8; s++)
       ids[8 + s] = ahb_push(1'b0, REG_SEG_PIXELS + 12'(4 * s), '0, WORD, NONSEQ);
-    for (int i = 0; i < 16; i++) begin
+    ids[16] = ahb_push(1'b0, REG_FRAMES, '0, WORD, NONSEQ);
+    for (int i = 0; i < 17; i++) begin
       while (ahb_done <= ids[i])
         @(negedge clk_fab);
       status = ahb_res_status[ids[i] % AHB_SLOTS];
@@ -1176,7 +1266,12 @@ module kde_engine_tb;
       if (phase != phase_id || status == ABORTED)
         continue;
       if (status != OKAY) begin
-        fail($sformatf("frame register read %0d answered ERROR", i));
+        fail(i == 16 ? $sformatf("FRAMES read after grant %0d answered ERROR", frame)
+                     : $sformatf("frame register read %0d answered ERROR", i));
+        continue;
+      end
+      if (i == 16) begin
+        frames_judge(ids[i], value, $sformatf("FRAMES after grant %0d", frame));
         continue;
       end
       if (i < 8) begin
@@ -1212,6 +1307,171 @@ module kde_engine_tb;
     end
   endtask
 
+  // FRAMES
+  function automatic logic [31:0] frames_expected();
+    return {16'(replays_counted), 16'(frames_counted)};
+  endfunction
+
+  // A read returns the counts of one clk_core edge between its address phase and its response.
+  // The bench cannot see that edge, so a read whose window holds an increment may return either count.
+  function automatic void frames_judge(int id, logic [31:0] value, string what);
+    longint first;
+    longint last;
+    logic found;
+    logic [31:0] held;
+    logic [31:0] previous;
+    logic low_moved;
+    logic high_moved;
+    first = ahb_res_address_edge[id % AHB_SLOTS];
+    last = core_edge;
+    if (last - first >= longint'(FRAMES_HISTORY) || first < 1) begin
+      fail($sformatf("%s: read window of %0d cycles", what, last - first));
+      return;
+    end
+    found = 1'b0;
+    low_moved = 1'b0;
+    high_moved = 1'b0;
+    previous = frames_history[history_slot(first)];
+    for (longint edge_index = first; edge_index <= last; edge_index++) begin
+      held = frames_history[history_slot(edge_index)];
+      if (held === value)
+        found = 1'b1;
+      low_moved |= held[15:0] != previous[15:0];
+      high_moved |= held[31:16] != previous[31:16];
+      previous = held;
+    end
+    frames_reads++;
+    if (low_moved || high_moved) begin
+      frames_moving++;
+      if (value === held)
+        frames_new++;
+    end
+    if (low_moved && high_moved)
+      frames_both++;
+    if (!found)
+      fail($sformatf("%s: FRAMES reads %h, the counts went from %h to %h between address phase and response",
+                     what, value, frames_history[history_slot(first)], held));
+  endfunction
+
+  task automatic frames_probe(int phase, string what);
+    int id;
+    int status;
+    logic [31:0] rdata;
+    id = ahb_push(1'b0, REG_FRAMES, '0, WORD, NONSEQ);
+    ahb_wait(id, status, rdata);
+    if (phase != phase_id || status == ABORTED)
+      return;
+    if (status != OKAY)
+      fail($sformatf("%s: FRAMES read answered %s", what, status_name(status)));
+    else
+      frames_judge(id, rdata, what);
+  endtask
+
+  // FRAMES is read nearly back to back, so that reads land on every increment
+  task automatic frames_watch(int phase);
+    while (phase == phase_id) begin
+      wait_core(random_below(12));
+      if (phase != phase_id)
+        break;
+      frames_probe(phase, "background FRAMES");
+    end
+  endtask
+
+  // ALIGNMENT CHECK
+  // The software check of the integration notes. The frame buffer's counts B and R are sampled
+  // between two reads of FRAMES and DROPPED that agree, and D = (B - FRAMES[15:0]) mod 2^16 and
+  // E = (R - FRAMES[31:16] - DROPPED) mod 2^16 are read as signed numbers. 0 and -1 are aligned.
+  // Any other D, or any other E while DROPPED is below 0xFFFF, on two samples at least a frame
+  // period apart is a loss of alignment.
+  typedef struct {
+    int frame_difference;                 // D
+    int replay_difference;                // E
+    logic replay_judged;                  // DROPPED not saturated
+    longint sample_edge;
+  } alignment_t;
+
+  function automatic logic misaligned(int difference);
+    return difference != 0 && difference != -1;
+  endfunction
+
+  task automatic alignment_sample(output alignment_t sample);
+    int status;
+    logic [31:0] frames_first;
+    logic [31:0] dropped_first;
+    logic [31:0] frames_second;
+    logic [31:0] dropped_second;
+    int buffered;
+    int replayed;
+    sample.frame_difference = 0;
+    sample.replay_difference = 0;
+    sample.replay_judged = 1'b0;
+    sample.sample_edge = core_edge;
+    read_reg(REG_FRAMES, status, frames_first);
+    if (status == OKAY)
+      read_reg(REG_DROPPED, status, dropped_first);
+    for (int attempt = 0; attempt < 8 && status == OKAY; attempt++) begin
+      buffered = buffer_frames;
+      replayed = buffer_replays;
+      sample.sample_edge = core_edge;
+      read_reg(REG_FRAMES, status, frames_second);
+      if (status == OKAY)
+        read_reg(REG_DROPPED, status, dropped_second);
+      if (status != OKAY)
+        break;
+      if (frames_second === frames_first && dropped_second === dropped_first) begin
+        sample.frame_difference = int'(signed'(16'(buffered) - frames_first[15:0]));
+        sample.replay_difference = int'(signed'(16'(replayed) - frames_first[31:16] - dropped_first[15:0]));
+        sample.replay_judged = dropped_first[15:0] != 16'hFFFF;
+        return;
+      end
+      frames_first = frames_second;
+      dropped_first = dropped_second;
+    end
+    if (status != OKAY)
+      fail($sformatf("FRAMES or DROPPED read of the alignment check answered %s", status_name(status)));
+    else
+      fail("alignment check: eight pairs of FRAMES and DROPPED reads in a row disagreed");
+  endtask
+
+  // At least a frame period at full rate, or the period of lkp_open when the bench runs slower
+  function automatic int alignment_spacing();
+    int spacing;
+    spacing = FRAME_PERIOD;
+    if (grants >= 2 && grants <= REPLAY_SLOTS
+        && rise_edge[grants - 1] - rise_edge[grants - 2] > longint'(spacing))
+      spacing = int'(rise_edge[grants - 1] - rise_edge[grants - 2]);
+    return spacing;
+  endfunction
+
+  function automatic string alignment_text(alignment_t sample);
+    string text;
+    text = $sformatf("D = %0d, E = %0d", sample.frame_difference, sample.replay_difference);
+    if (!sample.replay_judged)
+      text = {text, " (not judged)"};
+    return $sformatf("%s at edge %0d", text, sample.sample_edge);
+  endfunction
+
+  task automatic alignment_check(string what, output logic loss, output alignment_t last);
+    alignment_t first;
+    int spacing;
+    logic frame_loss;
+    logic replay_loss;
+    string verdict;
+    alignment_sample(first);
+    spacing = alignment_spacing();
+    while (core_edge < first.sample_edge + longint'(spacing))
+      @(negedge clk_core);
+    alignment_sample(last);
+    frame_loss = misaligned(first.frame_difference) && misaligned(last.frame_difference);
+    replay_loss = first.replay_judged && last.replay_judged
+                  && misaligned(first.replay_difference) && misaligned(last.replay_difference);
+    loss = frame_loss || replay_loss;
+    verdict = "aligned";
+    if (loss)
+      verdict = "loss of alignment";
+    $display("ALIGNMENT %s: %s; %s: %s", what, alignment_text(first), alignment_text(last), verdict);
+  endtask
+
   // ERROR is read while the streams run. Each bit must be set once its event is 32 cycles old,
   // and no bit may be set before its event.
   task automatic error_watch(int phase);
@@ -1282,11 +1542,15 @@ module kde_engine_tb;
   // CASE PHASES
   task automatic start_case(string name);
     load_case(name);
+    begin_case();
+  endtask
+
+  task automatic begin_case();
     phase_reset();
-    step = {name, " idle"};
-    wait_idle({name, " start"});
+    step = {case_name, " idle"};
+    wait_idle({case_name, " start"});
     apply_config();
-    step = name;
+    step = case_name;
     acc_run = 1'b1;
     fb_run = 1'b1;
     if (frame_reader_on)
@@ -1333,20 +1597,24 @@ module kde_engine_tb;
     expect_write(REG_CTRL, 32'h0, OKAY, {case_name, " disable"});
     wait_idle({case_name, " end"});
     expect_read(REG_STATUS, 32'h1, {case_name, " idle STATUS"});
+    expect_read(REG_FRAMES, frames_expected(), {case_name, " FRAMES"});
     if (grants != frames_closed || replays_accepted != frames_closed || frames_opened != frames_closed)
       fail($sformatf("%0d frames opened, %0d closed, %0d grants, %0d replays accepted",
                      frames_opened, frames_closed, grants, replays_accepted));
-    if (frames_closed > 0 && frames_closed <= frame_total)
+    if (frames_closed > 0 && frames_closed + frame_shift <= frame_total)
       for (int s = 0; s < 8; s++) begin
-        expect_read(REG_SEG_PIXELS + 12'(4 * s), {16'h0, frame_mem[frames_closed - 1][48 + 16 * s +: 16]},
+        expect_read(REG_SEG_PIXELS + 12'(4 * s),
+                    {16'h0, frame_mem[frames_closed - 1 + frame_shift][48 + 16 * s +: 16]},
                     $sformatf("%s last SEG_PIXELS[%0d]", case_name, s));
-        expect_read(REG_THRESHOLD + 12'(4 * s), {26'h0, frame_mem[grants - 1][6 * s +: 6]},
+        expect_read(REG_THRESHOLD + 12'(4 * s), {26'h0, frame_mem[grants - 1 + frame_shift][6 * s +: 6]},
                     $sformatf("%s last THRESHOLD[%0d]", case_name, s));
       end
     acc_run = 1'b0;
     fb_run = 1'b0;
     $display("CASE %s: %0d frames, %0d flag beats checked, THRESHOLD reads checked %0d, SEG_PIXELS reads checked %0d, STATUS reads checked %0d",
              case_name, frames_closed, expect_index, threshold_checks, seg_pixel_checks, status_checks);
+    $display("CASE %s: FRAMES %h at the end, %0d reads checked in the run, %0d across an increment (%0d returned the new count), %0d across both halves",
+             case_name, frames_expected(), frames_reads, frames_moving, frames_new, frames_both);
     phase_id++;
   endtask
 
@@ -1414,12 +1682,33 @@ module kde_engine_tb;
 
   // RUNS
   int smooth_width = 0;
+  int alignment_checks = 0;
+  int alignment_losses = 0;
+  logic alignment_busy = 1'b0;
+
+  // The check is repeated back to back until the last frame has been granted
+  task automatic alignment_watch();
+    logic loss;
+    alignment_t last;
+    while (grants < frame_total) begin
+      wait_core(random_below(2000));
+      alignment_check("workload", loss, last);
+      alignment_checks++;
+      if (loss)
+        alignment_losses++;
+    end
+    alignment_busy = 1'b0;
+  endtask
 
   task automatic run_workload();
     int status;
     logic [31:0] rdata;
     logic stable;
     start_case("workload");
+    alignment_busy = 1'b1;
+    fork
+      alignment_watch();
+    join_none
     step = "workload frame 2";
     while (grants < 3)
       @(negedge clk_core);
@@ -1433,7 +1722,13 @@ module kde_engine_tb;
                      status_name(status), rdata));
     step = "workload streaming";
     wait_streams_done();
+    while (alignment_busy)
+      @(negedge clk_core);
     close_case(1'b1);
+    $display("ALIGNMENT workload: %0d checks, %0d report a loss", alignment_checks, alignment_losses);
+    if (alignment_checks < 3 || alignment_losses != 0)
+      fail($sformatf("the alignment check reported a loss in %0d of %0d checks of an aligned workload",
+                     alignment_losses, alignment_checks));
     if (grants >= 4)
       $display("FIGURE frame_cycles %0d", rise_edge[grants - 1] - rise_edge[grants - 2]);
     else
@@ -1465,6 +1760,7 @@ module kde_engine_tb;
       id_watch(phase_id);
       status_watch(phase_id);
       error_watch(phase_id);
+      frames_watch(phase_id);
     join_none
     step = "short with stalls";
     wait_streams_done();
@@ -1524,6 +1820,7 @@ module kde_engine_tb;
     close2 = replay_close(gated_beat[2]);
     fork
       error_watch(phase_id);
+      frames_watch(phase_id);
     join_none
     step = "replay grant 1";
     while (grants < 2)
@@ -1567,14 +1864,103 @@ module kde_engine_tb;
 
   task automatic run_markers();
     start_case("markers");
+    acc_hold_index = EARLY_HOLD;
+    acc_release_edge = -1;
     fork
       error_watch(phase_id);
       status_watch(phase_id);
+      frames_watch(phase_id);
     join_none
+    early_close_check();
     wait_streams_done();
     close_case(1'b1);
     expect_write(REG_ERROR, 32'h1F, OKAY, "ERROR clear");
     expect_read(REG_ERROR, 32'h0, "ERROR after clear");
+    run_merged_frame();
+  endtask
+
+  // Source frame 1 of the markers case has 300 pairs (256 to 555) and no acc_last. The engine
+  // closes it by count at pair 511, and the frame buffer counts it only at the acc_first of pair
+  // 556. The source is held at pair 540 for a whole alignment check, so that both samples fall
+  // while the engine is one frame ahead.
+  localparam int EARLY_HOLD = 540;
+
+  task automatic early_close_check();
+    logic loss;
+    alignment_t last;
+    step = "markers early close";
+    while (!(acc_index == EARLY_HOLD && frames_counted >= 2))
+      @(negedge clk_core);
+    wait_core(4);
+    if (buffer_frames != frames_counted - 1)
+      fail($sformatf("early close: the frame buffer counted %0d frames and the engine %0d, timing not reached",
+                     buffer_frames, frames_counted));
+    alignment_check("early close", loss, last);
+    if (loss || last.frame_difference != -1)
+      fail($sformatf("early close: the alignment check ends with %s and a loss %b", alignment_text(last), loss));
+    acc_hold_index = -1;
+    step = "markers streaming";
+  endtask
+
+  // Source frame 1 of the short case loses its last pairs and acc_last. The engine merges it with
+  // frame 2, closes that frame by count and discards the rest of frame 2, so from then on it closes
+  // one frame fewer than the frame buffer stores. The frame buffer replays its frames 0 to 4 in the
+  // five grants, and the flag and code values of the merged frames are not known to the bench.
+  // The case starts from a core reset with the frame buffer flushed, because the missing first
+  // marker of the markers case has already left the engine one source frame behind.
+  localparam int LOST_PAIRS = 56;
+  logic merged_busy = 1'b0;
+  logic merged_loss = 1'b0;
+  alignment_t merged_last;
+
+  task automatic merged_check();
+    alignment_check("merged frame", merged_loss, merged_last);
+    merged_busy = 1'b0;
+  endtask
+
+  task automatic run_merged_frame();
+    int cut;
+    step = "merged frame core reset";
+    @(posedge clk_core);
+    #(0.25 * core_period);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    wait_idle("merged frame start");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after the core reset with the flush");
+    load_case("short");
+    case_name = "merged";
+    cut = 2 * case_frame_pairs - LOST_PAIRS;
+    for (int i = cut; i < acc_total - LOST_PAIRS; i++)
+      acc_mem[i] = acc_mem[i + LOST_PAIRS];
+    acc_total -= LOST_PAIRS;
+    frame_reader_on = 1'b0;
+    flag_values_on = 1'b0;
+    frame_shift = 1;
+    begin_case();
+    lkp_stop = replay_close(gated_beat[frame_total - 2]) + 1;
+    fork
+      frames_watch(phase_id);
+    join_none
+    while (acc_index < acc_stop)
+      @(negedge clk_core);
+    merged_busy = 1'b1;
+    fork
+      merged_check();
+    join_none
+    wait_replays(frame_total - 1);
+    close_case(1'b0);
+    while (merged_busy)
+      @(negedge clk_core);
+    $display("merged frame: the frame buffer stored %0d frames, the engine closed %0d", buffer_frames,
+             frames_counted);
+    if (!merged_loss || merged_last.frame_difference != 1 || misaligned(merged_last.replay_difference))
+      fail($sformatf("merged frame: the alignment check ends with %s and a loss %b", alignment_text(merged_last),
+                     merged_loss));
+    if (buffer_frames != frame_total || frames_counted != frame_total - 1)
+      fail("merged frame: the case did not merge exactly one frame");
+    expect_write(REG_ERROR, 32'h1F, OKAY, "ERROR clear after the merged frame");
+    frame_reader_on = 1'b1;
+    flag_values_on = 1'b1;
+    frame_shift = 0;
   endtask
 
   task automatic run_hot();
@@ -1585,9 +1971,9 @@ module kde_engine_tb;
 
   task automatic run_errors();
     int width;
-    logic [11:0] unmapped [15];
+    logic [11:0] unmapped [16];
     logic [11:0] above;
-    logic [11:0] read_only [7];
+    logic [11:0] read_only [8];
 
     step = "errors reset values";
     wait_idle("errors start");
@@ -1596,8 +1982,8 @@ module kde_engine_tb;
     check_reset_values("reset value");
 
     step = "errors unmapped";
-    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h0E0, 12'h0FC,
-                 12'h11C, 12'h13C, 12'h3FC, 12'h400, 12'h800, 12'hFFC};
+    unmapped = '{12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h0E0, 12'h0FC,
+                 12'h11C, 12'h13C, 12'h3FC, 12'h400, 12'h418, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       expect_access(1'b0, unmapped[i], '0, WORD, ERROR, "unmapped read");
       expect_access(1'b1, unmapped[i], 32'hFFFF_FFFF, WORD, ERROR, "unmapped write");
@@ -1614,13 +2000,14 @@ module kde_engine_tb;
     expect_read(REG_BP + 12'h020, 32'h340, "BP next group after slot 7 write");
 
     step = "errors read-only";
-    read_only = '{REG_ID, REG_STATUS, REG_DROPPED, REG_SEG_PIXELS, REG_SEG_PIXELS + 12'h01C, REG_THRESHOLD,
-                  REG_THRESHOLD + 12'h01C};
+    read_only = '{REG_ID, REG_STATUS, REG_DROPPED, REG_FRAMES, REG_SEG_PIXELS, REG_SEG_PIXELS + 12'h01C,
+                  REG_THRESHOLD, REG_THRESHOLD + 12'h01C};
     foreach (read_only[i])
       expect_access(1'b1, read_only[i], 32'hFFFF_FFFF, WORD, ERROR, "read-only write");
     check_id(width);
     expect_read(REG_STATUS, 32'h1, "STATUS after write");
     expect_read(REG_DROPPED, 32'h0, "DROPPED after write");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after write");
     expect_read(REG_SEG_PIXELS, 32'h0, "SEG_PIXELS after write");
     expect_read(REG_THRESHOLD + 12'h01C, 32'h0, "THRESHOLD after write");
 
@@ -1696,7 +2083,7 @@ module kde_engine_tb;
     ids[3] = ahb_push(1'b0, REG_FRACTION + 12'h008, '0, WORD, SEQ);
     ids[4] = ahb_push(1'b0, REG_FRACTION + 12'h00C, '0, WORD, SEQ);
     ids[5] = ahb_push(1'b0, REG_FRACTION, '0, WORD, IDLE);
-    ids[6] = ahb_push(1'b0, 12'h018, '0, WORD, NONSEQ);
+    ids[6] = ahb_push(1'b0, 12'h01C, '0, WORD, NONSEQ);
     ids[7] = ahb_push(1'b0, REG_FRACTION + 12'h004, '0, WORD, NONSEQ);
     for (int i = 0; i < 8; i++) begin
       ahb_wait(ids[i], status, rdata);
@@ -1755,6 +2142,7 @@ module kde_engine_tb;
     acc_run = 1'b0;
     fb_run = 1'b0;
     expect_read(REG_ERROR, {27'h0, ERR_ACC_DISCARD | ERR_LKP_DISCARD}, "ERROR after discards");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after discards");
     expect_write(REG_ERROR, 32'h08, OKAY, "clear acc_discard");
     expect_read(REG_ERROR, {27'h0, ERR_LKP_DISCARD}, "ERROR after clearing acc_discard");
     expect_write(REG_ERROR, 32'h00, OKAY, "ERROR write of zero");
@@ -1780,6 +2168,10 @@ module kde_engine_tb;
     wait_replays(1);
     wait_idle("errors drain");
     expect_read(REG_STATUS, 32'h1, "STATUS after the drain");
+    expect_read(REG_FRAMES, 32'h0001_0001, "FRAMES after the drain");
+    expect_write(REG_FRAMES, 32'h0, ERROR, "FRAMES write of zero");
+    expect_write(REG_FRAMES, 32'hFFFF_FFFF, ERROR, "FRAMES write of ones");
+    expect_read(REG_FRAMES, 32'h0001_0001, "FRAMES after refused writes");
     expect_read(REG_THRESHOLD, {26'h0, frame_mem[0][5:0]}, "THRESHOLD[0] of frame 0");
     expect_read(REG_SEG_PIXELS + 12'h004, {16'h0, frame_mem[0][64 +: 16]}, "SEG_PIXELS[1] of frame 0");
     fb_run = 1'b0;
@@ -1794,6 +2186,7 @@ module kde_engine_tb;
     wait_core(40);
     fb_run = 1'b0;
     expect_read(REG_DROPPED, 32'hFFFF, "DROPPED after 65,540 dropped replays");
+    expect_read(REG_FRAMES, 32'h0001_0001, "FRAMES after 65,540 dropped replays");
     expect_read(REG_ERROR, {27'h0, ERR_DROP}, "ERROR after dropped replays");
     expect_write(REG_ERROR, 32'h1F, OKAY, "ERROR clear");
     expect_read(REG_ERROR, 32'h0, "ERROR after clear");
@@ -1852,7 +2245,73 @@ module kde_engine_tb;
     frame_reader_on = 1'b1;
 
     // One-pair frames after a third configuration
-    play_case("single");
+    start_case("single");
+    fork
+      frames_watch(phase_id);
+    join_none
+    step = "single streaming";
+    wait_streams_done();
+    close_case(1'b1);
+    run_joint_increments();
+  endtask
+
+  // Both halves of FRAMES move at one edge. In the single case played twice, the frame buffer holds
+  // each one-beat replay, and the source holds the next one-pair frame, until a FRAMES read has
+  // taken its address phase. Both are then sent in one cycle, 2 to 16 cycles later as the frames go
+  // on, so that the reads fall before, on and after the edge of the joint increment.
+  task automatic run_joint_increments();
+    int id;
+    int status;
+    logic [31:0] rdata;
+    longint release_edge;
+    int joint;
+    string outcome;
+    logic [31:0] old_count;
+    load_case("single");
+    repeat_case(2);
+    fb_delay = 1000000;
+    begin_case();
+    step = "single, joint increments";
+    joint = 0;
+    outcome = "";
+    acc_hold_index = 1;
+    acc_release_edge = -1;
+    for (int frame = 1; frame < frame_total; frame++) begin
+      while (!(grants >= frame && replays_ended >= frame - 1 && frames_closed >= frame))
+        @(negedge clk_core);
+      old_count = frames_expected();
+      id = ahb_push(1'b0, REG_FRAMES, '0, WORD, NONSEQ);
+      while (ahb_sampled <= id)
+        @(negedge clk_fab);
+      release_edge = ahb_res_address_edge[id % AHB_SLOTS] + longint'(1 + frame);
+      force_index = gated_beat[frame - 1];
+      force_edge = release_edge;
+      acc_release_edge = release_edge;
+      ahb_wait(id, status, rdata);
+      if (status != OKAY)
+        fail($sformatf("FRAMES read against a joint increment answered %s", status_name(status)));
+      else
+        frames_judge(id, rdata, $sformatf("FRAMES read against joint increment %0d", frame));
+      while (!(replays_ended >= frame && frames_closed >= frame + 1))
+        @(negedge clk_core);
+      acc_hold_index = frame + 1;
+      acc_release_edge = -1;
+      if (close_edge[frame] == replay_end_edge)
+        joint++;
+      outcome = {outcome, rdata == old_count ? "o" : rdata == old_count + 32'h0001_0001 ? "n" : "x"};
+    end
+    while (grants < frame_total)
+      @(negedge clk_core);
+    force_index = gated_beat[frame_total - 1];
+    force_edge = core_edge;
+    acc_hold_index = -1;
+    fb_delay = 0;
+    wait_streams_done();
+    close_case(1'b1);
+    $display("joint increments: %0d of %0d on one edge, reads at delays 2 to %0d returned %s (o old, n new)",
+             joint, frame_total - 1, frame_total, outcome);
+    if (joint < frame_total - 1)
+      fail("a frame close and a replay end did not meet on one edge, timing not reached");
   endtask
 
   task automatic run_reset_core();
@@ -1872,14 +2331,18 @@ module kde_engine_tb;
       @(negedge clk_core);
     wait_core(40);
     expect_read(REG_DROPPED, 32'h1, "DROPPED before core reset");
-    while (!(replays_accepted >= 1 && replay_active && replay_count >= 100))
+    frames_probe(phase_id, "FRAMES before core reset");
+    // The reset comes in the second replay, so that both counts hold a value that it must clear
+    while (!(replays_accepted >= 2 && replay_active && replay_count >= 100))
       @(negedge clk_core);
 
     step = "reset_core in reset";
     @(posedge clk_core);
     #(0.25 * core_period);
-    $display("core reset with a frame open %b, a replay running %b, %0d flag beats seen, %0d frames closed",
-             acc_open, replay_active, expect_index, frames_closed);
+    $display("core reset with a frame open %b, a replay running %b, %0d flag beats seen, %0d frames closed, FRAMES %h",
+             acc_open, replay_active, expect_index, frames_closed, frames_expected());
+    if (frames_counted == 0 || replays_counted == 0)
+      fail("the core reset came before FRAMES had counted a frame and a replay");
     if (!replay_active)
       fail("the core reset did not find a replay in progress");
     fork
@@ -1908,6 +2371,7 @@ module kde_engine_tb;
     step = "reset_core second reset";
     while (frames_closed < 1)
       @(negedge clk_core);
+    expect_read(REG_FRAMES, 32'h0000_0001, "FRAMES after the first frame since core reset");
     wait_core(20 + random_below(100));
     if (grants != 0)
       fail("frame 0 granted within 20 cycles of its closing pair, the reset missed the smoothing");
@@ -1917,6 +2381,7 @@ module kde_engine_tb;
     phase_reset();
     step = "reset_core after the second reset";
     wait_idle("after the second core reset");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after the second core reset");
     apply_config();
     acc_run = 1'b1;
     fb_run = 1'b1;
@@ -1963,14 +2428,17 @@ module kde_engine_tb;
     while (grants < 1)
       @(negedge clk_core);
     fab_reset_check("fabric reset in a read", 0);
+    frames_probe(phase_id, "FRAMES after a fabric reset in a read");
     step = "reset_fab frame 3";
     while (frames_opened < 4)
       @(negedge clk_core);
     fab_reset_check("fabric reset in a write", 1);
+    frames_probe(phase_id, "FRAMES after a fabric reset in a write");
     step = "reset_fab grant 4";
     while (grants < 5)
       @(negedge clk_core);
     fab_reset_check("fabric reset with the bus idle", 2);
+    frames_probe(phase_id, "FRAMES after a fabric reset with the bus idle");
     step = "reset_fab streaming";
     wait_streams_done();
     close_case(1'b1);
