module event_counters (
  input  logic        clk,
  input  logic        column_clk,
  input  logic        queue_clk,
  input  logic        port_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // each event is counted on a clock that runs whenever it can occur
  input  logic        mb_done,
  input  logic        search_cycle,
  input  logic        strip_wait,
  input  logic        block_wait,
  input  logic        output_wait,
  input  logic        idle,

  output logic [31:0] mbs_done,
  output logic [31:0] search_cycles,
  output logic [31:0] strip_wait_cycles,
  output logic [31:0] block_wait_cycles,
  output logic [31:0] output_wait_cycles,
  output logic [31:0] idle_cycles
);

  event_counter u_mbs_done (
    .clk        (port_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(mb_done),
    .count      (mbs_done)
  );

  event_counter u_search_cycles (
    .clk        (column_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(search_cycle),
    .count      (search_cycles)
  );

  event_counter u_strip_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(strip_wait),
    .count      (strip_wait_cycles)
  );

  event_counter u_block_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(block_wait),
    .count      (block_wait_cycles)
  );

  event_counter u_output_wait (
    .clk        (queue_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(output_wait),
    .count      (output_wait_cycles)
  );

  event_counter u_idle (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .count_event(idle),
    .count      (idle_cycles)
  );

endmodule
