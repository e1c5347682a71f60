package ms_model_pkg;

  // integer arguments are narrowed into fields, and class members are used through handles
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off DECLFILENAME */

  // sizes of the search
  localparam int MB_SIZE = 16;
  localparam int DX_MIN = -16;
  localparam int DX_MAX = 15;
  localparam int DY_MIN = -8;
  localparam int DY_MAX = 7;
  localparam int VECTOR_COST_LIMIT = 511;
  localparam int PARTITIONS = 4;
  localparam int ROWS_PER_BAND = 4;
  localparam int BEATS_PER_BLOCK = 32;
  localparam int ROWS_PER_STRIP = 80;
  localparam int STRIP_WIDTH = 8;
  localparam int PREDICTION_BEATS = 16;

  // sizes that the bench needs, not the design
  localparam int MAX_WIDTH = 8;
  localparam int MAX_HEIGHT = 8;
  localparam int MAX_PIXEL_COLUMNS = MAX_WIDTH * MB_SIZE;
  localparam int MAX_PIXEL_ROWS = MAX_HEIGHT * MB_SIZE;

  // throughput and test figures
  localparam int FULL_COLUMNS = 32;
  localparam int SEARCH_CYCLES_AT_FULL_COLUMNS = 4096;
  localparam int BIST_CYCLES = 10240;
  localparam int BIST_TOLERANCE = 16;
  localparam int CONFIG_LOAD_CYCLES = 16;

  // register ring
  localparam int TOP_FRAME_BITS = 32;
  localparam int PARTITION_FRAME_BITS = 200;
  localparam int RING_BITS = TOP_FRAME_BITS + PARTITIONS * PARTITION_FRAME_BITS;
  localparam int CAPTURE_GAP_EDGES = 4;
  localparam int DEFAULT_WIDTH = 80;
  localparam int DEFAULT_HEIGHT = 45;
  localparam int DEFAULT_LAMBDA = 4;

  typedef struct packed {
    logic [127:0] data;
    logic user;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [31:0] idle;
    logic [31:0] output_wait;
    logic [31:0] block_wait;
    logic [31:0] strip_wait;
    logic [31:0] search_cycles;
    logic [31:0] mbs_done;
    logic [2:0] zero;
    logic [2:0] bist_fail;
    logic bist_done;
    logic loaded;
  } partition_frame_t;

  typedef struct packed {
    logic [1:0] zero_high;
    logic [3:0] bist_fail;
    logic bist_done;
    logic loaded;
    logic [3:0] zero_lambda;
    logic [3:0] lambda;
    logic zero_height;
    logic [6:0] height;
    logic zero_width;
    logic [6:0] width;
  } top_frame_t;

  typedef logic [RING_BITS-1:0] ring_bits_t;

  // an MB's search and the vector that it takes
  typedef struct {
    int best_dx;
    int best_dy;
    int best_cost;
    int zero_cost;
    bit zero_bias;
    int dx;
    int dy;
    int cost;
  } decision_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // width and height as the design takes them
  function automatic int effective_size(int value);
    return value == 0 ? 1 : value;
  endfunction

  class picture;
    int width;
    int height;
    int lambda;
    int block_size = MB_SIZE;
    int dx_min = DX_MIN;
    int dx_max = DX_MAX;
    int dy_min = DY_MIN;
    int dy_max = DY_MAX;
    bit [7:0] current [MAX_PIXEL_ROWS][MAX_PIXEL_COLUMNS];
    bit [7:0] current_background [MAX_PIXEL_ROWS][MAX_PIXEL_COLUMNS];
    bit [7:0] reference [MAX_PIXEL_ROWS][MAX_PIXEL_COLUMNS];
    bit [7:0] reference_background [MAX_PIXEL_ROWS][MAX_PIXEL_COLUMNS];

    function new(int mb_columns, int mb_rows, int lambda_setting);
      width = mb_columns;
      height = mb_rows;
      lambda = lambda_setting;
    endfunction

    function int pixel_rows();
      return height * block_size;
    endfunction

    function int pixel_columns();
      return width * block_size;
    endfunction

    // the frame-store DMA replicates edge pixels outside the picture
    function bit [7:0] reference_at(int row, int column);
      return reference[clamp(row, 0, pixel_rows() - 1)][clamp(column, 0, pixel_columns() - 1)];
    endfunction

    function bit [7:0] reference_background_at(int row, int column);
      return reference_background[clamp(row, 0, pixel_rows() - 1)][clamp(column, 0, pixel_columns() - 1)];
    endfunction

    function int current_difference(int row, int column);
      return int'(current[row][column]) - int'(current_background[row][column]);
    endfunction

    function int reference_difference(int row, int column);
      return int'(reference_at(row, column)) - int'(reference_background_at(row, column));
    endfunction
  endclass

  // picture stream framing
  function automatic int bands_of(int height);
    return (height + ROWS_PER_BAND - 1) / ROWS_PER_BAND;
  endfunction

  function automatic int rows_in_band(int height, int band);
    int rows;
    rows = height - band * ROWS_PER_BAND;
    return rows > ROWS_PER_BAND ? ROWS_PER_BAND : rows;
  endfunction

  function automatic int strips_per_band(int width);
    return 2 * width + 4;
  endfunction

  function automatic int mbs_of_partition(int width, int height, int partition);
    int rows;
    rows = 0;
    for (int row = partition; row < height; row += ROWS_PER_BAND) rows++;
    return rows * width;
  endfunction

  function automatic int search_cycles_per_mb(int columns);
    return SEARCH_CYCLES_AT_FULL_COLUMNS * FULL_COLUMNS / columns;
  endfunction

  // search result
  function automatic int vector_cost(int lambda, int dx, int dy, int px, int py);
    int cost;
    cost = lambda * (absolute(dx - px) + absolute(dy - py));
    return cost > VECTOR_COST_LIMIT ? VECTOR_COST_LIMIT : cost;
  endfunction

  // static methods with loop bounds held in variables, so that simulators compile them as loops
  class search_model;
    static function void search(picture source, int x, int y, int px, int py,
                                output int best_dx, output int best_dy, output int best_cost);
      int current_diff [MB_SIZE][MB_SIZE];
      int window [MB_SIZE - DY_MIN + DY_MAX][MB_SIZE - DX_MIN + DX_MAX];
      int size;
      int window_rows;
      int window_columns;
      int x0;
      int y0;
      int sad;
      int cost;
      int difference;

      size = source.block_size;
      window_rows = size - DY_MIN + DY_MAX;
      window_columns = size - DX_MIN + DX_MAX;
      x0 = x * size;
      y0 = y * size;
      for (int i = 0; i < size; i++)
        for (int j = 0; j < size; j++)
          current_diff[i][j] = source.current_difference(y0 + i, x0 + j);
      for (int i = 0; i < window_rows; i++)
        for (int j = 0; j < window_columns; j++)
          window[i][j] = source.reference_difference(y0 + DY_MIN + i, x0 + DX_MIN + j);

      // scan order dy then dx, and only a strictly smaller cost wins
      best_cost = -1;
      best_dx = 0;
      best_dy = 0;
      for (int dy = source.dy_min; dy <= source.dy_max; dy++) begin
        for (int dx = source.dx_min; dx <= source.dx_max; dx++) begin
          sad = 0;
          for (int i = 0; i < size; i++) begin
            for (int j = 0; j < size; j++) begin
              difference = current_diff[i][j] - window[i + dy - DY_MIN][j + dx - DX_MIN];
              sad += difference < 0 ? -difference : difference;
            end
          end
          cost = sad + vector_cost(source.lambda, dx, dy, px, py);
          if (best_cost < 0 || cost < best_cost) begin
            best_cost = cost;
            best_dx = dx;
            best_dy = dy;
          end
        end
      end
    endfunction

    static function int sad_at(picture source, int x, int y, int dx, int dy);
      int sad;
      int difference;
      sad = 0;
      for (int i = 0; i < source.block_size; i++) begin
        for (int j = 0; j < source.block_size; j++) begin
          difference = source.current_difference(y * source.block_size + i, x * source.block_size + j) -
                       source.reference_difference(y * source.block_size + i + dy, x * source.block_size + j + dx);
          sad += difference < 0 ? -difference : difference;
        end
      end
      return sad;
    endfunction

    // the zero vector in place of a best vector that is not better by 16 * lambda
    static function decision_t decide(picture source, int x, int y, int px, int py);
      decision_t result;
      search(source, x, y, px, py, result.best_dx, result.best_dy, result.best_cost);
      result.zero_cost = sad_at(source, x, y, 0, 0) + vector_cost(source.lambda, 0, 0, px, py);
      result.zero_bias = (result.best_dx != 0 || result.best_dy != 0) &&
                         result.zero_cost < result.best_cost + 16 * source.lambda;
      result.dx = result.zero_bias ? 0 : result.best_dx;
      result.dy = result.zero_bias ? 0 : result.best_dy;
      result.cost = result.zero_bias ? result.zero_cost : result.best_cost;
      return result;
    endfunction

    // the decision of MB (last, y), whose predictor comes from the MBs before it in the row
    static function decision_t row_decision(picture source, int last, int y);
      decision_t result;
      result.dx = 0;
      result.dy = 0;
      for (int x = 0; x <= last; x++) result = decide(source, x, y, result.dx, result.dy);
      return result;
    endfunction

    static function logic [127:0] record_word(int dx, int dy, int cost, int x, int y, int number, bit zero_bias = 1'b0);
      logic [127:0] word;
      word = '0;
      word[7:0] = 8'(dx);
      word[15:8] = 8'(dy);
      word[32:16] = 17'(cost);
      word[33] = zero_bias;
      word[46:40] = 7'(x);
      word[54:48] = 7'(y);
      word[63:56] = 8'(number);
      return word;
    endfunction

    static function logic [127:0] prediction_row(picture source, int x, int y, int dx, int dy, int i);
      logic [127:0] word;
      int row;
      int column;
      int value;
      row = y * source.block_size + i;
      for (int j = 0; j < source.block_size; j++) begin
        column = x * source.block_size + j;
        value = source.reference_difference(row + dy, column + dx) + int'(source.reference_background_at(row, column));
        word[8*j +: 8] = 8'(clamp(value, 0, 255));
      end
      return word;
    endfunction
  endclass

  class output_model;
    beat_t expected [PARTITIONS][$];
    int best_dx [$];
    int best_dy [$];

    function void clear();
      for (int p = 0; p < PARTITIONS; p++) expected[p].delete();
      best_dx.delete();
      best_dy.delete();
    endfunction

    // the taken vector gives the record, the prediction and the next MB's predictor
    function void add_picture(picture source, int number);
      decision_t decision;
      int px;
      int py;
      int partition;
      beat_t beat;

      for (int y = 0; y < source.height; y++) begin
        partition = y % PARTITIONS;
        px = 0;
        py = 0;
        for (int x = 0; x < source.width; x++) begin
          decision = search_model::decide(source, x, y, px, py);
          best_dx.push_back(decision.best_dx);
          best_dy.push_back(decision.best_dy);
          beat.data = search_model::record_word(decision.dx, decision.dy, decision.cost, x, y, number, decision.zero_bias);
          beat.user = 1'b1;
          beat.last = 1'b0;
          expected[partition].push_back(beat);
          for (int i = 0; i < PREDICTION_BEATS; i++) begin
            beat.data = search_model::prediction_row(source, x, y, decision.dx, decision.dy, i);
            beat.user = 1'b0;
            beat.last = i == PREDICTION_BEATS - 1;
            expected[partition].push_back(beat);
          end
          px = decision.dx;
          py = decision.dy;
        end
      end
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) total += expected[p].size();
      return total;
    endfunction
  endclass

  // ring frames: bit k of a read is bit k of P2, then P3, P1, P0 and the top
  function automatic int partition_offset(int partition);
    case (partition)
      0: return 3 * PARTITION_FRAME_BITS;
      1: return 2 * PARTITION_FRAME_BITS;
      2: return 0;
      default: return PARTITION_FRAME_BITS;
    endcase
  endfunction

  function automatic int top_offset();
    return PARTITIONS * PARTITION_FRAME_BITS;
  endfunction

  // frames are moved bit by bit, because Verilator's coverage builds have mis-extracted a 200-bit field at
  // a variable offset of a wider vector
  function automatic partition_frame_t partition_frame(ring_bits_t bits, int partition);
    partition_frame_t frame;
    int offset;
    offset = partition_offset(partition);
    for (int k = 0; k < PARTITION_FRAME_BITS; k++) frame[k] = bits[offset + k];
    return frame;
  endfunction

  function automatic top_frame_t top_frame(ring_bits_t bits);
    top_frame_t frame;
    for (int k = 0; k < TOP_FRAME_BITS; k++) frame[k] = bits[top_offset() + k];
    return frame;
  endfunction

  function automatic logic [TOP_FRAME_BITS-1:0] config_frame(int width, int height, int lambda);
    top_frame_t frame;
    frame = '0;
    frame.width = 7'(width);
    frame.height = 7'(height);
    frame.lambda = 4'(lambda);
    return frame;
  endfunction

  // bits to shift in, first bit first, so that the top frame ends up holding frame
  function automatic ring_bits_t ring_write(logic [TOP_FRAME_BITS-1:0] frame, logic [PARTITION_FRAME_BITS-1:0] filler);
    ring_bits_t bits;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < PARTITION_FRAME_BITS; k++) bits[partition_offset(p) + k] = filler[k];
    for (int k = 0; k < TOP_FRAME_BITS; k++) bits[top_offset() + k] = frame[k];
    return bits;
  endfunction

  // the top frame after a capture: held settings, loaded, and the top controller's results
  function automatic string top_frame_errors(top_frame_t frame, int width, int height, int lambda,
                                             logic bist_done, logic [3:0] bist_fail);
    string errors;
    errors = "";
    if (frame.width != 7'(width) || frame.height != 7'(height) || frame.lambda != 4'(lambda))
      errors = {errors, $sformatf(" settings %0d %0d %0d, expected %0d %0d %0d",
                                  frame.width, frame.height, frame.lambda, width, height, lambda)};
    if (!frame.loaded) errors = {errors, " loaded clear"};
    if (frame.bist_done !== bist_done || frame.bist_fail !== bist_fail)
      errors = {errors, $sformatf(" bist %b %b, expected %b %b", frame.bist_done, frame.bist_fail, bist_done, bist_fail)};
    if (frame.zero_width || frame.zero_height || frame.zero_lambda != 0 || frame.zero_high != 0)
      errors = {errors, " a zero field is set"};
    return errors;
  endfunction

  // exact counters, and the rules that the others keep; elapsed bounds the cycles since the core reset
  function automatic string partition_frame_errors(partition_frame_t frame, int mbs, int columns, longint elapsed,
                                                   logic bist_done, logic [2:0] bist_fail);
    string errors;
    longint search_cycles;
    errors = "";
    search_cycles = longint'(mbs) * search_cycles_per_mb(columns);
    if (!frame.loaded) errors = {errors, " loaded clear"};
    if (frame.bist_done !== bist_done || frame.bist_fail !== bist_fail)
      errors = {errors, $sformatf(" bist %b %b, expected %b %b", frame.bist_done, frame.bist_fail, bist_done, bist_fail)};
    if (frame.zero != 0) errors = {errors, " a zero field is set"};
    if (frame.mbs_done != 32'(mbs)) errors = {errors, $sformatf(" mbs_done %0d, expected %0d", frame.mbs_done, mbs)};
    if (frame.search_cycles != 32'(search_cycles))
      errors = {errors, $sformatf(" search_cycles %0d, expected %0d", frame.search_cycles, search_cycles)};
    if (longint'(frame.idle) + longint'(frame.search_cycles) > elapsed)
      errors = {errors, $sformatf(" idle %0d and search %0d exceed %0d cycles", frame.idle, frame.search_cycles, elapsed)};
    if (longint'(frame.idle) + longint'(frame.strip_wait) + longint'(frame.block_wait) > elapsed)
      errors = {errors, $sformatf(" idle %0d and waits %0d %0d exceed %0d cycles",
                                  frame.idle, frame.strip_wait, frame.block_wait, elapsed)};
    if (longint'(frame.output_wait) > elapsed)
      errors = {errors, $sformatf(" output_wait %0d exceeds %0d cycles", frame.output_wait, elapsed)};
    if (errors != "")
      errors = {errors, $sformatf(" (loaded %b, mbs_done %0d, search_cycles %0d, strip_wait %0d, block_wait %0d,",
                                  frame.loaded, frame.mbs_done, frame.search_cycles, frame.strip_wait, frame.block_wait),
                $sformatf(" output_wait %0d, idle %0d, %0d cycles since the core reset)", frame.output_wait, frame.idle, elapsed)};
    return errors;
  endfunction

  // a capture while the output is held: no MB can finish, and at most two are searched meanwhile
  function automatic string busy_frame_errors(partition_frame_t earlier, partition_frame_t later, int columns);
    string errors;
    longint searched;
    errors = "";
    searched = longint'(later.search_cycles) - longint'(earlier.search_cycles);
    if (!later.loaded) errors = {errors, " loaded clear"};
    if (later.mbs_done != earlier.mbs_done)
      errors = {errors, $sformatf(" mbs_done moved from %0d to %0d", earlier.mbs_done, later.mbs_done)};
    if (searched < 0 || searched > 2 * longint'(search_cycles_per_mb(columns)))
      errors = {errors, $sformatf(" search_cycles grew by %0d", searched)};
    return errors;
  endfunction

  // a window with no work: only idle grows, by the cycles between the snapshots
  function automatic string idle_window_errors(partition_frame_t earlier, partition_frame_t later,
                                               longint cycles, longint tolerance);
    string errors;
    longint grown;
    errors = "";
    grown = longint'(later.idle) - longint'(earlier.idle);
    if (grown < cycles - tolerance || grown > cycles + tolerance)
      errors = {errors, $sformatf(" idle grew by %0d in %0d cycles", grown, cycles)};
    if (later.mbs_done != earlier.mbs_done || later.search_cycles != earlier.search_cycles ||
        later.strip_wait != earlier.strip_wait || later.block_wait != earlier.block_wait ||
        later.output_wait != earlier.output_wait)
      errors = {errors, " a counter other than idle moved"};
    return errors;
  endfunction

endpackage
