# Let the register port see a core reset one clk_reg edge late, so that it starts a request at edge 3
/^    \/\/ Synchronize the core reset level$/i\
    logic core_reset_late_n;\
\
    always_ff @(posedge clk_reg or negedge reg_rst_n) begin\
        if (!reg_rst_n) begin\
            core_reset_late_n <= 1'b0;\
        end else begin\
            core_reset_late_n <= core_reset_reg_n;\
        end\
    end\

s/^        \.d     (core_reset_reg_n),$/        .d     (core_reset_late_n),/
