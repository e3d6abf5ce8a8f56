// =============================================================================
// sgdma_frame_buffer.sv
// Two 2P SRAMs as one 256 x 64-bit frame buffer
// =============================================================================

module sgdma_frame_buffer (
    input  logic        clk,
    input  logic        quiet,

    // Port A: drive port side
    input  logic        a_write,
    input  logic [7:0]  a_write_addr,
    input  logic [63:0] a_write_data,
    input  logic        a_read,
    input  logic [7:0]  a_read_addr,
    output logic        a_read_grant,
    output logic [63:0] a_read_data,

    // Port B: host side
    input  logic        b_write,
    input  logic [7:0]  b_write_addr,
    input  logic [63:0] b_write_data,
    input  logic        b_read,
    input  logic [7:0]  b_read_addr,
    output logic        b_read_grant,
    output logic [63:0] b_read_data,

    // Memory test access
    input  logic        bist_en,
    input  logic [1:0]  bist_a_enable,
    input  logic        bist_a_write,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_wdata,
    input  logic [1:0]  bist_b_enable,
    input  logic [7:0]  bist_b_addr,
    output logic [63:0] bist_b_rdata
);

    logic        a_enable;
    logic [7:0]  a_addr;
    logic        b_enable;
    logic [7:0]  b_addr;
    logic [63:0] a_macro_data;
    logic [63:0] b_macro_data;

    // Port arbitration
    // Writes never wait: the drive port beat and the host read beat have no
    // way to hold, so the link-side and host-side reads take the free cycles.
    assign a_read_grant = a_read && !a_write && !quiet;
    assign b_read_grant = b_read && !b_write && !quiet;

    assign a_enable = (a_write || a_read) && !quiet;
    assign a_addr   = a_write ? a_write_addr : a_read_addr;
    assign b_enable = (b_write || b_read) && !quiet;
    assign b_addr   = b_write ? b_write_addr : b_read_addr;

    // Macros, bits 31:0 and 63:32
    for (genvar half = 0; half < 2; half++) begin : g_half
        sgdma_sram_2p_256x32 u_sram (
            .clk           (clk),
            .a_enable      (a_enable),
            .a_write       (a_write),
            .a_addr        (a_addr),
            .a_wdata       (a_write_data[32*half +: 32]),
            .a_rdata       (a_macro_data[32*half +: 32]),
            .b_enable      (b_enable),
            .b_write       (b_write),
            .b_addr        (b_addr),
            .b_wdata       (b_write_data[32*half +: 32]),
            .b_rdata       (b_macro_data[32*half +: 32]),
            .bist_en       (bist_en),
            .bist_a_enable (bist_a_enable[half]),
            .bist_a_write  (bist_a_write),
            .bist_a_addr   (bist_a_addr),
            .bist_a_wdata  (bist_a_wdata),
            .bist_b_enable (bist_b_enable[half]),
            .bist_b_write  (1'b0),
            .bist_b_addr   (bist_b_addr),
            .bist_b_wdata  (32'd0)
        );
    end

    // Raw output registers
    // The read leaves too little of the period for any logic before these
    // flops, so they load every cycle and sit beside the macro pins.
    always_ff @(posedge clk) begin
        a_read_data <= a_macro_data;
        b_read_data <= b_macro_data;
    end

    assign bist_b_rdata = b_macro_data;

endmodule
