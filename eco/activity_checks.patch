--- a/tb/pastelle_activity_checks.sv
+++ b/tb/pastelle_activity_checks.sv
@@ -84,6 +84,9 @@
   int total [ENABLES] = '{default: 0};
   int unknown [ENABLES] = '{default: 0};
   int preload_reads [3] = '{default: 0};
+  int preload_expected [3] = '{default: 0};
+  bit preload_checked = 0;
+  string preload_plusarg;
 
   int tile_loads = 0;
   int weight_loads = 0;
@@ -95,6 +98,11 @@
   initial begin
     instance_name = $sformatf("%m");
     instance_name = instance_name.substr(0, instance_name.len() - 12);
+    if ($value$plusargs("preload_reads=%s", preload_plusarg)) begin
+      preload_checked = $sscanf(preload_plusarg, "%d,%d,%d", preload_expected[0], preload_expected[1],
+                                preload_expected[2]) == 3;
+      if (!preload_checked) fail($sformatf("unreadable +preload_reads=%s", preload_plusarg), 0, 3, 1);
+    end
   end
 
   // Lines during the run stop after a few; the totals at the end always print
@@ -387,10 +395,18 @@
     end
     if (centroids == 0 || tile_loads == 0 || weight_loads == 0 || idle_cycles == 0)
       fail("centroids, tile loads, weight loads or idle cycles checked", 0, 1, 1);
+    // Preload reads of the run, given as +preload_reads=N0,N1,N2
+    if (preload_checked)
+      for (int s = 0; s < 3; s++)
+        if (preload_reads[s] != preload_expected[s])
+          fail($sformatf("weight RAM %0d preload reads outside centroids", s), preload_reads[s], preload_expected[s], 1);
     $display("activity %s: %0d centroids, %0d tile loads, %0d weight loads, %0d idle cycles", instance_name,
              centroids, tile_loads, weight_loads, idle_cycles);
     $display("activity %s: preload reads outside centroids %0d, %0d, %0d", instance_name, preload_reads[0],
              preload_reads[1], preload_reads[2]);
+    if (preload_checked)
+      $display("activity %s: preload reads outside centroids checked against %0d, %0d, %0d", instance_name,
+               preload_expected[0], preload_expected[1], preload_expected[2]);
     for (int e = 0; e < ENABLES; e++)
       $display("activity %s: %s %0d cycles", instance_name, ENABLE_NAME[e], total[e]);
     if (failures == 0) $display("ACTIVITY PASS %s", instance_name);
