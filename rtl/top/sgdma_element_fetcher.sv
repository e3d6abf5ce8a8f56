// =============================================================================
// sgdma_element_fetcher.sv
// Scatter-gather element reads for forward walks
// =============================================================================

module sgdma_element_fetcher
    import sgdma_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Walk from the context manager
    input  logic        walk_start,
    input  logic [31:0] walk_offset,
    input  logic        walk_held,
    input  logic [31:0] walk_current_start,
    input  logic [31:0] walk_current_end,
    input  logic [39:0] walk_current_addr,
    input  logic [39:4] walk_next,
    input  logic        walk_disturbed,

    // Elements passed, and the walk result
    output logic        response_valid,
    input  logic        response_ready,
    output logic [31:0] element_start,
    output logic [31:0] element_end,
    output logic [39:0] element_addr,
    output logic        element_last,
    output logic [39:4] next_pointer,
    output logic        finish_valid,
    output logic [3:0]  finish_cause,
    input  logic        finish_done,

    // Element reads through the host arbiter
    output logic        read_valid,
    input  logic        read_ready,
    output logic [39:4] read_addr,
    input  logic        read_data_valid,
    input  logic [97:0] read_data,
    input  logic        read_error
);

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        OLD_CURRENT,
        FETCH,
        WAIT,
        DECIDE,
        PASS,
        FINISH
    } state_t;

    state_t     state;
    logic [2:0] chain_count;
    logic       end_overflow;
    logic       addr_overflow;
    logic       length_zero;

    // Element fields (bytes 0 to 7 address, 8 to 11 length, 12 to 15 flags)
    logic [39:0] fetched_addr;
    logic        fetched_high_bits;
    logic [31:0] fetched_length;
    logic        fetched_chain;
    logic        fetched_last;

    assign fetched_addr      = read_data[39:0];
    assign fetched_high_bits = |read_data[63:40];
    assign fetched_length    = read_data[95:64];
    assign fetched_chain     = read_data[96];
    assign fetched_last      = read_data[97];

    // The new element starts where the previous one ended
    logic [32:0] end_sum;
    logic [40:0] addr_sum;

    assign end_sum  = {1'b0, element_end} + {1'b0, fetched_length};
    assign addr_sum = {1'b0, fetched_addr} + {9'h000, fetched_length};

    // An element may end exactly at 2^40
    logic addr_beyond;

    assign addr_beyond = addr_sum[40] && (addr_sum[39:0] != 40'h0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            chain_count  <= '0;
            finish_cause <= ERR_NONE;
        end else begin
            case (state)
                IDLE: begin
                    if (walk_start) begin
                        state       <= LOAD;
                        chain_count <= '0;
                    end
                end

                LOAD: begin
                    if (!walk_held && (element_start < element_end)) begin
                        state <= OLD_CURRENT;
                    end else begin
                        state <= FETCH;
                    end
                end

                OLD_CURRENT: begin
                    if (walk_disturbed) begin
                        state        <= FINISH;
                        finish_cause <= ERR_TAG_STATE;
                    end else if (response_ready) begin
                        state <= FETCH;
                    end
                end

                FETCH: begin
                    if (walk_disturbed) begin
                        state        <= FINISH;
                        finish_cause <= ERR_TAG_STATE;
                    end else if (read_ready) begin
                        state <= WAIT;
                    end
                end

                // A walk disturbed while its read is in flight ends with
                // TAG_STATE once the read returns, whatever the element holds
                WAIT: begin
                    if (read_data_valid) begin
                        if (walk_disturbed) begin
                            state        <= FINISH;
                            finish_cause <= ERR_TAG_STATE;
                        end else if (read_error) begin
                            state        <= FINISH;
                            finish_cause <= ERR_FETCH_RESP;
                        end else if (fetched_high_bits) begin
                            state        <= FINISH;
                            finish_cause <= ERR_BAD_ELEMENT;
                        end else if (fetched_chain && (chain_count == 3'(CHAIN_LIMIT))) begin
                            state        <= FINISH;
                            finish_cause <= ERR_CHAIN_LIMIT;
                        end else if (fetched_chain) begin
                            state       <= FETCH;
                            chain_count <= chain_count + 3'd1;
                        end else begin
                            state       <= DECIDE;
                            chain_count <= '0;
                        end
                    end
                end

                DECIDE: begin
                    if (walk_disturbed) begin
                        state        <= FINISH;
                        finish_cause <= ERR_TAG_STATE;
                    end else if (length_zero || addr_overflow || end_overflow) begin
                        state        <= FINISH;
                        finish_cause <= ERR_BAD_ELEMENT;
                    end else if (walk_offset < element_end) begin
                        state        <= FINISH;
                        finish_cause <= ERR_NONE;
                    end else begin
                        state <= PASS;
                    end
                end

                PASS: begin
                    if (walk_disturbed) begin
                        state        <= FINISH;
                        finish_cause <= ERR_TAG_STATE;
                    end else if (response_ready && element_last) begin
                        state        <= FINISH;
                        finish_cause <= ERR_OFFSET;
                    end else if (response_ready) begin
                        state <= FETCH;
                    end
                end

                FINISH: begin
                    if (finish_done) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Element registers
    always_ff @(posedge clk) begin
        if (walk_start && (state == IDLE)) begin
            element_start <= walk_current_start;
            element_end   <= walk_current_end;
            element_addr  <= walk_current_addr;
            next_pointer  <= walk_next;
        end else if ((state == WAIT) && read_data_valid && fetched_chain) begin
            next_pointer <= fetched_addr[39:4];
        end else if ((state == WAIT) && read_data_valid) begin
            element_start <= element_end;
            element_end   <= end_sum[31:0];
            element_addr  <= fetched_addr;
            element_last  <= fetched_last;
            next_pointer  <= next_pointer + 36'd1;
            end_overflow  <= end_sum[32];
            addr_overflow <= addr_beyond;
            length_zero   <= (fetched_length == 32'h0);
        end
    end

    assign response_valid = (state == OLD_CURRENT) || (state == PASS);
    assign finish_valid   = (state == FINISH);
    assign read_valid     = (state == FETCH) && !walk_disturbed;
    assign read_addr      = next_pointer;

endmodule
