// =============================================================================
// sgdma_reorder_tracker.sv
// Element entries of one drive port, matched by tag and offset
// =============================================================================

module sgdma_reorder_tracker #(
    parameter int DEPTH = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Lookups, client 0 inbound and client 1 outbound
    input  logic [1:0]          lookup_valid,
    input  logic [1:0][7:0]     lookup_tag,
    input  logic [1:0][31:0]    lookup_offset,
    input  logic [1:0][10:0]    lookup_limit,
    output logic [1:0]          lookup_grant,
    output logic [1:0]          lookup_retry,
    output logic [1:0]          lookup_walked,
    output logic [1:0]          lookup_busy,

    // Lookup results
    output logic [1:0]          result_valid,
    output logic                result_error,
    output logic [39:0]         result_host,
    output logic [10:0]         result_remaining,
    output logic                result_covered,

    // Walk requests
    output logic                walk_valid,
    output logic [7:0]          walk_tag,
    output logic [1:0]          walk_gen,
    output logic                walk_gen_known,
    output logic                walk_dir,
    output logic [31:0]         walk_offset,
    output logic                walk_held,
    input  logic                walk_grant,
    output logic [1:0]          walk_busy,

    // Retire requests
    output logic                retire_valid,
    output logic [7:0]          retire_tag,
    output logic [1:0]          retire_gen,
    output logic [31:0]         retire_offset,
    input  logic                retire_ready,

    // Element responses for this port
    input  logic                rsp_valid,
    input  logic [7:0]          rsp_tag,
    input  logic [1:0]          rsp_gen,
    input  logic [31:0]         rsp_start,
    input  logic [31:0]         rsp_end,
    input  logic [39:0]         rsp_addr,
    input  logic                rsp_current,
    input  logic                rsp_last,
    input  logic                rsp_error,
    output logic                rsp_take,

    // Tag end and abort
    input  logic                invalidate_valid,
    input  logic [7:0]          invalidate_tag,
    output logic                invalidate_done,
    input  logic                abort_active,
    input  logic [1:0]          abandon,

    // Replacement behind the walk position
    input  logic [1:0]          client_stuck,
    output logic                replaced_valid,
    output logic [7:0]          replaced_tag,
    input  logic                replaced_ready
);

    localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

    localparam logic [1:0] KIND_LOOKUP     = 2'd0;
    localparam logic [1:0] KIND_EVICT      = 2'd1;
    localparam logic [1:0] KIND_INVALIDATE = 2'd2;

    // =========================================================================
    // Entries
    // =========================================================================

    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_current;
    logic [DEPTH-1:0] entry_gaps;
    logic [DEPTH-1:0] entry_exhausted;
    logic [DEPTH-1:0] entry_dir;
    logic [7:0]       entry_tag   [DEPTH];
    logic [1:0]       entry_gen   [DEPTH];
    logic [31:0]      entry_start [DEPTH];
    logic [31:0]      entry_end   [DEPTH];
    logic [39:0]      entry_base  [DEPTH];
    logic [31:0]      entry_count [DEPTH];

    // Age order, one bit per pair: set when the lower entry is the older
    logic [PAIRS-1:0] age_older;

    function automatic int pair_index(input int lower, input int upper);
        return lower * DEPTH - lower * (lower + 1) / 2 + upper - lower - 1;
    endfunction

    function automatic logic [DEPTH-1:0] pick_oldest(input logic [DEPTH-1:0] candidates,
                                                     input logic [PAIRS-1:0] ages);
        logic [DEPTH-1:0] pick;
        pick = candidates;
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (i < j && candidates[j] && !ages[pair_index(i, j)]) begin
                    pick[i] = 1'b0;
                end
                if (i > j && candidates[j] && ages[pair_index(j, i)]) begin
                    pick[i] = 1'b0;
                end
            end
        end
        return pick;
    endfunction

    function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] vector);
        logic [DEPTH-1:0] taken;
        logic             found;
        found = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            taken[i] = vector[i] && !found;
            found    = found || vector[i];
        end
        return taken;
    endfunction

    // =========================================================================
    // Walk records, one per client
    // =========================================================================

    logic [1:0]       walk_record;
    logic [7:0]       walk_record_tag    [2];
    logic [31:0]      walk_record_offset [2];
    logic [10:0]      walk_record_limit  [2];
    logic [DEPTH-1:0] walk_record_held   [2];

    assign walk_busy = walk_record;

    // =========================================================================
    // Pipeline registers
    // =========================================================================

    logic             t2_valid;
    logic [1:0]       t2_kind;
    logic             t2_client;
    logic             t2_walked;
    logic             t2_miss;
    logic             t2_refill;
    logic [DEPTH-1:0] t2_vector;
    logic [31:0]      t2_offset;
    logic [10:0]      t2_limit;

    logic             t3_valid;
    logic             t3_client;
    logic             t3_error;
    logic [DEPTH-1:0] t3_vector;
    logic [39:0]      t3_host;
    logic [10:0]      t3_remaining;
    logic [31:0]      t3_remaining_full;
    logic             t3_covered;
    logic [31:0]      t3_count;
    logic [10:0]      t3_limit;

    logic             evict_follow;

    // =========================================================================
    // Room for fills and replacement
    // =========================================================================

    logic [DEPTH-1:0] in_use;
    logic [DEPTH-1:0] locked;
    logic [DEPTH-1:0] free_vector;
    logic [DEPTH-1:0] fill_vector;
    logic             free_available;
    logic [DEPTH-1:0] refill_candidates;
    logic [DEPTH-1:0] last_candidates;
    logic             need_room;
    logic             releasing;
    logic             fill_blocked;
    logic             refill_ok;
    logic             last_ok;
    logic             evict_start;
    logic [DEPTH-1:0] victim;
    logic [1:0]       client_refused;

    // Entries a lookup or claim in flight points at are never replaced or filled
    assign in_use = (t2_valid ? t2_vector : '0) | (t3_valid ? t3_vector : '0);
    assign locked = (walk_record[0] ? walk_record_held[0] : '0) |
                    (walk_record[1] ? walk_record_held[1] : '0);

    assign free_vector    = ~entry_valid & ~in_use;
    assign fill_vector    = first_one(free_vector);
    assign free_available = |free_vector;

    // Current elements that moved only bytes in order can be refilled later
    assign refill_candidates = entry_valid & entry_current & (entry_exhausted | ~entry_gaps) &
                               ~locked & ~in_use;
    // Entries with bytes left that no refill can bring back
    assign last_candidates   = entry_valid & ~entry_exhausted & (~entry_current | entry_gaps) &
                               ~locked & ~in_use;

    // Response routing
    logic [1:0] waiter_match;
    logic       rsp_aborted;
    logic       has_waiter;
    logic       waiter;

    // While a tag is aborted its responses are dropped, so that no entry of
    // it survives the invalidation to be hit after the tag restarts
    assign waiter_match[0] = walk_record[0] && (walk_record_tag[0] == rsp_tag);
    assign waiter_match[1] = walk_record[1] && (walk_record_tag[1] == rsp_tag);
    assign rsp_aborted     = abort_active && (rsp_tag == invalidate_tag);
    assign has_waiter      = (|waiter_match) && !rsp_aborted;
    assign waiter          = !waiter_match[0];

    // Room is made while a walk is in flight, so the fill finds it. A walk's
    // first response that frees its tag's used-up element fills that entry
    // in the next cycle, so nothing is replaced for it.
    assign need_room    = !free_available && !releasing &&
                          ((|walk_record) || (rsp_valid && has_waiter && !rsp_error));
    assign fill_blocked = rsp_valid && has_waiter && !rsp_error && !free_available;

    assign refill_ok = need_room && (|refill_candidates) && !retire_valid;

    // Last resort: nothing else can free an entry and every client waits,
    // on a walk of its own or for its turn to walk
    assign last_ok = fill_blocked && !releasing && !(|refill_candidates) && (&(client_stuck | client_refused)) &&
                     !t2_valid && !t3_valid && (|last_candidates) && !replaced_valid;

    assign evict_start = (refill_ok || last_ok) && !evict_follow;
    assign victim      = pick_oldest(refill_ok ? refill_candidates : last_candidates, age_older);

    // =========================================================================
    // T1: compare
    // =========================================================================

    logic             fill_waiting;
    logic             t1_free;
    logic             t1_evict;
    logic             t1_invalidate;
    logic             t1_lookup;
    logic             client_turn;
    logic             t1_client;
    logic [7:0]       t1_tag;
    logic [31:0]      t1_offset;
    logic [10:0]      t1_limit;
    logic [DEPTH-1:0] tag_match;
    logic [DEPTH-1:0] own_match;
    logic [DEPTH-1:0] hit_vector;
    logic [DEPTH-1:0] held_vector;
    logic             miss;
    logic             retire_conflict;

    // The slot after an eviction is kept free, so that no walk of the victim's
    // tag leaves ahead of its retire request
    assign t1_free       = !evict_follow && !fill_waiting;
    assign t1_evict      = t1_free && evict_start;
    assign t1_invalidate = t1_free && !evict_start && invalidate_valid &&
                           !(t2_valid && t2_kind == KIND_INVALIDATE);
    assign t1_lookup     = t1_free && !evict_start && !t1_invalidate && (|lookup_valid);

    assign t1_client = (lookup_valid == 2'b11) ? client_turn : lookup_valid[1];

    assign lookup_grant[0] = t1_lookup && !t1_client;
    assign lookup_grant[1] = t1_lookup && t1_client;

    assign t1_tag    = t1_invalidate ? invalidate_tag : lookup_tag[t1_client];
    assign t1_offset = lookup_offset[t1_client];
    assign t1_limit  = lookup_limit[t1_client];

    // Match against every entry. A lookup from the other direction never
    // hits, so that its walk finds the tag bound to the other direction.
    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        assign tag_match[i]   = entry_valid[i] && (entry_tag[i] == t1_tag);
        assign own_match[i]   = tag_match[i] && (entry_dir[i] == t1_client);
        assign hit_vector[i]  = own_match[i] && (entry_start[i] <= t1_offset) &&
                                (t1_offset < entry_end[i]);
        assign held_vector[i] = own_match[i] && entry_current[i];
    end

    assign miss = !(|hit_vector);

    // Walk request on a miss
    assign retire_conflict = retire_valid && (retire_tag == t1_tag);
    assign walk_valid      = t1_lookup && miss && !retire_conflict;
    assign walk_tag        = t1_tag;
    assign walk_gen_known  = |own_match;
    assign walk_dir        = t1_client;
    assign walk_offset     = t1_offset;
    assign walk_held       = |held_vector;

    always_comb begin
        walk_gen = 2'd0;
        for (int i = 0; i < DEPTH; i++) begin
            if (own_match[i]) begin
                walk_gen = walk_gen | entry_gen[i];
            end
        end
    end

    // T1 to T2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t2_valid     <= 1'b0;
            t2_kind      <= KIND_LOOKUP;
            t2_client    <= 1'b0;
            t2_walked    <= 1'b0;
            t2_miss      <= 1'b0;
            t2_refill    <= 1'b0;
            evict_follow <= 1'b0;
            client_turn  <= 1'b0;
        end else begin
            t2_valid     <= t1_evict || t1_invalidate || t1_lookup;
            t2_kind      <= t1_evict ? KIND_EVICT : (t1_invalidate ? KIND_INVALIDATE : KIND_LOOKUP);
            t2_client    <= t1_client;
            t2_walked    <= walk_valid && walk_grant;
            t2_miss      <= miss;
            t2_refill    <= refill_ok;
            evict_follow <= t1_evict;
            if (t1_lookup && lookup_valid == 2'b11) begin
                client_turn <= !client_turn;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (t1_evict) begin
            t2_vector <= victim;
        end else if (t1_invalidate) begin
            t2_vector <= tag_match;
        end else begin
            t2_vector <= hit_vector;
        end
        t2_offset <= t1_offset;
        t2_limit  <= t1_limit;
    end

    // =========================================================================
    // T2: select
    // =========================================================================

    logic             t2_lookup;
    logic [DEPTH-1:0] live_vector;
    logic [DEPTH-1:0] select_vector;
    logic             t2_hit;
    logic             t2_to_t3;
    logic [39:0]      select_base;
    logic [31:0]      select_end;
    logic [31:0]      select_count;
    logic [7:0]       select_tag;
    logic [1:0]       select_gen;

    assign t2_lookup   = t2_valid && (t2_kind == KIND_LOOKUP);
    assign live_vector = t2_vector & entry_valid;

    // An entry replaced since the compare turns the hit into a retry
    assign select_vector = first_one(t2_lookup ? live_vector : t2_vector);
    assign t2_hit        = t2_lookup && !t2_walked && !t2_miss && (|live_vector);
    assign t2_to_t3      = t2_lookup && !t2_walked && !t2_miss;

    always_comb begin
        select_base  = '0;
        select_end   = '0;
        select_count = '0;
        select_tag   = '0;
        select_gen   = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (select_vector[i]) begin
                select_base  = select_base  | entry_base[i];
                select_end   = select_end   | entry_end[i];
                select_count = select_count | entry_count[i];
                select_tag   = select_tag   | entry_tag[i];
                select_gen   = select_gen   | entry_gen[i];
            end
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_outcome
        assign lookup_retry[c]  = t2_lookup && (t2_client == c) && !t2_walked &&
                                  (t2_miss || !(|live_vector));
        assign lookup_walked[c] = t2_lookup && (t2_client == c) && t2_walked;
        assign lookup_busy[c]   = (t2_lookup && (t2_client == c) && !t2_walked) ||
                                  (t3_valid && (t3_client == c));
    end

    assign invalidate_done = t2_valid && (t2_kind == KIND_INVALIDATE);

    // A miss whose walk was not sent, because the slice has a walk in flight,
    // leaves the client retrying. Its last lookup tells whether it still waits.
    for (genvar c = 0; c < 2; c++) begin : g_refused
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                client_refused[c] <= 1'b0;
            end else if (t2_lookup && (t2_client == c)) begin
                client_refused[c] <= t2_miss && !t2_walked;
            end
        end
    end

    // Retire and replaced reports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_valid   <= 1'b0;
            replaced_valid <= 1'b0;
        end else begin
            if (t2_valid && t2_kind == KIND_EVICT && t2_refill) begin
                retire_valid <= 1'b1;
            end else if (retire_ready) begin
                retire_valid <= 1'b0;
            end
            if (t2_valid && t2_kind == KIND_EVICT && !t2_refill) begin
                replaced_valid <= 1'b1;
            end else if (replaced_ready) begin
                replaced_valid <= 1'b0;
            end
        end
    end

    logic report_clock;

    sgdma_clock_gate u_report_gate (
        .clk       (clk),
        .enable    (t2_valid && t2_kind == KIND_EVICT),
        .scan_en   (scan_en),
        .gated_clk (report_clock)
    );

    // The retired offset is the element's in-order progress, end minus bytes left
    always_ff @(posedge report_clock) begin
        retire_tag    <= select_tag;
        retire_gen    <= select_gen;
        retire_offset <= select_end - select_count;
        replaced_tag  <= select_tag;
    end

    // =========================================================================
    // Fill from element responses
    // =========================================================================

    logic        t3_claiming;
    logic        fill_possible;
    logic        fill_write;
    logic        fill_result;
    logic        walk_finish;
    logic [31:0] fill_count;
    logic [39:0] fill_base;

    assign t3_claiming = t3_valid && !t3_error;

    // A response without a waiting walk belongs to an abandoned walk and is dropped
    assign fill_possible = rsp_valid && (!has_waiter || rsp_error || free_available);
    assign fill_waiting  = fill_possible && (t2_to_t3 || t3_claiming);
    assign rsp_take      = fill_possible && !t2_to_t3 && !t3_claiming;
    assign fill_write    = rsp_take && has_waiter && !rsp_error;
    assign fill_result   = rsp_take && has_waiter && (rsp_last || rsp_error);
    assign walk_finish   = fill_result;

    assign fill_count = rsp_end - rsp_start;
    assign fill_base  = rsp_addr - {8'd0, rsp_start};

    // =========================================================================
    // T3: host address and remaining length
    // =========================================================================

    logic        t3_load;
    logic [39:0] source_addr;
    logic [31:0] source_start;
    logic [31:0] source_end;
    logic [31:0] source_offset;
    logic [10:0] source_limit;
    logic [31:0] source_count;
    logic [39:0] host_next;
    logic [31:0] remaining_next;
    logic [32:0] cover_margin;

    assign t3_load = t2_hit || fill_result;

    // The hit path has the stage when it is busy, so its flops choose the source
    always_comb begin
        if (!t2_to_t3) begin
            source_addr   = rsp_addr;
            source_start  = rsp_start;
            source_end    = rsp_end;
            source_offset = walk_record_offset[waiter];
            source_limit  = walk_record_limit[waiter];
            source_count  = fill_count;
        end else begin
            source_addr   = select_base;
            source_start  = '0;
            source_end    = select_end;
            source_offset = t2_offset;
            source_limit  = t2_limit;
            source_count  = select_count;
        end
    end

    assign host_next      = source_addr + {8'd0, source_offset} - {8'd0, source_start};
    assign remaining_next = source_end - source_offset;
    assign cover_margin   = {1'b0, source_end} - {1'b0, source_offset} - {22'd0, source_limit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t3_valid <= 1'b0;
        end else begin
            t3_valid <= t3_load;
        end
    end

    // Loaded every cycle: the stage is read only while t3_valid is set
    always_ff @(posedge clk) begin
        t3_client         <= t2_to_t3 ? t2_client : waiter;
        t3_error          <= !t2_to_t3 && rsp_error;
        t3_vector         <= t2_to_t3 ? select_vector : fill_vector;
        t3_host           <= host_next;
        t3_remaining      <= (|remaining_next[31:11]) ? 11'h7FF : remaining_next[10:0];
        t3_remaining_full <= remaining_next;
        t3_covered        <= !cover_margin[32];
        t3_count          <= source_count;
        t3_limit          <= source_limit;
    end

    assign result_valid[0]  = t3_valid && !t3_client;
    assign result_valid[1]  = t3_valid && t3_client;
    assign result_error     = t3_error;
    assign result_host      = t3_host;
    assign result_remaining = t3_remaining;
    assign result_covered   = t3_covered;

    // =========================================================================
    // T4: claim the mapped bytes
    // =========================================================================

    logic [10:0] claim_amount;
    logic [31:0] claim_count;
    logic        claim_zero;
    logic        claim_in_order;
    logic [31:0] count_data;

    assign claim_amount   = t3_covered ? t3_limit : t3_remaining;
    assign claim_count    = t3_count - {21'd0, claim_amount};
    assign claim_zero     = (claim_count == 32'd0);
    assign claim_in_order = (t3_remaining_full == t3_count);

    // Fills wait for a claim cycle, so both share one data path to the counts
    assign count_data = fill_write ? fill_count : claim_count;

    // =========================================================================
    // Entry updates
    // =========================================================================

    logic [DEPTH-1:0] static_write;
    logic [DEPTH-1:0] count_write;
    logic [DEPTH-1:0] claim_vector;
    logic [DEPTH-1:0] evict_vector;
    logic [DEPTH-1:0] invalidate_vector;
    logic             walk_moved;
    logic [DEPTH-1:0] retired_held;

    assign static_write      = fill_write ? fill_vector : '0;
    assign claim_vector      = t3_claiming ? t3_vector : '0;
    assign count_write       = static_write | claim_vector;
    assign evict_vector      = t1_evict ? victim : '0;
    assign invalidate_vector = (t2_valid && t2_kind == KIND_INVALIDATE) ? t2_vector : '0;

    // The first good response of a walk puts the tag's old current element
    // behind the walk position, before the response asks for room. Kept
    // current and locked to the last response, a finished element would
    // hold an entry that the walk's own elements need.
    assign walk_moved   = rsp_valid && has_waiter && !rsp_error;
    assign retired_held = walk_moved ? walk_record_held[waiter] : '0;
    assign releasing    = |(retired_held & entry_exhausted);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry

        logic static_clock;
        logic count_clock;

        logic [7:0]  tag_q;
        logic [1:0]  gen_q;
        logic        dir_q;
        logic [31:0] start_q;
        logic [31:0] end_q;
        logic [39:0] base_q;
        logic [31:0] count_q;

        // Gated clocks: element fields load only on a fill
        sgdma_clock_gate u_static_gate (
            .clk       (clk),
            .enable    (static_write[i]),
            .scan_en   (scan_en),
            .gated_clk (static_clock)
        );

        sgdma_clock_gate u_count_gate (
            .clk       (clk),
            .enable    (count_write[i]),
            .scan_en   (scan_en),
            .gated_clk (count_clock)
        );

        always_ff @(posedge static_clock) begin
            tag_q   <= rsp_tag;
            gen_q   <= rsp_gen;
            dir_q   <= waiter;
            start_q <= rsp_start;
            end_q   <= rsp_end;
            base_q  <= fill_base;
        end

        always_ff @(posedge count_clock) begin
            count_q <= count_data;
        end

        assign entry_tag[i]   = tag_q;
        assign entry_gen[i]   = gen_q;
        assign entry_dir[i]   = dir_q;
        assign entry_start[i] = start_q;
        assign entry_end[i]   = end_q;
        assign entry_base[i]  = base_q;
        assign entry_count[i] = count_q;

        // Control bits
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid[i]     <= 1'b0;
                entry_current[i]   <= 1'b0;
                entry_gaps[i]      <= 1'b0;
                entry_exhausted[i] <= 1'b0;
            end else if (static_write[i]) begin
                entry_valid[i]     <= 1'b1;
                entry_current[i]   <= rsp_current;
                entry_gaps[i]      <= 1'b0;
                entry_exhausted[i] <= 1'b0;
            end else begin
                if (claim_vector[i]) begin
                    entry_gaps[i]      <= entry_gaps[i] || !claim_in_order;
                    entry_exhausted[i] <= claim_zero;
                end
                if (retired_held[i]) begin
                    entry_current[i] <= 1'b0;
                end
                // An exhausted entry stays while it is current, so that the
                // walk is told the port still holds the element
                if ((claim_vector[i] && claim_zero && !entry_current[i]) ||
                    (retired_held[i] && entry_exhausted[i]) ||
                    evict_vector[i] || invalidate_vector[i]) begin
                    entry_valid[i] <= 1'b0;
                end
            end
        end

    end

    // =========================================================================
    // Walk records
    // =========================================================================

    for (genvar c = 0; c < 2; c++) begin : g_record

        logic start_here;
        logic finish_here;

        assign start_here  = walk_valid && walk_grant && (t1_client == c);
        assign finish_here = (walk_finish && (waiter == c)) || abandon[c];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                walk_record[c] <= 1'b0;
            end else if (start_here) begin
                walk_record[c] <= 1'b1;
            end else if (finish_here) begin
                walk_record[c] <= 1'b0;
            end
        end

        logic             record_clock;
        logic             held_clock;
        logic             held_release;
        logic [7:0]       tag_q;
        logic [31:0]      offset_q;
        logic [10:0]      limit_q;
        logic [DEPTH-1:0] held_q;

        // A client with a walk in flight makes no lookup, so its record can
        // load with every lookup it makes, off the compare's timing path
        sgdma_clock_gate u_record_gate (
            .clk       (clk),
            .enable    (lookup_grant[c]),
            .scan_en   (scan_en),
            .gated_clk (record_clock)
        );

        always_ff @(posedge record_clock) begin
            tag_q    <= t1_tag;
            offset_q <= t1_offset;
            limit_q  <= t1_limit;
        end

        // The held entries are released once the walk has moved on
        assign held_release = walk_moved && (waiter == c);

        sgdma_clock_gate u_held_gate (
            .clk       (clk),
            .enable    (lookup_grant[c] || held_release),
            .scan_en   (scan_en),
            .gated_clk (held_clock)
        );

        always_ff @(posedge held_clock) begin
            held_q <= lookup_grant[c] ? held_vector : '0;
        end

        assign walk_record_tag[c]    = tag_q;
        assign walk_record_offset[c] = offset_q;
        assign walk_record_limit[c]  = limit_q;
        assign walk_record_held[c]   = held_q;

    end

    // =========================================================================
    // Age order
    // =========================================================================

    logic [DEPTH-1:0] touch_vector;

    assign touch_vector = t2_hit ? select_vector : static_write;

    for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
        for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_column
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    age_older[pair_index(i, j)] <= 1'b0;
                end else if (touch_vector[i]) begin
                    age_older[pair_index(i, j)] <= 1'b0;
                end else if (touch_vector[j]) begin
                    age_older[pair_index(i, j)] <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Protocol checks
    // =========================================================================

    // A walk's first good response leaves none of the entries it held current
    walk_moves_current : assert property (@(posedge clk)
        walk_moved |=> ((entry_valid & entry_current & $past(walk_record_held[waiter] & ~static_write)) == '0));

    // Nothing stays locked once the walk has moved on
    walk_releases_held : assert property (@(posedge clk)
        walk_moved |=> (locked == '0));

    // A client with a walk in flight makes no lookup, which would reload its record
    for (genvar c = 0; c < 2; c++) begin : g_record_check
        lookup_keeps_record : assert property (@(posedge clk) disable iff (!rst_n)
            lookup_grant[c] |-> !walk_record[c]);
    end

endmodule
