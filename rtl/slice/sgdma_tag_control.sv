// =============================================================================
// sgdma_tag_control.sv
// Tag end and abort sequencing for one drive port
// =============================================================================

module sgdma_tag_control (
    input  logic       clk,
    input  logic       rst_n,

    // Command from the element channel
    input  logic       command_valid,
    input  logic [7:0] command_tag,
    input  logic       command_abort,
    output logic       command_take,

    // Command in progress, seen by the port's units
    output logic       active,
    output logic       abort,
    output logic [7:0] tag,
    input  logic       busy,
    output logic       closing,

    // Tracker entries of the tag
    output logic       invalidate_valid,
    input  logic       invalidate_done,

    // Acknowledge
    output logic       ack_valid,
    input  logic       ack_ready
);

    typedef enum logic [1:0] {
        IDLE,
        PURGE,
        DRAIN,
        ACK
    } state_t;

    state_t state;
    logic   purged;

    assign command_take     = command_valid && (state == IDLE);
    assign active           = (state != IDLE);
    assign invalidate_valid = (state == PURGE);
    assign ack_valid        = (state == ACK);

    // The tag takes no new walk from the purge on, except while an end still
    // drains the frames that were accepted before it
    assign closing = active && (abort || (state != DRAIN));

    // An abort clears the entries first, so that no new frame of the tag
    // hits, then waits for what is in flight. An end waits first and clears
    // the entries last, so that the frames still being mapped find them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= IDLE;
            purged <= 1'b0;
            abort  <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (command_valid) begin
                        abort  <= command_abort;
                        purged <= 1'b0;
                        state  <= command_abort ? PURGE : DRAIN;
                    end
                end
                PURGE: begin
                    if (invalidate_done) begin
                        purged <= 1'b1;
                        state  <= abort ? DRAIN : ACK;
                    end
                end
                DRAIN: begin
                    if (!busy) begin
                        state <= purged ? ACK : PURGE;
                    end
                end
                ACK: begin
                    if (ack_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (command_take) begin
            tag <= command_tag;
        end
    end

endmodule
