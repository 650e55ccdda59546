diff -ru a/rtl/gunnel_core.sv b/rtl/gunnel_core.sv
--- a/rtl/gunnel_core.sv
+++ b/rtl/gunnel_core.sv
@@ -96,7 +96,8 @@
     logic [13:0]            thr_base;
     logic [STEP_MULTIPLES*14-1:0] thr_multiples;
     logic                   thr_valid;
-    logic                   snap_valid;
+    logic                   marker_copy;
+    logic [NUM_LANES*14-1:0] running_totals;
     logic [NUM_LANES*14-1:0] lane_totals;
     logic [NUM_LANES*14-1:0] lane_thresholds;
     logic                   choice_valid;
@@ -308,7 +309,8 @@
         .bc_slope       (bc_slope),
         .bc_dr          (bc_dr),
         .bc_marker      (bc_marker),
-        .snap_valid     (snap_valid),
+        .marker_copy    (marker_copy),
+        .running_totals (running_totals),
         .totals         (lane_totals),
         .thresholds     (lane_thresholds)
     );
@@ -328,7 +330,8 @@
         .cfg_gain         (cfg_gain),
         .cfg_update       (cfg_update),
         .bc_marker        (bc_marker),
-        .snap_valid       (snap_valid),
+        .marker_copy      (marker_copy),
+        .running_totals   (running_totals),
         .totals           (lane_totals),
         .thresholds       (lane_thresholds),
         .thr_load         (thr_load),
diff -ru a/rtl/hull_tracker.sv b/rtl/hull_tracker.sv
--- a/rtl/hull_tracker.sv
+++ b/rtl/hull_tracker.sv
@@ -188,7 +188,12 @@
   logic        read_slot;
   logic        window_drained;
   logic        null_write;
+  logic        block_done;
+  logic        marker_sent;
+  logic        end_offered;
+  logic        points_sent;
   logic        marker_send;
+  logic        handoff;
   logic        bank_claim;
 
   // message intake
@@ -267,7 +272,14 @@
   assign window_drained = (read_index == depth) && !probe_valid && !level_valid && !arrive_valid && !held_valid;
   assign null_write = (state == WINDOW_END) && (survivors == 5'd0);
 
-  assign marker_send = (state == PRECINCT_WAIT) && thresholds_ready && !done_valid;
+  // The marker goes out as soon as the precinct's P_END is offered and its last code-block has sent its
+  // last survivor or written its null entry, so that the lanes' totals are complete a cycle later. The
+  // bank hand-off still waits in PRECINCT_WAIT for the scan to take the precinct before.
+  assign end_offered = (msg_valid && (msg_kind == KIND_PRECINCT_END)) || (state == PRECINCT_WAIT);
+  assign points_sent = (state == IDLE) || (state == PRECINCT_WAIT) || (state == BANK_WAIT) || null_write
+                       || (((state == WINDOW) || (state == WINDOW_END)) && block_done);
+  assign marker_send = end_offered && points_sent && thresholds_ready && !marker_sent;
+  assign handoff = (state == PRECINCT_WAIT) && (marker_sent || marker_send) && !done_valid;
   assign bank_claim = (state == BANK_WAIT) && bank_free[build_bank];
 
   // building bank request
@@ -349,7 +361,7 @@
         WINDOW_END:
           state <= IDLE;
         PRECINCT_WAIT:
-          if (marker_send)
+          if (handoff)
             state <= BANK_WAIT;
         BANK_WAIT:
           if (bank_claim)
@@ -572,7 +584,8 @@
       level_last <= probe_last;
       level_pi <= probe_pi;
       level_s <= probe_slope;
-      level_value <= probe_level;
+      // levels after the last survivor read 0, since the thresholds may change under the rest of the walk
+      level_value <= block_done ? 5'd0 : probe_level;
 
       arrive_valid <= level_valid;
       arrive_last <= level_last;
@@ -606,6 +619,16 @@
     end
   end
 
+  // the levels fall along the walk, so a survivor with no lower level after it is the last one
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      block_done <= 1'b0;
+    else if (accept_block_end)
+      block_done <= 1'b0;
+    else if (survive && (next_level == 5'd0))
+      block_done <= 1'b1;
+  end
+
   clock_gate held_gate (
     .clk        (clk),
     .enable     (arrive_valid),
@@ -685,15 +708,16 @@
       precinct_flags <= 3'd0;
       thresholds_stale <= 1'b0;
       done_valid <= 1'b0;
+      marker_sent <= 1'b0;
     end else begin
       if (state == WINDOW_END)
         base <= base + ((survivors == 5'd0) ? 9'd1 : {4'd0, survivors});
-      else if (marker_send)
+      else if (handoff)
         base <= 9'd0;
 
       if (push_refused)
         limit <= 1'b1;
-      else if (marker_send)
+      else if (handoff)
         limit <= 1'b0;
 
       if (accept && (msg_kind == KIND_PRECINCT_END)) begin
@@ -707,16 +731,21 @@
       else if (!thr_valid)
         thresholds_stale <= 1'b0;
 
-      if (marker_send)
+      if (handoff)
         done_valid <= 1'b1;
       else if (done_ready)
         done_valid <= 1'b0;
+
+      if (handoff)
+        marker_sent <= 1'b0;
+      else if (marker_send)
+        marker_sent <= 1'b1;
     end
   end
 
   clock_gate done_gate (
     .clk        (clk),
-    .enable     (marker_send),
+    .enable     (handoff),
     .test_enable(test_mode),
     .gclk       (done_clk)
   );
@@ -743,7 +772,7 @@
       scan_bank <= 1'b0;
       banks_handed <= 2'd0;
     end else begin
-      if (marker_send)
+      if (handoff)
         build_bank <= !build_bank;
 
       for (int b = 0; b < 2; b++) begin
@@ -756,7 +785,7 @@
       if (scan_release)
         scan_bank <= !scan_bank;
 
-      banks_handed <= banks_handed + {1'b0, marker_send} - {1'b0, scan_release};
+      banks_handed <= banks_handed + {1'b0, handoff} - {1'b0, scan_release};
     end
   end
 
@@ -799,4 +828,45 @@
   assert property (@(posedge clk) disable iff (!rst_n) !scan_release || (banks_handed != 2'd0))
     else $error("release with no bank handed over");
 
+  // The new thresholds are valid at most 8 cycles after the precinct's last point is on the broadcast. A
+  // null entry counts from the cycle after its write, and a P_END that reaches the tracker later, or while
+  // the thresholds are not yet valid, from the cycle after it is offered while they are.
+  always @(posedge clk) begin : point_latency_check
+    int unsigned cycle;
+    int unsigned point_cycle;
+    int unsigned end_cycle;
+    int unsigned start;
+    logic        end_seen;
+    logic        marker_seen;
+    logic        valid_before;
+    if (!rst_n) begin
+      cycle = 0;
+      point_cycle = 0;
+      end_cycle = 0;
+      end_seen = 1'b0;
+      marker_seen = 1'b0;
+      valid_before = 1'b0;
+    end else begin
+      if (thr_valid && !valid_before && marker_seen) begin
+        start = (point_cycle > end_cycle) ? point_cycle : end_cycle;
+        assert (end_seen && (cycle - start <= 8))
+          else $error("thresholds valid %0d cycles after the precinct's last point", cycle - start);
+        end_seen = 1'b0;
+        marker_seen = 1'b0;
+      end
+      if (bc_valid)
+        point_cycle = cycle;
+      if (null_write)
+        point_cycle = cycle + 1;
+      if (!end_seen && end_offered && thresholds_ready && !marker_sent) begin
+        end_seen = 1'b1;
+        end_cycle = cycle + 1;
+      end
+      if (bc_marker)
+        marker_seen = 1'b1;
+      valid_before = thr_valid;
+      cycle = cycle + 1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/rate_controller.sv b/rtl/rate_controller.sv
--- a/rtl/rate_controller.sv
+++ b/rtl/rate_controller.sv
@@ -15,7 +15,8 @@
     input  logic                    cfg_update,
 
     input  logic                    bc_marker,
-    input  logic                    snap_valid,
+    input  logic                    marker_copy,
+    input  logic [NUM_LANES*14-1:0] running_totals,
     input  logic [NUM_LANES*14-1:0] totals,
     input  logic [NUM_LANES*14-1:0] thresholds,
 
@@ -110,7 +111,8 @@
   logic                        base_clk;
 
   // sequence
-  // snap_valid is stage 1, and the lanes load the new thresholds with thr_load after stage 5
+  // stage 1 runs in the cycle of the lanes' snapshot, and the lanes load the new thresholds with
+  // thr_load after stage 5
   assign apply = base_stage & (pending | cfg_update);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -124,7 +126,7 @@
       thr_valid <= 1'b0;
     end else begin
       started <= 1'b1;
-      pick_stage <= snap_valid;
+      pick_stage <= marker_copy;
       fullness_stage <= pick_stage;
       correction_stage <= fullness_stage;
       base_stage <= correction_stage;
@@ -242,13 +244,14 @@
   end
 
   // stage 1: lane fits when F + t - TARGET <= BUCKET, that is t <= BUCKET + TARGET - F
+  // the running totals still hold the whole precinct in the snapshot cycle, and stage 2 reads the snapshot
   for (genvar k = 0; k < NUM_LANES; k++) begin : compares
-    assign fits_next[k] = ~room_negative & (room_wide | (totals[k*14 +: 14] <= room_low));
+    assign fits_next[k] = ~room_negative & (room_wide | (running_totals[k*14 +: 14] <= room_low));
   end
 
   clock_gate fits_gate (
       .clk(clk),
-      .enable(snap_valid),
+      .enable(marker_copy),
       .test_enable(test_mode),
       .gclk(fits_clk)
   );
@@ -451,12 +454,12 @@
       assert ($onehot(first));
   end
 
-  // new thresholds are valid at most 8 cycles after the tracker sends the marker, which the lanes
-  // register and act on a cycle later
+  // new thresholds are valid 7 cycles after the tracker sends the marker, which the lanes register and
+  // act on a cycle later
   always @(posedge clk) begin : latency_check
     logic       waiting;
     logic [3:0] waited;
-    if (rst_n && waiting && waited >= 4'd8)
+    if (rst_n && waiting && waited >= 4'd7)
       assert (thr_valid);
     if (!rst_n) begin
       waiting <= 1'b0;
diff -ru a/rtl/threshold_lane.sv b/rtl/threshold_lane.sv
--- a/rtl/threshold_lane.sv
+++ b/rtl/threshold_lane.sv
@@ -20,6 +20,7 @@
     input  logic        marker,
 
     output logic [13:0] threshold,
+    output logic [13:0] running_total,
     output logic [13:0] snapshot
 );
 
@@ -76,6 +77,8 @@
       total <= total + {1'b0, point_dr};
   end
 
+  assign running_total = total;
+
   // snapshot, loaded through the shared marker gate
   always_ff @(posedge snapshot_clk or negedge rst_n) begin
     if (!rst_n)
diff -ru a/rtl/threshold_lanes.sv b/rtl/threshold_lanes.sv
--- a/rtl/threshold_lanes.sv
+++ b/rtl/threshold_lanes.sv
@@ -18,7 +18,8 @@
     input  logic [12:0]               bc_dr,
     input  logic                      bc_marker,
 
-    output logic                      snap_valid,
+    output logic                      marker_copy,
+    output logic [NUM_LANES*14-1:0]   running_totals,
     output logic [NUM_LANES*14-1:0]   totals,
     output logic [NUM_LANES*14-1:0]   thresholds
 );
@@ -108,6 +109,7 @@
         .point_dr(point_dr),
         .marker(marker),
         .threshold(thresholds[k*14 +: 14]),
+        .running_total(running_totals[k*14 +: 14]),
         .snapshot(totals[k*14 +: 14])
     );
   end
@@ -129,13 +131,8 @@
       probe_level = probe_level | ({5{probe_edges[level]}} & 5'(level));
   end
 
-  // snapshot flag
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
-      snap_valid <= 1'b0;
-    else
-      snap_valid <= marker;
-  end
+  // the controller picks its lane from the running totals in the cycle of the snapshot
+  assign marker_copy = marker;
 
   // checks
   always @(posedge clk) begin
