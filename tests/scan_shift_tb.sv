module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_CHAIN = 4096;
  localparam int ERROR_LIMIT = 20;

  logic         shift_clk;
  logic         core_rst_n;
  // functional ports held idle, their outputs are not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  logic         s_cur_tready;
  logic         s_ref_tready;
  logic [127:0] m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic [1:0]   m_out_tid;
  logic         ring_so;
  logic         bist_done;
  logic         bist_fail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         ring_rst_n;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  // both clock ports take the one shift clock, in phase
  motion_search dut (
    .core_clk    (shift_clk),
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
    .ring_clk    (shift_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_si     (1'b0),
    .ring_shift  (1'b0),
    .ring_capture(1'b0),
    .ring_update (1'b0),
    .ring_so     (ring_so),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_en     (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  logic shifted_in [CHAINS][MAX_CHAIN + PATTERN_BITS];
  logic shifted_out [CHAINS][MAX_CHAIN + PATTERN_BITS];
  int errors;

  // chain lengths and inversion from the netlist, one chain a line
  task automatic read_chains();
    string path;
    int file;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read the chain lengths from %s", path);
      $fatal(1, "no chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", flops, parity) != 2 || flops < 1 || flops > MAX_CHAIN) begin
        $display("SCAN FAIL: no valid length for chain %0d in %s", chain, path);
        $fatal(1, "bad chain lengths");
      end
      length[chain] = flops;
      inverted[chain] = parity != 0;
    end
    $fclose(file);
  endtask

  // shortest delay from scan_in to scan_out over the whole pattern, or 0 if none fits;
  // the chain number is an int that indexes arrays of 16
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int measured_length(int chain, int cycles);
    bit match;
    for (int delay = 1; delay <= cycles - PATTERN_BITS; delay++) begin
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        match = shifted_out[chain][t] === (shifted_in[chain][t - delay] ^ inverted[chain]);
      if (match) return delay;
    end
    return 0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    shift_clk = 1'b0;
    #(SHIFT_PERIOD_NS / 2.0);
    forever #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  end

  initial begin
    int cycles;
    int longest;
    int shortest;
    int found;
    void'($urandom(7));
    errors = 0;
    read_chains();
    longest = 0;
    shortest = MAX_CHAIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
    end
    cycles = longest + PATTERN_BITS;

    // shift mode, resets from the pins and released
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;

    // scan_in changes on the falling edge, scan_out is sampled before the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][t] = scan_out[chain];
        shifted_in[chain][t] = 1'($urandom);
        scan_in[chain] = shifted_in[chain][t];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      found = measured_length(chain, cycles);
      for (int t = length[chain]; t < cycles; t++) begin
        if (shifted_out[chain][t] !== (shifted_in[chain][t - length[chain]] ^ inverted[chain])) begin
          errors++;
          if (errors <= ERROR_LIMIT)
            $display("ERROR chain %0d: bit %0d came out as %b, %0d cycles after it went in as %b",
                     chain, t - length[chain], shifted_out[chain][t], length[chain], shifted_in[chain][t - length[chain]]);
        end
      end
      $display("chain %0d: %0d flops in the netlist, pattern seen after %0d cycles%s", chain, length[chain], found,
               found == length[chain] ? "" : " (mismatch)");
      if (found != length[chain]) errors++;
    end

    $display("chains: shortest %0d, longest %0d, spread %0.1f%%", shortest, longest,
             100.0 * real'(longest - shortest) / real'(shortest));
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d bits through each of %0d chains", PATTERN_BITS, CHAINS);
    end
    $finish;
  end

endmodule
