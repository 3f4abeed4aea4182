--- a/rtl/idu.v
+++ b/rtl/idu.v
@@ -26,6 +26,14 @@
   output [7:0] scan_out
 );
 
+  // The latency credit holds a window to 2 * GROUPS + 2 cycles, 10 with four groups a window, so
+  // three lanes (six groups) are refused.
+  generate
+    if (LANES < 4 || LANES > 5) begin : g_lanes_check
+      $fatal(1, "idu: only 4 and 5 lanes meet the latency of 10 cycles");
+    end
+  endgenerate
+
   // scan chains are stitched by the flow
   assign scan_out = 8'd0;
 
@@ -93,6 +101,7 @@
     .finish(finish),
     .closing(closing),
     .left(left),
+    .group_held(~ready),
     .head_valid(head_valid),
     .head_live(head_live),
     .head_packet(head_packet),
--- a/rtl/idu_fetch_buffer.v
+++ b/rtl/idu_fetch_buffer.v
@@ -21,6 +21,7 @@
   input finish,
   input closing,
   input [2:0] left,
+  input group_held,
 
   output head_valid,
   output head_live,
@@ -246,19 +247,23 @@
   // Latency credit, the marker groups still owed to the windows taken. A window is charged GROUPS, the
   // most that it can need, and the marker returns one for each group made and the rest of the charge at
   // the window's end. The marker finds that end early in the cycle, so the window it is working on counts
-  // as exactly the group it makes now. A window is taken while at most GROUPS + 1 groups are owed, which
-  // holds every window to (GROUPS + 1) + GROUPS + 1 cycles after its transfer and is met every cycle by a
-  // stream of at most LANES starts a window, where the windows owed are the one taken in the last cycle
-  // and the one the marker finishes now.
+  // as exactly the group it makes now. A group that waits in the output buffer's second entry while the
+  // output buffer's ready is low (group_held) is made but not presented, so it counts as one more. A
+  // window is taken while at most GROUPS + 1 groups are owed, which holds every window to
+  // (GROUPS + 1) + GROUPS + 1 cycles after its transfer, whatever hop_ready did before it, and is met
+  // every cycle by a stream of at most LANES starts a window, where the windows owed are the one taken
+  // in the last cycle and the one the marker finishes now.
   localparam [4:0] LIMIT = GROUPS + 1;
 
   reg [4:0] owed;
 
   wire [4:0] owed_after;
   wire [4:0] owed_finished;
+  wire [4:0] limit;
 
   assign owed_after = finish ? owed - {2'b00, left} : owed - {4'd0, made};
   assign owed_finished = owed - {2'b00, left} + 5'd1;
+  assign limit = LIMIT - {4'd0, group_held};
 
   always @(posedge clk) begin
     if (reset | redir_valid)
@@ -271,8 +276,8 @@
   wire ready_owed;
   wire ready_finished;
 
-  assign ready_owed = ~reset & (count < DEPTH) & (owed <= LIMIT);
-  assign ready_finished = ~reset & (count < DEPTH) & (owed_finished <= LIMIT);
+  assign ready_owed = ~reset & (count < DEPTH) & (owed <= limit);
+  assign ready_finished = ~reset & (count < DEPTH) & (owed_finished <= limit);
   assign ready = ready_owed | (closing & ready_finished);
   assign fetch_ready = ready;
 
