module current_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // block words from the port registers, held there for two cycles at least
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [31:0] write_data,

  // search reads, one every other cycle at most
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic       held;
  logic       write_now;
  logic       write_buffer;
  logic [7:0] access_addr;

  // a word that meets a read is written in the next cycle, which has no read
  assign write_now = (write_valid & ~read_req) | held;
  assign access_addr = read_req ? read_addr : {write_buffer, write_addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      held <= write_valid & read_req;
      if (write_now && write_addr == 7'd127) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  sram_wrapper #(
    .WIDTH(32)
  ) u_current (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (read_req | write_now),
    .we           (~read_req),
    .addr         (access_addr),
    .wdata        (write_data),
    .rdata        (read_data),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch)
  );

  held_write_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(held && (read_req || write_valid))
  );

endmodule
