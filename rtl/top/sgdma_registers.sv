// =============================================================================
// sgdma_registers.sv
// Core-side register file, logs and command staging
// =============================================================================

module sgdma_registers
    import sgdma_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             hold,

    // Accesses from the register port, in the core domain
    input  logic             access_valid,
    input  logic             access_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]      access_addr,      // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic [31:0]      access_rdata,
    output logic             irq,

    // Commands to the context manager
    output logic             command_request,
    output logic [1:0]       command_code,
    output logic [7:0]       command_tag,
    output logic [2:0]       command_port,
    output logic             command_dir,
    output logic             command_last,
    output logic             command_bad,
    output logic [39:0]      command_addr,
    output logic [31:0]      command_length,
    output logic [39:4]      command_next,
    input  logic             command_done,
    input  logic             command_accepted,
    input  logic             command_opened,
    input  logic [15:0]      command_state,

    // Errors found by the context manager and the host arbiter
    input  logic             walk_error_valid,
    input  logic [7:0]       walk_error_tag,
    input  logic [2:0]       walk_error_port,
    input  logic [3:0]       walk_error_cause,
    input  logic             write_error_valid,
    input  logic [7:0]       write_error_tag,
    input  logic [2:0]       write_error_port,
    input  logic             read_error_valid,
    input  logic [7:0]       read_error_tag,
    input  logic [2:0]       read_error_port,

    // Errors reported by the slices
    input  logic [3:0]       err_valid,
    output logic [3:0]       err_ready,
    input  logic [3:0][7:0]  err_tag,
    input  logic [3:0][3:0]  err_cause,
    input  logic [3:0]       err_port,

    // Completed ends and aborts
    input  logic             done_valid,
    input  logic [7:0]       done_tag,
    input  logic             done_aborted
);

    localparam int LOG_DEPTH = 16;

    // Log entry
    typedef struct packed {
        logic [3:0] cause;
        logic [2:0] port;
        logic [7:0] tag;
    } error_entry_t;

    // =========================================================================
    // Error intake
    // =========================================================================

    // Sources without a ready wait one entry deep. A report that finds its
    // holding register still occupied is dropped and counts as an overflow.
    error_entry_t [3:0] held_entry;
    logic [3:0]         held_valid;
    logic [3:0]         report_valid;
    error_entry_t [3:0] report_entry;
    logic               command_refuse;

    assign report_valid    = {command_refuse, read_error_valid, write_error_valid, walk_error_valid};
    assign report_entry[0] = '{cause: walk_error_cause, port: walk_error_port, tag: walk_error_tag};
    assign report_entry[1] = '{cause: ERR_WRITE_RESP, port: write_error_port, tag: write_error_tag};
    assign report_entry[2] = '{cause: ERR_READ_RESP, port: read_error_port, tag: read_error_tag};
    assign report_entry[3] = '{cause: ERR_TAG_STATE, port: access_wdata[10:8], tag: access_wdata[7:0]};

    // Slice reports
    logic [3:0]               slice_valid;
    error_entry_t [3:0]       slice_entry;
    logic [3:0]               slice_pop;

    for (genvar s = 0; s < 4; s++) begin : g_slice_error
        logic [12:0] slice_word;

        sgdma_channel_input #(
            .WIDTH (13),
            .DEPTH (1)
        ) u_error_input (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .accept    (1'b1),
            .in_valid  (err_valid[s]),
            .in_ready  (err_ready[s]),
            .in_data   ({err_cause[s], err_port[s], err_tag[s]}),
            .out_valid (slice_valid[s]),
            .out_data  (slice_word),
            .out_pop   (slice_pop[s])
        );

        assign slice_entry[s] = '{cause: slice_word[12:9], port: {2'(s), slice_word[8]}, tag: slice_word[7:0]};
    end

    // One entry a cycle into the log, held reports before slices
    logic [3:0]   held_take;
    logic [3:0]   slice_grant;
    logic         slice_take;
    logic         log_push_valid;
    error_entry_t log_push_entry;

    always_comb begin
        held_take      = 4'b0000;
        log_push_valid = 1'b1;
        log_push_entry = slice_entry[0];

        if (held_valid[0]) begin
            held_take[0]   = 1'b1;
            log_push_entry = held_entry[0];
        end else if (held_valid[1]) begin
            held_take[1]   = 1'b1;
            log_push_entry = held_entry[1];
        end else if (held_valid[2]) begin
            held_take[2]   = 1'b1;
            log_push_entry = held_entry[2];
        end else if (held_valid[3]) begin
            held_take[3]   = 1'b1;
            log_push_entry = held_entry[3];
        end else begin
            log_push_valid = slice_valid != 4'b0000;
            for (int s = 0; s < 4; s++) begin
                if (slice_grant[s]) begin
                    log_push_entry = slice_entry[s];
                end
            end
        end
    end

    assign slice_take = (held_valid == 4'b0000) && (slice_valid != 4'b0000);
    assign slice_pop  = slice_take ? slice_grant : 4'b0000;

    sgdma_round_robin #(
        .COUNT (4)
    ) u_slice_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (slice_valid),
        .advance (slice_take),
        .grant   (slice_grant)
    );

    logic [3:0] held_drop;

    for (genvar h = 0; h < 4; h++) begin : g_held
        assign held_drop[h] = report_valid[h] && held_valid[h] && !held_take[h];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held_valid[h] <= 1'b0;
            end else if (report_valid[h]) begin
                held_valid[h] <= 1'b1;
            end else if (held_take[h]) begin
                held_valid[h] <= 1'b0;
            end
        end

        // AXI errors and refused commands have a fixed cause, so only port
        // and tag are held
        if (h == 0) begin : g_any_cause
            error_entry_t held_place;

            always_ff @(posedge clk) begin
                if (report_valid[h] && !held_drop[h]) begin
                    held_place <= report_entry[h];
                end
            end

            assign held_entry[h] = held_place;
        end else begin : g_fixed_cause
            logic [10:0] held_place;

            always_ff @(posedge clk) begin
                if (report_valid[h] && !held_drop[h]) begin
                    held_place <= {report_entry[h].port, report_entry[h].tag};
                end
            end

            assign held_entry[h] = '{cause: report_entry[h].cause, port: held_place[10:8], tag: held_place[7:0]};
        end
    end

    // =========================================================================
    // Logs
    // =========================================================================

    logic         error_push;
    logic         error_pop;
    error_entry_t error_head;
    logic         error_empty;
    logic         error_full;
    logic [4:0]   error_count;

    assign error_push = log_push_valid && !error_full;

    sgdma_fifo #(
        .WIDTH ($bits(error_entry_t)),
        .DEPTH (LOG_DEPTH)
    ) u_error_log (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (error_push),
        .push_data (log_push_entry),
        .pop       (error_pop),
        .head      (error_head),
        .count     (error_count)
    );

    assign error_empty = (error_count == 5'd0);
    assign error_full  = (error_count == 5'(LOG_DEPTH));

    // The outstanding count keeps the done log from overflowing
    logic         done_pop;
    logic [8:0]   done_head;
    logic         done_empty;
    logic [4:0]   done_count;

    sgdma_fifo #(
        .WIDTH (9),
        .DEPTH (LOG_DEPTH)
    ) u_done_log (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (done_valid),
        .push_data ({done_aborted, done_tag}),
        .pop       (done_pop),
        .head      (done_head),
        .count     (done_count)
    );

    assign done_empty = (done_count == 5'd0);

    // =========================================================================
    // Control, status and interrupts
    // =========================================================================

    logic [1:0]  control;
    logic [1:0]  irq_status;
    logic        overflow;
    logic [4:0]  outstanding;
    logic        outstanding_full;

    // Staging registers
    logic [31:0] element_addr_low;
    logic [7:0]  element_addr_high;
    logic [31:0] element_length;
    logic [31:0] next_low;
    logic [7:0]  next_high;
    logic [4:0]  staging_write;

    assign outstanding_full = (outstanding == 5'(LOG_DEPTH));

    // Access decode
    logic        decode_id;
    logic        decode_control;
    logic        decode_status;
    logic        decode_irq_status;
    logic        decode_error_log;
    logic        decode_done_log;
    logic        decode_addr_low;
    logic        decode_addr_high;
    logic        decode_length;
    logic        decode_next_low;
    logic        decode_next_high;
    logic        decode_command;
    logic        decode_tag_state;

    assign decode_id         = (access_addr[11:2] == REG_ID[11:2]);
    assign decode_control    = (access_addr[11:2] == REG_CTRL[11:2]);
    assign decode_status     = (access_addr[11:2] == REG_STATUS[11:2]);
    assign decode_irq_status = (access_addr[11:2] == REG_IRQ_STATUS[11:2]);
    assign decode_error_log  = (access_addr[11:2] == REG_ERR_LOG[11:2]);
    assign decode_done_log   = (access_addr[11:2] == REG_DONE_LOG[11:2]);
    assign decode_addr_low   = (access_addr[11:2] == REG_ELEM_ADDR_L[11:2]);
    assign decode_addr_high  = (access_addr[11:2] == REG_ELEM_ADDR_H[11:2]);
    assign decode_length     = (access_addr[11:2] == REG_ELEM_LEN[11:2]);
    assign decode_next_low   = (access_addr[11:2] == REG_NEXT_L[11:2]);
    assign decode_next_high  = (access_addr[11:2] == REG_NEXT_H[11:2]);
    assign decode_command    = (access_addr[11:2] == REG_COMMAND[11:2]);
    assign decode_tag_state  = (access_addr[11:10] == REG_TAG_BASE[11:10]);

    // =========================================================================
    // Access sequencing
    // =========================================================================

    typedef enum logic {
        ACCESS_IDLE,
        ACCESS_COMMAND
    } access_phase_t;

    access_phase_t access_phase;

    logic        write_now;
    logic        read_now;
    logic        command_write;
    logic        command_end_or_abort;
    logic        command_start_now;
    logic [31:0] read_value;

    assign write_now            = access_valid && access_write && (access_phase == ACCESS_IDLE);
    assign read_now             = access_valid && !access_write && (access_phase == ACCESS_IDLE);
    assign command_write        = write_now && decode_command && (access_wdata[17:16] != 2'b00);
    assign command_end_or_abort = access_wdata[17];

    // An end or abort while sixteen are outstanding is refused at once and
    // logged. Waiting would hold the register port, so the done log that
    // frees the count could never be read.
    assign command_refuse    = command_write && command_end_or_abort && outstanding_full;
    assign command_start_now = (command_write && !command_refuse) || (read_now && decode_tag_state);

    assign error_pop = read_now && decode_error_log && !error_empty;
    assign done_pop  = read_now && decode_done_log && !done_empty;

    always_comb begin
        read_value = 32'h0000_0000;
        if (decode_id) begin
            read_value = ID_VALUE;
        end else if (decode_control) begin
            read_value = {30'h0, control};
        end else if (decode_status) begin
            read_value = {27'h0, hold, outstanding_full, overflow, !done_empty, !error_empty};
        end else if (decode_irq_status) begin
            read_value = {30'h0, irq_status};
        end else if (decode_error_log) begin
            read_value = error_empty ? 32'h0 : {1'b1, 11'h000, error_head.cause, 1'b0, error_head.port, 4'h0, error_head.tag};
        end else if (decode_done_log) begin
            read_value = done_empty ? 32'h0 : {1'b1, 22'h000000, done_head};
        end else if (decode_addr_low) begin
            read_value = element_addr_low;
        end else if (decode_addr_high) begin
            read_value = {24'h0, element_addr_high};
        end else if (decode_length) begin
            read_value = element_length;
        end else if (decode_next_low) begin
            read_value = next_low;
        end else if (decode_next_high) begin
            read_value = {24'h0, next_high};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_phase <= ACCESS_IDLE;
            access_done  <= 1'b0;
        end else begin
            access_done <= 1'b0;

            case (access_phase)
                ACCESS_IDLE: begin
                    if (command_start_now) begin
                        access_phase <= ACCESS_COMMAND;
                    end else if (access_valid) begin
                        access_done <= 1'b1;
                    end
                end

                ACCESS_COMMAND: begin
                    if (command_done) begin
                        access_phase <= ACCESS_IDLE;
                        access_done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_now) begin
            access_rdata <= read_value;
        end else if ((access_phase == ACCESS_COMMAND) && command_done) begin
            access_rdata <= {16'h0000, command_state};
        end
    end

    // =========================================================================
    // Staging registers
    // =========================================================================

    logic [4:0][31:0] staging;

    assign staging_write = {decode_next_high, decode_next_low, decode_length, decode_addr_high, decode_addr_low} & {5{write_now}};

    // Address bits 39:32 are eight bits wide
    localparam int STAGING_WIDTH [5] = '{32, 8, 32, 32, 8};

    for (genvar r = 0; r < 5; r++) begin : g_staging
        logic                        staging_clk;
        logic [STAGING_WIDTH[r]-1:0] value;

        sgdma_clock_gate u_gate (
            .clk       (clk),
            .enable    (staging_write[r]),
            .scan_en   (scan_en),
            .gated_clk (staging_clk)
        );

        always_ff @(posedge staging_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= access_wdata[STAGING_WIDTH[r]-1:0];
            end
        end

        assign staging[r] = 32'(value);
    end

    assign element_addr_low  = staging[0];
    assign element_addr_high = staging[1][7:0];
    assign element_length    = staging[2];
    assign next_low          = staging[3];
    assign next_high         = staging[4][7:0];

    // Command fields, with the staging registers held until it is done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_request <= 1'b0;
        end else begin
            command_request <= command_start_now;
        end
    end

    always_ff @(posedge clk) begin
        if (read_now && decode_tag_state) begin
            command_code <= 2'b00;
            command_tag  <= access_addr[9:2];
        end else if (command_write) begin
            command_code <= access_wdata[17:16];
            command_tag  <= access_wdata[7:0];
            command_port <= access_wdata[10:8];
            command_dir  <= access_wdata[12];
            command_last <= access_wdata[13];
            command_bad  <= (element_length == 32'h0) || ({1'b0, command_addr} + {9'h000, element_length} > 41'h100_0000_0000);
        end
    end

    assign command_addr   = {element_addr_high, element_addr_low};
    assign command_length = element_length;
    assign command_next   = {next_high, next_low[31:4]};

    // Register writes and state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control           <= 2'b00;
            irq_status        <= 2'b00;
            overflow          <= 1'b0;
            outstanding       <= '0;
            irq               <= 1'b0;
        end else begin
            if (write_now && decode_control) begin
                control <= access_wdata[1:0];
            end

            // Status bits are set by new log entries and cleared by writing 1
            irq_status[0] <= done_valid || (irq_status[0] && !(write_now && decode_irq_status && access_wdata[0]));
            irq_status[1] <= error_push || (irq_status[1] && !(write_now && decode_irq_status && access_wdata[1]));

            // Overflow holds until a read empties the error log
            if (held_drop != 4'b0000 || (log_push_valid && error_full)) begin
                overflow <= 1'b1;
            end else if (read_now && decode_error_log && (error_count <= 5'd1) && !error_push) begin
                overflow <= 1'b0;
            end

            // Tags with an end or abort outstanding, and done entries not yet read
            if ((access_phase == ACCESS_COMMAND) && command_done && command_accepted && command_opened) begin
                outstanding <= outstanding + 5'd1;
            end else if (done_pop) begin
                outstanding <= outstanding - 5'd1;
            end

            irq <= (irq_status & control) != 2'b00;
        end
    end

endmodule
