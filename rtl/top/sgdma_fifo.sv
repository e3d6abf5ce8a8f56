// =============================================================================
// sgdma_fifo.sv
// Synchronous FIFO with clock-gated entries
// =============================================================================

module sgdma_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,

    output logic [WIDTH-1:0]           head,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    localparam logic [POINTER_W-1:0] LAST_INDEX = POINTER_W'(DEPTH - 1);

    logic [POINTER_W-1:0]        write_pointer;
    logic [POINTER_W-1:0]        read_pointer;
    logic [DEPTH-1:0][WIDTH-1:0] entries;

    // Pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
            end

            if (pop) begin
                read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
            end

            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Storage, one gated clock per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             write_here;
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        assign write_here = push && (write_pointer == POINTER_W'(i));

        sgdma_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_here),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_data;
        end

        assign entries[i] = stored;
    end

    if (DEPTH > 1) begin : g_select
        assign head = entries[read_pointer];
    end else begin : g_single
        assign head = entries[0];
    end

endmodule
