# Hold A_BIST_EN of the upper bank's slice 1 at 0 (mutant 16), through a
# parameter that only the partition's instance of the data bank sets
/^module sram_1024x32 (/ s/(/#(parameter bit A_BIST_EN_LOW = 0) (/
/^module sram_1024x32 /,/^endmodule/ s/\.A_BIST_EN   (bist_enable)/.A_BIST_EN   (A_BIST_EN_LOW ? 1'b0 : bist_enable)/
/^module data_bank (/ s/(/#(parameter bit SLICE1_A_BIST_EN_LOW = 0) (/
/^module data_bank /,/^endmodule/ s/sram_1024x32 u_slice1 (/sram_1024x32 #(.A_BIST_EN_LOW(SLICE1_A_BIST_EN_LOW)) u_slice1 (/
/^module upper_bank /,/^endmodule/ s/data_bank u_bank (/data_bank #(.SLICE1_A_BIST_EN_LOW(1)) u_bank (/
