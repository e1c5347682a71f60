diff --git a/tb/tb_motion_search.sv b/tb/tb_motion_search.sv
index 382c456..f236b05 100644
--- a/tb/tb_motion_search.sv
+++ b/tb/tb_motion_search.sv
@@ -29,6 +29,12 @@ module tb_motion_search;
   localparam int MB_BEATS = 17;
   // steady-state MB time at 32 columns, search and setup scaling with 32 / COLUMNS
   localparam longint STEADY_MB_CYCLES = 64'd4160 * 64'd32 / 64'(COLUMNS);
+  // core resets of the zero-bias run, in cycles ahead of the record beat of the MB whose decision they meet
+  localparam longint RESET_WINDOW_FIRST = 1;
+  localparam longint RESET_WINDOW_LAST = 10;
+  localparam longint HOLD_AFTER = 400;
+  // a beat more than the top's buffer takes, so that the prediction unit's queue is still full
+  localparam int HELD_BEATS = 3;
 
   // ports
   logic core_clk;
@@ -148,6 +154,8 @@ module tb_motion_search;
   real last_beat_ns;
   longint band_first_record [MAX_HEIGHT];
   longint band_last_record [MAX_HEIGHT];
+  longint record_since_reset [PARTITIONS][$];
+  int zero_bias_records;
 
   // settings the core uses, settings the ring holds
   int picture_number;
@@ -309,6 +317,8 @@ module tb_motion_search;
       band = int'(expected.data[54:48]) / ROWS_PER_BAND;
       if (band_first_record[band] < 0) band_first_record[band] = cycle;
       band_last_record[band] = cycle;
+      record_since_reset[partition].push_back(since_reset());
+      zero_bias_records += int'(expected.data[33]);
     end
     if (expected.last) mbs_since_reset[partition]++;
     last_beat_cycle = cycle;
@@ -357,6 +367,7 @@ module tb_motion_search;
       records_seen[p] = 0;
       last_record_cycle[p] = -1;
       record_interval_max[p] = 0;
+      record_since_reset[p].delete();
     end
     for (int m = 0; m < MAX_HEIGHT; m++) begin
       band_first_record[m] = -1;
@@ -538,6 +549,7 @@ module tb_motion_search;
     mbs = mbs_of_partition(4, 8, 0);
     $display("FIGURE mb_cycles %0d", (last_beat_cycle - ref_picture_cycle + longint'(mbs) / 2) / longint'(mbs));
     $display("FIGURE columns %0d", COLUMNS);
+    $display("FIGURE zero_bias_mbs %0d", zero_bias_records);
     // band start: the last record of band 0 to the first of band 1, less the accumulate cycles of one MB
     $display("FIGURE band_start_cycles %0d",
              band_first_record[1] - band_last_record[0] - longint'(search_cycles_per_mb(COLUMNS)));
@@ -1055,6 +1067,162 @@ module tb_motion_search;
     check_frames(bits, "after the block and strip wait");
   endtask
 
+  task automatic check_cases(picture image, bias_case_t cases[$]);
+    string found;
+    found = stimulus::case_errors(image, cases);
+    if (found != "") fail({"a zero-bias picture misses its case:", found});
+  endtask
+
+  // lambda 0 leaves every vector as it is, here on MBs whose C0 - B is below 16, which any lambda of 1 or
+  // more would move to (0, 0). Noise is drawn again until two first MBs of a row are such
+  task automatic bias_noise();
+    picture image;
+    decision_t found;
+    decision_t moved;
+    bias_case_t cases [$];
+    int noise_rows [3] = '{0, 1, 3};
+    int hits;
+    int tries;
+    string found_text;
+    configure(2, 4, 0);
+    tries = 0;
+    do begin
+      image = stimulus::blank_picture(2, 4, 0);
+      stimulus::add_noise(image, 5);
+      stimulus::add_stripes(image, 2);
+      hits = 0;
+      found_text = "";
+      foreach (noise_rows[i]) begin
+        found = search_model::decide(image, 0, noise_rows[i], 0, 0);
+        image.lambda = 1;
+        moved = search_model::decide(image, 0, noise_rows[i], 0, 0);
+        image.lambda = 0;
+        if ((found.best_dx != 0 || found.best_dy != 0) && found.zero_cost > found.best_cost &&
+            found.zero_cost - found.best_cost < 16 && moved.dx == 0 && moved.dy == 0) begin
+          hits++;
+          found_text = {found_text, $sformatf(" MB (0, %0d) keeps (%0d, %0d) with B %0d and C0 %0d;", noise_rows[i],
+                                              found.best_dx, found.best_dy, found.best_cost, found.zero_cost)};
+        end
+      end
+      tries++;
+    end while (hits < 2 && tries < 10);
+    $display("zero bias: noise at lambda 0, picture %0d, each of these taking (0, 0) at lambda 1:%s", tries, found_text);
+    if (hits < 2) fail($sformatf("no noise picture in %0d gave two MBs that lambda 1 would move", tries));
+
+    // in the striped row every vector with dy = 0 has SAD 0, so (-16, 0) wins ahead of (0, 0)
+    stimulus::add_case(cases, 0, 2, -16, 0, 0, 0, 1'b0, "C0 = B at lambda 0");
+    stimulus::add_case(cases, 1, 2, -16, 0, 0, 0, 1'b0, "C0 = B at lambda 0");
+    check_cases(image, cases);
+    start_picture(image);
+    wait_done();
+  endtask
+
+  task automatic bias_thresholds();
+    picture image;
+    bias_case_t cases [$];
+    bias_picture_t kinds [3] = '{BIAS_THRESHOLDS, BIAS_PREDICTOR, BIAS_WRAP};
+    int dx;
+    int dy;
+    int cost;
+    foreach (kinds[k]) begin
+      image = stimulus::bias_picture(kinds[k], 0, cases);
+      configure(2, 4, image.lambda);
+      check_cases(image, cases);
+      if (kinds[k] == BIAS_PREDICTOR) begin
+        search_model::search(image, 1, 1, 0, -1, dx, dy, cost);
+        if (dx != 0 || dy != -5) fail($sformatf("MB (1, 1) finds (%0d, %0d) with the predictor (0, -1) as well", dx, dy));
+      end
+      start_picture(image);
+      wait_done();
+    end
+  endtask
+
+  // an update from lambda 2 to 6 while the first picture is searched, which keeps lambda 2
+  task automatic bias_update();
+    picture image;
+    bias_case_t cases [$];
+    int lambdas [2] = '{2, 6};
+    int started;
+    clear_records();
+    foreach (lambdas[phase]) begin
+      configure(2, 2, lambdas[phase]);
+      if (phase == 1 && records_seen[1] != 0) fail("the update of lambda was loaded after the first record of row 1");
+      image = stimulus::bias_picture(BIAS_UPDATE, lambdas[phase], cases);
+      check_cases(image, cases);
+      started = ref_pictures;
+      start_picture(image);
+      while (ref_pictures == started) @(negedge core_clk);
+    end
+    wait_done();
+  endtask
+
+  // The record of MB (1, 1) leaves at the same cycle after a core reset whether it takes (0, 0) or not, so
+  // the bias adds no cycle. Core resets then fall one cycle apart in a window before that record, which
+  // holds the cycle of its decision, each followed by the same picture, whose first MB of row 1 is checked
+  // before the next reset. Last, m_out_tready is held low from before the decision until the next MB of the
+  // row has been searched
+  task automatic bias_reset();
+    picture image;
+    bias_case_t cases [$];
+    longint kept [$];
+    longint taken;
+    longint early;
+    int lambda;
+    int repeats;
+    repeats = 3 + int'(RESET_WINDOW_LAST - RESET_WINDOW_FIRST);
+    taken = 0;
+    for (int index = 0; index <= repeats; index++) begin
+      lambda = index == 0 ? 0 : 4;
+      if (index < 2) configure(3, 2, lambda);
+      image = stimulus::bias_picture(BIAS_RESET, lambda, cases);
+      if (index < 2) check_cases(image, cases);
+      clear_records();
+      core_reset(3, 4, image);
+      if (index < 2) begin
+        wait_done();
+        if (index == 0) kept = record_since_reset[1];
+        else if (record_since_reset[1] != kept || kept.size() != 3)
+          fail("the records of row 1 left at other cycles with the bias taken than without");
+        taken = kept[1];
+        $display("zero bias: the records of row 1 left %0d, %0d and %0d cycles after the core reset", kept[0], kept[1],
+                 kept[2]);
+      end else if (index < repeats) begin
+        early = RESET_WINDOW_LAST - longint'(index - 2);
+        while (since_reset() < taken - early) @(negedge core_clk);
+        if (mbs_since_reset[1] != 1)
+          fail($sformatf("%0d MBs of row 1 were checked before the reset %0d cycles ahead of the record",
+                         mbs_since_reset[1], early));
+      end else begin
+        // the hold is set between the edges with the last HELD_BEATS beats of the first MB of row 1 not taken,
+        // so that at the hand-over of the second its record finds no room behind them, waits in the prediction
+        // unit's own copy while the third is searched and leaves only after the hold
+        do begin
+          @(posedge core_clk);
+          #(period_ns / 4.0);
+        end while (beats_in_partition(1) > (image.width - 1) * MB_BEATS + HELD_BEATS);
+        out_hold = 1'b1;
+        if (since_reset() >= taken - RESET_WINDOW_LAST)
+          fail($sformatf("m_out_tready fell %0d cycles after the core reset, after the decision of MB (1, 1)", since_reset()));
+        while (since_reset() < kept[2] + HOLD_AFTER) @(negedge core_clk);
+        progress_cycle = cycle;
+        out_hold = 1'b0;
+        wait_done();
+        if (record_since_reset[1].size() != 3 || record_since_reset[1][1] <= kept[2] + HOLD_AFTER)
+          fail("the record of MB (1, 1) did not wait for m_out_tready");
+      end
+    end
+  endtask
+
+  task automatic test_zero_bias();
+    ring_bits_t bits;
+    bias_noise();
+    bias_thresholds();
+    bias_update();
+    bias_reset();
+    ring_read(bits);
+    check_frames(bits, "after the zero-bias cases");
+  endtask
+
   // clocks start after the time-0 settings below
   initial #(START_NS) run_core_clock();
   initial #(START_NS) run_ring_clock();
@@ -1119,6 +1287,7 @@ module tb_motion_search;
     core_lambda = held_lambda;
     updates = 0;
     last_capture_ns = 0.0;
+    zero_bias_records = 0;
     for (int p = 0; p < PARTITIONS; p++) mbs_since_reset[p] = 0;
     clear_records();
     outputs = new();
@@ -1162,7 +1331,11 @@ module tb_motion_search;
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "counters": test_counters();
-      "lambda": test_lambda();
+      "lambda": begin
+        test_lambda();
+        test_zero_bias();
+      end
+      "zero_bias": test_zero_bias();
       "bist": test_bist();
       "bist_fault": test_bist_fault();
       "test_mode_reset": test_test_mode_reset();
diff --git a/tb/tb_stimulus_pkg.sv b/tb/tb_stimulus_pkg.sv
index 2bb75bc..2e9f5b3 100644
--- a/tb/tb_stimulus_pkg.sv
+++ b/tb/tb_stimulus_pkg.sv
@@ -22,6 +22,27 @@ package tb_stimulus_pkg;
     FILL_MOVED
   } fill_t;
 
+  // pictures of the zero-bias cases
+  typedef enum int {
+    BIAS_THRESHOLDS,
+    BIAS_PREDICTOR,
+    BIAS_WRAP,
+    BIAS_UPDATE,
+    BIAS_RESET
+  } bias_picture_t;
+
+  // the search result that an MB of such a picture is made for
+  typedef struct {
+    int x;
+    int y;
+    int best_dx;
+    int best_dy;
+    int best_cost;
+    int zero_cost;
+    bit zero_bias;
+    string what;
+  } bias_case_t;
+
   class stimulus;
 
     static function int random_range(int low, int high);
@@ -101,6 +122,206 @@ package tb_stimulus_pkg;
       return image;
     endfunction
 
+    // every difference zero on textured backgrounds
+    static function picture blank_picture(int width, int height, int lambda);
+      picture image;
+      image = new(width, height, lambda);
+      for (int row = 0; row < image.pixel_rows(); row++) begin
+        for (int column = 0; column < image.pixel_columns(); column++) begin
+          image.current_background[row][column] = random_pixel();
+          image.current[row][column] = image.current_background[row][column];
+          image.reference_background[row][column] = random_pixel();
+          image.reference[row][column] = image.reference_background[row][column];
+        end
+      end
+      return image;
+    endfunction
+
+    static function void set_current_difference(picture image, int row, int column, int value);
+      int background;
+      background = value < 0 ? random_range(-value, 255) : random_range(0, 255 - value);
+      image.current_background[row][column] = 8'(background);
+      image.current[row][column] = 8'(background + value);
+    endfunction
+
+    static function void set_reference_difference(picture image, int row, int column, int value);
+      int background;
+      background = value < 0 ? random_range(-value, 255) : random_range(0, 255 - value);
+      image.reference_background[row][column] = 8'(background);
+      image.reference[row][column] = 8'(background + value);
+    endfunction
+
+    // one reference pixel in the last row of MB (x, y - 1) that both MBs match, MB (x, y - 1) at (0, 0)
+    // and MB (x, y) at (0, -1)
+    static function void shared_match(picture image, int x, int y, int column, int value);
+      set_reference_difference(image, y * MB_SIZE - 1, x * MB_SIZE + column, value);
+      set_current_difference(image, y * MB_SIZE - 1, x * MB_SIZE + column, value);
+      set_current_difference(image, y * MB_SIZE, x * MB_SIZE + column, value);
+    endfunction
+
+    // the same across the edge between MB (x - 1, y) and MB (x, y), which matches at (-1, 0)
+    static function void shared_match_left(picture image, int x, int y, int row, int value);
+      set_reference_difference(image, y * MB_SIZE + row, x * MB_SIZE - 1, value);
+      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE - 1, value);
+      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE, value);
+    endfunction
+
+    // a current pixel that no vector near (0, 0) matches, adding value to each of their SADs
+    static function void unmatched(picture image, int x, int y, int row, int column, int value);
+      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE + column, value);
+    endfunction
+
+    static function void colocated_match(picture image, int x, int y, int value);
+      set_reference_difference(image, y * MB_SIZE + 8, x * MB_SIZE + 8, value);
+      set_current_difference(image, y * MB_SIZE + 8, x * MB_SIZE + 8, value);
+    endfunction
+
+    // matches of equal SAD at (0, 4) and (0, -5), so the predictor (0, 0) gives (0, 4) and (0, -1) gives (0, -5)
+    static function void two_matches(picture image, int x, int y, int value);
+      set_current_difference(image, y * MB_SIZE + 7, x * MB_SIZE + 8, value);
+      set_reference_difference(image, y * MB_SIZE + 11, x * MB_SIZE + 8, value);
+      set_reference_difference(image, y * MB_SIZE + 2, x * MB_SIZE + 8, value);
+    endfunction
+
+    // sparse differences of 1 in both pictures, so that every vector's SAD is about the same
+    static function void add_noise(picture image, int percent);
+      for (int row = 0; row < image.pixel_rows(); row++) begin
+        for (int column = 0; column < image.pixel_columns(); column++) begin
+          if (int'($urandom % 100) < percent) set_current_difference(image, row, column, 1);
+          if (int'($urandom % 100) < percent) set_reference_difference(image, row, column, 1);
+        end
+      end
+    endfunction
+
+    // MB row y in both pictures made of rows of one value each, all different, so that every vector
+    // with dy = 0 has SAD 0
+    static function void add_stripes(picture image, int y);
+      int row;
+      for (int i = 0; i < MB_SIZE; i++) begin
+        row = y * MB_SIZE + i;
+        for (int column = 0; column < image.pixel_columns(); column++) begin
+          set_current_difference(image, row, column, 3 * i - 20);
+          set_reference_difference(image, row, column, 3 * i - 20);
+        end
+      end
+    endfunction
+
+    static function void add_case(ref bias_case_t cases[$], input int x, int y, int best_dx, int best_dy,
+                                  int best_cost, int zero_cost, bit zero_bias, string what);
+      bias_case_t item;
+      item.x = x;
+      item.y = y;
+      item.best_dx = best_dx;
+      item.best_dy = best_dy;
+      item.best_cost = best_cost;
+      item.zero_cost = zero_cost;
+      item.zero_bias = zero_bias;
+      item.what = what;
+      cases.push_back(item);
+    endfunction
+
+    // Pictures of two or three MB columns whose MBs have exact costs, with the cases that they are made for. The
+    // MBs of rows 0 and 2 mostly share a matching pixel with the MB below and keep (0, 0) with zero_bias 0.
+    // BIAS_UPDATE is made for lambda 2 and 6, BIAS_RESET for 0 and 4, the others set their own lambda
+    static function picture bias_picture(bias_picture_t kind, int lambda, ref bias_case_t cases[$]);
+      picture image;
+      cases.delete();
+      case (kind)
+        BIAS_THRESHOLDS: begin
+          image = blank_picture(2, 4, 1);
+          shared_match(image, 0, 1, 5, 16);
+          shared_match(image, 1, 1, 9, 1);
+          shared_match(image, 0, 3, 10, 17);
+          colocated_match(image, 1, 3, 30);
+          shared_match_left(image, 1, 2, 8, 9);
+          add_case(cases, 0, 0, 0, 0, 0, 0, 1'b0, "best at (0, 0)");
+          add_case(cases, 0, 1, 0, -1, 1, 16, 1'b1, "C0 - B = 16 * lambda - 1 in the first MB of a row");
+          add_case(cases, 1, 1, 0, -1, 1, 1, 1'b1, "C0 = B with the best vector first in scan order");
+          add_case(cases, 1, 2, -1, 0, 1, 9, 1'b1, "C0 - B below 16 * lambda with dx -1");
+          add_case(cases, 0, 3, 0, -1, 1, 17, 1'b0, "C0 - B = 16 * lambda");
+          add_case(cases, 1, 3, 0, 0, 1, 1, 1'b0, "best at (0, 0) with a vector cost");
+        end
+        // the first MB of row 1 takes (0, 0), so the second gets the predictor (0, 0) and finds (0, 4).
+        // In row 3 the first MB keeps (0, -1), and the same second MB finds (0, -5)
+        BIAS_PREDICTOR: begin
+          image = blank_picture(2, 4, 3);
+          shared_match(image, 0, 1, 5, 50);
+          two_matches(image, 1, 1, 40);
+          shared_match(image, 0, 3, 10, 51);
+          two_matches(image, 1, 3, 40);
+          add_case(cases, 0, 1, 0, -1, 3, 50, 1'b1, "C0 - B = 16 * lambda - 1 in the first MB of a row");
+          add_case(cases, 1, 1, 0, 4, 12, 120, 1'b0, "predictor (0, 0) from a taken (0, 0)");
+          add_case(cases, 0, 3, 0, -1, 3, 51, 1'b0, "C0 - B = 16 * lambda");
+          add_case(cases, 1, 3, 0, -5, 12, 123, 1'b0, "predictor (0, -1) from a kept vector");
+        end
+        // C0 = 100 and B = 90 lie below 16 * 15 = 240, where a 17-bit C0 - 16 * lambda would wrap
+        BIAS_WRAP: begin
+          image = blank_picture(2, 4, 15);
+          shared_match(image, 0, 1, 5, 254);
+          shared_match(image, 1, 1, 6, 25);
+          unmatched(image, 1, 1, 8, 12, 75);
+          shared_match(image, 0, 3, 10, 15);
+          shared_match(image, 1, 3, 9, 255);
+          add_case(cases, 0, 1, 0, -1, 15, 254, 1'b1, "C0 - B = 16 * lambda - 1");
+          add_case(cases, 1, 1, 0, -1, 90, 100, 1'b1, "C0 below 16 * lambda");
+          add_case(cases, 0, 3, 0, -1, 15, 15, 1'b1, "C0 = B with the best vector first in scan order");
+          add_case(cases, 1, 3, 0, -1, 15, 255, 1'b0, "C0 - B = 16 * lambda");
+        end
+        // C0 - B of both MBs of row 1 lies between 32 and 96 at lambda 2 and at lambda 6
+        BIAS_UPDATE: begin
+          image = blank_picture(2, 2, lambda);
+          shared_match(image, 0, 1, 5, 60);
+          shared_match(image, 1, 1, 9, 60);
+          if (lambda == 2) begin
+            add_case(cases, 0, 1, 0, -1, 2, 60, 1'b0, "C0 - B between 16 times the old and the new lambda");
+            add_case(cases, 1, 1, 0, -1, 0, 62, 1'b0, "C0 - B between 16 times the old and the new lambda");
+          end else begin
+            add_case(cases, 0, 1, 0, -1, 6, 60, 1'b1, "C0 - B between 16 times the old and the new lambda");
+            add_case(cases, 1, 1, 0, -1, 6, 60, 1'b1, "C0 - B between 16 times the old and the new lambda");
+          end
+        end
+        // row 1: the first MB finds (0, 4) with the predictor (0, 0) and (0, -5) with (0, -1), the vector
+        // that the second MB's search finds before it takes (0, 0) at lambda 4. The third keeps (0, 0)
+        default: begin
+          image = blank_picture(3, 2, lambda);
+          two_matches(image, 0, 1, 40);
+          shared_match(image, 1, 1, 9, 40);
+          if (lambda == 0) begin
+            add_case(cases, 1, 1, 0, -1, 0, 40, 1'b0, "lambda 0, no bias");
+          end else begin
+            add_case(cases, 0, 1, 0, 4, 16, 120, 1'b0, "first MB after a core reset");
+            add_case(cases, 1, 1, 0, -1, 20, 56, 1'b1, "decision met by a core reset");
+            add_case(cases, 2, 1, 0, 0, 0, 0, 1'b0, "MB searched while the record before it waits");
+          end
+        end
+      endcase
+      return image;
+    endfunction
+
+    // the model must give every MB its case, so that no run passes without hitting it
+    static function string case_errors(picture image, bias_case_t cases[$]);
+      decision_t found;
+      string errors;
+      string outcome;
+      errors = "";
+      foreach (cases[i]) begin
+        found = search_model::row_decision(image, cases[i].x, cases[i].y);
+        outcome = "keeps its vector";
+        if (found.zero_bias) outcome = "takes (0, 0)";
+        $display("zero bias: %s: MB (%0d, %0d), lambda %0d, best (%0d, %0d), B %0d, C0 %0d, C0 - B %0d, 16 * lambda %0d, %s",
+                 cases[i].what, cases[i].x, cases[i].y, image.lambda, found.best_dx, found.best_dy, found.best_cost,
+                 found.zero_cost, found.zero_cost - found.best_cost, 16 * image.lambda, outcome);
+        if (found.best_dx != cases[i].best_dx || found.best_dy != cases[i].best_dy ||
+            found.best_cost != cases[i].best_cost || found.zero_cost != cases[i].zero_cost ||
+            found.zero_bias != cases[i].zero_bias)
+          errors = {errors, $sformatf(" %s: MB (%0d, %0d) has best (%0d, %0d), B %0d, C0 %0d and zero_bias %b, meant (%0d, %0d), %0d, %0d and %b;",
+                                      cases[i].what, cases[i].x, cases[i].y, found.best_dx, found.best_dy,
+                                      found.best_cost, found.zero_cost, found.zero_bias, cases[i].best_dx,
+                                      cases[i].best_dy, cases[i].best_cost, cases[i].zero_cost, cases[i].zero_bias)};
+      end
+      return errors;
+    endfunction
+
     // s_cur_: blocks band by band, by column, then by partition
     static function void current_beats(picture image, ref beat_t beats[$]);
       beat_t beat;
