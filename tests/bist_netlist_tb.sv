module bist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 7.14;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int BIST_CYCLES = 10240;
  localparam int BIST_TOLERANCE = 16;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 32;

  logic         core_clk;
  logic         core_rst_n;
  // functional outputs are not looked at in this run
  /* verilator lint_off UNUSEDSIGNAL */
  logic         s_cur_tready;
  logic         s_ref_tready;
  logic [127:0] m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic [1:0]   m_out_tid;
  logic         ring_so;
  logic [15:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         ring_clk;
  logic         ring_rst_n;
  logic         bist_en;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  motion_search dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .s_cur_tdata ('0),
    .s_cur_tvalid(1'b0),
    .s_cur_tlast (1'b0),
    .s_cur_tuser (1'b0),
    .s_cur_tready(s_cur_tready),
    .s_ref_tdata ('0),
    .s_ref_tvalid(1'b0),
    .s_ref_tlast (1'b0),
    .s_ref_tuser (1'b0),
    .s_ref_tready(s_ref_tready),
    .m_out_tdata (m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast (m_out_tlast),
    .m_out_tuser (m_out_tuser),
    .m_out_tid   (m_out_tid),
    .m_out_tready(1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (1'b0),
    .ring_shift  (1'b0),
    .ring_capture(1'b0),
    .ring_update (1'b0),
    .ring_so     (ring_so),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // one stuck bit in the background window of partition 2, reimposed after every write
  bit stuck;
  int stuck_address;
  int stuck_bit;
  bit stuck_value;

  always @(negedge core_clk) begin
    if (stuck)
      dut.u_partition2.\u_window.u_background.g_macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
  end

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    int cycles;
    int value;
    bit expect_fail;
    bit failed;

    stuck = $value$plusargs("stuck_address=%d", stuck_address);
    if (stuck) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", value)) value = 0;
      stuck_value = value != 0;
      $display("stuck bit: partition 2 background window, address %0d, bit %0d, value %0d",
               stuck_address, stuck_bit, stuck_value);
    end
    expect_fail = $test$plusargs("expect_fail");
    failed = 1'b0;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    // bist_en changes only while the core is idle
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    bist_en = 1'b1;
    repeat (8) @(negedge core_clk);
    bist_start = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_CYCLES + 4 * BIST_TOLERANCE) begin
      @(negedge core_clk);
      cycles++;
    end

    $display("bist_done %b after %0d cycles, bist_fail %b", bist_done, cycles, bist_fail);
    if (bist_done !== 1'b1) begin
      $display("ERROR: bist_done did not rise within %0d cycles", BIST_CYCLES + 4 * BIST_TOLERANCE);
      failed = 1'b1;
    end else if (cycles > BIST_CYCLES + BIST_TOLERANCE || cycles < BIST_CYCLES - BIST_TOLERANCE) begin
      $display("ERROR: bist_done rose %0d cycles after bist_start, not within %0d of %0d",
               cycles, BIST_TOLERANCE, BIST_CYCLES);
      failed = 1'b1;
    end
    if (bist_fail !== expect_fail) begin
      $display("ERROR: bist_fail is %b, %b expected", bist_fail, expect_fail);
      failed = 1'b1;
    end

    if (failed) begin
      $display("BIST FAIL");
      $error("memory BIST run failed");
    end else begin
      $display("BIST PASS: bist_done after %0d cycles, bist_fail %b as expected", cycles, bist_fail);
    end
    $finish;
  end

endmodule
