module search_partition (scan_in, scan_out);
 input [3:0] scan_in;
 output [3:0] scan_out;

 assign scan_out = scan_in;
endmodule

module motion_search (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire extra_q;

 sg13g2_sdfrbpq_1 extra_flop (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en), .Q(extra_q));
 sg13g2_sdfrbpq_1 chain_flop_0 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(extra_q), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 chain_flop_1 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 chain_flop_2 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 chain_flop_3 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 chain_flop_4 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[4]), .SCE(scan_en), .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 chain_flop_5 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 chain_flop_6 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 chain_flop_7 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
 sg13g2_sdfrbpq_1 chain_flop_8 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[8]), .SCE(scan_en), .Q(scan_out[8]));
 sg13g2_sdfrbpq_1 chain_flop_9 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[9]), .SCE(scan_en), .Q(scan_out[9]));
 sg13g2_sdfrbpq_1 chain_flop_10 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[10]), .SCE(scan_en), .Q(scan_out[10]));
 sg13g2_sdfrbpq_1 chain_flop_11 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[11]), .SCE(scan_en), .Q(scan_out[11]));
 sg13g2_sdfrbpq_1 chain_flop_12 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[12]), .SCE(scan_en), .Q(scan_out[12]));
 sg13g2_sdfrbpq_1 chain_flop_13 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[13]), .SCE(scan_en), .Q(scan_out[13]));
 sg13g2_sdfrbpq_1 chain_flop_14 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[14]), .SCE(scan_en), .Q(scan_out[14]));
 sg13g2_sdfrbpq_1 chain_flop_15 (.CLK(core_clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[15]), .SCE(scan_en), .Q(scan_out[15]));
endmodule
