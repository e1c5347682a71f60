module sram_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire launch;
  wire [31:0] dout;
  wire read_0;
  wire read_1;
  wire read_2;
  wire read_3;
  wire read_4;
  wire read_5;
  wire read_6;
  wire read_7;
  wire read_8;
  wire read_9;
  wire read_10;
  wire read_11;
  wire read_12;

  sg13g2_dfrbpq_1 launch_q (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(launch));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(launch),
    .A_WEN(launch),
    .A_REN(launch),
    .A_ADDR({launch, launch, launch, launch, launch, launch, launch, launch}),
    .A_DIN({launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch, launch}),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(clk),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );

  // read data through twelve buffers, far more logic than a capture flop at the pins allows
  assign read_0 = dout[0];
  sg13g2_buf_1 read_buffer_0 (.A(read_0), .X(read_1));
  sg13g2_buf_1 read_buffer_1 (.A(read_1), .X(read_2));
  sg13g2_buf_1 read_buffer_2 (.A(read_2), .X(read_3));
  sg13g2_buf_1 read_buffer_3 (.A(read_3), .X(read_4));
  sg13g2_buf_1 read_buffer_4 (.A(read_4), .X(read_5));
  sg13g2_buf_1 read_buffer_5 (.A(read_5), .X(read_6));
  sg13g2_buf_1 read_buffer_6 (.A(read_6), .X(read_7));
  sg13g2_buf_1 read_buffer_7 (.A(read_7), .X(read_8));
  sg13g2_buf_1 read_buffer_8 (.A(read_8), .X(read_9));
  sg13g2_buf_1 read_buffer_9 (.A(read_9), .X(read_10));
  sg13g2_buf_1 read_buffer_10 (.A(read_10), .X(read_11));
  sg13g2_buf_1 read_buffer_11 (.A(read_11), .X(read_12));
  sg13g2_dfrbpq_1 capture_q (.CLK(clk), .D(read_12), .RESET_B(rst_n), .Q(q));
endmodule
