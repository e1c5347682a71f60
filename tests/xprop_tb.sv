module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 7.14;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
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
  // the data bus is not a control output and is left unchecked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] m_out_tdata;
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic         ring_capture;
  logic         ring_update;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
  logic         bist_en;
  logic         bist_start;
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
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  int errors;
  int cycle;

  task automatic report(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s is %b after reset", cycle, name, value);
    end
  endtask

  task automatic check_outputs();
    report("s_cur_tready", s_cur_tready);
    report("s_ref_tready", s_ref_tready);
    report("m_out_tvalid", m_out_tvalid);
    report("m_out_tlast", m_out_tlast);
    report("m_out_tuser", m_out_tuser);
    report("m_out_tid[0]", m_out_tid[0]);
    report("m_out_tid[1]", m_out_tid[1]);
    report("ring_so", ring_so);
    report("bist_done", bist_done);
    report("bist_fail", bist_fail);
    for (int chain = 0; chain < 16; chain++) report($sformatf("scan_out[%0d]", chain), scan_out[chain]);
  endtask

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // one ring capture in the checked window
  initial begin
    ring_capture = 1'b0;
    wait (core_rst_n === 1'b1);
    repeat (4) @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
  end

  // inputs known from time 0, both resets asserted
  initial begin
    errors = 0;
    cycle = 0;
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
    m_out_tready = 1'b1;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;

    // each reset released on a falling edge of its own clock
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    // from the first cycle after the core reset ends
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs();
    end

    if (errors > 0) begin
      $display("XPROP FAIL: %0d unknown control output samples", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
