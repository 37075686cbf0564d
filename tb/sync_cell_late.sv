// Synchronizer with the silicon's late resolution

module sync_cell #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    // A change of d that the first flip-flop samples at edge 1 reaches q at edge 2, as in
    // rtl/sync_cell.sv, or at edge 3 when the first flip-flop resolves late. +sync_latency=late
    // delays every change, +sync_latency=random each change with a chance of one half from
    // +sync_seed. The draws for the next two changes are made ahead of them (next_late and
    // following_late), so that a testbench can time its checks before the changes come. A change that follows a late one
    // by a single edge is delayed whatever its draw, because it would otherwise land on the
    // same edge and the level between them would be lost.
    localparam int MODE_NORMAL = 0;
    localparam int MODE_LATE = 1;
    localparam int MODE_RANDOM = 2;

    int mode = MODE_NORMAL;
    int unsigned random_state = 32'h1;
    logic first_q;
    logic second_q;
    logic third_q;
    logic late_select;
    bit sampled_change;
    bit sampled_late;

    // Draws of the next two changes, extra edge of the last change sampled, and the changes
    // that took one
    bit next_late = 1'b0;
    bit following_late = 1'b0;
    bit change_late = 1'b0;
    int late_changes = 0;

    function automatic int unsigned name_hash(string name);
        int unsigned hash = 32'h811C9DC5;
        foreach (name[index])
            hash = (hash ^ name[index]) * 32'h01000193;
        return hash;
    endfunction

    function automatic bit draw_late();
        if (mode != MODE_RANDOM)
            return mode == MODE_LATE;
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[16];
    endfunction

    // Read the mode
    initial begin
        string setting;
        int unsigned seed;
        if ($value$plusargs("sync_latency=%s", setting)) begin
            if (setting == "late")
                mode = MODE_LATE;
            else if (setting == "random")
                mode = MODE_RANDOM;
            else if (setting != "normal")
                $fatal(1, "sync_cell: +sync_latency=%s is not normal, late or random", setting);
        end
        seed = 1;
        void'($value$plusargs("sync_seed=%d", seed));
        random_state = name_hash($sformatf("%m")) ^ (seed * 32'h9E3779B9);
        if (random_state == 0)
            random_state = 32'h1;
        next_late = draw_late();
        following_late = draw_late();
    end

    // Pass each sampled change on at the second or third edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= RESET_VALUE;
            second_q <= RESET_VALUE;
            third_q <= RESET_VALUE;
            late_select <= 1'b0;
            sampled_change <= 1'b0;
            sampled_late <= 1'b0;
        end else begin
            bit late;
            late = 1'b0;
            if (d != first_q) begin
                late = next_late || (sampled_change && sampled_late);
                next_late = following_late;
                following_late = draw_late();
                change_late <= late;
                if (late)
                    late_changes <= late_changes + 1;
            end
            sampled_change <= (d != first_q);
            sampled_late <= late;

            first_q <= d;
            second_q <= first_q;
            third_q <= second_q;

            // Take the third flip-flop while a late change is in it
            late_select <= sampled_change && sampled_late;
        end
    end

    assign q = late_select ? third_q : second_q;

endmodule
