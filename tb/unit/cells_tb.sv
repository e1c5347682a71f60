`timescale 1ns/1ps

module cells_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic data = 1'b0;
  logic gated_clk;
  logic rst_n_out;
  logic synchronized;
  int   gated_edges = 0;
  int   errors = 0;

  always #3.57 clk = ~clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  synchronizer #(
    .STAGES     (3),
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_out),
    .d    (data),
    .q    (synchronized)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic count_gated(input int cycles, input int expected, input string what);
    int first;
    first = gated_edges;
    repeat (cycles) @(negedge clk);
    check(gated_edges - first == expected, $sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - first, expected));
  endtask

  initial begin
    #1ms;
    $fatal(1, "bench did not finish within 1ms");
  end

  initial begin
    // clock gate: enable and test enable each open it, a glitch-free stop
    repeat (2) @(negedge clk);
    count_gated(4, 0, "gate closed");
    enable <= 1'b1;
    count_gated(4, 4, "gate enabled");
    enable <= 1'b0;
    test_enable <= 1'b1;
    count_gated(4, 4, "gate in test");
    test_enable <= 1'b0;
    count_gated(4, 0, "gate closed again");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gated_clk === 1'b0, "gate opened within a high clock phase");
    @(negedge clk);
    enable <= 1'b0;

    // reset synchronizer: asynchronous assertion, release after two edges
    check(rst_n_out === 1'b0, "reset not asserted");
    @(negedge clk);
    rst_n_in <= 1'b1;
    @(negedge clk);
    check(rst_n_out === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_n_out === 1'b1, "reset not released after two edges");
    check(synchronized === 1'b1, "synchronizer reset value");

    // synchronizer latency
    data <= 1'b0;
    repeat (2) @(negedge clk);
    #0;
    check(synchronized === 1'b1, "synchronizer output too early");
    @(negedge clk);
    check(synchronized === 1'b0, "synchronizer output after three stages");

    #1.3;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0 && synchronized === 1'b1, "asynchronous reset assertion");

    // test mode takes the reset from the pin
    test_mode <= 1'b1;
    @(negedge clk);
    rst_n_in <= 1'b1;
    #0.1;
    check(rst_n_out === 1'b1, "test mode does not bypass the reset synchronizer");
    rst_n_in <= 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "test mode reset not from the pin");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
