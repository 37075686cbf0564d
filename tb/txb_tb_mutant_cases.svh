// Egress read-order cases

    // The interface allows up to 4 idle cycles after a grant of fewer than 4 beats, but here the
    // design leaves none, because the short grant's cursor entry is read while the first grant's
    // read of its next block is still in flight. The check holds that read order, so a change to
    // the read scheduling must renew it.
    task automatic short_grant_after_block_crossing();
        int short_budgets [3] = '{1, 16, 32};
        int crossing_queue = 150;
        int short_queue = 151;
        int third_queue = 152;
        int worst = 0;

        note("short grant after a block crossing: idle cycles before the grant behind it");
        foreach (short_budgets[i]) begin
            string what;
            int gap;
            what = $sformatf("short grant of %0d bytes after a block crossing", short_budgets[i]);

            // Fill three queues with whole blocks
            send_sdu(crossing_queue, 512);
            send_sdu(short_queue, 256);
            send_sdu(third_queue, 512);
            wait_core(12);

            // Request the three grants back to back
            open_window();
            request(crossing_queue, 96);
            request(short_queue, short_budgets[i]);
            request(third_queue, 64);
            wait_grants();
            close_window(what, 0, 0, 0, worst);

            // Count the idle cycles before the third grant
            if (window_grants.size() != 3) begin
                fail($sformatf("%s: %0d grants seen, expected 3", what, window_grants.size()));
            end else begin
                gap = int'(window_grants[2].first - window_grants[1].last) - 1;
                note($sformatf("%s: %0d idle cycles before queue %0d", what, gap, third_queue));
                if (gap != 0)
                    fail($sformatf("%s: %0d idle cycles before queue %0d, expected none", what, gap, third_queue));
            end

            // Return the blocks
            empty_queue(crossing_queue);
            empty_queue(short_queue);
            empty_queue(third_queue);
        end
    endtask
