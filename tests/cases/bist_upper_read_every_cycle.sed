# Read the upper bank's data bank in every cycle (mutant 15). A parameter set
# only on the partition's instance leaves the lower bank as it is.
/^module data_bank (/ s/(/#(parameter bit READ_EVERY_CYCLE = 0) (/
/^module data_bank /,/^endmodule/ s/read_enable_q   <= read_enable;/read_enable_q   <= READ_EVERY_CYCLE ? 1'b1 : read_enable;/
/^module upper_bank /,/^endmodule/ s/data_bank u_bank (/data_bank #(.READ_EVERY_CYCLE(1)) u_bank (/
