diff --git a/tb/pontedera_tb_tests.svh b/tb/pontedera_tb_tests.svh
index 523d87b..3b9b1a1 100644
--- a/tb/pontedera_tb_tests.svh
+++ b/tb/pontedera_tb_tests.svh
@@ -238,7 +238,9 @@
     "kept_probe_other_link", "probes_ended_by_a_set"};
 
   // Each link clock stopped 20 times at random phases under full load. With
-  // +probe=1 every restart is measured and held to the limit.
+  // +probe=1 every restart is measured and held to the limit. With
+  // +restart_link=0 or 1 only that link is stopped, 20 times, and the other
+  // keeps its traffic throughout, so the two halves can run side by side.
   task automatic test_restart();
     int  order [$];
     real worst = 0.0;
@@ -253,18 +255,26 @@
     int  over_limit = 0;
     int  over_800 = 0;
     int  hits [string];
+    int  only_link = -1;
+    int  expected_stops [2] = '{20, 20};
+    bit  unreachable [string];
     void'($value$plusargs("probe=%d", probe));
+    void'($value$plusargs("restart_link=%d", only_link));
     foreach (COVER_BINS[i]) hits[COVER_BINS[i]] = 0;
+    if (only_link < -1 || only_link > 1) begin
+      bench_error($sformatf("+restart_link=%0d names no link", only_link));
+      only_link = -1;
+    end
+    if (only_link >= 0) expected_stops[1 - only_link] = 0;
     load_maps(MAP_SPLIT, -3000, 3000);
     random_thresholds();
     write_thresholds();
     both_links(MODE_FULL);
     traffic_start();
     #(5000.0);
-    for (int i = 0; i < 20; i++) begin
-      order.push_back(0);
-      order.push_back(1);
-    end
+    for (int i = 0; i < 20; i++)
+      for (int x = 0; x < 2; x++)
+        if (expected_stops[x] != 0) order.push_back(x);
     for (int i = order.size() - 1; i > 0; i--) begin
       int j = rand_range(0, i);
       int swap = order[i];
@@ -458,17 +468,32 @@
     for (int x = 0; x < 2; x++)
       $display("link %s: %0d stops, %0d measured, %0d tags lost after those restarts", x == 0 ? "A" : "B",
                stops[x], stops_measured[x], tags_dropped[x]);
-    if (stops[0] != 20 || stops[1] != 20) bench_error($sformatf("%0d and %0d stops, expected 20 per link", stops[0], stops[1]));
+    if (stops[0] != expected_stops[0] || stops[1] != expected_stops[1])
+      bench_error($sformatf("%0d and %0d stops, expected %s", stops[0], stops[1],
+                            only_link < 0 ? "20 per link" : $sformatf("20 on link %s alone", only_link == 0 ? "A" : "B")));
     $display("FIGURE restart_lost_after_release %0d", lost_after_release);
     if (probe != 0) begin
       hits["probes_ended_by_a_set"] = probe_set_stops;
+
+      // Bins of the link that keeps running, and of the other link's role
+      // towards the marker, cannot be hit when one link alone is stopped
+      if (only_link >= 0) begin
+        unreachable[only_link == 0 ? "link_b_ready" : "link_a_ready"] = 1;
+        unreachable[only_link == 0 ? "link_b_idle" : "link_a_idle"] = 1;
+        unreachable[only_link == cfg_marker_link ? "kept_probe_other_link" : "kept_probe_marker_link"] = 1;
+        if (only_link != cfg_marker_link) unreachable["probes_ended_by_a_set"] = 1;
+      end
+      if (open_loop != 0) unreachable["probes_ended_by_a_set"] = 1;
       foreach (COVER_BINS[i]) begin
-        $display("COVER %s %0d", COVER_BINS[i], hits[COVER_BINS[i]]);
-        if (hits[COVER_BINS[i]] == 0 && !(open_loop != 0 && COVER_BINS[i] == "probes_ended_by_a_set"))
+        string note = "";
+        if (only_link >= 0 && unreachable.exists(COVER_BINS[i])) note = " (not reachable in this run)";
+        $display("COVER %s %0d%s", COVER_BINS[i], hits[COVER_BINS[i]], note);
+        if (hits[COVER_BINS[i]] == 0 && !unreachable.exists(COVER_BINS[i]))
           bench_error($sformatf("coverage bin %s has no hits", COVER_BINS[i]));
       end
       $display("%0d restarts over 800 ns, %0d over 1 us", over_800, over_limit);
-      if (measured != 40) bench_error($sformatf("%0d restarts measured, expected 40", measured));
+      if (measured != expected_stops[0] + expected_stops[1])
+        bench_error($sformatf("%0d restarts measured, expected %0d", measured, expected_stops[0] + expected_stops[1]));
       $display("FIGURE restart_all_ns %.1f", worst_all);
     end else begin
       $display("FIGURE restart_idle_start_ns %.1f", worst_gap);
