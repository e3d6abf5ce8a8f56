// =============================================================================
// sgdma_input_register.sv
// Valid/ready input register with registered ready
// =============================================================================

module sgdma_input_register #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    logic push;
    logic valid_next;
    logic data_clock;

    // Ready is taken only by an empty register, so a beat moves at most every
    // second cycle. The channels that use this carry one item per walk or command.
    assign push       = in_valid && in_ready;
    assign valid_next = push || (out_valid && !out_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_ready  <= 1'b0;
        end else begin
            out_valid <= valid_next;
            in_ready  <= !valid_next;
        end
    end

    sgdma_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (push),
        .scan_en   (scan_en),
        .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
        out_data <= in_data;
    end

endmodule
