// SRAM BIST pin monitor

`timescale 1ns/1ps

package macro_bist_checks;

    localparam int GUARD_EDGES = 2;
    localparam int MESSAGE_LIMIT = 20;
    localparam int NONE = 1 << 30;

    // Set by the bench outside core reset and scan shift
    bit armed;

    string instances[$];
    bit a_seen[string];
    bit b_seen[string];
    int changes_of[string];

    int changes = 0;
    int least_before = NONE;
    int least_after = NONE;
    int violations = 0;
    string messages[$];

    function automatic void register(string path);
        instances.push_back(path);
        a_seen[path] = 1'b0;
        b_seen[path] = 1'b0;
        changes_of[path] = 0;
    endfunction

    function automatic void clear_records();
        foreach (instances[i]) begin
            a_seen[instances[i]] = 1'b0;
            b_seen[instances[i]] = 1'b0;
            changes_of[instances[i]] = 0;
        end
        changes = 0;
        least_before = NONE;
        least_after = NONE;
    endfunction

    function automatic void violation(string message);
        violations++;
        if (messages.size() < MESSAGE_LIMIT)
            messages.push_back(message);
    endfunction

endpackage

module macro_bist_monitor (
    input logic clock,
    input logic a_memory_enable,
    input logic a_bist_enable,
    input logic a_bist_memory_enable,
    input logic b_memory_enable,
    input logic b_bist_enable,
    input logic b_bist_memory_enable
);

    import macro_bist_checks::*;

    localparam string SUFFIX = ".u_bist_monitor";

    string path;
    logic a_previous = 1'bx;
    logic b_previous = 1'bx;
    int quiet_edges = 0;
    int since_change = NONE;

    // Register under the macro's own path
    initial begin
        path = $sformatf("%m");
        if (path.len() > SUFFIX.len() && path.substr(path.len() - SUFFIX.len(), path.len() - 1) == SUFFIX)
            path = path.substr(0, path.len() - SUFFIX.len() - 1);
        while (path.len() > 0 && path.getc(path.len() - 1) == " ")
            path = path.substr(0, path.len() - 2);
        register(path);
    end

    function automatic bit changed(logic previous, logic current);
        return !$isunknown(previous) && !$isunknown(current) && previous != current;
    endfunction

    // Sample at the falling edge what the macro takes at the next rising
    // edge. A zero-delay netlist's clock tree would otherwise race the
    // sample at the rising edge.
    always @(negedge clock) begin
        bit enables_high;
        bit a_changed;
        bit b_changed;

        if (!armed) begin
            a_previous = 1'bx;
            b_previous = 1'bx;
            quiet_edges = 0;
            since_change = NONE;
        end else begin
            enables_high = a_memory_enable !== 1'b0 || a_bist_memory_enable !== 1'b0
                || b_memory_enable !== 1'b0 || b_bist_memory_enable !== 1'b0;
            a_changed = changed(a_previous, a_bist_enable);
            b_changed = changed(b_previous, b_bist_enable);

            if (a_bist_enable === 1'b1)
                a_seen[path] = 1'b1;
            if (b_bist_enable === 1'b1)
                b_seen[path] = 1'b1;

            // check the edges before a change
            if (a_changed || b_changed) begin
                changes++;
                changes_of[path]++;
                if (quiet_edges < least_before)
                    least_before = quiet_edges;
                if (quiet_edges < GUARD_EDGES)
                    violation($sformatf("%s: memory enable high %0d edge(s) before the %s_BIST_EN %s at %0.1f ns",
                        path, quiet_edges + 1, a_changed ? "A" : "B",
                        (a_changed ? a_bist_enable : b_bist_enable) ? "rise" : "fall", $realtime));
                since_change = 0;
            end

            // check the change edge and the edges after it
            if (enables_high && since_change < NONE) begin
                if (since_change < least_after)
                    least_after = since_change;
                if (since_change <= GUARD_EDGES)
                    violation($sformatf("%s: memory enable high at %0.1f ns, %0d edge(s) after a BIST_EN change",
                        path, $realtime, since_change));
                since_change = NONE;
            end

            quiet_edges = enables_high ? 0 : quiet_edges + 1;
            if (since_change < NONE)
                since_change++;
            a_previous = a_bist_enable;
            b_previous = b_bist_enable;
        end
    end

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist macro_bist_monitor u_bist_monitor (
    .clock                (A_CLK),
    .a_memory_enable      (A_MEN),
    .a_bist_enable        (A_BIST_EN),
    .a_bist_memory_enable (A_BIST_MEN),
    .b_memory_enable      (B_MEN),
    .b_bist_enable        (B_BIST_EN),
    .b_bist_memory_enable (B_BIST_MEN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_bist_monitor u_bist_monitor (
    .clock                (A_CLK),
    .a_memory_enable      (A_MEN),
    .a_bist_enable        (A_BIST_EN),
    .a_bist_memory_enable (A_BIST_MEN),
    .b_memory_enable      (B_MEN),
    .b_bist_enable        (B_BIST_EN),
    .b_bist_memory_enable (B_BIST_MEN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist macro_bist_monitor u_bist_monitor (
    .clock                (A_CLK),
    .a_memory_enable      (A_MEN),
    .a_bist_enable        (A_BIST_EN),
    .a_bist_memory_enable (A_BIST_MEN),
    .b_memory_enable      (B_MEN),
    .b_bist_enable        (B_BIST_EN),
    .b_bist_memory_enable (B_BIST_MEN)
);
