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
