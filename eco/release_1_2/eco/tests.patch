--- a/tests/record_latency_tb.sv
+++ b/tests/record_latency_tb.sv
@@ -567,6 +567,8 @@
   initial begin
     picture image;
     beat_t beats [$];
+    bias_case_t cases [$];
+    int biased;
     longint ends [PARTITIONS][$];
     int seed;
     int trial;
@@ -683,6 +685,29 @@
     if (pile_sizes.size() != PARTITIONS - 1)
       fail($sformatf("%0d of %0d groups of records were held together at the merger", pile_sizes.size(), PARTITIONS - 1));
 
+    // MBs that take (0, 0) by the zero-vector bias, in every partition at once, whose records are held
+    // to the same limits
+    for (int p = 0; p < PARTITIONS; p++) records[p] = 0;
+    image = stimulus::bias_picture(BIAS_THRESHOLDS, 0, cases);
+    ring_write_frame(config_frame(image.width, image.height, image.lambda));
+    outputs.add_picture(image, 3);
+    biased = 0;
+    for (int p = 0; p < PARTITIONS; p++)
+      foreach (outputs.expected[p][i]) biased += int'(outputs.expected[p][i].user && outputs.expected[p][i].data[33]);
+    beats.delete();
+    stimulus::current_beats(image, beats);
+    foreach (beats[i]) cur_queue.push_back(beats[i]);
+    beats.delete();
+    stimulus::reference_beats(image, beats);
+    foreach (beats[i]) ref_queue.push_back(beats[i]);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      while (records[p] < mbs_of_partition(image.width, image.height, p) || outputs.expected[p].size() > 0)
+        @(negedge core_clk);
+    end
+    repeat (16) @(negedge core_clk);
+    $display("FIGURE record_latency_zero_bias_mbs %0d", biased);
+    if (biased == 0) fail("no MB took (0, 0) by the zero-vector bias");
+
     for (int p = 0; p < PARTITIONS; p++) begin
       if (search_end[p].size() != 0) fail($sformatf("partition %0d: %0d search ends without a record", p, search_end[p].size()));
     end
