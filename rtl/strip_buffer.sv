module strip_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_en,
  input  logic         read_req,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data,
  input  logic         write_req,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic         write_grant,
  input  logic [1:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch
);

  logic       access;
  logic       active;
  logic [7:0] addr;
  logic [2:0] access_q;
  logic       memory_clk;
  logic       select_q;
  logic       write_hold;
  logic       write_taken;

  // ingress writes wait while BIST owns the macros: from the edge that first samples bist_en
  // high, so that a beat taken at that edge stays in the ingress queue through the run and is
  // written after it, and until a cycle after the selects clear, for the wrappers' quiet cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= |bist_sel;
    end
  end

  assign write_hold = bist_en | (|bist_sel) | select_q;

  // broadcast read before ingress write
  assign write_taken = write_req & ~write_hold;
  assign write_grant = write_taken & ~read_req;
  assign access = read_req | write_taken;
  assign addr = read_req ? read_addr : write_addr;

  // the clock runs until the pin and capture registers are idle again, and while a
  // select is set, so that a controller stopped by bist_en falling still clears the
  // wrappers' test pins
  assign active = access | (|bist_sel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
    end else begin
      access_q <= {access_q[1:0], active};
    end
  end

  // clocked in reset too, so the wrapper's pin registers start known
  clock_gate u_memory_gate (
    .clk        (clk),
    .enable     (~rst_n | active | (|access_q) | bist_en),
    .test_enable(test_mode),
    .gated_clk  (memory_clk)
  );

  // reference and background in lockstep at one address
  sram_wrapper #(
    .WIDTH(64)
  ) u_reference (
    .clk          (memory_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (access),
    .we           (~read_req),
    .addr         (addr),
    .wdata        (write_data[63:0]),
    .rdata        (read_data[63:0]),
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
    .WIDTH(64)
  ) u_background (
    .clk          (memory_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (access),
    .we           (~read_req),
    .addr         (addr),
    .wdata        (write_data[127:64]),
    .rdata        (read_data[127:64]),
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

endmodule
