// =============================================================================
// sgdma_tap.sv
// IEEE 1149.1 test access port with MBIST register
// =============================================================================

module sgdma_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,

    // MBIST control and status, tck domain
    output logic       mbist_start,
    input  logic [4:0] mbist_done,
    input  logic [4:0] mbist_fail,
    input  logic       mbist_hold
);

    // =========================================================================
    // Controller
    // =========================================================================

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'hF,
        RUN_TEST_IDLE    = 4'hC,
        SELECT_DR        = 4'h7,
        CAPTURE_DR       = 4'h6,
        SHIFT_DR         = 4'h2,
        EXIT1_DR         = 4'h1,
        PAUSE_DR         = 4'h3,
        EXIT2_DR         = 4'h0,
        UPDATE_DR        = 4'h5,
        SELECT_IR        = 4'h4,
        CAPTURE_IR       = 4'hE,
        SHIFT_IR         = 4'hA,
        EXIT1_IR         = 4'h9,
        PAUSE_IR         = 4'hB,
        EXIT2_IR         = 4'h8,
        UPDATE_IR        = 4'hD
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // =========================================================================
    // Instruction register
    // =========================================================================

    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= 4'b0001;
            instruction <= sgdma_pkg::IR_IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= sgdma_pkg::IR_IDCODE;
                CAPTURE_IR:       ir_shift    <= 4'b0001;
                SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    logic select_idcode;
    logic select_mbist;

    // Every code but IDCODE and MBIST selects the bypass bit
    assign select_idcode = (instruction == sgdma_pkg::IR_IDCODE);
    assign select_mbist  = (instruction == sgdma_pkg::IR_MBIST);

    // =========================================================================
    // Data registers
    // =========================================================================

    // IDCODE, MBIST and BYPASS share one shift register, entered at the
    // selected register's top bit
    logic [31:0] dr_shift;
    logic [11:0] mbist_status;

    assign mbist_status = {mbist_hold, mbist_fail, mbist_done, mbist_start};

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= sgdma_pkg::IDCODE_VALUE;
            end else if (select_mbist) begin
                dr_shift <= {20'h0, mbist_status};
            end else begin
                dr_shift <= '0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= {tdi, dr_shift[31:1]};
            end else if (select_mbist) begin
                dr_shift[11:0] <= {tdi, dr_shift[11:1]};
            end else begin
                dr_shift[0] <= tdi;
            end
        end
    end

    // Start level, released by any entry to Test-Logic-Reset
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_start <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_start <= 1'b0;
        end else if ((state == UPDATE_DR) && select_mbist) begin
            mbist_start <= dr_shift[0];
        end
    end

    // =========================================================================
    // Test data out
    // =========================================================================

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
