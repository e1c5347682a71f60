module record_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // beats of the model are narrowed to their fields, and the bench's processes keep their
  // bookkeeping in blocking assignments
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off BLKSEQ */

  import ms_model_pkg::*;
  import tb_stimulus_pkg::*;

  localparam real CORE_PERIOD_NS = 7.14;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int LATENCY_LIMIT = 8;
  // a partition has at most one record at the merger, so at most three records of the others go ahead
  localparam int CONTENDED_LIMIT = LATENCY_LIMIT + PARTITIONS - 1;
  localparam int PREDICTION_WORDS = 32;
  localparam int PILE_WIDTH = 3;
  localparam int WIDTH = 4;
  localparam int HEIGHT = 8;
  localparam int LAMBDA = 4;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 20;

  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] s_cur_tdata;
  logic         s_cur_tvalid;
  logic         s_cur_tlast;
  logic         s_cur_tuser;
  logic         s_cur_tready;
  logic [127:0] s_ref_tdata;
  logic         s_ref_tvalid;
  logic         s_ref_tlast;
  logic         s_ref_tuser;
  logic         s_ref_tready;
  logic [127:0] m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic [1:0]   m_out_tid;
  logic         m_out_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_si;
  logic         ring_so;
  logic         ring_shift;
  logic         ring_update;
  logic [15:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  motion_search dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .s_cur_tdata (s_cur_tdata),
    .s_cur_tvalid(s_cur_tvalid),
    .s_cur_tlast (s_cur_tlast),
    .s_cur_tuser (s_cur_tuser),
    .s_cur_tready(s_cur_tready),
    .s_ref_tdata (s_ref_tdata),
    .s_ref_tvalid(s_ref_tvalid),
    .s_ref_tlast (s_ref_tlast),
    .s_ref_tuser (s_ref_tuser),
    .s_ref_tready(s_ref_tready),
    .m_out_tdata (m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast (m_out_tlast),
    .m_out_tuser (m_out_tuser),
    .m_out_tid   (m_out_tid),
    .m_out_tready(m_out_tready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_capture(1'b0),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .bist_en     (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // search end probe: the accumulate strobe of each partition's column array
  logic [PARTITIONS-1:0] accumulate;
  assign accumulate = {dut.u_partition3.accumulate, dut.u_partition2.accumulate,
                       dut.u_partition1.accumulate, dut.u_partition0.accumulate};

  // second merger, driven on its word interface with records that meet
  logic [PARTITIONS-1:0]       merger_valid;
  logic [PARTITIONS-1:0]       merger_kind;
  logic [PARTITIONS-1:0][63:0] merger_data;
  logic [PARTITIONS-1:0]       merger_credit;
  logic [127:0]                merger_tdata;
  logic                        merger_tvalid;
  logic                        merger_tlast;
  logic                        merger_tuser;
  logic [1:0]                  merger_tid;

  output_merger u_merger (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .word_valid  (merger_valid),
    .word_kind   (merger_kind),
    .word_data   (merger_data),
    .word_credit (merger_credit),
    .m_out_tdata (merger_tdata),
    .m_out_tvalid(merger_tvalid),
    .m_out_tlast (merger_tlast),
    .m_out_tuser (merger_tuser),
    .m_out_tid   (merger_tid),
    .m_out_tready(1'b1)
  );

  longint cycle;
  longint progress_cycle;
  longint accumulated [PARTITIONS];
  longint search_end [PARTITIONS][$];
  longint merger_entry [PARTITIONS][$];
  int path_first;
  longint record_cycles [$];
  int record_partitions [$];
  int records [PARTITIONS];
  int latencies [$];
  int contended;
  int ready_percent;
  bit hold_rows;
  int holding;
  int met_rows;
  longint hold_start;
  longint last_end;
  longint last_stall;
  int stalled;
  int crossed;
  longint prediction_cycles [$];
  int prediction_partitions [$];
  int worst_free;
  int worst_any;
  int worst_single;
  int errors;
  bit running;
  output_model outputs;

  typedef struct {
    bit     record;
    longint due;
    logic [63:0] data;
  } word_t;

  word_t  send_queue [PARTITIONS][$];
  int     credits [PARTITIONS];
  logic [64:0] merger_expected [PARTITIONS][$];
  longint word_entry [PARTITIONS][$];
  longint merger_records [$];
  longint merger_entries [$];
  int     merger_record_partitions [$];
  int     merger_times [$];
  int     merger_ahead [$];
  bit     merger_running;
  bit     pile_up;
  bit     piling;
  int     pile_in;
  int     pile_left;
  int     pile_ahead;
  bit     pile_first_row;
  longint pile_release;
  int     pile_sizes [$];
  int     pile_waits [$];
  int     pile_over;
  beat_t cur_queue [$];
  beat_t ref_queue [$];

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // a cycle is numbered by the rising edge that ends it, for the probe and the port alike, so the
  // latency is the number of edges from the last accumulate to the edge that takes the record beat
  always @(posedge core_clk) begin
    if (running) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (accumulate[p] === 1'b1) begin
          accumulated[p]++;
          if (accumulated[p] % longint'(search_cycles_per_mb(ms_pkg::COLUMNS)) == 0) begin
            if (pile_up && p == 0 && !piling && pile_left == 0 && pile_sizes.size() < PARTITIONS - 1) begin
              piling = 1'b1;
              pile_in = 0;
            end
            if (hold_rows && !pile_up && holding < 0 && no_record_due()) begin
              holding = p;
              hold_start = cycle;
            end
            search_end[p].push_back(cycle);
            last_end = cycle;
          end
        end
      end
      for (int p = 0; p < PARTITIONS; p++)
        if (dut.word_valid[p] === 1'b1 && dut.word_kind[p] === 1'b1) begin
          merger_entry[p].push_back(cycle);
          if (piling) pile_in++;
        end
      if (piling && pile_in == pile_sizes.size() + 2) begin
        piling = 1'b0;
        pile_left = pile_in;
        pile_ahead = 0;
        pile_first_row = 1'b0;
        pile_release = cycle + 1;
        pile_waits.push_back(0);
      end
      if (m_out_tready !== 1'b1 && holding < 0) last_stall = cycle;
      if (holding >= 0 && ((dut.word_valid[holding] && dut.word_kind[holding]) ||
                           cycle - hold_start > longint'(2 * LATENCY_LIMIT))) begin
        if ((dut.u_output_merger.row_req & ~(4'b1 << holding)) != 4'b0) met_rows++;
        holding = -1;
        last_end = cycle;
      end
      if (m_out_tvalid === 1'b1 && m_out_tready === 1'b1) check_beat();
      merger_edge();
      if (s_cur_tvalid && s_cur_tready) begin
        void'(cur_queue.pop_front());
        progress_cycle = cycle;
      end
      if (s_ref_tvalid && s_ref_tready) begin
        void'(ref_queue.pop_front());
        progress_cycle = cycle;
      end
      cycle++;
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        $display("RECORD FAIL: no transfer for %0d cycles", WATCHDOG_CYCLES);
        $fatal(1, "watchdog");
      end
    end
  end

  // streams offered back to back; m_out_tready drops at random, so that prediction words wait in the
  // merger, but stays high from every search end until the record can have left. With hold_rows it
  // stays low from a search end until the record reaches the merger, so that the record meets every
  // prediction word that the other partitions have ready
  always @(negedge core_clk) begin
    if (running) begin
      if (holding >= 0 || piling) m_out_tready = 1'b0;
      else if (pile_up) m_out_tready = 1'b1;
      else m_out_tready = cycle - last_end <= longint'(2 * LATENCY_LIMIT) || int'($urandom % 100) < ready_percent;
      s_cur_tvalid = cur_queue.size() > 0;
      if (s_cur_tvalid) {s_cur_tdata, s_cur_tuser, s_cur_tlast} = cur_queue[0];
      s_ref_tvalid = ref_queue.size() > 0;
      if (s_ref_tvalid) {s_ref_tdata, s_ref_tuser, s_ref_tlast} = ref_queue[0];
    end
  end

  function automatic bit no_record_due();
    for (int p = 0; p < PARTITIONS; p++)
      if (search_end[p].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_beat();
    beat_t expected;
    int partition;
    longint ended;
    int latency;
    int ahead;
    progress_cycle = cycle;
    partition = int'(m_out_tid);
    if (outputs.expected[partition].size() == 0) begin
      fail($sformatf("unexpected beat of partition %0d", partition));
      return;
    end
    expected = outputs.expected[partition].pop_front();
    if ({m_out_tdata, m_out_tuser, m_out_tlast} !== expected)
      fail($sformatf("partition %0d: beat %h user %b last %b, expected %h user %b last %b", partition,
                     m_out_tdata, m_out_tuser, m_out_tlast, expected.data, expected.user, expected.last));
    if (m_out_tuser !== 1'b1) begin
      if (pile_up && cycle == pile_release) pile_first_row = 1'b1;
      prediction_cycles.push_back(cycle);
      prediction_partitions.push_back(partition);
      return;
    end

    if (search_end[partition].size() == 0) begin
      fail($sformatf("record of partition %0d before its search end", partition));
      return;
    end
    ended = search_end[partition].pop_front();
    latency = int'(cycle - ended);
    if (merger_entry[partition].size() == 0) begin
      fail($sformatf("record of partition %0d left without entering the merger", partition));
      return;
    end
    track_path(int'(merger_entry[partition].pop_front() - ended));
    records[partition]++;
    if (last_stall > ended && pile_up && pile_left > 0) begin
      check_held(partition);
      return;
    end
    if (last_stall > ended) begin
      stalled++;
      $display("record partition %0d: m_out_tready was low since its search end, latency %0d not counted",
               partition, latency);
      return;
    end

    // records of other partitions on the port since this search ended
    ahead = 0;
    foreach (record_cycles[i])
      if (record_cycles[i] > ended && record_partitions[i] != partition) ahead++;
    foreach (prediction_cycles[i])
      if (prediction_cycles[i] > ended && prediction_partitions[i] != partition) begin
        crossed++;
        break;
      end
    while (prediction_cycles.size() > 0 && prediction_cycles[0] + 64 <= ended) begin
      void'(prediction_cycles.pop_front());
      void'(prediction_partitions.pop_front());
    end
    record_cycles.push_back(cycle);
    record_partitions.push_back(partition);
    latencies.push_back(latency);

    $display("record partition %0d mb (%0d, %0d): search end cycle %0d, record cycle %0d, latency %0d%s",
             partition, m_out_tdata[46:40], m_out_tdata[54:48], ended, cycle, latency,
             ahead > 0 ? $sformatf(", %0d records of other partitions ahead", ahead) : "");
    if (latency > worst_any) worst_any = latency;
    if (ahead > 0) contended++;
    else if (latency > worst_free) worst_free = latency;
    if (latency > LATENCY_LIMIT + ahead)
      fail($sformatf("record of partition %0d came %0d cycles after its search end, limit %0d", partition, latency,
                     LATENCY_LIMIT + ahead));
  endtask

  // a record held at the merger with the others of its group leaves one cycle after each record
  // ahead of it, and one after a prediction beat that was already in the output register
  task automatic check_held(int partition);
    int wait_cycles;
    wait_cycles = int'(cycle - pile_release);
    $display("held record partition %0d: left in cycle %0d after m_out_tready rose, behind %0d records", partition,
             wait_cycles, pile_ahead);
    if (wait_cycles > pile_ahead + int'(pile_first_row)) begin
      pile_over++;
      fail($sformatf("held record of partition %0d left %0d cycles after m_out_tready rose, behind %0d records, limit %0d",
                     partition, wait_cycles, pile_ahead, pile_ahead + int'(pile_first_row)));
    end
    if (wait_cycles > pile_waits[pile_waits.size() - 1]) pile_waits[pile_waits.size() - 1] = wait_cycles;
    pile_ahead++;
    pile_left--;
    if (pile_left == 0) pile_sizes.push_back(pile_ahead);
  endtask

  // search end to merger input, the part of the path ahead of the merger
  task automatic track_path(int path);
    if (path_first < 0) path_first = path;
    if (path != path_first) fail($sformatf("search end to merger input took %0d cycles, earlier %0d", path, path_first));
  endtask

  // stand-alone merger: words go out one a cycle while a credit is left, no sooner than due
  always @(negedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      merger_valid[p] = 1'b0;
      merger_kind[p] = 1'b0;
      merger_data[p] = '0;
      if (merger_running && send_queue[p].size() > 0 && credits[p] > 0 && send_queue[p][0].due <= cycle) begin
        merger_valid[p] = 1'b1;
        merger_kind[p] = send_queue[p][0].record;
        merger_data[p] = send_queue[p][0].data;
      end
    end
  end

  task automatic merger_edge();
    if (merger_running) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (merger_credit[p] === 1'b1) credits[p]++;
        if (merger_valid[p]) begin
          if (merger_kind[p]) word_entry[p].push_back(cycle);
          void'(send_queue[p].pop_front());
          credits[p]--;
        end
      end
      if (merger_tvalid === 1'b1) check_merger_beat();
    end
  endtask

  task automatic check_merger_beat();
    int partition;
    logic [64:0] first;
    logic [64:0] second;
    longint entered;
    int ahead;
    partition = int'(merger_tid);
    if (merger_expected[partition].size() == 0) begin
      fail($sformatf("merger: unexpected beat of partition %0d", partition));
      return;
    end
    first = merger_expected[partition].pop_front();
    if (first[64]) begin
      if (merger_tuser !== 1'b1 || merger_tdata !== {64'd0, first[63:0]})
        fail($sformatf("merger: partition %0d sent %h user %b, expected its record %h", partition, merger_tdata,
                       merger_tuser, first[63:0]));
      entered = word_entry[partition].pop_front();
      ahead = 0;
      foreach (merger_records[i])
        if (merger_records[i] > entered && merger_record_partitions[i] != partition) ahead++;
      merger_records.push_back(cycle);
      merger_entries.push_back(entered);
      merger_record_partitions.push_back(partition);
      merger_times.push_back(int'(cycle - entered));
      merger_ahead.push_back(ahead);
      return;
    end
    second = merger_expected[partition].size() > 0 ? merger_expected[partition].pop_front() : 65'd0;
    if (merger_tuser !== 1'b0 || merger_tdata !== {second[63:0], first[63:0]} || second[64])
      fail($sformatf("merger: partition %0d sent %h user %b, expected row %h", partition, merger_tdata, merger_tuser,
                     {second[63:0], first[63:0]}));
    if (merger_tlast !== (first[7:0] == 8'(PREDICTION_WORDS - 2)))
      fail($sformatf("merger: partition %0d row %0d has tlast %b", partition, first[7:0] / 2, merger_tlast));
  endtask

  // a record and the prediction words of its MB, queued for one partition of the stand-alone merger
  function automatic void queue_mb(int partition, longint due, int trial);
    word_t word;
    word.record = 1'b1;
    word.due = due;
    word.data = {32'(trial), 30'd0, 2'(partition)};
    send_queue[partition].push_back(word);
    merger_expected[partition].push_back({1'b1, word.data});
    for (int w = 0; w < PREDICTION_WORDS; w++) begin
      word.record = 1'b0;
      word.data = {32'(trial), 8'(partition), 16'd0, 8'(w)};
      send_queue[partition].push_back(word);
      merger_expected[partition].push_back({1'b0, word.data});
    end
  endfunction

  function automatic void queue_rows(int partition, longint due, int trial);
    word_t word;
    for (int w = 0; w < PREDICTION_WORDS; w++) begin
      word.record = 1'b0;
      word.due = due;
      word.data = {32'(trial), 8'(partition), 16'd1, 8'(w)};
      send_queue[partition].push_back(word);
      merger_expected[partition].push_back({1'b0, word.data});
    end
  endfunction

  function automatic bit merger_busy();
    for (int p = 0; p < PARTITIONS; p++)
      if (send_queue[p].size() > 0 || merger_expected[p].size() > 0) return 1'b1;
    return merger_tvalid === 1'b1;
  endfunction

  // records of `members` partitions, from `first` on in partition order, reach the merger `spacing`
  // cycles apart, while the other partitions have prediction rows waiting there
  task automatic meet(int members, int spacing, int first, int trial);
    longint start;
    int partition;
    start = cycle + 24;
    for (int p = 0; p < PARTITIONS; p++) begin
      partition = (first + p) % PARTITIONS;
      if (p < members) queue_mb(partition, start + longint'(p * spacing), trial);
      else queue_rows(partition, start - 12, trial);
    end
    while (merger_busy()) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  // records whose time at the merger overlapped that of a record of another partition
  task automatic report_merger();
    int latency;
    int met;
    int worst_met [PARTITIONS];
    int meetings [PARTITIONS];
    int over;
    int worst_contended;
    if (path_first < 0) begin
      fail("no record of the design reached the merger, so the stand-alone merger has no path to add");
      return;
    end
    $display("search end to merger input in the design: %0d cycles", path_first);
    worst_contended = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      worst_met[k] = 0;
      meetings[k] = 0;
    end
    over = 0;
    foreach (merger_times[i]) begin
      latency = path_first + merger_times[i];
      met = 0;
      foreach (merger_times[k])
        if (k != i && merger_entries[k] <= merger_records[i] && merger_records[k] > merger_entries[i]) met++;
      meetings[met]++;
      if (latency > worst_met[met]) worst_met[met] = latency;
      if (met > 0 && latency > worst_contended) worst_contended = latency;
      if (merger_ahead[i] == 0 && latency > LATENCY_LIMIT) begin
        over++;
        fail($sformatf("record of partition %0d, with no record ahead at the merger, came %0d cycles after its search end, limit %0d",
                       merger_record_partitions[i], latency, LATENCY_LIMIT));
      end
      if (merger_ahead[i] > 0 && (latency > LATENCY_LIMIT + merger_ahead[i] || latency > CONTENDED_LIMIT)) begin
        over++;
        fail($sformatf("contended record of partition %0d, %0d records ahead at the merger, came %0d cycles after its search end, limit %0d",
                       merger_record_partitions[i], merger_ahead[i], latency,
                       LATENCY_LIMIT + merger_ahead[i] < CONTENDED_LIMIT ? LATENCY_LIMIT + merger_ahead[i] : CONTENDED_LIMIT));
      end
    end
    for (int k = 0; k < PARTITIONS; k++)
      $display("records met at the merger by %0d of the other partitions' records: %0d, latency up to %0d cycles",
               k, meetings[k], worst_met[k]);
    $display("FIGURE record_latency_merger_alone %0d", worst_met[0]);
    $display("FIGURE record_latency_contended %0d", worst_contended);
    if (meetings[PARTITIONS - 1] == 0) fail("no record met the records of all three other partitions at the merger");
    if (over > 0) $display("RECORD FAIL: %0d records at the stand-alone merger over their limit", over);
  endtask

  task automatic ring_write_frame(logic [TOP_FRAME_BITS-1:0] frame);
    ring_bits_t bits;
    bits = ring_write(frame, '0);
    for (int k = 0; k < RING_BITS; k++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_si = bits[k];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  // closest search ends of two different partitions
  task automatic report_spread(longint ends [PARTITIONS][$]);
    longint closest;
    longint distance;
    closest = -1;
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = p + 1; q < PARTITIONS; q++)
        foreach (ends[p][i])
          foreach (ends[q][k]) begin
            distance = ends[p][i] > ends[q][k] ? ends[p][i] - ends[q][k] : ends[q][k] - ends[p][i];
            if (closest < 0 || distance < closest) closest = distance;
          end
    $display("FIGURE search_end_closest %0d", closest);
    $display("closest search ends of two partitions: %0d cycles apart", closest);
  endtask

  initial begin
    picture image;
    beat_t beats [$];
    bias_case_t cases [$];
    int biased;
    longint ends [PARTITIONS][$];
    int seed;
    int trial;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    running = 1'b0;
    merger_running = 1'b0;
    path_first = -1;
    for (int p = 0; p < PARTITIONS; p++) credits[p] = 4;
    cycle = 0;
    progress_cycle = 0;
    errors = 0;
    contended = 0;
    stalled = 0;
    last_end = -1000;
    last_stall = -1;
    m_out_tready = 1'b1;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 50;
    hold_rows = $test$plusargs("hold_rows");
    pile_up = 1'b0;
    piling = 1'b0;
    pile_left = 0;
    pile_over = 0;
    holding = -1;
    hold_start = 0;
    met_rows = 0;

    crossed = 0;
    worst_free = 0;
    worst_any = 0;
    worst_single = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      accumulated[p] = 0;
      records[p] = 0;
    end
    outputs = new();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_cur_tdata = '0;
    s_cur_tvalid = 1'b0;
    s_cur_tlast = 1'b0;
    s_cur_tuser = 1'b0;
    s_ref_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tlast = 1'b0;
    s_ref_tuser = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;

    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    running = 1'b1;

    // one MB row, so partition 0 alone searches and no record meets another at the merger
    ring_write_frame(config_frame(WIDTH, 1, LAMBDA));
    image = stimulus::make_picture(WIDTH, 1, LAMBDA, FILL_RANDOM);
    outputs.add_picture(image, 0);
    stimulus::current_beats(image, beats);
    foreach (beats[i]) cur_queue.push_back(beats[i]);
    beats.delete();
    stimulus::reference_beats(image, beats);
    foreach (beats[i]) ref_queue.push_back(beats[i]);
    beats.delete();
    while (records[0] < mbs_of_partition(WIDTH, 1, 0) || outputs.expected[0].size() > 0) @(negedge core_clk);
    repeat (16) @(negedge core_clk);
    worst_single = worst_any;
    for (int p = 1; p < PARTITIONS; p++)
      if (records[p] != 0) fail($sformatf("partition %0d sent a record in a picture of one MB row", p));
    $display("FIGURE record_latency_single %0d", worst_single);
    for (int p = 0; p < PARTITIONS; p++) records[p] = 0;
    worst_any = 0;
    worst_free = 0;

    // every MB row of a band is searched, so all four partitions run side by side
    ring_write_frame(config_frame(WIDTH, HEIGHT, LAMBDA));
    image = stimulus::make_picture(WIDTH, HEIGHT, LAMBDA, FILL_RANDOM);
    outputs.add_picture(image, 1);
    stimulus::current_beats(image, beats);
    foreach (beats[i]) cur_queue.push_back(beats[i]);
    beats.delete();
    stimulus::reference_beats(image, beats);
    foreach (beats[i]) ref_queue.push_back(beats[i]);
    for (int p = 0; p < PARTITIONS; p++) begin
      while (records[p] < mbs_of_partition(WIDTH, HEIGHT, p) || outputs.expected[p].size() > 0) @(negedge core_clk);
    end
    repeat (16) @(negedge core_clk);

    // records held together at the merger: m_out_tready low from the first search end of a column
    // until two, then three, then four records of the band are there
    for (int p = 0; p < PARTITIONS; p++) records[p] = 0;
    pile_up = 1'b1;
    ring_write_frame(config_frame(PILE_WIDTH, PARTITIONS, LAMBDA));
    image = stimulus::make_picture(PILE_WIDTH, PARTITIONS, LAMBDA, FILL_FLAT);
    outputs.add_picture(image, 2);
    beats.delete();
    stimulus::current_beats(image, beats);
    foreach (beats[i]) cur_queue.push_back(beats[i]);
    beats.delete();
    stimulus::reference_beats(image, beats);
    foreach (beats[i]) ref_queue.push_back(beats[i]);
    for (int p = 0; p < PARTITIONS; p++) begin
      while (records[p] < PILE_WIDTH || outputs.expected[p].size() > 0) @(negedge core_clk);
    end
    repeat (16) @(negedge core_clk);
    pile_up = 1'b0;
    foreach (pile_sizes[i])
      $display("records held together at the merger: %0d, the last left in cycle %0d after m_out_tready rose",
               pile_sizes[i], pile_waits[i]);
    if (pile_over > 0) $display("RECORD FAIL: %0d held records over their limit", pile_over);
    if (pile_sizes.size() != PARTITIONS - 1)
      fail($sformatf("%0d of %0d groups of records were held together at the merger", pile_sizes.size(), PARTITIONS - 1));

    // MBs that take (0, 0) by the zero-vector bias, in every partition at once, whose records are held
    // to the same limits
    for (int p = 0; p < PARTITIONS; p++) records[p] = 0;
    image = stimulus::bias_picture(BIAS_THRESHOLDS, 0, cases);
    ring_write_frame(config_frame(image.width, image.height, image.lambda));
    outputs.add_picture(image, 3);
    biased = 0;
    for (int p = 0; p < PARTITIONS; p++)
      foreach (outputs.expected[p][i]) biased += int'(outputs.expected[p][i].user && outputs.expected[p][i].data[33]);
    beats.delete();
    stimulus::current_beats(image, beats);
    foreach (beats[i]) cur_queue.push_back(beats[i]);
    beats.delete();
    stimulus::reference_beats(image, beats);
    foreach (beats[i]) ref_queue.push_back(beats[i]);
    for (int p = 0; p < PARTITIONS; p++) begin
      while (records[p] < mbs_of_partition(image.width, image.height, p) || outputs.expected[p].size() > 0)
        @(negedge core_clk);
    end
    repeat (16) @(negedge core_clk);
    $display("FIGURE record_latency_zero_bias_mbs %0d", biased);
    if (biased == 0) fail("no MB took (0, 0) by the zero-vector bias");

    for (int p = 0; p < PARTITIONS; p++) begin
      if (search_end[p].size() != 0) fail($sformatf("partition %0d: %0d search ends without a record", p, search_end[p].size()));
    end
    foreach (record_cycles[i]) ends[record_partitions[i]].push_back(record_cycles[i] - longint'(latencies[i]));
    report_spread(ends);
    latencies.sort();
    $display("FIGURE record_latency_max %0d", worst_free);
    $display("FIGURE record_latency_max_contended %0d", worst_any);
    // two, three and four records at the merger in one cycle, or one or two cycles apart
    merger_running = 1'b1;
    trial = 0;
    for (int members = 1; members <= PARTITIONS; members++)
      for (int spacing = 0; spacing <= 2; spacing++)
        for (int first = 0; first < PARTITIONS; first++) begin
          if (members > 1 || spacing == 0) meet(members, spacing, first, trial);
          trial++;
        end
    report_merger();

    if (stalled > 0) fail($sformatf("%0d records met m_out_tready low and were not measured", stalled));
    if (hold_rows) $display("records that met prediction rows of other partitions waiting at the merger: %0d", met_rows);
    $display("records: %0d%s, %0d of them behind a record of another partition, %0d with prediction beats of another partition on the port since their search end, latency %0d to %0d cycles",
             latencies.size(), hold_rows ? " with rows held" : "", contended, crossed, latencies[0],
             latencies[latencies.size() - 1]);
    if (errors > 0) begin
      $display("RECORD FAIL: %0d errors", errors);
      $error("record latency check failed");
    end else begin
      $display("RECORD PASS: every record within %0d cycles of its search end, and within %0d plus one for each record ahead at the merger, at most %0d",
               LATENCY_LIMIT, LATENCY_LIMIT, CONTENDED_LIMIT);
    end
    $finish;
  end

endmodule
