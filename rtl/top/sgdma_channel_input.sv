// =============================================================================
// sgdma_channel_input.sv
// Channel input buffer with registered ready
// =============================================================================

module sgdma_channel_input #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             accept,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_pop
);

    localparam int COUNT_W = $clog2(DEPTH+1);

    logic               push;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;

    assign push = in_valid && in_ready;

    sgdma_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (in_data),
        .pop       (out_pop),
        .head      (out_data),
        .count     (count)
    );

    assign out_valid = (count != '0);

    // Ready is a flop that promises room for one more entry in the next cycle
    always_comb begin
        count_next = count;
        if (push && !out_pop) begin
            count_next = count + 1'b1;
        end else if (out_pop && !push) begin
            count_next = count - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= accept && (count_next < COUNT_W'(DEPTH));
        end
    end

endmodule
