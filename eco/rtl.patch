diff --git a/rtl/kde_engine.sv b/rtl/kde_engine.sv
index 1a1411e..1604e17 100644
--- a/rtl/kde_engine.sv
+++ b/rtl/kde_engine.sv
@@ -509,7 +509,9 @@ module kde_engine #(
     .err_lkp_length  (err_lkp_length),
     .err_drop        (err_drop),
     .err_acc_discard (err_acc_discard),
-    .err_lkp_discard (err_lkp_discard)
+    .err_lkp_discard (err_lkp_discard),
+    .frame_closed    (acc_r0_close),
+    .replay_ended    (lkp_r0_last)
   );
 
   // FABRIC CROSSING AND AHB SLAVE
diff --git b/rtl/kde_frames.sv b/rtl/kde_frames.sv
new file mode 100644
index 0000000..a372199
--- /dev/null
+++ b/rtl/kde_frames.sv
@@ -0,0 +1,59 @@
+// Counts of closed frames and ended replays, read as the FRAMES register.
+module kde_frames (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
+
+  input  logic        frame_closed,   // R0 of the pair that closed a frame (by acc_last or by count)
+  input  logic        replay_ended,   // R0 of the beat that ended an accepted replay
+
+  input  logic        req_valid,
+  input  logic        req_write,
+  input  logic [11:0] req_addr,
+  output logic        read_hit,       // a read of FRAMES in this request cycle
+  output logic [31:0] read_term       // FRAMES on such a read, otherwise 0
+);
+
+  localparam logic [11:0] FRAMES_ADDR = 12'h018;
+
+  logic [15:0] frames_closed;
+  logic [15:0] replays_ended;
+  logic        closed_clk;
+  logic        ended_clk;
+
+  // COUNTERS
+  // Each counter has its own clock gate, open on an increment or the reset.
+  kde_icg u_icg_closed (
+    .clk     (clk),
+    .enable  (frame_closed | reset),
+    .scan_en (scan_en),
+    .gclk    (closed_clk)
+  );
+
+  always_ff @(posedge closed_clk) begin
+    if (reset)
+      frames_closed <= 16'd0;
+    else
+      frames_closed <= frames_closed + 16'd1;
+  end
+
+  kde_icg u_icg_ended (
+    .clk     (clk),
+    .enable  (replay_ended | reset),
+    .scan_en (scan_en),
+    .gclk    (ended_clk)
+  );
+
+  always_ff @(posedge ended_clk) begin
+    if (reset)
+      replays_ended <= 16'd0;
+    else
+      replays_ended <= replays_ended + 16'd1;
+  end
+
+  // READ TERM
+  // Both halves come from the same cycle, because the slave's response registers take them at one edge.
+  assign read_hit  = req_valid & ~req_write & ~reset & (req_addr == FRAMES_ADDR);
+  assign read_term = read_hit ? {replays_ended, frames_closed} : 32'd0;
+
+endmodule
diff --git a/rtl/kde_regs.sv b/rtl/kde_regs.sv
index ebd08e7..1fd27da 100644
--- a/rtl/kde_regs.sv
+++ b/rtl/kde_regs.sv
@@ -32,7 +32,10 @@ module kde_regs #(
   input  logic          err_lkp_length,
   input  logic          err_drop,
   input  logic          err_acc_discard,
-  input  logic          err_lkp_discard
+  input  logic          err_lkp_discard,
+
+  input  logic          frame_closed,
+  input  logic          replay_ended
 );
 
   localparam logic [15:0] ID_CODE = 16'h4B44;
@@ -225,6 +228,25 @@ module kde_regs #(
       dropped <= dropped + 16'd1;
   end
 
+  // FRAMES
+  // Release 1.1 adds FRAMES at 0x018, which the decode above leaves unmapped. Its read term is ORed
+  // into the read data and its hit masks the read error, so that the rest of the slave is unchanged.
+  logic        frames_hit;
+  logic [31:0] frames_term;
+
+  kde_frames u_frames (
+    .clk          (clk),
+    .reset        (reset),
+    .scan_en      (scan_en),
+    .frame_closed (frame_closed),
+    .replay_ended (replay_ended),
+    .req_valid    (req_valid),
+    .req_write    (req_write),
+    .req_addr     (req_addr),
+    .read_hit     (frames_hit),
+    .read_term    (frames_term)
+  );
+
   // READ MULTIPLEXER
   logic [69:0] bp_group_read;
   logic [9:0]  bp_read;
@@ -284,8 +306,8 @@ module kde_regs #(
     end else begin
       resp_valid <= req_valid;
       if (req_valid) begin
-        resp_error <= req_write ? write_error : read_error;
-        resp_rdata <= req_write ? 32'd0 : read_data;
+        resp_error <= req_write ? write_error : read_error & ~frames_hit;
+        resp_rdata <= req_write ? 32'd0 : read_data | frames_term;
       end
     end
   end
