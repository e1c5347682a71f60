`timescale 1ns/1ps

module sram_rule_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_sel = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_pattern = 1'b0;
  logic [31:0] rdata;
  logic        bist_mismatch;

  always #3.57 clk = ~clk;

  sram_wrapper #(
    .WIDTH(32)
  ) u_wrapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .req          (1'b0),
    .we           (1'b0),
    .addr         (8'd0),
    .wdata        (32'd0),
    .rdata        (rdata),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (1'b0),
    .bist_expect  (1'b0),
    .bist_mismatch(bist_mismatch)
  );

  task automatic write_word(input logic [7:0] address, input logic value);
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_addr <= address;
    bist_pattern <= value;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
  endtask

  initial begin
    #10us;
    $fatal(1, "bench did not finish within 10us");
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // legal: one quiet cycle on either side of each select change
    bist_sel <= 1'b1;
    @(negedge clk);
    write_word(8'd3, 1'b1);
    @(negedge clk);
    bist_sel <= 1'b0;
    @(negedge clk);
    write_word(8'd3, 1'b0);
    @(negedge clk);
    $display("legal select sequence accepted");
    $display("BENCH EXPECTS FAILURE");

    // illegal: a write in the cycle in which the select rises
    bist_sel <= 1'b1;
    write_word(8'd4, 1'b1);
    repeat (4) @(negedge clk);
    $display("illegal select sequence driven");
    $finish;
  end

endmodule
