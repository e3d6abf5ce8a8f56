// =============================================================================
// miter.sv
// Memory test engine against its mutant, every output
// =============================================================================

module miter #(
    parameter int MEMS = 4,
    parameter int WIDTH = 32,
    parameter bit TWO_PORT = 1'b1,
    parameter logic [MEMS*WIDTH-1:0] CHECK_MASK = '1
) (
    input logic clk, input logic rst_n, input logic start, input logic core_idle,
    input logic [MEMS*WIDTH-1:0] rdata, input logic choice
);
    logic [2*MEMS+3*8+WIDTH+5:0] out_a, out_b;
    logic core_hold_a, done_a, fail_a, bist_en_a, a_write_a, core_hold_b, done_b, fail_b, bist_en_b, a_write_b;
    logic [MEMS-1:0] a_enable_a, b_enable_a, a_enable_b, b_enable_b;
    logic [7:0] a_addr_a, b_addr_a, a_addr_b, b_addr_b;
    logic [WIDTH-1:0] a_wdata_a, a_wdata_b;
    mbist_original #(.MEMS(MEMS), .WIDTH(WIDTH), .TWO_PORT(TWO_PORT), .CHECK_MASK(CHECK_MASK)) u_a (
        .clk, .rst_n, .start, .core_idle, .core_hold(core_hold_a), .done(done_a), .fail(fail_a),
        .bist_en(bist_en_a), .a_enable(a_enable_a), .a_write(a_write_a), .a_addr(a_addr_a),
        .a_wdata(a_wdata_a), .b_enable(b_enable_a), .b_addr(b_addr_a), .rdata);
    mbist_mutant #(.MEMS(MEMS), .WIDTH(WIDTH), .TWO_PORT(TWO_PORT), .CHECK_MASK(CHECK_MASK)) u_b (
        .clk, .rst_n, .start, .core_idle, .core_hold(core_hold_b), .done(done_b), .fail(fail_b),
        .bist_en(bist_en_b), .a_enable(a_enable_b), .a_write(a_write_b), .a_addr(a_addr_b),
        .a_wdata(a_wdata_b), .b_enable(b_enable_b), .b_addr(b_addr_b), .rdata, .choice);
    logic first = 1'b1;
    always_ff @(posedge clk) first <= 1'b0;
    always_comb begin
        if (first) assume (!rst_n);
        if (!first) assert ({core_hold_a, done_a, fail_a, bist_en_a, a_enable_a, a_write_a, a_addr_a, a_wdata_a, b_enable_a, b_addr_a} ==
                            {core_hold_b, done_b, fail_b, bist_en_b, a_enable_b, a_write_b, a_addr_b, a_wdata_b, b_enable_b, b_addr_b});
    end
endmodule
