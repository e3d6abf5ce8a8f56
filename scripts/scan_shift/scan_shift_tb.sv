// =============================================================================
// scan_shift_tb.sv
// Random pattern shifted through every scan chain
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;
    `include "netlist_facts.svh"

    localparam real SHIFT_PERIOD = 40.0;

    // Each chain fills, then passes at least its own length of pattern
    localparam int WINDOW = 256;
    localparam int EVEN_SHARE = (SCAN_CELLS + CHAIN_COUNT - 1) / CHAIN_COUNT;
    localparam int CYCLES = 2 * (LONGEST_CHAIN > EVEN_SHARE ? LONGEST_CHAIN : EVEN_SHARE) + WINDOW;

    logic                   shift_clock = 1'b0;
    logic [CHAIN_COUNT-1:0] scan_in;
    wire  [CHAIN_COUNT-1:0] scan_out;
    wire  [CONTROL_COUNT > 0 ? CONTROL_COUNT - 1 : 0 : 0] controls;

    logic [CHAIN_COUNT-1:0] sent     [CYCLES];
    logic [CHAIN_COUNT-1:0] received [CYCLES];

    always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

    // Shift mode at 25 MHz, resets released. The slice takes the shift clock on
    // clk, as it does inside the top.
    netlist_harness u_harness (
        .core_clock       (SHIFT_ON_CORE_CLOCK ? shift_clock : 1'b0),
        .register_clock   (1'b0),
        .test_clock       (shift_clock),
        .core_reset_n     (1'b1),
        .register_reset_n (1'b1),
        .test_reset_n     (1'b1),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .controls         (controls)
    );

    // Pattern and capture
    initial begin
        scan_in = 'x;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge shift_clock);
            received[cycle] = scan_out;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                sent[cycle][chain] = $urandom_range(1);
            end
            scan_in = sent[cycle];
        end
        check_chains();
        $finish;
    end

    // Every flop starts at X, so the first known bit marks the chain length
    task automatic check_chains();
        int faults = 0;
        int total = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int length = -1;
            int same = 0;
            int inverse = 0;
            int unknown = 0;
            int first_miss = -1;
            for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
                if (!$isunknown(received[cycle][chain])) begin
                    length = cycle;
                end
            end
            if (length < 0) begin
                $display("FAIL chain %0d: output unknown for all %0d cycles", chain, CYCLES);
                faults++;
                continue;
            end
            for (int cycle = length; cycle < CYCLES; cycle++) begin
                logic bit_out = received[cycle][chain];
                logic bit_in = sent[cycle - length][chain];
                if ($isunknown(bit_out)) begin
                    unknown++;
                end else if (bit_out === bit_in) begin
                    same++;
                end else begin
                    inverse++;
                end
                if (bit_out !== bit_in && first_miss < 0) begin
                    first_miss = cycle;
                end
            end
            total += length;
            if (unknown > 0) begin
                $display("FAIL chain %0d: %0d cells, then %0d unknown bits from cycle %0d", chain, length, unknown, first_miss);
                faults++;
            end else if (inverse > 0 && same == 0) begin
                $display("FAIL chain %0d: %0d cells, inverted", chain, length);
                faults++;
            end else if (inverse > 0) begin
                $display("FAIL chain %0d: %0d cells, broken, %0d of %0d bits wrong from cycle %0d", chain, length, inverse, same + inverse, first_miss);
                faults++;
            end else if (length != TRACED_LENGTH[chain]) begin
                $display("FAIL chain %0d: %0d cells shifted, %0d traced", chain, length, TRACED_LENGTH[chain]);
                faults++;
            end else begin
                $display("chain %0d: %0d cells, %0d bits through", chain, length, same);
            end
        end
        if (total != SCAN_CELLS) begin
            $display("FAIL %s: %0d cells shifted, %0d scan cells in the netlist", LEVEL, total, SCAN_CELLS);
            faults++;
        end
        if (faults > 0) begin
            $error("%s: %0d scan chain faults", LEVEL, faults);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS");
        end
    endtask
endmodule
