// =============================================================================
// sgdma_pkg.sv
// Shared widths, codes and register map
// =============================================================================

package sgdma_pkg;

    // Widths
    localparam int ADDR_W   = 40;
    localparam int OFFSET_W = 32;
    localparam int TAG_W    = 8;
    localparam int GEN_W    = 2;
    localparam int BYTES_W  = 7;
    localparam int FLEN_W   = 11;

    // Frame and burst sizes
    localparam int FRAME_MAX_BYTES = 1024;
    localparam int BURST_MAX_BYTES = 64;
    localparam int CHAIN_LIMIT     = 4;

    // AXI IDs
    localparam int AXI_ID_W      = 3;
    localparam int AXI_ID_FETCH  = 4;

    // Element channel request codes
    localparam logic [1:0] EL_OP_WALK   = 2'd0;
    localparam logic [1:0] EL_OP_RETIRE = 2'd1;

    // Error causes
    localparam logic [3:0] ERR_NONE        = 4'd0;
    localparam logic [3:0] ERR_BAD_ELEMENT = 4'd1;
    localparam logic [3:0] ERR_CHAIN_LIMIT = 4'd2;
    localparam logic [3:0] ERR_FETCH_RESP  = 4'd3;
    localparam logic [3:0] ERR_WRITE_RESP  = 4'd4;
    localparam logic [3:0] ERR_READ_RESP   = 4'd5;
    localparam logic [3:0] ERR_OFFSET      = 4'd6;
    localparam logic [3:0] ERR_FRAME_LEN   = 4'd7;
    localparam logic [3:0] ERR_TAG_STATE   = 4'd8;
    localparam logic [3:0] ERR_REPLACED    = 4'd9;

    // Register map, byte addresses
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] REG_ERR_LOG     = 12'h010;
    localparam logic [11:0] REG_DONE_LOG    = 12'h014;
    localparam logic [11:0] REG_ELEM_ADDR_L = 12'h020;
    localparam logic [11:0] REG_ELEM_ADDR_H = 12'h024;
    localparam logic [11:0] REG_ELEM_LEN    = 12'h028;
    localparam logic [11:0] REG_NEXT_L      = 12'h02C;
    localparam logic [11:0] REG_NEXT_H      = 12'h030;
    localparam logic [11:0] REG_COMMAND     = 12'h034;
    localparam logic [11:0] REG_TAG_BASE    = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'h5D6A_0100;

    // Command codes
    localparam logic [1:0] CMD_START = 2'd1;
    localparam logic [1:0] CMD_END   = 2'd2;
    localparam logic [1:0] CMD_ABORT = 2'd3;

    // TAP
    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_MBIST  = 4'b1000;
    localparam logic [3:0]  IR_BYPASS = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE = 32'h15D0_A0A1;

endpackage
