module upper_bank (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank_u_slice0 ( .A_CLK(clk) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank_u_slice1 ( .A_CLK(clk) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank_u_slice2 ( .A_CLK(clk) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_bank_u_slice3 ( .A_CLK(clk) );
  sg13g2_dfrbpq_1 write_enable_q ( .CLK(clk) );
endmodule
