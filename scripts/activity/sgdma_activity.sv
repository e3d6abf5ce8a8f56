// =============================================================================
// sgdma_activity.sv
// Testbench wrapper dumping the design within a window
// =============================================================================

`timescale 1ns/1ps

module sgdma_activity;

    sgdma_tb bench ();

    // Dump window
    real   from_ns;
    real   to_ns;
    string file;

    // Without a window the bench runs as usual and nothing is dumped
    initial begin
        if ($value$plusargs("activity_from_ns=%f", from_ns) &&
            $value$plusargs("activity_to_ns=%f", to_ns) &&
            $value$plusargs("activity_file=%s", file)) begin
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            $display("ACTIVITY dump_start_ns %0.3f", $realtime);
            #(to_ns - from_ns);
            $display("ACTIVITY dump_end_ns %0.3f", $realtime);
            $dumpflush;
            $finish;
        end
    end

endmodule
