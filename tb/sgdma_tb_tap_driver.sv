// =============================================================================
// sgdma_tb_tap_driver.sv
// IEEE 1149.1 test access port driver
// =============================================================================

`timescale 1ns/1ps

module sgdma_tb_tap_driver (
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    bit busy;

    initial begin
        tms  = 1'b1;
        tdi  = 1'b0;
        busy = 1'b0;
    end

    // Inputs change on the falling edge and tdo is taken on the rising edge
    task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic test_logic_reset();
        logic unused;
        for (int i = 0; i < 5; i++) begin
            step(1'b1, 1'b0, unused);
        end
        step(1'b0, 1'b0, unused);
    endtask

    // From Exit1 through Pause and Exit2 back to Shift
    task automatic pause_shift();
        logic unused;
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
    endtask

    // Starts and ends in Run-Test/Idle, or in Test-Logic-Reset after trst_n
    task automatic shift_ir(input bit [3:0] value, output logic [3:0] captured,
                            input int pause_at = -1);
        logic unused;
        while (busy) begin
            @(posedge tck);
        end
        busy = 1'b1;
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            step(i == 3 || i == pause_at, value[i], captured[i]);
            if (i == pause_at && i != 3) begin
                pause_shift();
            end
        end
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        busy = 1'b0;
    endtask

    task automatic shift_dr(input bit [63:0] value, input int length, output logic [63:0] captured,
                            input int pause_at = -1);
        logic unused;
        while (busy) begin
            @(posedge tck);
        end
        busy     = 1'b1;
        captured = '0;
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1 || i == pause_at, value[i], captured[i]);
            if (i == pause_at && i != length - 1) begin
                pause_shift();
            end
        end
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        busy = 1'b0;
    endtask

    // Capture-DR straight to Exit1-DR and Update-DR, shifting nothing
    task automatic capture_update_dr();
        logic unused;
        while (busy) begin
            @(posedge tck);
        end
        busy = 1'b1;
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        busy = 1'b0;
    endtask

endmodule
