module search_partition (core_clk, bc_valid, out_valid);
  input core_clk;
  input bc_valid;
  output out_valid;
  wire q;
  RM_IHPSG13_1P_256x64_c2_bm_bist u_reference ();
  RM_IHPSG13_1P_256x64_c2_bm_bist u_background ();
  RM_IHPSG13_1P_256x32_c2_bm_bist u_current ();
  sg13g2_dfrbpq_1 flop (.CLK(core_clk), .D(bc_valid), .RESET_B(1'b1), .Q(q));
  sg13g2_buf_1 driver (.A(q), .X(out_valid));
endmodule
