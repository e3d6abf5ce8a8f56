// =============================================================================
// gate_inverted.sv
// Clock gate on the inverted clock, as the mutant has it
// =============================================================================

module sgdma_clock_gate_inverted (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
    sgdma_clock_gate u_cell (.clk(!clk), .enable(enable), .scan_en(scan_en), .gated_clk(gated_clk));
endmodule
