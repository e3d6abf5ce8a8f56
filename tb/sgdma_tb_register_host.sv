// =============================================================================
// sgdma_tb_register_host.sv
// Four-phase register port host with handshake checks
// =============================================================================

`timescale 1ns/1ps

module sgdma_tb_register_host (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    output logic        rp_req,
    input  logic        rp_ack,
    output logic        rp_write,
    output logic [11:0] rp_addr,
    output logic [31:0] rp_wdata,
    input  logic [31:0] rp_rdata,
    input  logic        rp_irq
);

    import sgdma_tb_pkg::*;

    bit          busy;
    int unsigned accesses;
    int          cycles_out_of_reset;
    logic        previous_ack;
    logic        previous_req;
    logic [31:0] previous_rdata;

    initial begin
        rp_req   = 1'b0;
        rp_write = 1'b0;
        rp_addr  = '0;
        rp_wdata = '0;
        busy     = 1'b0;
        accesses = 0;
    end

    // =========================================================================
    // One access
    // =========================================================================

    // Returns completed = 0 when reg_rst_n cuts the access short
    task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit completed,
                          input int timeout_cycles = 3000);
        int count;
        while (busy) begin
            @(posedge reg_clk);
        end
        busy      = 1'b1;
        completed = 1'b0;
        read_data = '0;
        @(negedge reg_clk);
        rp_write = write;
        rp_addr  = address;
        rp_wdata = write ? data : 32'(accesses * 32'h9E37_79B9);
        rp_req   = 1'b1;
        accesses++;

        count = 0;
        forever begin
            @(posedge reg_clk);
            if (reg_rst_n !== 1'b1) begin
                break;
            end
            if (rp_ack === 1'b1) begin
                read_data = rp_rdata;
                completed = 1'b1;
                break;
            end
            count++;
            if (count == timeout_cycles) begin
                fail($sformatf("register %s of %h (data %h) not acknowledged", write ? "write" : "read",
                               address, data));
                break;
            end
        end

        @(negedge reg_clk);
        rp_req = 1'b0;
        if (completed) begin
            count = 0;
            forever begin
                @(posedge reg_clk);
                if (reg_rst_n !== 1'b1 || rp_ack === 1'b0) begin
                    break;
                end
                count++;
                if (count == timeout_cycles) begin
                    fail($sformatf("rp_ack stays high after the access to %h", address));
                    break;
                end
            end
        end
        busy = 1'b0;
    endtask

    // =========================================================================
    // Handshake checks
    // =========================================================================

    always @(posedge reg_clk) begin
        if (reg_rst_n !== 1'b1) begin
            cycles_out_of_reset = 0;
            if (rp_ack !== 1'b0 || rp_irq !== 1'b0) begin
                fail("rp_ack or rp_irq high during register port reset");
            end
            if (rp_req) begin
                rp_req = 1'b0;
            end
        end else begin
            cycles_out_of_reset++;
            if (cycles_out_of_reset > 4 && $isunknown({rp_ack, rp_irq})) begin
                fail("rp_ack or rp_irq unknown after reset");
            end
            if (cycles_out_of_reset > 1) begin
                if (rp_ack === 1'b1 && previous_ack !== 1'b1 && !previous_req) begin
                    fail("rp_ack rose with no request");
                end
                if (rp_ack === 1'b0 && previous_ack === 1'b1 && previous_req) begin
                    fail("rp_ack fell while rp_req is high");
                end
                if (rp_ack === 1'b1 && previous_ack === 1'b1 && !rp_write && rp_rdata !== previous_rdata) begin
                    fail("rp_rdata changed while rp_ack is high");
                end
            end
        end
        previous_ack   = rp_ack;
        previous_req   = rp_req;
        previous_rdata = rp_rdata;
    end

endmodule
