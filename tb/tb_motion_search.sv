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
  // stages of the top's core reset synchronizer, which test mode bypasses
  localparam int TOP_RESET_STAGES = 2;
  localparam int HOLD_SLACK = 64;
  // a partition's output buffer in the top holds 4 words, two beats
  localparam int BUFFER_BEATS = 2;
  // a record and 16 prediction beats
  localparam int MB_BEATS = 17;
  // steady-state MB time at 32 columns, search and setup scaling with 32 / COLUMNS
  localparam longint STEADY_MB_CYCLES = 64'd4160 * 64'd32 / 64'(COLUMNS);
  // mean MB time over whole bands at W of 2 or more, and the band-start interval that W = 1 adds to an MB
  localparam longint BAND_MEAN_CYCLES = 64'd4608 * 64'd32 / 64'(COLUMNS);
  localparam longint BAND_START_CYCLES = 820;
  // core resets of the zero-bias run, in cycles ahead of the record beat of the MB whose decision they meet
  localparam longint RESET_WINDOW_FIRST = 1;
  localparam longint RESET_WINDOW_LAST = 10;
  localparam longint HOLD_AFTER = 400;
  // a beat more than the top's buffer takes, so that the prediction unit's queue is still full
  localparam int HELD_BEATS = 3;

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
  logic bist_en_sampled;  // bist_en at the last rising core edge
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
  longint record_since_reset [PARTITIONS][$];
  int zero_bias_records;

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
      bist_en_sampled = bist_en;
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
    if (bist_en_sampled === 1'b1 && (s_cur_tready || s_ref_tready))
      fail("an input port is ready after an edge that sampled bist_en high");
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
      record_since_reset[partition].push_back(since_reset());
      zero_bias_records += int'(expected.data[33]);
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
      record_since_reset[p].delete();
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

  // the frame alone, which the core takes at the next update
  task automatic write_settings(int width, int height, int lambda);
    ring_bits_t bits;
    @(negedge ring_clk);
    held_width = width;
    held_height = height;
    held_lambda = lambda;
    ring_shift_bits(held_frame_bits(), bits);
  endtask

  task automatic configure(int width, int height, int lambda);
    write_settings(width, height, lambda);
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
    $display("FIGURE zero_bias_mbs %0d", zero_bias_records);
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
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    test_band_starts();
  endtask

  // three pictures of W MBs and 8 rows back to back, measured from the last record of the second band to that
  // of the sixth, because the first band after idle waits for the blocks of its later partitions
  task automatic sustained_bands(int width, longint limit, output longint worst);
    longint mean;
    configure(width, 8, 4);
    clear_records();
    repeat (3) start_picture(new_picture(FILL_RANDOM));
    wait_done();
    worst = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (record_since_reset[p].size() != 6 * width) begin
        fail($sformatf("partition %0d sent %0d records of %0d", p, record_since_reset[p].size(), 6 * width));
        return;
      end
      mean = (record_since_reset[p][6 * width - 1] - record_since_reset[p][2 * width - 1] + longint'(2 * width)) /
             longint'(4 * width);
      $display("band starts: W %0d, partition %0d, %0d cycles an MB over four whole bands", width, p, mean);
      if (mean > worst) worst = mean;
    end
    if (worst > limit)
      fail($sformatf("W %0d: %0d cycles an MB over whole bands, more than %0d", width, worst, limit));
  endtask

  task automatic test_band_starts();
    ring_bits_t bits;
    longint worst;
    sustained_bands(2, BAND_MEAN_CYCLES, worst);
    $display("FIGURE sustained_mb_cycles_w2 %0d", worst);
    sustained_bands(1, STEADY_MB_CYCLES + BAND_START_CYCLES, worst);
    $display("FIGURE sustained_mb_cycles_w1 %0d", worst);
    ring_read(bits);
    check_frames(bits, "after the sustained bands");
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

  // releases the core reset lead core cycles ahead of a ring event and counts the cycles to s_ref_tready
  task automatic release_around(real event_ns, int lead, output int ready);
    #(event_ns - real'(lead) * period_ns - $realtime);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready = 0;
    for (int count = 1; count <= READY_LIMIT && ready == 0; count++) begin
      @(posedge core_clk);
      if (s_ref_tready === 1'b1) ready = count;
    end
    if (ready == 0)
      fail($sformatf("s_ref_tready did not rise within %0d cycles of the core reset, with a ring event %0d cycles after it",
                     READY_LIMIT, lead));
    else if (ready > CONFIG_LOAD_CYCLES)
      fail($sformatf("s_ref_tready rose %0d cycles after the core reset, with a ring event %0d cycles after it", ready, lead));
  endtask

  // ring updates, then ring resets, from two core cycles before to fifteen after the release of a core
  // reset, so that they meet the first load of the configuration. The top frame alternates bit by bit,
  // so one shift ahead of each update changes every configuration bit. Last, an update that meets the
  // first load must not be lost
  task automatic test_first_load();
    logic next_bit;
    real event_ns;
    int ready;
    int latest_update;
    int latest_reset;

    next_bit = 1'b0;
    @(negedge ring_clk);
    repeat (TOP_FRAME_BITS) begin
      ring_step(1'b1, next_bit, 1'b0, 1'b0);
      next_bit = ~next_bit;
    end
    latest_update = 0;
    for (int lead = -2; lead <= 15; lead++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_step(1'b1, next_bit, 1'b0, 1'b0);
      next_bit = ~next_bit;
      event_ns = $realtime + 2.5 * RING_PERIOD_NS;
      fork
        begin
          ring_idle(2);
          ring_update_settings();
        end
        release_around(event_ns, lead, ready);
      join
      if (ready > latest_update) latest_update = ready;
    end

    latest_reset = 0;
    for (int lead = -2; lead <= 15; lead++) begin
      @(negedge ring_clk);
      ring_step(1'b1, 1'b0, 1'b0, 1'b0);
      ring_update_settings();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      event_ns = $realtime + 2.5 * RING_PERIOD_NS + RING_PERIOD_NS / 7.0;
      fork
        begin
          #(event_ns - $realtime);
          ring_rst_n = 1'b0;
          repeat (3) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        release_around(event_ns, lead, ready);
      join
      if (ready > latest_reset) latest_reset = ready;
      updates = 0;
    end
    $display("first load: s_ref_tready at most %0d cycles after the core reset with an update around it, %0d with a ring reset",
             latest_update, latest_reset);

    write_settings(2, 1, 5);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    picture_number = 0;
    for (int p = 0; p < PARTITIONS; p++) mbs_since_reset[p] = 0;
    @(negedge ring_clk);
    event_ns = $realtime + 2.5 * RING_PERIOD_NS;
    fork
      begin
        ring_idle(2);
        ring_update_settings();
      end
      release_around(event_ns, 4, ready);
    join
    core_width = held_width;
    core_height = held_height;
    core_lambda = held_lambda;
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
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

  // bist_done of an earlier run stays high until the start is taken, so the run ends when it rises again
  task automatic run_bist();
    longint started;
    longint took;
    bit done_low;
    bist_start = 1'b1;
    started = cycle;
    done_low = bist_done !== 1'b1;
    while (!(done_low && bist_done === 1'b1) && cycle - started < longint'(BIST_CYCLES) + 200) begin
      @(negedge core_clk);
      progress_cycle = cycle;
      if (bist_done !== 1'b1) done_low = 1'b1;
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

  // bist_en rises from a register of the core clock in the cycle in which the DMA offers the first beat of the
  // picture with s_ref_tready high. Neither tready may change within that cycle, so the beat is transferred at
  // the edge that first samples bist_en high, and both are low from that edge on. Returns with bist_en high,
  // just after that edge, and the number of s_cur_ beats transferred with the first one
  task automatic raise_on_first_beat(picture image, output int cur_with);
    int pictures;
    logic cur_ready;
    int cur_before;
    @(negedge core_clk);
    while (s_ref_tready !== 1'b1) @(negedge core_clk);
    start_picture(image);
    #(period_ns / 8.0);
    if (s_ref_tvalid !== 1'b1) begin
      @(negedge core_clk);
      #(period_ns / 8.0);
    end
    if (s_ref_tready !== 1'b1 || s_ref_tvalid !== 1'b1 || s_ref_tuser !== 1'b1)
      fail("the first beat of the picture is not on offer with s_ref_tready high");
    pictures = ref_pictures;
    cur_ready = s_cur_tready;
    cur_before = cur_taken;
    bist_en = 1'b1;
    #(period_ns / 8.0);
    if (s_ref_tready !== 1'b1 || s_cur_tready !== cur_ready)
      fail($sformatf("tready changed within the cycle in which bist_en rose (s_ref_ %b, s_cur_ %b from %b)",
                     s_ref_tready, s_cur_tready, cur_ready));
    @(negedge core_clk);
    #(period_ns / 8.0);
    if (ref_pictures != pictures + 1)
      fail("the first beat, on offer with s_ref_tready high as bist_en rose, was not transferred on the next edge");
    if (s_ref_tready !== 1'b0 || s_cur_tready !== 1'b0)
      fail("an input port is ready after the edge that first sampled bist_en high");
    cur_with = int'(cur_taken - cur_before);
  endtask

  // a picture at lambda 0 whose MB (0, 0) copies the reference difference at (-16, -8), so that its best
  // candidate holds the pixels of the first reference beat and the records show that beat lost or changed
  function automatic picture first_beat_picture();
    return stimulus::make_picture(effective_size(2), effective_size(4), 0, FILL_MOVED, -16, -8);
  endfunction

  // the first beat taken as bist_en rises; neither tready changes within the cycle in which bist_en falls, and
  // the picture must then be searched as sent. The first case lowers bist_en without a run, the second runs
  // BIST in between on the first-beat picture
  task automatic test_bist_beat();
    int high_cycles [2] = '{8, 8};
    bit whole_run [2] = '{1'b0, 1'b1};
    int cur_with;
    foreach (high_cycles[i]) begin
      if (whole_run[i]) begin
        configure(2, 4, 0);
        raise_on_first_beat(first_beat_picture(), cur_with);
      end else begin
        raise_on_first_beat(new_picture(FILL_RANDOM), cur_with);
      end
      core_cycles(high_cycles[i]);
      if (whole_run[i]) begin
        run_bist();
        if (bist_fail !== 1'b0) fail("bist_fail is high");
        bist_start = 1'b0;
        core_cycles(2);
      end
      #(period_ns / 8.0);
      bist_en = 1'b0;
      #(period_ns / 8.0);
      if (s_ref_tready !== 1'b0 || s_cur_tready !== 1'b0)
        fail("tready changed within the cycle in which bist_en fell");
      $display("bist beat: bist_en high %0d cycles%s, the first beat of the picture transferred on the edge that first sampled it, %0d s_cur_ beats with it",
               high_cycles[i], whole_run[i] ? " and a whole run" : "", cur_with);
      wait_done();
    end
  endtask

  // a run stopped by bist_en falling while the partitions test their macros, then bist_en raised again, and one
  // stopped while only the top's controller runs, then a picture and a whole run. The wrappers' assertion on the
  // A_BIST_EN rule is the check. The first run starts with the first beat of the first-beat picture waiting in
  // the ingress and stops while the top's controller tests the strip buffer, so that the beat's write follows
  // the select's fall; the picture must then be searched as sent
  task automatic test_bist_stop();
    int stops [2] = '{500, 7800};
    bit with_beat [2] = '{1'b1, 1'b0};
    int cur_with;
    foreach (stops[i]) begin
      if (with_beat[i]) begin
        configure(2, 4, 0);
        raise_on_first_beat(first_beat_picture(), cur_with);
        core_cycles(7);
      end else begin
        bist_en = 1'b1;
        core_cycles(8);
      end
      bist_start = 1'b1;
      core_cycles(stops[i]);
      bist_en = 1'b0;
      bist_start = 1'b0;
      core_cycles(20);
      progress_cycle = cycle;
      $display("bist stop: bist_en lowered %0d cycles into the run%s", stops[i],
               with_beat[i] ? ", the first beat of a picture waiting" : "");
      if (bist_done !== 1'b0) fail("bist_done is high after a stopped run");
      if (with_beat[i]) wait_done();
    end
    start_picture(new_picture(FILL_RANDOM));
    wait_done();
    bist_en = 1'b1;
    core_cycles(8);
    run_bist();
    if (bist_fail !== 1'b0) fail("bist_fail is high in the run after the stopped ones");
    bist_start = 1'b0;
    bist_en = 1'b0;
    core_cycles(8);
  endtask

  // a run with a second rising edge of bist_start sampled on the given edge after the first
  task automatic bist_second_edge(longint second, output longint done_edge);
    longint raised;
    longint held;
    bist_start = 1'b1;
    raised = cycle;
    core_cycles(4);
    bist_start = 1'b0;
    while (cycle < raised + second) begin
      @(negedge core_clk);
      progress_cycle = cycle;
    end
    bist_start = 1'b1;
    while (bist_done !== 1'b1 && cycle - raised < longint'(BIST_CYCLES) + 200) begin
      @(negedge core_clk);
      progress_cycle = cycle;
    end
    done_edge = cycle - raised - 1;
    $display("bist restart: second edge sampled on edge %0d, bist_done on edge %0d", second, done_edge);
    if (bist_done !== 1'b1) fail($sformatf("bist_done did not rise, second edge of bist_start on edge %0d", second));
    else if (done_edge < longint'(BIST_CYCLES) - longint'(BIST_TOLERANCE) ||
             done_edge > longint'(BIST_CYCLES) + longint'(BIST_TOLERANCE))
      fail($sformatf("bist_done rose on edge %0d, second edge of bist_start on edge %0d", done_edge, second));
    held = cycle;
    while (bist_done === 1'b1 && cycle - held < 40) @(negedge core_clk);
    if (bist_done !== 1'b1) fail($sformatf("bist_done fell after the second edge of bist_start on edge %0d", second));
    if (bist_fail !== 1'b0) fail("bist_fail is high");
    bist_start = 1'b0;
    core_cycles(4);
  endtask

  // a second edge once the partitions' controllers have finished, and one on the edge on which bist_done rises,
  // must both be ignored by every controller
  task automatic test_bist_restart();
    ring_bits_t bits;
    longint done_edge;
    longint last_edge;
    bist_en = 1'b1;
    core_cycles(8);
    bist_second_edge(7699, done_edge);
    bist_second_edge(done_edge, last_edge);
    core_cycles(4);
    ring_read(bits);
    check_frames(bits, "after the runs with a second edge of bist_start", 1'b1, 1'b0);
    bist_en = 1'b0;
  endtask

  // a core reset with test_mode as given, changed only while the reset is asserted, and the cycles from
  // its release to s_ref_tready
  task automatic reset_until_ready(logic mode, output int ready);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    test_mode = mode;
    core_cycles(8);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready = 0;
    for (int count = 1; count <= READY_LIMIT && ready == 0; count++) begin
      @(posedge core_clk);
      if (s_ref_tready === 1'b1) ready = count;
    end
    @(negedge core_clk);
    if (ready == 0) fail($sformatf("s_ref_ is not ready %0d cycles after the core reset, test_mode %b", READY_LIMIT, mode));
  endtask

  // test mode takes the core reset straight from the pin, past the top's synchronizer and each partition's
  // local stage. So s_ref_tready rises exactly the top's stages earlier than in function, and the four
  // partitions leave reset on the same edge. scan_en stays low, which is capture, and capture is not
  // specified: with every clock gate open each counter is clocked in every cycle, so the frames are only
  // compared with each other
  task automatic test_test_mode_reset();
    ring_bits_t bits;
    string found;
    int ready_function;
    int ready_test;

    reset_until_ready(1'b0, ready_function);
    reset_until_ready(1'b1, ready_test);
    $display("test mode: s_ref_tready %0d cycles after the core reset, %0d in function", ready_test, ready_function);
    if (ready_function - ready_test != TOP_RESET_STAGES)
      fail($sformatf("s_ref_tready rose %0d cycles after the core reset in test mode and %0d in function", ready_test,
                     ready_function));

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

    // back to function
    reset_until_ready(1'b0, ready_function);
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
    picture image;
    ring_bits_t earlier;
    ring_bits_t bits;
    real start_ns;
    longint window;
    longint grown;
    longint block_end;
    longint released;

    // m_out_ held once a partition has only the last prediction words of the first MB of its row left, in
    // its buffer in the top, and through its next search end, so that the record of its second MB meets
    // no credit and leaves later from the prediction unit's own copy
    configure(2, 4, 5);
    for (int target = 0; target < PARTITIONS; target++) begin
      image = new_picture(FILL_RANDOM);
      cur_hold_at = cur_taken + longint'(stimulus::block_start(image, 1, target));
      block_end = cur_hold_at + longint'(BEATS_PER_BLOCK);
      start_picture(image);
      start_picture(new_picture(FILL_RANDOM));
      // the hold is set between the edges, so that no further beat is taken
      do begin
        @(posedge core_clk);
        #(period_ns / 4.0);
      end while (first_mb_beats_left(target) > BUFFER_BEATS || first_mb_beats_left(target) == 0);
      out_hold = 1'b1;

      // until the record of its second MB the partition has no word to send, so output_wait stands still.
      // Two ring reads take longer than a search at 32 columns, so s_cur_ keeps back the block of that MB
      // until the first read is done, and the second capture falls a quarter of a search after the block
      ring_read(earlier);
      cur_hold_at = -1;
      while (cur_taken < block_end) @(negedge core_clk);
      released = cycle;
      core_cycles(search_cycles_per_mb(COLUMNS) / 4);
      fork
        ring_read(bits);
        begin
          while (cycle - released < longint'(search_cycles_per_mb(COLUMNS)) + 1000) core_cycles(100);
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

  task automatic check_cases(picture image, bias_case_t cases[$]);
    string found;
    found = stimulus::case_errors(image, cases);
    if (found != "") fail({"a zero-bias picture misses its case:", found});
  endtask

  // lambda 0 leaves every vector as it is, here on MBs whose C0 - B is below 16, which any lambda of 1 or
  // more would move to (0, 0). Noise is drawn again until two first MBs of a row are such
  task automatic bias_noise();
    picture image;
    decision_t found;
    decision_t moved;
    bias_case_t cases [$];
    int noise_rows [3] = '{0, 1, 3};
    int hits;
    int tries;
    string found_text;
    configure(2, 4, 0);
    tries = 0;
    do begin
      image = stimulus::blank_picture(2, 4, 0);
      stimulus::add_noise(image, 5);
      stimulus::add_stripes(image, 2);
      hits = 0;
      found_text = "";
      foreach (noise_rows[i]) begin
        found = search_model::decide(image, 0, noise_rows[i], 0, 0);
        image.lambda = 1;
        moved = search_model::decide(image, 0, noise_rows[i], 0, 0);
        image.lambda = 0;
        if ((found.best_dx != 0 || found.best_dy != 0) && found.zero_cost > found.best_cost &&
            found.zero_cost - found.best_cost < 16 && moved.dx == 0 && moved.dy == 0) begin
          hits++;
          found_text = {found_text, $sformatf(" MB (0, %0d) keeps (%0d, %0d) with B %0d and C0 %0d;", noise_rows[i],
                                              found.best_dx, found.best_dy, found.best_cost, found.zero_cost)};
        end
      end
      tries++;
    end while (hits < 2 && tries < 10);
    $display("zero bias: noise at lambda 0, picture %0d, each of these taking (0, 0) at lambda 1:%s", tries, found_text);
    if (hits < 2) fail($sformatf("no noise picture in %0d gave two MBs that lambda 1 would move", tries));

    // in the striped row every vector with dy = 0 has SAD 0, so (-16, 0) wins ahead of (0, 0)
    stimulus::add_case(cases, 0, 2, -16, 0, 0, 0, 1'b0, "C0 = B at lambda 0");
    stimulus::add_case(cases, 1, 2, -16, 0, 0, 0, 1'b0, "C0 = B at lambda 0");
    check_cases(image, cases);
    start_picture(image);
    wait_done();
  endtask

  task automatic bias_thresholds();
    picture image;
    bias_case_t cases [$];
    bias_picture_t kinds [3] = '{BIAS_THRESHOLDS, BIAS_PREDICTOR, BIAS_WRAP};
    int dx;
    int dy;
    int cost;
    foreach (kinds[k]) begin
      image = stimulus::bias_picture(kinds[k], 0, cases);
      configure(2, 4, image.lambda);
      check_cases(image, cases);
      if (kinds[k] == BIAS_PREDICTOR) begin
        search_model::search(image, 1, 1, 0, -1, dx, dy, cost);
        if (dx != 0 || dy != -5) fail($sformatf("MB (1, 1) finds (%0d, %0d) with the predictor (0, -1) as well", dx, dy));
      end
      start_picture(image);
      wait_done();
    end
  endtask

  // an update from lambda 2 to 6 while the first picture is searched, which keeps lambda 2. A ring write
  // takes longer than the first MB of row 1 at 32 columns, so the frame goes in before the picture and
  // only its update waits for the picture's first beat on s_ref_
  task automatic bias_update();
    picture image;
    bias_case_t cases [$];
    int started;
    clear_records();
    configure(2, 2, 2);
    image = stimulus::bias_picture(BIAS_UPDATE, 2, cases);
    check_cases(image, cases);
    write_settings(2, 2, 6);
    started = ref_pictures;
    start_picture(image);
    while (ref_pictures == started) @(negedge core_clk);

    @(negedge ring_clk);
    ring_update_settings();
    core_lambda = held_lambda;
    if (records_seen[1] != 0) fail("the update of lambda was loaded after the first record of row 1");
    image = stimulus::bias_picture(BIAS_UPDATE, 6, cases);
    check_cases(image, cases);
    started = ref_pictures;
    start_picture(image);
    while (ref_pictures == started) @(negedge core_clk);
    wait_done();
  endtask

  // The record of MB (1, 1) leaves at the same cycle after a core reset whether it takes (0, 0) or not, so
  // the bias adds no cycle. Core resets then fall one cycle apart in a window before that record, which
  // holds the cycle of its decision, each followed by the same picture, whose first MB of row 1 is checked
  // before the next reset. Last, m_out_tready is held low from before the decision until the next MB of the
  // row has been searched
  task automatic bias_reset();
    picture image;
    bias_case_t cases [$];
    longint kept [$];
    longint taken;
    longint early;
    int lambda;
    int repeats;
    repeats = 3 + int'(RESET_WINDOW_LAST - RESET_WINDOW_FIRST);
    taken = 0;
    for (int index = 0; index <= repeats; index++) begin
      lambda = index == 0 ? 0 : 4;
      if (index < 2) configure(3, 2, lambda);
      image = stimulus::bias_picture(BIAS_RESET, lambda, cases);
      if (index < 2) check_cases(image, cases);
      clear_records();
      core_reset(3, 4, image);
      if (index < 2) begin
        wait_done();
        if (index == 0) kept = record_since_reset[1];
        else if (record_since_reset[1] != kept || kept.size() != 3)
          fail("the records of row 1 left at other cycles with the bias taken than without");
        taken = kept[1];
        $display("zero bias: the records of row 1 left %0d, %0d and %0d cycles after the core reset", kept[0], kept[1],
                 kept[2]);
      end else if (index < repeats) begin
        early = RESET_WINDOW_LAST - longint'(index - 2);
        while (since_reset() < taken - early) @(negedge core_clk);
        if (mbs_since_reset[1] != 1)
          fail($sformatf("%0d MBs of row 1 were checked before the reset %0d cycles ahead of the record",
                         mbs_since_reset[1], early));
      end else begin
        // the hold is set between the edges with the last HELD_BEATS beats of the first MB of row 1 not taken,
        // so that at the hand-over of the second its record finds no room behind them, waits in the prediction
        // unit's own copy while the third is searched and leaves only after the hold
        do begin
          @(posedge core_clk);
          #(period_ns / 4.0);
        end while (beats_in_partition(1) > (image.width - 1) * MB_BEATS + HELD_BEATS);
        out_hold = 1'b1;
        if (since_reset() >= taken - RESET_WINDOW_LAST)
          fail($sformatf("m_out_tready fell %0d cycles after the core reset, after the decision of MB (1, 1)", since_reset()));
        while (since_reset() < kept[2] + HOLD_AFTER) @(negedge core_clk);
        progress_cycle = cycle;
        out_hold = 1'b0;
        wait_done();
        if (record_since_reset[1].size() != 3 || record_since_reset[1][1] <= kept[2] + HOLD_AFTER)
          fail("the record of MB (1, 1) did not wait for m_out_tready");
      end
    end
  endtask

  task automatic test_zero_bias();
    ring_bits_t bits;
    bias_noise();
    bias_thresholds();
    bias_update();
    bias_reset();
    ring_read(bits);
    check_frames(bits, "after the zero-bias cases");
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
    zero_bias_records = 0;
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
      "core_reset": begin
        test_core_reset();
        test_first_load();
      end
      "first_load": test_first_load();
      "ring_reset": test_ring_reset();
      "counters": test_counters();
      "lambda": begin
        test_lambda();
        test_zero_bias();
      end
      "zero_bias": test_zero_bias();
      "bist": begin
        test_bist();
        test_bist_beat();
        test_bist_stop();
      end
      "bist_fault": begin
        test_bist_fault();
        test_bist_restart();
      end
      "bist_beat": begin
        configure(2, 4, 2);
        test_bist_beat();
      end
      "bist_stop": begin
        configure(2, 4, 2);
        test_bist_stop();
      end
      "bist_restart": test_bist_restart();
      "test_mode_reset": test_test_mode_reset();
      "late_partition": test_late_partition();
      "band_starts": test_band_starts();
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
