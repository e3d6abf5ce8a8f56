// =============================================================================
// sgdma_inbound.sv
// Inbound frames: slots, mapping and host write bursts
// =============================================================================

module sgdma_inbound (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold,

    // Drive port inbound stream
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [63:0] rx_data,
    input  logic        rx_last,
    input  logic [7:0]  rx_tag,
    input  logic [31:0] rx_offset,
    input  logic [10:0] rx_length,

    // Frame buffer port A writes
    output logic        buffer_write,
    output logic [7:0]  buffer_write_addr,
    output logic [63:0] buffer_write_data,

    // Slot pool, shared with the frame splitter
    input  logic        out_alloc_request,
    input  logic        out_alloc_early,
    output logic        out_alloc_grant,
    output logic        out_alloc_slot,
    input  logic [1:0]  out_release,
    output logic [1:0]  slot_waiting,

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

    // Host write bursts
    output logic        burst_valid,
    output logic [39:0] burst_addr,
    output logic [6:0]  burst_bytes,
    output logic [7:0]  burst_tag,
    output logic        burst_slot,
    output logic [9:0]  burst_position,
    output logic        burst_continues,
    input  logic        burst_grant,
    input  logic        write_response,

    // Tag end and abort
    input  logic        command_active,
    input  logic        command_abort,
    input  logic [7:0]  command_tag,
    output logic        command_busy,

    // Frame length errors
    output logic        error_valid,
    output logic [7:0]  error_tag,
    input  logic        error_ready,

    output logic        host_idle
);

    localparam logic [1:0] SLOT_FREE     = 2'd0;
    localparam logic [1:0] SLOT_INBOUND  = 2'd1;
    localparam logic [1:0] SLOT_OUTBOUND = 2'd2;

    // =========================================================================
    // Input register
    // =========================================================================

    logic         rx_push;
    logic         pin_in_frame;
    logic         head_valid;
    logic [115:0] head;
    logic         head_pop;
    logic         head_clock;
    logic [63:0]  head_data;
    logic         head_last;
    logic [7:0]   head_tag;
    logic [31:0]  head_offset;
    logic [10:0]  head_length;

    // One input register is enough, because a body beat always leaves it in
    // the next cycle. Ready falls for a cycle behind each header, which waits
    // for a slot, so a frame costs one idle cycle at the pins.
    assign rx_push = rx_valid && rx_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            pin_in_frame <= 1'b0;
            rx_ready     <= 1'b0;
        end else begin
            head_valid <= rx_push || (head_valid && !head_pop);
            if (rx_push) begin
                pin_in_frame <= !rx_last;
            end
            rx_ready <= !hold && (rx_push ? pin_in_frame : (!head_valid || head_pop));
        end
    end

    sgdma_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (rx_push),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head <= {rx_data, rx_last, rx_tag, rx_offset, rx_length};
    end

    assign {head_data, head_last, head_tag, head_offset, head_length} = head;

    // =========================================================================
    // Slot state
    // =========================================================================

    logic [1:0][1:0]  slot_state;
    logic [1:0][7:0]  slot_tag;
    logic [1:0][31:0] slot_offset;
    logic [1:0][10:0] slot_length;
    logic [1:0][6:0]  slot_last_beat;
    logic [1:0][7:0]  slot_received;
    logic [1:0][7:0]  slot_outstanding;
    logic [1:0]       slot_done;
    logic [1:0]       slot_mapped;
    logic [1:0]       slot_discard;
    logic [1:0]       slot_report;
    logic             older_slot;

    logic [1:0] slot_free;
    logic [1:0] unmapped;
    logic       any_free;
    logic       both_free;
    logic       first_free;

    for (genvar s = 0; s < 2; s++) begin : g_slot_view
        assign slot_free[s] = (slot_state[s] == SLOT_FREE);
        assign unmapped[s]  = (slot_state[s] == SLOT_INBOUND) && !slot_mapped[s] && !slot_discard[s];
    end

    assign any_free     = |slot_free;
    assign both_free    = &slot_free;
    assign first_free   = !slot_free[0];
    assign slot_waiting = unmapped;

    // =========================================================================
    // Frame intake
    // =========================================================================

    logic       in_frame;
    logic       frame_slot;
    logic [7:0] frame_beat;
    logic       frame_dropping;
    logic       alloc_turn;

    logic       header;
    logic       length_bad;
    logic [6:0] header_last_beat;
    logic       header_beat_error;
    logic       header_aborted;
    logic       error_free;
    logic       inbound_wants;
    logic       inbound_alloc;
    logic       alloc_slot;
    logic       header_accept;

    logic       body;
    logic [6:0] body_last_beat;
    logic       body_in_range;
    logic       body_error;
    logic       body_accept;
    logic       raise_header;
    logic       raise_slot;
    logic       report_slot;

    assign error_free = !error_valid;

    // Header checks
    assign header            = head_valid && !in_frame;
    assign length_bad        = (head_length == 11'd0) || (head_length > 11'd1024);
    assign header_last_beat  = 7'((head_length - 11'd1) >> 3);
    assign header_beat_error = (head_length <= 11'd8) ? !head_last : head_last;
    assign header_aborted    = command_active && command_abort && (head_tag == command_tag);

    // Slot allocation, alternating when both sides want the last free slot.
    // A slot asked for with a new transfer request comes last, because that
    // request arrives straight from the drive port pins.
    assign inbound_wants   = header && !length_bad;
    assign inbound_alloc   = inbound_wants && any_free &&
                             (both_free || !out_alloc_request || !alloc_turn);
    assign out_alloc_grant = any_free && ((out_alloc_request && (both_free || !inbound_wants || alloc_turn)) ||
                                          (out_alloc_early && (both_free || !inbound_wants)));
    assign alloc_slot      = first_free;
    assign out_alloc_slot  = inbound_alloc ? !first_free : first_free;

    assign header_accept = length_bad ? (header && error_free) : inbound_alloc;

    // Body beats: writes stop at the beat the length gives, and a last on
    // another beat marks the frame bad once. Body beats never wait; the
    // error is kept with the slot until the report goes out.
    assign body           = head_valid && in_frame;
    assign body_last_beat = slot_last_beat[frame_slot];
    assign body_in_range  = (frame_beat <= {1'b0, body_last_beat});
    assign body_error     = !frame_dropping && body_in_range &&
                            ((frame_beat == {1'b0, body_last_beat}) ? !head_last : head_last);
    assign body_accept    = body;

    assign head_pop     = header_accept || body_accept;
    assign raise_header = header_accept && length_bad;
    assign raise_slot   = !raise_header && error_free && (|slot_report);
    assign report_slot  = !slot_report[0];

    // Frame buffer writes
    assign buffer_write      = (header_accept && !length_bad) ||
                               (body_accept && !frame_dropping && body_in_range);
    assign buffer_write_addr = header ? {alloc_slot, 7'd0} : {frame_slot, frame_beat[6:0]};
    assign buffer_write_data = head_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame       <= 1'b0;
            frame_slot     <= 1'b0;
            frame_beat     <= 8'd0;
            frame_dropping <= 1'b0;
            alloc_turn     <= 1'b0;
        end else begin
            if (header_accept) begin
                in_frame       <= !head_last;
                frame_slot     <= alloc_slot;
                frame_beat     <= 8'd1;
                frame_dropping <= length_bad;
            end else if (body_accept) begin
                in_frame <= !head_last;
                if (frame_beat != 8'hFF) begin
                    frame_beat <= frame_beat + 8'd1;
                end
            end
            if (inbound_wants && out_alloc_request && !both_free && any_free) begin
                alloc_turn <= !alloc_turn;
            end
        end
    end

    // Error report
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else if (raise_header || raise_slot) begin
            error_valid <= 1'b1;
        end else if (error_ready) begin
            error_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (raise_header) begin
            error_tag <= head_tag;
        end else if (raise_slot) begin
            error_tag <= slot_tag[report_slot];
        end
    end

    // =========================================================================
    // Mapper
    // =========================================================================

    typedef enum logic [2:0] {
        MAP_IDLE,
        MAP_PRESENT,
        MAP_WAIT,
        MAP_WALK,
        MAP_DRAIN
    } map_state_t;

    map_state_t  map_state;
    logic        map_slot;
    logic [7:0]  map_tag;
    logic [31:0] map_offset;
    logic [9:0]  map_position;
    logic [10:0] map_remaining;

    logic        segment_space;
    logic        fast_start;
    logic        slow_start;
    logic        slow_slot;
    logic        map_discarded;
    logic        map_result;
    logic        push;

    // A header that finds the mapper idle goes to the tracker straight from
    // the input register. The terms are kept to flops and short checks,
    // because the lookup feeds the walk request in the same cycle.
    assign fast_start = (map_state == MAP_IDLE) && header && !length_bad && !header_beat_error &&
                        any_free && !out_alloc_request && !(|unmapped) && segment_space &&
                        !header_aborted;
    assign slow_start = (map_state == MAP_IDLE) && (|unmapped) && segment_space;
    assign slow_slot  = (&unmapped) ? older_slot : unmapped[1];

    // Every lookup result needs room for one segment, so a lookup waits for
    // it. A discarded frame presents no lookup, because the mapper leaves it
    // in that cycle and nothing would then wait for the lookup's outcome.
    assign lookup_valid  = fast_start || ((map_state == MAP_PRESENT) && segment_space && !map_discarded);
    assign lookup_tag    = fast_start ? head_tag    : map_tag;
    assign lookup_offset = fast_start ? head_offset : map_offset;
    assign lookup_limit  = fast_start ? head_length : map_remaining;

    assign map_discarded = slot_discard[map_slot];
    assign map_result    = result_valid && ((map_state == MAP_WAIT) || (map_state == MAP_WALK));
    assign push          = map_result && !result_error && !map_discarded;

    assign abandon = ((map_state == MAP_WAIT) || (map_state == MAP_WALK)) && map_discarded &&
                     !map_result;
    assign stuck   = ((map_state == MAP_IDLE) && !(|unmapped)) || (map_state == MAP_WALK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_state <= MAP_IDLE;
        end else begin
            case (map_state)
                MAP_IDLE: begin
                    if (fast_start) begin
                        map_state <= lookup_grant ? MAP_WAIT : MAP_PRESENT;
                    end else if (slow_start) begin
                        map_state <= MAP_PRESENT;
                    end
                end
                MAP_PRESENT: begin
                    if (map_discarded) begin
                        map_state <= MAP_IDLE;
                    end else if (lookup_grant) begin
                        map_state <= MAP_WAIT;
                    end
                end
                MAP_WAIT, MAP_WALK: begin
                    if (map_result) begin
                        if (result_error || map_discarded || result_covered) begin
                            map_state <= MAP_IDLE;
                        end else begin
                            map_state <= MAP_PRESENT;
                        end
                    end else if (abandon) begin
                        map_state <= MAP_DRAIN;
                    end else if (lookup_retry) begin
                        map_state <= MAP_PRESENT;
                    end else if (lookup_walked) begin
                        map_state <= MAP_WALK;
                    end
                end
                MAP_DRAIN: begin
                    if (!lookup_busy) begin
                        map_state <= MAP_IDLE;
                    end
                end
                default: begin
                    map_state <= MAP_IDLE;
                end
            endcase
        end
    end

    logic map_clock;

    sgdma_clock_gate u_map_gate (
        .clk       (clk),
        .enable    (fast_start || slow_start || (push && !result_covered)),
        .scan_en   (scan_en),
        .gated_clk (map_clock)
    );

    always_ff @(posedge map_clock) begin
        if (fast_start) begin
            map_slot      <= alloc_slot;
            map_tag       <= head_tag;
            map_offset    <= head_offset;
            map_position  <= 10'd0;
            map_remaining <= head_length;
        end else if (slow_start) begin
            map_slot      <= slow_slot;
            map_tag       <= slot_tag[slow_slot];
            map_offset    <= slot_offset[slow_slot];
            map_position  <= 10'd0;
            map_remaining <= slot_length[slow_slot];
        end else begin
            // The element ends inside the frame, so its length fits 10 bits
            map_offset    <= map_offset + {21'd0, result_remaining};
            map_position  <= map_position + result_remaining[9:0];
            map_remaining <= map_remaining - result_remaining;
        end
    end

    // =========================================================================
    // Segments and burst split
    // =========================================================================

    // Entry 0 is the segment being split, entry 1 the next one
    logic [1:0]       seg_valid;
    logic [1:0]       seg_slot;
    logic [1:0][9:0]  seg_position;
    logic [1:0][39:0] seg_host;
    logic [1:0][10:0] seg_element;
    logic [1:0][10:0] seg_frame;
    logic [1:0]       seg_started;

    assign segment_space = !(&seg_valid);

    // Current segment, bypassed from the tracker when none is waiting
    logic        use_new;
    logic        cur_valid;
    logic        cur_slot;
    logic [9:0]  cur_position;
    logic [39:0] cur_host;
    logic [10:0] cur_element;
    logic [10:0] cur_frame;

    assign use_new      = !seg_valid[0];
    assign cur_valid    = seg_valid[0] || push;
    assign cur_slot     = use_new ? map_slot         : seg_slot[0];
    assign cur_position = use_new ? map_position     : seg_position[0];
    assign cur_host     = use_new ? result_host      : seg_host[0];
    assign cur_element  = use_new ? result_remaining : seg_element[0];
    assign cur_frame    = use_new ? map_remaining    : seg_frame[0];

    // Split decision: the burst ends at the 64-byte host block, the element
    // end or the frame end, whichever comes first
    logic [6:0]  host_room;
    logic        take_room;
    logic        take_element;
    logic [6:0]  size;
    logic [10:0] end_room;
    logic [10:0] end_element;
    logic [10:0] available;
    logic        data_ready;
    logic        cur_mapped;
    logic        storage_full;
    logic        cur_discard;
    logic        drop;
    logic [10:0] element_after;
    logic [10:0] frame_after;
    logic        finished;

    assign host_room    = 7'd64 - {1'b0, cur_host[5:0]};
    assign take_room    = ({4'd0, host_room} <= cur_element) && ({4'd0, host_room} <= cur_frame);
    assign take_element = !take_room && (cur_element <= cur_frame);
    assign size         = take_room ? host_room : (take_element ? cur_element[6:0] : cur_frame[6:0]);

    assign end_room    = {1'b0, cur_position} + {4'd0, host_room};
    assign end_element = {1'b0, cur_position} + cur_element;
    assign available   = {slot_received[cur_slot], 3'd0};
    assign data_ready  = take_room    ? (end_room <= available) :
                         take_element ? (end_element <= available) :
                                        (slot_length[cur_slot] <= available);

    // Bursts of a frame wait until all of it is mapped, so a frame that
    // can't be placed writes nothing. A frame of more segments than fit is
    // released early.
    assign cur_mapped   = slot_mapped[cur_slot] || (push && result_covered && (map_slot == cur_slot));
    assign storage_full = seg_valid[0] && (seg_valid[1] || push);
    assign cur_discard  = slot_discard[cur_slot];

    assign burst_valid = cur_valid && !cur_discard && (cur_mapped || storage_full) && data_ready &&
                         !hold && (slot_outstanding[cur_slot] != 8'hFF);
    assign drop        = cur_valid && cur_discard;

    assign burst_addr      = cur_host;
    assign burst_bytes     = size;
    assign burst_tag       = slot_tag[cur_slot];
    assign burst_slot      = cur_slot;
    assign burst_position  = cur_position;
    assign burst_continues = !use_new && seg_started[0];

    assign element_after = cur_element - {4'd0, size};
    assign frame_after   = cur_frame - {4'd0, size};
    assign finished      = drop || (burst_grant && ((element_after == 11'd0) || (frame_after == 11'd0)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_valid <= 2'b00;
        end else if (seg_valid[0]) begin
            if (finished) begin
                seg_valid[0] <= seg_valid[1] || push;
                seg_valid[1] <= seg_valid[1] && push;
            end else if (push) begin
                seg_valid[1] <= 1'b1;
            end
        end else if (push) begin
            seg_valid[0] <= !finished;
        end
    end

    logic current_load;
    logic current_clock;
    logic next_clock;

    assign current_load = (seg_valid[0] && finished) || burst_grant || use_new;

    sgdma_clock_gate u_current_gate (
        .clk       (clk),
        .enable    (current_load),
        .scan_en   (scan_en),
        .gated_clk (current_clock)
    );

    sgdma_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (push),
        .scan_en   (scan_en),
        .gated_clk (next_clock)
    );

    always_ff @(posedge current_clock) begin
        if (seg_valid[0] && finished && seg_valid[1]) begin
            seg_slot[0]     <= seg_slot[1];
            seg_position[0] <= seg_position[1];
            seg_host[0]     <= seg_host[1];
            seg_element[0]  <= seg_element[1];
            seg_frame[0]    <= seg_frame[1];
            seg_started[0]  <= seg_started[1];
        end else if (burst_grant && !(seg_valid[0] && finished)) begin
            seg_slot[0]     <= cur_slot;
            seg_position[0] <= cur_position + {3'd0, size};
            seg_host[0]     <= cur_host + {33'd0, size};
            seg_element[0]  <= element_after;
            seg_frame[0]    <= frame_after;
            seg_started[0]  <= 1'b1;
        end else begin
            seg_slot[0]     <= map_slot;
            seg_position[0] <= map_position;
            seg_host[0]     <= result_host;
            seg_element[0]  <= result_remaining;
            seg_frame[0]    <= map_remaining;
            seg_started[0]  <= 1'b0;
        end
    end

    always_ff @(posedge next_clock) begin
        seg_slot[1]     <= map_slot;
        seg_position[1] <= map_position;
        seg_host[1]     <= result_host;
        seg_element[1]  <= result_remaining;
        seg_frame[1]    <= map_remaining;
        seg_started[1]  <= 1'b0;
    end

    // =========================================================================
    // Slot bookkeeping
    // =========================================================================

    logic [1:0] segment_holds;
    logic [1:0] release_in;
    logic [1:0] command_match;
    logic       response_slot;

    // Bursts leave in allocation order, so responses return to the older slot first
    assign response_slot = (slot_outstanding[older_slot] != 8'd0) ? older_slot : !older_slot;

    for (genvar s = 0; s < 2; s++) begin : g_slot

        logic allocate_here;
        logic outbound_here;
        logic burst_here;
        logic response_here;
        logic write_here;

        assign segment_holds[s] = (seg_valid[0] && (seg_slot[0] == s)) ||
                                  (seg_valid[1] && (seg_slot[1] == s));
        assign release_in[s]    = (slot_state[s] == SLOT_INBOUND) && slot_done[s] &&
                                  (slot_mapped[s] || slot_discard[s]) && !segment_holds[s] &&
                                  !((map_state != MAP_IDLE) && (map_slot == s)) &&
                                  (slot_outstanding[s] == 8'd0) && !slot_report[s];
        assign command_match[s] = (slot_state[s] == SLOT_INBOUND) && (slot_tag[s] == command_tag);

        assign allocate_here = inbound_alloc && (alloc_slot == s);
        assign outbound_here = out_alloc_grant && (out_alloc_slot == s);
        assign burst_here    = burst_grant && (cur_slot == s);
        assign response_here = write_response && (response_slot == s);
        assign write_here    = buffer_write && (buffer_write_addr[7] == s);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_state[s]       <= SLOT_FREE;
                slot_received[s]    <= 8'd0;
                slot_outstanding[s] <= 8'd0;
                slot_done[s]        <= 1'b0;
                slot_mapped[s]      <= 1'b0;
                slot_discard[s]     <= 1'b0;
                slot_report[s]      <= 1'b0;
            end else begin
                if (allocate_here) begin
                    slot_state[s]    <= SLOT_INBOUND;
                    slot_received[s] <= 8'd1;
                    slot_done[s]     <= head_last;
                    slot_mapped[s]   <= 1'b0;
                    slot_discard[s]  <= header_beat_error || header_aborted;
                    slot_report[s]   <= header_beat_error;
                end else if (outbound_here) begin
                    slot_state[s] <= SLOT_OUTBOUND;
                end else if (release_in[s] || out_release[s]) begin
                    slot_state[s] <= SLOT_FREE;
                end else begin
                    if (write_here) begin
                        slot_received[s] <= slot_received[s] + 8'd1;
                    end
                    if (body_accept && head_last && (frame_slot == s) && !frame_dropping) begin
                        slot_done[s] <= 1'b1;
                    end
                    if (push && result_covered && (map_slot == s)) begin
                        slot_mapped[s] <= 1'b1;
                    end
                    if ((map_result && result_error && (map_slot == s)) ||
                        (body_accept && body_error && (frame_slot == s)) ||
                        (command_active && command_abort && command_match[s])) begin
                        slot_discard[s] <= 1'b1;
                    end
                    if (body_accept && body_error && (frame_slot == s)) begin
                        slot_report[s] <= 1'b1;
                    end else if (raise_slot && (report_slot == s)) begin
                        slot_report[s] <= 1'b0;
                    end
                end
                if (burst_here && !response_here) begin
                    slot_outstanding[s] <= slot_outstanding[s] + 8'd1;
                end else if (response_here && !burst_here) begin
                    slot_outstanding[s] <= slot_outstanding[s] - 8'd1;
                end
            end
        end

        logic        info_clock;
        logic [7:0]  tag_q;
        logic [31:0] offset_q;
        logic [10:0] length_q;
        logic [6:0]  last_beat_q;

        sgdma_clock_gate u_info_gate (
            .clk       (clk),
            .enable    (allocate_here),
            .scan_en   (scan_en),
            .gated_clk (info_clock)
        );

        always_ff @(posedge info_clock) begin
            tag_q       <= head_tag;
            offset_q    <= head_offset;
            length_q    <= head_length;
            last_beat_q <= header_last_beat;
        end

        assign slot_tag[s]       = tag_q;
        assign slot_offset[s]    = offset_q;
        assign slot_length[s]    = length_q;
        assign slot_last_beat[s] = last_beat_q;

    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_slot <= 1'b0;
        end else if (inbound_alloc) begin
            older_slot <= (slot_state[!alloc_slot] == SLOT_INBOUND) ? !alloc_slot : alloc_slot;
        end
    end

    // =========================================================================
    // Status
    // =========================================================================

    assign command_busy = (|command_match) || (header && (head_tag == command_tag));
    assign host_idle    = (slot_outstanding[0] == 8'd0) && (slot_outstanding[1] == 8'd0);

    // =========================================================================
    // Protocol checks
    // =========================================================================

    // A result comes only to the mapper whose lookup is outstanding
    result_to_lookup : assert property (@(posedge clk) disable iff (!rst_n)
        result_valid |-> ((map_state == MAP_WAIT) || (map_state == MAP_WALK) || (map_state == MAP_DRAIN)));

endmodule
