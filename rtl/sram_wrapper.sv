module sram_wrapper #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_sel,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic             bist_mismatch
);

  logic             men_q;
  logic             wen_q;
  logic             ren_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             bist_sel_q;
  logic             bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [7:0]       bist_addr_q;
  logic             bist_pattern_q;
  logic [WIDTH-1:0] dout;
  logic [WIDTH-1:0] dout_q;
  logic             macro_men;
  logic             macro_bist_men;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      bist_sel_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
      bist_sel_q <= bist_sel;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // scan shift must never access the array
  assign macro_men = men_q & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;

  // the macro holds DOUT between reads, so the capture needs no enable
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign rdata = dout_q;

  // march compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check & (dout_q != {WIDTH{bist_expect}});
    end
  end

  // macro
  if (WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_men),
      .A_WEN      (wen_q),
      .A_REN      (ren_q),
      .A_ADDR     (addr_q),
      .A_DIN      (wdata_q),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_sel_q),
      .A_BIST_MEN (macro_bist_men),
      .A_BIST_WEN (bist_wen_q),
      .A_BIST_REN (bist_ren_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN ({64{bist_pattern_q}}),
      .A_BIST_BM  ({64{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_men),
      .A_WEN      (wen_q),
      .A_REN      (ren_q),
      .A_ADDR     (addr_q),
      .A_DIN      (wdata_q),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_sel_q),
      .A_BIST_MEN (macro_bist_men),
      .A_BIST_WEN (bist_wen_q),
      .A_BIST_REN (bist_ren_q),
      .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN ({32{bist_pattern_q}}),
      .A_BIST_BM  ({32{1'b1}})
    );
  end

  // no access in the cycle before or after A_BIST_EN changes
  // the case equality skips the first edge of a clock that was stopped in reset, which has no history
  bist_select_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(($past(rst_n) === 1'b1) && (bist_sel_q !== $past(bist_sel_q)) && (macro_men || macro_bist_men || $past(macro_men || macro_bist_men)))
  );

endmodule
