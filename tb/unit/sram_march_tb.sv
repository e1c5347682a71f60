`timescale 1ns/1ps

module sram_march_tb;

  localparam int MACROS = 2;
  localparam int RUN_CYCLES = 1 + MACROS * 2562 + 3;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              bist_en = 1'b0;
  logic              bist_start = 1'b0;
  logic [MACROS-1:0] bist_sel;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic              bist_pattern;
  logic              bist_check;
  logic              bist_expect;
  logic [MACROS-1:0] bist_mismatch;
  logic              done;
  logic              fail;
  logic [MACROS-1:0] fail_macro;

  logic              req = 1'b0;
  logic              we = 1'b0;
  logic [7:0]        addr = '0;
  logic [63:0]       wdata = '0;
  logic [63:0]       wide_rdata;
  logic [31:0]       narrow_rdata;

  logic              stuck_wide = 1'b0;
  logic              stuck_narrow = 1'b0;
  int                errors = 0;

  always #3.57 clk = ~clk;

  march_bist #(
    .MACROS(MACROS)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_start   (bist_start),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch),
    .done         (done),
    .fail         (fail),
    .fail_macro   (fail_macro)
  );

  sram_wrapper #(
    .WIDTH(64)
  ) u_wide (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (req),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (wide_rdata),
    .bist_sel     (bist_sel[0]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[0])
  );

  sram_wrapper #(
    .WIDTH(32)
  ) u_narrow (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (req),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata[31:0]),
    .rdata        (narrow_rdata),
    .bist_sel     (bist_sel[1]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[1])
  );

  // stuck bits, reimposed on the array after every write
  always @(negedge clk) begin
    if (stuck_wide) begin
      u_wide.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][63] = 1'b0;
    end
    if (stuck_narrow) begin
      u_narrow.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][5] = 1'b1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    req <= 1'b1;
    we <= write;
    addr <= address;
    wdata <= data;
    @(negedge clk);
    req <= 1'b0;
    we <= 1'b0;
  endtask

  // read in cycle t, data in rdata in cycle t+3 and held after
  task automatic read_latency(input logic [7:0] address, input logic [63:0] expected);
    @(negedge clk);
    req <= 1'b1;
    we <= 1'b0;
    addr <= address;
    @(negedge clk);
    req <= 1'b0;
    @(negedge clk);
        check(wide_rdata !== expected, "wide rdata early at t+2");
    @(negedge clk);
        check(wide_rdata === expected, $sformatf("wide rdata %h at t+3, expected %h", wide_rdata, expected));
    check(narrow_rdata === expected[31:0], $sformatf("narrow rdata %h at t+3", narrow_rdata));
  endtask

  task automatic run_march(input logic [MACROS-1:0] expected_fail);
    int cycles;
    bist_en <= 1'b1;
    repeat (4) @(negedge clk);
    check(bist_sel == '0 && !bist_men, "controller not idle before the start");
    bist_start <= 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
            cycles++;
    end while (!done && cycles < RUN_CYCLES + 100);
    bist_start <= 1'b0;
    $display("march run: done after %0d cycles, fail %b, fail_macro %b", cycles, fail, fail_macro);
    check(cycles == RUN_CYCLES, $sformatf("done after %0d cycles, expected %0d", cycles, RUN_CYCLES));
    check(fail_macro == expected_fail, $sformatf("fail_macro %b, expected %b", fail_macro, expected_fail));
    check(fail == (expected_fail != '0), "fail does not match fail_macro");
    check(bist_sel == '0 && !bist_men, "controller not idle after the run");
    repeat (20) @(negedge clk);
    check(done, "done not sticky");
    bist_en <= 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    #1ms;
    $fatal(1, "bench did not finish within 1ms");
  end

  initial begin
    logic [63:0] word;

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // functional access and read latency
    word = {$urandom, $urandom};
    access(1'b1, 8'd10, word);
    read_latency(8'd10, word);
    access(1'b1, 8'd11, ~word);
    repeat (4) @(negedge clk);
    check(wide_rdata === word, "rdata not held across a write");

    // test mode keeps the array out of reach
    test_mode <= 1'b1;
    access(1'b1, 8'd10, ~word);
    repeat (3) @(negedge clk);
    test_mode <= 1'b0;
    read_latency(8'd11, ~word);
    read_latency(8'd10, word);

    // clean run, then one stuck bit in each macro
    run_march('0);
    stuck_narrow <= 1'b1;
    run_march(2'b10);
    stuck_narrow <= 1'b0;
    stuck_wide <= 1'b1;
    run_march(2'b01);
    stuck_wide <= 1'b0;
    run_march('0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
