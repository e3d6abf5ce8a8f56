// =============================================================================
// sgdma_slice_host_if.sv
// Both ports onto the host write, read, element and error channels
// =============================================================================

module sgdma_slice_host_if (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    hold,

    // Host write channel
    output logic                    hw_req_valid,
    input  logic                    hw_req_ready,
    output logic [39:0]             hw_req_addr,
    output logic [6:0]              hw_req_bytes,
    output logic                    hw_req_port,
    output logic [7:0]              hw_req_tag,
    output logic                    hw_dat_valid,
    input  logic                    hw_dat_ready,
    output logic [63:0]             hw_dat_data,
    output logic [7:0]              hw_dat_strb,
    output logic                    hw_dat_last,
    input  logic                    hw_rsp_valid,
    input  logic                    hw_rsp_port,
    input  logic [7:0]              hw_rsp_tag,
    input  logic                    hw_rsp_error,

    // Host read channel
    output logic                    hr_req_valid,
    input  logic                    hr_req_ready,
    output logic [39:0]             hr_req_addr,
    output logic [6:0]              hr_req_bytes,
    output logic                    hr_req_port,
    output logic [7:0]              hr_req_tag,
    input  logic                    hr_dat_valid,
    input  logic [63:0]             hr_dat_data,
    input  logic                    hr_dat_last,
    input  logic                    hr_dat_error,
    input  logic                    hr_dat_port,

    // Element channel
    output logic                    el_req_valid,
    input  logic                    el_req_ready,
    output logic [1:0]              el_req_op,
    output logic [7:0]              el_req_tag,
    output logic [1:0]              el_req_gen,
    output logic                    el_req_gen_known,
    output logic                    el_req_port,
    output logic                    el_req_dir,
    output logic [31:0]             el_req_offset,
    output logic                    el_req_held,
    input  logic                    el_rsp_valid,
    output logic                    el_rsp_ready,
    input  logic [7:0]              el_rsp_tag,
    input  logic [1:0]              el_rsp_gen,
    input  logic                    el_rsp_port,
    input  logic [31:0]             el_rsp_start,
    input  logic [31:0]             el_rsp_end,
    input  logic [39:0]             el_rsp_addr,
    input  logic                    el_rsp_current,
    input  logic                    el_rsp_last,
    input  logic                    el_rsp_error,
    input  logic                    el_cmd_valid,
    output logic                    el_cmd_ready,
    input  logic [7:0]              el_cmd_tag,
    input  logic                    el_cmd_port,
    input  logic                    el_cmd_abort,
    output logic                    el_ack_valid,
    input  logic                    el_ack_ready,
    output logic [7:0]              el_ack_tag,
    output logic                    el_ack_port,

    // Error channel
    output logic                    err_valid,
    input  logic                    err_ready,
    output logic [7:0]              err_tag,
    output logic [3:0]              err_cause,
    output logic                    err_port,

    // Inbound bursts
    input  logic [1:0]              write_burst_valid,
    input  logic [1:0][39:0]        write_burst_addr,
    input  logic [1:0][6:0]         write_burst_bytes,
    input  logic [1:0][7:0]         write_burst_tag,
    input  logic [1:0]              write_burst_slot,
    input  logic [1:0][9:0]         write_burst_position,
    input  logic [1:0]              write_burst_continues,
    output logic [1:0]              write_burst_grant,
    output logic [1:0]              write_response,

    // Frame buffer port B reads
    output logic [1:0]              buffer_read,
    output logic [7:0]              buffer_read_addr,
    input  logic [1:0]              buffer_read_grant,
    input  logic [1:0][63:0]        buffer_read_data,

    // Outbound bursts
    input  logic [1:0]              read_burst_valid,
    input  logic [1:0][39:0]        read_burst_addr,
    input  logic [1:0][6:0]         read_burst_bytes,
    input  logic [1:0][7:0]         read_burst_tag,
    output logic [1:0]              read_burst_grant,
    output logic [1:0]              read_data_valid,
    output logic [63:0]             read_data,
    output logic                    read_data_error,

    // Walks and retires
    input  logic [1:0]              walk_valid,
    input  logic [1:0][7:0]         walk_tag,
    input  logic [1:0][1:0]         walk_gen,
    input  logic [1:0]              walk_gen_known,
    input  logic [1:0]              walk_dir,
    input  logic [1:0][31:0]        walk_offset,
    input  logic [1:0]              walk_held,
    output logic [1:0]              walk_grant,
    input  logic [1:0][1:0]         walk_busy,
    input  logic [1:0]              retire_valid,
    input  logic [1:0][7:0]         retire_tag,
    input  logic [1:0][1:0]         retire_gen,
    input  logic [1:0][31:0]        retire_offset,
    output logic [1:0]              retire_ready,

    // Element responses
    output logic [1:0]              rsp_valid,
    output logic [7:0]              rsp_tag,
    output logic [1:0]              rsp_gen,
    output logic [31:0]             rsp_start,
    output logic [31:0]             rsp_end,
    output logic [39:0]             rsp_addr,
    output logic                    rsp_current,
    output logic                    rsp_last,
    output logic                    rsp_error,
    input  logic [1:0]              rsp_take,

    // Tag commands
    output logic [1:0]              command_valid,
    output logic [7:0]              command_tag,
    output logic                    command_abort,
    input  logic [1:0]              command_take,
    input  logic [1:0]              ack_valid,
    input  logic [1:0][7:0]         ack_tag,
    output logic [1:0]              ack_ready,
    input  logic [1:0]              tag_closing,

    // Error sources: index 3p for inbound, 3p+1 outbound, 3p+2 tracker
    input  logic [5:0]              error_valid,
    input  logic [5:0][7:0]         error_tag,
    input  logic [5:0][3:0]         error_cause,
    output logic [5:0]              error_ready,

    output logic                    host_idle
);

    // =========================================================================
    // Host write requests
    // =========================================================================

    typedef struct packed {
        logic       port;
        logic       slot;
        logic [6:0] first_read;
        logic [3:0] reads;
        logic [2:0] shift;
        logic       preload;
        logic [2:0] first_lane;
        logic [2:0] last_lane;
        logic [3:0] beats;
    } burst_t;

    logic       write_turn;
    logic       write_pick;
    logic       write_load;
    logic       last_write_port;
    logic [1:0] queue_valid;
    burst_t     queue [2];
    logic       queue_tail;
    logic       queue_head;
    logic [1:0] queue_accepted;
    logic       request_entry;
    logic       queue_pop;
    burst_t     burst_new;

    // Port choice, alternating when both ask
    assign write_pick = (write_burst_valid == 2'b11) ? write_turn : write_burst_valid[1];
    assign write_load = (|write_burst_valid) && (!hw_req_valid || hw_req_ready) &&
                        !queue_valid[queue_tail];

    assign write_burst_grant[0] = write_load && !write_pick;
    assign write_burst_grant[1] = write_load && write_pick;

    // Read plan of the burst. Host beat k takes slot bytes from frame byte
    // position - align + 8k on, so the slot read starts at that beat and, with
    // a rotation, reads one beat more to fill the holding register first.
    // A burst that continues its port's previous one finds that beat held.
    logic [9:0]  lead;
    logic [2:0]  new_align;
    logic [7:0]  new_span;
    logic        new_continues;

    assign new_align     = write_burst_addr[write_pick][2:0];
    assign lead          = write_burst_position[write_pick] - {7'd0, new_align};
    assign new_span      = {5'd0, new_align} + {1'b0, write_burst_bytes[write_pick]};
    assign new_continues = write_burst_continues[write_pick] && (last_write_port == write_pick);

    always_comb begin
        burst_new.port       = write_pick;
        burst_new.slot       = write_burst_slot[write_pick];
        burst_new.shift      = lead[2:0];
        burst_new.preload    = (lead[2:0] != 3'd0) && !new_continues;
        burst_new.first_read = lead[9:3] + {6'd0, (lead[2:0] != 3'd0) && new_continues};
        burst_new.beats      = 4'((new_span + 8'd7) >> 3);
        burst_new.reads      = burst_new.beats + {3'd0, burst_new.preload};
        burst_new.first_lane = new_align;
        burst_new.last_lane  = 3'(new_span - 8'd1);
    end

    // A burst's data follows its request: the entry streams once the top
    // has taken the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hw_req_valid    <= 1'b0;
            write_turn      <= 1'b0;
            last_write_port <= 1'b0;
            queue_tail      <= 1'b0;
            queue_valid     <= 2'b00;
            queue_accepted  <= 2'b00;
            request_entry   <= 1'b0;
        end else begin
            if (hw_req_valid && hw_req_ready) begin
                queue_accepted[request_entry] <= 1'b1;
            end
            if (write_load) begin
                queue_accepted[queue_tail] <= 1'b0;
                request_entry              <= queue_tail;
            end
            if (write_load) begin
                hw_req_valid    <= 1'b1;
                last_write_port <= write_pick;
                queue_tail      <= !queue_tail;
                if (write_burst_valid == 2'b11) begin
                    write_turn <= !write_turn;
                end
            end else if (hw_req_ready) begin
                hw_req_valid <= 1'b0;
            end
            for (int i = 0; i < 2; i++) begin
                if (write_load && queue_tail == 1'(i)) begin
                    queue_valid[i] <= 1'b1;
                end else if (queue_pop && queue_head == 1'(i)) begin
                    queue_valid[i] <= 1'b0;
                end
            end
        end
    end

    logic write_clock;

    sgdma_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
        hw_req_addr  <= write_burst_addr[write_pick];
        hw_req_bytes <= write_burst_bytes[write_pick];
        hw_req_port  <= write_pick;
        hw_req_tag   <= write_burst_tag[write_pick];
    end

    for (genvar i = 0; i < 2; i++) begin : g_queue
        logic   queue_clock;
        burst_t entry_q;

        sgdma_clock_gate u_queue_gate (
            .clk       (clk),
            .enable    (write_load && (queue_tail == 1'(i))),
            .scan_en   (scan_en),
            .gated_clk (queue_clock)
        );

        always_ff @(posedge queue_clock) begin
            entry_q <= burst_new;
        end

        assign queue[i] = entry_q;
    end

    // =========================================================================
    // Host write data
    // =========================================================================

    logic       issue_entry;
    logic [3:0] issue_index;
    logic [1:0] entry_issued;
    burst_t     issue_burst;
    logic       issue_request;
    logic       issue_grant;
    logic       stage1_valid;
    logic       stage1_entry;
    logic [3:0] stage1_index;
    logic       stage2_valid;
    logic       stage2_entry;
    logic [3:0] stage2_index;
    logic [3:0] commit_index;
    burst_t     commit_burst;
    logic       commit_match;
    logic       commit_preload;
    logic       out_room;
    logic       commit_take;
    logic       rewind;
    logic [3:0] beat_index;
    logic       beat_first;
    logic       beat_last;
    logic [63:0] raw_beat;
    logic [63:0] aligned;
    logic [7:0]  strobe;

    // Slot reads run ahead of the output. A beat that finds the output
    // register full is dropped and the reads restart from it. An entry whose
    // reads are all issued waits to be refilled, even while its beats are
    // still being committed.
    assign issue_burst   = queue[issue_entry];
    assign issue_request = queue_valid[issue_entry] && queue_accepted[issue_entry] && !entry_issued[issue_entry];
    assign issue_grant   = issue_request && buffer_read_grant[issue_burst.port];

    assign buffer_read[0]   = issue_request && !issue_burst.port;
    assign buffer_read[1]   = issue_request && issue_burst.port;
    assign buffer_read_addr = {issue_burst.slot, issue_burst.first_read + {3'd0, issue_index}};

    assign commit_burst = queue[queue_head];

    assign commit_match   = stage2_valid && queue_valid[queue_head] && (stage2_entry == queue_head) &&
                            (stage2_index == commit_index);
    assign commit_preload = commit_burst.preload && (commit_index == 4'd0);
    assign out_room       = !hw_dat_valid || hw_dat_ready;
    assign commit_take    = commit_match && (commit_preload || out_room);
    assign rewind         = commit_match && !commit_preload && !out_room;

    assign beat_index = commit_index - {3'd0, commit_burst.preload};
    assign beat_first = (beat_index == 4'd0);
    assign beat_last  = (beat_index + 4'd1 == commit_burst.beats);
    assign queue_pop  = commit_take && !commit_preload && beat_last;

    assign raw_beat = buffer_read_data[commit_burst.port];

    sgdma_realigner u_realigner (
        .clk       (clk),
        .scan_en   (scan_en),
        .beat      (raw_beat),
        .hold_load (commit_take),
        .amount    (commit_burst.shift),
        .aligned   (aligned)
    );

    assign strobe = (beat_first ? (8'hFF << commit_burst.first_lane) : 8'hFF) &
                    (beat_last ? (8'hFF >> (3'd7 - commit_burst.last_lane)) : 8'hFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head   <= 1'b0;
            entry_issued <= 2'b00;
            issue_entry  <= 1'b0;
            issue_index  <= 4'd0;
            commit_index <= 4'd0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            hw_dat_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_grant;
            stage2_valid <= stage1_valid;
            if (rewind) begin
                issue_entry  <= queue_head;
                issue_index  <= commit_index;
                entry_issued <= 2'b00;
            end else begin
                if (issue_grant) begin
                    if (issue_index + 4'd1 == issue_burst.reads) begin
                        issue_entry               <= !issue_entry;
                        issue_index               <= 4'd0;
                        entry_issued[issue_entry] <= 1'b1;
                    end else begin
                        issue_index <= issue_index + 4'd1;
                    end
                end
                if (write_load) begin
                    entry_issued[queue_tail] <= 1'b0;
                end
            end
            if (queue_pop) begin
                queue_head   <= !queue_head;
                commit_index <= 4'd0;
            end else if (commit_take) begin
                commit_index <= commit_index + 4'd1;
            end
            if (commit_take && !commit_preload) begin
                hw_dat_valid <= 1'b1;
            end else if (hw_dat_ready) begin
                hw_dat_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        stage1_entry <= issue_entry;
        stage1_index <= issue_index;
        stage2_entry <= stage1_entry;
        stage2_index <= stage1_index;
    end

    logic data_clock;

    sgdma_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (commit_take && !commit_preload),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
        hw_dat_data <= aligned;
        hw_dat_strb <= strobe;
    end

    // Last is a control output, known from reset on
    always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            hw_dat_last <= 1'b0;
        end else begin
            hw_dat_last <= beat_last;
        end
    end

    // Write responses
    logic       response_valid;
    logic       response_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= hw_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_port <= hw_rsp_port;
    end

    assign write_response[0] = response_valid && !response_port;
    assign write_response[1] = response_valid && response_port;

    // =========================================================================
    // Host read requests and data
    // =========================================================================

    logic read_turn;
    logic read_pick;
    logic read_load;

    assign read_pick = (read_burst_valid == 2'b11) ? read_turn : read_burst_valid[1];
    assign read_load = (|read_burst_valid) && (!hr_req_valid || hr_req_ready);

    assign read_burst_grant[0] = read_load && !read_pick;
    assign read_burst_grant[1] = read_load && read_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hr_req_valid <= 1'b0;
            read_turn    <= 1'b0;
        end else begin
            if (read_load) begin
                hr_req_valid <= 1'b1;
                if (read_burst_valid == 2'b11) begin
                    read_turn <= !read_turn;
                end
            end else if (hr_req_ready) begin
                hr_req_valid <= 1'b0;
            end
        end
    end

    logic read_clock;

    sgdma_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        hr_req_addr  <= read_burst_addr[read_pick];
        hr_req_bytes <= read_burst_bytes[read_pick];
        hr_req_port  <= read_pick;
        hr_req_tag   <= read_burst_tag[read_pick];
    end

    // Read data input register
    logic read_valid_q;
    logic read_port_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= hr_dat_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_port_q     <= hr_dat_port;
        read_data       <= hr_dat_data;
        read_data_error <= hr_dat_error;
    end

    assign read_data_valid[0] = read_valid_q && !read_port_q;
    assign read_data_valid[1] = read_valid_q && read_port_q;

    // =========================================================================
    // Walk and retire requests
    // =========================================================================

    logic [1:0] walk_free;
    logic [1:0] walk_closed;
    logic [1:0] walk_ok;
    logic       element_load;
    logic       element_turn;
    logic       walk_pick;
    logic       retire_pick;
    logic       take_walk;
    logic       take_retire;
    logic       walk_pending;
    logic [7:0] walk_pending_tag;
    logic       walk_pending_port;
    logic       walk_done;

    // One walk in flight per slice. The top keeps a second walk of the slice
    // in its one input place until the first has finished, and a retire
    // queued behind it could then never make the room that the first walk's
    // elements need. A walk that its port gave up is still in flight until
    // its last response has been dropped here.
    //
    // A tag that its port is closing sends no walk until the top has taken
    // the acknowledge. A later walk could otherwise reach the top first and
    // fill an entry with the old I/O's element after the port's purge.
    for (genvar p = 0; p < 2; p++) begin : g_walk_guard
        assign walk_free[p]   = (walk_busy == 4'b0000) && !walk_pending;
        assign walk_closed[p] = (tag_closing[p] && (walk_tag[p] == ack_tag[p])) ||
                                (el_ack_valid && (el_ack_port == 1'(p)) && (el_ack_tag == walk_tag[p]));
        assign walk_ok[p]     = walk_valid[p] && walk_free[p] && !walk_closed[p];
    end

    // Walks go first, because a frame waits on each
    assign element_load = !el_req_valid || el_req_ready;
    assign walk_pick    = (walk_ok == 2'b11) ? element_turn : walk_ok[1];
    assign retire_pick  = !retire_valid[0];
    assign take_walk    = element_load && (|walk_ok);
    assign take_retire  = element_load && !(|walk_ok) && (|retire_valid);

    assign walk_grant[0]   = take_walk && !walk_pick;
    assign walk_grant[1]   = take_walk && walk_pick;
    assign retire_ready[0] = take_retire && !retire_pick;
    assign retire_ready[1] = take_retire && retire_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            el_req_valid <= 1'b0;
            element_turn <= 1'b0;
        end else begin
            if (take_walk || take_retire) begin
                el_req_valid <= 1'b1;
            end else if (el_req_ready) begin
                el_req_valid <= 1'b0;
            end
            if (take_walk && walk_ok == 2'b11) begin
                element_turn <= !element_turn;
            end
        end
    end

    logic element_clock;

    sgdma_clock_gate u_element_gate (
        .clk       (clk),
        .enable    (take_walk || take_retire),
        .scan_en   (scan_en),
        .gated_clk (element_clock)
    );

    // Walk in flight, from its request to the pop of its last response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_pending <= 1'b0;
        end else if (take_walk) begin
            walk_pending <= 1'b1;
        end else if (walk_done) begin
            walk_pending <= 1'b0;
        end
    end

    always_ff @(posedge element_clock) begin
        if (take_walk) begin
            walk_pending_tag  <= walk_tag[walk_pick];
            walk_pending_port <= walk_pick;
        end
    end

    always_ff @(posedge element_clock) begin
        if (take_walk) begin
            el_req_op        <= sgdma_pkg::EL_OP_WALK;
            el_req_tag       <= walk_tag[walk_pick];
            el_req_gen       <= walk_gen[walk_pick];
            el_req_gen_known <= walk_gen_known[walk_pick];
            el_req_port      <= walk_pick;
            el_req_dir       <= walk_dir[walk_pick];
            el_req_offset    <= walk_offset[walk_pick];
            el_req_held      <= walk_held[walk_pick];
        end else begin
            el_req_op        <= sgdma_pkg::EL_OP_RETIRE;
            el_req_tag       <= retire_tag[retire_pick];
            el_req_gen       <= retire_gen[retire_pick];
            el_req_gen_known <= 1'b1;
            el_req_port      <= retire_pick;
            el_req_dir       <= 1'b0;
            el_req_offset    <= retire_offset[retire_pick];
            el_req_held      <= 1'b1;
        end
    end

    // =========================================================================
    // Element responses
    // =========================================================================

    logic         response_head_valid;
    logic [117:0] response_head;
    logic         response_head_port;

    // Under the memory test hold a response is dropped once offered, so the
    // top's walks finish even when the tracker waits on a retire that the
    // top no longer takes. The core is reset after the test in any case.
    sgdma_input_register #(
        .WIDTH (118)
    ) u_response (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (el_rsp_valid),
        .in_ready  (el_rsp_ready),
        .in_data   ({el_rsp_tag, el_rsp_gen, el_rsp_port, el_rsp_start, el_rsp_end, el_rsp_addr,
                     el_rsp_current, el_rsp_last, el_rsp_error}),
        .out_valid (response_head_valid),
        .out_data  (response_head),
        .out_pop   ((|rsp_take) || hold)
    );

    assign {rsp_tag, rsp_gen, response_head_port, rsp_start, rsp_end, rsp_addr,
            rsp_current, rsp_last, rsp_error} = response_head;

    assign rsp_valid[0] = response_head_valid && !response_head_port;
    assign rsp_valid[1] = response_head_valid && response_head_port;

    assign walk_done = response_head_valid && ((|rsp_take) || hold) && rsp_last;

    // =========================================================================
    // Tag commands and acknowledgements
    // =========================================================================

    logic        command_head_valid;
    logic [9:0]  command_head;
    logic        command_port;
    logic [1:0]  ack_offer;
    logic        ack_load;
    logic        ack_pick;

    sgdma_input_register #(
        .WIDTH (10)
    ) u_command (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (el_cmd_valid),
        .in_ready  (el_cmd_ready),
        .in_data   ({el_cmd_tag, el_cmd_port, el_cmd_abort}),
        .out_valid (command_head_valid),
        .out_data  (command_head),
        .out_pop   (|command_take)
    );

    assign {command_tag, command_port, command_abort} = command_head;

    assign command_valid[0] = command_head_valid && !command_port;
    assign command_valid[1] = command_head_valid && command_port;

    // An acknowledge leaves once the top has taken every walk and retire of
    // its tag that the port sent, and the last response of its walk is in.
    // The top's request register is empty while it is ready, so whatever
    // the slice sent before has entered the top's pipeline ahead of the
    // acknowledge.
    for (genvar p = 0; p < 2; p++) begin : g_ack_offer
        logic walk_ahead;
        logic request_ahead;
        logic retire_ahead;

        assign walk_ahead    = walk_pending && (walk_pending_port == 1'(p)) && (walk_pending_tag == ack_tag[p]);
        assign request_ahead = el_req_valid && (el_req_port == 1'(p)) && (el_req_tag == ack_tag[p]);
        assign retire_ahead  = retire_valid[p] && (retire_tag[p] == ack_tag[p]);
        assign ack_offer[p]  = ack_valid[p] && el_req_ready && !walk_ahead && !request_ahead && !retire_ahead;
    end

    assign ack_load     = (|ack_offer) && (!el_ack_valid || el_ack_ready);
    assign ack_pick     = !ack_offer[0];
    assign ack_ready[0] = ack_load && !ack_pick;
    assign ack_ready[1] = ack_load && ack_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            el_ack_valid <= 1'b0;
        end else if (ack_load) begin
            el_ack_valid <= 1'b1;
        end else if (el_ack_ready) begin
            el_ack_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ack_load) begin
            el_ack_tag  <= ack_tag[ack_pick];
            el_ack_port <= ack_pick;
        end
    end

    // =========================================================================
    // Errors
    // =========================================================================

    logic [5:0] error_pick;
    logic       error_load;
    logic [2:0] error_source;

    always_comb begin
        error_pick   = '0;
        error_source = 3'd0;
        for (int i = 5; i >= 0; i--) begin
            if (error_valid[i]) begin
                error_source = 3'(i);
            end
        end
        error_pick[error_source] = |error_valid;
    end

    assign error_load  = (|error_valid) && (!err_valid || err_ready);
    assign error_ready = error_load ? error_pick : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_valid <= 1'b0;
        end else if (error_load) begin
            err_valid <= 1'b1;
        end else if (err_ready) begin
            err_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (error_load) begin
            err_tag   <= error_tag[error_source];
            err_cause <= error_cause[error_source];
            err_port  <= (error_source >= 3'd3);
        end
    end

    // =========================================================================
    // Idle for the memory test
    // =========================================================================

    assign host_idle = (queue_valid == 2'b00) && !hw_req_valid && !hr_req_valid &&
                       !stage1_valid && !stage2_valid && !hw_dat_valid;

    // =========================================================================
    // Protocol checks
    // =========================================================================

    // An acknowledge waiting for the top has no walk of its tag in flight
    ack_after_walk : assert property (@(posedge clk)
        (el_ack_valid && walk_pending) |-> !((walk_pending_tag == el_ack_tag) && (walk_pending_port == el_ack_port)));

    // and no walk or retire of its tag still to be taken by the top
    ack_after_requests : assert property (@(posedge clk)
        (el_ack_valid && el_req_valid) |-> !((el_req_tag == el_ack_tag) && (el_req_port == el_ack_port)));

    ack_after_retires : assert property (@(posedge clk)
        el_ack_valid |-> !(retire_valid[el_ack_port] && (retire_tag[el_ack_port] == el_ack_tag)));

endmodule
