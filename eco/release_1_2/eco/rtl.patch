diff -ruN a/rtl/compare_tree.sv b/rtl/compare_tree.sv
--- a/rtl/compare_tree.sv
+++ b/rtl/compare_tree.sv
@@ -11,11 +11,14 @@
   input  logic                              pass_last,
 
   input  logic                              clear_vector,
+  input  logic [3:0]                        lambda,
 
+  // the vector that the MB takes, valid with result_valid and held until the hand-over
   output logic                              result_valid,
-  output logic [16:0]                       best_cost,
-  output logic [4:0]                        best_dx,
-  output logic [3:0]                        best_dy,
+  output logic [16:0]                       result_cost,
+  output logic [4:0]                        result_dx,
+  output logic [3:0]                        result_dy,
+  output logic                              zero_bias,
   output logic [4:0]                        previous_dx,
   output logic [3:0]                        previous_dy
 );
@@ -25,6 +28,10 @@
   localparam int GROUPS1 = COLUMNS / 4;
   localparam int GROUPS2 = COLUMNS / 16;
 
+  // the zero vector, dx 0 and dy 0, is candidate 16 of the row at dy index 8
+  localparam int ZERO_COLUMN = 16 % COLUMNS;
+  localparam logic ZERO_HALF = 1'(16 / COLUMNS);
+
   // one-hot choice of the smallest present value, and of equal values the
   // lowest position, which holds the candidate first in scan order
   function automatic logic [3:0] first_minimum(input logic [3:0][16:0] value, input logic [3:0] present);
@@ -58,6 +65,12 @@
   logic [3:0]                         final_choice;
   logic [16:0]                        chosen_cost;
   logic [4:0]                         chosen_dx;
+  logic [16:0]                        best_cost;
+  logic [4:0]                         best_dx;
+  logic [3:0]                         best_dy;
+  logic [16:0]                        zero_cost;
+  logic [17:0]                        bias_limit;
+  logic                               best_is_zero;
 
   // stage 1, groups of four columns
   for (genvar group = 0; group < GROUPS1; group++) begin : g_stage1
@@ -119,6 +132,15 @@
     end
   end
 
+  // cost of the zero vector, taken from its own pass
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      zero_cost <= '0;
+    end else if (start && pass_half == ZERO_HALF && pass_dy_index == 4'd8) begin
+      zero_cost <= sums[ZERO_COLUMN];
+    end
+  end
+
   // pass information beside the values
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -190,15 +212,24 @@
         end
       end
 
-      // the vector cost of the next MB refers to this one
+      // the vector cost of the next MB refers to the vector that this one takes
       if (clear_vector) begin
         previous_dx <= '0;
         previous_dy <= '0;
-      end else if (valid2 && last_stage[1]) begin
-        previous_dx <= chosen_dx;
-        previous_dy <= final_choice[0] ? best_dy : dy_stage[1] ^ 4'b1000;
+      end else if (result_valid) begin
+        previous_dx <= result_dx;
+        previous_dy <= result_dy;
       end
     end
   end
 
+  // the zero vector in place of a best vector that is not better by 16 * lambda.
+  // The sum is 18 bits wide, so that it can't wrap.
+  assign best_is_zero = (best_dx == 5'd0) & (best_dy == 4'd0);
+  assign bias_limit = {1'b0, best_cost} + {10'd0, lambda, 4'd0};
+  assign zero_bias = ~best_is_zero & ({1'b0, zero_cost} < bias_limit);
+  assign result_cost = zero_bias ? zero_cost : best_cost;
+  assign result_dx = zero_bias ? 5'd0 : best_dx;
+  assign result_dy = zero_bias ? 4'd0 : best_dy;
+
 endmodule
diff -ruN a/rtl/prediction_unit.sv b/rtl/prediction_unit.sv
--- a/rtl/prediction_unit.sv
+++ b/rtl/prediction_unit.sv
@@ -7,6 +7,7 @@
   input  logic [4:0]  handover_dx,
   input  logic [3:0]  handover_dy,
   input  logic [16:0] handover_cost,
+  input  logic        handover_zero_bias,
   input  logic [6:0]  handover_mb_x,
   input  logic [6:0]  handover_mb_y,
   input  logic [7:0]  handover_picture,
@@ -51,17 +52,19 @@
     input logic [4:0]  dx,
     input logic [3:0]  dy,
     input logic [16:0] cost,
+    input logic        bias,
     input logic [6:0]  mb_x,
     input logic [6:0]  mb_y,
     input logic [7:0]  picture
   );
-    return {picture, 1'b0, mb_y, 1'b0, mb_x, 7'd0, cost, {4{dy[3]}}, dy, {3{dx[4]}}, dx};
+    return {picture, 1'b0, mb_y, 1'b0, mb_x, 6'd0, bias, cost, {4{dy[3]}}, dy, {3{dx[4]}}, dx};
   endfunction
 
   step_t       step;
   logic [4:0]  vector_dx;
   logic [3:0]  vector_dy;
   logic [16:0] cost;
+  logic        zero_bias;
   logic [6:0]  mb_x;
   logic [6:0]  mb_y;
   logic [7:0]  picture;
@@ -87,7 +90,7 @@
   logic [7:0][9:0] value;
   logic [63:0]     predicted;
 
-  assign offered_record = record_of(handover_dx, handover_dy, handover_cost, handover_mb_x, handover_mb_y, handover_picture);
+  assign offered_record = record_of(handover_dx, handover_dy, handover_cost, handover_zero_bias, handover_mb_x, handover_mb_y, handover_picture);
 
   // the vector's first pixel is at dx + 16 from the first pixel of the MB's strips
   assign word_base = {~vector_dx[4], vector_dx[3]};
@@ -121,6 +124,7 @@
       vector_dx <= '0;
       vector_dy <= '0;
       cost <= '0;
+      zero_bias <= 1'b0;
       mb_x <= '0;
       mb_y <= '0;
       picture <= '0;
@@ -135,6 +139,7 @@
         vector_dx <= handover_dx;
         vector_dy <= handover_dy;
         cost <= handover_cost;
+        zero_bias <= handover_zero_bias;
         mb_x <= handover_mb_x;
         mb_y <= handover_mb_y;
         picture <= handover_picture;
@@ -235,7 +240,7 @@
 
   assign push = (busy & (step == STEP_RECORD) & (free_words != 2'd0)) | aligned_valid;
   assign push_record = ~aligned_valid;
-  assign push_data = aligned_valid ? predicted : record_of(vector_dx, vector_dy, cost, mb_x, mb_y, picture);
+  assign push_data = aligned_valid ? predicted : record_of(vector_dx, vector_dy, cost, zero_bias, mb_x, mb_y, picture);
   assign push_last = aligned_valid & word_index & (row == 4'd15);
 
 endmodule
diff -ruN a/rtl/search_partition.sv b/rtl/search_partition.sv
--- a/rtl/search_partition.sv
+++ b/rtl/search_partition.sv
@@ -131,9 +131,10 @@
 
   // columns and tree
   logic [COLUMNS-1:0][16:0] sums;
-  logic [16:0]              best_cost;
-  logic [4:0]               best_dx;
-  logic [3:0]               best_dy;
+  logic [16:0]              result_cost;
+  logic [4:0]               result_dx;
+  logic [3:0]               result_dy;
+  logic                     zero_bias;
   logic [4:0]               previous_dx;
   logic [3:0]               previous_dy;
 
@@ -442,10 +443,12 @@
     .pass_first   (pass_first),
     .pass_last    (pass_last),
     .clear_vector (clear_vector),
+    .lambda       (lambda),
     .result_valid (result_valid),
-    .best_cost    (best_cost),
-    .best_dx      (best_dx),
-    .best_dy      (best_dy),
+    .result_cost  (result_cost),
+    .result_dx    (result_dx),
+    .result_dy    (result_dy),
+    .zero_bias    (zero_bias),
     .previous_dx  (previous_dx),
     .previous_dy  (previous_dy)
   );
@@ -454,9 +457,10 @@
     .clk               (tree_clk),
     .rst_n             (rst_n),
     .handover          (handover),
-    .handover_dx       (best_dx),
-    .handover_dy       (best_dy),
-    .handover_cost     (best_cost),
+    .handover_dx       (result_dx),
+    .handover_dy       (result_dy),
+    .handover_cost     (result_cost),
+    .handover_zero_bias(zero_bias),
     .handover_mb_x     (handover_mb_x),
     .handover_mb_y     (handover_mb_y),
     .handover_picture  (handover_picture),
