diff --git a/model/ms_model_pkg.sv b/model/ms_model_pkg.sv
index 293380e..a398950 100644
--- a/model/ms_model_pkg.sv
+++ b/model/ms_model_pkg.sv
@@ -75,6 +75,18 @@ package ms_model_pkg;
 
   typedef logic [RING_BITS-1:0] ring_bits_t;
 
+  // an MB's search and the vector that it takes
+  typedef struct {
+    int best_dx;
+    int best_dy;
+    int best_cost;
+    int zero_cost;
+    bit zero_bias;
+    int dx;
+    int dy;
+    int cost;
+  } decision_t;
+
   function automatic int clamp(int value, int low, int high);
     if (value < low) return low;
     if (value > high) return high;
@@ -219,12 +231,49 @@ package ms_model_pkg;
       end
     endfunction
 
-    static function logic [127:0] record_word(int dx, int dy, int cost, int x, int y, int number);
+    static function int sad_at(picture source, int x, int y, int dx, int dy);
+      int sad;
+      int difference;
+      sad = 0;
+      for (int i = 0; i < source.block_size; i++) begin
+        for (int j = 0; j < source.block_size; j++) begin
+          difference = source.current_difference(y * source.block_size + i, x * source.block_size + j) -
+                       source.reference_difference(y * source.block_size + i + dy, x * source.block_size + j + dx);
+          sad += difference < 0 ? -difference : difference;
+        end
+      end
+      return sad;
+    endfunction
+
+    // the zero vector in place of a best vector that is not better by 16 * lambda
+    static function decision_t decide(picture source, int x, int y, int px, int py);
+      decision_t result;
+      search(source, x, y, px, py, result.best_dx, result.best_dy, result.best_cost);
+      result.zero_cost = sad_at(source, x, y, 0, 0) + vector_cost(source.lambda, 0, 0, px, py);
+      result.zero_bias = (result.best_dx != 0 || result.best_dy != 0) &&
+                         result.zero_cost < result.best_cost + 16 * source.lambda;
+      result.dx = result.zero_bias ? 0 : result.best_dx;
+      result.dy = result.zero_bias ? 0 : result.best_dy;
+      result.cost = result.zero_bias ? result.zero_cost : result.best_cost;
+      return result;
+    endfunction
+
+    // the decision of MB (last, y), whose predictor comes from the MBs before it in the row
+    static function decision_t row_decision(picture source, int last, int y);
+      decision_t result;
+      result.dx = 0;
+      result.dy = 0;
+      for (int x = 0; x <= last; x++) result = decide(source, x, y, result.dx, result.dy);
+      return result;
+    endfunction
+
+    static function logic [127:0] record_word(int dx, int dy, int cost, int x, int y, int number, bit zero_bias = 1'b0);
       logic [127:0] word;
       word = '0;
       word[7:0] = 8'(dx);
       word[15:8] = 8'(dy);
       word[32:16] = 17'(cost);
+      word[33] = zero_bias;
       word[46:40] = 7'(x);
       word[54:48] = 7'(y);
       word[63:56] = 8'(number);
@@ -257,10 +306,9 @@ package ms_model_pkg;
       best_dy.delete();
     endfunction
 
+    // the taken vector gives the record, the prediction and the next MB's predictor
     function void add_picture(picture source, int number);
-      int dx;
-      int dy;
-      int cost;
+      decision_t decision;
       int px;
       int py;
       int partition;
@@ -271,21 +319,21 @@ package ms_model_pkg;
         px = 0;
         py = 0;
         for (int x = 0; x < source.width; x++) begin
-          search_model::search(source, x, y, px, py, dx, dy, cost);
-          best_dx.push_back(dx);
-          best_dy.push_back(dy);
-          beat.data = search_model::record_word(dx, dy, cost, x, y, number);
+          decision = search_model::decide(source, x, y, px, py);
+          best_dx.push_back(decision.best_dx);
+          best_dy.push_back(decision.best_dy);
+          beat.data = search_model::record_word(decision.dx, decision.dy, decision.cost, x, y, number, decision.zero_bias);
           beat.user = 1'b1;
           beat.last = 1'b0;
           expected[partition].push_back(beat);
           for (int i = 0; i < PREDICTION_BEATS; i++) begin
-            beat.data = search_model::prediction_row(source, x, y, dx, dy, i);
+            beat.data = search_model::prediction_row(source, x, y, decision.dx, decision.dy, i);
             beat.user = 1'b0;
             beat.last = i == PREDICTION_BEATS - 1;
             expected[partition].push_back(beat);
           end
-          px = dx;
-          py = dy;
+          px = decision.dx;
+          py = decision.dy;
         end
       end
     endfunction
