// =============================================================================
// four_state_tb.sv
// Control outputs known after reset, from an unknown start
// =============================================================================
`timescale 1ns/1ps

module four_state_tb;
    `include "netlist_facts.svh"

    localparam real CORE_PERIOD     = 7.407;
    localparam real REGISTER_PERIOD = 20.0;
    localparam real TEST_PERIOD     = 40.0;

    // Resets held for 16 test clock cycles, then idle for 400 core cycles. Each
    // reset is then pulsed alone, with 100 idle core cycles after it.
    localparam real RESET_TIME   = 16 * TEST_PERIOD;
    localparam int  IDLE_CYCLES  = 400;
    localparam int  AFTER_CYCLES = 100;

    logic core_clock     = 1'b0;
    logic register_clock = 1'b0;
    logic test_clock     = 1'b0;
    logic [2:0] resets_n = 3'b000;
    logic checking       = 1'b0;

    wire  [CHAIN_COUNT-1:0] scan_out;
    wire  [CONTROL_COUNT > 0 ? CONTROL_COUNT - 1 : 0 : 0] controls;

    int unknown_samples [CONTROL_COUNT];
    real first_unknown  [CONTROL_COUNT];

    always #(CORE_PERIOD / 2)     core_clock = ~core_clock;
    always #(REGISTER_PERIOD / 2) register_clock = ~register_clock;
    always #(TEST_PERIOD / 2)     test_clock = ~test_clock;

    // Functional mode, every input other than clocks and resets held at 0
    netlist_harness u_harness (
        .core_clock       (core_clock),
        .register_clock   (register_clock),
        .test_clock       (test_clock),
        .core_reset_n     (resets_n[0]),
        .register_reset_n (resets_n[1]),
        .test_reset_n     (resets_n[2]),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          ('0),
        .scan_out         (scan_out),
        .controls         (controls)
    );

    // Sample on both core clock edges, finer than any other clock's half period
    always @(core_clock) begin
        if (checking) begin
            #0.5;
            for (int index = 0; index < CONTROL_COUNT; index++) begin
                if ($isunknown(controls[index])) begin
                    if (unknown_samples[index] == 0) begin
                        first_unknown[index] = $realtime;
                    end
                    unknown_samples[index]++;
                end
            end
        end
    end

    initial begin
        if (CONTROL_COUNT == 0) begin
            $error("%s: no control outputs to check", LEVEL);
            $display("FOUR STATE FAIL");
            $finish;
        end
        #(RESET_TIME);
        resets_n = 3'b111;
        checking = 1'b1;
        $display("%s: resets released at %0.1f ns", LEVEL, $realtime);
        repeat (IDLE_CYCLES) @(posedge core_clock);

        // Off the clock edges, so that assertion is asynchronous
        for (int index = 0; index < 3; index++) begin
            #3.1;
            resets_n[index] = 1'b0;
            #(RESET_TIME);
            resets_n[index] = 1'b1;
            repeat (AFTER_CYCLES) @(posedge core_clock);
        end
        $display("%s: each reset pulsed alone, last released at %0.1f ns", LEVEL, $realtime);
        #1;
        checking = 1'b0;
        report();
        $finish;
    end

    task automatic report();
        int faults = 0;
        for (int index = 0; index < CONTROL_COUNT; index++) begin
            if (unknown_samples[index] > 0) begin
                $display("FAIL %s: unknown in %0d samples from %0.1f ns", CONTROL_NAME[index], unknown_samples[index], first_unknown[index]);
                faults++;
            end
        end
        $display("%s: %0d control outputs checked after the first reset, %0d unknown", LEVEL, CONTROL_COUNT, faults);
        if (faults > 0) begin
            $error("%s: %0d control outputs unknown after reset", LEVEL, faults);
            $display("FOUR STATE FAIL");
        end else begin
            $display("FOUR STATE PASS");
        end
    endtask
endmodule
