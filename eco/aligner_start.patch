--- a/rtl/cal_lane_align.sv
+++ b/rtl/cal_lane_align.sv
@@ -18,7 +18,7 @@
   output logic [3:0]  lane_reset_seen
 );
 
-  localparam logic [3:0] HOLD_LIMIT = START_LEVEL + 4'd2;
+  localparam logic [3:0] HOLD_LIMIT = START_LEVEL + 4'd1;
   localparam logic [3:0] DRIFT_LIMIT = 4'd5;
 
   logic       searching;
@@ -29,10 +29,13 @@
   logic [3:0] found;
   logic [3:0] skip;
   logic [3:0] filled;
+  logic [3:0] least;
   logic [3:0] overfull;
   logic [3:0] drift;
   logic       restart;
   logic       frame_error;
+  logic       present;
+  logic       backlog;
   logic       start;
   logic       stream_ok;
   logic [3:0] ready_sync;
@@ -46,17 +49,27 @@
       found[n] = !held[n] && head_ready[n] && frame[n];
       skip[n] = !held[n] && head_ready[n] && !frame[n];
       filled[n] = lane_level[4 * n +: 4] >= START_LEVEL;
-      overfull[n] = held[n] && lane_level[4 * n +: 4] > HOLD_LIMIT;
+      least[n] = lane_level[4 * n +: 4] == START_LEVEL;
+      overfull[n] = (held[n] || found[n]) && lane_level[4 * n +: 4] > HOLD_LIMIT;
       drift[n] = lane_level[4 * n +: 4] > DRIFT_LIMIT;
     end
   end
 
   assign restart = realign || !(&lane_ready);
   assign frame_error = !(&frame) && (|frame);
-  assign start = searching && (&held) && (&filled) && !(|overfull) && !restart;
   assign stream_ok = streaming && !(|drift) && !frame_error && !restart;
 
-  assign lane_pop = (searching || streaming) ? (skip | {4{start || streaming}}) : 4'd0;
+  // start rule
+  // The start comes in the cycle in which the last frame word reaches its head, with the least filled lane at the
+  // start level and none more than a word fuller, so that every lane starts at a real occupancy of 3 or 4. A lane
+  // that reaches its frame word with a backlog leaves every lane fuller than that, and such a search fails and
+  // restarts at the flush. Each lane is searched from its first word, during the wake too, so that a writer that
+  // starts a cycle late leaves no backlog in the others.
+  assign present = &(held | found);
+  assign backlog = present && (&filled) && !(|least);
+  assign start = searching && present && (&filled) && (|least) && !(|overfull) && !restart;
+
+  assign lane_pop = lane_run ? (skip | {4{start || streaming}}) : 4'd0;
 
   // flush, wake, search, stream
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -72,13 +85,14 @@
       held <= '0;
     end else if (!lane_run) begin
       lane_run <= !(|lane_running);
+      held <= '0;
     end else if (!searching && !streaming) begin
       searching <= &lane_running;
-      held <= '0;
+      held <= held | found;
     end else if (searching) begin
       held <= held | found;
-      lane_run <= !(|overfull);
-      searching <= !(|overfull) && !start;
+      lane_run <= !(|overfull) && !backlog;
+      searching <= !(|overfull) && !backlog && !start;
       streaming <= start;
     end else begin
       lane_run <= stream_ok;
