// =============================================================================
// sgdma_context_manager.sv
// Tag contexts, walk pipeline, tag commands
// =============================================================================

module sgdma_context_manager
    import sgdma_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              hold,
    output logic              idle,

    // Element channel, one lane per slice
    input  logic [3:0]        el_req_valid,
    output logic [3:0]        el_req_ready,
    input  logic [3:0][1:0]   el_req_op,
    input  logic [3:0][7:0]   el_req_tag,
    input  logic [3:0][1:0]   el_req_gen,
    input  logic [3:0]        el_req_gen_known,
    input  logic [3:0]        el_req_port,
    input  logic [3:0]        el_req_dir,
    input  logic [3:0][31:0]  el_req_offset,
    input  logic [3:0]        el_req_held,

    output logic [3:0]        el_rsp_valid,
    input  logic [3:0]        el_rsp_ready,
    output logic [3:0][7:0]   el_rsp_tag,
    output logic [3:0][1:0]   el_rsp_gen,
    output logic [3:0]        el_rsp_port,
    output logic [3:0][31:0]  el_rsp_start,
    output logic [3:0][31:0]  el_rsp_end,
    output logic [3:0][39:0]  el_rsp_addr,
    output logic [3:0]        el_rsp_current,
    output logic [3:0]        el_rsp_last,
    output logic [3:0]        el_rsp_error,

    output logic [3:0]        el_cmd_valid,
    input  logic [3:0]        el_cmd_ready,
    output logic [3:0][7:0]   el_cmd_tag,
    output logic [3:0]        el_cmd_port,
    output logic [3:0]        el_cmd_abort,

    input  logic [3:0]        el_ack_valid,
    output logic [3:0]        el_ack_ready,
    input  logic [3:0][7:0]   el_ack_tag,
    input  logic [3:0]        el_ack_port,

    // Register commands
    input  logic              command_request,
    input  logic [1:0]        command_code,
    input  logic [7:0]        command_tag,
    input  logic [2:0]        command_port,
    input  logic              command_dir,
    input  logic              command_last,
    input  logic              command_bad,
    input  logic [39:0]       command_addr,
    input  logic [31:0]       command_length,
    input  logic [39:4]       command_next,
    output logic              command_done,
    output logic              command_accepted,
    output logic              command_opened,
    output logic [15:0]       command_state,

    // Reports to the register file
    output logic              error_valid,
    output logic [7:0]        error_tag,
    output logic [2:0]        error_port,
    output logic [3:0]        error_cause,
    output logic              done_valid,
    output logic [7:0]        done_tag,
    output logic              done_aborted,

    // Element fetcher
    output logic              walk_start,
    output logic [31:0]       walk_offset,
    output logic              walk_held,
    output logic [31:0]       walk_current_start,
    output logic [31:0]       walk_current_end,
    output logic [39:0]       walk_current_addr,
    output logic [39:4]       walk_next,
    output logic              walk_disturbed,
    input  logic              fetch_response_valid,
    output logic              fetch_response_ready,
    input  logic [31:0]       fetch_element_start,
    input  logic [31:0]       fetch_element_end,
    input  logic [39:0]       fetch_element_addr,
    input  logic              fetch_element_last,
    input  logic [39:4]       fetch_next,
    input  logic              fetch_finish_valid,
    input  logic [3:0]        fetch_finish_cause,
    output logic              fetch_finish_done,

    // MBIST access to the context SRAMs
    input  logic              bist_en,
    input  logic [2:0]        bist_enable,
    input  logic              bist_write,
    input  logic [7:0]        bist_addr,
    input  logic [63:0]       bist_wdata,
    output logic [191:0]      bist_rdata
);

    // =========================================================================
    // Types and codes
    // =========================================================================

    typedef enum logic [3:0] {
        OP_WALK,
        OP_RETIRE,
        OP_REREAD,
        OP_FINISH,
        OP_START,
        OP_END,
        OP_ABORT,
        OP_STATE,
        OP_ACK
    } operation_t;

    typedef struct packed {
        logic [1:0]  op;
        logic [7:0]  tag;
        logic [1:0]  gen;
        logic        gen_known;
        logic        port;
        logic        dir;
        logic [31:0] offset;
        logic        held;
    } request_t;

    typedef struct packed {
        logic [7:0]  tag;
        logic [1:0]  slice;
        logic        port;
        logic        dir;
        logic [31:0] offset;
        logic        held;
        logic [1:0]  gen;
        logic        aborting;
    } walk_entry_t;

    // Context word, low bit first across SRAM 0, 1 and 2 (SRAM 2 bits 31:18 unused)
    typedef struct packed {
        logic        bad;
        logic        last;
        logic        dir;
        logic [2:0]  port;
        logic [39:28] next_high;
        logic [27:4] next_low;
        logic [39:0] addr;
        logic [31:0] end_offset;
        logic [31:0] start_offset;
    } stored_t;

    localparam int QUEUE_DEPTH = 2;

    // =========================================================================
    // Slice inputs
    // =========================================================================

    request_t [3:0] head;
    logic [3:0]     head_valid;
    logic [3:0]     head_pop;

    logic [3:0]       ack_valid;
    logic [3:0][7:0]  ack_tag;
    logic [3:0]       ack_port;
    logic [3:0]       ack_pop;

    for (genvar s = 0; s < 4; s++) begin : g_input
        request_t incoming;

        assign incoming.op        = el_req_op[s];
        assign incoming.tag       = el_req_tag[s];
        assign incoming.gen       = el_req_gen[s];
        assign incoming.gen_known = el_req_gen_known[s];
        assign incoming.port      = el_req_port[s];
        assign incoming.dir       = el_req_dir[s];
        assign incoming.offset    = el_req_offset[s];
        assign incoming.held      = el_req_held[s];

        sgdma_channel_input #(
            .WIDTH ($bits(request_t)),
            .DEPTH (1)
        ) u_request (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .accept    (!hold),
            .in_valid  (el_req_valid[s]),
            .in_ready  (el_req_ready[s]),
            .in_data   (incoming),
            .out_valid (head_valid[s]),
            .out_data  (head[s]),
            .out_pop   (head_pop[s])
        );

        sgdma_channel_input #(
            .WIDTH (9),
            .DEPTH (1)
        ) u_ack (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .accept    (1'b1),
            .in_valid  (el_ack_valid[s]),
            .in_ready  (el_ack_ready[s]),
            .in_data   ({el_ack_port[s], el_ack_tag[s]}),
            .out_valid (ack_valid[s]),
            .out_data  ({ack_port[s], ack_tag[s]}),
            .out_pop   (ack_pop[s])
        );
    end

    // =========================================================================
    // Per-tag state
    // =========================================================================

    logic [255:0]      tag_valid;
    logic [255:0]      tag_ending;
    logic [255:0]      tag_aborting;
    logic [255:0]      tag_acknowledged;
    logic [255:0]      tag_busy;
    logic [255:0][1:0] tag_gen;

    // =========================================================================
    // Pipeline registers
    // =========================================================================

    // Access stage, while the SRAM reads
    logic             access_valid;
    operation_t       access_op;
    logic [7:0]       access_tag;
    logic [1:0]       access_slice;
    logic             access_port;
    logic             access_dir;
    logic [31:0]      access_offset;
    logic             access_held;
    logic [1:0]       access_gen;
    logic             access_gen_known;
    logic             access_reads;

    // Check stage
    logic             check_valid;
    operation_t       check_op;
    logic [7:0]       check_tag;
    logic [1:0]       check_slice;
    logic             check_port;
    logic             check_dir;
    logic [31:0]      check_offset;
    logic             check_held;
    logic [1:0]       check_gen;
    logic             check_gen_known;

    // =========================================================================
    // Walk queue and the active walk
    // =========================================================================

    walk_entry_t      queue_head;
    logic             queue_push;
    walk_entry_t      queue_push_entry;
    logic             queue_pop;
    logic             queue_empty;
    logic [1:0]       queue_count;

    sgdma_fifo #(
        .WIDTH ($bits(walk_entry_t)),
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (queue_push),
        .push_data (queue_push_entry),
        .pop       (queue_pop),
        .head      (queue_head),
        .count     (queue_count)
    );

    assign queue_empty = (queue_count == 2'd0);

    logic             walk_active;
    logic             finish_issued;
    walk_entry_t      walk;

    // =========================================================================
    // Command path
    // =========================================================================

    typedef enum logic [1:0] {
        COMMAND_IDLE,
        COMMAND_WAITING,
        COMMAND_PIPELINE,
        COMMAND_QUEUE
    } command_phase_t;

    typedef struct packed {
        logic [1:0] slice;
        logic       port;
        logic       is_abort;
        logic [7:0] tag;
    } command_entry_t;

    // One entry per tag with a command not yet sent, which the limit of 16
    // outstanding tags bounds
    localparam int COMMAND_DEPTH = 16;

    command_phase_t   command_phase;
    logic [1:0]       accepted_slice;
    logic             accepted_port;
    logic             accepted_abort;
    logic             accepted_opened;
    logic             command_queue_room;

    // Per slice, the command chosen for a port that has acknowledged its
    // last one, registered for the issue decision
    logic [3:0]       command_pending;
    command_entry_t   pending_command [4];

    logic [3:0]       command_wait;

    // A command waits on the slice's responses only once the command before
    // it has left. Until then the slice may need those responses to finish
    // the earlier command, so its walks go on.
    for (genvar s = 0; s < 4; s++) begin : g_command_wait
        assign command_wait[s] = command_pending[s] && !el_cmd_valid[s];
    end

    // =========================================================================
    // Issue stage
    // =========================================================================

    // The check stage writes the SRAM in its cycle, so no read is issued then.
    // A start also blocks the cycle before its write, because a read issued
    // there would see the old context with the new tag state. Retire and
    // finish writes need no such gap, because their tag is busy.
    logic check_writes;
    logic sram_free;

    assign check_writes = check_valid && ((check_op == OP_RETIRE) || (check_op == OP_FINISH) || (check_op == OP_START));
    assign sram_free    = !check_writes && !(access_valid && (access_op == OP_START));

    // Operations that will load a slice's response register
    logic [3:0] response_inflight;
    logic [1:0] walks_inflight;

    for (genvar s = 0; s < 4; s++) begin : g_inflight
        logic access_loads;
        logic check_loads;

        assign access_loads = access_valid && (access_slice == 2'(s)) && ((access_op == OP_WALK) || (access_op == OP_REREAD) || (access_op == OP_FINISH));
        assign check_loads  = check_valid && (check_slice == 2'(s)) && ((check_op == OP_WALK) || (check_op == OP_REREAD) || (check_op == OP_FINISH));
        assign response_inflight[s] = access_loads || check_loads;
    end

    assign walks_inflight = 2'(access_valid && (access_op == OP_WALK)) + 2'(check_valid && (check_op == OP_WALK));

    // A walk may turn into a forward walk, so it needs a queue place
    logic queue_credit;

    assign queue_credit = (3'(queue_count) + 3'(walks_inflight)) < 3'(QUEUE_DEPTH);

    // The response register of a slice will be free at the check stage
    logic [3:0] slice_open;

    for (genvar s = 0; s < 4; s++) begin : g_open
        assign slice_open[s] = !el_rsp_valid[s] && !response_inflight[s] && !command_wait[s];
    end

    // Head requests of the slices
    logic [3:0] slice_request;

    for (genvar s = 0; s < 4; s++) begin : g_slice_request
        logic walk_allowed;

        assign walk_allowed = slice_open[s] && queue_credit && !(walk_active && (walk.slice == 2'(s)));

        assign slice_request[s] = head_valid[s] && !hold && sram_free && ((head[s].op == EL_OP_RETIRE) || walk_allowed);
    end

    // Fixed order: finish, reread, command, acknowledge, slices by round robin
    logic       finish_request;
    logic       reread_request;
    logic       command_ready;
    logic [3:0] ack_request;
    logic [3:0] ack_grant;
    logic [3:0] slice_grant;
    logic       ack_any;
    logic       slice_any;

    assign finish_request = fetch_finish_valid && walk_active && !finish_issued && !el_rsp_valid[walk.slice] && !command_wait[walk.slice];
    assign reread_request = !queue_empty && !walk_active && sram_free && slice_open[queue_head.slice];
    assign command_ready  = (command_phase == COMMAND_WAITING) && !hold && ((command_code == CMD_START) || sram_free);

    // Acknowledgements read the context, so they wait out a memory test hold
    for (genvar s = 0; s < 4; s++) begin : g_ack_request
        assign ack_request[s] = ack_valid[s] && sram_free && !hold;
    end

    assign ack_any   = |ack_request;
    assign slice_any = |slice_request;

    // The round-robin winner waits while a walk of its tag is in flight. A
    // forward walk holds the busy flag, and walks and retires in the access
    // and check stages are found by tag. The pointer still moves on, so the
    // other slices are not held up.
    logic [7:0] chosen_tag;
    logic       chosen_busy;

    always_comb begin
        chosen_tag = head[0].tag;
        for (int s = 1; s < 4; s++) begin
            if (slice_grant[s]) begin
                chosen_tag = head[s].tag;
            end
        end
    end

    assign chosen_busy = tag_busy[chosen_tag] ||
                         (access_valid && ((access_op == OP_WALK) || (access_op == OP_RETIRE)) && (access_tag == chosen_tag)) ||
                         (check_valid && (check_op == OP_WALK) && (check_tag == chosen_tag));

    logic grant_finish;
    logic grant_reread;
    logic grant_command;
    logic grant_ack;
    logic slice_turn;
    logic grant_slice;

    assign grant_finish  = finish_request;
    assign grant_reread  = !grant_finish && reread_request;
    assign grant_command = !grant_finish && !grant_reread && command_ready;
    assign grant_ack     = !grant_finish && !grant_reread && !grant_command && ack_any;
    assign slice_turn    = !grant_finish && !grant_reread && !grant_command && !grant_ack && slice_any;
    assign grant_slice   = slice_turn && !chosen_busy;

    sgdma_round_robin #(
        .COUNT (4)
    ) u_ack_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (ack_request),
        .advance (grant_ack),
        .grant   (ack_grant)
    );

    sgdma_round_robin #(
        .COUNT (4)
    ) u_slice_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (slice_request),
        .advance (slice_turn),
        .grant   (slice_grant)
    );

    assign head_pop  = grant_slice ? slice_grant : 4'b0000;
    assign ack_pop   = grant_ack ? ack_grant : 4'b0000;
    assign queue_pop = grant_reread;

    // Granted operation
    logic       issue_valid;
    operation_t issue_op;
    logic [7:0] issue_tag;
    logic [1:0] issue_slice;
    logic       issue_port;
    logic       issue_dir;
    logic [31:0] issue_offset;
    logic       issue_held;
    logic [1:0] issue_gen;
    logic       issue_gen_known;
    logic       issue_reads;

    always_comb begin
        issue_valid     = grant_finish || grant_reread || grant_command || grant_ack || grant_slice;
        issue_op        = OP_WALK;
        issue_tag       = '0;
        issue_slice     = '0;
        issue_port      = 1'b0;
        issue_dir       = 1'b0;
        issue_offset    = '0;
        issue_held      = 1'b0;
        issue_gen       = '0;
        issue_gen_known = 1'b0;

        if (grant_finish) begin
            issue_op    = OP_FINISH;
            issue_tag   = walk.tag;
            issue_slice = walk.slice;
        end else if (grant_reread) begin
            issue_op    = OP_REREAD;
            issue_tag   = queue_head.tag;
            issue_slice = queue_head.slice;
        end else if (grant_command) begin
            case (command_code)
                CMD_START: issue_op = OP_START;
                CMD_END:   issue_op = OP_END;
                CMD_ABORT: issue_op = OP_ABORT;
                default:   issue_op = OP_STATE;
            endcase
            issue_tag = command_tag;
        end else if (grant_ack) begin
            issue_op = OP_ACK;
            for (int s = 0; s < 4; s++) begin
                if (ack_grant[s]) begin
                    issue_tag   = ack_tag[s];
                    issue_slice = 2'(s);
                    issue_port  = ack_port[s];
                end
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (slice_grant[s]) begin
                    issue_op        = (head[s].op == EL_OP_RETIRE) ? OP_RETIRE : OP_WALK;
                    issue_tag       = head[s].tag;
                    issue_slice     = 2'(s);
                    issue_port      = head[s].port;
                    issue_dir       = head[s].dir;
                    issue_offset    = head[s].offset;
                    issue_held      = head[s].held;
                    issue_gen       = head[s].gen;
                    issue_gen_known = head[s].gen_known;
                end
            end
        end

        issue_reads = issue_valid && (issue_op != OP_FINISH) && (issue_op != OP_START);
    end

    // =========================================================================
    // Context SRAMs
    // =========================================================================

    logic        write_enable;
    stored_t     write_word;
    logic        sram_enable;
    logic [7:0]  sram_addr;
    logic [63:0] sram0_rdata;
    logic [63:0] sram1_rdata;
    logic [31:0] sram2_rdata;
    logic [159:0] write_bits;

    assign sram_enable = write_enable || (issue_valid && issue_reads);
    assign sram_addr   = check_writes ? check_tag : issue_tag;
    assign write_bits  = {14'h0000, write_word};

    sgdma_sram_1p_256x64 u_sram0 (
        .clk         (clk),
        .enable      (sram_enable),
        .write       (check_writes),
        .addr        (sram_addr),
        .wdata       (write_bits[63:0]),
        .rdata       (sram0_rdata),
        .bist_en     (bist_en),
        .bist_enable (bist_enable[0]),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    sgdma_sram_1p_256x64 u_sram1 (
        .clk         (clk),
        .enable      (sram_enable),
        .write       (check_writes),
        .addr        (sram_addr),
        .wdata       (write_bits[127:64]),
        .rdata       (sram1_rdata),
        .bist_en     (bist_en),
        .bist_enable (bist_enable[1]),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    sgdma_sram_1p_256x32 u_sram2 (
        .clk         (clk),
        .enable      (sram_enable),
        .write       (check_writes),
        .addr        (sram_addr),
        .wdata       (write_bits[159:128]),
        .rdata       (sram2_rdata),
        .bist_en     (bist_en),
        .bist_enable (bist_enable[2]),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata[31:0])
    );

    assign bist_rdata = {32'h0, sram2_rdata, sram1_rdata, sram0_rdata};

    // SRAM outputs are registered raw beside the macros, because the read takes most of a cycle
    logic    raw_clk;
    stored_t raw;

    sgdma_clock_gate u_raw_gate (
        .clk       (clk),
        .enable    (access_valid && access_reads),
        .scan_en   (scan_en),
        .gated_clk (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
        raw.start_offset <= sram0_rdata[31:0];
        raw.end_offset   <= sram0_rdata[63:32];
        raw.addr         <= sram1_rdata[39:0];
        raw.next_low     <= sram1_rdata[63:40];
        raw.next_high    <= sram2_rdata[11:0];
        raw.port         <= sram2_rdata[14:12];
        raw.dir          <= sram2_rdata[15];
        raw.last         <= sram2_rdata[16];
        raw.bad          <= sram2_rdata[17];
    end

    // =========================================================================
    // Pipeline advance
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            check_valid  <= 1'b0;
        end else begin
            access_valid <= issue_valid;
            check_valid  <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            access_op        <= issue_op;
            access_tag       <= issue_tag;
            access_slice     <= issue_slice;
            access_port      <= issue_port;
            access_dir       <= issue_dir;
            access_offset    <= issue_offset;
            access_held      <= issue_held;
            access_gen       <= issue_gen;
            access_gen_known <= issue_gen_known;
            access_reads     <= issue_reads;
        end

        if (access_valid) begin
            check_op        <= access_op;
            check_tag       <= access_tag;
            check_slice     <= access_slice;
            check_port      <= access_port;
            check_dir       <= access_dir;
            check_offset    <= access_offset;
            check_held      <= access_held;
            check_gen       <= access_gen;
            check_gen_known <= access_gen_known;
        end
    end

    // =========================================================================
    // Check stage
    // =========================================================================

    // Live state of the tag
    logic       live_valid;
    logic       live_ending;
    logic       live_aborting;
    logic       live_acknowledged;
    logic [1:0] live_gen;
    logic       live_busy;

    assign live_busy         = tag_busy[check_tag];
    assign live_valid        = tag_valid[check_tag];
    assign live_ending       = tag_ending[check_tag];
    assign live_aborting     = tag_aborting[check_tag];
    assign live_acknowledged = tag_acknowledged[check_tag];
    assign live_gen          = tag_gen[check_tag];

    // Walk classification, where the stored end offset makes the cover check a compare
    logic       port_match;
    logic       gen_match;
    logic       below_start;
    logic       below_end;
    logic       above_end;
    logic       snapshot_match;

    assign port_match     = (raw.port == {check_slice, check_port}) && (raw.dir == check_dir);
    assign gen_match      = !check_gen_known || (check_gen == live_gen);
    assign below_start    = check_offset < raw.start_offset;
    assign below_end      = check_offset < raw.end_offset;
    assign above_end      = check_offset > raw.end_offset;
    assign snapshot_match = live_valid && (live_gen == walk.gen) && (live_aborting == walk.aborting);

    logic [3:0] walk_cause;
    logic       walk_forward;

    always_comb begin
        walk_cause   = ERR_NONE;
        walk_forward = 1'b0;
        if (!live_valid || live_aborting || !port_match || !gen_match) begin
            walk_cause = ERR_TAG_STATE;
        end else if (raw.bad) begin
            walk_cause = ERR_BAD_ELEMENT;
        end else if (below_start) begin
            walk_cause = ERR_OFFSET;
        end else if (below_end) begin
            walk_cause = ERR_NONE;
        end else if (raw.last) begin
            walk_cause = ERR_OFFSET;
        end else begin
            walk_forward = 1'b1;
        end
    end

    // Retire moves the current element's start and address forward together
    logic        retire_apply;
    logic [31:0] retire_delta;
    logic [39:0] retire_addr;

    assign retire_apply = live_valid && gen_match && !below_start && !above_end;
    assign retire_delta = check_offset - raw.start_offset;
    assign retire_addr  = raw.addr + {8'h00, retire_delta};

    // Decisions by operation
    logic       is_walk;
    logic       is_retire;
    logic       is_reread;
    logic       is_finish;
    logic       is_start;
    logic       is_end;
    logic       is_abort;
    logic       is_state;
    logic       is_ack;

    assign is_walk   = check_valid && (check_op == OP_WALK);
    assign is_retire = check_valid && (check_op == OP_RETIRE);
    assign is_reread = check_valid && (check_op == OP_REREAD);
    assign is_finish = check_valid && (check_op == OP_FINISH);
    assign is_start  = check_valid && (check_op == OP_START);
    assign is_end    = check_valid && (check_op == OP_END);
    assign is_abort  = check_valid && (check_op == OP_ABORT);
    assign is_state  = check_valid && (check_op == OP_STATE);
    assign is_ack    = check_valid && (check_op == OP_ACK);

    logic start_accept;
    logic end_accept;
    logic abort_accept;
    logic ack_effective;
    logic ack_final;
    logic finish_good;
    logic reread_good;

    assign start_accept  = !live_valid && !live_ending;
    assign end_accept    = live_valid && !live_ending;
    assign abort_accept  = live_valid && !live_aborting;
    assign ack_effective = live_valid && (live_ending || live_aborting) && (raw.port == {check_slice, check_port});
    assign ack_final     = !(live_ending && live_aborting && !live_acknowledged);
    assign finish_good   = (fetch_finish_cause == ERR_NONE) && snapshot_match;
    assign reread_good   = snapshot_match;

    // SRAM write of the check stage
    always_comb begin
        write_enable = 1'b0;
        write_word   = raw;

        if (is_retire) begin
            write_enable            = retire_apply;
            write_word.start_offset = check_offset;
            write_word.addr         = retire_addr;
        end else if (is_start) begin
            write_enable            = start_accept;
            write_word.start_offset = '0;
            write_word.end_offset   = command_length;
            write_word.addr         = command_addr;
            write_word.next_low     = command_next[27:4];
            write_word.next_high    = command_next[39:28];
            write_word.port         = command_port;
            write_word.dir          = command_dir;
            write_word.last         = command_last;
            write_word.bad          = command_bad;
        end else if (is_finish) begin
            write_enable            = finish_good;
            write_word.start_offset = fetch_element_start;
            write_word.end_offset   = fetch_element_end;
            write_word.addr         = fetch_element_addr;
            write_word.next_low     = fetch_next[27:4];
            write_word.next_high    = fetch_next[39:28];
            write_word.port         = {walk.slice, walk.port};
            write_word.dir          = walk.dir;
            write_word.last         = fetch_element_last;
            write_word.bad          = 1'b0;
        end
    end

    // Response produced by the check stage
    logic        check_response;
    logic        check_response_error;
    logic        check_response_data;
    logic [3:0]  check_cause;
    logic [2:0]  check_error_port;

    always_comb begin
        check_response       = 1'b0;
        check_response_error = 1'b0;
        check_response_data  = 1'b0;
        check_cause          = ERR_NONE;
        check_error_port     = {walk.slice, walk.port};

        if (is_walk) begin
            check_response       = !walk_forward;
            check_response_error = (walk_cause != ERR_NONE);
            check_cause          = walk_cause;
            check_error_port     = {check_slice, check_port};
        end else if (is_reread) begin
            check_response       = !reread_good;
            check_response_error = 1'b1;
            check_cause          = reread_good ? ERR_NONE : ERR_TAG_STATE;
        end else if (is_finish) begin
            check_response       = 1'b1;
            check_response_error = !finish_good;
            check_response_data  = finish_good;
            if (fetch_finish_cause != ERR_NONE) begin
                check_cause = fetch_finish_cause;
            end else if (!snapshot_match) begin
                check_cause = ERR_TAG_STATE;
            end
        end else if ((is_start && !start_accept) || (is_end && !end_accept) || (is_abort && !abort_accept)) begin
            check_cause      = ERR_TAG_STATE;
            check_error_port = command_port;
        end
    end

    // Forward walks wait in the queue with the tag state they saw
    assign queue_push = is_walk && walk_forward;

    assign queue_push_entry.tag      = check_tag;
    assign queue_push_entry.slice    = check_slice;
    assign queue_push_entry.port     = check_port;
    assign queue_push_entry.dir      = check_dir;
    assign queue_push_entry.offset   = check_offset;
    assign queue_push_entry.held     = check_held;
    assign queue_push_entry.gen      = live_gen;
    assign queue_push_entry.aborting = live_aborting;

    // Tag state changes, all made here so that they stay in pipeline order
    logic       state_write;
    logic       next_valid;
    logic       next_ending;
    logic       next_aborting;
    logic       next_acknowledged;
    logic [1:0] next_gen;
    logic       next_busy;
    logic       state_event;

    // Busy marks a forward walk from its queue entry to its finish. An abort
    // that follows an end leaves two acknowledges to come. The first is only
    // counted, and ending and aborting stay set until the second, so that no
    // command or start is accepted in between.
    always_comb begin
        state_write       = 1'b0;
        next_valid        = live_valid;
        next_ending       = live_ending;
        next_aborting     = live_aborting;
        next_acknowledged = live_acknowledged;
        next_gen          = live_gen;
        next_busy         = live_busy;

        if (is_start && start_accept) begin
            state_write       = 1'b1;
            next_valid        = 1'b1;
            next_ending       = 1'b0;
            next_aborting     = 1'b0;
            next_acknowledged = 1'b0;
            next_gen          = live_gen + 2'd1;
        end else if (is_end && end_accept) begin
            state_write = 1'b1;
            next_ending = 1'b1;
        end else if (is_abort && abort_accept) begin
            state_write   = 1'b1;
            next_aborting = 1'b1;
        end else if (is_ack && ack_effective) begin
            state_write = 1'b1;
            if (ack_final) begin
                next_valid        = 1'b0;
                next_ending       = 1'b0;
                next_aborting     = 1'b0;
                next_acknowledged = 1'b0;
            end else begin
                next_acknowledged = 1'b1;
            end
        end else if (is_walk && walk_forward) begin
            state_write = 1'b1;
            next_busy   = 1'b1;
        end else if ((is_reread && !reread_good) || is_finish) begin
            state_write = 1'b1;
            next_busy   = 1'b0;
        end
    end

    // Only start, abort and the last acknowledge disturb a walk. An end
    // drains the tag through its port, which still needs the walks of
    // accepted frames.
    assign state_event = state_write && (is_start || is_abort || (is_ack && ack_final)) && walk_active && (check_tag == walk.tag);

    // One gated clock per tag for its state
    for (genvar t = 0; t < 256; t++) begin : g_tag
        logic       state_clk;
        logic [6:0] state;

        sgdma_clock_gate u_state_gate (
            .clk       (clk),
            .enable    (state_write && (check_tag == 8'(t))),
            .scan_en   (scan_en),
            .gated_clk (state_clk)
        );

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                state <= '0;
            end else begin
                state <= {next_acknowledged, next_busy, next_gen, next_aborting, next_ending, next_valid};
            end
        end

        assign tag_valid[t]        = state[0];
        assign tag_ending[t]       = state[1];
        assign tag_aborting[t]     = state[2];
        assign tag_gen[t]          = state[4:3];
        assign tag_busy[t]         = state[5];
        assign tag_acknowledged[t] = state[6];
    end

    // =========================================================================
    // Active walk
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active    <= 1'b0;
            finish_issued  <= 1'b0;
            walk_disturbed <= 1'b0;
        end else begin
            if (grant_reread) begin
                walk_active    <= 1'b1;
                walk_disturbed <= 1'b0;
            end else if ((is_reread && !reread_good) || is_finish) begin
                walk_active <= 1'b0;
            end else if (state_event) begin
                walk_disturbed <= 1'b1;
            end

            if (grant_finish) begin
                finish_issued <= 1'b1;
            end else if (is_finish) begin
                finish_issued <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (grant_reread) begin
            walk <= queue_head;
        end
    end

    // The fetcher starts once the reread finds the tag as the walk left it
    assign walk_start         = is_reread && reread_good;
    assign walk_offset        = walk.offset;
    assign walk_held          = walk.held;
    assign walk_current_start = raw.start_offset;
    assign walk_current_end   = raw.end_offset;
    assign walk_current_addr  = raw.addr;
    assign walk_next          = {raw.next_high, raw.next_low};

    // The fetcher waits while the check stage loads a response, as both share one data path
    assign fetch_response_ready = walk_active && !walk_disturbed && !el_rsp_valid[walk.slice] && !command_wait[walk.slice] && !check_response;
    assign fetch_finish_done    = is_finish;

    // =========================================================================
    // Element responses
    // =========================================================================

    logic        fetch_response_taken;
    logic        response_from_raw;
    logic [31:0] response_start;
    logic [31:0] response_end;
    logic [39:0] response_addr;

    assign fetch_response_taken = fetch_response_valid && fetch_response_ready;
    assign response_from_raw    = check_response && !check_response_data;
    assign response_start       = response_from_raw ? raw.start_offset : fetch_element_start;
    assign response_end         = response_from_raw ? raw.end_offset : fetch_element_end;
    assign response_addr        = response_from_raw ? raw.addr : fetch_element_addr;

    for (genvar s = 0; s < 4; s++) begin : g_response
        logic        from_check;
        logic        from_fetch;
        logic        load_data;
        logic        data_clk;
        logic [31:0] data_start;
        logic [31:0] data_end;
        logic [39:0] data_addr;

        assign from_check = check_response && (check_slice == 2'(s));
        assign from_fetch = fetch_response_taken && (walk.slice == 2'(s));
        assign load_data  = (from_check && !check_response_error) || from_fetch;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                el_rsp_valid[s] <= 1'b0;
            end else if (from_check || from_fetch) begin
                el_rsp_valid[s] <= 1'b1;
            end else if (el_rsp_ready[s]) begin
                el_rsp_valid[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (from_check) begin
                el_rsp_tag[s]     <= check_tag;
                el_rsp_gen[s]     <= is_walk ? live_gen : walk.gen;
                el_rsp_port[s]    <= is_walk ? check_port : walk.port;
                el_rsp_current[s] <= 1'b1;
                el_rsp_last[s]    <= 1'b1;
                el_rsp_error[s]   <= check_response_error;
            end else if (from_fetch) begin
                el_rsp_tag[s]     <= walk.tag;
                el_rsp_gen[s]     <= walk.gen;
                el_rsp_port[s]    <= walk.port;
                el_rsp_current[s] <= 1'b0;
                el_rsp_last[s]    <= 1'b0;
                el_rsp_error[s]   <= 1'b0;
            end
        end

        // Element fields load only with good data, through one gate per slice
        sgdma_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (load_data),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_start <= response_start;
            data_end   <= response_end;
            data_addr  <= response_addr;
        end

        assign el_rsp_start[s] = data_start;
        assign el_rsp_end[s]   = data_end;
        assign el_rsp_addr[s]  = data_addr;
    end

    // =========================================================================
    // Tag commands
    // =========================================================================

    logic [8:0] state_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_phase    <= COMMAND_IDLE;
            command_done     <= 1'b0;
            command_accepted <= 1'b0;
            command_opened   <= 1'b0;
        end else begin
            command_done <= 1'b0;

            case (command_phase)
                COMMAND_IDLE: begin
                    if (command_request) begin
                        command_phase <= COMMAND_WAITING;
                    end
                end

                COMMAND_WAITING: begin
                    if (grant_command) begin
                        command_phase <= COMMAND_PIPELINE;
                    end
                end

                COMMAND_PIPELINE: begin
                    if (is_start || is_state) begin
                        command_phase    <= COMMAND_IDLE;
                        command_done     <= 1'b1;
                        command_accepted <= is_start && start_accept;
                        command_opened   <= 1'b0;
                    end else if ((is_end && end_accept) || (is_abort && abort_accept)) begin
                        command_phase <= COMMAND_QUEUE;
                    end else if (is_end || is_abort) begin
                        command_phase    <= COMMAND_IDLE;
                        command_done     <= 1'b1;
                        command_accepted <= 1'b0;
                        command_opened   <= 1'b0;
                    end
                end

                COMMAND_QUEUE: begin
                    if (command_queue_room) begin
                        command_phase    <= COMMAND_IDLE;
                        command_done     <= 1'b1;
                        command_accepted <= 1'b1;
                        command_opened   <= accepted_opened;
                    end
                end

                default: begin
                    command_phase <= COMMAND_IDLE;
                end
            endcase
        end
    end

    // The bound port comes from the context
    always_ff @(posedge clk) begin
        if ((is_end && end_accept) || (is_abort && abort_accept)) begin
            accepted_slice  <= raw.port[2:1];
            accepted_port   <= raw.port[0];
            accepted_abort  <= is_abort;
            accepted_opened <= !live_ending && !live_aborting;
        end

        if (is_state) begin
            state_read <= {live_valid & raw.dir, live_valid ? raw.port : 3'b000, live_gen, live_aborting, live_ending, live_valid};
        end
    end

    // TAG_STATE layout, reserved bits zero
    assign command_state = {state_read[8:5], 2'b00, state_read[4:3], 5'b00000, state_read[2:0]};

    // Command table. An abort that follows an end of the same tag joins the
    // tag's entry and is sent after the end.
    logic [COMMAND_DEPTH-1:0]       entry_valid;
    logic [COMMAND_DEPTH-1:0][7:0]  entry_tag;
    logic [COMMAND_DEPTH-1:0][1:0]  entry_slice;
    logic [COMMAND_DEPTH-1:0]       entry_port;
    logic [COMMAND_DEPTH-1:0]       entry_abort;
    logic [COMMAND_DEPTH-1:0]       entry_second;
    logic [COMMAND_DEPTH-1:0]       entry_match;
    logic [COMMAND_DEPTH-1:0]       entry_free;
    logic [COMMAND_DEPTH-1:0]       entry_new;
    logic                           command_queue_push;

    for (genvar e = 0; e < COMMAND_DEPTH; e++) begin : g_entry_match
        assign entry_match[e] = entry_valid[e] && (entry_tag[e] == command_tag);
    end

    assign entry_free = ~entry_valid & (entry_valid + 1'b1);
    assign entry_new  = (entry_match != '0) ? '0 : entry_free;

    assign command_queue_room = (entry_match != '0) || (entry_valid != '1);
    assign command_queue_push = (command_phase == COMMAND_QUEUE) && command_queue_room;

    // A port takes one command at a time: busy from the choice of its
    // command to the take of its acknowledge
    logic [7:0] port_busy;
    logic [7:0] port_chosen;
    logic [7:0] port_acked;

    for (genvar s = 0; s < 4; s++) begin : g_port_acked
        for (genvar p = 0; p < 2; p++) begin : g_port
            assign port_acked[2*s+p] = ack_pop[s] && (ack_port[s] == 1'(p));
        end
    end

    // Entries whose port is free and whose slice can take one more, chosen
    // round robin, one a cycle
    logic [COMMAND_DEPTH-1:0] entry_ready;
    logic [COMMAND_DEPTH-1:0] entry_grant;
    logic [COMMAND_DEPTH-1:0] entry_taken;
    logic                     choose;
    command_entry_t           chosen_command;

    for (genvar e = 0; e < COMMAND_DEPTH; e++) begin : g_ready
        assign entry_ready[e] = entry_valid[e] && !port_busy[{entry_slice[e], entry_port[e]}] &&
                                !command_pending[entry_slice[e]];
    end

    assign choose      = (entry_ready != '0);
    assign entry_taken = choose ? entry_grant : '0;

    sgdma_round_robin #(
        .COUNT (COMMAND_DEPTH)
    ) u_command_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (entry_ready),
        .advance (choose),
        .grant   (entry_grant)
    );

    always_comb begin
        chosen_command = '0;
        for (int e = 0; e < COMMAND_DEPTH; e++) begin
            if (entry_grant[e]) begin
                chosen_command.slice    = entry_slice[e];
                chosen_command.port     = entry_port[e];
                chosen_command.is_abort = entry_abort[e];
                chosen_command.tag      = entry_tag[e];
            end
        end
    end

    for (genvar p = 0; p < 8; p++) begin : g_port_chosen
        assign port_chosen[p] = choose && ({chosen_command.slice, chosen_command.port} == 3'(p));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_busy <= '0;
        end else begin
            port_busy <= (port_busy | port_chosen) & ~port_acked;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid  <= '0;
            entry_second <= '0;
        end else begin
            for (int e = 0; e < COMMAND_DEPTH; e++) begin
                if (entry_taken[e]) begin
                    entry_valid[e]  <= entry_second[e] || (command_queue_push && entry_match[e]);
                    entry_second[e] <= 1'b0;
                end else if (command_queue_push && entry_match[e]) begin
                    entry_second[e] <= 1'b1;
                end else if (command_queue_push && entry_new[e]) begin
                    entry_valid[e]  <= 1'b1;
                    entry_second[e] <= 1'b0;
                end
            end
        end
    end

    // The second command of a tag is the other kind
    always_ff @(posedge clk) begin
        for (int e = 0; e < COMMAND_DEPTH; e++) begin
            if (entry_taken[e]) begin
                entry_abort[e] <= !entry_abort[e];
            end else if (command_queue_push && entry_new[e]) begin
                entry_tag[e]   <= command_tag;
                entry_slice[e] <= accepted_slice;
                entry_port[e]  <= accepted_port;
                entry_abort[e] <= accepted_abort;
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_command
        logic chosen_here;
        logic load_command;

        assign chosen_here  = choose && (chosen_command.slice == 2'(s));
        assign load_command = command_pending[s] && !el_cmd_valid[s] && !el_rsp_valid[s] && !response_inflight[s];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                command_pending[s] <= 1'b0;
            end else if (chosen_here) begin
                command_pending[s] <= 1'b1;
            end else if (load_command) begin
                command_pending[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (chosen_here) begin
                pending_command[s] <= chosen_command;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                el_cmd_valid[s] <= 1'b0;
            end else if (load_command) begin
                el_cmd_valid[s] <= 1'b1;
            end else if (el_cmd_ready[s]) begin
                el_cmd_valid[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load_command) begin
                el_cmd_tag[s]   <= pending_command[s].tag;
                el_cmd_port[s]  <= pending_command[s].port;
                el_cmd_abort[s] <= pending_command[s].is_abort;
            end
        end
    end

    // =========================================================================
    // Reports
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            done_valid  <= 1'b0;
        end else begin
            error_valid <= (check_cause != ERR_NONE);
            done_valid  <= is_ack && ack_effective && ack_final;
        end
    end

    always_ff @(posedge clk) begin
        if (check_cause != ERR_NONE) begin
            error_tag   <= check_tag;
            error_port  <= check_error_port;
            error_cause <= check_cause;
        end

        if (is_ack) begin
            done_tag     <= check_tag;
            done_aborted <= live_aborting;
        end
    end

    assign idle = !access_valid && !check_valid && queue_empty && !walk_active;

    // =========================================================================
    // Protocol checks
    // =========================================================================

    // A dropped walk writes nothing back and ends in one error response
    walk_drop_no_write : assert property (@(posedge clk)
        (is_finish && write_enable) |-> (live_valid && !live_aborting && (live_gen == walk.gen)));

    walk_drop_last_error : assert property (@(posedge clk)
        (is_finish && !snapshot_match) |-> (check_response && check_response_error && !write_enable));

    walk_drop_no_element : assert property (@(posedge clk)
        fetch_response_taken |-> (walk_active && !walk_disturbed));

    // An acknowledge comes after the last response of its port's walk
    ack_after_walk : assert property (@(posedge clk)
        is_ack |-> !(walk_active && (walk.tag == check_tag)) && !(!queue_empty && (queue_head.tag == check_tag)));

    // A retire is taken before its port's acknowledge, so it always finds
    // its own I/O
    retire_in_io : assert property (@(posedge clk)
        is_retire |-> (live_valid && (check_gen == live_gen)));

    // Every acknowledge answers an outstanding command, and only the last one
    // clears the tag and writes the done log
    ack_expected : assert property (@(posedge clk)
        is_ack |-> ack_effective);

    ack_first_keeps_tag : assert property (@(posedge clk)
        (is_ack && !ack_final) |-> (next_valid && next_ending && next_aborting && next_acknowledged));

    ack_first_no_done : assert property (@(posedge clk)
        (is_ack && !ack_final) |=> !done_valid);

    // The command table never fills, since it holds at most one entry for
    // each of the 16 outstanding tags
    command_table_room : assert property (@(posedge clk)
        (command_phase == COMMAND_QUEUE) |-> command_queue_room);

    // A port has at most one command between its choice and its acknowledge
    command_one_per_port : assert property (@(posedge clk)
        (port_chosen & port_busy) == '0);

    // A retire holds its tag from its grant to its write-back
    retire_serialized : assert property (@(posedge clk)
        (issue_valid && ((issue_op == OP_WALK) || (issue_op == OP_RETIRE) || (issue_op == OP_REREAD))) |->
            !(access_valid && (access_op == OP_RETIRE) && (access_tag == issue_tag)) &&
            !(check_valid && (check_op == OP_RETIRE) && (check_tag == issue_tag)));

endmodule
