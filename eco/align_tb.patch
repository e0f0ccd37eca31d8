diff --git a/tb/kde_engine_tb.sv b/tb/kde_engine_tb.sv
index 45ac71f..1c16a46 100644
--- a/tb/kde_engine_tb.sv
+++ b/tb/kde_engine_tb.sv
@@ -386,9 +386,11 @@ module kde_engine_tb;
 
   // accumulate tracker
   logic acc_open = 1'b0;
+  logic first_pending = 1'b0;             // a frame closed at acc_first, the next pair opens one
   int acc_frame_count = 0;
   int frames_opened = 0;
   int frames_closed = 0;
+  int pending_opens = 0;                  // frames opened by first pending
   longint open_edge [REPLAY_SLOTS];
   longint close_edge [REPLAY_SLOTS];
   longint acc_stalls = 0;                 // source waiting inside a frame
@@ -400,6 +402,7 @@ module kde_engine_tb;
   int replay_count = 0;
   longint replay_begin_edge = -100;
   longint replay_end_edge = -100;
+  longint ended_edge [REPLAY_SLOTS];      // edge of the beat that ended each accepted replay
   longint accept_edge = -100;
   int replays_accepted = 0;
   int replays_ended = 0;
@@ -429,8 +432,6 @@ module kde_engine_tb;
   int frames_moving = 0;                  // reads whose window held more than one count
   int frames_new = 0;                     // of those, reads that returned the last count
   int frames_both = 0;                    // reads whose window saw both halves change
-  int frame_shift = 0;                    // engine frames behind the case's frames
-  logic flag_values_on = 1'b1;
 
   // flag checker
   longint beat_edge [BEAT_SLOTS];
@@ -460,6 +461,7 @@ module kde_engine_tb;
     flood_left = 0;
     frames_opened = 0;
     frames_closed = 0;
+    pending_opens = 0;
     replays_accepted = 0;
     replays_ended = 0;
     grants = 0;
@@ -481,6 +483,7 @@ module kde_engine_tb;
   function automatic void core_flush();
     beat_head = beat_tail;
     acc_open = 1'b0;
+    first_pending = 1'b0;
     replay_active = 1'b0;
     accept_edge = -100;
     expect_error = '0;
@@ -580,7 +583,7 @@ module kde_engine_tb;
     if (first || last)
       buffer_open = !last;
     if (!acc_open) begin
-      if (!first) begin
+      if (!first && !first_pending) begin
         expect_error |= ERR_ACC_DISCARD;
         phase_error |= ERR_ACC_DISCARD;
         return;
@@ -590,14 +593,22 @@ module kde_engine_tb;
       if (frames_opened - replays_ended > 1)
         fail($sformatf("frame %0d opened with %0d earlier frames not yet replayed",
                        frames_opened, frames_opened - replays_ended));
+      if (first_pending)
+        pending_opens++;
+      first_pending = 1'b0;
       acc_open = 1'b1;
       acc_frame_count = 0;
       if (frames_opened < REPLAY_SLOTS)
         open_edge[frames_opened] = core_edge;
       frames_opened++;
     end else if (first) begin
+      // acc_first inside an open frame closes it as its last pair, and the next pair opens a frame
       expect_error |= ERR_ACC_LENGTH;
       phase_error |= ERR_ACC_LENGTH;
+      acc_frame_count++;
+      close_frame();
+      first_pending = 1'b1;
+      return;
     end
     acc_frame_count++;
     if (last || acc_frame_count == int'(frame_pairs)) begin
@@ -605,14 +616,18 @@ module kde_engine_tb;
         expect_error |= ERR_ACC_LENGTH;
         phase_error |= ERR_ACC_LENGTH;
       end
-      acc_open = 1'b0;
-      if (frames_closed < REPLAY_SLOTS)
-        close_edge[frames_closed] = core_edge;
-      frames_closed++;
-      frames_counted++;
+      close_frame();
     end
   endfunction
 
+  function automatic void close_frame();
+    acc_open = 1'b0;
+    if (frames_closed < REPLAY_SLOTS)
+      close_edge[frames_closed] = core_edge;
+    frames_closed++;
+    frames_counted++;
+  endfunction
+
   function automatic void track_grant();
     if (!core_checks_on || core_low_edges != 0)
       return;
@@ -675,6 +690,8 @@ module kde_engine_tb;
       end
       replay_active = 1'b0;
       if (replay_accepted) begin
+        if (replays_ended < REPLAY_SLOTS)
+          ended_edge[replays_ended] = core_edge;
         replays_ended++;
         replays_counted++;
         replay_end_edge = core_edge;
@@ -709,7 +726,7 @@ module kde_engine_tb;
         fail($sformatf("flag beat %0d (tag %h) beyond the %0d expected", expect_index, flg_tag, expect_total));
       end else begin
         expected = expect_mem[expect_index];
-        if ((flag_values_on && (flg_flag !== expected[1:0] || flg_code !== expected[17:2]))
+        if (flg_flag !== expected[1:0] || flg_code !== expected[17:2]
             || flg_seg !== expected[23:18] || flg_tag !== expected[39:24] || flg_first !== expected[40]
             || flg_last !== expected[41])
           fail($sformatf("flag beat %0d: flag %b code %h seg %h tag %h first %b last %b, expected flag %b code %h seg %h tag %h first %b last %b",
@@ -1079,8 +1096,11 @@ module kde_engine_tb;
         enable_on_sure = 1'b1;
       if (ahb_req_addr[slot] == REG_FRAME_PAIRS)
         frame_pairs = ahb_req_wdata[slot][14:0];
-      if (ahb_req_addr[slot] == REG_ERROR)
+      if (ahb_req_addr[slot] == REG_ERROR) begin
         expect_error &= ~ahb_req_wdata[slot][4:0];
+        for (int i = 0; i < 32; i++)
+          error_history[i] &= ~ahb_req_wdata[slot][4:0];
+      end
     end
     return ahb_res_status[slot];
   endfunction
@@ -1488,6 +1508,8 @@ module kde_engine_tb;
       read_reg(REG_ERROR, status, rdata);
       if (phase != phase_id || status == ABORTED)
         continue;
+      // A clear that was served ahead of this read takes its bits out of the lower bound
+      settled &= expect_error;
       if (status != OKAY)
         fail("ERROR read answered ERROR");
       else if ((settled & ~rdata[4:0]) != 0 || (rdata[4:0] & ~expect_error) != 0 || rdata[31:5] != 0)
@@ -1603,12 +1625,12 @@ module kde_engine_tb;
     if (grants != frames_closed || replays_accepted != frames_closed || frames_opened != frames_closed)
       fail($sformatf("%0d frames opened, %0d closed, %0d grants, %0d replays accepted",
                      frames_opened, frames_closed, grants, replays_accepted));
-    if (frames_closed > 0 && frames_closed + frame_shift <= frame_total)
+    if (frames_closed > 0 && frames_closed <= frame_total)
       for (int s = 0; s < 8; s++) begin
         expect_read(REG_SEG_PIXELS + 12'(4 * s),
-                    {16'h0, frame_mem[frames_closed - 1 + frame_shift][48 + 16 * s +: 16]},
+                    {16'h0, frame_mem[frames_closed - 1][48 + 16 * s +: 16]},
                     $sformatf("%s last SEG_PIXELS[%0d]", case_name, s));
-        expect_read(REG_THRESHOLD + 12'(4 * s), {26'h0, frame_mem[grants - 1 + frame_shift][6 * s +: 6]},
+        expect_read(REG_THRESHOLD + 12'(4 * s), {26'h0, frame_mem[grants - 1][6 * s +: 6]},
                     $sformatf("%s last THRESHOLD[%0d]", case_name, s));
       end
     acc_run = 1'b0;
@@ -1689,13 +1711,13 @@ module kde_engine_tb;
   logic alignment_busy = 1'b0;
 
   // The check is repeated back to back until the last frame has been granted
-  task automatic alignment_watch();
+  task automatic alignment_watch(string what);
     logic loss;
     alignment_t first;
     alignment_t last;
     while (grants < frame_total) begin
       wait_core(random_below(2000));
-      alignment_check("workload", loss, first, last);
+      alignment_check(what, loss, first, last);
       alignment_checks++;
       if (loss)
         alignment_losses++;
@@ -1710,7 +1732,7 @@ module kde_engine_tb;
     start_case("workload");
     alignment_busy = 1'b1;
     fork
-      alignment_watch();
+      alignment_watch("workload");
     join_none
     step = "workload frame 2";
     while (grants < 3)
@@ -1936,13 +1958,12 @@ module kde_engine_tb;
     step = "markers streaming";
   endtask
 
-  // Source frame 1 of the short case loses its last pairs and acc_last. The engine merges it with
-  // frame 2, closes that frame by count and discards the rest of frame 2, so from then on it closes
-  // one frame fewer than the frame buffer stores. The frame buffer replays its frames 0 to 4 in the
-  // five grants, and the flag and code values of the merged frames are not known to the bench.
-  // The case starts from a core reset with the frame buffer flushed, because the missing first
-  // marker of the markers case has already left the engine one source frame behind.
-  localparam int LOST_PAIRS = 56;
+  // The merged case is the short case with source frame 1 cut 56 pairs short, without acc_last.
+  // The acc_first of frame 2 closes it where the frame buffer ends it, the next pair opens frame 2
+  // by first pending, and the frame buffer replays the frames as it stored them, so the engine
+  // stays aligned and every flag is known. The case starts from a core reset with the frame
+  // buffer flushed, because the missing first marker of the markers case has already left the
+  // engine one source frame behind.
   logic merged_busy = 1'b0;
   logic merged_loss = 1'b0;
   alignment_t merged_first;
@@ -1954,24 +1975,13 @@ module kde_engine_tb;
   endtask
 
   task automatic run_merged_frame();
-    int cut;
     step = "merged frame core reset";
     @(posedge clk_core);
     #(0.25 * core_period);
     core_reset_pulse(CORE_RESET_CYCLES);
     wait_idle("merged frame start");
     expect_read(REG_FRAMES, 32'h0, "FRAMES after the core reset with the flush");
-    load_case("short");
-    case_name = "merged";
-    cut = 2 * case_frame_pairs - LOST_PAIRS;
-    for (int i = cut; i < acc_total - LOST_PAIRS; i++)
-      acc_mem[i] = acc_mem[i + LOST_PAIRS];
-    acc_total -= LOST_PAIRS;
-    frame_reader_on = 1'b0;
-    flag_values_on = 1'b0;
-    frame_shift = 1;
-    begin_case();
-    lkp_stop = replay_close(gated_beat[frame_total - 2]) + 1;
+    start_case("merged");
     fork
       frames_watch(phase_id);
     join_none
@@ -1981,21 +1991,19 @@ module kde_engine_tb;
     fork
       merged_check();
     join_none
-    wait_replays(frame_total - 1);
-    close_case(1'b0);
+    wait_streams_done();
+    close_case(1'b1);
     while (merged_busy)
       @(negedge clk_core);
-    $display("merged frame: the frame buffer stored %0d frames, the engine closed %0d", buffer_frames,
-             frames_counted);
-    if (!merged_loss || merged_last.frame_difference != 1 || misaligned(merged_last.replay_difference))
-      fail($sformatf("merged frame: the alignment check ends with %s and a loss %b", alignment_text(merged_last),
-                     merged_loss));
-    if (buffer_frames != frame_total || frames_counted != frame_total - 1)
-      fail("merged frame: the case did not merge exactly one frame");
+    $display("merged frame: the frame buffer stored %0d frames, the engine closed %0d, %0d opened by first pending",
+             buffer_frames, frames_counted, pending_opens);
+    if (merged_loss || merged_first.frame_difference != 0 || merged_last.frame_difference != 0
+        || misaligned(merged_last.replay_difference))
+      fail($sformatf("merged frame: the alignment check gives %s and %s, and a loss %b", alignment_text(merged_first),
+                     alignment_text(merged_last), merged_loss));
+    if (buffer_frames != frame_total || frames_counted != frame_total || pending_opens != 1)
+      fail("merged frame: the engine did not close the frame at the next acc_first");
     expect_write(REG_ERROR, 32'h1F, OKAY, "ERROR clear after the merged frame");
-    frame_reader_on = 1'b1;
-    flag_values_on = 1'b1;
-    frame_shift = 0;
   endtask
 
   task automatic run_hot();
@@ -2593,6 +2601,325 @@ module kde_engine_tb;
     close_case(1'b0);
   endtask
 
+  // FRAME ALIGNMENT AT ACC_FIRST
+  // Index of the n-th pair of the loaded case that carries acc_first inside an open frame
+  function automatic int inside_first(int n);
+    logic open;
+    logic pending;
+    int count;
+    int found;
+    open = 1'b0;
+    pending = 1'b0;
+    count = 0;
+    found = 0;
+    for (int i = 0; i < acc_total; i++) begin
+      if (open && acc_mem[i][150]) begin
+        if (found == n)
+          return i;
+        found++;
+        open = 1'b0;
+        pending = 1'b1;
+      end else if (open || acc_mem[i][150] || pending) begin
+        if (!open)
+          count = 0;
+        open = 1'b1;
+        pending = 1'b0;
+        count++;
+        if (acc_mem[i][151] || count == case_frame_pairs)
+          open = 1'b0;
+      end
+    end
+    return -1;
+  endfunction
+
+  // D must equal frame_difference on both samples, and E must be aligned
+  task automatic alignment_expect(string what, int frame_difference);
+    logic loss;
+    alignment_t first;
+    alignment_t last;
+    alignment_check(what, loss, first, last);
+    if (first.frame_difference != frame_difference || last.frame_difference != frame_difference
+        || misaligned(first.replay_difference) || misaligned(last.replay_difference))
+      fail($sformatf("%s: the alignment check gives %s and %s, expected D = %0d and E aligned", what,
+                     alignment_text(first), alignment_text(last), frame_difference));
+  endtask
+
+  task automatic check_frame_open(logic open, string what);
+    int status;
+    logic [31:0] rdata;
+    read_reg(REG_STATUS, status, rdata);
+    if (status != OKAY || rdata[2] !== open)
+      fail($sformatf("%s: STATUS answered %s with %h, frame open expected %b", what, status_name(status),
+                     rdata, open));
+  endtask
+
+  // The T3 fault in the workload's traffic. Source frame 1 ends 4,000 pairs early without acc_last,
+  // so the acc_first of frame 2 closes it in mid-traffic. The next pair then waits for the replay
+  // of frame 0 before it opens frame 2. The alignment check runs back to back through the run.
+  task automatic run_align_workload();
+    start_case("merged_workload");
+    alignment_busy = 1'b1;
+    fork
+      alignment_watch("merged workload");
+      error_watch(phase_id);
+    join_none
+    step = "merged workload streaming";
+    wait_streams_done();
+    while (alignment_busy)
+      @(negedge clk_core);
+    close_case(1'b1);
+    $display("ALIGNMENT merged workload: %0d checks, %0d report a loss", alignment_checks, alignment_losses);
+    if (alignment_checks < 3 || alignment_losses != 0)
+      fail($sformatf("the alignment check reported a loss in %0d of %0d checks", alignment_losses,
+                     alignment_checks));
+    $display("merged workload: frame 1 closed at edge %0d, frame 2 opened by first pending at edge %0d, replay 0 ended at edge %0d",
+             close_edge[1], open_edge[2], ended_edge[0]);
+    if (pending_opens != 1 || close_edge[1] >= ended_edge[0])
+      fail("merged workload: frame 1 did not close at acc_first while frame 0 was still being replayed");
+  endtask
+
+  // acc_first inside an open frame of 256 pairs at its second pair, at pair 129 and at its 256th
+  // pair, then at FRAME_PAIRS of 2 and 1. Frame 0 is a short one, so its replay ends while frame 1
+  // is still being smoothed, and the close of frame 2 at its second pair comes while the count set
+  // of frame 3 is busy. At the close of frame 4 the source waits until frame 3 is granted, and the
+  // frame buffer holds the replay of frame 3, so that the next pair waits for an unreplayed frame.
+  localparam int REPLAY_HOLD = 300;
+
+  // ERROR is sticky and already holds acc_length from earlier closes. The source is held at the
+  // closing pair until every closed frame is replayed, ERROR is cleared while the frame is open,
+  // and the next pair is held back, so that acc_length can come from the closing pair alone.
+  task automatic length_at_first(int closing, string what);
+    step = {what, " acc_length"};
+    while (!(acc_index == closing && acc_open && replays_ended == frames_closed))
+      @(negedge clk_core);
+    wait_core(32);
+    expect_write(REG_ERROR, 32'h1F, OKAY, {what, " ERROR clear in the open frame"});
+    expect_read(REG_ERROR, 32'h0, {what, " ERROR after the clear"});
+    acc_hold_index = closing + 1;
+    acc_release_edge = -1;
+    while (acc_index <= closing)
+      @(negedge clk_core);
+    wait_core(32);
+    if (acc_open || !first_pending)
+      fail($sformatf("%s: pair %0d did not close the frame at acc_first", what, closing));
+    expect_read(REG_ERROR, {27'h0, ERR_ACC_LENGTH}, {what, " ERROR after acc_first closed the frame"});
+    $display("%s: ERROR cleared in frame %0d, acc_length set by its closing pair %0d at edge %0d", what,
+             frames_closed - 1, closing, close_edge[frames_closed - 1]);
+    acc_hold_index = -1;
+  endtask
+
+  task automatic run_align_inside();
+    int middle;
+    int closing;
+    start_case("inside_256");
+    middle = inside_first(1);
+    acc_hold_index = middle;
+    acc_release_edge = -1;
+    lkp_stop = gated_beat[3];
+    fork
+      error_watch(phase_id);
+      status_watch(phase_id);
+      frames_watch(phase_id);
+    join_none
+
+    step = "inside_256 busy count set";
+    while (frames_opened < 4)
+      @(negedge clk_core);
+    $display("inside_256: frame 2 closed at its second pair at edge %0d, frame 1 granted at edge %0d, frame 3 opened at edge %0d",
+             close_edge[2], rise_edge[1], open_edge[3]);
+    if (close_edge[2] >= rise_edge[1] || grants < 2)
+      fail("inside_256: frame 2 closed after the count set of frame 3 was free, timing not reached");
+
+    step = "inside_256 unreplayed frame";
+    while (grants < 4)
+      @(negedge clk_core);
+    acc_release_edge = core_edge + 2;
+    while (acc_index <= middle)
+      @(negedge clk_core);
+    acc_hold_index = -1;
+    wait_core(REPLAY_HOLD);
+    if (acc_index != middle + 1 || !acc_valid || acc_ready || acc_open)
+      fail($sformatf("inside_256: the pair after the close was taken while frame 3 waited for its replay (pair %0d)",
+                     acc_index));
+    lkp_stop = lkp_total;
+    while (frames_opened < 6)
+      @(negedge clk_core);
+    $display("inside_256: frame 4 closed at pair 129 at edge %0d, replay 3 ended at edge %0d, frame 5 opened at edge %0d",
+             close_edge[4], ended_edge[3], open_edge[5]);
+    if (open_edge[5] <= ended_edge[3])
+      fail("inside_256: frame 5 opened before frame 3 was replayed");
+
+    closing = inside_first(2);
+    acc_hold_index = closing;
+    acc_release_edge = -1;
+    length_at_first(closing, "inside_256 pair 256");
+
+    step = "inside_256 streaming";
+    wait_streams_done();
+    alignment_expect("inside_256", 0);
+    if (pending_opens != 3)
+      fail($sformatf("inside_256: %0d frames opened by first pending, expected 3", pending_opens));
+    close_case(1'b1);
+
+    start_case("inside_2");
+    closing = inside_first(0);
+    acc_hold_index = closing;
+    acc_release_edge = -1;
+    length_at_first(closing, "inside_2 pair 2");
+    step = "inside_2 streaming";
+    wait_streams_done();
+    alignment_expect("inside_2", 0);
+    if (pending_opens != 2)
+      fail($sformatf("inside_2: %0d frames opened by first pending, expected 2", pending_opens));
+    close_case(1'b1);
+
+    start_case("inside_1");
+    step = "inside_1 streaming";
+    wait_streams_done();
+    alignment_expect("inside_1", 0);
+    if (pending_opens != 0)
+      fail($sformatf("inside_1: %0d frames opened by first pending, expected none", pending_opens));
+    close_case(1'b1);
+  endtask
+
+  // Frame 2 of the reconfig case closes at the first pair of source frame 3 while the frame buffer
+  // holds the replay of frame 1, so acc_ready is low. CTRL.enable is cleared at once, the engine
+  // drains, and the second pair of source frame 3 is offered through the new configuration. It
+  // must wait for CTRL.enable and then open frame 0 of reconfig_next.
+  task automatic run_align_enable();
+    start_case("reconfig");
+    lkp_stop = gated_beat[1];
+    fork
+      error_watch(phase_id);
+      frames_watch(phase_id);
+    join_none
+    step = "reconfig close at acc_first";
+    while (acc_index < acc_stop)
+      @(negedge clk_core);
+    wait_core(8);
+    if (!first_pending || acc_open || replays_ended >= 2)
+      fail("reconfig: the last pair did not close frame 2 while frame 1 waited for its replay, timing not reached");
+    expect_write(REG_CTRL, 32'h0, OKAY, "disable with first pending set");
+    check_frame_open(1'b0, "reconfig after the disable");
+    lkp_stop = lkp_total;
+    wait_streams_done();
+    close_case(1'b1);
+
+    load_case("reconfig_next");
+    phase_reset();
+    step = "reconfig_next offered while disabled";
+    if (!first_pending)
+      fail("reconfig_next: the bench does not hold first pending");
+    acc_run = 1'b1;
+    wait_core(200);
+    wait_idle("reconfig_next start");
+    expect_read(REG_STATUS, 32'h1, "STATUS with first pending set and CTRL.enable 0");
+    if (acc_index != 0)
+      fail("reconfig_next: a pair was taken while CTRL.enable was 0");
+    apply_config();
+    step = "reconfig_next";
+    fb_run = 1'b1;
+    fork
+      frame_reader(phase_id);
+      error_watch(phase_id);
+      frames_watch(phase_id);
+    join_none
+    wait_streams_done();
+    alignment_expect("reconfig", 0);
+    if (pending_opens != 1)
+      fail("reconfig_next: the first pair did not open a frame by first pending");
+    close_case(1'b1);
+  endtask
+
+  // acc_first on pairs 100 and 101 of source frame 1. The first closes the frame and the second
+  // opens the next one, while the frame buffer stores pair 100 as a frame of its own. The frame
+  // buffer's last stored frame is never granted and is left out of the case.
+  task automatic run_align_twice();
+    start_case("twice");
+    fork
+      error_watch(phase_id);
+      status_watch(phase_id);
+      frames_watch(phase_id);
+    join_none
+    step = "twice streaming";
+    wait_streams_done();
+    alignment_expect("two acc_first in a row", 1);
+    if (buffer_frames != frames_counted + 1)
+      fail($sformatf("twice: the frame buffer stored %0d frames, the engine closed %0d", buffer_frames,
+                     frames_counted));
+    close_case(1'b1);
+  endtask
+
+  // A core reset while first pending is set. The stray pairs of the restart case are offered from
+  // the first cycle after the reset, and an ID read takes the first clk_fab cycle. The pairs must
+  // be discarded once CTRL.enable is set, because the reset cleared first pending.
+  localparam int STRAY_PAIRS = 16;
+
+  task automatic run_align_reset();
+    int closing;
+    longint release_edge;
+    start_case("merged");
+    closing = inside_first(0);
+    acc_hold_index = closing + 1;
+    acc_release_edge = -1;
+    step = "align_reset close at acc_first";
+    while (!(acc_index > closing && frames_counted >= 2))
+      @(negedge clk_core);
+    wait_core(8);
+    if (!first_pending || acc_open)
+      fail("align_reset: the bench does not see first pending set");
+    frames_probe(phase_id, "FRAMES with first pending set");
+    check_frame_open(1'b0, "align_reset with first pending set");
+
+    step = "align_reset in reset";
+    @(posedge clk_core);
+    #(0.25 * core_period);
+    fork
+      core_reset_pulse(CORE_RESET_CYCLES);
+    join_none
+    wait (rst_core_n === 1'b0);
+    load_case("restart");
+    wait (rst_core_n === 1'b1);
+    release_edge = core_edge;
+    phase_reset();
+    acc_hold_index = STRAY_PAIRS;
+    acc_release_edge = -1;
+    acc_run = 1'b1;
+    fork
+      begin
+        @(posedge clk_core);
+        #(0.1);
+        if (acc_valid !== 1'b1)
+          fail("align_reset: no pair offered in the first cycle after the core reset");
+      end
+    join_none
+    first_access_after_core_reset();
+    step = "align_reset after reset";
+    wait_idle("after the core reset with first pending set");
+    if (acc_index != 0)
+      fail("align_reset: a pair was taken before CTRL.enable was set");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after the core reset with first pending set");
+    apply_config();
+    fb_run = 1'b1;
+    fork
+      frame_reader(phase_id);
+      error_watch(phase_id);
+    join_none
+    while (acc_index < STRAY_PAIRS)
+      @(negedge clk_core);
+    wait_core(8);
+    $display("align_reset: the first stray pair was offered from edge %0d, when rst_core_n had risen, and taken once CTRL.enable was set",
+             release_edge + 1);
+    check_frame_open(1'b0, "align_reset after the stray pairs");
+    expect_read(REG_ERROR, {27'h0, ERR_ACC_DISCARD}, "ERROR after the stray pairs");
+    expect_read(REG_FRAMES, 32'h0, "FRAMES after the stray pairs");
+    acc_hold_index = -1;
+    step = "align_reset streaming";
+    wait_streams_done();
+    alignment_expect("after the core reset", 0);
+    close_case(1'b1);
+  endtask
+
   // RUN SELECTION
   // Every run has a process of its own, which keeps each generated function to a moderate size.
   string stage = "";
@@ -2602,6 +2929,35 @@ module kde_engine_tb;
       @(negedge clk_core);
   endtask
 
+  // The markers run goes on through the alignment cases, each from a core reset
+  function automatic string stage_after(string name);
+    if (test_name != "markers")
+      return "done";
+    case (name)
+      "markers": return "align_inside";
+      "align_inside": return "align_enable";
+      "align_enable": return "align_twice";
+      "align_twice": return "align_reset";
+      "align_reset": return "align_workload";
+      default: return "done";
+    endcase
+  endfunction
+
+  // The core reset flushes the frame buffer and the bench's counts, as at the start of a run of its own
+  task automatic alignment_restart(string name);
+    if (test_name != "markers")
+      return;
+    step = {name, " core reset"};
+    @(posedge clk_core);
+    #(0.25 * core_period);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    wait_idle({name, " start"});
+    expect_read(REG_FRAMES, 32'h0, {"FRAMES before ", name});
+    expect_read(REG_ERROR, 32'h0, {"ERROR before ", name});
+    alignment_checks = 0;
+    alignment_losses = 0;
+  endtask
+
   initial begin
     wait_stage("workload");
     wait_idle("start");
@@ -2637,7 +2993,7 @@ module kde_engine_tb;
   initial begin
     wait_stage("markers");
     run_markers();
-    stage = "done";
+    stage = stage_after("markers");
   end
 
   initial begin
@@ -2682,6 +3038,41 @@ module kde_engine_tb;
     stage = "done";
   end
 
+  initial begin
+    wait_stage("align_workload");
+    alignment_restart("align_workload");
+    run_align_workload();
+    stage = stage_after("align_workload");
+  end
+
+  initial begin
+    wait_stage("align_inside");
+    alignment_restart("align_inside");
+    run_align_inside();
+    stage = stage_after("align_inside");
+  end
+
+  initial begin
+    wait_stage("align_enable");
+    alignment_restart("align_enable");
+    run_align_enable();
+    stage = stage_after("align_enable");
+  end
+
+  initial begin
+    wait_stage("align_twice");
+    alignment_restart("align_twice");
+    run_align_twice();
+    stage = stage_after("align_twice");
+  end
+
+  initial begin
+    wait_stage("align_reset");
+    alignment_restart("align_reset");
+    run_align_reset();
+    stage = stage_after("align_reset");
+  end
+
   // MAIN
   initial begin
     real limit_ns;
@@ -2694,9 +3085,14 @@ module kde_engine_tb;
     void'(random_word());
     for (int i = 0; i < 32; i++)
       error_history[i] = '0;
-    limit_ns = test_name == "workload" ? 400000.0 : 250000.0;
+    limit_ns = 250000.0;
+    if (test_name inside {"workload", "align_workload"})
+      limit_ns = 400000.0;
+    else if (test_name == "markers")
+      limit_ns = 800000.0;
     if (!(test_name inside {"workload", "uniform", "hot", "stalls", "replays", "markers", "errors", "enable",
-                            "reset_core", "reset_fab", "reset_both"})) begin
+                            "reset_core", "reset_fab", "reset_both", "align_workload", "align_inside",
+                            "align_enable", "align_twice", "align_reset"})) begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
     end
