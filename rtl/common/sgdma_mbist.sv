// =============================================================================
// sgdma_mbist.sv
// March C- memory test engine
// =============================================================================

module sgdma_mbist #(
    parameter int MEMS = 4,
    parameter int WIDTH = 32,
    parameter bit TWO_PORT = 1'b1,
    parameter logic [MEMS*WIDTH-1:0] CHECK_MASK = '1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  start,
    input  logic                  core_idle,
    output logic                  core_hold,
    output logic                  done,
    output logic                  fail,
    output logic                  bist_en,
    output logic [MEMS-1:0]       a_enable,
    output logic                  a_write,
    output logic [7:0]            a_addr,
    output logic [WIDTH-1:0]      a_wdata,
    output logic [MEMS-1:0]       b_enable,
    output logic [7:0]            b_addr,
    input  logic [MEMS*WIDTH-1:0] rdata
);

    // =========================================================================
    // Sequencer
    // =========================================================================

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        QUIET_IN,
        ENABLE,
        MARCH,
        QUIET_OUT,
        DISABLE,
        FINISH
    } phase_t;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    phase_t     phase;
    phase_t     phase_next;
    logic       checkerboard;
    logic       checkerboard_next;
    logic [2:0] element;
    logic [2:0] element_next;
    logic       second_op;
    logic       second_op_next;
    logic [7:0] address;
    logic [7:0] address_next;

    // March C- elements, in order:
    //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    logic descending;
    logic two_ops;
    logic last_address;
    logic last_op;

    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
    assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
    assign last_op      = !two_ops || second_op;

    // Next access
    always_comb begin
        phase_next        = phase;
        checkerboard_next = checkerboard;
        element_next      = element;
        second_op_next    = second_op;
        address_next      = address;

        case (phase)
            IDLE: begin
                if (start) begin
                    phase_next = HOLD;
                end
            end

            HOLD: begin
                if (!start) begin
                    phase_next = IDLE;
                end else if (core_idle) begin
                    phase_next = QUIET_IN;
                end
            end

            QUIET_IN: begin
                phase_next = start ? ENABLE : IDLE;
            end

            ENABLE: begin
                phase_next        = start ? MARCH : DISABLE;
                checkerboard_next = 1'b0;
                element_next      = 3'd0;
                second_op_next    = 1'b0;
                address_next      = 8'h00;
            end

            MARCH: begin
                if (!start) begin
                    phase_next = QUIET_OUT;
                end else if (!last_op) begin
                    second_op_next = 1'b1;
                end else if (!last_address) begin
                    second_op_next = 1'b0;
                    address_next   = descending ? address - 8'd1 : address + 8'd1;
                end else if (element != LAST_ELEMENT) begin
                    second_op_next = 1'b0;
                    element_next   = element + 3'd1;
                    address_next   = ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
                end else if (!checkerboard) begin
                    second_op_next    = 1'b0;
                    element_next      = 3'd0;
                    checkerboard_next = 1'b1;
                    address_next      = 8'h00;
                end else begin
                    phase_next = QUIET_OUT;
                end
            end

            QUIET_OUT: begin
                phase_next = DISABLE;
            end

            DISABLE: begin
                phase_next = start ? FINISH : IDLE;
            end

            FINISH: begin
                if (!start) begin
                    phase_next = IDLE;
                end
            end

            default: begin
                phase_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            checkerboard <= 1'b0;
            element      <= 3'd0;
            second_op    <= 1'b0;
            address      <= 8'h00;
        end else begin
            phase        <= phase_next;
            checkerboard <= checkerboard_next;
            element      <= element_next;
            second_op    <= second_op_next;
            address      <= address_next;
        end
    end

    // =========================================================================
    // SRAM controls
    // =========================================================================

    // Decode of the access that the sequencer presents next
    logic next_access;
    logic next_read;
    logic next_value;
    logic next_invert;

    assign next_access = (phase_next == MARCH);
    assign next_read   = (element_next != 3'd0) && !second_op_next;
    assign next_value  = next_read ? ((element_next == 3'd2) || (element_next == 3'd4))
                                   : ((element_next == 3'd1) || (element_next == 3'd3));

    // A checkerboard inverts odd addresses, so neighbours differ in every bit
    assign next_invert = next_value ^ (checkerboard_next & address_next[0]);

    logic data_even;
    logic data_odd;

    // Outputs come straight from flops, to keep the SRAM pins off the decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en   <= 1'b0;
            a_enable  <= '0;
            a_write   <= 1'b0;
            data_even <= 1'b0;
            data_odd  <= 1'b0;
        end else begin
            bist_en  <= (phase_next == ENABLE) || (phase_next == MARCH) || (phase_next == QUIET_OUT);
            a_enable <= {MEMS{next_access & !(TWO_PORT && next_read)}};
            if (next_access) begin
                a_write   <= !next_read;
                data_even <= next_invert;
                data_odd  <= next_invert ^ checkerboard_next;
            end
        end
    end

    // Every memory gets the same word, with even and odd bits driven apart
    for (genvar i = 0; i < WIDTH; i++) begin : g_wdata
        assign a_wdata[i] = (i % 2 == 1) ? data_odd : data_even;
    end

    assign a_addr = address;

    // Reads move to port B on two-port memories
    if (TWO_PORT) begin : g_two_port
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                b_enable <= '0;
            end else begin
                b_enable <= {MEMS{next_access & next_read}};
            end
        end

        assign b_addr = address;
    end else begin : g_one_port
        assign b_enable = '0;
        assign b_addr   = 8'h00;
    end

    // =========================================================================
    // Read check
    // =========================================================================

    // Expected word travels beside the read: SRAM access, raw flop, compare
    logic [2:0] check_valid;
    logic [2:0] expect_even;
    logic [2:0] expect_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= '0;
            expect_even <= '0;
            expect_odd  <= '0;
        end else begin
            check_valid <= {check_valid[1:0], next_access & next_read};
            expect_even <= {expect_even[1:0], next_invert};
            expect_odd  <= {expect_odd[1:0], next_invert ^ checkerboard_next};
        end
    end

    // SRAM output registered raw, with no logic before the flop
    logic [MEMS*WIDTH-1:0] rdata_raw;

    always_ff @(posedge clk) begin
        rdata_raw <= rdata;
    end

    logic [MEMS*WIDTH-1:0] expected;
    logic                  mismatch;

    for (genvar i = 0; i < MEMS*WIDTH; i++) begin : g_expected
        assign expected[i] = (i % 2 == 1) ? expect_odd[2] : expect_even[2];
    end

    assign mismatch = check_valid[2] && (|((rdata_raw ^ expected) & CHECK_MASK));

    // =========================================================================
    // Status
    // =========================================================================

    logic       error_seen;
    logic       tested;
    logic [4:0] finish_count;

    // Once the test leaves its wait for idle, the SRAMs no longer hold what
    // the core left in them, so the hold lasts until rst_n whatever start
    // does. Done follows fail by DONE_DELAY cycles, more than the status
    // crossing's 20 ns bound plus two tck periods, so that a TAP capture that
    // sees done also sees the final fail.
    localparam logic [4:0] DONE_DELAY = 5'd16;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen   <= 1'b0;
            tested       <= 1'b0;
            finish_count <= 5'd0;
            core_hold    <= 1'b0;
            done         <= 1'b0;
            fail         <= 1'b0;
        end else begin
            if (phase_next == QUIET_IN) begin
                tested <= 1'b1;
            end
            core_hold <= (phase_next != IDLE) || tested;
            if (phase_next == ENABLE) begin
                error_seen <= 1'b0;
            end else if (mismatch) begin
                error_seen <= 1'b1;
            end
            if (phase_next != FINISH) begin
                finish_count <= 5'd0;
            end else if (finish_count != DONE_DELAY) begin
                finish_count <= finish_count + 5'd1;
            end
            fail <= (phase_next == FINISH) && (error_seen || mismatch);
            done <= (phase_next == FINISH) && (finish_count == DONE_DELAY);
        end
    end

endmodule
