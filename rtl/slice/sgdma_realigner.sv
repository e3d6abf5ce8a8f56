// =============================================================================
// sgdma_realigner.sv
// Byte rotator with a holding register
// =============================================================================

module sgdma_realigner (
    input  logic        clk,
    input  logic        scan_en,

    input  logic [63:0] beat,
    input  logic        hold_load,
    input  logic [2:0]  amount,
    output logic [63:0] aligned
);

    logic        hold_clock;
    logic [63:8] held;
    logic [2:0]  step;
    logic [87:0] after_four;
    logic [71:0] after_two;

    // Holding register
    sgdma_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        held <= beat[63:8];
    end

    // Lane k takes byte k + amount of the pair {beat, held}. At amount 0 the
    // shift is a whole beat, so the beat passes straight through. The shift
    // less one byte is taken in steps of four, two and one bytes.
    assign step = amount - 3'd1;

    assign after_four = step[2] ? {beat, held[63:40]} : {beat[31:0], held[63:8]};
    assign after_two  = step[1] ? after_four[87:16]   : after_four[71:0];
    assign aligned    = step[0] ? after_two[71:8]     : after_two[63:0];

endmodule
