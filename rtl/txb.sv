// Transmit buffer top level

module txb #(
    parameter int STAGING_DEPTH = 9
) (
    // Clocks and resets
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,

    // Ingress stream
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tkeep,
    input  logic [7:0]   s_axis_tdest,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // Fronthaul pass-through
    input  logic [159:0] fh_dl_in,
    output logic [159:0] fh_dl_out,

    // Read request
    input  logic         rd_req_valid,
    input  logic [7:0]   rd_req_queue,
    input  logic [15:0]  rd_req_bytes,
    output logic         rd_req_ready,

    // Egress stream
    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tkeep,
    output logic [7:0]   m_axis_tdest,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // Commands and responses
    input  logic         cmd_valid,
    input  logic [1:0]   cmd_op,
    input  logic [7:0]   cmd_queue,
    input  logic [15:0]  cmd_bytes,
    output logic         cmd_ready,
    output logic         rsp_valid,
    output logic [1:0]   rsp_op,
    output logic [7:0]   rsp_queue,
    output logic [15:0]  rsp_bytes,
    output logic [9:0]   rsp_blocks,
    output logic         rsp_error,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Power switch
    output logic         pwr_sw_en,
    input  logic         pwr_good,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out
);

    // Resets
    logic         core_rst_n;
    logic         reg_rst_n;
    logic         core_reset_reg_n;

    // Register access
    logic         access_valid;
    logic         access_write;
    logic [7:0]   access_address;
    logic [31:0]  access_write_data;
    logic [31:0]  access_read_data;
    logic         power_up_request;
    logic         power_down_request;
    logic         bist_request;
    logic [15:0]  pwr_good_cycles;
    logic [23:0]  pwr_timeout;

    // Power control
    logic         pwr_good_sync;
    logic         isolate;
    logic         upper_clock_enable;
    logic         upper_rst_n;
    logic         upper_clk;
    logic         upper_clock_gate_enable;
    logic         drain_active;
    logic         upper_enabled;
    logic         drain_start;
    logic         drain_done;
    logic         reseed_start;
    logic         reseed_busy;
    logic         upper_on;
    logic         upper_empty;
    logic         power_busy;
    logic         power_timeout;

    // Port enable and initialization
    logic         queue_init_busy;
    logic         free_init_busy;
    logic         init_busy;
    logic         init_started_q;
    logic         port_enable_q;
    logic         ports_open;
    logic         ports_quiet;
    logic         init_start;

    // BIST
    logic         bist_busy;
    logic         bist_waiting;
    logic         bist_active;
    logic         bist_enable;
    logic         bist_result_valid;
    logic [23:0]  bist_result;
    logic [15:0]  bist_cycles;
    logic         bist_bank_write_enable;
    logic [9:0]   bist_bank_write_address;
    logic [127:0] bist_bank_write_data;
    logic         bist_bank_read_enable;
    logic [9:0]   bist_bank_read_address;
    logic         bist32_write_enable;
    logic [7:0]   bist32_write_address;
    logic [31:0]  bist32_write_data;
    logic         bist32_read_enable;
    logic [7:0]   bist32_read_address;
    logic         bist16_write_enable;
    logic [8:0]   bist16_write_address;
    logic [15:0]  bist16_write_data;
    logic         bist16_read_enable;
    logic [8:0]   bist16_read_address;
    logic [31:0]  bist_pointers_data;
    logic [31:0]  bist_counts_data;
    logic [15:0]  bist_next_data;
    logic [15:0]  bist_free_data;

    // Banks
    logic         bank_write_enable;
    logic         bank_write_upper;
    logic [9:0]   bank_write_address;
    logic [127:0] bank_write_data;
    logic         bank_read_enable;
    logic         bank_read_upper;
    logic [9:0]   bank_read_address;
    logic         lower_write_enable;
    logic         upper_write_enable;
    logic [9:0]   any_write_address;
    logic [127:0] any_write_data;
    logic         lower_read_enable;
    logic         upper_read_enable;
    logic [9:0]   any_read_address;
    logic [127:0] lower_read_data;
    logic [127:0] upper_read_data_raw;
    logic [127:0] upper_read_data;
    logic         upper_scan_out_raw;
    logic         upper_scan_out;

    // Ingress and free list
    logic         alloc_valid;
    logic [8:0]   alloc_block;
    logic         alloc_take;
    logic         free_empty;
    logic [1:0]   spare_drop_count;
    logic [9:0]   free_count;
    logic         ingress_busy;
    logic         drop_event;
    logic         overflow_event;

    // Ingress and queue manager
    logic         link_valid;
    logic [8:0]   link_block;
    logic [15:0]  link_data;
    logic         enqueue_valid;
    logic [7:0]   enqueue_queue;
    logic [8:0]   enqueue_first;
    logic [8:0]   enqueue_last;
    logic [15:0]  enqueue_bytes;
    logic [9:0]   enqueue_blocks;
    logic         release_valid;
    logic [8:0]   release_first;
    logic [9:0]   release_blocks;
    logic         release_ready;

    // Queue manager and free list
    logic         free_valid;
    logic [8:0]   free_block;
    logic         free_ready;
    logic         free_mark;
    logic         free_cancel;
    logic         free_commit;
    logic         all_empty;
    logic         command_busy;
    logic         walk_busy;
    logic         ack_error_event;

    // Egress and queue manager
    logic         lookup_valid;
    logic [7:0]   lookup_queue;
    logic         lookup_forward;
    logic [8:0]   lookup_forward_block;
    logic [5:0]   lookup_forward_offset;
    logic         lookup_forward_at_end;
    logic         lookup_ready;
    logic         lookup_result_valid;
    logic [8:0]   lookup_cursor_block;
    logic [5:0]   lookup_cursor_offset;
    logic         lookup_at_end;
    logic [8:0]   lookup_tail_block;
    logic         lookup_empty;
    logic         update_valid;
    logic [7:0]   update_queue;
    logic [8:0]   update_block;
    logic [5:0]   update_offset;
    logic         update_block_end;
    logic         update_ready;
    logic         enqueue_link_valid;
    logic [8:0]   enqueue_link_block;
    logic [8:0]   enqueue_link_next;
    logic         next_read_enable;
    logic [8:0]   next_read_block;
    logic         next_read_grant;
    logic [15:0]  next_read_data;
    logic         next_read_waiting;
    logic         command_start;
    logic         command_hold;
    logic         rewind_mark;
    logic         tail_mark;
    logic [8:0]   tail_mark_block;
    logic         tail_mark_empty;
    logic [7:0]   command_queue;
    logic         command_grants_done;
    logic         command_request_waiting;
    logic         update_next_valid;
    logic [8:0]   update_next;
    logic         egress_busy;

    // Synchronize the resets
    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_n     (rst_reg_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n)
    );

    // Bring the core reset to the register clock
    // It asserts at once and releases two clk_reg edges after rst_core_n rises.
    reset_sync u_core_reset_reg_sync (
        .clk       (clk_reg),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_reg_n)
    );

    // Register port and registers
    register_port u_register_port (
        .clk_reg           (clk_reg),
        .reg_rst_n         (reg_rst_n),
        .core_reset_reg_n  (core_reset_reg_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    register_file u_register_file (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_read_data   (access_read_data),
        .ready              (ports_open),
        .init_busy          (init_busy),
        .all_empty          (all_empty),
        .command_busy       (command_busy),
        .free_count         (free_count),
        .upper_on           (upper_on),
        .upper_empty        (upper_empty),
        .power_busy         (power_busy),
        .power_timeout      (power_timeout),
        .isolated           (isolate),
        .pwr_sw_en          (pwr_sw_en),
        .pwr_good_sync      (pwr_good_sync),
        .bist_busy          (bist_busy),
        .drop_event         (drop_event),
        .overflow_event     (overflow_event),
        .ack_error_event    (ack_error_event),
        .bist_result_valid  (bist_result_valid),
        .bist_result        (bist_result),
        .bist_cycles        (bist_cycles),
        .power_up_request   (power_up_request),
        .power_down_request (power_down_request),
        .bist_request       (bist_request),
        .pwr_good_cycles    (pwr_good_cycles),
        .pwr_timeout        (pwr_timeout)
    );

    // Power sequencing
    power_control u_power_control (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .power_up_request   (power_up_request),
        .power_down_request (power_down_request),
        .pwr_good_cycles    (pwr_good_cycles),
        .pwr_timeout        (pwr_timeout),
        .pwr_good           (pwr_good),
        .pwr_sw_en          (pwr_sw_en),
        .pwr_good_sync      (pwr_good_sync),
        .isolate            (isolate),
        .upper_clock_enable (upper_clock_enable),
        .upper_rst_n        (upper_rst_n),
        .upper_enabled      (upper_enabled),
        .drain_start        (drain_start),
        .drain_done         (drain_done),
        .reseed_start       (reseed_start),
        .reseed_busy        (reseed_busy),
        .upper_on           (upper_on),
        .upper_empty        (upper_empty),
        .power_busy         (power_busy),
        .power_timeout      (power_timeout)
    );

    // Open the data ports once initialization has run and no BIST runs
    // The port stays closed until init_busy has been seen high, so it cannot open for a cycle before initialization starts.
    assign init_busy = queue_init_busy || free_init_busy;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            init_started_q <= 1'b0;
            port_enable_q  <= 1'b0;
        end else begin
            if (init_busy) begin
                init_started_q <= 1'b1;
            end
            port_enable_q <= init_started_q && !init_busy && !(bist_busy && !bist_waiting);
        end
    end

    // Close the ports for BIST from the edge at which the request takes effect
    // The ingress keeps its own enable while it finishes an SDU already begun.
    assign ports_open  = port_enable_q && !bist_busy && !bist_request;
    assign ports_quiet = !ingress_busy && !egress_busy && !command_busy && !walk_busy;

    // Memory BIST
    mbist u_mbist (
        .clk                   (clk_core),
        .rst_n                 (core_rst_n),
        .start                 (bist_request),
        .ports_quiet           (ports_quiet),
        .upper_on              (upper_on),
        .init_busy             (init_busy),
        .busy                  (bist_busy),
        .waiting               (bist_waiting),
        .active                (bist_active),
        .bist_enable           (bist_enable),
        .init_start            (init_start),
        .bank_write_enable     (bist_bank_write_enable),
        .bank_write_address    (bist_bank_write_address),
        .bank_write_data       (bist_bank_write_data),
        .bank_read_enable      (bist_bank_read_enable),
        .bank_read_address     (bist_bank_read_address),
        .lower_read_data       (lower_read_data),
        .upper_read_data       (upper_read_data),
        .table32_write_enable  (bist32_write_enable),
        .table32_write_address (bist32_write_address),
        .table32_write_data    (bist32_write_data),
        .table32_read_enable   (bist32_read_enable),
        .table32_read_address  (bist32_read_address),
        .pointers_read_data    (bist_pointers_data),
        .counts_read_data      (bist_counts_data),
        .table16_write_enable  (bist16_write_enable),
        .table16_write_address (bist16_write_address),
        .table16_write_data    (bist16_write_data),
        .table16_read_enable   (bist16_read_enable),
        .table16_read_address  (bist16_read_address),
        .next_read_data        (bist_next_data),
        .free_read_data        (bist_free_data),
        .result_valid          (bist_result_valid),
        .result                (bist_result),
        .cycles                (bist_cycles)
    );

    // Steer the bank buses
    // BIST drives both banks with one stimulus, and ingress and egress select a bank by the block's bank bit.
    assign lower_write_enable = bist_active ? bist_bank_write_enable : (bank_write_enable && !bank_write_upper);
    assign upper_write_enable = bist_active ? bist_bank_write_enable : (bank_write_enable && bank_write_upper);
    assign any_write_address  = bist_active ? bist_bank_write_address : bank_write_address;
    assign any_write_data     = bist_active ? bist_bank_write_data : bank_write_data;
    assign lower_read_enable  = bist_active ? bist_bank_read_enable : (bank_read_enable && !bank_read_upper);
    assign upper_read_enable  = bist_active ? bist_bank_read_enable : (bank_read_enable && bank_read_upper);
    assign any_read_address   = bist_active ? bist_bank_read_address : bank_read_address;

    // Lower bank
    data_bank u_lower_bank (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .bist_enable   (bist_enable),
        .write_enable  (lower_write_enable),
        .write_address (any_write_address),
        .write_data    (any_write_data),
        .read_enable   (lower_read_enable),
        .read_address  (any_read_address),
        .read_data     (lower_read_data)
    );

    // Gate the upper bank clock
    assign upper_clock_gate_enable = upper_clock_enable || test_mode;

    clock_gate u_upper_clock_gate (
        .clk         (clk_core),
        .enable      (upper_clock_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    // Upper bank on the switched rail
    upper_bank u_upper_bank (
        .clk           (upper_clk),
        .rst_n         (upper_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5]),
        .scan_out      (upper_scan_out_raw),
        .bist_enable   (bist_enable),
        .write_enable  (upper_write_enable),
        .write_address (any_write_address),
        .write_data    (any_write_data),
        .read_enable   (upper_read_enable),
        .read_address  (any_read_address),
        .read_data     (upper_read_data_raw)
    );

    // Clamp the upper bank outputs
    bank_isolation u_bank_isolation (
        .isolate             (isolate),
        .upper_read_data_raw (upper_read_data_raw),
        .upper_scan_out_raw  (upper_scan_out_raw),
        .upper_read_data     (upper_read_data),
        .upper_scan_out      (upper_scan_out)
    );

    // Ingress
    // Prefetched upper blocks are dropped whenever the upper bank is not in use.
    assign drain_active = !upper_enabled;

    ingress u_ingress (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tdest       (s_axis_tdest),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .port_enable        (port_enable_q),
        .port_close         (bist_busy || bist_request),
        .drain_active       (drain_active),
        .alloc_valid        (alloc_valid),
        .alloc_block        (alloc_block),
        .alloc_take         (alloc_take),
        .free_empty         (free_empty),
        .spare_drop_count   (spare_drop_count),
        .bank_write_enable  (bank_write_enable),
        .bank_write_upper   (bank_write_upper),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .link_valid         (link_valid),
        .link_block         (link_block),
        .link_data          (link_data),
        .enqueue_valid      (enqueue_valid),
        .enqueue_queue      (enqueue_queue),
        .enqueue_first      (enqueue_first),
        .enqueue_last       (enqueue_last),
        .enqueue_bytes      (enqueue_bytes),
        .enqueue_blocks     (enqueue_blocks),
        .release_valid      (release_valid),
        .release_first      (release_first),
        .release_blocks     (release_blocks),
        .release_ready      (release_ready),
        .drop_event         (drop_event),
        .overflow_event     (overflow_event),
        .busy               (ingress_busy)
    );

    // Free list
    free_list u_free_list (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .init_start           (init_start),
        .init_busy            (free_init_busy),
        .upper_enabled        (upper_enabled),
        .alloc_valid          (alloc_valid),
        .alloc_block          (alloc_block),
        .alloc_take           (alloc_take),
        .free_empty           (free_empty),
        .free_valid           (free_valid),
        .free_block           (free_block),
        .free_ready           (free_ready),
        .free_mark            (free_mark),
        .free_cancel          (free_cancel),
        .free_commit          (free_commit),
        .spare_drop_count     (spare_drop_count),
        .drain_start          (drain_start),
        .drain_done           (drain_done),
        .reseed_start         (reseed_start),
        .reseed_busy          (reseed_busy),
        .free_count           (free_count),
        .bist_enable          (bist_enable),
        .bist16_write_enable  (bist16_write_enable),
        .bist16_write_address (bist16_write_address),
        .bist16_write_data    (bist16_write_data),
        .bist16_read_enable   (bist16_read_enable),
        .bist16_read_address  (bist16_read_address),
        .bist_read_data       (bist_free_data)
    );

    // Queue manager
    queue_manager u_queue_manager (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .init_start           (init_start),
        .init_busy            (queue_init_busy),
        .port_enable          (ports_open),
        .cmd_valid            (cmd_valid),
        .cmd_op               (cmd_op),
        .cmd_queue            (cmd_queue),
        .cmd_bytes            (cmd_bytes),
        .cmd_ready            (cmd_ready),
        .rsp_valid            (rsp_valid),
        .rsp_op               (rsp_op),
        .rsp_queue            (rsp_queue),
        .rsp_bytes            (rsp_bytes),
        .rsp_blocks           (rsp_blocks),
        .rsp_error            (rsp_error),
        .ack_error_event      (ack_error_event),
        .all_empty            (all_empty),
        .command_busy         (command_busy),
        .walk_busy            (walk_busy),
        .link_valid           (link_valid),
        .link_block           (link_block),
        .link_data            (link_data),
        .enqueue_valid        (enqueue_valid),
        .enqueue_queue        (enqueue_queue),
        .enqueue_first        (enqueue_first),
        .enqueue_last         (enqueue_last),
        .enqueue_bytes        (enqueue_bytes),
        .enqueue_blocks       (enqueue_blocks),
        .release_valid        (release_valid),
        .release_first        (release_first),
        .release_blocks       (release_blocks),
        .release_ready        (release_ready),
        .free_valid           (free_valid),
        .free_block           (free_block),
        .free_mark            (free_mark),
        .free_cancel          (free_cancel),
        .free_commit          (free_commit),
        .free_ready           (free_ready),
        .lookup_valid         (lookup_valid),
        .lookup_queue         (lookup_queue),
        .lookup_forward       (lookup_forward),
        .lookup_forward_block (lookup_forward_block),
        .lookup_forward_offset (lookup_forward_offset),
        .lookup_forward_at_end (lookup_forward_at_end),
        .lookup_ready         (lookup_ready),
        .lookup_result_valid  (lookup_result_valid),
        .lookup_cursor_block  (lookup_cursor_block),
        .lookup_cursor_offset (lookup_cursor_offset),
        .lookup_at_end        (lookup_at_end),
        .lookup_tail_block    (lookup_tail_block),
        .lookup_empty         (lookup_empty),
        .update_valid         (update_valid),
        .update_queue         (update_queue),
        .update_block         (update_block),
        .update_offset        (update_offset),
        .update_block_end     (update_block_end),
        .update_next_valid    (update_next_valid),
        .update_next          (update_next),
        .update_ready         (update_ready),
        .enqueue_link_valid   (enqueue_link_valid),
        .enqueue_link_block   (enqueue_link_block),
        .enqueue_link_next    (enqueue_link_next),
        .next_read_enable     (next_read_enable),
        .next_read_block      (next_read_block),
        .next_read_grant      (next_read_grant),
        .next_read_data       (next_read_data),
        .next_read_waiting    (next_read_waiting),
        .command_start        (command_start),
        .command_hold         (command_hold),
        .rewind_mark          (rewind_mark),
        .tail_mark            (tail_mark),
        .tail_mark_block      (tail_mark_block),
        .tail_mark_empty      (tail_mark_empty),
        .command_queue        (command_queue),
        .command_grants_done  (command_grants_done),
        .command_request_waiting (command_request_waiting),
        .bist_enable          (bist_enable),
        .bist32_write_enable  (bist32_write_enable),
        .bist32_write_address (bist32_write_address),
        .bist32_write_data    (bist32_write_data),
        .bist32_read_enable   (bist32_read_enable),
        .bist32_read_address  (bist32_read_address),
        .bist16_write_enable  (bist16_write_enable),
        .bist16_write_address (bist16_write_address),
        .bist16_write_data    (bist16_write_data),
        .bist16_read_enable   (bist16_read_enable),
        .bist16_read_address  (bist16_read_address),
        .bist_pointers_data   (bist_pointers_data),
        .bist_counts_data     (bist_counts_data),
        .bist_next_data       (bist_next_data)
    );

    // Egress
    egress #(
        .STAGING_DEPTH (STAGING_DEPTH)
    ) u_egress (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .port_enable          (ports_open),
        .rd_req_valid         (rd_req_valid),
        .rd_req_queue         (rd_req_queue),
        .rd_req_bytes         (rd_req_bytes),
        .rd_req_ready         (rd_req_ready),
        .m_axis_tdata         (m_axis_tdata),
        .m_axis_tkeep         (m_axis_tkeep),
        .m_axis_tdest         (m_axis_tdest),
        .m_axis_tlast         (m_axis_tlast),
        .m_axis_tvalid        (m_axis_tvalid),
        .m_axis_tready        (m_axis_tready),
        .lookup_valid         (lookup_valid),
        .lookup_queue         (lookup_queue),
        .lookup_forward       (lookup_forward),
        .lookup_forward_block (lookup_forward_block),
        .lookup_forward_offset (lookup_forward_offset),
        .lookup_forward_at_end (lookup_forward_at_end),
        .lookup_ready         (lookup_ready),
        .lookup_result_valid  (lookup_result_valid),
        .lookup_cursor_block  (lookup_cursor_block),
        .lookup_cursor_offset (lookup_cursor_offset),
        .lookup_at_end        (lookup_at_end),
        .lookup_tail_block    (lookup_tail_block),
        .lookup_empty         (lookup_empty),
        .update_valid         (update_valid),
        .update_queue         (update_queue),
        .update_block         (update_block),
        .update_offset        (update_offset),
        .update_block_end     (update_block_end),
        .update_next_valid    (update_next_valid),
        .update_next          (update_next),
        .update_ready         (update_ready),
        .enqueue_link_valid   (enqueue_link_valid),
        .enqueue_link_block   (enqueue_link_block),
        .enqueue_link_next    (enqueue_link_next),
        .next_read_enable     (next_read_enable),
        .next_read_block      (next_read_block),
        .next_read_grant      (next_read_grant),
        .next_read_data       (next_read_data),
        .next_read_waiting    (next_read_waiting),
        .command_start        (command_start),
        .command_hold         (command_hold),
        .rewind_mark          (rewind_mark),
        .tail_mark            (tail_mark),
        .tail_mark_block      (tail_mark_block),
        .tail_mark_empty      (tail_mark_empty),
        .command_queue        (command_queue),
        .command_grants_done  (command_grants_done),
        .command_request_waiting (command_request_waiting),
        .bank_read_enable     (bank_read_enable),
        .bank_read_upper      (bank_read_upper),
        .bank_read_address    (bank_read_address),
        .lower_read_data      (lower_read_data),
        .upper_read_data      (upper_read_data),
        .busy                 (egress_busy)
    );

    // Pass the fronthaul bus through
    passthrough u_passthrough (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .fh_dl_in  (fh_dl_in),
        .fh_dl_out (fh_dl_out)
    );

    // Tie the chain outputs until scan insertion
    // Chain 5 already passes through its clamp, because the upper bank's chain leaves the switched rail there.
    assign scan_out = {upper_scan_out, 5'b00000};

endmodule
