diff --git a/tb/ior_tb.sv b/tb/ior_tb.sv
index f4184a4..d046584 100644
--- a/tb/ior_tb.sv
+++ b/tb/ior_tb.sv
@@ -2078,6 +2078,138 @@ module ior_tb;
     exempt_until[lane] = core_cycle + 1000;
   endtask
 
+  // ==========================================================================
+  // Restart answer consumed as the request repeat falls due
+  // ==========================================================================
+  // A RESTART_ACK consumed in the cycle in which the repeat falls due ends
+  // the restart, and the lane must send no repeat. With the answers withheld
+  // the adapter sends one K28.3 near each repeat. The first goes out about
+  // 17 core cycles ahead of the repeat and is consumed two or three cycles
+  // too late, so the lane repeats its request. Each further one goes out on
+  // the first receive edge at least 4096 core cycles after the one before,
+  // which moves it less than a core cycle (4.6 ns with these clocks) earlier
+  // against its request. The first answer after a late one that ends the
+  // restart is therefore consumed exactly in the due cycle. The lead leaves
+  // more than a cycle of margin for a shorter latency from the pins, and
+  // eight answers cover a latency one cycle longer.
+  localparam int DUE_ANSWER_LEAD = 17;
+  localparam int DUE_TRIALS      = 8;
+  localparam int DUE_PACKETS     = 4;
+
+  task automatic answer_at_repeat(input int lane, output int requests);
+    longint previous_edge;
+    longint request_edge;
+    real    request_ns;
+    real    answer_ns;
+    real    wake_ns;
+    bit     completed;
+    bit     granted;
+    int     trials;
+    int     first;
+    int     missing;
+    longint limit;
+
+    // Packets held back until the restart has ended
+    continue_case();
+    first = packet_count;
+    for (int i = 0; i < DUE_PACKETS; i++)
+      void'(add_packet(lane, 2, 1));
+    for (int other = 0; other < LANES; other++)
+      allowed_group[other] = (other == lane) ? 0 : 15;
+
+    answer_hold[lane] = 1'b1;
+    exempt_from[lane] = core_cycle;
+    exempt_until[lane] = core_cycle + 1000000;
+    #0.7;
+    rx_rst_n[lane] = 1'b0;
+    note($sformatf("lane %0d receive reset with one answer sent near each repeat", lane));
+    repeat (8) @(negedge rx_clk[lane]);
+    rx_rst_n[lane] = 1'b1;
+    request_edge = 0;
+    watch_request(lane, core_edges + 3000, 1'b1, request_edge);
+    request_ns = $realtime;
+    requests = 1;
+    if (request_edge == 0) begin
+      fail($sformatf("lane %0d made no restart request after its receive reset", lane));
+      answer_hold[lane] = 1'b0;
+      allowed_group[lane] = 15;
+      return;
+    end
+
+    completed = 1'b0;
+    granted = 1'b0;
+    trials = 0;
+    while (trials < DUE_TRIALS && !completed && !granted) begin
+      previous_edge = request_edge;
+      request_edge = 0;
+
+      // One K28.3, on the first falling receive edge at least half a cycle after wake_ns
+      if (trials == 0)
+        wake_ns = request_ns + real'(REQUEST_REPEAT + 1 - DUE_ANSWER_LEAD) * core_period;
+      else
+        wake_ns = answer_ns + real'(REQUEST_REPEAT) * core_period;
+      wake_ns -= rx_period[lane] / 2.0;
+      watch_request(lane, previous_edge + REQUEST_REPEAT - DUE_ANSWER_LEAD - 4, 1'b0, request_edge);
+      if (wake_ns > $realtime)
+        #(wake_ns - $realtime);
+      @(posedge rx_clk[lane]);
+      answers_forced[lane]++;
+      @(negedge rx_clk[lane]);
+      answer_ns = $realtime;
+      trials++;
+      note($sformatf("lane %0d answer %0d sent %0.2f core cycles after its request", lane, trials,
+                     (answer_ns - request_ns) / core_period));
+
+      // Repeat, or the end of the restart
+      watch_request(lane, previous_edge + REQUEST_REPEAT + 200, 1'b1, request_edge);
+      request_ns = $realtime;
+      if (request_edge == 0) begin
+        completed = 1'b1;
+      end else begin
+        requests++;
+        if (request_edge - previous_edge != REQUEST_REPEAT + 1)
+          fail($sformatf("lane %0d repeated its restart request after %0d core cycles, expected %0d", lane,
+                         request_edge - previous_edge, REQUEST_REPEAT + 1));
+
+        // No answer has reached the lane since the repeat
+        limit = core_edges + 200;
+        while (core_edges < limit && !granted) begin
+          wait_cycles(1);
+          granted = lane_credit[lane] && !lane_ack[lane];
+        end
+        if (granted)
+          fail($sformatf("lane %0d granted a credit %0d core cycles after it repeated its restart request, %s",
+                         lane, core_edges - request_edge, "with no answer sent"));
+      end
+    end
+
+    if (completed && trials == 1)
+      fail($sformatf("lane %0d ended its restart on the first answer, so no answer came after a late one",
+                     lane));
+    else if (completed)
+      note($sformatf("lane %0d ended its restart on answer %0d, the first after a late one", lane, trials));
+    else if (!granted)
+      fail($sformatf("lane %0d still repeated its restart request after %0d answers", lane, trials));
+    answer_hold[lane] = 1'b0;
+    wait_credits(lane, 3000);
+
+    // Every held packet acknowledged
+    allowed_group[lane] = 15;
+    limit = core_cycle + 3000;
+    do begin
+      wait_cycles(1);
+      missing = 0;
+      for (int p = first; p < packet_count; p++)
+        missing += !acked[p];
+    end while (missing > 0 && core_cycle < limit);
+    if (missing > 0) begin
+      fail($sformatf("lane %0d acknowledged %0d of %0d packets in 3000 core cycles %s", lane,
+                     DUE_PACKETS - missing, DUE_PACKETS, "after its restart ended as the repeat fell due"));
+      finish_run();
+    end
+    exempt_until[lane] = core_cycle + 1000;
+  endtask
+
   task automatic run_offline_restart();
     int expected [LANES] = '{2, 3, 2, 3};
     bit at_least [LANES] = '{0, 1, 0, 0};
@@ -2187,6 +2319,9 @@ module ior_tb;
     withheld_answer(0, requests);
     expected[0] += requests;
 
+    answer_at_repeat(0, requests);
+    expected[0] += requests;
+
     // Ring accesses to stopped receive domains, one restart each
     ring_stopped_domain();
     for (int lane = 0; lane < LANES; lane++)
