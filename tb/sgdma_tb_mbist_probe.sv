// =============================================================================
// sgdma_tb_mbist_probe.sv
// MBIST status order checks and a stuck SRAM cell
// =============================================================================

`timescale 1ns/1ps

// These probes name the design's hierarchy, so only the fault case build
// reads this file and the bench's own file list leaves it out.

// =============================================================================
// Status order of one engine
// =============================================================================

// The TAP takes done and fail through separate synchronizer bits, each
// bounded to 20 ns, and resolves each within two tck periods of 40 ns. Fail
// must therefore hold its final value for 100 ns, 14 clk cycles, before done
// rises, and keep it while done is high.
module sgdma_tb_mbist_order (
    input logic clk,
    input logic rst_n,
    input logic engine_done,
    input logic engine_fail
);

    import sgdma_tb_pkg::*;

    localparam int SETTLE_CYCLES = 14;

    logic        last_done;
    logic        last_fail;
    int unsigned fail_age;

    initial begin
        mbist_probe_bound = 1'b1;
        last_done = 1'b0;
        last_fail = 1'b0;
        fail_age  = 0;
    end

    // Sampled between edges, where the engine's flops are settled
    always @(negedge clk) begin
        if (rst_n !== 1'b1) begin
            last_done = 1'b0;
            last_fail = 1'b0;
            fail_age  = 0;
        end else begin
            if (engine_fail !== last_fail) begin
                fail_age = 0;
            end else begin
                fail_age++;
            end
            if (engine_done === 1'b1 && last_done !== 1'b1) begin
                mbist_done_rises++;
                if (fail_age < SETTLE_CYCLES) begin
                    fail($sformatf("%m: done rose with fail %b, which had held for %0d clk cycles, expected %0d or more",
                                   engine_fail, fail_age, SETTLE_CYCLES));
                end
            end else if (engine_done === 1'b1 && engine_fail !== last_fail) begin
                fail($sformatf("%m: fail changed to %b while done is high", engine_fail));
            end
            last_done = engine_done;
            last_fail = engine_fail;
        end
    end

endmodule

bind sgdma_mbist sgdma_tb_mbist_order u_status_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .engine_done (done),
    .engine_fail (fail)
);

// =============================================================================
// Stuck cell
// =============================================================================

// One bit of one frame buffer SRAM of slice 2 reads 1 while the flag is set.
// The cell is set again after every clock edge, so a write of 0 never holds.
module sgdma_tb_stuck_cell (
    input logic clk
);

    import sgdma_tb_pkg::*;

    localparam int ADDRESS = 8'h5A;
    localparam int BIT     = 13;

    always @(negedge clk) begin
        if (mbist_stuck_cell) begin
            sgdma_tb.dut.u_slice2.g_port[1].u_buffer.g_half[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[ADDRESS][BIT] = 1'b1;
        end
    end

endmodule

bind sgdma_tb sgdma_tb_stuck_cell u_stuck_cell (
    .clk (clk)
);
