module txb (clk_core, scan_in, scan_out);
  input clk_core;
  input [5:0] scan_in;
  output [5:0] scan_out;
  upper_bank u_upper_bank ( .clk(clk_core) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_lower_bank_u_slice0 ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_lower_bank_u_slice1 ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_lower_bank_u_slice2 ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_lower_bank_u_slice3 ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_256x32_c2_bm_bist u_pointers ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_512x16_c2_bm_bist u_next ( .A_CLK(clk_core) );
  RM_IHPSG13_2P_512x16_c2_bm_bist u_free ( .A_CLK(clk_core) );
  sg13g2_dfrbpq_1 ingress_q ( .CLK(clk_core) );
endmodule
