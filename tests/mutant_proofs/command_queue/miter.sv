// =============================================================================
// miter.sv
// Command queue against its mutant, as the context manager uses it
// =============================================================================

module miter;
    (* gclk *) logic gclk;
    logic clk = 1'b0;
    always @(posedge gclk) clk <= !clk;
    (* anyseq *) logic rst_free;
    (* anyseq *) logic push_free;
    (* anyseq *) logic pop_free;
    (* anyseq *) logic [1:0] data_free;
    logic rst_n = 1'b0;
    logic push = 1'b0;
    logic pop = 1'b0;
    logic [1:0] push_data = '0;

    // Inputs change only at the rising edge, as in the context manager
    always @(posedge clk) begin
        rst_n     <= rst_free;
        push      <= push_free;
        pop       <= pop_free;
        push_data <= data_free;
    end

    logic [1:0] head_a, head_b;
    logic [2:0] count_a, count_b;
    fifo_original #(.WIDTH(2), .DEPTH(4)) u_a (.clk, .rst_n, .scan_en(1'b0), .push, .push_data, .pop, .head(head_a), .count(count_a));
    fifo_mutant   #(.WIDTH(2), .DEPTH(4)) u_b (.clk, .rst_n, .scan_en(1'b0), .push, .push_data, .pop, .head(head_b), .count(count_b));

    // The context manager pushes only below sixteen entries and pops only a
    // filled queue, and reads the head only when it pops
    always @* begin
        assume (!push || (count_a != 3'd4));
        assume (!pop || (count_a != 3'd0));
        assert (count_a == count_b);
        assert (!pop || (head_a == head_b));
    end
endmodule
