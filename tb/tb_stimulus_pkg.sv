package tb_stimulus_pkg;

  // pixel sums are narrowed to 8 bits, and the class holds the package's functions
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off DECLFILENAME */

  import ms_model_pkg::*;

  // memory fault of the bench's 256x32 macro model, off unless a run sets it. A write that takes bit
  // SRAM_FAULT_BIT of word SRAM_FAULT_AGGRESSOR from 1 to 0 sets the same bit of word SRAM_FAULT_VICTIM,
  // which March C- reads wrong only in its last element
  bit sram_fault = 1'b0;
  localparam int SRAM_FAULT_AGGRESSOR = 37;
  localparam int SRAM_FAULT_VICTIM = 162;
  localparam int SRAM_FAULT_BIT = 21;

  typedef enum int {
    FILL_RANDOM,
    FILL_EXTREMES,
    FILL_FLAT,
    FILL_SATURATED,
    FILL_MOVED
  } fill_t;

  // pictures of the zero-bias cases
  typedef enum int {
    BIAS_THRESHOLDS,
    BIAS_PREDICTOR,
    BIAS_WRAP,
    BIAS_UPDATE,
    BIAS_RESET
  } bias_picture_t;

  // the search result that an MB of such a picture is made for
  typedef struct {
    int x;
    int y;
    int best_dx;
    int best_dy;
    int best_cost;
    int zero_cost;
    bit zero_bias;
    string what;
  } bias_case_t;

  class stimulus;

    static function int random_range(int low, int high);
      return low + int'($urandom % 32'(high - low + 1));
    endfunction

    static function bit [7:0] random_pixel();
      return 8'($urandom);
    endfunction

    // half of them 0 or 255, so that differences reach 9 bits and predictions clip
    static function bit [7:0] extreme_pixel();
      case ($urandom % 4)
        0: return 8'd0;
        1: return 8'd255;
        default: return 8'($urandom);
      endcase
    endfunction

    static function picture make_picture(int width, int height, int lambda, fill_t fill, int dx = 0, int dy = 0,
                                       bit alternate = 1'b0);
      picture image;
      int level;
      int value;
      int move_x;
      int move_y;
      image = new(width, height, lambda);
      level = random_range(0, 255);
      for (int row = 0; row < image.pixel_rows(); row++) begin
        for (int column = 0; column < image.pixel_columns(); column++) begin
          case (fill)
            FILL_EXTREMES: begin
              image.current[row][column] = extreme_pixel();
              image.current_background[row][column] = extreme_pixel();
              image.reference[row][column] = extreme_pixel();
              image.reference_background[row][column] = extreme_pixel();
            end
            FILL_FLAT: begin
              image.current[row][column] = 8'(level);
              image.current_background[row][column] = 8'(255 - level);
              image.reference[row][column] = 8'(level);
              image.reference_background[row][column] = 8'(level / 2);
            end
            FILL_SATURATED: begin
              image.current[row][column] = 8'd255;
              image.current_background[row][column] = 8'd0;
              image.reference[row][column] = 8'd0;
              image.reference_background[row][column] = 8'd255;
            end
            FILL_MOVED: begin
              image.reference_background[row][column] = 8'(random_range(40, 200));
              image.reference[row][column] = 8'(int'(image.reference_background[row][column]) + random_range(-40, 40));
              image.current_background[row][column] = 8'(random_range(40, 200));
            end
            default: begin
              image.current[row][column] = random_pixel();
              image.current_background[row][column] = random_pixel();
              image.reference[row][column] = random_pixel();
              image.reference_background[row][column] = random_pixel();
            end
          endcase
        end
      end

      // the current difference copies the reference difference at (dx, dy), edges replicated;
      // alternate mirrors the vector in odd MB columns, so that the vector cost saturates
      if (fill == FILL_MOVED) begin
        for (int row = 0; row < image.pixel_rows(); row++) begin
          for (int column = 0; column < image.pixel_columns(); column++) begin
            move_x = alternate && (column / MB_SIZE) % 2 == 1 ? -dx - 1 : dx;
            move_y = alternate && (column / MB_SIZE) % 2 == 1 ? -dy - 1 : dy;
            value = int'(image.current_background[row][column]) + image.reference_difference(row + move_y, column + move_x);
            image.current[row][column] = 8'(value);
          end
        end
      end
      return image;
    endfunction

    // every difference zero on textured backgrounds
    static function picture blank_picture(int width, int height, int lambda);
      picture image;
      image = new(width, height, lambda);
      for (int row = 0; row < image.pixel_rows(); row++) begin
        for (int column = 0; column < image.pixel_columns(); column++) begin
          image.current_background[row][column] = random_pixel();
          image.current[row][column] = image.current_background[row][column];
          image.reference_background[row][column] = random_pixel();
          image.reference[row][column] = image.reference_background[row][column];
        end
      end
      return image;
    endfunction

    static function void set_current_difference(picture image, int row, int column, int value);
      int background;
      background = value < 0 ? random_range(-value, 255) : random_range(0, 255 - value);
      image.current_background[row][column] = 8'(background);
      image.current[row][column] = 8'(background + value);
    endfunction

    static function void set_reference_difference(picture image, int row, int column, int value);
      int background;
      background = value < 0 ? random_range(-value, 255) : random_range(0, 255 - value);
      image.reference_background[row][column] = 8'(background);
      image.reference[row][column] = 8'(background + value);
    endfunction

    // one reference pixel in the last row of MB (x, y - 1) that both MBs match, MB (x, y - 1) at (0, 0)
    // and MB (x, y) at (0, -1)
    static function void shared_match(picture image, int x, int y, int column, int value);
      set_reference_difference(image, y * MB_SIZE - 1, x * MB_SIZE + column, value);
      set_current_difference(image, y * MB_SIZE - 1, x * MB_SIZE + column, value);
      set_current_difference(image, y * MB_SIZE, x * MB_SIZE + column, value);
    endfunction

    // the same across the edge between MB (x - 1, y) and MB (x, y), which matches at (-1, 0)
    static function void shared_match_left(picture image, int x, int y, int row, int value);
      set_reference_difference(image, y * MB_SIZE + row, x * MB_SIZE - 1, value);
      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE - 1, value);
      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE, value);
    endfunction

    // a current pixel that no vector near (0, 0) matches, adding value to each of their SADs
    static function void unmatched(picture image, int x, int y, int row, int column, int value);
      set_current_difference(image, y * MB_SIZE + row, x * MB_SIZE + column, value);
    endfunction

    static function void colocated_match(picture image, int x, int y, int value);
      set_reference_difference(image, y * MB_SIZE + 8, x * MB_SIZE + 8, value);
      set_current_difference(image, y * MB_SIZE + 8, x * MB_SIZE + 8, value);
    endfunction

    // matches of equal SAD at (0, 4) and (0, -5), so the predictor (0, 0) gives (0, 4) and (0, -1) gives (0, -5)
    static function void two_matches(picture image, int x, int y, int value);
      set_current_difference(image, y * MB_SIZE + 7, x * MB_SIZE + 8, value);
      set_reference_difference(image, y * MB_SIZE + 11, x * MB_SIZE + 8, value);
      set_reference_difference(image, y * MB_SIZE + 2, x * MB_SIZE + 8, value);
    endfunction

    // sparse differences of 1 in both pictures, so that every vector's SAD is about the same
    static function void add_noise(picture image, int percent);
      for (int row = 0; row < image.pixel_rows(); row++) begin
        for (int column = 0; column < image.pixel_columns(); column++) begin
          if (int'($urandom % 100) < percent) set_current_difference(image, row, column, 1);
          if (int'($urandom % 100) < percent) set_reference_difference(image, row, column, 1);
        end
      end
    endfunction

    // MB row y in both pictures made of rows of one value each, all different, so that every vector
    // with dy = 0 has SAD 0
    static function void add_stripes(picture image, int y);
      int row;
      for (int i = 0; i < MB_SIZE; i++) begin
        row = y * MB_SIZE + i;
        for (int column = 0; column < image.pixel_columns(); column++) begin
          set_current_difference(image, row, column, 3 * i - 20);
          set_reference_difference(image, row, column, 3 * i - 20);
        end
      end
    endfunction

    static function void add_case(ref bias_case_t cases[$], input int x, int y, int best_dx, int best_dy,
                                  int best_cost, int zero_cost, bit zero_bias, string what);
      bias_case_t item;
      item.x = x;
      item.y = y;
      item.best_dx = best_dx;
      item.best_dy = best_dy;
      item.best_cost = best_cost;
      item.zero_cost = zero_cost;
      item.zero_bias = zero_bias;
      item.what = what;
      cases.push_back(item);
    endfunction

    // Pictures of two or three MB columns whose MBs have exact costs, with the cases that they are made for. The
    // MBs of rows 0 and 2 mostly share a matching pixel with the MB below and keep (0, 0) with zero_bias 0.
    // BIAS_UPDATE is made for lambda 2 and 6, BIAS_RESET for 0 and 4, the others set their own lambda
    static function picture bias_picture(bias_picture_t kind, int lambda, ref bias_case_t cases[$]);
      picture image;
      cases.delete();
      case (kind)
        BIAS_THRESHOLDS: begin
          image = blank_picture(2, 4, 1);
          shared_match(image, 0, 1, 5, 16);
          shared_match(image, 1, 1, 9, 1);
          shared_match(image, 0, 3, 10, 17);
          colocated_match(image, 1, 3, 30);
          shared_match_left(image, 1, 2, 8, 9);
          add_case(cases, 0, 0, 0, 0, 0, 0, 1'b0, "best at (0, 0)");
          add_case(cases, 0, 1, 0, -1, 1, 16, 1'b1, "C0 - B = 16 * lambda - 1 in the first MB of a row");
          add_case(cases, 1, 1, 0, -1, 1, 1, 1'b1, "C0 = B with the best vector first in scan order");
          add_case(cases, 1, 2, -1, 0, 1, 9, 1'b1, "C0 - B below 16 * lambda with dx -1");
          add_case(cases, 0, 3, 0, -1, 1, 17, 1'b0, "C0 - B = 16 * lambda");
          add_case(cases, 1, 3, 0, 0, 1, 1, 1'b0, "best at (0, 0) with a vector cost");
        end
        // the first MB of row 1 takes (0, 0), so the second gets the predictor (0, 0) and finds (0, 4).
        // In row 3 the first MB keeps (0, -1), and the same second MB finds (0, -5)
        BIAS_PREDICTOR: begin
          image = blank_picture(2, 4, 3);
          shared_match(image, 0, 1, 5, 50);
          two_matches(image, 1, 1, 40);
          shared_match(image, 0, 3, 10, 51);
          two_matches(image, 1, 3, 40);
          add_case(cases, 0, 1, 0, -1, 3, 50, 1'b1, "C0 - B = 16 * lambda - 1 in the first MB of a row");
          add_case(cases, 1, 1, 0, 4, 12, 120, 1'b0, "predictor (0, 0) from a taken (0, 0)");
          add_case(cases, 0, 3, 0, -1, 3, 51, 1'b0, "C0 - B = 16 * lambda");
          add_case(cases, 1, 3, 0, -5, 12, 123, 1'b0, "predictor (0, -1) from a kept vector");
        end
        // C0 = 100 and B = 90 lie below 16 * 15 = 240, where a 17-bit C0 - 16 * lambda would wrap
        BIAS_WRAP: begin
          image = blank_picture(2, 4, 15);
          shared_match(image, 0, 1, 5, 254);
          shared_match(image, 1, 1, 6, 25);
          unmatched(image, 1, 1, 8, 12, 75);
          shared_match(image, 0, 3, 10, 15);
          shared_match(image, 1, 3, 9, 255);
          add_case(cases, 0, 1, 0, -1, 15, 254, 1'b1, "C0 - B = 16 * lambda - 1");
          add_case(cases, 1, 1, 0, -1, 90, 100, 1'b1, "C0 below 16 * lambda");
          add_case(cases, 0, 3, 0, -1, 15, 15, 1'b1, "C0 = B with the best vector first in scan order");
          add_case(cases, 1, 3, 0, -1, 15, 255, 1'b0, "C0 - B = 16 * lambda");
        end
        // C0 - B of both MBs of row 1 lies between 32 and 96 at lambda 2 and at lambda 6
        BIAS_UPDATE: begin
          image = blank_picture(2, 2, lambda);
          shared_match(image, 0, 1, 5, 60);
          shared_match(image, 1, 1, 9, 60);
          if (lambda == 2) begin
            add_case(cases, 0, 1, 0, -1, 2, 60, 1'b0, "C0 - B between 16 times the old and the new lambda");
            add_case(cases, 1, 1, 0, -1, 0, 62, 1'b0, "C0 - B between 16 times the old and the new lambda");
          end else begin
            add_case(cases, 0, 1, 0, -1, 6, 60, 1'b1, "C0 - B between 16 times the old and the new lambda");
            add_case(cases, 1, 1, 0, -1, 6, 60, 1'b1, "C0 - B between 16 times the old and the new lambda");
          end
        end
        // row 1: the first MB finds (0, 4) with the predictor (0, 0) and (0, -5) with (0, -1), the vector
        // that the second MB's search finds before it takes (0, 0) at lambda 4. The third keeps (0, 0)
        default: begin
          image = blank_picture(3, 2, lambda);
          two_matches(image, 0, 1, 40);
          shared_match(image, 1, 1, 9, 40);
          if (lambda == 0) begin
            add_case(cases, 1, 1, 0, -1, 0, 40, 1'b0, "lambda 0, no bias");
          end else begin
            add_case(cases, 0, 1, 0, 4, 16, 120, 1'b0, "first MB after a core reset");
            add_case(cases, 1, 1, 0, -1, 20, 56, 1'b1, "decision met by a core reset");
            add_case(cases, 2, 1, 0, 0, 0, 0, 1'b0, "MB searched while the record before it waits");
          end
        end
      endcase
      return image;
    endfunction

    // the model must give every MB its case, so that no run passes without hitting it
    static function string case_errors(picture image, bias_case_t cases[$]);
      decision_t found;
      string errors;
      string outcome;
      errors = "";
      foreach (cases[i]) begin
        found = search_model::row_decision(image, cases[i].x, cases[i].y);
        outcome = "keeps its vector";
        if (found.zero_bias) outcome = "takes (0, 0)";
        $display("zero bias: %s: MB (%0d, %0d), lambda %0d, best (%0d, %0d), B %0d, C0 %0d, C0 - B %0d, 16 * lambda %0d, %s",
                 cases[i].what, cases[i].x, cases[i].y, image.lambda, found.best_dx, found.best_dy, found.best_cost,
                 found.zero_cost, found.zero_cost - found.best_cost, 16 * image.lambda, outcome);
        if (found.best_dx != cases[i].best_dx || found.best_dy != cases[i].best_dy ||
            found.best_cost != cases[i].best_cost || found.zero_cost != cases[i].zero_cost ||
            found.zero_bias != cases[i].zero_bias)
          errors = {errors, $sformatf(" %s: MB (%0d, %0d) has best (%0d, %0d), B %0d, C0 %0d and zero_bias %b, meant (%0d, %0d), %0d, %0d and %b;",
                                      cases[i].what, cases[i].x, cases[i].y, found.best_dx, found.best_dy,
                                      found.best_cost, found.zero_cost, found.zero_bias, cases[i].best_dx,
                                      cases[i].best_dy, cases[i].best_cost, cases[i].zero_cost, cases[i].zero_bias)};
      end
      return errors;
    endfunction

    // s_cur_: blocks band by band, by column, then by partition
    static function void current_beats(picture image, ref beat_t beats[$]);
      beat_t beat;
      int y;
      for (int band = 0; band < bands_of(image.height); band++) begin
        for (int x = 0; x < image.width; x++) begin
          for (int partition = 0; partition < rows_in_band(image.height, band); partition++) begin
            y = band * ROWS_PER_BAND + partition;
            for (int b = 0; b < 2 * image.block_size; b++) begin
              beat.data = '0;
              for (int k = 0; k < 8; k++) begin
                beat.data[8*k +: 8] = image.current[y * MB_SIZE + b / 2][x * MB_SIZE + 8 * (b % 2) + k];
                beat.data[64 + 8*k +: 8] = image.current_background[y * MB_SIZE + b / 2][x * MB_SIZE + 8 * (b % 2) + k];
              end
              beat.user = band == 0 && x == 0 && partition == 0 && b == 0;
              beat.last = b == BEATS_PER_BLOCK - 1;
              beats.push_back(beat);
            end
          end
        end
      end
    endfunction

    // s_ref_: strips -2 to 2W+1 of each band, rows 64m-8 to 64m+71
    static function void reference_beats(picture image, ref beat_t beats[$]);
      beat_t beat;
      int row;
      int column;
      for (int band = 0; band < bands_of(image.height); band++) begin
        for (int strip = -2; strip < strips_per_band(image.width) - 2; strip++) begin
          for (int r = 0; r < ROWS_PER_STRIP; r++) begin
            row = band * ROWS_PER_BAND * MB_SIZE - 8 + r;
            beat.data = '0;
            for (int k = 0; k < STRIP_WIDTH; k++) begin
              column = STRIP_WIDTH * strip + k;
              beat.data[8*k +: 8] = image.reference_at(row, column);
              beat.data[64 + 8*k +: 8] = image.reference_background_at(row, column);
            end
            beat.user = band == 0 && strip == -2 && r == 0;
            beat.last = r == ROWS_PER_STRIP - 1;
            beats.push_back(beat);
          end
        end
      end
    endfunction

    // first beat of the block of MB (x, y) in the s_cur_ order of a picture
    static function int block_start(picture image, int x, int y);
      int band;
      int index;
      band = y / ROWS_PER_BAND;
      index = 0;
      for (int m = 0; m < band; m++) index += image.width * rows_in_band(image.height, m);
      index += x * rows_in_band(image.height, band) + y % ROWS_PER_BAND;
      return index * BEATS_PER_BLOCK;
    endfunction
  endclass

endpackage
