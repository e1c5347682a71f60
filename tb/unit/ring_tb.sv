`timescale 1ns/1ps

module ring_tb;

  import ms_pkg::*;

  localparam int TOP_FRAME_BITS = TOP_STATUS_BITS + 1 + TOP_CONFIG_BITS;
  localparam int PARTITION_FRAME_BITS = PARTITION_STATUS_BITS + 1;
  localparam int RING_BITS = TOP_FRAME_BITS + PARTITION_FRAME_BITS;
  localparam int TOP_LOADED = TOP_CONFIG_BITS;
  localparam int PARTITION_LOADED = 0;
  localparam realtime CORE_HALF = 3.57;
  localparam realtime RING_HALF = 25.0;
  localparam realtime UPDATE_LIMIT = 8 * 2 * CORE_HALF + 2 * 2 * RING_HALF;
  localparam realtime RESET_LOAD_LIMIT = 16 * 2 * CORE_HALF;

  typedef logic [RING_BITS-1:0] ring_word_t;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic ring_middle;
  logic core_rst_n_sync;

  logic                             top_capture_req;
  logic                             top_capture_ack;
  logic [TOP_STATUS_BITS-1:0]       top_live;
  logic [TOP_STATUS_BITS-1:0]       top_snapshot;
  logic [TOP_CONFIG_BITS-1:0]       held_config;
  logic                             update_toggle;
  logic [TOP_CONFIG_BITS-1:0]       config_q;
  logic                             config_valid;

  logic                             partition_capture_req;
  logic                             partition_capture_ack;
  logic [PARTITION_STATUS_BITS-1:0] partition_live;
  logic [PARTITION_STATUS_BITS-1:0] partition_snapshot;
  logic [31:0]                      events;
  logic [3:0]                       partition_bist;

  int   errors = 0;
  realtime ring_offset;

  // clocks, the ring one with a phase drawn from the seed
  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    ring_offset = real'($urandom_range(0, 4999)) / 100.0;
    #ring_offset;
    $display("ring clock offset %0.2f ns", ring_offset);
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n_sync)
  );

  // top node, then one partition node
  ring_node #(
    .CONFIG_BITS (TOP_CONFIG_BITS),
    .STATUS_BITS (TOP_STATUS_BITS),
    .CONFIG_RESET(TOP_CONFIG_RESET),
    .CONFIG_MASK (TOP_CONFIG_MASK)
  ) u_top_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (1'b0),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_si      (ring_si),
    .ring_so      (ring_middle),
    .core_rst_n   (core_rst_n),
    .capture_req  (top_capture_req),
    .capture_ack  (top_capture_ack),
    .snapshot     (top_snapshot),
    .held_config  (held_config),
    .update_toggle(update_toggle)
  );

  ring_core_port #(
    .STATUS_BITS(TOP_STATUS_BITS)
  ) u_top_port (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .test_mode  (1'b0),
    .capture_req(top_capture_req),
    .capture_ack(top_capture_ack),
    .live       (top_live),
    .snapshot   (top_snapshot)
  );

  config_loader #(
    .CONFIG_BITS(TOP_CONFIG_BITS)
  ) u_loader (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .ring_rst_n   (ring_rst_n),
    .update_toggle(update_toggle),
    .held_config  (held_config),
    .config_q     (config_q),
    .config_valid (config_valid)
  );

  ring_node #(
    .CONFIG_BITS(0),
    .STATUS_BITS(PARTITION_STATUS_BITS)
  ) u_partition_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (1'b0),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_si      (ring_middle),
    .ring_so      (ring_so),
    .core_rst_n   (core_rst_n_sync),
    .capture_req  (partition_capture_req),
    .capture_ack  (partition_capture_ack),
    .snapshot     (partition_snapshot),
    .held_config  (),
    .update_toggle()
  );

  ring_core_port #(
    .STATUS_BITS(PARTITION_STATUS_BITS)
  ) u_partition_port (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .test_mode  (1'b0),
    .capture_req(partition_capture_req),
    .capture_ack(partition_capture_ack),
    .live       (partition_live),
    .snapshot   (partition_snapshot)
  );

  // event counters of the core, cleared by a core reset
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      events <= '0;
    end else begin
      events <= events + 32'd1;
    end
  end

  assign partition_live = {events + 32'd5, events + 32'd4, events + 32'd3, events + 32'd2,
                           events + 32'd1, events, 3'b000, partition_bist};

  // checks
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ring access, driven between rising edges
  task automatic ring_cycles(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_shift <= 1'b0;
      ring_capture <= 1'b0;
      ring_update <= 1'b0;
    end
  endtask

  // returns just after the edge that takes the command
  task automatic ring_command(input bit capture, input bit update);
    @(negedge ring_clk);
    ring_shift <= 1'b0;
    ring_capture <= capture;
    ring_update <= update;
    @(posedge ring_clk);
    #1;
    ring_capture <= 1'b0;
    ring_update <= 1'b0;
  endtask

  // bit i of the word leaves ring_so at the i-th shift, and the last bit
  // shifted in lands in the top frame's highest stage
  task automatic shift_ring(input ring_word_t write_word, output ring_word_t read_word);
    for (int index = 0; index < RING_BITS; index++) begin
      @(negedge ring_clk);
      read_word[index] = ring_so;
      ring_shift <= 1'b1;
      ring_capture <= 1'b0;
      ring_update <= 1'b0;
      ring_si <= write_word[index];
    end
    @(negedge ring_clk);
    ring_shift <= 1'b0;
  endtask

  function automatic logic [TOP_CONFIG_BITS-1:0] random_config();
    return TOP_CONFIG_BITS'($urandom);
  endfunction

  function automatic ring_word_t top_word(input logic [TOP_FRAME_BITS-1:0] top_frame);
    return {top_frame, {PARTITION_FRAME_BITS{1'b0}}};
  endfunction

  // write a configuration into the top frame
  task automatic write_config(input logic [TOP_CONFIG_BITS-1:0] value);
    ring_word_t unused_word;
    shift_ring(top_word({{TOP_STATUS_BITS{1'b0}}, 1'b0, value}), unused_word);
  endtask

  task automatic update_and_wait(input logic [TOP_CONFIG_BITS-1:0] expected, input string what);
    realtime update_time;
    ring_command(1'b0, 1'b1);
    update_time = $realtime - 1.0;
    while (config_q !== expected && $realtime - update_time < 4 * UPDATE_LIMIT) begin
      @(posedge core_clk);
    end
    check(config_q === expected, $sformatf("%s: config %h, expected %h", what, config_q, expected));
    check($realtime - update_time <= UPDATE_LIMIT + 2 * CORE_HALF,
          $sformatf("%s: update took %0.2f ns", what, $realtime - update_time));
  endtask

  // frames after a capture that loaded
  task automatic check_loaded(input ring_word_t read_word, input logic [31:0] first_events,
                              input logic [31:0] last_events, input string what);
    logic [31:0] seen;
    seen = read_word[39:8];
    check(read_word[PARTITION_LOADED] === 1'b1, {what, ": partition loaded clear"});
    check(read_word[7:1] === {3'b000, partition_bist}, {what, ": partition bist fields"});
    check(seen >= first_events && seen <= last_events,
          $sformatf("%s: counter %0d outside %0d to %0d", what, seen, first_events, last_events));
    for (int counter = 1; counter < 6; counter++) begin
      check(read_word[8 + 32 * counter +: 32] === seen + 32'(counter),
            $sformatf("%s: counter %0d not from the same copy", what, counter));
    end
    check(read_word[PARTITION_FRAME_BITS + TOP_LOADED] === 1'b1, {what, ": top loaded clear"});
    check(read_word[PARTITION_FRAME_BITS + TOP_LOADED + 1 +: TOP_STATUS_BITS] === top_live,
          {what, ": top status"});
    check(read_word[PARTITION_FRAME_BITS +: TOP_CONFIG_BITS] === held_config, {what, ": top configuration"});
  endtask

  task automatic capture_and_read(input string what, output ring_word_t read_word);
    logic [31:0] first_events;
    logic [31:0] last_events;
    ring_command(1'b1, 1'b0);
    first_events = events;
    ring_cycles(4);
    last_events = events;
    shift_ring('0, read_word);
    check_loaded(read_word, first_events, last_events, what);
  endtask

  task automatic wait_first_load(input realtime release_time, input string what);
    @(posedge core_clk);
    #1;
    check(!config_valid, {what, ": configuration valid in the first cycle after the reset"});
    while (!config_valid && $realtime - release_time < 4 * RESET_LOAD_LIMIT) begin
      @(posedge core_clk);
      #1;
    end
    check(config_valid && $realtime - release_time <= RESET_LOAD_LIMIT,
          $sformatf("%s: loaded %0.2f ns after the reset", what, $realtime - release_time));
  endtask

  // the core reloads the held configuration, whatever the update flag says
  task automatic core_reset_reload(input logic [TOP_CONFIG_BITS-1:0] expected, input string what);
    realtime release_time;
    ring_cycles(1);
    #($urandom_range(0, 49));
    core_rst_n = 1'b0;
    #1;
    check(!config_valid, {what, ": configuration valid during the reset"});
    #100;
    core_rst_n = 1'b1;
    release_time = $realtime;
    wait_first_load(release_time, what);
    check(config_q === expected, $sformatf("%s: configuration %h, expected %h", what, config_q, expected));
  endtask

  task automatic assert_core_reset(input realtime length);
    core_rst_n = 1'b0;
    #length;
    core_rst_n = 1'b1;
  endtask

  // bits that differ between two values: unknown, or else taken from each value in turn
  function automatic logic [TOP_CONFIG_BITS-1:0] torn(input logic [TOP_CONFIG_BITS-1:0] old_config,
                                                      input logic [TOP_CONFIG_BITS-1:0] new_config, input bit unknown);
    logic [TOP_CONFIG_BITS-1:0] value;
    bit from_old;
    value = new_config;
    from_old = 1'b0;
    for (int index = 0; index < TOP_CONFIG_BITS; index++) begin
      if (old_config[index] !== new_config[index]) begin
        if (unknown) value[index] = 1'bx;
        else if (from_old) value[index] = old_config[index];
        from_old = ~from_old;
      end
    end
    return value;
  endfunction

  // the core sees the held configuration torn for a core period on either side of the time at which it
  // changes, as a sample in the setup and hold window would take it
  task automatic tear_held(input realtime change_time, input logic [TOP_CONFIG_BITS-1:0] old_config,
                           input logic [TOP_CONFIG_BITS-1:0] new_config, input bit unknown);
    #(change_time - 2 * CORE_HALF - $realtime);
    force held_config = torn(old_config, new_config, unknown);
    #(4 * CORE_HALF);
    release held_config;
  endtask

  // the first configuration after the release must be one of the two, whole
  task automatic check_first_config(input realtime release_time, input logic [TOP_CONFIG_BITS-1:0] old_config,
                                    input logic [TOP_CONFIG_BITS-1:0] new_config, input string what);
    wait_first_load(release_time, what);
    check(config_q === old_config || config_q === new_config,
          $sformatf("%s: first configuration %h, neither %h nor %h", what, config_q, old_config, new_config));
  endtask

  // a core reset released from 20 ns after to 105 ns before an update edge, so that the update meets
  // the first load
  task automatic update_at_first_load(input bit unknown);
    logic [TOP_CONFIG_BITS-1:0] old_config;
    logic [TOP_CONFIG_BITS-1:0] new_config;
    realtime update_time;
    realtime release_time;
    string what;
    for (int offset = -4; offset < 22; offset++) begin
      old_config = config_q;
      new_config = random_config() & TOP_CONFIG_MASK;
      write_config(new_config);
      core_rst_n = 1'b0;
      ring_cycles(2);
      // the update is taken on the third rising edge from here
      update_time = $realtime + 5 * RING_HALF;
      release_time = update_time - offset * 5.0;
      what = $sformatf("update %0.1f ns after the release, %s", offset * 5.0, unknown ? "unknown" : "mixed");
      fork
        begin
          ring_cycles(1);
          ring_command(1'b0, 1'b1);
          check($realtime - 1.0 > update_time - 0.01 && $realtime - 1.0 < update_time + 0.01,
                $sformatf("%s: update taken at %0.2f ns, not %0.2f ns", what, $realtime - 1.0, update_time));
        end
        begin
          #(release_time - $realtime);
          core_rst_n = 1'b1;
        end
        tear_held(update_time, old_config, new_config, unknown);
        check_first_config(release_time, old_config, new_config, what);
      join
      ring_cycles(4);
      check(config_q === new_config, $sformatf("%s: configuration %h after the update, expected %h", what, config_q, new_config));
    end
  endtask

  // the same with a ring reset asserted in place of the update
  task automatic ring_reset_at_first_load(input bit unknown);
    logic [TOP_CONFIG_BITS-1:0] old_config;
    realtime reset_time;
    realtime release_time;
    string what;
    for (int offset = -4; offset < 22; offset++) begin
      old_config = random_config() & TOP_CONFIG_MASK;
      write_config(old_config);
      update_and_wait(old_config, "update ahead of a ring reset");
      core_rst_n = 1'b0;
      ring_cycles(2);
      reset_time = $realtime + 5 * RING_HALF + 7.0;
      release_time = reset_time - offset * 5.0;
      what = $sformatf("ring reset %0.1f ns after the release, %s", offset * 5.0, unknown ? "unknown" : "mixed");
      fork
        begin
          #(reset_time - $realtime);
          ring_rst_n = 1'b0;
          ring_cycles(2);
          @(posedge ring_clk);
          #1;
          ring_rst_n = 1'b1;
        end
        begin
          #(release_time - $realtime);
          core_rst_n = 1'b1;
        end
        tear_held(reset_time, old_config, TOP_CONFIG_RESET, unknown);
        check_first_config(release_time, old_config, TOP_CONFIG_RESET, what);
      join
    end
  endtask

  initial begin
    #5ms;
    $fatal(1, "bench did not finish within 5ms");
  end

  initial begin
    logic kept_acknowledge;
    ring_word_t read_word;
    ring_word_t pattern;
    logic [TOP_CONFIG_BITS-1:0] value;
    logic [TOP_CONFIG_BITS-1:0] using_config;
    logic [PARTITION_STATUS_BITS-1:0] kept_snapshot;
    realtime release_time;

    top_live = TOP_STATUS_BITS'({2'b00, 4'($urandom), 1'b1});
    partition_bist = 4'($urandom);

    // both resets, asserted by an edge so that gated flops see them, and released together
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    wait (config_valid === 1'b1);
    check($realtime - release_time <= RESET_LOAD_LIMIT, "first load after power-up too late");
    check(config_q === TOP_CONFIG_RESET, $sformatf("power-up configuration %h", config_q));
    shift_ring('0, read_word);
    check(read_word === top_word({{TOP_STATUS_BITS{1'b0}}, 1'b0, TOP_CONFIG_RESET}), "frames after reset");

    // write, update and capture
    value = random_config();
    write_config(value);
    update_and_wait(value & TOP_CONFIG_MASK, "first update");
    capture_and_read("capture", read_word);
    check(read_word[PARTITION_FRAME_BITS +: TOP_CONFIG_BITS] === (value & TOP_CONFIG_MASK), "zero fields read back");
    $display("capture and update done");

    // a shift on the edge after the capture cancels it, and the late
    // acknowledge must not load over the shifted frames
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    shift_ring(pattern, read_word);
    ring_command(1'b1, 1'b0);
    @(negedge ring_clk);
    ring_capture <= 1'b0;
    ring_shift <= 1'b1;
    ring_si <= 1'b1;
    ring_cycles(12);
    shift_ring('0, read_word);
    pattern[PARTITION_LOADED] = 1'b0;
    pattern[PARTITION_FRAME_BITS + TOP_LOADED] = 1'b0;
    check(read_word === {1'b1, pattern[RING_BITS-1:1]}, "shift while pending: frames loaded or lost");
    capture_and_read("capture after a cancelled one", read_word);
    ring_command(1'b1, 1'b0);
    shift_ring(pattern, read_word);
    check(read_word[PARTITION_LOADED] === 1'b0 && read_word[PARTITION_FRAME_BITS + TOP_LOADED] === 1'b0,
          "shift while pending: loaded set in the shifted frames");
    ring_cycles(12);
    shift_ring('0, read_word);
    check(read_word === pattern, "shift while pending: shifted bits overwritten by a stray load");
    $display("shift while pending done");

    // core reset while pending, before the core acknowledges
    kept_snapshot = partition_snapshot;
    shift_ring(pattern, read_word);
    ring_command(1'b1, 1'b0);
    #2;
    assert_core_reset(120.0);
    check(partition_snapshot === kept_snapshot, "snapshot changed by a core reset");
    kept_acknowledge = partition_capture_ack;
    repeat (20) @(posedge core_clk);
    check(partition_capture_ack === kept_acknowledge, "request toggled before a core reset acknowledged");
    ring_cycles(12);
    shift_ring('0, read_word);
    check(read_word[PARTITION_LOADED] === 1'b0 && read_word[PARTITION_FRAME_BITS + TOP_LOADED] === 1'b0,
          "core reset before the acknowledge: loaded set");
    pattern[PARTITION_LOADED] = 1'b0;
    pattern[PARTITION_FRAME_BITS + TOP_LOADED] = 1'b0;
    check(read_word === pattern, "core reset before the acknowledge: frame changed");
    capture_and_read("capture after a core reset", read_word);

    // core reset while pending, with the acknowledge already on its way
    shift_ring(pattern, read_word);
    ring_command(1'b1, 1'b0);
    #40;
    check(top_capture_ack !== u_top_node.ack_sync, "acknowledge not yet crossing");
    assert_core_reset(60.0);
    ring_cycles(12);
    shift_ring('0, read_word);
    check(read_word === pattern, "core reset after the acknowledge: frame changed or loaded");
    capture_and_read("capture after a second core reset", read_word);

    // a one-cycle core reset pulse with the acknowledge on its way cancels
    // the capture, with the acknowledge at either value
    for (int parity = 0; parity < 2; parity++) begin
      shift_ring(pattern, read_word);
      ring_command(1'b1, 1'b0);
      #40;
      assert_core_reset(2 * CORE_HALF);
      ring_cycles(12);
      shift_ring('0, read_word);
      check(read_word === pattern, $sformatf("short core reset %0d: capture not cancelled", parity));
      capture_and_read("capture after a short core reset", read_word);
    end

    // a one-cycle core reset pulse with the acknowledge on its way, and a
    // new capture as soon as the node takes one again: the acknowledge of
    // the reset must not load the copy made before it
    shift_ring(pattern, read_word);
    ring_command(1'b1, 1'b0);
    #40;
    assert_core_reset(2 * CORE_HALF);
    ring_cycles(4);
    capture_and_read("capture after a short core reset", read_word);

    // a capture on the first edge after a core reset ends is cancelled
    shift_ring(pattern, read_word);
    @(posedge ring_clk);
    #10;
    assert_core_reset(100.0);
    ring_command(1'b1, 1'b0);
    ring_cycles(12);
    shift_ring('0, read_word);
    check(read_word === pattern, "capture right after a core reset: loaded");
    capture_and_read("capture after the cancelled one", read_word);
    $display("core reset while pending done");

    // ring reset while pending, then a read from the first edge after it
    using_config = config_q;
    ring_command(1'b1, 1'b0);
    #5;
    ring_rst_n = 1'b0;
    ring_cycles(2);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    shift_ring('0, read_word);
    check(read_word === top_word({{TOP_STATUS_BITS{1'b0}}, 1'b0, TOP_CONFIG_RESET}), "frames after a ring reset");
    check(held_config === TOP_CONFIG_RESET, "held configuration after a ring reset");
    check(config_q === using_config && config_valid, "core configuration changed by a ring reset");
    ring_cycles(12);
    shift_ring('0, read_word);
    check(read_word === '0, "stray load after a ring reset");
    capture_and_read("capture after a ring reset", read_word);
    $display("ring reset while pending done");

    // core reset alone after an odd and after an even number of updates
    for (int updates = 0; updates < 2; updates++) begin
      value = random_config();
      write_config(value);
      update_and_wait(value & TOP_CONFIG_MASK, "update before a core reset");
      check(update_toggle === 1'(updates == 0), "update flag parity");
      core_reset_reload(value & TOP_CONFIG_MASK, $sformatf("core reset after update %0d", updates));
    end

    // an update taken while the core is in reset is not lost
    value = random_config();
    core_rst_n = 1'b0;
    write_config(value);
    ring_command(1'b0, 1'b1);
    ring_cycles(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    wait_first_load(release_time, "update during a core reset");
    check(config_q === (value & TOP_CONFIG_MASK), "update during a core reset: configuration");

    // core reset ends from 45 ns before to 20 ns after an update edge, so the
    // update meets the flush or the first load
    for (int offset = 0; offset < 14; offset++) begin
      value = random_config();
      write_config(value);
      core_rst_n = 1'b0;
      ring_cycles(2);
      fork
        ring_command(1'b0, 1'b1);
        begin
          #(30.0 + offset * 5.0);
          core_rst_n = 1'b1;
        end
      join
      ring_cycles(4);
      check(config_valid && config_q === (value & TOP_CONFIG_MASK),
            $sformatf("core reset ends %0.1f ns after an update: configuration %h", offset * 5.0 - 45.0, config_q));
    end
    $display("core reset alone done");

    // ring reset alone after an odd and after an even number of updates
    for (int updates = 0; updates < 2; updates++) begin
      check(update_toggle === 1'(updates == 0), "update flag parity before a ring reset");
      using_config = config_q;
      @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b0;
      ring_cycles(2);
      @(posedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      check(config_valid && config_q === using_config, "core configuration changed by a ring reset");
      // defaults are taken by an update on the first edge after the reset
      update_and_wait(TOP_CONFIG_RESET, "update on the first edge after a ring reset");
      check(config_valid, "configuration lost by a ring reset");
      if (updates == 0) begin
        ring_cycles(4);
        value = random_config();
        write_config(value);
        update_and_wait(value & TOP_CONFIG_MASK, "update after a ring reset");
      end
    end
    check(using_config !== TOP_CONFIG_RESET, "drawn configuration equals the defaults, so the ring reset check proves nothing");
    $display("ring reset alone done");

    // the held configuration torn by an update or a ring reset around the first load
    for (int unknown = 0; unknown < 2; unknown++) begin
      update_at_first_load(1'(unknown));
      ring_reset_at_first_load(1'(unknown));
    end
    $display("first load against a torn held configuration done");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
