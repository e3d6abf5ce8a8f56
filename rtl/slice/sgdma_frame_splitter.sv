// =============================================================================
// sgdma_frame_splitter.sv
// Outbound transfer requests split into frames and host reads
// =============================================================================

module sgdma_frame_splitter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold,

    // Transfer requests
    input  logic        xfer_valid,
    output logic        xfer_ready,
    input  logic [7:0]  xfer_tag,
    input  logic [31:0] xfer_offset,
    input  logic [31:0] xfer_length,
    output logic        xdone_valid,
    output logic [7:0]  xdone_tag,
    output logic        xdone_error,

    // Drive port outbound stream
    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [63:0] tx_data,
    output logic        tx_last,
    output logic [7:0]  tx_tag,
    output logic [31:0] tx_offset,
    output logic [10:0] tx_length,
    output logic        tx_error,

    // Slot pool
    output logic        alloc_request,
    output logic        alloc_early,
    input  logic        alloc_grant,
    input  logic        alloc_slot,
    output logic [1:0]  release_slot,
    input  logic [1:0]  slot_waiting,

    // Tracker lookups
    output logic        lookup_valid,
    output logic [7:0]  lookup_tag,
    output logic [31:0] lookup_offset,
    output logic [10:0] lookup_limit,
    input  logic        lookup_grant,
    input  logic        lookup_retry,
    input  logic        lookup_walked,
    input  logic        lookup_busy,
    input  logic        result_valid,
    input  logic        result_error,
    input  logic [39:0] result_host,
    input  logic [10:0] result_remaining,
    input  logic        result_covered,
    output logic        abandon,
    output logic        stuck,

    // Host read bursts
    output logic        burst_valid,
    output logic [39:0] burst_addr,
    output logic [6:0]  burst_bytes,
    output logic [7:0]  burst_tag,
    input  logic        burst_grant,

    // Host read data for this port
    input  logic        read_valid,
    input  logic [63:0] read_data,
    input  logic        read_error,

    // Frame buffer: port A reads, port B writes
    output logic        buffer_read,
    output logic [7:0]  buffer_read_addr,
    input  logic        buffer_read_grant,
    input  logic [63:0] buffer_read_data,
    output logic        buffer_write,
    output logic [7:0]  buffer_write_addr,
    output logic [63:0] buffer_write_data,

    // Tag end and abort
    input  logic        command_active,
    input  logic        command_abort,
    input  logic [7:0]  command_tag,
    output logic        command_busy,

    // Zero-length requests
    output logic        error_valid,
    output logic [7:0]  error_tag,
    input  logic        error_ready,

    output logic        host_idle
);

    // =========================================================================
    // Request
    // =========================================================================

    typedef enum logic [2:0] {
        REQ_IDLE,
        REQ_LOOKUP,
        REQ_WAIT,
        REQ_WALK,
        REQ_ABANDON,
        REQ_ADVANCE,
        REQ_DRAIN
    } req_state_t;

    req_state_t  req_state;
    logic        request_id;
    logic [7:0]  req_tag;
    logic [31:0] req_offset;
    logic [31:0] req_remaining;
    logic        req_zero;
    logic        req_error;
    logic        req_stop;
    logic        req_big;
    logic [10:0] req_limit;
    logic        slot_held;
    logic        held_slot;
    logic [10:0] advance_size;

    // Owner of the frame in each slot
    logic [1:0][7:0] frame_tag;
    logic [1:0]      frame_request;

    logic        accept;
    logic        abort_hit;
    logic        read_failed;
    logic        own_failed;
    logic        stop;
    logic        result_here;
    logic        result_ok;
    logic        last_frame;
    logic [10:0] frame_size;
    logic        issue_valid;

    assign accept    = xfer_valid && xfer_ready;
    assign abort_hit = command_active && command_abort && (req_state != REQ_IDLE) &&
                       (req_tag == command_tag);

    // A read error stops the request; a walk in flight is still completed,
    // so that its elements reach the tracker
    assign stop = req_stop || own_failed;

    // More than one frame's worth is left
    assign req_big   = (|req_remaining[31:11]) || (req_remaining[10] && (|req_remaining[9:0]));
    assign req_limit = req_big ? 11'd1024 : req_remaining[10:0];

    // The next frame is looked up once it has a slot and the previous
    // frame's host reads are all requested
    assign lookup_valid  = (req_state == REQ_LOOKUP) && slot_held && !issue_valid && !req_zero;
    assign lookup_tag    = req_tag;
    assign lookup_offset = req_offset;
    assign lookup_limit  = req_limit;

    // A read error of this request in the result's own cycle does not hold
    // the result back. The new frame is dropped at commit instead, which
    // keeps the read slot compare off the host read request path.
    assign result_here = result_valid && ((req_state == REQ_WAIT) || (req_state == REQ_WALK));
    assign result_ok   = result_here && !result_error && !abort_hit && !req_stop;

    // A frame never crosses the element end and is at most 1 KB
    assign frame_size = result_covered ? req_limit : result_remaining;
    assign last_frame = result_covered && !req_big;

    assign abandon = ((req_state == REQ_WAIT) || (req_state == REQ_WALK)) && abort_hit && !result_here;

    // =========================================================================
    // Slot reservation
    // =========================================================================

    logic release_held;

    // The first frame's slot is taken with the request itself, so that its
    // lookup starts in the next cycle
    assign alloc_early   = accept && (xfer_length != 32'd0);
    assign alloc_request = (req_state == REQ_LOOKUP) && !req_zero && !slot_held && !hold;
    assign release_held  = slot_held && (req_state == REQ_DRAIN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_held <= 1'b0;
            held_slot <= 1'b0;
        end else if (alloc_grant) begin
            slot_held <= 1'b1;
            held_slot <= alloc_slot;
        end else if (result_ok || release_held) begin
            slot_held <= 1'b0;
        end
    end

    // =========================================================================
    // Request state
    // =========================================================================

    logic       frames_empty;
    logic       raise_error;
    logic       request_clock;
    logic [1:0] record_valid;

    assign raise_error = (req_state == REQ_LOOKUP) && req_zero && !error_valid;

    // A new request is taken once the one before has all its frames mapped
    // and no older one is held. Its walk and host reads then overlap the last
    // frame of the one before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_state  <= REQ_IDLE;
            request_id <= 1'b1;
            req_error  <= 1'b0;
            req_stop   <= 1'b0;
            xfer_ready <= 1'b0;
        end else begin
            if (stop || abort_hit) begin
                req_stop  <= 1'b1;
                req_error <= 1'b1;
            end
            if (accept) begin
                request_id <= !request_id;
            end
            case (req_state)
                REQ_IDLE: begin
                    if (accept) begin
                        req_state <= REQ_LOOKUP;
                        req_error <= 1'b0;
                        req_stop  <= 1'b0;
                    end
                end
                // A lookup granted as the request stops is still waited for,
                // so that no walk of it is left in flight for the next request
                REQ_LOOKUP: begin
                    if (lookup_valid && lookup_grant) begin
                        req_state <= REQ_WAIT;
                    end else if (abort_hit || stop || raise_error) begin
                        req_state <= REQ_DRAIN;
                        req_error <= 1'b1;
                    end
                end
                REQ_WAIT, REQ_WALK: begin
                    if (result_here) begin
                        if (result_error || abort_hit || stop) begin
                            req_state <= REQ_DRAIN;
                            req_error <= 1'b1;
                        end else begin
                            req_state <= last_frame ? REQ_DRAIN : REQ_ADVANCE;
                        end
                    end else if (abort_hit) begin
                        req_state <= REQ_ABANDON;
                    end else if (lookup_retry) begin
                        req_state <= stop ? REQ_DRAIN : REQ_LOOKUP;
                    end else if (lookup_walked) begin
                        req_state <= REQ_WALK;
                    end
                end
                REQ_ABANDON: begin
                    if (!lookup_busy) begin
                        req_state <= REQ_DRAIN;
                    end
                end
                REQ_ADVANCE: begin
                    req_state <= (abort_hit || stop) ? REQ_DRAIN : REQ_LOOKUP;
                end
                REQ_DRAIN: begin
                    req_state <= REQ_IDLE;
                end
                default: begin
                    req_state <= REQ_IDLE;
                end
            endcase
            xfer_ready <= !hold && ((req_state == REQ_DRAIN) || ((req_state == REQ_IDLE) && !accept)) &&
                          !record_valid[!request_id];
        end
    end

    // The request moves on to the next frame in the cycle after the result,
    // which keeps the 32-bit sums off the result's path
    sgdma_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (accept || (req_state == REQ_ADVANCE)),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always_ff @(posedge request_clock) begin
        req_tag       <= accept ? xfer_tag : req_tag;
        req_offset    <= accept ? xfer_offset : req_offset + {21'd0, advance_size};
        req_remaining <= accept ? xfer_length : req_remaining - {21'd0, advance_size};
        req_zero      <= accept ? (xfer_length == 32'd0) : req_zero;
    end

    always_ff @(posedge clk) begin
        if (result_ok) begin
            advance_size <= frame_size;
        end
    end

    // Error report
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else if (raise_error) begin
            error_valid <= 1'b1;
        end else if (error_ready) begin
            error_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (raise_error) begin
            error_tag <= req_tag;
        end
    end

    // =========================================================================
    // Host read requests
    // =========================================================================

    logic        issue_slot;
    logic [39:0] issue_host;
    logic [10:0] issue_left;
    logic        issue_clock;
    logic        cur_valid;
    logic        cur_slot;
    logic [39:0] cur_host;
    logic [10:0] cur_left;
    logic [6:0]  host_room;
    logic [6:0]  size;
    logic [7:0]  size_beats;
    logic        cur_discard;
    logic        issue_drop;
    logic        issue_done;
    logic [10:0] left_after;
    logic [1:0]  frame_discard;

    // The frame just mapped is requested from the tracker's result directly
    assign cur_valid = issue_valid || result_ok;
    assign cur_slot  = issue_valid ? issue_slot : held_slot;
    assign cur_host  = issue_valid ? issue_host : result_host;
    assign cur_left  = issue_valid ? issue_left : frame_size;

    assign host_room  = 7'd64 - {1'b0, cur_host[5:0]};
    assign size       = ({4'd0, host_room} <= cur_left) ? host_room : cur_left[6:0];
    assign size_beats = 8'(({5'd0, cur_host[2:0]} + {1'b0, size} + 8'd7) >> 3);
    assign left_after = cur_left - {4'd0, size};

    assign cur_discard = issue_valid && frame_discard[issue_slot];
    assign issue_drop  = cur_discard;

    assign burst_valid = cur_valid && !cur_discard && !hold;
    assign burst_addr  = cur_host;
    assign burst_bytes = size;
    assign burst_tag   = issue_valid ? frame_tag[issue_slot] : req_tag;
    assign issue_done  = burst_grant && (left_after == 11'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (result_ok) begin
            issue_valid <= !issue_done;
        end else if (issue_drop || issue_done) begin
            issue_valid <= 1'b0;
        end
    end

    sgdma_clock_gate u_issue_gate (
        .clk       (clk),
        .enable    (result_ok || burst_grant),
        .scan_en   (scan_en),
        .gated_clk (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        issue_slot <= cur_slot;
        issue_host <= burst_grant ? cur_host + {33'd0, size} : cur_host;
        issue_left <= burst_grant ? left_after : cur_left;
    end

    // =========================================================================
    // Frames
    // =========================================================================

    logic [1:0]       frame_count;
    logic             frame_first;
    logic [1:0][31:0] frame_offset;
    logic [1:0][10:0] frame_length;
    logic [1:0][2:0]  frame_align;
    logic [1:0][7:0]  frame_host_beats;
    logic [1:0][7:0]  frame_beats;
    logic [1:0][7:0]  frame_requested;
    logic [1:0][7:0]  frame_received;
    logic [1:0][7:0]  frame_written;
    logic [1:0]       frame_error;
    logic [1:0]       slot_used;
    logic             same_request;

    logic        receive_slot;
    logic [1:0]  receive_done;
    logic        tx_slot;
    logic        tx_active;
    logic        retire_sent;
    logic        retire_dropped;
    logic        retire;

    assign frames_empty = (frame_count == 2'd0);

    // Read data returns in request order, so the oldest frame still owed
    // data receives the beat
    for (genvar s = 0; s < 2; s++) begin : g_receive_done
        assign receive_done[s] = frame_discard[s] ? (frame_received[s] == frame_requested[s])
                                                  : (frame_received[s] == frame_host_beats[s]);
    end
    assign receive_slot = receive_done[frame_first] ? !frame_first : frame_first;

    // A read error ends the request: frames behind the failed one are dropped
    assign read_failed = read_valid && read_error && !frames_empty;
    assign own_failed  = read_failed && (req_state != REQ_IDLE) && (frame_request[receive_slot] == request_id);

    assign slot_used[0] = (frame_count == 2'd2) || ((frame_count == 2'd1) && !frame_first);
    assign slot_used[1] = (frame_count == 2'd2) || ((frame_count == 2'd1) && frame_first);
    assign same_request = (frame_request[0] == frame_request[1]);

    assign tx_slot   = frame_first;
    assign tx_active = !frames_empty && !frame_discard[tx_slot];

    // =========================================================================
    // Read data into the slot
    // =========================================================================

    logic [2:0]  receive_align;
    logic [7:0]  receive_index;
    logic        receive_rotates;
    logic        receive_final;
    logic        new_write;
    logic [7:0]  new_addr;
    logic [63:0] new_data;
    logic        flush_set;
    logic        flush_pending;
    logic        flush_slot;
    logic [6:0]  flush_beat;
    logic [2:0]  flush_align;
    logic        spill_valid;
    logic [7:0]  spill_addr;
    logic [63:0] spill_data;
    logic        spill_clock;
    logic        older_valid;
    logic [63:0] aligned;

    assign receive_align   = frame_align[receive_slot];
    assign receive_index   = frame_received[receive_slot];
    assign receive_rotates = (receive_align != 3'd0);
    assign receive_final   = (receive_index + 8'd1 == frame_host_beats[receive_slot]);

    // Frame beat m takes host beats m and m + 1, so with a rotation the beat
    // is written one host beat late, and the frame's last beat is flushed
    // from the holding register in the next cycle
    sgdma_realigner u_realigner (
        .clk       (clk),
        .scan_en   (scan_en),
        .beat      (read_data),
        .hold_load (read_valid && receive_rotates),
        .amount    (flush_pending ? flush_align : receive_align),
        .aligned   (aligned)
    );

    assign new_write = read_valid && !frame_discard[receive_slot] &&
                       (!receive_rotates || (receive_index != 8'd0));
    assign new_addr  = {receive_slot, receive_rotates ? 7'(receive_index - 8'd1) : receive_index[6:0]};
    assign new_data  = receive_rotates ? aligned : read_data;
    assign flush_set = read_valid && !frame_discard[receive_slot] && receive_rotates && receive_final &&
                       (frame_beats[receive_slot] == frame_host_beats[receive_slot]);

    // A flush and a new beat can fall in one cycle; the new beat then waits
    // in the spill register. A flush always follows a frame's last beat and
    // a spill always follows a flush, so the two never meet.
    assign older_valid       = spill_valid || flush_pending;
    assign buffer_write      = older_valid || new_write;
    assign buffer_write_addr = spill_valid ? spill_addr :
                               flush_pending ? {flush_slot, flush_beat} : new_addr;
    assign buffer_write_data = spill_valid ? spill_data :
                               flush_pending ? aligned : new_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            spill_valid   <= 1'b0;
        end else begin
            flush_pending <= flush_set;
            spill_valid   <= older_valid && new_write;
        end
    end

    always_ff @(posedge clk) begin
        if (flush_set) begin
            flush_slot  <= receive_slot;
            flush_beat  <= receive_index[6:0];
            flush_align <= receive_align;
        end
    end

    sgdma_clock_gate u_spill_gate (
        .clk       (clk),
        .enable    (older_valid && new_write),
        .scan_en   (scan_en),
        .gated_clk (spill_clock)
    );

    always_ff @(posedge spill_clock) begin
        spill_addr <= new_addr;
        spill_data <= new_data;
    end

    // =========================================================================
    // Outbound stream
    // =========================================================================

    logic [7:0] tx_issue;
    logic [7:0] tx_commit;
    logic       stage1_valid;
    logic       stage1_slot;
    logic [7:0] stage1_beat;
    logic       stage2_valid;
    logic       stage2_slot;
    logic [7:0] stage2_beat;
    logic       commit_match;
    logic       out_room;
    logic       take;
    logic       rewind;
    logic       take_last;
    logic       out_clock;
    logic       tx_request;

    // Reads run ahead of the stream. A beat that finds the output register
    // full is dropped and read again, since the slot still holds it.
    assign buffer_read      = tx_active && (tx_issue < frame_written[tx_slot]);
    assign buffer_read_addr = {tx_slot, tx_issue[6:0]};

    assign commit_match = stage2_valid && tx_active && (stage2_slot == tx_slot) && (stage2_beat == tx_commit);
    assign out_room     = !tx_valid || tx_ready;
    assign take         = commit_match && out_room;
    assign rewind       = commit_match && !out_room;
    assign take_last    = take && (tx_commit + 8'd1 == frame_beats[tx_slot]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_issue     <= 8'd0;
            tx_commit    <= 8'd0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            tx_valid     <= 1'b0;
        end else begin
            stage1_valid <= buffer_read_grant;
            stage2_valid <= stage1_valid;
            if (take_last || retire_dropped) begin
                tx_issue  <= 8'd0;
                tx_commit <= 8'd0;
            end else if (rewind) begin
                tx_issue <= tx_commit;
            end else begin
                if (buffer_read_grant) begin
                    tx_issue <= tx_issue + 8'd1;
                end
                if (take) begin
                    tx_commit <= tx_commit + 8'd1;
                end
            end
            if (take) begin
                tx_valid <= 1'b1;
            end else if (tx_ready) begin
                tx_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        stage1_slot <= tx_slot;
        stage1_beat <= tx_issue;
        stage2_slot <= stage1_slot;
        stage2_beat <= stage1_beat;
    end

    sgdma_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (out_clock)
    );

    // Last and error are control outputs, known from reset on
    always_ff @(posedge out_clock or negedge rst_n) begin
        if (!rst_n) begin
            tx_last  <= 1'b0;
            tx_error <= 1'b0;
        end else begin
            tx_last  <= take_last;
            tx_error <= take_last && frame_error[tx_slot];
        end
    end

    always_ff @(posedge out_clock) begin
        tx_data    <= buffer_read_data;
        tx_tag     <= frame_tag[tx_slot];
        tx_request <= frame_request[tx_slot];
        tx_offset  <= frame_offset[tx_slot];
        tx_length  <= frame_length[tx_slot];
    end

    // =========================================================================
    // Frame bookkeeping
    // =========================================================================

    // A frame leaves the slot when its last beat is in the output register,
    // or, when dropped, once the data already requested for it has arrived
    assign retire_sent    = take_last;
    assign retire_dropped = !frames_empty && frame_discard[tx_slot] && receive_done[tx_slot] &&
                            !(issue_valid && (issue_slot == tx_slot));
    assign retire         = retire_sent || retire_dropped;

    assign release_slot[0] = (retire && (tx_slot == 1'b0)) || (release_held && (held_slot == 1'b0));
    assign release_slot[1] = (retire && (tx_slot == 1'b1)) || (release_held && (held_slot == 1'b1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 2'd0;
            frame_first <= 1'b0;
        end else begin
            if (result_ok && !retire) begin
                frame_count <= frame_count + 2'd1;
            end else if (retire && !result_ok) begin
                frame_count <= frame_count - 2'd1;
            end
            if (retire) begin
                frame_first <= !frame_first;
            end else if (result_ok && frames_empty) begin
                frame_first <= held_slot;
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_frame

        logic commit_here;
        logic failed_here;
        logic behind_failed;
        logic abort_here;
        logic abort_drop;
        logic abort_mark;
        logic frame_clock;

        assign commit_here = result_ok && (held_slot == s);

        // Frames of the same request behind a failed read, and frames of the
        // tag not yet started when it is aborted, are dropped; a frame already
        // leaving ends with error. A first beat taken in the abort's cycle
        // counts as leaving, since it is in the output register next cycle.
        assign failed_here   = read_failed && (receive_slot == s);
        assign behind_failed = read_failed && (frame_count == 2'd2) && (receive_slot == frame_first) &&
                               (frame_first != s) && same_request;
        assign abort_here    = command_active && command_abort && slot_used[s] && (frame_tag[s] == command_tag);
        assign abort_mark    = abort_here && (tx_slot == s) && ((tx_commit != 8'd0) || take);
        assign abort_drop    = abort_here && !abort_mark;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_requested[s] <= 8'd0;
                frame_received[s]  <= 8'd0;
                frame_written[s]   <= 8'd0;
                frame_error[s]     <= 1'b0;
                frame_discard[s]   <= 1'b0;
            end else if (commit_here) begin
                frame_requested[s] <= burst_grant ? size_beats : 8'd0;
                frame_received[s]  <= 8'd0;
                frame_written[s]   <= 8'd0;
                frame_error[s]     <= 1'b0;
                frame_discard[s]   <= own_failed;
            end else if (retire && tx_slot == s) begin
                frame_error[s]   <= 1'b0;
                frame_discard[s] <= 1'b0;
            end else begin
                if (burst_grant && cur_slot == s) begin
                    frame_requested[s] <= frame_requested[s] + size_beats;
                end
                if (read_valid && receive_slot == s) begin
                    frame_received[s] <= frame_received[s] + 8'd1;
                end
                if (buffer_write && buffer_write_addr[7] == s) begin
                    frame_written[s] <= frame_written[s] + 8'd1;
                end
                if (failed_here || abort_mark) begin
                    frame_error[s] <= 1'b1;
                end
                if (behind_failed || abort_drop) begin
                    frame_discard[s] <= 1'b1;
                end
            end
        end

        sgdma_clock_gate u_frame_gate (
            .clk       (clk),
            .enable    (commit_here),
            .scan_en   (scan_en),
            .gated_clk (frame_clock)
        );

        logic [7:0]  tag_q;
        logic        request_q;
        logic [31:0] offset_q;
        logic [10:0] length_q;
        logic [2:0]  align_q;
        logic [7:0]  host_beats_q;
        logic [7:0]  beats_q;

        always_ff @(posedge frame_clock) begin
            tag_q        <= req_tag;
            request_q    <= request_id;
            offset_q     <= req_offset;
            length_q     <= frame_size;
            align_q      <= result_host[2:0];
            host_beats_q <= 8'(({9'd0, result_host[2:0]} + {1'b0, frame_size} + 12'd7) >> 3);
            beats_q      <= 8'(({1'b0, frame_size} + 12'd7) >> 3);
        end

        assign frame_tag[s]        = tag_q;
        assign frame_request[s]    = request_q;
        assign frame_offset[s]     = offset_q;
        assign frame_length[s]     = length_q;
        assign frame_align[s]      = align_q;
        assign frame_host_beats[s] = host_beats_q;
        assign frame_beats[s]      = beats_q;

    end

    // =========================================================================
    // Completion
    // =========================================================================

    logic            record_head;
    logic [1:0][7:0] record_tag;
    logic [1:0]      record_error;
    logic [1:0]      record_frames;
    logic [1:0]      record_abort;
    logic [1:0]      record_failed;
    logic            record_close;
    logic            head_leaving;
    logic            complete;

    // A request whose frames are all mapped, or which stopped, waits here
    // for its frames to leave. Two requests held never share an id.
    assign record_close = (req_state == REQ_DRAIN);

    for (genvar r = 0; r < 2; r++) begin : g_record

        logic record_here;

        assign record_here      = record_close && (request_id == 1'(r));
        assign record_frames[r] = (slot_used[0] && (frame_request[0] == 1'(r))) ||
                                  (slot_used[1] && (frame_request[1] == 1'(r)));
        assign record_abort[r]  = command_active && command_abort && (record_tag[r] == command_tag);
        assign record_failed[r] = read_failed && (frame_request[receive_slot] == 1'(r));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                record_valid[r] <= 1'b0;
            end else if (record_here) begin
                record_valid[r] <= 1'b1;
            end else if (complete && (record_head == 1'(r))) begin
                record_valid[r] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (record_here) begin
                record_tag[r]   <= req_tag;
                record_error[r] <= req_error || abort_hit || stop;
            end else if (record_abort[r] || record_failed[r]) begin
                record_error[r] <= 1'b1;
            end
        end

    end

    // The oldest request completes once its last beat has left the output
    // register. Completions are a cycle apart, so each pulse stands alone.
    assign head_leaving = tx_valid && (tx_request == record_head);
    assign complete     = record_valid[record_head] && !record_frames[record_head] && !head_leaving &&
                          !xdone_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xdone_valid <= 1'b0;
            record_head <= 1'b0;
        end else begin
            xdone_valid <= complete;
            if (complete) begin
                record_head <= !record_head;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xdone_error <= 1'b0;
        end else if (complete) begin
            xdone_error <= record_error[record_head] || record_abort[record_head];
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            xdone_tag <= record_tag[record_head];
        end
    end

    // =========================================================================
    // Status
    // =========================================================================

    // Waiting on a walk, or for a slot that only unmapped inbound frames hold
    assign stuck = (req_state == REQ_IDLE) || (req_state == REQ_WALK) || (req_state == REQ_DRAIN) ||
                   ((req_state == REQ_LOOKUP) && !slot_held && (&slot_waiting));

    // An end waits for every request of the tag that the port holds
    assign command_busy = ((req_state != REQ_IDLE) && (req_tag == command_tag)) ||
                          (record_valid[0] && (record_tag[0] == command_tag)) ||
                          (record_valid[1] && (record_tag[1] == command_tag));

    assign host_idle = (frame_requested[0] == frame_received[0]) &&
                       (frame_requested[1] == frame_received[1]) &&
                       !spill_valid && !flush_pending;

endmodule
