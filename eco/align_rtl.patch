--- a/rtl/kde_frame_ctrl.sv
+++ b/rtl/kde_frame_ctrl.sv
@@ -53,6 +53,9 @@
   logic [7:0]  sweep_count;
 
   logic        acc_ready_q;
+  logic        first_pending;     // a frame closed at acc_first, so the next pair opens a frame
+  logic        acc_start;         // acc_first, or the pair after a close at acc_first
+  logic        acc_end;           // acc_last, or acc_first inside an open frame
   logic        acc_open;          // a frame is open
   logic        acc_next_set;      // set of the next frame to open
   logic [14:0] acc_left;          // pairs left before the count limit
@@ -124,12 +127,16 @@
 
   // ACCUMULATE CLASSIFICATION
   // The raw port bits arrive late, so they only meet registered terms in the last gates.
+  // acc_first inside an open frame ends that frame where the frame buffer ends it. No frame is open
+  // while first_pending is set, so the bit stands in for acc_first wherever the port bit is read.
+  assign acc_start     = acc_first | first_pending;
+  assign acc_end       = acc_last | (acc_open & acc_start);
   assign acc_ready     = acc_ready_q & ~reset;
   assign acc_xfer      = acc_valid & acc_ready;
-  assign acc_opening   = acc_xfer & ~acc_open & acc_first;
-  assign acc_keep      = acc_xfer & (acc_open | acc_first);
+  assign acc_opening   = acc_xfer & ~acc_open & acc_start;
+  assign acc_keep      = acc_xfer & (acc_open | acc_start);
   assign acc_count_end = acc_open ? acc_hit : fp_is_one;
-  assign acc_closing   = acc_keep & (acc_last | acc_count_end);
+  assign acc_closing   = acc_keep & (acc_end | acc_count_end);
   assign acc_pair_set  = acc_open ? ~acc_next_set : acc_next_set;
 
   assign acc_may_open = cfg_enable
@@ -154,6 +161,16 @@
       acc_ready_q <= acc_ready_next & accum_room & ~sweep_active;
   end
 
+  // FIRST PENDING
+  // Set by a pair that carries acc_first inside an open frame, and cleared by the next transfer, which
+  // always opens a frame while the bit is set. CTRL.enable does not clear it.
+  always_ff @(posedge clk) begin
+    if (reset)
+      first_pending <= 1'b0;
+    else if (acc_xfer)
+      first_pending <= acc_open & acc_start;
+  end
+
   // ACCUMULATE FRAME STATE
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -364,10 +381,10 @@
       err_acc_discard <= 1'b0;
       err_lkp_discard <= 1'b0;
     end else begin
-      err_acc_length  <= acc_keep & ((acc_last ^ acc_count_end) | (acc_open & acc_first));
+      err_acc_length  <= acc_keep & ((acc_end ^ acc_count_end) | (acc_open & acc_start));
       err_lkp_length  <= lkp_member & ((lkp_last ^ lkp_count_end) | (lkp_in_replay & lkp_first));
       err_drop        <= lkp_drop;
-      err_acc_discard <= acc_xfer & ~acc_open & ~acc_first;
+      err_acc_discard <= acc_xfer & ~acc_open & ~acc_start;
       err_lkp_discard <= lkp_valid & ~lkp_in_replay & ~lkp_first;
     end
   end
