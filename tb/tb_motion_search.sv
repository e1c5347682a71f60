module tb_motion_search;

  timeunit 1ns;
  timeprecision 1ps;

  // integers index arrays of four, and shifted-out bits of a write are dropped;
  // the bench's processes keep their bookkeeping in blocking assignments
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off BLKSEQ */

  import ms_model_pkg::*;
  import tb_stimulus_pkg::*;

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 13.3;
  localparam real START_NS = 0.001;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint IDLE_CARRY = 64'd65536;
  localparam longint RUN_LIMIT_CYCLES = 1500000;
  localparam int ERROR_LIMIT = 20;
  localparam int READY_LIMIT = CONFIG_LOAD_CYCLES + 4;
  localparam int HOLD_SLACK = 64;
  // a partition's output buffer in the top holds 4 words, two beats
  localparam int BUFFER_BEATS = 2;
  // a record and 16 prediction beats
  localparam int MB_BEATS = 17;
  // steady-state MB time at 32 columns, search and setup scaling with 32 / COLUMNS
  localparam longint STEADY_MB_CYCLES = 64'd4160 * 64'd32 / 64'(COLUMNS);

  // ports
  logic core_clk;
  // the bench samples the reset to check the ports during it
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [127:0] s_cur_tdata;
  logic s_cur_tvalid;
  logic s_cur_tlast;
  logic s_cur_tuser;
  logic s_cur_tready;
  logic [127:0] s_ref_tdata;
  logic s_ref_tvalid;
  logic s_ref_tlast;
  logic s_ref_tuser;
  logic s_ref_tready;
  logic [127:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic m_out_tuser;
  logic [1:0] m_out_tid;
  logic m_out_tready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_si;
  logic ring_so;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  motion_search dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_cur_tdata(s_cur_tdata),
    .s_cur_tvalid(s_cur_tvalid),
    .s_cur_tready(s_cur_tready),
    .s_cur_tlast(s_cur_tlast),
    .s_cur_tuser(s_cur_tuser),
    .s_ref_tdata(s_ref_tdata),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tready(s_ref_tready),
    .s_ref_tlast(s_ref_tlast),
    .s_ref_tuser(s_ref_tuser),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_out_tid(m_out_tid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run state
  string test_name;
  real period_ns;
  longint cycle;
  longint progress_cycle;
  longint reset_release_cycle;
  int errors;
  bit checking;
  // set before any process may act, so that no edge at time 0 finds the variables unset
  /* verilator lint_off PROCASSINIT */
  bit running = 1'b0;
  /* verilator lint_on PROCASSINIT */
  output_model outputs;

  // stream drivers
  beat_t cur_queue [$];
  beat_t ref_queue [$];
  int cur_gap_percent;
  int ref_gap_percent;
  longint cur_hold_at;
  longint ref_hold_at;
  longint cur_taken;
  longint ref_taken;
  int ref_pictures;
  bit cur_fire;
  bit ref_fire;
  longint ref_picture_cycle;
  real ref_picture_ns;

  // receiver and checker
  int out_ready_percent;
  int prediction_ready_percent;
  bit out_hold;
  bit out_stalled;
  logic [127:0] stalled_data;
  logic [3:0] stalled_flags;
  int records_seen [PARTITIONS];
  longint last_record_cycle [PARTITIONS];
  longint record_interval_max [PARTITIONS];
  int mbs_since_reset [PARTITIONS];
  longint last_beat_cycle;
  real last_beat_ns;
  longint band_first_record [MAX_HEIGHT];
  longint band_last_record [MAX_HEIGHT];

  // settings the core uses, settings the ring holds
  int picture_number;
  int core_width;
  int core_height;
  int core_lambda;
  int held_width;
  int held_height;
  int held_lambda;
  int updates;
  real last_capture_ns;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0d ns, cycle %0d: %s", longint'($realtime), cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // processes
  task automatic run_core_clock();
    // the period comes from a plusarg
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) core_clk = ~core_clk;
    /* verilator lint_on ZERODLY */
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  endtask

  // handshakes are sampled on the rising edge and inputs change on the falling edge
  always @(posedge core_clk) begin
    if (running) begin
      cur_fire = s_cur_tvalid === 1'b1 && s_cur_tready === 1'b1;
      ref_fire = s_ref_tvalid === 1'b1 && s_ref_tready === 1'b1;
      if (checking) check_ports();
      if (checking && core_rst_n === 1'b1) check_output();
      cycle++;
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        $display("ERROR: watchdog, no transfer for %0d cycles in test %s (%0d beats expected, %0d and %0d beats to send)",
                 WATCHDOG_CYCLES, test_name, outputs.pending(), cur_queue.size(), ref_queue.size());
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      if (cycle > RUN_LIMIT_CYCLES) begin
        $display("BENCH FAIL: run limit of %0d cycles reached in test %s", RUN_LIMIT_CYCLES, test_name);
        $finish;
      end
    end
  end

  always @(negedge core_clk) begin
    beat_t head;
    if (running) begin
      if (cur_fire) begin
        void'(cur_queue.pop_front());
        cur_taken++;
        progress_cycle = cycle;
      end
      if (s_cur_tvalid !== 1'b1 || cur_fire) begin
        if (cur_queue.size() > 0 && cur_taken != cur_hold_at && int'($urandom % 100) >= cur_gap_percent) begin
          head = cur_queue[0];
          s_cur_tvalid = 1'b1;
          s_cur_tdata = head.data;
          s_cur_tuser = head.user;
          s_cur_tlast = head.last;
        end else begin
          s_cur_tvalid = 1'b0;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    beat_t head;
    if (running) begin
      if (ref_fire) begin
        if (s_ref_tuser) begin
          ref_pictures++;
          ref_picture_cycle = cycle;
          ref_picture_ns = $realtime;
        end
        void'(ref_queue.pop_front());
        ref_taken++;
        progress_cycle = cycle;
      end
      if (s_ref_tvalid !== 1'b1 || ref_fire) begin
        if (ref_queue.size() > 0 && ref_taken != ref_hold_at && int'($urandom % 100) >= ref_gap_percent) begin
          head = ref_queue[0];
          s_ref_tvalid = 1'b1;
          s_ref_tdata = head.data;
          s_ref_tuser = head.user;
          s_ref_tlast = head.last;
        end else begin
          s_ref_tvalid = 1'b0;
        end
      end
    end
  end

  // receiver backpressure, optionally aimed at prediction beats
  always @(negedge core_clk) begin
    if (running) begin
      if (out_hold) m_out_tready = 1'b0;
      else if (m_out_tvalid === 1'b1 && m_out_tuser === 1'b0)
        m_out_tready = int'($urandom % 100) < prediction_ready_percent;
      else m_out_tready = int'($urandom % 100) < out_ready_percent;
    end
  end

  task automatic check_ports();
    if (core_rst_n !== 1'b1) begin
      if (m_out_tvalid !== 1'b0) fail("m_out_tvalid is not low in core reset");
      if (s_cur_tready !== 1'b0 || s_ref_tready !== 1'b0) fail("an input port is ready in core reset");
      return;
    end
    if ($isunknown({m_out_tvalid, s_cur_tready, s_ref_tready, bist_done})) fail("a control output is unknown");
    if (bist_en && (s_cur_tready || s_ref_tready)) fail("an input port is ready while bist_en is high");
    if (bist_done === 1'b1 && $isunknown(bist_fail)) fail("bist_fail is unknown while bist_done is high");
  endtask

  task automatic check_output();
    beat_t expected;
    int partition;
    int band;
    if (out_stalled && (m_out_tvalid !== 1'b1 || m_out_tdata !== stalled_data ||
                        {m_out_tuser, m_out_tlast, m_out_tid} !== stalled_flags))
      fail("m_out_ changed while stalled");
    out_stalled = m_out_tvalid === 1'b1 && m_out_tready !== 1'b1;
    stalled_data = m_out_tdata;
    stalled_flags = {m_out_tuser, m_out_tlast, m_out_tid};
    if (m_out_tvalid !== 1'b1 || m_out_tready !== 1'b1) return;

    progress_cycle = cycle;
    if ($isunknown(m_out_tid)) begin
      fail("m_out_tid is unknown");
      return;
    end
    partition = int'(m_out_tid);
    if (outputs.expected[partition].size() == 0) begin
      fail($sformatf("unexpected beat from partition %0d: user %b last %b data %h",
                     partition, m_out_tuser, m_out_tlast, m_out_tdata));
      return;
    end
    expected = outputs.expected[partition].pop_front();
    if (m_out_tdata !== expected.data || m_out_tuser !== expected.user || m_out_tlast !== expected.last)
      fail($sformatf("partition %0d: got user %b last %b data %h, expected user %b last %b data %h",
                     partition, m_out_tuser, m_out_tlast, m_out_tdata, expected.user, expected.last, expected.data));
    if (expected.user) begin
      records_seen[partition]++;
      if (expected.data[46:40] != 7'd0 && last_record_cycle[partition] >= 0 &&
          cycle - last_record_cycle[partition] > record_interval_max[partition])
        record_interval_max[partition] = cycle - last_record_cycle[partition];
      last_record_cycle[partition] = cycle;
      band = int'(expected.data[54:48]) / ROWS_PER_BAND;
      if (band_first_record[band] < 0) band_first_record[band] = cycle;
      band_last_record[band] = cycle;
    end
    if (expected.last) mbs_since_reset[partition]++;
    last_beat_cycle = cycle;
    last_beat_ns = $realtime;
  endtask

  function automatic int beats_in_partition(int partition);
    return outputs.expected[partition].size() - int'(m_out_tvalid === 1'b1 && m_out_tid === 2'(partition));
  endfunction

  // beats of the first MB of a partition's row not yet taken, with two pictures of two MBs a row queued
  function automatic int first_mb_beats_left(int partition);
    return beats_in_partition(partition) > 3 * MB_BEATS ? beats_in_partition(partition) - 3 * MB_BEATS : 0;
  endfunction

  // core side
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic longint since_reset();
    return cycle - reset_release_cycle;
  endfunction

  task automatic start_picture(picture image);
    beat_t beats [$];
    outputs.add_picture(image, picture_number);
    picture_number = (picture_number + 1) % 256;
    stimulus::current_beats(image, beats);
    foreach (beats[i]) cur_queue.push_back(beats[i]);
    beats.delete();
    stimulus::reference_beats(image, beats);
    foreach (beats[i]) ref_queue.push_back(beats[i]);
  endtask

  task automatic wait_done();
    while (cur_queue.size() > 0 || ref_queue.size() > 0 || outputs.pending() > 0) @(negedge core_clk);
  endtask

  task automatic wait_records(int partition, int count);
    while (records_seen[partition] < count) @(negedge core_clk);
  endtask

  task automatic clear_records();
    for (int p = 0; p < PARTITIONS; p++) begin
      records_seen[p] = 0;
      last_record_cycle[p] = -1;
      record_interval_max[p] = 0;
    end
    for (int m = 0; m < MAX_HEIGHT; m++) begin
      band_first_record[m] = -1;
      band_last_record[m] = -1;
    end
  endtask

  function automatic picture new_picture(fill_t fill, int dx = 0, int dy = 0, bit alternate = 1'b0);
    return stimulus::make_picture(effective_size(core_width), effective_size(core_height), core_lambda,
                                  fill, dx, dy, alternate);
  endfunction

  // core reset: the DMA keeps offering stale beats, then restarts both streams at a picture
  task automatic core_reset(int reset_cycles, int stale_beats, picture restart);
    beat_t stale_cur [$];
    beat_t stale_ref [$];
    int cur_ready;
    int ref_ready;
    int ref_start;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    outputs.clear();
    picture_number = 0;
    for (int p = 0; p < PARTITIONS; p++) mbs_since_reset[p] = 0;
    out_stalled = 1'b0;
    cur_hold_at = -1;
    ref_hold_at = -1;
    for (int i = 0; i < cur_queue.size() && stale_cur.size() < stale_beats && !cur_queue[i].user; i++)
      stale_cur.push_back(cur_queue[i]);
    for (int i = 0; i < ref_queue.size() && stale_ref.size() < stale_beats && !ref_queue[i].user; i++)
      stale_ref.push_back(ref_queue[i]);
    while (stale_cur.size() < stale_beats) stale_cur.push_back(beat_t'({{4{$urandom}}, 2'b00}));
    while (stale_ref.size() < stale_beats) stale_ref.push_back(beat_t'({{4{$urandom}}, 2'b00}));
    cur_queue = stale_cur;
    ref_queue = stale_ref;
    core_width = held_width;
    core_height = held_height;
    core_lambda = held_lambda;
    if (restart != null) start_picture(restart);
    core_cycles(reset_cycles);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;

    // s_ref_ is ready once the settings are loaded, s_cur_ may wait for the picture to start on s_ref_
    ref_start = ref_pictures;
    cur_ready = 0;
    ref_ready = 0;
    for (int count = 1; count <= READY_LIMIT && ref_ready == 0; count++) begin
      @(posedge core_clk);
      if (count == 1 && stale_beats > 0 && (s_cur_tvalid !== 1'b1 || s_ref_tvalid !== 1'b1))
        fail("no beat on offer in the first cycle after the core reset");
      if (count == 1 && (s_cur_tready === 1'b1 || s_ref_tready === 1'b1))
        fail("a port is ready in the first cycle after the core reset");
      if (cur_ready == 0 && s_cur_tready === 1'b1) cur_ready = count;
      if (ref_ready == 0 && s_ref_tready === 1'b1) ref_ready = count;
    end
    if (ref_ready == 0) fail($sformatf("s_ref_ is not ready %0d cycles after the core reset", READY_LIMIT));
    if (restart != null && cur_ready == 0) begin
      while (ref_pictures == ref_start && since_reset() < 1000) @(posedge core_clk);
      for (int count = 1; count <= READY_LIMIT && cur_ready == 0; count++) begin
        @(posedge core_clk);
        if (s_cur_tready === 1'b1) cur_ready = int'(since_reset());
      end
      if (cur_ready == 0) fail("s_cur_ is not ready after s_ref_ took the first beat of the picture");
    end
    $display("core reset: s_ref_ ready after %0d and s_cur_ after %0d cycles", ref_ready, cur_ready);
    @(negedge core_clk);
  endtask

  // ring master: signals change on the falling edge, the design takes them on the rising edge
  task automatic ring_step(logic shift, logic data, logic capture, logic update);
    if (capture) last_capture_ns = $realtime + RING_PERIOD_NS / 2.0;
    ring_shift = shift;
    ring_si = data;
    ring_capture = capture;
    ring_update = update;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_idle(int edges);
    repeat (edges) ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_shift_bits(ring_bits_t bits_in, output ring_bits_t bits_out);
    for (int k = 0; k < RING_BITS; k++) begin
      bits_out[k] = ring_so;
      ring_step(1'b1, bits_in[k], 1'b0, 1'b0);
      progress_cycle = cycle;
    end
  endtask

  function automatic ring_bits_t held_frame_bits(logic [PARTITION_FRAME_BITS-1:0] filler = '0);
    return ring_write(config_frame(held_width, held_height, held_lambda), filler);
  endfunction

  // the core loads an update within 8 core cycles and two ring cycles
  task automatic ring_update_settings();
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    updates++;
    ring_idle(3);
  endtask

  task automatic configure(int width, int height, int lambda);
    ring_bits_t bits;
    @(negedge ring_clk);
    held_width = width;
    held_height = height;
    held_lambda = lambda;
    ring_shift_bits(held_frame_bits(), bits);
    ring_update_settings();
    core_width = width;
    core_height = height;
    core_lambda = lambda;
  endtask

  task automatic ring_read(output ring_bits_t bits, input int gap = CAPTURE_GAP_EDGES,
                           input logic [PARTITION_FRAME_BITS-1:0] filler = '0, input logic top_loaded = 1'b0);
    ring_bits_t bits_in;
    @(negedge ring_clk);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(gap);
    bits_in = held_frame_bits(filler);
    bits_in[top_offset() + 24] = top_loaded;
    ring_shift_bits(bits_in, bits);
  endtask

  task automatic check_frames(ring_bits_t bits, string when, logic bist_done_expected = 1'b0,
                              logic [3:0] top_fail_expected = '0, logic [2:0] partition_fail_expected = '0);
    string found;
    found = top_frame_errors(top_frame(bits), held_width, held_height, held_lambda, bist_done_expected,
                             top_fail_expected);
    if (found != "") fail({"top frame ", when, ":", found});
    for (int p = 0; p < PARTITIONS; p++) begin
      found = partition_frame_errors(partition_frame(bits, p), mbs_since_reset[p], COLUMNS, since_reset(),
                                     bist_done_expected, partition_fail_expected);
      if (found != "") fail($sformatf("partition %0d frame %s:%s", p, when, found));
    end
  endtask

  function automatic string loaded_bits(ring_bits_t bits);
    string text;
    text = $sformatf("%b", bits[top_offset() + 24]);
    for (int p = 0; p < PARTITIONS; p++) text = {text, $sformatf("%b", bits[partition_offset(p)])};
    return text;
  endfunction

  // asserted at any time, released on a falling edge so that the next rising edge is the first one taken
  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 7.0);
    ring_rst_n = 1'b0;
    held_width = DEFAULT_WIDTH;
    held_height = DEFAULT_HEIGHT;
    held_lambda = DEFAULT_LAMBDA;
    updates = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic check_reset_frames(ring_bits_t bits);
    if (bits !== ring_write(config_frame(DEFAULT_WIDTH, DEFAULT_HEIGHT, DEFAULT_LAMBDA), '0))
      fail("the frames read after a ring reset are not their reset values");
  endtask

  // tests
  task automatic test_workload();
    ring_bits_t bits;
    int mbs;
    real idle_start_ns;
    configure(4, 8, 4);
    clear_records();
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
    mbs = mbs_of_partition(4, 8, 0);
    $display("FIGURE mb_cycles %0d", (last_beat_cycle - ref_picture_cycle + longint'(mbs) / 2) / longint'(mbs));
    $display("FIGURE columns %0d", COLUMNS);
    // band start: the last record of band 0 to the first of band 1, less the accumulate cycles of one MB
    $display("FIGURE band_start_cycles %0d",
             band_first_record[1] - band_last_record[0] - longint'(search_cycles_per_mb(COLUMNS)));
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("throughput: partition %0d, longest record interval within a row %0d cycles", p,
               record_interval_max[p]);
      if (record_interval_max[p] > STEADY_MB_CYCLES)
        fail($sformatf("partition %0d: %0d cycles between records of one row, more than %0d", p,
                       record_interval_max[p], STEADY_MB_CYCLES));
    end
    $display("FIGURE load_start_ns %0d", longint'(ref_picture_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_beat_ns));

    // idle: clocks run, partitions wait
    core_cycles(200);
    idle_start_ns = $realtime;
    core_cycles(3000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    progress_cycle = cycle;
    ring_read(bits);
    check_frames(bits, "after the workload");
  endtask

  task automatic test_stalls();
    ring_bits_t bits;
    configure(3, 5, 2);
    out_ready_percent = 50;
    prediction_ready_percent = 50;
    cur_gap_percent = 30;
    ref_gap_percent = 30;
    start_picture(new_picture(FILL_RANDOM));
    start_picture(new_picture(FILL_EXTREMES));
    wait_done();

    // search cycles stay exact with both streams and the output stalling
    ring_read(bits);
    check_frames(bits, "after the stalled pictures");
  endtask

  task automatic test_vectors();
    int hits;
    int first;
    int targets [4][2] = '{'{-12, -8}, '{-16, -8}, '{15, 7}, '{-3, -8}};
    configure(3, 4, 2);
    prediction_ready_percent = 15;
    for (int v = 0; v < 4; v++) begin
      start_picture(new_picture(FILL_MOVED, targets[v][0], targets[v][1]));
      hits = 0;
      first = outputs.best_dx.size() - 12;
      for (int i = first; i < outputs.best_dx.size(); i++)
        hits += int'(outputs.best_dx[i] == targets[v][0] && outputs.best_dy[i] == targets[v][1]);
      $display("vectors: %0d of 12 MBs search best at (%0d, %0d)", hits, targets[v][0], targets[v][1]);
    end
    wait_done();
  endtask

  task automatic test_edges();
    configure(2, 5, 3);
    start_picture(new_picture(FILL_EXTREMES));
    wait_done();
    // width and height 0 are taken as 1, and every vector ties at the largest SAD
    configure(0, 0, 0);
    start_picture(new_picture(FILL_SATURATED));
    wait_done();
    configure(2, 1, 1);
    start_picture(new_picture(FILL_SATURATED));
    start_picture(new_picture(FILL_EXTREMES));
    wait_done();
  endtask

  task automatic test_core_reset();
    picture first;
    ring_bits_t bits;
    longint start;
    longint target;
    int offset;

    // odd number of updates, s_ref_ already in the next picture, a packet cut off on m_out_
    configure(3, 4, 3);
    clear_records();
    prediction_ready_percent = 50;
    first = new_picture(FILL_RANDOM);
    start_picture(first);
    start_picture(new_picture(FILL_RANDOM));
    while (ref_pictures < 2 || records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3] == 0 ||
           m_out_tvalid !== 1'b1 || m_out_tuser !== 1'b0)
      @(negedge core_clk);
    $display("core reset after %0d update(s), s_ref_ in picture 1, m_out_tvalid %b", updates, m_out_tvalid);
    core_reset(12, 1 + int'($urandom % 24), first);
    wait_done();
    prediction_ready_percent = 100;

    // even number of updates, in the middle of a strip of band 0
    configure(2, 5, 1);
    clear_records();
    first = new_picture(FILL_EXTREMES);
    start = ref_taken;
    offset = 3 * ROWS_PER_STRIP + 1 + int'($urandom % 32'(ROWS_PER_STRIP - 2));
    target = start + longint'(offset);
    start_picture(first);
    while (ref_taken < target) @(negedge core_clk);
    $display("core reset after %0d updates, at s_ref_ beat %0d of the picture", updates, ref_taken - start);
    core_reset(3, 1 + int'($urandom % 24), first);
    start_picture(new_picture(FILL_RANDOM));
    wait_done();

    // the ring domain kept its settings
    ring_read(bits);
    check_frames(bits, "after the core resets");
  endtask

  task automatic test_ring_reset();
    ring_bits_t pattern;
    ring_bits_t bits;

    // odd: the running picture and the next keep their settings, and a shift from the first edge is taken
    configure(3, 4, 3);
    clear_records();
    start_picture(new_picture(FILL_RANDOM));
    wait_records(0, 1);
    $display("ring reset after %0d update(s)", updates);
    ring_reset(2);
    for (int k = 0; k < RING_BITS; k++) pattern[k] = 1'($urandom);
    ring_shift_bits(pattern, bits);
    check_reset_frames(bits);
    start_picture(new_picture(FILL_RANDOM));
    ring_shift_bits('0, bits);
    if (bits !== pattern) fail("the frame shifted in from the first edge after the ring reset does not read back");
    wait_done();

    // even: a write from the first edge and its update take effect from the next picture on
    configure(2, 4, 6);
    configure(3, 5, 2);
    start_picture(new_picture(FILL_EXTREMES));
    wait_records(2, 1);
    $display("ring reset after %0d updates", updates);
    ring_reset(3);
    held_width = 2;
    held_height = 5;
    held_lambda = 7;
    ring_shift_bits(held_frame_bits(), bits);
    check_reset_frames(bits);
    ring_update_settings();
    wait_done();
    core_width = held_width;
    core_height = held_height;
    core_lambda = held_lambda;
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
    ring_read(bits);
    check_frames(bits, "after the ring resets");
  endtask

  task automatic test_counters();
    ring_bits_t bits;
    ring_bits_t previous;
    ring_bits_t expected;
    real first_capture_ns;
    longint cycles;
    longint grown;
    longint held;
    int partition;
    logic [PARTITION_FRAME_BITS-1:0] filler;
    string found;
    int reset_delays [3] = '{0, 10, 16};

    configure(2, 4, 4);
    ring_read(bits);
    check_frames(bits, "at rest");

    start_picture(new_picture(FILL_RANDOM));
    wait_done();
    core_cycles(100);
    ring_read(previous);
    first_capture_ns = last_capture_ns;
    check_frames(previous, "after a picture");

    // an idle window, read back so that a known frame with every loaded bit set stays in the ring
    ring_idle(200);
    for (int k = 0; k < PARTITION_FRAME_BITS; k++) filler[k] = 1'($urandom);
    filler[0] = 1'b1;
    ring_read(bits, CAPTURE_GAP_EDGES, filler, 1'b1);
    check_frames(bits, "after an idle window");
    cycles = longint'((last_capture_ns - first_capture_ns) / period_ns);
    for (int p = 0; p < PARTITIONS; p++) begin
      found = idle_window_errors(partition_frame(previous, p), partition_frame(bits, p), cycles, 6);
      if (found != "") fail($sformatf("partition %0d, idle window of %0d cycles:%s", p, cycles, found));
    end
    previous = bits;

    // idle until every idle counter has carried into its upper half
    cycles = 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (longint'(IDLE_CARRY) - longint'(partition_frame(bits, p).idle) > cycles)
        cycles = longint'(IDLE_CARRY) - longint'(partition_frame(bits, p).idle);
    first_capture_ns = last_capture_ns;
    for (longint waited = 0; waited < cycles + 200; waited += 1000) begin
      core_cycles(1000);
      progress_cycle = cycle;
    end
    ring_read(bits, CAPTURE_GAP_EDGES, filler, 1'b1);
    cycles = longint'((last_capture_ns - first_capture_ns) / period_ns);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (partition_frame(bits, p).idle < IDLE_CARRY)
        fail($sformatf("partition %0d: idle reads %0d after an idle window that should have taken it past %0d",
                       p, partition_frame(bits, p).idle, IDLE_CARRY));
      found = idle_window_errors(partition_frame(previous, p), partition_frame(bits, p), cycles, 6);
      if (found != "") fail($sformatf("partition %0d, idle window of %0d cycles across the carry:%s", p, cycles, found));
    end
    previous = bits;

    // a shift on the edge after the capture cancels it, and the known frame comes back with loaded clear
    expected = held_frame_bits(filler);
    for (int p = 0; p < PARTITIONS; p++) expected[partition_offset(p)] = 1'b0;
    ring_read(bits, 0);
    if (loaded_bits(bits) != "00000")
      fail({"a capture cut short by a shift was marked loaded (top, P0 to P3): ", loaded_bits(bits)});
    if (bits !== expected) fail("a capture cut short by a shift changed the frame");

    // output held off: a capture during the search, and the wait is counted
    out_hold = 1'b1;
    start_picture(new_picture(FILL_RANDOM));
    while (m_out_tvalid !== 1'b1) @(negedge core_clk);
    partition = int'(m_out_tid);
    held = cycle;
    ring_read(bits);
    for (int p = 0; p < PARTITIONS; p++) begin
      found = busy_frame_errors(partition_frame(previous, p), partition_frame(bits, p), COLUMNS);
      if (found != "") fail($sformatf("partition %0d frame while the output is held:%s", p, found));
    end
    held = cycle - held;
    progress_cycle = cycle;
    out_hold = 1'b0;
    wait_done();
    ring_read(bits);
    check_frames(bits, "after backpressure");
    grown = longint'(partition_frame(bits, partition).output_wait) - longint'(partition_frame(previous, partition).output_wait);
    $display("counters: output_wait of partition %0d grew by %0d in a hold of %0d cycles", partition, grown, held);
    if (grown + longint'(HOLD_SLACK) < held)
      fail($sformatf("output_wait of partition %0d grew by %0d in a hold of %0d cycles", partition, grown, held));

    // with two beats of a partition left outside the output register, its words fill its buffer in the top and
    // it has no word to send, so its output_wait must stand still while m_out_ is held
    configure(1, 4, 4);
    for (int target = 0; target < PARTITIONS; target++) begin
      start_picture(new_picture(FILL_RANDOM));
      while (beats_in_partition(target) > BUFFER_BEATS) @(negedge core_clk);
      out_hold = 1'b1;
      ring_read(previous);
      ring_read(bits);
      out_hold = 1'b0;
      progress_cycle = cycle;
      if (partition_frame(bits, target).output_wait != partition_frame(previous, target).output_wait)
        fail($sformatf("output_wait of partition %0d grew from %0d to %0d with no word to send", target,
                       partition_frame(previous, target).output_wait, partition_frame(bits, target).output_wait));
      wait_done();
    end

    // a core reset while the capture is pending cancels it, before the request reaches the core and while the
    // acknowledge is on its way back, and the counters restart
    for (int phase = 0; phase < 3; phase++) begin
      @(negedge ring_clk);
      ring_capture = 1'b1;
      @(posedge ring_clk);
      core_cycles(reset_delays[phase]);
      fork
        core_reset(21, 0, null);
        begin
          @(negedge ring_clk);
          ring_capture = 1'b0;
          ring_idle(40);
        end
      join
      ring_shift_bits(held_frame_bits(), bits);
      if (loaded_bits(bits) != "00000")
        fail({"a capture across a core reset was marked loaded (top, P0 to P3): ", loaded_bits(bits)});
    end
    wait_done();
    ring_read(bits);
    check_frames(bits, "after a core reset");
    // no row has been assigned since the reset, so every counter but idle still reads zero
    for (int p = 0; p < PARTITIONS; p++) begin
      if (partition_frame(bits, p).mbs_done != 0 || partition_frame(bits, p).search_cycles != 0 ||
          partition_frame(bits, p).strip_wait != 0 || partition_frame(bits, p).block_wait != 0 ||
          partition_frame(bits, p).output_wait != 0)
        fail($sformatf("partition %0d: a counter other than idle moved after the core reset", p));
      if (partition_frame(bits, p).idle == 0 || partition_frame(bits, p).idle > since_reset())
        fail($sformatf("partition %0d: idle reads %0d, %0d cycles after the core reset", p,
                       partition_frame(bits, p).idle, since_reset()));
    end
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
    ring_read(bits);
    check_frames(bits, "after a picture that followed the core reset");
  endtask

  task automatic test_lambda();
    // every vector ties, so the first in scan order wins
    configure(2, 4, 0);
    start_picture(new_picture(FILL_FLAT));
    start_picture(new_picture(FILL_RANDOM));
    while (ref_pictures < 2) @(negedge core_clk);
    // an update during a picture applies from the next picture on
    configure(2, 4, 15);
    start_picture(new_picture(FILL_MOVED, 15, 7, 1'b1));
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
  endtask

  task automatic run_bist();
    longint started;
    longint took;
    bist_start = 1'b1;
    started = cycle;
    while (bist_done !== 1'b1 && cycle - started < longint'(BIST_CYCLES) + 200) begin
      @(negedge core_clk);
      progress_cycle = cycle;
    end
    took = cycle - started;
    $display("bist: done after %0d cycles, fail %b", took, bist_fail);
    if (bist_done !== 1'b1) fail("bist_done did not rise");
    if (took < longint'(BIST_CYCLES) - longint'(BIST_TOLERANCE) || took > longint'(BIST_CYCLES) + longint'(BIST_TOLERANCE))
      fail($sformatf("bist_done rose %0d cycles after bist_start", took));
  endtask

  task automatic test_bist();
    ring_bits_t bits;
    configure(2, 4, 2);
    core_cycles(20);
    bist_en = 1'b1;
    core_cycles(8);
    // offered during the run, taken only after bist_en falls
    start_picture(new_picture(FILL_RANDOM));
    run_bist();
    if (bist_fail !== 1'b0) fail("bist_fail is high");
    if (cur_taken != 0 || ref_taken != 0) fail("a beat was taken during the BIST run");
    bist_start = 1'b0;
    ring_read(bits);
    check_frames(bits, "after the BIST run", 1'b1, 1'b0);
    bist_en = 1'b0;
    progress_cycle = cycle;
    wait_done();
    if (bist_done !== 1'b1) fail("bist_done fell without a start or a core reset");
    ring_read(bits);
    check_frames(bits, "after a picture that followed the BIST run", 1'b1, 1'b0);
  endtask

  // the bench's 256x32 model plants a coupling fault in every such macro: both block stagings in the top
  // and the current-difference store of each partition, the last macro of every controller's order
  task automatic test_bist_fault();
    ring_bits_t bits;
    sram_fault = 1'b1;
    core_cycles(20);
    bist_en = 1'b1;
    core_cycles(8);
    run_bist();
    if (bist_fail !== 1'b1) fail("bist_fail is low with a fault in six macros");
    bist_start = 1'b0;
    ring_read(bits);
    check_frames(bits, "after the BIST run with faulty macros", 1'b1, 4'b1100, 3'b100);
    bist_en = 1'b0;
    sram_fault = 1'b0;
    core_cycles(8);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) fail("the BIST results changed after bist_en fell");
  endtask

  // test mode takes the core reset straight from the pin at every level, so the four partitions leave
  // reset on the same edge. scan_en stays low, which is capture, and capture is not specified: with every
  // clock gate open each counter is clocked in every cycle. The run therefore checks only that the four
  // identical partitions give identical frames, and not what the counters count
  task automatic test_test_mode_reset();
    ring_bits_t bits;
    string found;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    test_mode = 1'b1;
    core_cycles(8);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_cycles(100);
    ring_read(bits);
    $display("test mode: idle %h, %h, %h and %h in P0 to P3", partition_frame(bits, 0).idle,
             partition_frame(bits, 1).idle, partition_frame(bits, 2).idle, partition_frame(bits, 3).idle);
    found = top_frame_errors(top_frame(bits), held_width, held_height, held_lambda, 1'b0, '0);
    if (found != "") fail({"top frame in test mode:", found});
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!partition_frame(bits, p).loaded) fail($sformatf("partition %0d frame in test mode: loaded clear", p));
      if (partition_frame(bits, p) != partition_frame(bits, 1))
        fail($sformatf("partition %0d frame in test mode differs from partition 1: idle %h against %h", p,
                       partition_frame(bits, p).idle, partition_frame(bits, 1).idle));
    end

    // back to function through a reset, since test_mode changes only in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_cycles(100);
    ring_read(bits);
    check_frames(bits, "after test mode");
  endtask

  task automatic test_late_partition();
    picture first;
    configure(3, 5, 3);
    clear_records();
    first = new_picture(FILL_RANDOM);
    // hold s_cur_ before the last block of partition 1 in band 0
    cur_hold_at = cur_taken + longint'(stimulus::block_start(first, 2, 1));
    start_picture(first);
    start_picture(new_picture(FILL_RANDOM));
    // partition 0 finishes its row of band 0 and takes strips of band 1 meanwhile
    while (mbs_since_reset[0] < 3) @(negedge core_clk);
    core_cycles(3000);
    $display("late block released with %0d s_ref_ beats taken", ref_taken);
    cur_hold_at = -1;
    wait_done();
    test_held();
  endtask

  task automatic test_held();
    ring_bits_t earlier;
    ring_bits_t bits;
    real start_ns;
    longint window;
    longint grown;
    longint held;

    // m_out_ held once a partition has only the last prediction words of the first MB of its row left, in
    // its buffer in the top, and through its next search end, so that the record of its second MB meets
    // no credit and leaves later from the prediction unit's own copy
    configure(2, 4, 5);
    for (int target = 0; target < PARTITIONS; target++) begin
      start_picture(new_picture(FILL_RANDOM));
      start_picture(new_picture(FILL_RANDOM));
      // the hold is set between the edges, so that no further beat is taken
      do begin
        @(posedge core_clk);
        #(period_ns / 4.0);
      end while (first_mb_beats_left(target) > BUFFER_BEATS || first_mb_beats_left(target) == 0);
      out_hold = 1'b1;
      held = cycle;
      start_ns = $realtime;

      // while the second MB is searched the partition has no word to send, so output_wait stands still.
      // Both captures fall in the hold, and the second read shifts out after it
      fork
        begin
          ring_read(earlier);
          ring_read(bits);
        end
        begin
          while (cycle - held < longint'(search_cycles_per_mb(COLUMNS)) + 1000 ||
                 last_capture_ns - start_ns < real'(RING_BITS) * RING_PERIOD_NS)
            core_cycles(100);
          progress_cycle = cycle;
          out_hold = 1'b0;
        end
      join
      if (partition_frame(bits, target).output_wait != partition_frame(earlier, target).output_wait)
        fail($sformatf("output_wait of partition %0d grew from %0d to %0d while its buffer held its last words",
                       target, partition_frame(earlier, target).output_wait,
                       partition_frame(bits, target).output_wait));
      wait_done();
    end
    ring_read(bits);
    check_frames(bits, "after records that waited for a credit");

    // rows assigned, no current block and no strips: only block_wait grows
    start_picture(new_picture(FILL_RANDOM));
    cur_hold_at = cur_taken;
    ref_hold_at = ref_taken + longint'(ROWS_PER_STRIP + ROWS_PER_STRIP / 2);
    while (ref_taken < ref_hold_at) @(negedge core_clk);
    core_cycles(200);
    ring_read(earlier);
    start_ns = last_capture_ns;
    core_cycles(2000);
    progress_cycle = cycle;
    ring_read(bits);
    window = longint'((last_capture_ns - start_ns) / period_ns);
    for (int p = 0; p < PARTITIONS; p++) begin
      grown = longint'(partition_frame(bits, p).block_wait) - longint'(partition_frame(earlier, p).block_wait);
      if (partition_frame(bits, p).strip_wait != partition_frame(earlier, p).strip_wait)
        fail($sformatf("partition %0d: strip_wait grew from %0d to %0d with no current block present", p,
                       partition_frame(earlier, p).strip_wait, partition_frame(bits, p).strip_wait));
      if (grown + 6 < window)
        fail($sformatf("partition %0d: block_wait grew by %0d in %0d cycles with no current block present", p,
                       grown, window));
    end
    cur_hold_at = -1;
    ref_hold_at = -1;
    wait_done();
    ring_read(bits);
    check_frames(bits, "after the block and strip wait");
  endtask

  // clocks start after the time-0 settings below
  initial #(START_NS) run_core_clock();
  initial #(START_NS) run_ring_clock();

  // run
  initial begin
    int seed;

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    s_cur_tdata = '0;
    s_cur_tvalid = 1'b0;
    s_cur_tlast = 1'b0;
    s_cur_tuser = 1'b0;
    s_ref_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    s_ref_tuser = 1'b0;
    m_out_tready = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;

    cycle = 0;
    progress_cycle = 0;
    reset_release_cycle = 0;
    errors = 0;
    checking = 1'b0;
    cur_gap_percent = 0;
    ref_gap_percent = 0;
    cur_hold_at = -1;
    ref_hold_at = -1;
    cur_taken = 0;
    ref_taken = 0;
    ref_pictures = 0;
    cur_fire = 1'b0;
    ref_fire = 1'b0;
    ref_picture_cycle = 0;
    ref_picture_ns = 0.0;
    out_ready_percent = 100;
    prediction_ready_percent = 100;
    out_hold = 1'b0;
    out_stalled = 1'b0;
    stalled_data = '0;
    stalled_flags = '0;
    last_beat_cycle = 0;
    last_beat_ns = 0.0;
    picture_number = 0;
    held_width = DEFAULT_WIDTH;
    held_height = DEFAULT_HEIGHT;
    held_lambda = DEFAULT_LAMBDA;
    core_width = held_width;
    core_height = held_height;
    core_lambda = held_lambda;
    updates = 0;
    last_capture_ns = 0.0;
    for (int p = 0; p < PARTITIONS; p++) mbs_since_reset[p] = 0;
    clear_records();
    outputs = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    running = 1'b1;

    // power-on: both resets start released and fall before the first clock edge, so that no
    // clock edge meets the random start state
    #(START_NS / 2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // a reset synchronizer that starts low gives its flops no falling edge, and a flop behind a
    // closed clock gate then keeps its start value in simulation, so both resets fall once more
    // after every synchronizer has released
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets, each released on its own clock
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    core_cycles(4);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_cycles(READY_LIMIT);
    progress_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "vectors": test_vectors();
      "edges": test_edges();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "counters": test_counters();
      "lambda": test_lambda();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "test_mode_reset": test_test_mode_reset();
      "late_partition": test_late_partition();
      default: fail({"unknown test ", test_name});
    endcase

    if (outputs.pending() != 0) fail($sformatf("%0d beats never came", outputs.pending()));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end else begin
      $display("test %s passed at %0d ns, %0d cycles", test_name, longint'($realtime), cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
