// Queue manager

module queue_manager (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        init_start,
    output logic        init_busy,
    input  logic        port_enable,

    // Command port
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [1:0]  cmd_op,
    input  logic [7:0]  cmd_queue,
    input  logic [15:0] cmd_bytes,
    output logic        rsp_valid,
    output logic [1:0]  rsp_op,
    output logic [7:0]  rsp_queue,
    output logic [15:0] rsp_bytes,
    output logic [9:0]  rsp_blocks,
    output logic        rsp_error,
    output logic        ack_error_event,
    output logic        all_empty,
    output logic        command_busy,
    output logic        walk_busy,

    // Ingress
    input  logic        link_valid,
    input  logic [8:0]  link_block,
    input  logic [15:0] link_data,
    input  logic        enqueue_valid,
    input  logic [7:0]  enqueue_queue,
    input  logic [8:0]  enqueue_first,
    input  logic [8:0]  enqueue_last,
    input  logic [15:0] enqueue_bytes,
    input  logic [9:0]  enqueue_blocks,
    input  logic        release_valid,
    input  logic [8:0]  release_first,
    input  logic [9:0]  release_blocks,
    output logic        release_ready,

    // Free list
    output logic        free_valid,
    output logic [8:0]  free_block,
    input  logic        free_ready,
    output logic        free_mark,
    output logic        free_cancel,
    output logic        free_commit,

    // Egress
    input  logic        lookup_valid,
    input  logic [7:0]  lookup_queue,
    input  logic        lookup_forward,
    input  logic [8:0]  lookup_forward_block,
    input  logic [5:0]  lookup_forward_offset,
    input  logic        lookup_forward_at_end,
    output logic        lookup_ready,
    output logic        lookup_result_valid,
    output logic [8:0]  lookup_cursor_block,
    output logic [5:0]  lookup_cursor_offset,
    output logic        lookup_at_end,
    output logic [8:0]  lookup_tail_block,
    output logic        lookup_empty,
    input  logic        update_valid,
    input  logic [7:0]  update_queue,
    input  logic [8:0]  update_block,
    input  logic [5:0]  update_offset,
    input  logic        update_block_end,
    input  logic        update_next_valid,
    input  logic [8:0]  update_next,
    output logic        update_ready,
    output logic        enqueue_link_valid,
    output logic [8:0]  enqueue_link_block,
    output logic [8:0]  enqueue_link_next,
    input  logic        next_read_enable,
    input  logic [8:0]  next_read_block,
    output logic        next_read_grant,
    output logic [15:0] next_read_data,
    input  logic        next_read_waiting,
    output logic        command_start,
    output logic        command_hold,
    output logic        rewind_mark,
    output logic        tail_mark,
    output logic [8:0]  tail_mark_block,
    output logic        tail_mark_empty,
    output logic [7:0]  command_queue,
    input  logic        command_grants_done,
    input  logic        command_request_waiting,

    // Memory BIST
    input  logic        bist_enable,
    input  logic        bist32_write_enable,
    input  logic [7:0]  bist32_write_address,
    input  logic [31:0] bist32_write_data,
    input  logic        bist32_read_enable,
    input  logic [7:0]  bist32_read_address,
    input  logic        bist16_write_enable,
    input  logic [8:0]  bist16_write_address,
    input  logic [15:0] bist16_write_data,
    input  logic        bist16_read_enable,
    input  logic [8:0]  bist16_read_address,
    output logic [31:0] bist_pointers_data,
    output logic [31:0] bist_counts_data,
    output logic [15:0] bist_next_data
);

    // Pipeline operations
    localparam logic [2:0] OP_NONE    = 3'd0;
    localparam logic [2:0] OP_ENQUEUE = 3'd1;
    localparam logic [2:0] OP_UPDATE  = 3'd2;
    localparam logic [2:0] OP_LOOKUP  = 3'd3;
    localparam logic [2:0] OP_FIRST   = 3'd4;
    localparam logic [2:0] OP_LAST    = 3'd5;

    // Command operations
    localparam logic [1:0] CMD_ACK    = 2'd0;
    localparam logic [1:0] CMD_REWIND = 2'd1;

    // Command sequencer states
    localparam logic [2:0] COMMAND_IDLE       = 3'd0;
    localparam logic [2:0] COMMAND_WAIT       = 3'd1;
    localparam logic [2:0] COMMAND_FIRST      = 3'd2;
    localparam logic [2:0] COMMAND_FIRST_PIPE = 3'd3;
    localparam logic [2:0] COMMAND_WALK       = 3'd4;
    localparam logic [2:0] COMMAND_LAST       = 3'd5;
    localparam logic [2:0] COMMAND_LAST_PIPE  = 3'd6;

    // Walk states
    localparam logic [1:0] WALK_IDLE = 2'd0;
    localparam logic [1:0] WALK_READ = 2'd1;
    localparam logic [1:0] WALK_WAIT = 2'd2;
    localparam logic [1:0] WALK_USE  = 2'd3;

    // Initialization
    logic       init_busy_q;
    logic [7:0] init_count_q;

    // Table write registers and the two older writes kept for forwarding
    logic        write_valid_q;
    logic [7:0]  write_queue_q;
    logic [27:0] write_pointer_q;
    logic [31:0] write_counts_q;
    logic        write_link_valid_q;
    logic [8:0]  write_link_block_q;
    logic [8:0]  write_link_next_q;
    logic        history1_valid_q;
    logic [7:0]  history1_queue_q;
    logic [27:0] history1_pointer_q;
    logic [31:0] history1_counts_q;
    logic        history1_link_valid_q;
    logic [8:0]  history1_link_block_q;
    logic [8:0]  history1_link_next_q;
    logic        history2_valid_q;
    logic [7:0]  history2_queue_q;
    logic [27:0] history2_pointer_q;
    logic [31:0] history2_counts_q;
    logic        history2_link_valid_q;
    logic [8:0]  history2_link_block_q;
    logic [8:0]  history2_link_next_q;

    // Next-pointer write register and ingress link queue
    logic        next_write_enable_q;
    logic [8:0]  next_write_block_q;
    logic [15:0] next_write_data_q;
    logic [15:0] next_write_mask_q;
    logic [1:0]  link_count_q;
    logic        link_pop_q;
    logic [1:0]  release_links_q;
    logic [8:0]  link_block_q [2];
    logic [15:0] link_data_q [2];

    // Pipeline stages
    logic [2:0]  stage1_op_q;
    logic [7:0]  stage1_queue_q;
    logic [8:0]  stage1_first_q;
    logic [8:0]  stage1_last_q;
    logic [15:0] stage1_bytes_q;
    logic [9:0]  stage1_blocks_q;
    logic [5:0]  stage1_offset_q;
    logic        stage1_block_end_q;
    logic        stage1_next_valid_q;
    logic [8:0]  stage1_update_next_q;
    logic [8:0]  stage1_next_address_q;
    logic        stage1_forward_q;
    logic [8:0]  stage1_forward_block_q;
    logic [5:0]  stage1_forward_offset_q;
    logic        stage1_forward_end_q;
    logic [2:0]  stage2_op_q;
    logic [7:0]  stage2_queue_q;
    logic [8:0]  stage2_first_q;
    logic [8:0]  stage2_last_q;
    logic [15:0] stage2_bytes_q;
    logic [9:0]  stage2_blocks_q;
    logic [5:0]  stage2_offset_q;
    logic        stage2_block_end_q;
    logic        stage2_next_valid_q;
    logic [8:0]  stage2_update_next_q;
    logic [8:0]  stage2_next_address_q;
    logic        stage2_forward_q;
    logic [8:0]  stage2_forward_block_q;
    logic [5:0]  stage2_forward_offset_q;
    logic        stage2_forward_end_q;

    // Capture registers at the macro pins
    logic        table_read_done_q;
    logic        next_read_done_q;
    logic [31:0] pointer_capture_q;
    logic [31:0] counts_capture_q;
    logic [15:0] next_capture_q;
    logic [31:0] pointer_macro_data;
    logic [31:0] counts_macro_data;
    logic [15:0] next_macro_data;

    // BIST input registers
    logic        bist_enable_q;
    logic        bist32_write_enable_q;
    logic [7:0]  bist32_write_address_q;
    logic [31:0] bist32_write_data_q;
    logic        bist32_read_enable_q;
    logic [7:0]  bist32_read_address_q;
    logic        bist16_write_enable_q;
    logic [8:0]  bist16_write_address_q;
    logic [15:0] bist16_write_data_q;
    logic        bist16_read_enable_q;
    logic [8:0]  bist16_read_address_q;

    // Command sequencer
    logic [2:0]  command_state_q;
    logic [1:0]  command_op_q;
    logic [7:0]  command_queue_q;
    logic [15:0] command_bytes_q;
    logic        command_ready_q;
    logic        command_fresh_q;
    logic        command_reach_q;
    logic [2:0]  command_passed_q;
    logic [255:0] rewound_q;

    // Walk
    logic [1:0]  walk_state_q;
    logic        walk_release_q;
    logic [8:0]  walk_block_q;
    logic [8:0]  walk_tail_q;
    logic [8:0]  walk_cursor_q;
    logic [9:0]  walk_count_q;
    logic [16:0] deleted_bytes_q;
    logic [9:0]  deleted_blocks_q;
    logic [16:0] sdu_bytes_q;
    logic [9:0]  sdu_blocks_q;
    logic        sdu_cursor_q;
    logic        cursor_hit_q;
    logic [8:0]  last_block_q;
    logic        walk_entry_valid_q;
    logic [15:0] walk_entry_q;
    logic        walk_finished_q;
    logic        walk_at_end_q;
    logic [1:0]  walk_denied_q;
    logic        release_parked_q;
    logic [8:0]  parked_block_q;
    logic [9:0]  parked_count_q;

    // Outputs
    logic        free_valid_q;
    logic [8:0]  free_block_q;
    logic        free_mark_q;
    logic        free_cancel_q;
    logic        free_commit_q;
    logic        rsp_valid_q;
    logic [1:0]  rsp_op_q;
    logic [7:0]  rsp_queue_q;
    logic [15:0] rsp_bytes_q;
    logic [9:0]  rsp_blocks_q;
    logic        rsp_error_q;
    logic        ack_error_event_q;
    logic [9:0]  held_blocks_q;
    logic        all_empty_q;
    logic        tail_mark_q;
    logic [8:0]  tail_mark_block_q;
    logic        tail_mark_empty_q;

    // ------------------------------------------------------------------
    // Operation select

    logic       pipe_open;
    logic       command_request;
    logic [2:0] command_request_op;
    logic       command_first_ahead;
    logic       command_overdue;
    logic       command_ahead;
    logic       select_enqueue;
    logic       select_update;
    logic       select_command;
    logic       select_lookup;
    logic [2:0] select_op;
    logic [7:0] select_queue;
    logic       select_next_read;
    logic [8:0] select_next_address;

    assign pipe_open = !init_busy_q;

    assign command_request = (command_state_q == COMMAND_FIRST) || (command_state_q == COMMAND_LAST);
    assign command_request_op = (command_state_q == COMMAND_LAST) ? OP_LAST : OP_FIRST;

    // An acknowledge of sent data reads the cursor that the grants before it leave. A transmit
    // update of its queue waiting now can only be a later grant's, so the first pass goes ahead of it.
    assign command_first_ahead = (command_state_q == COMMAND_FIRST) && (command_op_q == CMD_ACK) && !command_reach_q
                                 && update_valid && (update_queue == command_queue_q);

    // Hold such an update also in the cycle in which the acknowledge's wait ends, so that the
    // table cursor never moves for a later grant before the first pass reads it
    logic command_update_held;

    assign command_update_held = (command_state_q == COMMAND_WAIT) && (command_op_q == CMD_ACK) && !command_reach_q
                                 && command_grants_done && update_valid && (update_queue == command_queue_q);

    // A stream of short grants can fill every cycle with lookups and transmit updates, so a
    // command passed over four times goes ahead of them
    assign command_overdue = command_passed_q[2];
    assign command_ahead   = command_request && (command_first_ahead || command_overdue);

    // The last pass also reads port B, so it waits while the egress has an entry read to make
    logic command_port_free;

    assign command_port_free = (command_state_q != COMMAND_LAST) || !next_read_waiting;

    // Let a lookup go ahead of an enqueue
    // The enqueue waits here and goes in the next cycle without a lookup. Lookups come at most every
    // other cycle and two enqueues in a row are followed by a gap, so one place is enough.
    logic        enqueue_deferred_q;
    logic [7:0]  deferred_queue_q;
    logic [8:0]  deferred_first_q;
    logic [8:0]  deferred_last_q;
    logic [15:0] deferred_bytes_q;
    logic [9:0]  deferred_blocks_q;
    logic        lookup_go;
    logic        deferred_stays;
    logic        enqueue_waits;
    logic        pipe_enqueue_valid;
    logic [7:0]  pipe_enqueue_queue;
    logic [8:0]  pipe_enqueue_first;
    logic [8:0]  pipe_enqueue_last;
    logic [15:0] pipe_enqueue_bytes;
    logic [9:0]  pipe_enqueue_blocks;

    assign lookup_go           = lookup_valid && !command_ahead;
    assign deferred_stays      = enqueue_deferred_q && lookup_go;
    assign enqueue_waits       = enqueue_valid && (enqueue_deferred_q || lookup_go);
    assign pipe_enqueue_valid  = (enqueue_deferred_q || enqueue_valid) && !lookup_go;
    assign pipe_enqueue_queue  = enqueue_deferred_q ? deferred_queue_q : enqueue_queue;
    assign pipe_enqueue_first  = enqueue_deferred_q ? deferred_first_q : enqueue_first;
    assign pipe_enqueue_last   = enqueue_deferred_q ? deferred_last_q : enqueue_last;
    assign pipe_enqueue_bytes  = enqueue_deferred_q ? deferred_bytes_q : enqueue_bytes;
    assign pipe_enqueue_blocks = enqueue_deferred_q ? deferred_blocks_q : enqueue_blocks;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_deferred_q <= 1'b0;
            deferred_queue_q   <= '0;
            deferred_first_q   <= '0;
            deferred_last_q    <= '0;
            deferred_bytes_q   <= '0;
            deferred_blocks_q  <= '0;
        end else begin
            enqueue_deferred_q <= pipe_open && (deferred_stays || enqueue_waits);
            if (enqueue_waits) begin
                deferred_queue_q  <= enqueue_queue;
                deferred_first_q  <= enqueue_first;
                deferred_last_q   <= enqueue_last;
                deferred_bytes_q  <= enqueue_bytes;
                deferred_blocks_q <= enqueue_blocks;
            end
        end
    end

    // Lookup, enqueue, transmit update, then commands in the slots left
    assign select_enqueue = pipe_open && pipe_enqueue_valid;
    assign select_lookup  = pipe_open && lookup_go;
    assign select_update  = pipe_open && !pipe_enqueue_valid && update_valid && !lookup_valid && !command_ahead
                            && !command_update_held;
    assign select_command = pipe_open && !pipe_enqueue_valid && command_request
                            && (command_ahead || (!lookup_valid && !update_valid && command_port_free));

    assign update_ready = select_update;
    assign lookup_ready = select_lookup;

    always_comb begin
        select_op = OP_NONE;
        select_queue = lookup_queue;
        if (select_enqueue) begin
            select_op = OP_ENQUEUE;
            select_queue = pipe_enqueue_queue;
        end else if (select_update) begin
            select_op = OP_UPDATE;
            select_queue = update_queue;
        end else if (select_command) begin
            select_op = command_request_op;
            select_queue = command_queue_q;
        end else if (select_lookup) begin
            select_op = OP_LOOKUP;
        end
    end

    // A transmit update reads a next-pointer entry only when it ended on its tail and the egress
    // has seen no link after that tail, and the last pass of an acknowledge reads one
    assign select_next_read = (select_update && update_block_end && !update_next_valid)
                              || (select_command && (command_state_q == COMMAND_LAST));
    assign select_next_address = select_update ? update_block : last_block_q;

    // ------------------------------------------------------------------
    // Table ports

    logic table_read_enable;
    logic table_write_collision;

    // Skip a table read on the edge that writes the same queue; forwarding supplies the word
    assign table_write_collision = write_valid_q && (write_queue_q == select_queue);
    assign table_read_enable = (select_op != OP_NONE) && !table_write_collision;

    // Next-pointer port B: pipeline first, then the walk once it has been passed over twice,
    // then the egress, then the walk
    logic walk_read_request;
    logic [8:0] walk_read_address;
    logic walk_forced;
    logic egress_wants;
    logic pipe_next_read;
    logic walk_next_read;
    logic egress_next_read;
    logic next_port_read;
    logic [8:0] next_port_address;

    assign walk_forced      = walk_read_request && (walk_denied_q >= 2'd2);
    assign egress_wants     = next_read_enable && !(next_write_enable_q && next_write_block_q == next_read_block);
    assign pipe_next_read   = select_next_read && !(next_write_enable_q && next_write_block_q == select_next_address);
    assign walk_next_read   = walk_read_request && !select_next_read && (walk_forced || !egress_wants)
                              && !(next_write_enable_q && next_write_block_q == walk_read_address);
    assign egress_next_read = egress_wants && !select_next_read && !walk_forced;

    assign next_read_grant = egress_next_read;
    assign next_port_read = pipe_next_read || walk_next_read || egress_next_read;

    always_comb begin
        next_port_address = next_read_block;
        if (select_next_read) begin
            next_port_address = select_next_address;
        end else if (walk_forced || (walk_read_request && !egress_wants)) begin
            next_port_address = walk_read_address;
        end
    end

    sram_256x32 u_pointers (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_valid_q),
        .write_address      (write_queue_q),
        .write_data         ({4'd0, write_pointer_q}),
        .write_mask         ({32{1'b1}}),
        .read_enable        (table_read_enable),
        .read_address       (select_queue),
        .read_data          (pointer_macro_data),
        .bist_write_enable  (bist32_write_enable_q),
        .bist_write_address (bist32_write_address_q),
        .bist_write_data    (bist32_write_data_q),
        .bist_read_enable   (bist32_read_enable_q),
        .bist_read_address  (bist32_read_address_q)
    );

    sram_256x32 u_counts (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (write_valid_q),
        .write_address      (write_queue_q),
        .write_data         (write_counts_q),
        .write_mask         ({32{1'b1}}),
        .read_enable        (table_read_enable),
        .read_address       (select_queue),
        .read_data          (counts_macro_data),
        .bist_write_enable  (bist32_write_enable_q),
        .bist_write_address (bist32_write_address_q),
        .bist_write_data    (bist32_write_data_q),
        .bist_read_enable   (bist32_read_enable_q),
        .bist_read_address  (bist32_read_address_q)
    );

    sram_512x16 u_next (
        .clk                (clk),
        .bist_enable        (bist_enable_q),
        .write_enable       (next_write_enable_q),
        .write_address      (next_write_block_q),
        .write_data         (next_write_data_q),
        .write_mask         (next_write_mask_q),
        .read_enable        (next_port_read),
        .read_address       (next_port_address),
        .read_data          (next_macro_data),
        .bist_write_enable  (bist16_write_enable_q),
        .bist_write_address (bist16_write_address_q),
        .bist_write_data    (bist16_write_data_q),
        .bist_read_enable   (bist16_read_enable_q),
        .bist_read_address  (bist16_read_address_q)
    );

    // Register the BIST stimulus at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_q          <= 1'b0;
            bist32_write_enable_q  <= 1'b0;
            bist32_write_address_q <= '0;
            bist32_write_data_q    <= '0;
            bist32_read_enable_q   <= 1'b0;
            bist32_read_address_q  <= '0;
            bist16_write_enable_q  <= 1'b0;
            bist16_write_address_q <= '0;
            bist16_write_data_q    <= '0;
            bist16_read_enable_q   <= 1'b0;
            bist16_read_address_q  <= '0;
        end else begin
            bist_enable_q          <= bist_enable;
            bist32_write_enable_q  <= bist32_write_enable;
            bist32_write_address_q <= bist32_write_address;
            bist32_write_data_q    <= bist32_write_data;
            bist32_read_enable_q   <= bist32_read_enable;
            bist32_read_address_q  <= bist32_read_address;
            bist16_write_enable_q  <= bist16_write_enable;
            bist16_write_address_q <= bist16_write_address;
            bist16_write_data_q    <= bist16_write_data;
            bist16_read_enable_q   <= bist16_read_enable;
            bist16_read_address_q  <= bist16_read_address;
        end
    end

    // Capture every macro output at its pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_done_q <= 1'b0;
            next_read_done_q  <= 1'b0;
            pointer_capture_q <= '0;
            counts_capture_q  <= '0;
            next_capture_q    <= '0;
        end else begin
            table_read_done_q <= bist_enable_q ? bist32_read_enable_q : table_read_enable;
            next_read_done_q  <= bist_enable_q ? bist16_read_enable_q : next_port_read;
            if (table_read_done_q) begin
                pointer_capture_q <= pointer_macro_data;
                counts_capture_q  <= counts_macro_data;
            end
            if (next_read_done_q) begin
                next_capture_q <= next_macro_data;
            end
        end
    end

    assign bist_pointers_data = pointer_capture_q;
    assign bist_counts_data   = counts_capture_q;
    assign bist_next_data     = next_capture_q;
    assign next_read_data     = next_capture_q;

    // ------------------------------------------------------------------
    // Pipeline stage registers

    // Move a forwarded position at the end of the tail to the block that an enqueue ahead of the
    // lookup linked after it. The egress saw the links written before the lookup's select cycle.
    // The two written in that cycle and the next are checked here, and the third in stage 2.
    logic       stage1_write_link_hit;
    logic       stage1_history_link_hit;
    logic       stage1_forward_moved;
    logic [8:0] stage1_forward_next;

    assign stage1_write_link_hit   = write_link_valid_q && write_link_block_q == stage1_forward_block_q;
    assign stage1_history_link_hit = history1_link_valid_q && history1_link_block_q == stage1_forward_block_q;
    assign stage1_forward_moved    = stage1_forward_end_q && (stage1_write_link_hit || stage1_history_link_hit);
    assign stage1_forward_next     = stage1_write_link_hit ? write_link_next_q : history1_link_next_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_op_q           <= OP_NONE;
            stage1_queue_q        <= '0;
            stage1_first_q        <= '0;
            stage1_last_q         <= '0;
            stage1_bytes_q        <= '0;
            stage1_blocks_q       <= '0;
            stage1_offset_q       <= '0;
            stage1_block_end_q    <= 1'b0;
            stage1_next_valid_q   <= 1'b0;
            stage1_update_next_q  <= '0;
            stage1_next_address_q <= '0;
            stage1_forward_q      <= 1'b0;
            stage1_forward_block_q  <= '0;
            stage1_forward_offset_q <= '0;
            stage1_forward_end_q    <= 1'b0;
            stage2_op_q           <= OP_NONE;
            stage2_queue_q        <= '0;
            stage2_first_q        <= '0;
            stage2_last_q         <= '0;
            stage2_bytes_q        <= '0;
            stage2_blocks_q       <= '0;
            stage2_offset_q       <= '0;
            stage2_block_end_q    <= 1'b0;
            stage2_next_valid_q   <= 1'b0;
            stage2_update_next_q  <= '0;
            stage2_next_address_q <= '0;
            stage2_forward_q      <= 1'b0;
            stage2_forward_block_q  <= '0;
            stage2_forward_offset_q <= '0;
            stage2_forward_end_q    <= 1'b0;
        end else begin
            stage1_op_q           <= select_op;
            stage1_queue_q        <= select_queue;
            stage1_first_q        <= pipe_enqueue_first;
            stage1_last_q         <= pipe_enqueue_last;
            stage1_bytes_q        <= pipe_enqueue_bytes;
            stage1_blocks_q       <= pipe_enqueue_blocks;
            stage1_offset_q       <= update_offset;
            stage1_block_end_q    <= update_block_end;
            stage1_next_valid_q   <= update_next_valid;
            stage1_update_next_q  <= update_next;
            stage1_next_address_q <= select_next_address;
            stage1_forward_q      <= select_lookup && lookup_forward;
            stage1_forward_block_q  <= lookup_forward_block;
            stage1_forward_offset_q <= lookup_forward_offset;
            stage1_forward_end_q    <= select_lookup && lookup_forward && lookup_forward_at_end;
            stage2_op_q           <= stage1_op_q;
            stage2_queue_q        <= stage1_queue_q;
            stage2_first_q        <= stage1_first_q;
            stage2_last_q         <= stage1_last_q;
            stage2_bytes_q        <= stage1_bytes_q;
            stage2_blocks_q       <= stage1_blocks_q;
            stage2_offset_q       <= stage1_offset_q;
            stage2_block_end_q    <= stage1_block_end_q;
            stage2_next_valid_q   <= stage1_next_valid_q;
            stage2_update_next_q  <= stage1_update_next_q;
            stage2_next_address_q <= stage1_next_address_q;
            stage2_forward_q      <= stage1_forward_q;
            stage2_forward_block_q  <= stage1_forward_moved ? stage1_forward_next : stage1_forward_block_q;
            stage2_forward_offset_q <= stage1_forward_offset_q;
            stage2_forward_end_q    <= stage1_forward_end_q && !stage1_forward_moved;
        end
    end

    // ------------------------------------------------------------------
    // Forwarding, newest write first

    logic [27:0] current_pointer;
    logic [31:0] current_counts;
    logic [8:0]  current_next;

    always_comb begin
        current_pointer = pointer_capture_q[27:0];
        current_counts  = counts_capture_q;
        if (history2_valid_q && history2_queue_q == stage2_queue_q) begin
            current_pointer = history2_pointer_q;
            current_counts  = history2_counts_q;
        end
        if (history1_valid_q && history1_queue_q == stage2_queue_q) begin
            current_pointer = history1_pointer_q;
            current_counts  = history1_counts_q;
        end
        if (write_valid_q && write_queue_q == stage2_queue_q) begin
            current_pointer = write_pointer_q;
            current_counts  = write_counts_q;
        end
    end

    always_comb begin
        current_next = next_capture_q[8:0];
        if (history2_link_valid_q && history2_link_block_q == stage2_next_address_q) begin
            current_next = history2_link_next_q;
        end
        if (history1_link_valid_q && history1_link_block_q == stage2_next_address_q) begin
            current_next = history1_link_next_q;
        end
        if (write_link_valid_q && write_link_block_q == stage2_next_address_q) begin
            current_next = write_link_next_q;
        end
    end

    // Table word fields
    logic [8:0]  current_head;
    logic [8:0]  current_cursor;
    logic [8:0]  current_tail;
    logic        current_at_end;
    logic [15:0] current_bytes;
    logic [9:0]  current_blocks;
    logic [5:0]  current_offset;

    assign current_head   = current_pointer[8:0];
    assign current_cursor = current_pointer[17:9];
    assign current_tail   = current_pointer[26:18];
    assign current_at_end = current_pointer[27];
    assign current_bytes  = current_counts[15:0];
    assign current_blocks = current_counts[25:16];
    assign current_offset = current_counts[31:26];

    // Position of a lookup
    // A position that the egress forwards from an unwritten transmit update is newer than every
    // write here, so it replaces the capture and the writes are passed over. The flag gates the
    // write selects rather than a select after them, to keep it off the path to port B.
    // A forwarded position at the end of the tail moves on when the newest link names that tail.
    logic        lookup_forwarded;
    logic [15:0] lookup_position;

    assign lookup_forwarded = stage2_forward_q;

    always_comb begin
        if (lookup_forwarded) begin
            lookup_position = {stage2_forward_end_q, stage2_forward_block_q, stage2_forward_offset_q};
        end else begin
            lookup_position = {pointer_capture_q[27], pointer_capture_q[17:9], counts_capture_q[31:26]};
        end
        if (!lookup_forwarded && history2_valid_q && history2_queue_q == stage2_queue_q) begin
            lookup_position = {history2_pointer_q[27], history2_pointer_q[17:9], history2_counts_q[31:26]};
        end
        if (!lookup_forwarded && history1_valid_q && history1_queue_q == stage2_queue_q) begin
            lookup_position = {history1_pointer_q[27], history1_pointer_q[17:9], history1_counts_q[31:26]};
        end
        if (!lookup_forwarded && write_valid_q && write_queue_q == stage2_queue_q) begin
            lookup_position = {write_pointer_q[27], write_pointer_q[17:9], write_counts_q[31:26]};
        end
        if (stage2_forward_end_q && write_link_valid_q && write_link_block_q == stage2_forward_block_q) begin
            lookup_position = {1'b0, write_link_next_q, 6'd0};
        end
    end

    // Lookup result to the egress
    assign lookup_result_valid  = (stage2_op_q == OP_LOOKUP);
    assign lookup_cursor_block  = lookup_position[14:6];
    assign lookup_cursor_offset = lookup_position[5:0];
    assign lookup_at_end        = lookup_position[15];
    assign lookup_tail_block    = current_tail;
    assign lookup_empty         = (current_blocks == 10'd0);

    // ------------------------------------------------------------------
    // Read-modify-write

    logic        compute_write;
    logic [8:0]  new_head;
    logic [8:0]  new_cursor;
    logic [8:0]  new_tail;
    logic        new_at_end;
    logic [15:0] new_bytes;
    logic [9:0]  new_blocks;
    logic [5:0]  new_offset;
    logic        compute_link;
    logic        queue_empty;
    logic [8:0]  last_pass_head;
    logic        last_pass_cursor_moves;

    assign queue_empty = (current_blocks == 10'd0);

    // The walk may have read the last deleted block before an enqueue linked it, so its
    // successor is taken from this pass's own read of that entry.
    assign last_pass_head = (current_tail == last_block_q) ? current_head : current_next;
    assign last_pass_cursor_moves = cursor_hit_q && (current_cursor == walk_cursor_q);

    always_comb begin
        compute_write = 1'b0;
        compute_link  = 1'b0;
        new_head      = current_head;
        new_cursor    = current_cursor;
        new_tail      = current_tail;
        new_at_end    = current_at_end;
        new_bytes     = current_bytes;
        new_blocks    = current_blocks;
        new_offset    = current_offset;

        case (stage2_op_q)
            OP_ENQUEUE: begin
                compute_write = 1'b1;
                new_tail   = stage2_last_q;
                new_bytes  = current_bytes + stage2_bytes_q;
                new_blocks = current_blocks + stage2_blocks_q;
                if (queue_empty) begin
                    new_head   = stage2_first_q;
                    new_cursor = stage2_first_q;
                    new_offset = 6'd0;
                    new_at_end = 1'b0;
                    new_bytes  = stage2_bytes_q;
                    new_blocks = stage2_blocks_q;
                end else begin
                    compute_link = 1'b1;
                    if (current_at_end) begin
                        new_cursor = stage2_first_q;
                        new_offset = 6'd0;
                        new_at_end = 1'b0;
                    end
                end
            end

            OP_UPDATE: begin
                compute_write = 1'b1;
                new_cursor = stage2_next_address_q;
                new_offset = stage2_offset_q;
                new_at_end = 1'b0;
                if (stage2_block_end_q) begin
                    new_offset = 6'd0;
                    // Move past the sent block, to the successor that the egress read or, when an
                    // enqueue has linked one after the grant's tail since, to the one read here
                    if (current_tail == stage2_next_address_q) begin
                        new_at_end = 1'b1;
                    end else if (stage2_next_valid_q) begin
                        new_cursor = stage2_update_next_q;
                    end else begin
                        new_cursor = current_next;
                    end
                end
            end

            OP_FIRST: begin
                if (command_op_q == CMD_REWIND) begin
                    compute_write = 1'b1;
                    new_cursor = current_head;
                    new_offset = 6'd0;
                    new_at_end = 1'b0;
                end
            end

            OP_LAST: begin
                compute_write = 1'b1;
                new_bytes  = current_bytes - deleted_bytes_q[15:0];
                new_blocks = current_blocks - deleted_blocks_q;
                new_head   = last_pass_head;
                if (last_pass_cursor_moves) begin
                    new_cursor = last_pass_head;
                    new_offset = 6'd0;
                    new_at_end = 1'b0;
                end
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Table writes, initialization and forwarding history

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy_q  <= 1'b1;
            init_count_q <= '0;
        end else if (init_start) begin
            init_busy_q  <= 1'b1;
            init_count_q <= '0;
        end else if (init_busy_q) begin
            init_count_q <= init_count_q + 8'd1;
            if (init_count_q == 8'd255) begin
                init_busy_q <= 1'b0;
            end
        end
    end

    assign init_busy = init_busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q         <= 1'b0;
            write_queue_q         <= '0;
            write_pointer_q       <= '0;
            write_counts_q        <= '0;
            write_link_valid_q    <= 1'b0;
            write_link_block_q    <= '0;
            write_link_next_q     <= '0;
            history1_valid_q      <= 1'b0;
            history1_queue_q      <= '0;
            history1_pointer_q    <= '0;
            history1_counts_q     <= '0;
            history1_link_valid_q <= 1'b0;
            history1_link_block_q <= '0;
            history1_link_next_q  <= '0;
            history2_valid_q      <= 1'b0;
            history2_queue_q      <= '0;
            history2_pointer_q    <= '0;
            history2_counts_q     <= '0;
            history2_link_valid_q <= 1'b0;
            history2_link_block_q <= '0;
            history2_link_next_q  <= '0;
        end else begin
            // Clear the counts table while initializing
            if (init_busy_q) begin
                write_valid_q      <= !init_start;
                write_queue_q      <= init_count_q;
                write_pointer_q    <= '0;
                write_counts_q     <= '0;
                write_link_valid_q <= 1'b0;
            end else begin
                write_valid_q      <= compute_write;
                write_queue_q      <= stage2_queue_q;
                write_pointer_q    <= {new_at_end, new_tail, new_cursor, new_head};
                write_counts_q     <= {new_offset, new_blocks, new_bytes};
                write_link_valid_q <= compute_link;
                write_link_block_q <= current_tail;
                write_link_next_q  <= stage2_first_q;
            end

            history1_valid_q      <= write_valid_q && !init_busy_q;
            history1_queue_q      <= write_queue_q;
            history1_pointer_q    <= write_pointer_q;
            history1_counts_q     <= write_counts_q;
            history1_link_valid_q <= write_link_valid_q;
            history1_link_block_q <= write_link_block_q;
            history1_link_next_q  <= write_link_next_q;
            history2_valid_q      <= history1_valid_q;
            history2_queue_q      <= history1_queue_q;
            history2_pointer_q    <= history1_pointer_q;
            history2_counts_q     <= history1_counts_q;
            history2_link_valid_q <= history1_link_valid_q;
            history2_link_block_q <= history1_link_block_q;
            history2_link_next_q  <= history1_link_next_q;
        end
    end

    // Report every enqueue link to the egress in the cycle it is written
    assign enqueue_link_valid = write_link_valid_q;
    assign enqueue_link_block = write_link_block_q;
    assign enqueue_link_next  = write_link_next_q;

    // ------------------------------------------------------------------
    // Next-pointer writes
    // An enqueue link goes out on the same edge as its table write, so the forwarding history
    // matches the macro contents. Ingress entries wait in a short queue when they meet one.

    logic        link_from_queue;
    logic        link_direct;
    logic        link_push;

    assign link_from_queue = (link_count_q != 2'd0) && !compute_link;
    assign link_direct     = link_valid && (link_count_q == 2'd0) && !compute_link;
    assign link_push       = link_valid && !link_direct;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_write_enable_q <= 1'b0;
            next_write_block_q  <= '0;
            next_write_data_q   <= '0;
            next_write_mask_q   <= '0;
            link_count_q        <= '0;
            link_pop_q          <= 1'b0;
            release_links_q     <= '0;
            link_block_q[0]     <= '0;
            link_block_q[1]     <= '0;
            link_data_q[0]      <= '0;
            link_data_q[1]      <= '0;
        end else begin
            next_write_enable_q <= compute_link || link_from_queue || link_direct;
            if (compute_link) begin
                next_write_block_q <= current_tail;
                next_write_data_q  <= {7'd0, stage2_first_q};
                next_write_mask_q  <= 16'h01ff;
            end else if (link_from_queue) begin
                next_write_block_q <= link_block_q[0];
                next_write_data_q  <= link_data_q[0];
                next_write_mask_q  <= 16'hffff;
            end else begin
                next_write_block_q <= link_block;
                next_write_data_q  <= link_data;
                next_write_mask_q  <= 16'hffff;
            end

            // Shift the ingress link queue
            if (link_from_queue) begin
                link_block_q[0] <= link_block_q[1];
                link_data_q[0]  <= link_data_q[1];
            end
            if (link_push) begin
                if (link_count_q == 2'd0 || (link_count_q == 2'd1 && link_from_queue)) begin
                    link_block_q[0] <= link_block;
                    link_data_q[0]  <= link_data;
                end else begin
                    link_block_q[1] <= link_block;
                    link_data_q[1]  <= link_data;
                end
            end
            case ({link_push, link_from_queue})
                2'b10: link_count_q <= link_count_q + 2'd1;
                2'b01: link_count_q <= link_count_q - 2'd1;
                default: begin
                end
            endcase

            // Count down the links queued ahead of a release just taken, one cycle after each
            // leaves the queue, when its write reaches the macro
            link_pop_q <= link_from_queue;
            if (walk_start_release) begin
                release_links_q <= link_count_q;
            end else if (link_pop_q && release_links_q != 2'd0) begin
                release_links_q <= release_links_q - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Command sequencer

    logic command_accept;
    logic reach_now;
    logic rewind_pass;
    logic command_go;
    logic first_done;
    logic last_done;
    logic walk_start_ack;
    logic walk_start_release;
    logic walk_resume;
    logic release_yield;
    logic walk_idle;

    assign command_accept = cmd_valid && command_ready_q;
    assign first_done = (stage2_op_q == OP_FIRST);
    assign last_done  = (stage2_op_q == OP_LAST);
    assign walk_idle  = (walk_state_q == WALK_IDLE);

    // Only the first acknowledge after a rewind of its queue may pass the cursor, and it holds the
    // later requests of its queue. Every acknowledge waits for the grants taken before it.
    assign reach_now = command_reach_q;

    always_comb begin
        case (command_op_q)
            CMD_ACK: command_go = walk_idle && !command_fresh_q && command_grants_done;
            CMD_REWIND: command_go = !command_request_waiting;
            default: command_go = 1'b1;
        endcase
    end

    // Later requests of the queue wait for a rewind's first pass and for the last pass of an
    // acknowledge that may reach the cursor
    always_comb begin
        command_hold = 1'b0;
        if (command_op_q == CMD_REWIND) begin
            command_hold = (command_state_q == COMMAND_WAIT) || (command_state_q == COMMAND_FIRST);
        end else if (command_op_q == CMD_ACK) begin
            command_hold = reach_now && (command_state_q != COMMAND_IDLE) && (command_state_q != COMMAND_LAST_PIPE);
        end
    end

    assign command_start = command_fresh_q;
    assign command_queue = command_queue_q;
    assign rewind_pass   = select_command && (command_state_q == COMMAND_FIRST) && (command_op_q == CMD_REWIND);
    assign rewind_mark   = rewind_pass;

    assign walk_start_ack = first_done && (command_op_q == CMD_ACK) && !queue_empty && (command_bytes_q != 16'd0);

    // A release gives the walker up to an acknowledge from the end of that acknowledge's wait to
    // its commit. It parks between two blocks and goes on afterwards. Each release free is
    // published at once, so none is left for the acknowledge's mark, cancel or commit to move.
    assign release_yield = (command_op_q == CMD_ACK) && (command_state_q != COMMAND_IDLE)
                           && ((command_state_q != COMMAND_WAIT) || command_grants_done);

    // A release is taken while ingress links still wait in the link queue, and its walk reads
    // nothing until those links are written, since its chain can end in one of them
    assign release_ready  = walk_idle && !release_parked_q && !release_yield;
    assign walk_start_release = release_valid && release_ready;
    assign walk_resume        = walk_idle && release_parked_q && !release_yield;

    logic        respond;
    logic [15:0] respond_bytes;
    logic [9:0]  respond_blocks;
    logic        respond_error;

    always_comb begin
        respond        = 1'b0;
        respond_bytes  = 16'd0;
        respond_blocks = 10'd0;
        respond_error  = 1'b0;
        case (command_state_q)
            COMMAND_WAIT: begin
                if (command_op_q == 2'd3) begin
                    respond       = 1'b1;
                    respond_error = 1'b1;
                end
            end
            COMMAND_FIRST_PIPE: begin
                if (first_done) begin
                    if (command_op_q != CMD_ACK) begin
                        respond        = 1'b1;
                        respond_bytes  = queue_empty ? 16'd0 : current_bytes;
                        respond_blocks = current_blocks;
                    end else if (!walk_start_ack) begin
                        respond       = 1'b1;
                        respond_error = (command_bytes_q != 16'd0);
                    end
                end
            end
            COMMAND_WALK: begin
                if (walk_finished_q && deleted_blocks_q == 10'd0) begin
                    respond       = 1'b1;
                    respond_error = 1'b1;
                end
            end
            COMMAND_LAST_PIPE: begin
                if (last_done) begin
                    respond        = 1'b1;
                    respond_bytes  = deleted_bytes_q[15:0];
                    respond_blocks = deleted_blocks_q;
                    respond_error  = (deleted_bytes_q != {1'b0, command_bytes_q});
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_state_q  <= COMMAND_IDLE;
            command_op_q     <= '0;
            command_queue_q  <= '0;
            command_bytes_q  <= '0;
            command_ready_q  <= 1'b0;
            command_fresh_q  <= 1'b0;
            command_reach_q  <= 1'b0;
            command_passed_q <= '0;
            rewound_q        <= '0;
        end else begin
            command_fresh_q <= command_accept;
            if (command_accept) begin
                command_reach_q <= rewound_q[cmd_queue];
            end

            // Mark a queue rewound until the end of its next acknowledge
            if (init_busy_q) begin
                rewound_q <= '0;
            end else if (rewind_pass) begin
                rewound_q[command_queue_q] <= 1'b1;
            end else if (respond && (command_op_q == CMD_ACK)) begin
                rewound_q[command_queue_q] <= 1'b0;
            end

            // Count the cycles that a table pass of the command is passed over
            if (command_request && !select_command) begin
                command_passed_q <= command_passed_q + {2'd0, !command_overdue};
            end else begin
                command_passed_q <= '0;
            end

            case (command_state_q)
                COMMAND_IDLE: begin
                    if (command_accept) begin
                        command_state_q <= COMMAND_WAIT;
                        command_op_q    <= cmd_op;
                        command_queue_q <= cmd_queue;
                        command_bytes_q <= cmd_bytes;
                    end
                end
                COMMAND_WAIT: begin
                    if (respond) begin
                        command_state_q <= COMMAND_IDLE;
                    end else if (command_go) begin
                        command_state_q <= COMMAND_FIRST;
                    end
                end
                COMMAND_FIRST: begin
                    if (select_command) begin
                        command_state_q <= COMMAND_FIRST_PIPE;
                    end
                end
                COMMAND_FIRST_PIPE: begin
                    if (first_done) begin
                        command_state_q <= walk_start_ack ? COMMAND_WALK : COMMAND_IDLE;
                    end
                end
                COMMAND_WALK: begin
                    if (walk_finished_q) begin
                        command_state_q <= (deleted_blocks_q == 10'd0) ? COMMAND_IDLE : COMMAND_LAST;
                    end
                end
                COMMAND_LAST: begin
                    if (select_command) begin
                        command_state_q <= COMMAND_LAST_PIPE;
                    end
                end
                COMMAND_LAST_PIPE: begin
                    if (last_done) begin
                        command_state_q <= COMMAND_IDLE;
                    end
                end
                default: begin
                    command_state_q <= COMMAND_IDLE;
                end
            endcase

            // Ready again in the cycle after the response
            command_ready_q <= port_enable && !init_busy_q && !respond
                               && (command_state_q == COMMAND_IDLE ? !command_accept : 1'b0);
        end
    end

    assign cmd_ready = command_ready_q;

    // ------------------------------------------------------------------
    // Acknowledge walk and dropped-chain release

    logic [15:0] walk_entry;
    logic [8:0]  entry_next;
    logic [6:0]  entry_length;
    logic        entry_end;
    logic [16:0] sdu_bytes_new;
    logic [16:0] covered_bytes;
    logic        walk_cursor_seen;
    logic        walk_unsent;
    logic        free_slot;
    logic        walk_step;
    logic        walk_free;
    logic        walk_stop;
    logic        walk_confirm;
    logic        walk_reject;
    logic        walk_park;

    assign walk_entry    = walk_entry_valid_q ? walk_entry_q : next_capture_q;
    assign entry_next    = walk_entry[8:0];
    assign entry_length  = {1'b0, walk_entry[14:9]} + 7'd1;
    assign entry_end     = walk_entry[15];
    assign sdu_bytes_new = sdu_bytes_q + {10'd0, entry_length};
    assign covered_bytes = deleted_bytes_q + sdu_bytes_new;
    assign walk_cursor_seen = sdu_cursor_q || (walk_block_q == walk_cursor_q);
    assign walk_unsent = !walk_release_q && !command_reach_q && !walk_at_end_q && (walk_block_q == walk_cursor_q);
    assign free_slot = !free_valid_q || free_ready;
    assign walk_step = (walk_state_q == WALK_USE) && free_slot;

    // The walk reads the successor while it decides, and drops the read if it stops. A release
    // that parks reads nothing more.
    assign walk_park = walk_release_q && release_yield;
    assign walk_read_request = !walk_park && ((walk_state_q == WALK_READ && (!walk_release_q || release_links_q == 2'd0))
                                              || (walk_state_q == WALK_USE && free_slot));
    assign walk_read_address = (walk_state_q == WALK_USE) ? entry_next : walk_block_q;

    always_comb begin
        walk_free    = 1'b0;
        walk_stop    = 1'b0;
        walk_confirm = 1'b0;
        walk_reject  = 1'b0;
        if (walk_step) begin
            if (walk_release_q) begin
                walk_free    = 1'b1;
                walk_stop    = (walk_count_q == 10'd1);
                walk_confirm = 1'b1;
            end else if (walk_unsent) begin
                // An acknowledge of sent data keeps the SDU that holds the cursor
                walk_reject = 1'b1;
                walk_stop   = 1'b1;
            end else if (entry_end) begin
                if (covered_bytes <= {1'b0, command_bytes_q}) begin
                    walk_free    = 1'b1;
                    walk_confirm = 1'b1;
                    walk_stop    = (walk_block_q == walk_tail_q) || (covered_bytes == {1'b0, command_bytes_q});
                end else begin
                    walk_reject = 1'b1;
                    walk_stop   = 1'b1;
                end
            end else if (covered_bytes >= {1'b0, command_bytes_q}) begin
                walk_reject = 1'b1;
                walk_stop   = 1'b1;
            end else begin
                walk_free = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state_q       <= WALK_IDLE;
            walk_release_q     <= 1'b0;
            walk_block_q       <= '0;
            walk_tail_q        <= '0;
            walk_cursor_q      <= '0;
            walk_count_q       <= '0;
            deleted_bytes_q    <= '0;
            deleted_blocks_q   <= '0;
            sdu_bytes_q        <= '0;
            sdu_blocks_q       <= '0;
            sdu_cursor_q       <= 1'b0;
            cursor_hit_q       <= 1'b0;
            last_block_q       <= '0;
            walk_entry_valid_q <= 1'b0;
            walk_entry_q       <= '0;
            walk_finished_q    <= 1'b0;
            walk_at_end_q      <= 1'b0;
            walk_denied_q      <= '0;
            release_parked_q   <= 1'b0;
            parked_block_q     <= '0;
            parked_count_q     <= '0;
            free_valid_q       <= 1'b0;
            free_block_q       <= '0;
            free_mark_q        <= 1'b0;
            free_cancel_q      <= 1'b0;
            free_commit_q      <= 1'b0;
        end else begin
            walk_finished_q <= 1'b0;

            free_mark_q     <= walk_confirm;
            free_cancel_q   <= walk_reject;
            free_commit_q   <= (walk_confirm && walk_release_q) || last_done;

            // Count the cycles that the egress takes port B from the walk
            if (walk_read_request && !walk_next_read) begin
                walk_denied_q <= (walk_denied_q == 2'd3) ? 2'd3 : walk_denied_q + 2'd1;
            end else begin
                walk_denied_q <= '0;
            end

            if (free_ready) begin
                free_valid_q <= 1'b0;
            end

            case (walk_state_q)
                WALK_IDLE: begin
                    walk_entry_valid_q <= 1'b0;
                    if (walk_start_ack) begin
                        walk_state_q     <= WALK_READ;
                        walk_release_q   <= 1'b0;
                        walk_block_q     <= current_head;
                        walk_tail_q      <= current_tail;
                        walk_cursor_q    <= current_cursor;
                        walk_at_end_q    <= current_at_end;
                        deleted_bytes_q  <= '0;
                        deleted_blocks_q <= '0;
                        sdu_bytes_q      <= '0;
                        sdu_blocks_q     <= '0;
                        sdu_cursor_q     <= 1'b0;
                        cursor_hit_q     <= 1'b0;
                    end else if (walk_resume) begin
                        walk_state_q     <= WALK_READ;
                        walk_release_q   <= 1'b1;
                        walk_block_q     <= parked_block_q;
                        walk_count_q     <= parked_count_q;
                        release_parked_q <= 1'b0;
                    end else if (walk_start_release) begin
                        walk_state_q   <= WALK_READ;
                        walk_release_q <= 1'b1;
                        walk_block_q   <= release_first;
                        walk_count_q   <= release_blocks;
                    end
                end
                WALK_READ: begin
                    if (walk_park) begin
                        walk_state_q     <= WALK_IDLE;
                        release_parked_q <= 1'b1;
                        parked_block_q   <= walk_block_q;
                        parked_count_q   <= walk_count_q;
                    end else if (walk_next_read) begin
                        walk_state_q <= WALK_WAIT;
                    end
                end
                WALK_WAIT: begin
                    walk_state_q <= WALK_USE;
                end
                WALK_USE: begin
                    if (!free_slot) begin
                        walk_entry_valid_q <= 1'b1;
                        walk_entry_q       <= walk_entry;
                    end else begin
                        walk_entry_valid_q <= 1'b0;
                        if (walk_free) begin
                            free_valid_q <= 1'b1;
                            free_block_q <= walk_block_q;
                        end
                        walk_count_q <= walk_count_q - 10'd1;
                        if (walk_confirm && !walk_release_q) begin
                            deleted_bytes_q  <= covered_bytes;
                            deleted_blocks_q <= deleted_blocks_q + sdu_blocks_q + 10'd1;
                            sdu_bytes_q      <= '0;
                            sdu_blocks_q     <= '0;
                            sdu_cursor_q     <= 1'b0;
                            cursor_hit_q     <= cursor_hit_q || walk_cursor_seen;
                            last_block_q     <= walk_block_q;
                        end else begin
                            sdu_bytes_q  <= sdu_bytes_new;
                            sdu_blocks_q <= sdu_blocks_q + 10'd1;
                            sdu_cursor_q <= walk_cursor_seen;
                        end
                        if (walk_stop) begin
                            walk_state_q    <= WALK_IDLE;
                            walk_finished_q <= !walk_release_q;
                        end else if (walk_park) begin
                            walk_state_q     <= WALK_IDLE;
                            release_parked_q <= 1'b1;
                            parked_block_q   <= entry_next;
                            parked_count_q   <= walk_count_q - 10'd1;
                        end else begin
                            walk_block_q <= entry_next;
                            walk_state_q <= walk_next_read ? WALK_WAIT : WALK_READ;
                        end
                    end
                end
                default: begin
                    walk_state_q <= WALK_IDLE;
                end
            endcase
        end
    end

    assign free_valid  = free_valid_q;
    assign free_block  = free_block_q;
    assign free_mark   = free_mark_q;
    assign free_cancel = free_cancel_q;
    assign free_commit = free_commit_q;
    assign walk_busy   = !walk_idle || release_parked_q || (command_state_q == COMMAND_WALK)
                         || (command_state_q == COMMAND_LAST) || (command_state_q == COMMAND_LAST_PIPE) || free_commit_q;

    // ------------------------------------------------------------------
    // Responses and status

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid_q       <= 1'b0;
            rsp_op_q          <= '0;
            rsp_queue_q       <= '0;
            rsp_bytes_q       <= '0;
            rsp_blocks_q      <= '0;
            rsp_error_q       <= 1'b0;
            ack_error_event_q <= 1'b0;
            held_blocks_q     <= '0;
            all_empty_q       <= 1'b1;
            tail_mark_q       <= 1'b0;
            tail_mark_block_q <= '0;
            tail_mark_empty_q <= 1'b0;
        end else begin
            rsp_valid_q       <= respond;
            ack_error_event_q <= respond && respond_error && (command_op_q == CMD_ACK);
            if (respond) begin
                rsp_op_q     <= command_op_q;
                rsp_queue_q  <= command_queue_q;
                rsp_bytes_q  <= respond_bytes;
                rsp_blocks_q <= respond_blocks;
                rsp_error_q  <= respond_error;
            end

            // Count the blocks held by all queues
            if (init_busy_q) begin
                held_blocks_q <= '0;
            end else if (stage2_op_q == OP_ENQUEUE) begin
                held_blocks_q <= held_blocks_q + stage2_blocks_q;
            end else if (stage2_op_q == OP_LAST) begin
                held_blocks_q <= held_blocks_q - deleted_blocks_q;
            end
            all_empty_q <= (held_blocks_q == 10'd0) && (stage2_op_q != OP_ENQUEUE) && (stage1_op_q != OP_ENQUEUE)
                           && !enqueue_deferred_q;

            // Report every last pass in the cycle of its table write, with the last block that it
            // freed, which can be a tail at which grants ended, and whether the queue is left empty
            tail_mark_q       <= (stage2_op_q == OP_LAST);
            tail_mark_block_q <= last_block_q;
            tail_mark_empty_q <= (new_blocks == 10'd0);
        end
    end

    assign rsp_valid       = rsp_valid_q;
    assign rsp_op          = rsp_op_q;
    assign rsp_queue       = rsp_queue_q;
    assign rsp_bytes       = rsp_bytes_q;
    assign rsp_blocks      = rsp_blocks_q;
    assign rsp_error       = rsp_error_q;
    assign ack_error_event = ack_error_event_q;
    assign all_empty       = all_empty_q;
    assign command_busy    = (command_state_q != COMMAND_IDLE) || rsp_valid_q;
    assign tail_mark       = tail_mark_q;
    assign tail_mark_block = tail_mark_block_q;
    assign tail_mark_empty = tail_mark_empty_q;

endmodule
