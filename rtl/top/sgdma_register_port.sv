// =============================================================================
// sgdma_register_port.sv
// Register port handshake and its crossing into the core
// =============================================================================

module sgdma_register_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        test_mode,

    // Register port pins
    input  logic        rp_req,
    output logic        rp_ack,
    input  logic        rp_write,
    input  logic [11:0] rp_addr,
    input  logic [31:0] rp_wdata,
    output logic [31:0] rp_rdata,
    output logic        rp_irq,

    // Core register access
    output logic        core_req_valid,
    output logic        core_write,
    output logic [11:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_req_done,
    input  logic [31:0] core_rdata,
    input  logic        core_irq
);

    // =========================================================================
    // Resets in the reg_clk domain
    // =========================================================================

    logic reg_side_rst_n;
    logic core_rst_in_reg_n;
    logic link_rst_n;
    logic core_up;

    sgdma_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_side_rst_n)
    );

    // A level synchronizer could miss a core reset shorter than a reg_clk
    // period, so the core reset is taken in with asynchronous assertion.
    sgdma_reset_sync u_core_reset (
        .clk       (reg_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_in_reg_n)
    );

    assign link_rst_n = reg_side_rst_n & core_rst_in_reg_n;

    sgdma_sync u_core_up (
        .clk   (reg_clk),
        .rst_n (reg_side_rst_n),
        .d     (core_rst_in_reg_n),
        .q     (core_up)
    );

    // Falls with a core reset at once, where core_up lags by two edges
    logic link_alive;

    always_ff @(posedge reg_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_alive <= 1'b0;
        end else begin
            link_alive <= 1'b1;
        end
    end

    // =========================================================================
    // Core status into reg_clk
    // =========================================================================

    logic ack_level;
    logic ack_sync;

    // Cleared at once by a core reset, so no acknowledge from before it is used
    sgdma_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (link_rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    sgdma_sync u_irq_sync (
        .clk   (reg_clk),
        .rst_n (reg_side_rst_n),
        .d     (core_irq),
        .q     (rp_irq)
    );

    // =========================================================================
    // Requests held through a reset
    // =========================================================================

    // A request that stays high from the first edge of a reset of this side
    // was raised before the reset and is never served.
    logic running;
    logic was_running;
    logic stale;

    always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
        if (!reg_side_rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    always_ff @(posedge reg_clk) begin
        was_running <= running;
        stale       <= rp_req && (stale || (was_running && !running));
    end

    // =========================================================================
    // Host handshake
    // =========================================================================

    // link_alive and ack_sync change with a core reset at any time, so they
    // only ever choose bit 1 of the state code
    typedef enum logic [1:0] {
        IDLE      = 2'b00,
        WAIT_CORE = 2'b01,
        SENT      = 2'b11,
        VOID      = 2'b10
    } host_state_t;

    host_state_t state;
    host_state_t state_next;
    logic        accept;
    logic        ready;
    logic        send;
    logic        taken_up;
    logic        data_loaded;
    logic        request;
    logic        write_hold;
    logic [11:0] address_hold;
    logic [31:0] wdata_hold;
    logic [31:0] read_data;

    assign accept = (state == IDLE) && !rp_ack && rp_req && !stale;
    assign ready  = link_alive && core_up && !ack_sync;

    always_comb begin
        state_next = state;
        send       = 1'b0;

        case (state)
            IDLE: begin
                if (accept) begin
                    state_next = ready ? SENT : WAIT_CORE;
                    send       = ready;
                end
            end

            // Waiting for the core to leave reset or drop its last acknowledge
            WAIT_CORE: begin
                if (taken_up && !core_up) begin
                    state_next = VOID;
                end else if (ready) begin
                    state_next = SENT;
                    send       = 1'b1;
                end
            end

            SENT: begin
                if (rp_ack) begin
                    state_next = IDLE;
                end else if (!core_up) begin
                    state_next = VOID;
                end
            end

            VOID: begin
                if (rp_ack) begin
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // A core reset can clear ack_sync at any edge, so the acknowledge needs
    // it on two edges in a row and the read data is loaded on the first.
    always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
        if (!reg_side_rst_n) begin
            state       <= IDLE;
            taken_up    <= 1'b0;
            data_loaded <= 1'b0;
            rp_ack      <= 1'b0;
            rp_rdata    <= '0;
        end else begin
            state       <= state_next;
            data_loaded <= (state == SENT) && !rp_ack && ack_sync;

            // An access taken while the core was up is void if a reset follows
            if (accept) begin
                taken_up <= link_alive && core_up;
            end

            if (rp_ack) begin
                rp_ack <= rp_req;
            end else if ((state == SENT) && data_loaded && ack_sync) begin
                rp_ack <= 1'b1;
            end else if ((state == VOID) && core_up && link_alive) begin
                rp_ack <= 1'b1;
            end

            if ((state == SENT) && !rp_ack && ack_sync && !data_loaded) begin
                rp_rdata <= read_data;
            end else if ((state == VOID) && !rp_ack) begin
                rp_rdata <= '0;
            end
        end
    end

    // Held for the core until the next access is taken
    always_ff @(posedge reg_clk) begin
        if (accept) begin
            write_hold   <= rp_write;
            address_hold <= rp_addr;
            wdata_hold   <= rp_wdata;
        end
    end

    // Cleared at once by either reset and raised again only by a new send,
    // so the core never sees a request from before its own reset
    always_ff @(posedge reg_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= send || (request && !rp_ack);
        end
    end

    // =========================================================================
    // Core side
    // =========================================================================

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    logic        request_sync;
    logic        dropped;

    sgdma_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // A request that falls while the access runs belongs to a reg_clk side
    // that was reset. The access still completes, without an acknowledge.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state     <= CORE_IDLE;
            core_req_valid <= 1'b0;
            core_write     <= 1'b0;
            core_addr      <= '0;
            core_wdata     <= '0;
            ack_level      <= 1'b0;
            dropped        <= 1'b0;
        end else begin
            core_req_valid <= 1'b0;

            case (core_state)
                CORE_IDLE: begin
                    if (request_sync) begin
                        core_state     <= CORE_BUSY;
                        core_req_valid <= 1'b1;
                        core_write     <= write_hold;
                        core_addr      <= address_hold;
                        core_wdata     <= wdata_hold;
                        dropped        <= 1'b0;
                    end
                end

                CORE_BUSY: begin
                    if (!request_sync) begin
                        dropped <= 1'b1;
                    end
                    if (core_req_done) begin
                        if (dropped || !request_sync) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            core_state <= CORE_ACK;
                            ack_level  <= 1'b1;
                        end
                    end
                end

                CORE_ACK: begin
                    if (!request_sync) begin
                        core_state <= CORE_IDLE;
                        ack_level  <= 1'b0;
                    end
                end

                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Not reset, so an acknowledge taken just before a core reset still
    // carries its data
    always_ff @(posedge clk) begin
        if ((core_state == CORE_BUSY) && core_req_done) begin
            read_data <= core_rdata;
        end
    end

endmodule
