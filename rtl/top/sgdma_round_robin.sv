// =============================================================================
// sgdma_round_robin.sv
// Round-robin arbiter with one-hot grant
// =============================================================================

module sgdma_round_robin #(
    parameter int COUNT = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [COUNT-1:0] request,
    input  logic             advance,
    output logic [COUNT-1:0] grant
);

    // Requesters after the last winner go first
    logic [COUNT-1:0] after_last;
    logic [COUNT-1:0] masked;
    logic [COUNT-1:0] candidates;

    assign masked     = request & after_last;
    assign candidates = (masked != '0) ? masked : request;
    assign grant      = candidates & (~candidates + 1'b1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_last <= '0;
        end else if (advance) begin
            after_last <= ~((grant << 1) - 1'b1);
        end
    end

endmodule
